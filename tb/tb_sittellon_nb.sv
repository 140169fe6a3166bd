// ----------------------------------------------------------------------------
// tb_sittellon_nb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_sittellon_nb;

  import tb_pkg::*;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic       core_clk;
  logic       hrx_clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;

  wire  [7:0] hrx_data;
  wire        hrx_valid;
  wire        hrx_ready;
  wire        htx_clk;
  wire  [7:0] htx_data;
  wire        htx_valid;

  wire  [7:0] cha_dq;
  wire        cha_cle;
  wire        cha_ale;
  wire        cha_we_n;
  wire        cha_re_n;
  wire  [3:0] cha_ce_n;
  wire  [7:0] chb_dq;
  wire        chb_cle;
  wire        chb_ale;
  wire        chb_we_n;
  wire        chb_re_n;
  wire  [3:0] chb_ce_n;

  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        nand_wp_n;

  // Undriven DQ reads as FFh.
  pullup pull_a[7:0] (cha_dq);
  pullup pull_b[7:0] (chb_dq);

  // Scan inputs in test_mode
  logic       scan_drive;
  logic [7:0] scan_data;
  assign cha_dq = scan_drive ? scan_data : 8'bz;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  sittellon_nb dut (
    .hrx_clk   (hrx_clk),
    .hrx_data  (hrx_data),
    .hrx_valid (hrx_valid),
    .hrx_ready (hrx_ready),
    .htx_clk   (htx_clk),
    .htx_data  (htx_data),
    .htx_valid (htx_valid),
    .cha_dq    (cha_dq),
    .cha_cle   (cha_cle),
    .cha_ale   (cha_ale),
    .cha_we_n  (cha_we_n),
    .cha_re_n  (cha_re_n),
    .cha_ce_n  (cha_ce_n),
    .chb_dq    (chb_dq),
    .chb_cle   (chb_cle),
    .chb_ale   (chb_ale),
    .chb_we_n  (chb_we_n),
    .chb_re_n  (chb_re_n),
    .chb_ce_n  (chb_ce_n),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .nand_wp_n (nand_wp_n)
  );

  // --------------------------------------------------------------------------
  // Models
  // --------------------------------------------------------------------------

  host_link host (
    .hrx_clk   (hrx_clk),
    .hrx_data  (hrx_data),
    .hrx_valid (hrx_valid),
    .hrx_ready (hrx_ready),
    .htx_clk   (htx_clk),
    .htx_data  (htx_data),
    .htx_valid (htx_valid)
  );

  spi_master spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  for (genvar i = 0; i < 4; i++) begin : g_die_a
    nand_die die (
      .die_id (3'(i)),
      .dq   (cha_dq),
      .cle  (cha_cle),
      .ale  (cha_ale),
      .we_n (cha_we_n),
      .re_n (cha_re_n),
      .ce_n (cha_ce_n[i]),
      .wp_n (nand_wp_n)
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_die_b
    nand_die die (
      .die_id (3'(4 + i)),
      .dq   (chb_dq),
      .cle  (chb_cle),
      .ale  (chb_ale),
      .we_n (chb_we_n),
      .re_n (chb_re_n),
      .ce_n (chb_ce_n[i]),
      .wp_n (nand_wp_n)
    );
  end

  nand_bus_monitor monitor_a (
    .channel (1'b0),
    .ce_n (cha_ce_n),
    .cle  (cha_cle),
    .ale  (cha_ale),
    .we_n (cha_we_n),
    .re_n (cha_re_n),
    .dq   (cha_dq)
  );

  nand_bus_monitor monitor_b (
    .channel (1'b1),
    .ce_n (chb_ce_n),
    .cle  (chb_cle),
    .ale  (chb_ale),
    .we_n (chb_we_n),
    .re_n (chb_re_n),
    .dq   (chb_dq)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  string test_name;
  real   hrx_offset;

  initial begin
    real period;
    period = 7.5;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    core_offset = core_period / 2.0;
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hrx_clk = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    hrx_offset = 1.3 + 0.7 * (test_name.len() % 5);
    #(hrx_offset);
    forever #5.0 hrx_clk = ~hrx_clk;
  end

  // --------------------------------------------------------------------------
  // Ports of logic in reset
  // --------------------------------------------------------------------------

  real reset_low_since;
  int  ready_low_run;
  int  ready_low_longest;

  initial begin
    reset_low_since = 0.0;
    ready_low_run = 0;
    ready_low_longest = 0;
  end

  always @(negedge hrx_clk) begin
    if (!hrx_ready && checks_on && !chip_in_reset && !core_in_reset && !link_in_reset) begin
      ready_low_run++;
      if (ready_low_run > ready_low_longest)
        ready_low_longest = ready_low_run;
    end else begin
      ready_low_run = 0;
    end
  end

  always @(negedge rst_n) reset_low_since = $realtime;

  function automatic bit channels_idle();
    return cha_ce_n == 4'hF && chb_ce_n == 4'hF && cha_we_n && chb_we_n && cha_re_n && chb_re_n
        && !cha_cle && !chb_cle && !cha_ale && !chb_ale;
  endfunction

  bit ready_flagged;
  bit valid_flagged;
  bit channel_flagged;
  bit pins_flagged;

  initial begin
    ready_flagged = 0;
    valid_flagged = 0;
    channel_flagged = 0;
    pins_flagged = 0;
  end

  // Each level check reports once per episode.
  always @(negedge hrx_clk) begin
    bit    chip_held;
    bit    bad;
    string cause;
    chip_held = !rst_n && $realtime - reset_low_since > 40.0;
    if (chip_held)
      cause = "rst_n is low";
    else if (core_in_reset)
      cause = "the core is in reset";
    else
      cause = "the host link is in reset";

    bad = !test_mode_on && (chip_held || (checks_on && (core_in_reset || link_in_reset))) && hrx_ready;
    if (bad && !ready_flagged)
      fail({"hrx_ready high while ", cause});
    ready_flagged = bad;

    bad = !test_mode_on && (chip_held || (checks_on && (core_in_reset || link_in_reset))) && htx_valid;
    if (bad && !valid_flagged)
      fail({"htx_valid high while ", cause});
    valid_flagged = bad;

    bad = !test_mode_on && (chip_held || (checks_on && core_in_reset))
          && (!channels_idle() || cha_dq !== 8'hFF || chb_dq !== 8'hFF);
    if (bad && !channel_flagged)
      fail({"channel outputs or DQ active while ", cause});
    channel_flagged = bad;

    bad = checks_on && test_mode_on
          && (cha_ce_n != 4'hF || chb_ce_n != 4'hF || !cha_we_n || !chb_we_n || !cha_re_n || !chb_re_n
              || nand_wp_n);
    if (bad && !pins_flagged)
      fail("test_mode with a CE#, WE# or RE# low or nand_wp_n high");
    pins_flagged = bad;
  end

  // --------------------------------------------------------------------------
  // Forwarded clock and transmit launch
  // --------------------------------------------------------------------------

  real hrx_rise;
  real hrx_fall;
  real htx_rise;

  initial begin
    hrx_rise = -1.0e6;
    hrx_fall = -1.0e6;
    htx_rise = -1.0e6;
  end

  function automatic bit link_judged();
    return checks_on && !test_mode_on && rst_n && $realtime - reset_low_since > 40.0;
  endfunction

  always @(posedge hrx_clk) hrx_rise = $realtime;
  always @(negedge hrx_clk) hrx_fall = $realtime;

  // The models have no delay, so 2.5 ns of skew (a quarter period) is
  // generous, and an inverted htx_clk rises a half period off.
  always @(posedge htx_clk) begin
    htx_rise = $realtime;
    if (link_judged() && (!hrx_clk || $realtime - hrx_rise > 2.5))
      fail($sformatf("htx_clk rises %0.2f ns after hrx_clk rises", $realtime - hrx_rise));
  end

  always @(negedge htx_clk) begin
    if (link_judged() && (hrx_clk || $realtime - hrx_fall > 2.5))
      fail($sformatf("htx_clk falls %0.2f ns after hrx_clk falls", $realtime - hrx_fall));
  end

  // 4.5 ns of setup at the next rising edge leaves 5.5 ns after a rise.
  always @(htx_data or htx_valid or hrx_ready) begin
    if (link_judged() && $realtime - htx_rise > 5.5)
      fail($sformatf("transmit link output changes %0.2f ns after htx_clk rises", $realtime - htx_rise));
  end

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------

  task automatic chip_reset_assert();
    counters_valid = 0;
    reset_window_open();
    chip_in_reset = 1;
    rst_n = 0;
  endtask

  task automatic chip_reset_release();
    host_clear();
    for (int d = 0; d < 8; d++)
      die_expect_reset[d] = 1;
    timing_reset();
    reg_timeout = '{0, 133334, 1333334, 13333334, 1333334};
    expect_core_frame = 0;
    programs_after_release = 0;
    rst_n = 1;
    chip_in_reset = 0;
    reset_window_close();
  endtask

  // First access after rst_n rises. Every die holds its start-up Reset for
  // 3 us after its FFh, longer than this read takes to be sampled, so both
  // engine idle bits must still read 0. hrx_ready is awaited at the pin
  // first, because no delay from rst_n to its rise is specified.
  task automatic check_reset_values(string what);
    real deadline;
    deadline = $realtime + 2000.0;
    while (!hrx_ready && $realtime < deadline)
      @(posedge hrx_clk);
    if (!hrx_ready)
      fail({"hrx_ready still low 2 us ", what});
    spi_expect(REG_STATUS, 32'hFFFFFFFF, 32'h20, {"STATUS ", what});
    spi_expect(REG_BIST_RES, 32'hFFFFFFFF, 0, {"BIST_RESULT ", what});
    spi_expect(REG_CONTROL, 32'hFFFFFFFF, 0, {"CONTROL ", what});
  endtask

  task automatic boot();
    logic [31:0] id;

    // test_mode falls only once the reset has acted, so that registers from
    // before the reset never reach the channel pins.
    rst_n = 0;
    #(1.0);
    test_mode = 0;
    scan_en = 0;
    scan_drive = 0;
    scan_data = 8'h00;
    chip_in_reset = 1;
    reset_window_open();
    #(253.1);
    checks_on = 1;
    chip_reset_release();
    spi_read(REG_ID, id);
    if (id[31:8] != 24'h534E42 || id[7:4] != 4'h1 || id[3:0] < 3 || id[3:0] > 6)
      fail($sformatf("ID reads %08h", id));
    queue_depth = id[3:0] >= 3 && id[3:0] <= 6 ? id[3:0] : 4;
    note($sformatf("ID %08h, queue depth %0d", id, queue_depth));
    spi_write(REG_CONTROL, CTRL_WP_N);
    counters_valid = 1;
  endtask

  task automatic die_timing();
    spi_write(REG_T_CS, 2);
    spi_write(REG_T_WHR, 10);
    spi_write(REG_T_RHW, 13);
    spi_write(REG_T_ADL, 7);
    spi_write(REG_T_WB, 13);
    spi_write(REG_T_POLL, 133);
  endtask

  // --------------------------------------------------------------------------
  // Read stream
  // --------------------------------------------------------------------------

  bit feeding;
  int feed_limit;
  int feed_first_tag;
  int feed_last_tag;
  int feed_row[8];
  bit [7:0] feed_dies;

  initial begin
    feeding = 0;
    feed_dies = 8'hFF;
    feed_limit = 3;
    feed_first_tag = 0;
    feed_last_tag = 25;
    foreach (feed_row[d])
      feed_row[d] = 16'h0100 * (d + 1);
  end

  initial begin : feeder
    int die;
    die = 0;
    forever begin
      #(200.0);
      if (feeding) begin
        for (int n = 0; n < 8; n++) begin
          int tag;
          die = (die + 1) % 8;
          tag = next_tag(feed_first_tag, feed_last_tag);
          if (tag >= 0 && feed_dies[die] && die_outstanding(die) < feed_limit) begin
            void'(send_read(tag, die, feed_row[die]));
            feed_row[die]++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core and host link soft resets
  // --------------------------------------------------------------------------

  task automatic core_reset_on();
    counters_valid = 0;
    reset_window_open();
    expect_core_frame = 1;
    programs_after_release = 0;
    spi_write(REG_CONTROL, CTRL_CORE_RESET | CTRL_WP_N);
    #(300.0);
    core_in_reset = 1;
    for (int c = 0; c < 2; c++) begin
      pages_in_flight[c] = 0;
      ready_order[c].delete();
      turn_die[c] = -1;
    end
    for (int d = 0; d < 8; d++)
      die_expect_reset[d] = 1;
    spi_expect(REG_STATUS, 32'h1, 32'h1, "STATUS during a core reset");
    spi_expect(REG_CREDITS, 32'hFFFFFFFF, 0, "CREDITS during a core reset");
  endtask

  // The first access is written in the frame that clears the reset.
  task automatic core_reset_off();
    logic [31:0] status;
    int polls;
    core_in_reset = 0;
    spi_write(REG_CONTROL, CTRL_WP_N);
    polls = 0;
    do begin
      spi_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 20);
    if (status[0])
      fail("CORE_IN_RESET stays set after CORE_RESET is cleared");
    reset_window_close();
  endtask

  task automatic link_reset_on();
    counters_valid = 0;
    reset_window_open();
    spi_write(REG_CONTROL, CTRL_LINK_RESET | CTRL_WP_N);
    link_reset_hits();
    link_frame_due++;
    #(300.0);
    link_in_reset = 1;
    spi_expect(REG_STATUS, 32'h2, 32'h2, "STATUS during a link reset");
  endtask

  task automatic link_reset_off();
    logic [31:0] status;
    int polls;
    link_in_reset = 0;
    spi_write(REG_CONTROL, CTRL_WP_N);
    polls = 0;
    do begin
      spi_read(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 20);
    if (status[1])
      fail("LINK_IN_RESET stays set after LINK_RESET is cleared");
    reset_window_close();
  endtask

  // The write that sets LINK_RESET is held before its last SPI edge, which
  // then goes the given number of core cycles and a half before the last
  // RE# rise of the page leaving on the channel.
  task automatic link_reset_at_page_end(int channel, int cycles);
    real deadline;
    real last_rise;
    real rise_at;
    counters_valid = 0;
    fork
      spi_write_held(REG_CONTROL, CTRL_LINK_RESET | CTRL_WP_N);
    join_none
    deadline = $realtime + 100000.0;
    while ((!spi_waiting || page_column[channel] < PAGE_BYTES - 40) && $realtime < deadline)
      #(100.0);
    if (!spi_waiting || page_column[channel] < PAGE_BYTES - 40)
      fail($sformatf("no page near its end on channel %0d for a link reset", channel));
    if (channel == 0)
      @(posedge cha_re_n);
    else
      @(posedge chb_re_n);
    last_rise = $realtime + (PAGE_BYTES - page_column[channel]) * 3.0 * core_period;
    reset_window_open();
    link_frame_due = 1;
    rise_at = last_rise - (cycles + 0.5) * core_period;
    if (rise_at < $realtime + 100.0)
      fail($sformatf("link reset at a page end on channel %0d placed too late", channel));
    spi_rise_at = rise_at;
    spi_go = 1;
    while ($realtime < rise_at)
      #(10.0);
    link_reset_hits();
    #(300.0);
    link_in_reset = 1;
    #(1000.0);
    link_reset_off();
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Program k of six back-to-back programs must be in host write in slot
  // 4 + k, with the older ones full, because their dies are still busy.
  // Late in the sixth frame a die may have taken its program, so from the
  // fifth frame an older slot may also be owned by its own channel.
  task automatic check_slot_fill(int dies[6], int programs_before);
    logic [31:0] slots;
    for (int i = 0; i < 6; i++) begin
      while (host.programs_started < programs_before + i + 1)
        @(posedge hrx_clk);
      #(1000.0);
      spi_read(REG_SLOTS, slots);
      for (int s = 4; s < 10; s++) begin
        int state = (slots >> (3 * s)) & 7;
        int owner = dies[s - 4] < 4 ? 3 : 4;
        bit legal;
        if (s < 4 + i)
          legal = state == 2 || (i > 3 && state == owner);
        else if (s == 4 + i)
          legal = state == 1;
        else
          legal = state == 0;
        if (!legal)
          fail($sformatf("program %0d of six: slot %0d in state %0d", i + 1, s, state));
      end
    end
  endtask

  // ==========================================================================
  // workload: both channels streaming reads, then the full-duplex peak
  // ==========================================================================

  bit slot_watch;

  // Read slots hold only their own channel's pages, program slots never a read.
  task automatic watch_slots();
    logic [31:0] slots;
    while (slot_watch) begin
      spi_read(REG_SLOTS, slots);
      for (int s = 0; s < 10; s++) begin
        int state = (slots >> (3 * s)) & 7;
        bit legal;
        if (s < 2)
          legal = state == 0 || state == 3 || state == 5;
        else if (s < 4)
          legal = state == 0 || state == 4 || state == 5;
        else
          legal = state <= 4;
        if (!legal)
          fail($sformatf("slot %0d in state %0d", s, state));
      end
    end
  endtask

  task automatic run_workload();
    real    read_start;
    real    read_end;
    longint bytes_start;
    longint bytes_end;
    real    mbps;
    int     programs_before;
    int     reads_before;
    real    peak_start;
    real    peak_end;
    int     peak_dies[6] = '{0, 4, 1, 5, 2, 6};

    for (int d = 0; d < 8; d++) begin
      die_read_ns[d] = 25000.0;
      die_program_ns[d] = 30000.0;
    end
    boot();
    die_timing();

    // One read per die keeps a channel streaming, because each die's page
    // read is hidden behind the data-out of the other three.
    feed_limit = 1;
    feed_last_tag = 25;
    feeding = 1;
    wait_pages(0, 1, 300000.0);
    wait_pages(1, 1, 300000.0);
    read_start = $realtime;
    bytes_start = data_bytes_out[0] + data_bytes_out[1];
    #(120000.0);
    read_end = $realtime;
    bytes_end = data_bytes_out[0] + data_bytes_out[1];
    mbps = real'(bytes_end - bytes_start) * 1000.0 / (read_end - read_start);
    $display("FIGURE read_mbps %0.2f", mbps);
    $display("FIGURE read_start_ns %0.1f", read_start);
    $display("FIGURE read_end_ns %0.1f", read_end);
    if (ready_low_longest > 100)
      fail($sformatf("hrx_ready low for %0d cycles in a row during the read window", ready_low_longest));

    // six back-to-back program frames while the reads go on
    programs_before = host.programs_done;
    reads_before = read_frames;
    slot_watch = 1;
    fork
      watch_slots();
    join_none
    for (int i = 0; i < 6; i++)
      void'(send_program(26 + i, peak_dies[i], 24'h8000 + 64 * i, 100 + i));
    while (host.programs_started == programs_before)
      @(posedge hrx_clk);
    peak_start = host.program_first_byte;
    while (host.programs_done < programs_before + 6)
      @(posedge hrx_clk);
    peak_end = host.program_last_byte;
    slot_watch = 0;
    $display("FIGURE peak_start_ns %0.1f", peak_start);
    $display("FIGURE peak_end_ns %0.1f", peak_end);
    if (read_frames - reads_before < 2)
      fail($sformatf("only %0d read pages left during the peak window", read_frames - reads_before));

    feeding = 0;
    #(20000.0);

    // every die keeps a read queued, so every die must be served
    for (int d = 0; d < 8; d++)
      if (die_pages[d] == 0)
        fail($sformatf("workload: die %0d read no page while its reads stayed queued", d));
    note($sformatf("workload pages per die: %p", die_pages));
  endtask

  // --------------------------------------------------------------------------
  // Frames and credits at the edges of the resets
  // --------------------------------------------------------------------------

  // rst_n during a core reset clears CORE_RESET, and no core reset frame
  // follows it.
  task automatic rst_n_in_core_reset();
    int frames_before;
    int core_frames_before;

    core_reset_on();
    #(2000.0);
    chip_reset_assert();
    core_in_reset = 0;
    #(500.0);
    chip_reset_release();
    foreach (reset_to[i])
      if (reset_to[i] > 1.0e11)
        reset_to[i] = $realtime + 1000.0;
    spi_expect(REG_CONTROL, 32'h7, 0, "CONTROL after rst_n during a core reset");
    spi_write(REG_CONTROL, CTRL_WP_N);
    frames_before = frames_received;
    core_frames_before = core_reset_frames;
    done_tags.delete();
    void'(send_erase(3, 2, 24'h2100));
    wait_idle(100000.0, "erase after rst_n during a core reset");
    if (core_reset_frames != core_frames_before || frames_received != frames_before + 1)
      fail($sformatf("%0d frames and %0d core reset frames after rst_n during a core reset",
                     frames_received - frames_before, core_reset_frames - core_frames_before));
    expect_sequence('{3}, "first frame after rst_n during a core reset");
    check_quiet("after rst_n during a core reset");
  endtask

  // An erase frame ends close to the SPI edge that sets LINK_RESET. The host
  // reads FRAMES_RECEIVED while the reset is held and sends again the frame
  // that the count leaves out. The receiver is reset some cycles after that
  // edge, so a frame still on the pins may be taken. A frame that had fully
  // crossed the pins but was still in the receive FIFO must be left out at
  // least once, and one frame must be taken.
  task automatic frame_in_receive_fifo();
    logic [31:0] received;
    logic [31:0] base;
    int          id;
    int          taken;
    int          whole_lost;
    bit          whole;
    real         rise_at;

    taken = 0;
    whole_lost = 0;
    for (int step = 0; step < 6; step++) begin
      counters_valid = 0;
      spi_read(REG_RECEIVED, base);
      fork
        spi_write_held(REG_CONTROL, CTRL_LINK_RESET | CTRL_WP_N);
      join_none
      while (!spi_waiting)
        #(50.0);
      id = send_erase(8 + step, step, 24'h2200 + 64 * step);
      while (commands[id].sent_start > 1.0e11)
        @(posedge hrx_clk);

      // The last byte is taken at sent_start + 60 ns.
      rise_at = commands[id].sent_start + 42.0 + 10.0 * step;
      reset_window_open();
      link_frame_due = 1;
      spi_rise_at = rise_at;
      spi_go = 1;
      while ($realtime < rise_at)
        #(1.0);
      whole = !host_sending;
      #(300.0);
      link_in_reset = 1;
      spi_read(REG_RECEIVED, received);
      if (received == base + 1) begin
        taken++;
      end else if (received == base) begin
        commands[id].cut = 1;
        if (whole)
          whole_lost++;
      end else begin
        fail($sformatf("FRAMES_RECEIVED moves from %0d to %0d over one frame", base, received));
      end
      note($sformatf("link reset %0d ns after the erase frame starts: frame %s",
                     int'(rise_at - commands[id].sent_start), received == base ? "left out" : "taken"));
      #(1000.0);
      link_reset_off();
      wait_idle(100000.0, "frame left in the receive FIFO");
      if (link_frame_due)
        fail("no link reset frame after a link reset at a frame end");
    end
    if (taken == 0 || whole_lost == 0)
      fail($sformatf("link resets at frame ends: %0d frames taken, %0d whole frames left out", taken,
                     whole_lost));
    check_quiet("after link resets at frame ends");
  endtask

  // The core reset frame leaves as hrx_ready rises. A program goes at the
  // first edge with hrx_ready high, at the edge after the frame and one
  // frame later. The host holds six less the programs started before the
  // frame arrived, and the bridge must agree.
  task automatic programs_at_core_frame();
    int id;
    bit released;

    for (int variant = 0; variant < 3; variant++) begin
      core_reset_on();
      #(2000.0);
      if (variant == 0)
        id = send_program(20 + variant, variant, 24'h2300, 130 + variant);
      released = 0;
      fork
        begin
          core_reset_off();
          released = 1;
        end
      join_none
      if (variant > 0) begin
        while (expect_core_frame)
          @(negedge hrx_clk);
        prompt_next = variant == 1;
        id = send_program(20 + variant, variant, 24'h2300, 130 + variant);
      end
      while (!released || commands[id].sent_start > 1.0e11)
        @(posedge hrx_clk);
      note($sformatf("program starts %0.1f ns after the core reset frame ends, host at %0d credits",
                     commands[id].sent_start - last_frame_end, host_credits));
      spi_expect(REG_CREDITS, 32'h7, host_credits, "credits with a program at the core reset frame");
      wait_idle(100000.0, "program at the core reset frame");
    end
    check_quiet("after programs at the core reset frame");
  endtask

  // ==========================================================================
  // resets: each reset alone in mid-traffic
  // ==========================================================================

  task automatic run_resets();
    int          slot_dies[6] = '{6, 2, 7, 3, 4, 0};
    int          tag;
    int          short_before;
    real         program_start;
    real         deadline;
    logic [31:0] poll;

    boot();

    // ---- core soft reset ----------------------------------------------------
    feed_limit = 1;
    feed_last_tag = 7;
    feeding = 1;
    void'(send_program(24, 1, 24'h2000, 1));
    void'(send_program(25, 5, 24'h2000, 2));
    while (pages_in_flight[0] == 0)
      #(100.0);
    #(13000.0);
    feeding = 0;
    core_reset_on();
    #(2000.0);

    // The start-up Resets of the six program dies outlast the sixth header,
    // so the programs take slots 4 to 9 in turn, channel B first.
    for (int i = 0; i < 6; i++)
      die_reset_ns[slot_dies[i]] = 80000.0;

    // first access: a program that goes at the first edge with hrx_ready high
    tag = free_tag(26, 31);
    void'(send_program(tag, slot_dies[0], 24'h3000, 3));
    fork
      check_slot_fill(slot_dies, host.programs_started);
    join_none
    core_reset_off();
    deadline = $realtime + 100000.0;
    while (expect_core_frame && $realtime < deadline)
      #(100.0);
    if (expect_core_frame)
      fail("no core reset frame after the core reset");
    spi_expect(REG_CREDITS, 32'h77, host_credits, "credits after the core reset");

    // six programs with no credit returned in between (R28)
    for (int i = 1; i < 6; i++) begin
      tag = free_tag(0, 31);
      void'(send_program(tag, slot_dies[i], 24'h3040 + 64 * i, 10 + i));
    end
    wait_idle(400000.0, "after the core reset");
    for (int i = 0; i < 6; i++)
      die_reset_ns[slot_dies[i]] = 3000.0;
    check_quiet("after the core reset");

    // ---- host link soft reset -----------------------------------------------
    short_before = short_frames;
    feed_limit = 1;
    feed_last_tag = 3;
    feeding = 1;
    void'(send_erase(24, 3, 24'h0400));
    void'(send_erase(25, 7, 24'h0400));
    while (!(host.rx_bytes.size() > 0 && host.rx_bytes[0] == 8'h81))
      @(posedge hrx_clk);
    feeding = 0;
    void'(send_program(26, 0, 24'h5000, 7));
    program_start = $realtime;
    #(1000.0);
    link_reset_on();
    void'(send_read(27, 4, 24'h5100));
    void'(send_erase(28, 6, 24'h0440));
    while ($realtime < program_start + 25000.0)
      #(100.0);
    link_reset_off();
    deadline = $realtime + 200000.0;
    while ((link_frame_due || tag_owner[26] >= 0) && $realtime < deadline)
      #(100.0);
    if (link_frame_due)
      fail("no link reset frame after the link reset");
    if (short_frames == short_before)
      fail("the link reset cut no read page, so the resend went untested");
    void'(send_program(26, 0, 24'h5000, 7));
    wait_idle(400000.0, "after the link reset");
    check_quiet("after the link reset");

    // ---- link resets at page ends -------------------------------------------
    // Each reset is timed so that its link reset frame is queued in the cycle
    // in which the finished page is handed over. That holds at three of the
    // four phases of hrx_clk against the page end, so each channel gets a try.
    // Channel B's page ends 30 us after channel A's, so that the first link
    // reset frame has left before the second reset.
    die_read_ns[4] = 35000.0;
    void'(send_read(8, 0, 24'h5200));
    void'(send_read(9, 4, 24'h5200));
    link_reset_at_page_end(0, 4);
    link_reset_at_page_end(1, 4);
    wait_idle(200000.0, "after link resets at page ends");
    die_read_ns[4] = 5000.0;

    // ---- SPI frames cut by spi_cs_n -----------------------------------------
    spi_read(REG_T_POLL, poll);
    spi_cut_write(REG_T_POLL, 32'h0000_0055, 30);
    spi_expect(REG_T_POLL, 32'hFFFF, poll, "T_POLL after a write cut at bit 30");
    spi_cut_write(REG_T_POLL, 32'h0000_0066, 47);
    spi_expect(REG_T_POLL, 32'hFFFF, poll, "T_POLL after a write cut at bit 47");
    spi_cut_read(REG_ID, 20);
    spi_expect(REG_ID, 32'hFFFFFFF0, 32'h534E4210, "ID after a read cut at bit 20");
    spi_cut_read(REG_ID, 40);
    spi_write(REG_T_POLL, 140);
    spi_expect(REG_T_POLL, 32'hFFFF, 140, "T_POLL after a read cut at bit 40");

    // ---- rst_n --------------------------------------------------------------
    feed_limit = 1;
    feed_last_tag = 7;
    feeding = 1;
    void'(send_program(24, 6, 24'h6000, 20));
    while (pages_in_flight[1] == 0)
      #(100.0);
    #(9137.3);
    feeding = 0;
    chip_reset_assert();
    spi_write(REG_T_POLL, 16'h0222);
    #(611.7);
    chip_reset_release();

    // first accesses: SPI at once, and a read at the first hrx_ready edge
    void'(send_read(0, 1, 24'h0700));
    spi_expect(REG_T_POLL, 32'hFFFF, 1333, "T_POLL written while rst_n was low");
    spi_expect(REG_ID, 32'hFFFFFFF0, 32'h534E4210, "ID right after rst_n");
    spi_write(REG_CONTROL, CTRL_WP_N);
    wait_idle(300000.0, "after rst_n");
    check_quiet("after rst_n");

    // ---- frames and credits at the edges of the resets ----------------------
    spi_write(REG_T_POLL, 133);
    rst_n_in_core_reset();
    frame_in_receive_fifo();
    programs_at_core_frame();
  endtask

  // ==========================================================================
  // errors: rejections, failures and limits
  // ==========================================================================

  // One-byte bad frames go back to back while a read page holds the
  // transmit link, so no rejection can leave. When hrx_ready falls, the next
  // two wait for the last legal edges (2 and 4 after the last high sample).
  // Once the host has stopped and every frame is decided, the rejections
  // sent and not yet answered are the reject entries waiting in the
  // completion queue, which the completion reserve holds to 13.
  task automatic reserve_flood();
    int  outstanding;
    int  most;
    int  stops;
    bit  falling;

    void'(send_read(27, 5, 24'h0500));
    while (!(host.rx_bytes.size() > 0 && host.rx_bytes[0] == 8'h81))
      @(posedge hrx_clk);
    for (int i = 0; i < 24; i++)
      void'(send_bad('{8'h01}, 0, 1));
    most = 0;
    stops = 0;
    while (send_queue.size() > 0 || host_sending) begin
      @(posedge hrx_clk);
      #(3.0);
      falling = host_edges == host.last_high + 1;
      if (falling && send_queue.size() > 0 && send_queue[0].late == 0) begin
        stops++;
        send_queue[0].late = 2;
        if (send_queue.size() > 1)
          send_queue[1].late = 4;
      end

      // every frame that the host has sent is decided 200 ns after it stops
      if (host_edges == host.last_high + 20 && !host_sending) begin
        outstanding = 0;
        foreach (rejects[i])
          if (commands[rejects[i]].sent_start < 1.0e11)
            outstanding++;
        if (outstanding > most)
          most = outstanding;
      end
    end
    note($sformatf("completion reserve: %0d rejections waiting at most, %0d stops of the host", most, stops));
    if (stops == 0 || most > 13)
      fail($sformatf("completion reserve: %0d rejections waiting after %0d stops of the host", most, stops));
    wait_idle(200000.0, "bad frames behind a read page");
    check_quiet("after the completion reserve");
  endtask

  task automatic run_errors();
    int full_before;
    int credit_before;
    int stall_die[3] = '{0, 4, 1};
    int stalled;

    boot();

    // ---- tag in use, bad die, bad frames ------------------------------------
    die_erase_ns[1] = 20000.0;
    void'(send_erase(3, 1, 24'h0040));
    void'(send_read(3, 2, 24'h0100));
    void'(send_read(4, 9, 24'h0100));
    void'(send_bad('{8'h07, 8'h0A, 8'h01, 8'h00, 8'h00, 8'h00}, 10, 6));
    void'(send_bad('{8'h01, 8'h2B, 8'h02, 8'h00, 8'h01, 8'h00}, 11, 6));
    void'(send_bad('{8'h01, 8'h0C, 8'h02, 8'h00}, 12, 4));
    void'(send_bad('{8'h01}, 0, 1));
    wait_idle(100000.0, "tag and frame errors");

    // ---- eight rejected programs in a row -----------------------------------
    void'(send_program(20, 8, 24'h0100, 31));
    void'(send_program(21, 15, 24'h0100, 32));
    void'(send_program(22, 0, 24'h0200, 33, 0, 300));
    void'(send_program(23, 1, 24'h0200, 34, 0, 2119));
    void'(send_program(24, 2, 24'h0200, 35, 0, 100));
    void'(send_program(25, 3, 24'h0200, 36, 0, 7));
    wait_idle(200000.0, "rejected programs");
    void'(send_program(26, 9, 24'h0100, 37));
    void'(send_program(27, 1, 24'h0100, 38, 0, 6));
    wait_idle(100000.0, "rejected programs");
    check_quiet("after eight rejected programs");

    // ---- credits in every completion queue entry ----------------------------
    // Short programs return their credit and one-byte bad frames return none.
    // In turn, 50 of them fill each of the 49 entries of the completion queue
    // at least once with a count that differs from the entry before it.
    for (int i = 0; i < 25; i++) begin
      void'(send_program(16 + i % 8, i % 8, 24'h0300, 90 + i, 0, 7));
      void'(send_bad('{8'h01}, 0, 1));
      while (rejects.size() > 0)
        #(100.0);
    end
    check_quiet("after alternating credits");

    // ---- completion reserve at the host's slowest response ------------------
    reserve_flood();

    // ---- normal traffic, one program failing with the FAIL bit --------------
    die_fail_programs[2] = 1;
    void'(send_program(15, 2, 24'h0280, 42));
    void'(send_program(20, 4, 24'h0240, 41));
    void'(send_read(22, 0, 24'h0240));
    void'(send_read(23, 4, 24'h0240));
    wait_idle(300000.0, "traffic after rejected programs");

    // ---- write protect ------------------------------------------------------
    spi_write(REG_CONTROL, 0);
    #(200.0);
    if (nand_wp_n)
      fail("nand_wp_n high with WP_N clear");
    void'(send_erase(17, 7, 24'h0340));
    wait_idle(100000.0, "erase under write protect");
    spi_write(REG_CONTROL, CTRL_WP_N);
    #(200.0);
    if (!nand_wp_n)
      fail("nand_wp_n low with WP_N set");

    // ---- die queue full -----------------------------------------------------
    full_before = full_completions;
    die_erase_ns[6] = 8000.0;
    for (int i = 0; i < queue_depth + 2; i++)
      void'(send_erase(i, 6, 24'h0400 + 64 * i));
    void'(send_program(10, 6, 24'h0800, 44));
    wait_idle(200000.0, "full die queue");
    if (full_completions != full_before + 3)
      fail($sformatf("%0d die queue full completions for die 6, expected 3", full_completions - full_before));

    // ---- no credit ----------------------------------------------------------
    // Six programs wait behind erases that stall on dies 0 and 4, whose
    // recovery Resets stall too, so the programs are flushed with time-outs
    // and never need their data phases. Die 1 stalls as well when two queues
    // cannot hold the six programs, because a queue-full rejection would
    // return its credit before the program on die 5 is sent.
    credit_before = credit_rejections;
    stalled = (6 + queue_depth - 2) / (queue_depth - 1);
    spi_write(REG_T_ERASE, 19000);
    spi_write(REG_T_RESET, 2000);
    for (int d = 0; d < stalled; d++) begin
      die_hang_ops[stall_die[d]] = 1;
      die_hang_resets[stall_die[d]] = 1;
    end
    for (int d = 0; d < stalled; d++)
      void'(send_erase(10 + d, stall_die[d], 24'h0C00));
    for (int i = 0; i < 6; i++)
      void'(send_program(20 + i, stall_die[i % stalled], 24'h0C40 + i, 50 + i));
    // the rejection leaves at once, not behind the read queued on its die
    die_read_ns[5] = 20000.0;
    void'(send_read(28, 5, 24'h0C40));
    void'(send_program(26, 5, 24'h0C40, 56));
    done_tags.delete();
    wait_idle(400000.0, "programs without credit");
    if (credit_rejections != credit_before + 1)
      fail($sformatf("%0d no-credit rejections, expected 1", credit_rejections - credit_before));
    expect_sequence('{26, 28}, "no-credit rejection against the read on die 5");
    die_read_ns[5] = 5000.0;
    for (int d = 0; d < stalled; d++)
      die_hang_resets[stall_die[d]] = 0;
    count_check = 1;
    check_quiet("after programs without credit");
  endtask

  // ==========================================================================
  // timeout: dies that never become ready
  // ==========================================================================

  task automatic run_timeout();
    boot();
    spi_write(REG_T_POLL, 133);
    spi_write(REG_T_READ, 4000);
    spi_write(REG_T_PROGRAM, 4000);
    spi_write(REG_T_RESET, 2000);

    // Die 2 stalls once and takes a program and a read-back after it. Die 5
    // stalls and its recovery Reset stalls too, so its queue is flushed.
    die_hang_ops[2] = 1;
    die_hang_ops[5] = 1;
    die_hang_resets[5] = 1;
    void'(send_program(1, 2, 24'h0400, 60));
    for (int i = 0; i < 4; i++)
      void'(send_program(4 + i, 5, 24'h0500 + 64 * i, 62 + i));
    void'(send_program(2, 2, 24'h0440, 61));
    void'(send_read(3, 2, 24'h0440));
    wait_idle(400000.0, "stalls on dies 2 and 5");

    // die 5 recovers at its next command; a page read on die 3 stalls
    die_hang_resets[5] = 0;
    die_hang_ops[3] = 1;
    void'(send_read(8, 5, 24'h0100));
    void'(send_program(9, 5, 24'h0600, 66));
    void'(send_read(10, 3, 24'h0200));
    void'(send_read(11, 3, 24'h0200));
    wait_idle(300000.0, "recovery of die 5 and the read stall");
    check_quiet("after the read stall");
  endtask

  // ==========================================================================
  // order: ready-first data-out, queue order, completion order, slot reuse
  // ==========================================================================

  task automatic expect_sequence(int tags[$], string what);
    int seen[$];
    foreach (done_tags[i])
      foreach (tags[j])
        if (done_tags[i] == tags[j])
          seen.push_back(done_tags[i]);
    if (seen.size() != tags.size()) begin
      fail($sformatf("%s: %0d of %0d frames seen", what, seen.size(), tags.size()));
      return;
    end
    foreach (tags[i])
      if (seen[i] != tags[i]) begin
        fail($sformatf("%s: frame %0d carries tag %0d, expected tag %0d", what, i, seen[i], tags[i]));
        return;
      end
  endtask

  task automatic run_order();
    int bytes_before;

    boot();

    // ---- ready-first across the dies of each channel ------------------------
    done_tags.delete();
    die_read_ns[0] = 110000.0;
    die_read_ns[1] = 5000.0;
    die_read_ns[2] = 57000.0;
    die_read_ns[4] = 108000.0;
    die_read_ns[5] = 4000.0;
    die_read_ns[6] = 55000.0;
    void'(send_read(0, 0, 24'h1000));
    void'(send_read(1, 1, 24'h1000));
    void'(send_read(2, 2, 24'h1000));
    void'(send_read(4, 4, 24'h1000));
    void'(send_read(5, 5, 24'h1000));
    void'(send_read(6, 6, 24'h1000));

    // queue order within die 3 and completion order of erases, meanwhile
    die_erase_ns[7] = 30000.0;
    die_erase_ns[3] = 3000.0;
    void'(send_erase(10, 3, 24'h0800));
    void'(send_program(11, 3, 24'h0800, 70));
    void'(send_read(12, 3, 24'h0800));
    void'(send_erase(13, 7, 24'h0840));
    wait_idle(400000.0, "ready-first reads");
    expect_sequence('{1, 2, 0}, "channel A data-out order");
    expect_sequence('{5, 6, 4}, "channel B data-out order");
    expect_sequence('{10, 11, 12}, "queue order on die 3");
    for (int d = 0; d < 8; d++)
      die_read_ns[d] = 5000.0;

    // ---- a program slot reused within tPROG, reads matched by row (R1) ------
    // Tag 6 takes the slot that tag 5 freed when its data went in, and both
    // tags stay busy through tPROG while two read pages leave. Tag 12 last
    // served a read.
    done_tags.delete();
    die_program_ns[1] = 100000.0;
    bytes_before = program_bytes_in[0];
    void'(send_program(5, 1, 24'h0900, 71));
    while (program_bytes_in[0] < bytes_before + PAGE_BYTES)
      #(500.0);
    #(1000.0);
    void'(send_read(9, 6, 24'h0900));
    void'(send_read(20, 0, 24'h0900));
    void'(send_program(6, 5, 24'h0900, 72));
    void'(send_program(12, 2, 24'h0900, 73));
    while (tag_owner[9] >= 0 || tag_owner[20] >= 0)
      #(500.0);
    if (tag_owner[5] < 0 || tag_owner[6] < 0)
      fail("the read pages left after the programs sharing a slot had completed");
    wait_idle(300000.0, "slot reuse");
    expect_sequence('{5, 6}, "completions of the programs sharing a slot");
    count_check = 1;
    check_quiet("after the order run");
  endtask

  // ==========================================================================
  // flood: programs on every credit while reads go on
  // ==========================================================================

  task automatic run_flood();
    int  slot_dies[6] = '{0, 4, 1, 5, 2, 6};
    int  die;
    int  row;
    int  pages_before[2];
    int  programs_before;
    real deadline;

    boot();

    // ---- program slots in number order --------------------------------------
    // Erases keep six dies busy past the sixth program's header, so no program
    // slot is freed before it and the programs take slots 4 to 9 in turn,
    // alternating between the channels. Reads on dies 3 and 7 go between the
    // third and fourth programs, so that their pages fill read slots while
    // the later program slots hold their spare bytes.
    feed_limit = 1;
    feed_first_tag = 12;
    feed_last_tag = 31;
    pages_before[0] = pages_done[0];
    pages_before[1] = pages_done[1];
    programs_before = host.programs_started;
    ready_low_longest = 0;
    deadline = $realtime + 200000.0;
    for (int i = 0; i < 6; i++) begin
      die_erase_ns[slot_dies[i]] = 100000.0;
      void'(send_erase(i, slot_dies[i], 24'h0E00 + 64 * i));
    end
    for (int i = 0; i < 6; i++) begin
      if (i == 3) begin
        void'(send_read(27, 3, 24'h0E00));
        void'(send_read(26, 7, 24'h0E00));
      end
      void'(send_program(6 + i, slot_dies[i], 24'h0E00 + 64 * i, 200 + i));
    end

    check_slot_fill(slot_dies, programs_before);
    for (int i = 0; i < 6; i++)
      die_erase_ns[slot_dies[i]] = 10000.0;
    feeding = 1;

    // ---- programs on every credit -------------------------------------------
    die = 0;
    row = 24'h0A00;
    // A returned credit is spent at the first edge after its frame ends.
    while ($realtime < deadline) begin
      int tag = free_tag(0, 11);
      if (tag >= 0 && host_credits > 0 && die_outstanding(die) < 2) begin
        void'(send_program(tag, die, row, row));
        row++;
      end
      die = (die + 3) % 8;
      if (host_credits == 0)
        while (host_credits == 0 && $realtime < deadline)
          @(posedge hrx_clk);
      else
        #(1000.0);
    end
    if (ready_low_longest > 100)
      fail($sformatf("hrx_ready low for %0d cycles in a row during the flood", ready_low_longest));
    if (pages_done[0] - pages_before[0] < 1 || pages_done[1] - pages_before[1] < 1)
      fail("reads stalled during the program flood");
    if (host.programs_started - programs_before < 8)
      fail($sformatf("only %0d program frames sent in the flood", host.programs_started - programs_before));
    feeding = 0;
    wait_idle(500000.0, "program flood");
    check_quiet("after the program flood");
  endtask

  // ==========================================================================
  // bist: during a program frame, rst_n after it, and with a late frame
  // ==========================================================================

  // The first run's window gives the power of the BIST workload.
  real bist_start;
  real bist_ready;

  // hrx_ready may rise only when the run has ended.
  task automatic bist_finish(string what);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + 500000.0;
    while (hrx_ready && $realtime < deadline)
      #(10.0);
    while (!hrx_ready && $realtime < deadline)
      #(10.0);
    bist_ready = $realtime;
    spi_read(REG_STATUS, status);
    if (!status[3] || status[2] || status[4])
      fail($sformatf("%s: STATUS %08h when hrx_ready rises", what, status));
    spi_expect(REG_BIST_RES, 32'h07FF07FF, 32'h07FF0000, {what, ", BIST_RESULT"});
  endtask

  task automatic run_bist();
    logic [31:0] status;
    int          id;

    boot();

    // ---- requested during a program frame -----------------------------------
    void'(send_program(7, 1, 24'h0900, 80));
    while (host.programs_started == 0)
      @(posedge hrx_clk);
    #(2000.0);
    spi_write(REG_BIST_CTRL, 1);
    bist_start = $realtime;
    spi_read(REG_STATUS, status);
    if (!status[2])
      fail($sformatf("STATUS %08h right after START", status));
    bist_finish("BIST during a program frame");
    $display("FIGURE bist_start_ns %0.1f", bist_start);
    $display("FIGURE bist_end_ns %0.1f", bist_ready);
    wait_idle(100000.0, "program around the BIST");

    // ---- rst_n after a completed run ----------------------------------------
    spi_expect(REG_STATUS, 32'h1C, 32'h08, "STATUS before rst_n");
    chip_reset_assert();
    #(500.0);
    chip_reset_release();
    check_reset_values("after rst_n that follows a BIST run");
    spi_write(REG_CONTROL, CTRL_WP_N);

    // ---- a program frame started in the last legal cycle --------------------
    // Its data must reach the die before the run starts; a core reset then
    // ends the run, and DONE shows only the macros that finished.
    id = send_program(9, 4, 24'h0940, 81, 4);
    spi_write(REG_BIST_CTRL, 3);
    spi_expect(REG_BIST_RES, 32'h07FF07FF, 0, "BIST_RESULT right after START");
    while (!commands[id].done)
      #(100.0);
    if (commands[id].sent_start > 1.0e11)
      fail("the late program frame never started");
    #(20000.0);
    spi_read(REG_STATUS, status);
    if (!status[2] || hrx_ready)
      fail($sformatf("STATUS %08h, hrx_ready %b during the second run", status, hrx_ready));
    core_reset_on();
    spi_read(REG_BIST_RES, status);
    if (status[10:0] != 0 || status[26:16] == 0 || status[26:16] == 11'h7FF)
      fail($sformatf("BIST_RESULT %08h after a core reset ended the run", status));
    core_reset_off();
    while (expect_core_frame)
      #(100.0);
    spi_read(REG_STATUS, status);
    if (status[2])
      fail($sformatf("STATUS %08h after a core reset during the BIST", status));

    // ---- START after a cut run ----------------------------------------------
    // rst_n has already cleared the first run's result, so START is shown
    // clearing the DONE bits that the cut run left. A core reset ends it.
    spi_write(REG_BIST_CTRL, 1);
    spi_expect(REG_BIST_RES, 32'h07FF07FF, 0, "BIST_RESULT right after a START that follows a cut run");
    core_reset_on();
    core_reset_off();
    while (expect_core_frame)
      #(100.0);
    check_quiet("after the BIST run");
  endtask

  // ==========================================================================
  // testmode: pins forced by test_mode
  // ==========================================================================

  task automatic run_testmode();
    int timing_resets[10] = '{8, 24, 24, 40, 32, 1333, 133334, 1333334, 13333334, 1333334};

    boot();
    void'(send_read(0, 0, 24'h0100));
    void'(send_read(1, 4, 24'h0100));
    while (pages_in_flight[0] == 0)
      #(100.0);
    #(3001.1);

    test_mode_on = 1;
    test_mode = 1;
    scan_drive = 1;
    for (int i = 0; i < 400; i++) begin
      @(posedge core_clk);
      #(1.0);
      scan_data = byte'(rand32());
      scan_en = i % 50 < 40;
    end
    scan_en = 0;

    // rst_n acts directly in test_mode, and every domain runs on core_clk
    chip_reset_assert();
    #(100.0);
    if (hrx_ready || htx_valid)
      fail($sformatf("test_mode: hrx_ready %b, htx_valid %b while rst_n is low", hrx_ready, htx_valid));
    rst_n = 1;
    repeat (20) @(posedge core_clk);
    if (!hrx_ready)
      fail("test_mode: hrx_ready still low 20 core cycles after rst_n rises");
    rst_n = 0;
    #(100.0);
    test_mode = 0;
    scan_drive = 0;
    #(100.0);
    test_mode_on = 0;
    chip_reset_release();
    check_reset_values("after rst_n that follows test_mode");
    foreach (timing_resets[i])
      spi_expect(REG_T_CS + i, 32'hFFFFFFFF, timing_resets[i], "timing register after rst_n");
    spi_write(REG_CONTROL, CTRL_WP_N);
    void'(send_read(2, 0, 24'h0100));
    wait_idle(300000.0, "traffic after test_mode");
    check_quiet("after test_mode");
  endtask

  // ==========================================================================
  // protocol: the protocol model's counterexamples, driven from the pins
  // ==========================================================================

  task automatic run_protocol();
    int          id;
    int          results_before;
    int          tag_one;
    logic [31:0] value;

    boot();
    spi_write(REG_T_POLL, 133);
    spi_write(REG_T_READ, 4000);
    spi_write(REG_T_RESET, 2000);

    // ---- back_to_back_same_tag ----------------------------------------------
    void'(send_erase(0, 0, 24'h1100));
    void'(send_erase(0, 0, 24'h1140));

    // ---- tag_in_use_after_completion ----------------------------------------
    // The repeat on tag 1 is sent when die 4's final status is read, so it
    // meets the completion of tag 1 on its way out; either outcome is legal.
    done_tags.delete();
    results_before = die_results[4].size();
    void'(send_erase(1, 4, 24'h1200));
    void'(send_erase(2, 0, 24'h1200));
    while (die_results[4].size() == results_before)
      #(7.5);
    id = send_erase(1, 4, 24'h1240);
    commands[id].maybe_tag = 1;
    wait_idle(200000.0, "tag_in_use_after_completion");
    tag_one = 0;
    foreach (done_tags[i])
      if (done_tags[i] == 1)
        tag_one++;
    if (tag_one != 2)
      fail($sformatf("tag_in_use_after_completion: %0d completions carry tag 1", tag_one));

    // ---- tag_reuse_after_completion -----------------------------------------
    die_hang_ops[4] = 1;
    void'(send_read(1, 4, 24'h1300));
    while (tag_owner[1] >= 0)
      @(negedge hrx_clk);
    prompt_next = 1;
    void'(send_read(1, 4, 24'h1300));
    wait_idle(200000.0, "tag_reuse_after_completion");

    // ---- slot_grant_collision -----------------------------------------------
    // The program's header is decided about when channel A's poll finds die 0
    // ready and asks for a read slot; the cycle cannot be forced from the pins.
    die_read_ns[0] = 3000.0;
    void'(send_read(0, 0, 24'h1500));
    while (die_confirm_time[0] < $realtime - 1000.0)
      #(7.5);
    #(2950.0);
    void'(send_program(1, 4, 24'h1500, 121));
    wait_idle(200000.0, "slot_grant_collision");
    die_read_ns[0] = 5000.0;

    // ---- link_reset_lost_frame ----------------------------------------------
    // The program starts in the last legal cycle after hrx_ready falls for
    // the reset, so no header of it is decided.
    counters_valid = 0;
    reset_window_open();
    link_frame_due = 1;
    id = send_program(1, 4, 24'h1400, 120, 4);
    commands[id].cut = 1;
    spi_write(REG_CONTROL, CTRL_LINK_RESET | CTRL_WP_N);
    #(300.0);
    link_in_reset = 1;
    #(3000.0);
    link_reset_off();
    wait_idle(200000.0, "link_reset_lost_frame");
    if (link_frame_due)
      fail("link_reset_lost_frame: no link reset frame");

    // ---- link_reset_frame_left ----------------------------------------------
    // The reset is set right after the tag-in-use completion has left.
    spi_write(REG_T_RESET, 8000);
    die_reset_ns[4] = 40000.0;
    void'(send_die_reset(1, 4));
    void'(send_program(0, 4, 24'h1600, 122));
    id = send_program(0, 4, 24'h1640, 123);
    fork
      spi_write_held(REG_CONTROL, CTRL_LINK_RESET | CTRL_WP_N);
      begin
        reset_window_open();
        while (!commands[id].done)
          @(negedge hrx_clk);
        link_frame_due = 1;
        spi_go = 1;
      end
    join
    #(300.0);
    link_in_reset = 1;
    #(2000.0);
    link_reset_off();
    wait_idle(300000.0, "link_reset_frame_left");
    die_reset_ns[4] = 3000.0;
    if (link_frame_due)
      fail("link_reset_frame_left: no link reset frame");
    check_quiet("after link_reset_frame_left");

    // ---- bist_entry_in_flight -----------------------------------------------
    // A read starts in the cycle in which the host first sees hrx_ready low.
    // It must finish before the run starts, and a core reset then ends the
    // run early.
    void'(send_read(1, 4, 24'h1700));
    send_queue[send_queue.size() - 1].late = 1;
    send_queue[send_queue.size() - 1].not_before = 0;
    spi_write(REG_BIST_CTRL, 3);
    wait_idle(200000.0, "bist_entry_in_flight");
    spi_read(REG_STATUS, value);
    if (!value[2])
      fail($sformatf("bist_entry_in_flight: STATUS %08h after the read", value));
    core_reset_on();
    spi_expect(REG_BIST_RES, 32'h7FF, 0, "BIST_RESULT after a core reset during the run");
    core_reset_off();
    while (expect_core_frame)
      #(100.0);
    spi_read(REG_STATUS, value);
    if (value[2])
      fail($sformatf("STATUS %08h after a core reset during the BIST", value));
    check_quiet("after bist_entry_in_flight");
  endtask

  // ==========================================================================
  // starve: a busy die of high index beside three dies that keep reading
  // ==========================================================================

  // Longest time between two pages of a die, or from the window's edges
  task automatic check_page_gaps(int first_die, int last_die, real from_t, real to_t, real limit);
    for (int d = first_die; d <= last_die; d++) begin
      real last;
      real longest;
      int  pages;
      last = from_t;
      longest = 0.0;
      pages = 0;
      foreach (die_page_time[d][k]) begin
        real t = die_page_time[d][k];
        if (t > from_t && t <= to_t) begin
          pages++;
          if (t - last > longest)
            longest = t - last;
          last = t;
        end
      end
      if (to_t - last > longest)
        longest = to_t - last;
      note($sformatf("die %0d: %0d pages, longest wait %0.0f ns", d, pages, longest));
      if (longest > limit)
        fail($sformatf("die %0d waits %0.0f ns for a page with reads queued, limit %0.0f ns", d, longest, limit));
    end
  endtask

  task automatic wait_command(int id, real limit_ns, string what);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!commands[id].done && $realtime < deadline)
      #(200.0);
    if (!commands[id].done)
      fail($sformatf("%s: tag %0d on die %0d still open %0.0f ns after it was sent", what, commands[id].tag,
                     commands[id].die, $realtime - commands[id].sent_start));
    else
      note($sformatf("%s: tag %0d done %0.0f ns after it was sent", what, commands[id].tag,
                     $realtime - commands[id].sent_start));
  endtask

  task automatic wait_sent(int id);
    while (commands[id].sent_start > 1.0e11)
      @(posedge hrx_clk);
  endtask

  // Data-out is never interrupted, so a die whose poll falls due waits for
  // the page in progress and at most one more.
  task automatic run_starve();
    real page_ns;
    real start;
    int  id;

    for (int d = 4; d < 7; d++)
      die_read_ns[d] = 3000.0;
    die_erase_ns[7] = 10000.0;
    boot();
    die_timing();
    spi_write(REG_T_ERASE, 24'hFFFFFF);
    page_ns = PAGE_BYTES * 3.0 * core_period;

    // ---- erase on die 7, then reads kept queued on dies 4 to 6 --------------
    id = send_erase(0, 7, 24'h0A00);
    wait_sent(id);
    feed_dies = 8'h70;
    feed_limit = 2;
    feed_first_tag = 8;
    feed_last_tag = 31;
    feeding = 1;
    start = $realtime;
    wait_command(id, die_erase_ns[7] + 2.0 * page_ns + 10000.0, "erase beside streaming reads");

    // ---- a stalled erase must time out --------------------------------------
    spi_write(REG_T_ERASE, 2000);
    die_hang_ops[7] = 1;
    id = send_erase(1, 7, 24'h0A40);
    wait_sent(id);
    wait_command(id, 2000 * core_period + 2.0 * page_ns + 10000.0, "stalled erase beside streaming reads");

    // ---- recovery Reset and a further erase ---------------------------------
    // The Reset, its poll, the erase and its poll may each wait for a page.
    spi_write(REG_T_ERASE, 24'hFFFFFF);
    id = send_erase(2, 7, 24'h0A80);
    wait_sent(id);
    wait_command(id, die_erase_ns[7] + die_reset_ns[7] + 4.0 * page_ns + 10000.0, "erase after the recovery");

    while ($realtime < start + 6.0 * page_ns)
      #(1000.0);
    feeding = 0;
    check_page_gaps(4, 6, start, $realtime, 4.0 * page_ns);
    if (die_pages[7] != 0)
      fail($sformatf("die 7 served %0d pages without a read", die_pages[7]));
    wait_idle(300000.0, "reads after the starvation case");
    count_check = 1;
    check_quiet("after the starvation case");
  endtask

  // ==========================================================================
  // turnaround: status turnaround and poll interval at the pins
  // ==========================================================================

  // c is 4 cycles after the status RE# fall E, so the next command byte is
  // due at E + 9, or when T_RHW ends at E + 3 + T_RHW. A read's data-out
  // needs no queue step and comes at E + 7. The status reads that find the
  // die ready are taken in order, with the rule for each. A status read
  // from before the step, whose die had nothing queued, is left out.
  task automatic check_turns(int die, int rhw, real since, string whats[$], int limits[$]);
    int ready[$];
    foreach (turn_samples[i])
      if (turn_samples[i].die == die && turn_samples[i].status[6] === 1'b1 && turn_samples[i].status_fall > since)
        ready.push_back(i);
    if (ready.size() != whats.size()) begin
      fail($sformatf("die %0d, T_RHW %0d: %0d status reads found it ready, expected %0d", die, rhw, ready.size(),
                     whats.size()));
      return;
    end
    foreach (ready[k]) begin
      turn_sample_t sample = turn_samples[ready[k]];
      int limit = limits[k] > 3 + rhw ? limits[k] : 3 + rhw;
      note($sformatf("die %0d, T_RHW %0d, after %s: %02h at E + %0d", die, rhw, whats[k], sample.command,
                     sample.cycles));
      if (sample.cycles > limit)
        fail($sformatf("die %0d, T_RHW %0d: command %02h starts at E + %0d after the %s status, limit E + %0d",
                       die, rhw, sample.command, sample.cycles, whats[k], limit));
    end
  endtask

  task automatic check_poll_gaps(int die, int poll);
    int count;
    int shortest;
    int longest;
    count = 0;
    shortest = 1 << 30;
    longest = 0;
    foreach (poll_gaps[i])
      if (poll_gaps[i].die == die) begin
        count++;
        if (poll_gaps[i].cycles < shortest)
          shortest = poll_gaps[i].cycles;
        if (poll_gaps[i].cycles > longest)
          longest = poll_gaps[i].cycles;
        if (poll_gaps[i].cycles != poll)
          fail($sformatf("die %0d: polls %0d cycles apart, T_POLL %0d", die, poll_gaps[i].cycles, poll));
      end
    note($sformatf("die %0d, T_POLL %0d: %0d poll intervals of %0d to %0d cycles", die, poll, count, shortest,
                   longest));
    if (count < 3)
      fail($sformatf("die %0d, T_POLL %0d: only %0d poll intervals seen", die, poll, count));
  endtask

  // Polls of die 0, busy with a long erase, under T_POLL 3,000, T_CS 60. T_CS
  // is lowered to 2 just after one poll's 70h, and no poll interval may fall
  // short of T_POLL.
  task automatic poll_across_t_cs();
    int  id;
    int  lowered;
    int  shortest;
    int  count;

    spi_write(REG_T_POLL, 3000);
    spi_write(REG_T_CS, 60);
    die_erase_ns[0] = 200000.0;
    poll_gaps.delete();
    id = send_erase(8, 0, 24'h1C00);
    wait_sent(id);
    while (poll_gaps.size() == 0)
      #(100.0);
    spi_write(REG_T_CS, 2);
    lowered = poll_gaps.size();
    note($sformatf("poll interval: T_CS lowered to 2 %0d cycles after a 70h", cycles_between(
                   poll_gaps[lowered - 1].poll_fall, spi_final_edge)));
    wait_idle(400000.0, "polls across a lowered T_CS");
    shortest = 1 << 30;
    count = 0;
    foreach (poll_gaps[i])
      if (poll_gaps[i].die == 0) begin
        count++;
        if (poll_gaps[i].cycles < shortest)
          shortest = poll_gaps[i].cycles;
        if (poll_gaps[i].cycles < 3000)
          fail($sformatf("poll interval: polls of die 0 %0d cycles apart with T_POLL 3000 (%s T_CS was lowered)",
                         poll_gaps[i].cycles, i == lowered ? "just after" : i < lowered ? "before" : "after"));
      end
    if (poll_gaps.size() > lowered)
      note($sformatf("poll interval: %0d cycles across the lowered T_CS, %0d intervals, shortest %0d",
                     poll_gaps[lowered].cycles, count, shortest));
    if (count < 4 || poll_gaps.size() <= lowered)
      fail($sformatf("poll interval: only %0d poll intervals of die 0 seen", count));
    die_erase_ns[0] = 10000.0;
  endtask

  // T_CS 250 is lowered to 2 some 108 cycles after CE# falls for a poll of
  // die 0. The 70h must still come 250 cycles after the CE# fall.
  task automatic select_gap_across_t_cs();
    int  id;
    real fall;
    int  found;

    spi_write(REG_T_POLL, 3000);
    spi_write(REG_T_CS, 250);
    die_erase_ns[0] = 200000.0;
    poll_gaps.delete();
    id = send_erase(9, 0, 24'h1C40);
    wait_sent(id);
    fork
      spi_write_held(REG_T_CS, 2);
    join_none
    while (poll_gaps.size() == 0 || !spi_waiting)
      #(100.0);
    @(negedge cha_ce_n[0]);
    fall = $realtime;
    select_gaps.delete();
    select_record = 1;
    spi_rise_at = fall + 108.0 * core_period;
    spi_go = 1;
    wait_idle(400000.0, "select gap across a lowered T_CS");
    select_record = 0;
    found = -1;
    foreach (select_gaps[i])
      if (select_gaps[i].channel == 0 && select_gaps[i].ce_fall == fall)
        found = i;
    if (found < 0) begin
      fail("select gap: no strobe after the poll's CE# fall");
    end else begin
      note($sformatf("select gap: T_CS 250 lowered to 2 %0d cycles after CE# fell, strobe %0d cycles after it",
                     cycles_between(fall, spi_final_edge), select_gaps[found].cycles));
      if (select_gaps[found].cycles < 250)
        fail($sformatf("select gap: strobe %0d cycles after CE# fell with T_CS 250", select_gaps[found].cycles));
    end
    die_erase_ns[0] = 10000.0;
  endtask

  // With T_CS 0 a command to an idle die, and each poll after it, lowers
  // CE# with its first strobe, on both channels (interface specification,
  // section 5.1).
  task automatic select_gap_zero();
    real since;
    real erase_ns[2];
    int  count[2];
    int  late;

    erase_ns = '{die_erase_ns[0], die_erase_ns[4]};
    spi_write(REG_T_CS, 0);
    die_erase_ns[0] = 3000.0;
    die_erase_ns[4] = 3000.0;
    since = $realtime;
    select_gaps.delete();
    select_record = 1;
    void'(send_erase(10, 0, 24'h1C80));
    void'(send_erase(11, 4, 24'h1C80));
    wait_idle(200000.0, "erases with T_CS 0");
    select_record = 0;
    count = '{0, 0};
    late = 0;
    foreach (select_gaps[i])
      if (select_gaps[i].ce_fall > since) begin
        count[select_gaps[i].channel]++;
        if (select_gaps[i].cycles != 0) begin
          late++;
          fail($sformatf("select gap: strobe %0d cycles after CE# fell with T_CS 0, die %0d",
                         select_gaps[i].cycles, select_gaps[i].die));
        end
      end
    note($sformatf("select gap: %0d and %0d CE# falls on channels A and B with T_CS 0, %0d apart from the strobe",
                   count[0], count[1], late));
    if (count[0] < 2 || count[1] < 2)
      fail($sformatf("select gap: only %0d and %0d CE# falls seen with T_CS 0", count[0], count[1]));
    spi_write(REG_T_CS, 2);
    die_erase_ns[0] = erase_ns[0];
    die_erase_ns[4] = erase_ns[1];
  endtask

  // Time of the last RE# rise on channel B, so that a gap can be told apart
  // from one that another read cycle started
  real chb_re_rise;

  initial chb_re_rise = -1.0e6;

  always @(posedge chb_re_n) chb_re_rise = $realtime;

  // Waits for a status read of a busy die on channel B and returns the end
  // of its RE# cycle. When a value is given, T_RHW is written with its
  // final SPI edge write_after cycles into the gap. An erase to next_die is
  // then sent at once, and the cycles from the end of the RE# cycle to its
  // 60h are returned.
  task automatic erase_after_status(int busy_die, int value, int write_after, int next_die, int tag, int row,
                                    output real re_end, output int cycles);
    real deadline;
    real we_fall;
    bit  found;

    if (value >= 0) begin
      fork
        spi_write_held(REG_T_RHW, value);
      join_none
      while (!spi_waiting)
        #(50.0);
    end
    deadline = $realtime + 100000.0;
    do
      @(posedge chb_re_n);
    while (chb_ce_n[busy_die % 4] !== 1'b0 && $realtime < deadline);
    re_end = $realtime + core_period;
    if (value >= 0) begin
      spi_rise_at = re_end + write_after * core_period;
      spi_go = 1;
      while (spi_go || $realtime < spi_rise_at + 100.0)
        #(10.0);
    end
    void'(send_erase(tag, next_die, row));

    found = 0;
    deadline = $realtime + 20000.0;
    while (!found && $realtime < deadline) begin
      @(negedge chb_we_n or posedge chb_re_n);
      #(0.1);
      found = !chb_we_n && chb_cle && chb_dq === 8'h60;
    end
    we_fall = $realtime - 0.1;
    cycles = cycles_between(re_end, we_fall + 0.01);
    if (!found)
      fail($sformatf("no 60h on channel B for die %0d after the status read", next_die));
    else if (chb_re_rise != re_end - core_period)
      fail($sformatf("another RE# cycle came before the 60h to die %0d", next_die));
  endtask

  // Die 5 is polled every 3,000 cycles under T_RHW 255. T_RHW is lowered
  // to 13 some 40 cycles after a status RE# cycle, while CE# is high, and
  // an erase to die 6 follows. The gap began with 255, so the 60h must come
  // 255 cycles or more after that RE# cycle. With T_RHW at 13, a raise to
  // 200 in the gap must leave that gap at 13, and the next gap must take
  // 200.
  task automatic rhw_write_in_gap();
    real re_end;
    int  cycles;

    spi_write(REG_T_POLL, 3000);
    spi_write(REG_T_RHW, 255);
    die_erase_ns[5] = 200000.0;
    die_erase_ns[6] = 200000.0;
    die_erase_ns[7] = 10000.0;
    void'(send_erase(10, 5, 24'h1E00));
    #(30000.0);

    // ---- lowered in the gap -------------------------------------------------
    erase_after_status(5, 13, 40, 6, 11, 24'h1E00, re_end, cycles);
    note($sformatf("T_RHW 255 lowered to 13 in its gap: 60h %0d cycles after the RE# cycle", cycles));
    if (cycles < 255)
      fail($sformatf("T_RHW 255 lowered to 13 in its gap: 60h %0d cycles after the RE# cycle, expected 255 or more",
                     cycles));
    wait_idle(400000.0, "T_RHW lowered in its gap");

    // ---- raised in the gap, then the next gap -------------------------------
    void'(send_erase(10, 5, 24'h1E40));
    #(30000.0);
    erase_after_status(5, 200, 40, 6, 11, 24'h1E40, re_end, cycles);
    note($sformatf("T_RHW 13 raised to 200 in its gap: 60h %0d cycles after the RE# cycle", cycles));
    if (cycles < 13 || cycles >= 200)
      fail($sformatf("T_RHW 13 raised to 200 in its gap: 60h %0d cycles after the RE# cycle, expected 13 to 199",
                     cycles));
    erase_after_status(5, -1, 0, 7, 12, 24'h1E40, re_end, cycles);
    note($sformatf("T_RHW 200 in the next gap: 60h %0d cycles after the RE# cycle", cycles));
    if (cycles < 200)
      fail($sformatf("T_RHW 200 in the next gap: 60h %0d cycles after the RE# cycle, expected 200 or more", cycles));
    wait_idle(400000.0, "T_RHW raised in its gap");

    spi_write(REG_T_RHW, 13);
    die_erase_ns[5] = 3000.0;
    die_erase_ns[6] = 3000.0;
    die_erase_ns[7] = 3000.0;
  endtask

  task automatic run_turnaround();
    int rhw_values[6] = '{0, 1, 3, 6, 7, 13};
    int poll_values[3] = '{40, 133, 700};
    int row;
    real since;

    for (int d = 0; d < 8; d++) begin
      die_read_ns[d] = 3000.0;
      die_erase_ns[d] = 3000.0;
      die_reset_ns[d] = 3000.0;
      die_program_ns[d] = 3000.0;
    end
    boot();
    die_timing();

    // ---- turnaround after an erase, a die reset and a program ---------------
    // One die per channel is active: an erase on die 1 and a die reset on
    // die 6, each followed by a read, or by an erase where the data-out is
    // left out to save run time.
    row = 24'h1000;
    foreach (rhw_values[i]) begin
      bit with_read = rhw_values[i] == 0 || rhw_values[i] == 7 || rhw_values[i] == 13;
      spi_write(REG_T_RHW, rhw_values[i]);
      turn_samples.delete();
      since = $realtime;
      void'(send_erase(0, 1, row));
      void'(send_die_reset(2, 6));
      if (with_read) begin
        void'(send_read(1, 1, row + 1));
        void'(send_read(3, 6, row));
      end else begin
        void'(send_erase(1, 1, row + 64));
        void'(send_erase(3, 6, row));
      end
      wait_idle(200000.0, $sformatf("turnaround with T_RHW %0d", rhw_values[i]));
      if (with_read) begin
        check_turns(1, rhw_values[i], since, '{"erase", "read"}, '{9, 7});
        check_turns(6, rhw_values[i], since, '{"die reset", "read"}, '{9, 7});
      end else begin
        check_turns(1, rhw_values[i], since, '{"erase"}, '{9});
        check_turns(6, rhw_values[i], since, '{"die reset"}, '{9});
      end
      row += 128;
    end

    spi_write(REG_T_RHW, 1);
    turn_samples.delete();
    since = $realtime;
    void'(send_program(4, 2, 24'h1400, 300));
    void'(send_die_reset(5, 2));
    wait_idle(200000.0, "turnaround after a program");
    check_turns(2, 1, since, '{"program"}, '{9});

    // ---- poll interval ------------------------------------------------------
    spi_write(REG_T_RHW, 13);
    foreach (poll_values[i]) begin
      spi_write(REG_T_POLL, poll_values[i]);
      die_erase_ns[3] = (5.5 * poll_values[i] + 100.0) * core_period;
      die_erase_ns[7] = die_erase_ns[3];
      poll_gaps.delete();
      void'(send_erase(6, 3, 24'h1800 + 64 * i));
      void'(send_erase(7, 7, 24'h1800 + 64 * i));
      wait_idle(200000.0, $sformatf("polls with T_POLL %0d", poll_values[i]));
      check_poll_gaps(3, poll_values[i]);
      check_poll_gaps(7, poll_values[i]);
    end
    // ---- poll interval and select gap across a lowered T_CS -----------------
    poll_across_t_cs();
    select_gap_across_t_cs();
    spi_write(REG_T_CS, 2);
    select_gap_zero();

    // ---- T_RHW written in its gap -------------------------------------------
    rhw_write_in_gap();
    spi_write(REG_T_POLL, 133);

    count_check = 1;
    check_quiet("after the turnaround run");
  endtask

  // ==========================================================================
  // linkreset: frame order across a link reset, core reset inside one
  // ==========================================================================

  // One CONTROL write with the bench's view of the resets kept in step.
  task automatic control_step(int value, real hold_ns);
    bit core_set;
    bit link_set;
    core_set = (value & CTRL_CORE_RESET) != 0;
    link_set = (value & CTRL_LINK_RESET) != 0;
    if (core_set && !core_in_reset) begin
      counters_valid = 0;
      expect_core_frame = 1;
      programs_after_release = 0;
    end
    if (!core_set)
      core_in_reset = 0;
    if (!link_set)
      link_in_reset = 0;
    spi_write(REG_CONTROL, value | CTRL_WP_N);
    #(300.0);
    if (core_set && !core_in_reset) begin
      core_in_reset = 1;
      for (int c = 0; c < 2; c++) begin
        pages_in_flight[c] = 0;
        ready_order[c].delete();
        turn_die[c] = -1;
      end
      for (int d = 0; d < 8; d++)
        die_expect_reset[d] = 1;
    end
    if (link_set)
      link_in_reset = 1;
    #(hold_ns);
  endtask

  // CONTROL goes through the values in turn on an idle link. The SPI frame
  // itself keeps each value for about 5 us.
  task automatic control_sequence(int values[$], real hold_ns, bit link_frame, string what);
    logic [31:0] status;
    int          polls;
    int          link_before;
    int          core_before;

    link_before = link_reset_frames;
    core_before = core_reset_frames;
    reset_window_open();
    foreach (values[i]) begin
      if (link_frame && i > 0 && (values[i - 1] & CTRL_CORE_RESET) && !(values[i] & CTRL_CORE_RESET))
        link_frame_due = 1;
      control_step(values[i], hold_ns);
    end
    polls = 0;
    do begin
      spi_read(REG_STATUS, status);
      polls++;
    end while ((status[0] || status[1]) && polls < 20);
    if (status[0] || status[1])
      fail($sformatf("%s: STATUS %08h after CONTROL is cleared", what, status));
    reset_window_close();
    #(20000.0);
    if (core_reset_frames != core_before + 1)
      fail($sformatf("%s: %0d core reset frames", what, core_reset_frames - core_before));
    if (link_reset_frames != link_before + (link_frame ? 1 : 0))
      fail($sformatf("%s: %0d link reset frames, expected %0d", what, link_reset_frames - link_before,
                     link_frame ? 1 : 0));
    link_frame_due = 0;
    void'(send_erase(9, 0, 24'h2600));
    wait_idle(100000.0, {what, ", then an erase"});
    check_quiet(what);
  endtask

  // Four pages wait through a link reset, and a bad frame decided after the
  // release queues its completion behind the link reset frame. A second link
  // reset cuts the first page on the link. Its release sends the four pages
  // again, the first link reset frame, the completion and then a link reset
  // frame of its own, since the completion was waiting at that release.
  task automatic link_reset_twice();
    int  dies[4] = '{0, 1, 4, 5};
    int  ids[4];
    int  mark;
    int  types[$];
    int  expected[$];
    real deadline;
    bit  confirmed;
    logic [31:0] received;
    int  sent_before;

    // FRAMES_RECEIVED counts from the last core reset.
    spi_read(REG_RECEIVED, received);
    sent_before = host_frames_sent;
    foreach (dies[i])
      die_read_ns[dies[i]] = 4000.0;
    foreach (dies[i])
      ids[i] = send_read(12 + i, dies[i], 24'h2800 + i);
    foreach (ids[i])
      wait_sent(ids[i]);
    deadline = $realtime + 20000.0;
    do begin
      #(7.5);
      confirmed = 1;
      foreach (dies[i])
        if (die_confirm_time[dies[i]] < commands[ids[i]].sent_start)
          confirmed = 0;
    end while (!confirmed && $realtime < deadline);
    if (!confirmed)
      fail("second link reset: the reads were not decided");

    // ---- first link reset, the pages end while it is held -------------------
    link_reset_on();
    deadline = $realtime + 300000.0;
    while ((die_pages[0] == 0 || die_pages[1] == 0 || die_pages[4] == 0 || die_pages[5] == 0)
           && $realtime < deadline)
      #(500.0);
    if (die_pages[0] == 0 || die_pages[1] == 0 || die_pages[4] == 0 || die_pages[5] == 0)
      fail("second link reset: the pages did not end while LINK_RESET was held");
    #(2000.0);
    spi_expect(REG_RECEIVED, 32'hFFFFFFFF, received + host_frames_sent - sent_before,
               "FRAMES_RECEIVED during the first link reset");

    // ---- release, then a bad frame decided at once --------------------------
    link_in_reset = 0;
    spi_write(REG_CONTROL, CTRL_WP_N);
    void'(send_bad('{8'h01}, 0, 1));
    reset_window_close();

    // ---- second link reset while the first page is on the link --------------
    deadline = $realtime + 100000.0;
    while (!(host.rx_bytes.size() > 200 && host.rx_bytes[0] == 8'h81) && $realtime < deadline)
      #(50.0);
    if (host.rx_bytes.size() <= 200)
      fail("second link reset: no read data frame on the link after the first release");
    mark = frame_types.size();
    link_reset_on();
    if (host.rx_bytes.size() != 0 || frame_types.size() != mark)
      fail("second link reset: the first read data frame ended before the reset");
    #(5000.0);
    spi_expect(REG_RECEIVED, 32'hFFFFFFFF, received + host_frames_sent - sent_before,
               "FRAMES_RECEIVED during the second link reset");
    link_reset_off();
    wait_idle(300000.0, "frames after the second link reset");
    #(20000.0);

    for (int i = mark; i < frame_types.size(); i++)
      types.push_back(frame_types[i]);
    expected = '{8'h81, 8'h81, 8'h81, 8'h81, 8'h85, 8'h82, 8'h85};
    note($sformatf("frames after the second release: %p", types));
    if (types != expected)
      fail($sformatf("second link reset: frames after release are %p, expected %p", types, expected));
    if (link_frame_due != 0)
      fail($sformatf("second link reset: %0d link reset frames missing", link_frame_due));
    link_frame_due = 0;
    count_check = 1;
    check_quiet("after the second link reset");
  endtask

  // Four read pages wait through a held link reset, and the link is then
  // released and set again several times in a row. Each set comes while
  // the first page is on the link, so no page is sent in full until the
  // last release, and the link reset frames of all releases pile up behind
  // the pages. Every release must still send its own frame.
  task automatic link_reset_many(int releases, int row);
    int  dies[4] = '{0, 1, 4, 5};
    int  ids[4];
    int  pages_before[4];
    int  mark;
    int  cuts_before;
    int  types[$];
    int  expected[$];
    real deadline;
    real pause;
    bit  confirmed;
    logic [31:0] received;
    int  sent_before;
    string what;

    what = $sformatf("%0d releases in a row", releases);
    spi_read(REG_RECEIVED, received);
    sent_before = host_frames_sent;
    foreach (dies[i]) begin
      die_read_ns[dies[i]] = 4000.0;
      pages_before[i] = die_pages[dies[i]];
    end
    foreach (dies[i])
      ids[i] = send_read(12 + i, dies[i], row + i);
    foreach (ids[i])
      wait_sent(ids[i]);
    deadline = $realtime + 20000.0;
    do begin
      #(7.5);
      confirmed = 1;
      foreach (dies[i])
        if (die_confirm_time[dies[i]] < commands[ids[i]].sent_start)
          confirmed = 0;
    end while (!confirmed && $realtime < deadline);
    if (!confirmed)
      fail($sformatf("%s: the reads were not decided", what));

    // ---- link reset held while the four pages end ---------------------------
    mark = frame_types.size();
    cuts_before = short_frames;
    link_reset_on();
    deadline = $realtime + 300000.0;
    do begin
      #(500.0);
      confirmed = 1;
      foreach (dies[i])
        if (die_pages[dies[i]] == pages_before[i])
          confirmed = 0;
    end while (!confirmed && $realtime < deadline);
    if (!confirmed)
      fail($sformatf("%s: the pages did not end while LINK_RESET was held", what));
    #(2000.0);

    // ---- releases, each set again within the first page ---------------------
    // The pause after each release steps through 0.75 to 4.5 us. With the
    // next write's own 4.8 us, the first page is cut some 5 to 10 us in.
    for (int k = 1; k < releases; k++) begin
      spi_expect(REG_RECEIVED, 32'hFFFFFFFF, received + host_frames_sent - sent_before,
                 $sformatf("%s: FRAMES_RECEIVED before release %0d", what, k));
      link_in_reset = 0;
      spi_write(REG_CONTROL, CTRL_WP_N);
      reset_window_close();
      pause = 750.0 * (1 + (k - 1) % 6);
      #(pause);
      link_reset_on();
    end

    // ---- last release -------------------------------------------------------
    spi_expect(REG_RECEIVED, 32'hFFFFFFFF, received + host_frames_sent - sent_before,
               $sformatf("%s: FRAMES_RECEIVED before the last release", what));
    link_reset_off();
    wait_idle(400000.0, $sformatf("frames after %s", what));
    #(20000.0);

    for (int i = mark; i < frame_types.size(); i++)
      types.push_back(frame_types[i]);
    expected = '{8'h81, 8'h81, 8'h81, 8'h81};
    for (int k = 0; k < releases; k++)
      expected.push_back(8'h85);
    note($sformatf("%s: frames %p, %0d read pages cut", what, types, short_frames - cuts_before));
    if (types != expected)
      fail($sformatf("%s: frames after the first release are %p, expected %p", what, types, expected));
    if (short_frames - cuts_before != releases - 1)
      fail($sformatf("%s: %0d read pages cut on the link, expected %0d", what, short_frames - cuts_before,
                     releases - 1));
    if (link_frame_due != 0)
      fail($sformatf("%s: %0d link reset frames missing", what, link_frame_due));
    link_frame_due = 0;
    count_check = 1;
    check_quiet($sformatf("after %s", what));
  endtask

  task automatic run_linkreset();
    int  reads[2];
    int  erase;
    int  mark;
    int  types[$];
    int  count_read;
    int  count_done;
    real deadline;
    real edge_at;

    boot();
    die_timing();

    // ---- frames whose events come during the link reset ---------------------
    die_read_ns[1] = 4000.0;
    die_read_ns[6] = 4000.0;
    die_erase_ns[3] = 20000.0;
    counters_valid = 0;
    fork
      spi_write_held(REG_CONTROL, CTRL_LINK_RESET | CTRL_WP_N);
    join_none
    while (!spi_waiting)
      #(50.0);
    reads[0] = send_read(4, 1, 24'h2400);
    reads[1] = send_read(5, 6, 24'h2400);
    erase = send_erase(6, 3, 24'h2440);
    wait_sent(erase);
    deadline = $realtime + 20000.0;
    while ((die_confirm_time[1] < commands[reads[0]].sent_start
            || die_confirm_time[6] < commands[reads[1]].sent_start
            || die_confirm_time[3] < commands[erase].sent_start) && $realtime < deadline)
      #(7.5);
    edge_at = $realtime + 100.0;
    if (edge_at > die_confirm_time[1] + die_read_ns[1] || edge_at > die_confirm_time[6] + die_read_ns[6])
      fail("link reset order: the dies were no longer busy when LINK_RESET was set");
    reset_window_open();
    link_frame_due = 1;
    spi_rise_at = edge_at;
    spi_go = 1;
    while ($realtime < edge_at)
      #(10.0);
    link_reset_hits();
    #(300.0);
    link_in_reset = 1;

    deadline = $realtime + 200000.0;
    while ((die_pages[1] == 0 || die_pages[6] == 0 || die_results[3].size() == 0) && $realtime < deadline)
      #(500.0);
    if (die_pages[1] == 0 || die_pages[6] == 0 || die_results[3].size() == 0)
      fail("link reset order: the reads and the erase did not end while LINK_RESET was held");
    spi_expect(REG_RECEIVED, 32'hFFFFFFFF, host_frames_sent, "FRAMES_RECEIVED during the link reset");
    mark = frame_types.size();
    link_reset_off();
    wait_idle(200000.0, "frames after the link reset");
    for (int i = mark; i < frame_types.size(); i++)
      types.push_back(frame_types[i]);
    count_read = 0;
    count_done = 0;
    foreach (types[i]) begin
      if (types[i] == 8'h81)
        count_read++;
      if (types[i] == 8'h82)
        count_done++;
    end
    if (types.size() != 4 || count_read != 2 || count_done != 1 || types[3] != 8'h85)
      fail($sformatf("link reset order: frames after release are %p, expected 81h, 81h and 82h in event order, then 85h",
                     types));
    note($sformatf("frames after release: %p", types));
    check_quiet("after the link reset order case");

    // ---- core reset inside a link reset -------------------------------------
    // A core reset that starts inside a link reset cancels its frame, even when
    // LINK_RESET outlasts CORE_RESET. Set with CORE_RESET or during it and
    // cleared later, the link reset frame follows the core reset frame.
    control_sequence('{CTRL_LINK_RESET, CTRL_CORE_RESET | CTRL_LINK_RESET, CTRL_LINK_RESET, 0}, 0.0, 0,
                     "core reset inside a link reset");
    control_sequence('{CTRL_LINK_RESET, CTRL_CORE_RESET | CTRL_LINK_RESET, CTRL_LINK_RESET, 0}, 2000.0, 0,
                     "core reset inside a link reset, held longer");
    control_sequence('{CTRL_CORE_RESET | CTRL_LINK_RESET, CTRL_LINK_RESET, 0}, 0.0, 1,
                     "link reset set with the core reset");
    control_sequence('{CTRL_CORE_RESET, CTRL_CORE_RESET | CTRL_LINK_RESET, CTRL_LINK_RESET, 0}, 0.0, 1,
                     "link reset set during the core reset");

    // ---- a second release while the first link reset frame waits ------------
    link_reset_twice();

    // ---- releases in a row behind four waiting pages ------------------------
    link_reset_many(11, 24'h2C00);
    link_reset_many(9, 24'h2C40);
  endtask

  // --------------------------------------------------------------------------
  // Watchdog and verdict
  // --------------------------------------------------------------------------

  real watchdog_ns;

  initial begin
    watchdog_ns = 2500000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: %0d failures", fail_count);
    $finish;
  end

  initial begin
    #(0.1);
    for (int t = 0; t < 32; t++)
      tag_owner[t] = -1;
    trace_frames = $test$plusargs("trace_frames");

    // Each run starts its tag rotation elsewhere, to spread reads over the table.
    foreach (test_name[i])
      tag_cursor += test_name[i];
    tag_cursor %= 32;
    note($sformatf("run %s, core_clk %0.3f ns", test_name, core_period));
    case (test_name)
      "workload":  run_workload();
      "resets":    run_resets();
      "errors":    run_errors();
      "timeout":   run_timeout();
      "order":     run_order();
      "flood":     run_flood();
      "bist":      run_bist();
      "testmode":  run_testmode();
      "protocol":  run_protocol();
      "starve":    run_starve();
      "turnaround": run_turnaround();
      "linkreset": run_linkreset();
      default:     fail($sformatf("no run named %s", test_name));
    endcase
    #(1000.0);
    note($sformatf("%0d frames received, %0d read pages, %0d completions, %0d credits returned",
                   frames_received, read_frames, completions, credits_received));
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (fail_kinds[kind])
        $display("BENCH FAIL: %0d x %s", fail_kinds[kind], kind);
      $display("BENCH FAIL: %0d failures", fail_count);
    end
    $finish;
  end

endmodule

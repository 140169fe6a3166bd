// ----------------------------------------------------------------------------
// tb_cpl_queue.sv : completion queue around a host link reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_cpl_queue;
  import nb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  localparam int FREE_BITS = $clog2(TX_FIFO_DEPTH) + 1;

  // sources: engine completions, read pages, decoder
  localparam int SOURCE_CPL_A  = 0;
  localparam int SOURCE_CPL_B  = 1;
  localparam int SOURCE_PAGE_A = 2;
  localparam int SOURCE_PAGE_B = 3;
  localparam int SOURCE_DECODE = 4;
  localparam int SOURCES       = 5;

  logic core_clk = 1'b0;
  logic hrx_clk  = 1'b0;

  always #3.75 core_clk = !core_clk;
  always #5.0 hrx_clk = !hrx_clk;

  logic                 sys_rst_n;
  logic                 rst_n;
  logic                 link_reset;
  logic                 link_back_reset;

  logic [SOURCES-1:0]   source_valid;
  tag_t                 source_tag   [SOURCES];
  slot_t                source_slot  [SOURCES];
  logic                 decode_ready;
  logic                 cpl_ready_a;
  logic                 cpl_ready_b;
  logic                 page_ready_ready_a;
  logic                 page_ready_ready_b;

  logic                 tx_write;
  link_byte_t           tx_data;
  logic [FREE_BITS-1:0] tx_free;

  logic                 hr_req;
  slot_t                hr_slot;
  word_addr_t           hr_addr;
  logic                 hr_rvalid;
  logic [63:0]          hr_rdata;
  logic                 sr_req;
  word_addr_t           sr_addr;
  logic                 sr_rvalid;
  logic [31:0]          sr_rdata;

  slot_t                match_slot;
  tag_t                 match_tag;
  logic                 match_hit;

  logic [3:0]           frames_sent_gray;
  logic                 tag_free;
  tag_t                 tag_free_tag;
  logic                 read_release;
  slot_t                read_release_slot;
  credit_count_t        credits_sent;
  logic                 reject_hold;
  logic                 empty;
  credit_count_t        credits_unsent;
  logic [31:0]          frames_sent;
  logic [31:0]          errors;

  nb_cpl_t decode_cpl;
  nb_cpl_t cpl_a;
  nb_cpl_t cpl_b;

  assign decode_cpl = '{tag: source_tag[SOURCE_DECODE], code: CPL_ABORTED};
  assign cpl_a      = '{tag: source_tag[SOURCE_CPL_A], code: CPL_OK};
  assign cpl_b      = '{tag: source_tag[SOURCE_CPL_B], code: CPL_STATUS_FAIL};

  cpl_queue dut (
    .core_clk           (core_clk),
    .sys_rst_n          (sys_rst_n),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .core_reset         (1'b0),
    .core_reset_applied (1'b0),
    .link_reset         (link_reset),
    .link_back_reset    (link_back_reset),
    .decode_valid       (source_valid[SOURCE_DECODE]),
    .decode_cpl         (decode_cpl),
    .decode_reject      (1'b0),
    .decode_ready       (decode_ready),
    .cpl_valid_a        (source_valid[SOURCE_CPL_A]),
    .cpl_a              (cpl_a),
    .cpl_ready_a        (cpl_ready_a),
    .cpl_valid_b        (source_valid[SOURCE_CPL_B]),
    .cpl_b              (cpl_b),
    .cpl_ready_b        (cpl_ready_b),
    .page_ready_valid_a (source_valid[SOURCE_PAGE_A]),
    .page_ready_slot_a  (source_slot[SOURCE_PAGE_A]),
    .page_ready_ready_a (page_ready_ready_a),
    .page_ready_valid_b (source_valid[SOURCE_PAGE_B]),
    .page_ready_slot_b  (source_slot[SOURCE_PAGE_B]),
    .page_ready_ready_b (page_ready_ready_b),
    .credit_return      (2'd0),
    .decode_credit      (1'b0),
    .timeout_a          (1'b0),
    .timeout_b          (1'b0),
    .tx_write           (tx_write),
    .tx_data            (tx_data),
    .tx_free            (tx_free),
    .hr_req             (hr_req),
    .hr_slot            (hr_slot),
    .hr_addr            (hr_addr),
    .hr_rvalid          (hr_rvalid),
    .hr_rdata           (hr_rdata),
    .sr_req             (sr_req),
    .sr_addr            (sr_addr),
    .sr_grant           (sr_req),
    .sr_rvalid          (sr_rvalid),
    .sr_rdata           (sr_rdata),
    .match_slot         (match_slot),
    .match_tag          (match_tag),
    .match_hit          (match_hit),
    .frames_sent_gray   (frames_sent_gray),
    .tag_free           (tag_free),
    .tag_free_tag       (tag_free_tag),
    .read_release       (read_release),
    .read_release_slot  (read_release_slot),
    .credits_sent       (credits_sent),
    .reject_hold        (reject_hold),
    .empty              (empty),
    .credits_unsent     (credits_unsent),
    .frames_sent        (frames_sent),
    .errors             (errors)
  );

  // --------------------------------------------------------------------------
  // Scenario state
  // --------------------------------------------------------------------------

  typedef struct {
    int    at;
    tag_t  tag;
    slot_t slot;
  } offer_t;

  typedef struct {
    logic [7:0] kind;
    int         tag;
    int         code;
    int         credits;
  } frame_t;

  int     cycle;
  int     release_cycle;
  string  case_name;
  int     failures;
  int     case_failures;
  int     failed_cases;

  localparam int OFFERS = 4;

  offer_t offers       [SOURCES][OFFERS];
  int     offer_count  [SOURCES];
  int     offer_next   [SOURCES];
  logic   taken        [SOURCES];

  // one event per tag in a case
  int     expected_kind [NUM_TAGS];
  int     expected_slot [NUM_TAGS];
  int     expected_code [NUM_TAGS];
  int     offer_cycle   [NUM_TAGS];
  int     take_count    [NUM_TAGS];
  int     sent_count    [NUM_TAGS];
  int     free_count    [NUM_TAGS];
  int     pages_released [NUM_SLOTS];

  frame_t received [$];

  // tag match rows, one per read slot
  tag_t   slot_tag   [NUM_SLOTS];
  logic   slot_valid [NUM_SLOTS];

  localparam int KIND_NONE = 0;
  localparam int KIND_CPL  = 1;
  localparam int KIND_PAGE = 2;

  task automatic fail(string message);
    failures++;
    case_failures++;
    if (failures <= 40) begin
      $display("cpl_queue: FAIL %s: %s", case_name, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Engines and decoder
  // --------------------------------------------------------------------------

  // Each source holds valid until it is taken, as the engines' output
  // registers do, and then offers its next event at its own time.
  always @(negedge core_clk) begin
    taken[SOURCE_CPL_A]  <= source_valid[SOURCE_CPL_A] && cpl_ready_a;
    taken[SOURCE_CPL_B]  <= source_valid[SOURCE_CPL_B] && cpl_ready_b;
    taken[SOURCE_PAGE_A] <= source_valid[SOURCE_PAGE_A] && page_ready_ready_a;
    taken[SOURCE_PAGE_B] <= source_valid[SOURCE_PAGE_B] && page_ready_ready_b;
    taken[SOURCE_DECODE] <= source_valid[SOURCE_DECODE] && decode_ready;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < SOURCES; s++) begin
      if (!rst_n) begin
        source_valid[s] <= 1'b0;
      end else begin
        if (source_valid[s] && taken[s]) begin
          source_valid[s] <= 1'b0;
          take_count[source_tag[s]]++;
        end
        if ((!source_valid[s] || taken[s]) && offer_next[s] < offer_count[s]
            && offers[s][offer_next[s]].at <= cycle + 1) begin
          offer_t offer;
          offer = offers[s][offer_next[s]];
          source_valid[s] <= 1'b1;
          source_tag[s]   <= offer.tag;
          source_slot[s]  <= offer.slot;
          offer_cycle[offer.tag] = cycle + 1;
          if (s == SOURCE_PAGE_A || s == SOURCE_PAGE_B) begin
            slot_tag[offer.slot]   = offer.tag;
            slot_valid[offer.slot] = 1'b1;
          end
          offer_next[s]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tag match, bank and spare reads
  // --------------------------------------------------------------------------

  function automatic logic [7:0] page_byte(slot_t slot, int index);
    return 8'(index ^ (index >> 8) * 37 ^ int'(slot) * 91);
  endfunction

  logic       hr_seen;
  slot_t      hr_slot_seen;
  word_addr_t hr_addr_seen;
  logic       sr_seen;
  word_addr_t sr_addr_seen;
  logic [2:0] hr_pipe;
  logic [2:0] sr_pipe;
  slot_t      hr_pipe_slot [3];
  word_addr_t hr_pipe_addr [3];
  word_addr_t sr_pipe_addr [3];

  always @(negedge core_clk) begin
    hr_seen      <= hr_req;
    hr_slot_seen <= hr_slot;
    hr_addr_seen <= hr_addr;
    sr_seen      <= sr_req;
    sr_addr_seen <= sr_addr;
  end

  // a request in cycle n returns in cycle n + 3
  always @(posedge core_clk) begin
    match_tag <= slot_tag[match_slot];
    match_hit <= slot_valid[match_slot];

    hr_pipe         <= {hr_pipe[1:0], hr_seen && rst_n};
    hr_pipe_slot[0] <= hr_slot_seen;
    hr_pipe_addr[0] <= hr_addr_seen;
    sr_pipe         <= {sr_pipe[1:0], sr_seen && rst_n};
    sr_pipe_addr[0] <= sr_addr_seen;
    for (int i = 1; i < 3; i++) begin
      hr_pipe_slot[i] <= hr_pipe_slot[i-1];
      hr_pipe_addr[i] <= hr_pipe_addr[i-1];
      sr_pipe_addr[i] <= sr_pipe_addr[i-1];
    end
  end

  always_comb begin
    hr_rvalid = hr_pipe[2];
    sr_rvalid = sr_pipe[2];
    for (int b = 0; b < 8; b++) begin
      hr_rdata[8*b +: 8] = page_byte(hr_pipe_slot[2], 8 * int'(hr_pipe_addr[2]) + b);
    end
    for (int b = 0; b < 4; b++) begin
      sr_rdata[8*b +: 8] = page_byte(slot_t'(sr_pipe_addr[2][7:4]),
                                     PAGE_BYTES + 4 * int'(sr_pipe_addr[2][3:0]) + b);
    end
  end

  // --------------------------------------------------------------------------
  // Link reset sequence
  // --------------------------------------------------------------------------

  // The host domain enters reset first and the builder's rewind follows
  // once that is seen back in core_clk, as in u_cfg.
  logic       link_front_reset;
  logic [1:0] host_reset_sync;
  logic       host_reset;
  logic [1:0] live_sync;

  int link_set_cycle;

  // further link resets of a case, each from its set cycle to its release
  int window_set     [$];
  int window_release [$];

  function automatic bit in_window(int at);
    foreach (window_set[i])
      if (at >= window_set[i] && at < window_release[i])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    link_reset <= rst_n && ((cycle + 1 >= link_set_cycle && cycle + 1 < release_cycle) || in_window(cycle + 1));
    if (!rst_n) begin
      link_front_reset <= 1'b0;
      link_back_reset  <= 1'b0;
      live_sync        <= 2'b00;
    end else begin
      link_front_reset <= link_reset;
      live_sync        <= {live_sync[0], !host_reset};
      link_back_reset  <= link_front_reset && (link_back_reset || !live_sync[1]);
    end
  end

  always @(posedge hrx_clk) begin
    host_reset_sync <= {host_reset_sync[0], link_front_reset || !rst_n};
  end

  assign host_reset = host_reset_sync[1];

  // --------------------------------------------------------------------------
  // Transmit FIFO and host
  // --------------------------------------------------------------------------

  link_byte_t fifo [$];
  int         reads_total;
  int         reads_seen [2];
  int         write_errors;

  // The write side sees the host's reads two core cycles late, like the
  // synchronized read pointer, so tx_free is never optimistic.
  always @(negedge core_clk) begin
    if (!rst_n || link_back_reset) begin
      fifo.delete();
    end else if (tx_write) begin
      if (fifo.size() >= TX_FIFO_DEPTH) begin
        write_errors++;
      end else begin
        fifo.push_back(tx_data);
      end
    end
  end

  always @(posedge core_clk) begin
    reads_seen[0] <= reads_total;
    reads_seen[1] <= reads_seen[0];
    tx_free       <= FREE_BITS'(TX_FIFO_DEPTH - fifo.size() - (reads_total - reads_seen[1]));
  end

  logic [7:0] frame_bytes [$];
  logic       host_in_frame;
  logic       host_gap;
  int         frames_count;
  int         frames_cut;
  int         host_errors;
  string      host_error;

  function automatic int frame_length(logic [7:0] kind);
    case (kind)
      TX_READ_DATA:  return TX_DATA_BYTES;
      TX_COMPLETION: return 4;
      default:       return 2;
    endcase
  endfunction

  function automatic int start_level(logic [7:0] kind);
    return (kind == TX_READ_DATA) ? 16 : frame_length(kind);
  endfunction

  // A frame starts only with its start level in the FIFO and never pauses,
  // one byte per hrx_clk with one idle cycle between frames. A frame that
  // the reset cuts is dropped and is not counted.
  always @(posedge hrx_clk) begin
    if (host_reset) begin
      frames_cut   += (host_in_frame && frame_bytes.size() != 0) ? 1 : 0;
      host_in_frame = 1'b0;
      host_gap      = 1'b0;
      frame_bytes.delete();
    end else if (host_gap) begin
      host_gap = 1'b0;
    end else if (!host_in_frame && fifo.size() != 0 && fifo.size() >= start_level(fifo[0].data)) begin
      if (!fifo[0].start) begin
        host_errors++;
        host_error = $sformatf("byte %02h at a frame start without its start flag", fifo[0].data);
        void'(fifo.pop_front());
        reads_total++;
      end else begin
        host_in_frame = 1'b1;
      end
    end else if (host_in_frame && fifo.size() == 0) begin
      host_errors++;
      host_error = $sformatf("frame %02h paused after %0d bytes", frame_bytes[0], frame_bytes.size());
      host_in_frame = 1'b0;
      frame_bytes.delete();
    end

    if (host_in_frame) begin
      link_byte_t entry;
      entry = fifo.pop_front();
      reads_total++;
      if (entry.start != (frame_bytes.size() == 0)) begin
        host_errors++;
        host_error = $sformatf("start flag on byte %0d of frame %02h", frame_bytes.size(), frame_bytes[0]);
      end
      frame_bytes.push_back(entry.data);
      if (entry.last != (frame_bytes.size() == frame_length(frame_bytes[0]))) begin
        host_errors++;
        host_error = $sformatf("frame %02h ends after %0d bytes", frame_bytes[0], frame_bytes.size());
      end
      if (entry.last) begin
        frame_received();
        frames_count++;
        host_in_frame = 1'b0;
        host_gap      = 1'b1;
        frame_bytes.delete();
      end
    end
    // The count is 4 bits, as in host_tx, so it is cut before the Gray code.
    frames_sent_gray <= 4'(frames_count) ^ (4'(frames_count) >> 1);
  end

  function automatic void frame_received();
    frame_t frame;
    frame.kind    = frame_bytes[0];
    frame.tag     = -1;
    frame.code    = -1;
    frame.credits = 0;
    case (frame_bytes[0])
      TX_COMPLETION: begin
        frame.tag     = int'(frame_bytes[1]);
        frame.code    = int'(frame_bytes[2]);
        frame.credits = int'(frame_bytes[3]);
      end
      TX_READ_DATA: begin
        frame.tag = int'(frame_bytes[1]);
        if (frame.tag < NUM_TAGS && expected_kind[frame.tag] == KIND_PAGE) begin
          for (int k = 0; k < FRAME_PAYLOAD; k++) begin
            if (frame_bytes[2 + k] != page_byte(slot_t'(expected_slot[frame.tag]), k)) begin
              frame.code = k;
              break;
            end
          end
        end
      end
      default: begin
        frame.credits = int'(frame_bytes[1]);
      end
    endcase
    received.push_back(frame);
  endfunction

  // --------------------------------------------------------------------------
  // Retire side
  // --------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (rst_n && tag_free) begin
      free_count[tag_free_tag]++;
      if (sent_before(int'(tag_free_tag)) == 0) begin
        fail($sformatf("tag %0d freed before its frame was sent", tag_free_tag));
      end
    end
    if (rst_n && read_release) begin
      pages_released[read_release_slot]++;
      slot_valid[read_release_slot] = 1'b0;
    end
  end

  function automatic int sent_before(int tag);
    int count = 0;
    foreach (received[i]) begin
      if (received[i].tag == tag && received[i].kind != TX_LINK_RESET) begin
        count++;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  task automatic add_offer(int source, int at, int tag, int slot);
    offer_t offer;
    offer.at   = at;
    offer.tag  = tag_t'(tag);
    offer.slot = slot_t'(slot);
    offers[source][offer_count[source]] = offer;
    offer_count[source]++;
    expected_kind[tag] = (source == SOURCE_PAGE_A || source == SOURCE_PAGE_B) ? KIND_PAGE : KIND_CPL;
    expected_slot[tag] = slot;
    expected_code[tag] = (source == SOURCE_CPL_A) ? CPL_OK
                       : (source == SOURCE_CPL_B) ? CPL_STATUS_FAIL
                       : CPL_ABORTED;
  endtask

  function automatic string offset_text(int offset);
    return (offset < 0) ? $sformatf("R%0d", offset) : $sformatf("R+%0d", offset);
  endfunction

  // Before the release: a read page on channel A whose frame the reset
  // cuts, a completion from each engine and one from the decoder, and an
  // aborted program from the decoder during the reset. Around the release
  // (cycle R, the first with LINK_RESET low) one completion from each
  // engine and one read page on the given channel.
  task automatic run_case(int page_channel, int page_offset, int offset_a, int offset_b);
    int start;
    int set_at;
    int page_tag;
    int page_slot;

    case_name = $sformatf("page %s at %s, completion A at %s, B at %s", page_channel ? "B" : "A",
                          offset_text(page_offset), offset_text(offset_a), offset_text(offset_b));
    start_case();

    // traffic
    start         = cycle;
    set_at        = start + 600;
    release_cycle = set_at + 40;
    page_tag      = 12;
    page_slot     = page_channel ? int'(SLOT_READ_B1) : int'(SLOT_READ_A1);
    add_offer(SOURCE_PAGE_A, start + 10, 1, SLOT_READ_A0);
    add_offer(SOURCE_CPL_A, start + 20, 2, 0);
    add_offer(SOURCE_CPL_B, start + 24, 3, 0);
    add_offer(SOURCE_DECODE, start + 30, 4, 0);
    add_offer(SOURCE_DECODE, set_at + 8, 5, 0);
    add_offer(SOURCE_CPL_A, release_cycle + offset_a, 10, 0);
    add_offer(SOURCE_CPL_B, release_cycle + offset_b, 11, 0);
    add_offer(page_channel ? SOURCE_PAGE_B : SOURCE_PAGE_A, release_cycle + page_offset, page_tag, page_slot);

    link_set_cycle = set_at;
    while (cycle < release_cycle) @(posedge core_clk);
    finish_case(release_cycle);
  endtask

  // Link resets in a row while a read page is sent again. Each release
  // while an earlier link reset frame still waits, with a completion
  // queued behind that frame, owes a link reset frame of its own after the
  // completion. The third release finds two link reset entries queued, the
  // most the queue holds, so its entry follows once the oldest has been sent.
  task automatic run_repeat(int releases);
    int    start;
    int    at;
    string order;

    case_name = $sformatf("%0d releases while link reset frames wait", releases);
    start_case();
    start          = cycle;
    link_set_cycle = start + 600;
    release_cycle  = link_set_cycle + 40;
    add_offer(SOURCE_PAGE_A, start + 10, 1, SLOT_READ_A0);
    add_offer(SOURCE_CPL_A, release_cycle + 100, 2, 0);
    at = release_cycle;
    for (int k = 1; k < releases; k++) begin
      window_set.push_back(at + 900);
      window_release.push_back(at + 940);
      at += 940;
      add_offer(k == 1 ? SOURCE_CPL_B : SOURCE_DECODE, at + 100, 2 + k, 0);
    end
    while (cycle < at) @(posedge core_clk);
    finish_case(at);
    order = "";
    foreach (received[i])
      order = {order, $sformatf(" %02h", received[i].kind)};
    $display("cpl_queue: %0d releases, frames%s", releases, order);
  endtask

  // Four read pages wait behind a link reset, and the link is then released
  // and set again many times. Every link reset cuts the first page on the
  // link, so both link reset entries stay held behind the pages and every
  // later release is owed. After the last release the pages must leave,
  // followed by one link reset frame per release.
  task automatic run_many(int releases);
    int    start;
    int    at;
    int    expected [$];
    int    kinds [$];
    int    failures_before;
    string order;

    case_name = $sformatf("%0d releases in a row behind four read pages", releases);
    start_case();
    start          = cycle;
    link_set_cycle = start + 600;
    release_cycle  = link_set_cycle + 40;
    add_offer(SOURCE_PAGE_A, start + 10, 1, SLOT_READ_A0);
    add_offer(SOURCE_PAGE_B, start + 12, 2, SLOT_READ_B0);
    add_offer(SOURCE_PAGE_A, start + 14, 3, SLOT_READ_A1);
    add_offer(SOURCE_PAGE_B, start + 16, 4, SLOT_READ_B1);
    at = release_cycle;
    for (int k = 1; k < releases; k++) begin
      window_set.push_back(at + 300);
      window_release.push_back(at + 340);
      at += 340;
    end
    while (cycle < at) @(posedge core_clk);
    finish_case(at);
    failures_before = case_failures;

    // kinds in order, with runs counted
    expected = '{TX_READ_DATA, TX_READ_DATA, TX_READ_DATA, TX_READ_DATA};
    for (int k = 0; k < releases; k++) begin
      expected.push_back(TX_LINK_RESET);
    end
    foreach (received[i]) begin
      kinds.push_back(received[i].kind);
    end
    order = "";
    foreach (kinds[i]) begin
      int run = 1;
      if (i > 0 && kinds[i] == kinds[i - 1]) begin
        continue;
      end
      while (i + run < kinds.size() && kinds[i + run] == kinds[i]) begin
        run++;
      end
      order = {order, $sformatf(" %02h x%0d", kinds[i], run)};
    end
    $display("cpl_queue: %0d releases behind four read pages, frames%s, %0d pages cut", releases, order,
             frames_cut);
    if (kinds != expected) begin
      fail($sformatf("frames%s, expected 81 x4 then 85 x%0d", order, releases));
    end
    if (frames_cut != releases) begin
      fail($sformatf("%0d frames cut by %0d link resets", frames_cut, releases));
    end
    if (case_failures != 0 && failures_before == 0) begin
      failed_cases++;
    end
  endtask

  task automatic start_case();
    case_failures = 0;

    // reset
    rst_n          = 1'b0;
    sys_rst_n      = 1'b0;
    link_set_cycle = 0;
    release_cycle  = 0;
    for (int s = 0; s < SOURCES; s++) begin
      offer_count[s] = 0;
      offer_next[s]  = 0;
    end
    for (int t = 0; t < NUM_TAGS; t++) begin
      expected_kind[t] = KIND_NONE;
      offer_cycle[t]   = 0;
      take_count[t]    = 0;
      sent_count[t]    = 0;
      free_count[t]    = 0;
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_valid[s]     = 1'b0;
      slot_tag[s]       = '0;
      pages_released[s] = 0;
    end
    received.delete();
    window_set.delete();
    window_release.delete();
    frames_count = 0;
    frames_cut   = 0;
    host_errors  = 0;
    write_errors = 0;
    repeat (4) @(posedge core_clk);
    #1;
    rst_n     = 1'b1;
    sys_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
  endtask

  // Wait for every frame and an idle queue, then check the case.
  task automatic finish_case(int last_release);
    int deadline;
    int quiet;

    deadline = last_release + 30000;
    quiet    = 0;
    while (cycle < deadline && quiet < 200) begin
      @(posedge core_clk);
      quiet = (empty && fifo.size() == 0 && !host_in_frame) ? quiet + 1 : 0;
    end
    if (quiet < 200) begin
      fail("queue not empty 30000 cycles after the release");
    end
    check_case();
    if (case_failures != 0) begin
      failed_cases++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks of one case
  // --------------------------------------------------------------------------

  // An event is placed at the cycle in which it is offered. The fixed
  // append priority lets a later event overtake by a few cycles, so the
  // order check allows the testbench scoreboard's 40 ns (5 cycles).
  localparam int ORDER_ALLOWANCE = 5;

  int largest_overtake;

  task automatic check_case();
    int link_position;
    int last_time;
    int last_tag;
    int releases [$];
    int link_positions [$];

    if (host_errors != 0) begin
      fail($sformatf("%0d host errors, last: %s", host_errors, host_error));
    end
    if (write_errors != 0) begin
      fail($sformatf("%0d writes to a full transmit FIFO", write_errors));
    end

    // frames sent
    link_position = -1;
    foreach (received[i]) begin
      frame_t frame = received[i];
      case (frame.kind)
        TX_LINK_RESET: begin
          link_position = (link_position < 0) ? i : link_position;
          link_positions.push_back(i);
          if (frame.credits != 0) begin
            fail($sformatf("link reset frame carries %0d credits", frame.credits));
          end
        end
        TX_COMPLETION, TX_READ_DATA: begin
          if (frame.tag >= NUM_TAGS || expected_kind[frame.tag] == KIND_NONE) begin
            fail($sformatf("frame %02h with tag %0d that no event had", frame.kind, frame.tag));
          end else begin
            sent_count[frame.tag]++;
            if ((frame.kind == TX_READ_DATA) != (expected_kind[frame.tag] == KIND_PAGE)) begin
              fail($sformatf("tag %0d sent as frame %02h", frame.tag, frame.kind));
            end else if (frame.kind == TX_COMPLETION && frame.code != expected_code[frame.tag]) begin
              fail($sformatf("completion of tag %0d carries code %0d", frame.tag, frame.code));
            end else if (frame.kind == TX_READ_DATA && frame.code >= 0) begin
              fail($sformatf("read page of tag %0d wrong at payload byte %0d", frame.tag, frame.code));
            end
          end
        end
        default: begin
          fail($sformatf("unexpected frame %02h", frame.kind));
        end
      endcase
    end

    // one link reset frame per release
    releases.push_back(release_cycle);
    foreach (window_release[k])
      releases.push_back(window_release[k]);
    if (link_positions.size() != releases.size()) begin
      fail($sformatf("%0d link reset frames for %0d releases", link_positions.size(), releases.size()));
    end

    // every event sent, freed and released exactly once
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (expected_kind[t] != KIND_NONE) begin
        string what = (expected_kind[t] == KIND_PAGE)
                    ? $sformatf("read page tag %0d (slot %0d, offered at %s)", t, expected_slot[t],
                                offset_text(offer_cycle[t] - release_cycle))
                    : $sformatf("completion tag %0d (offered at %s)", t, offset_text(offer_cycle[t] - release_cycle));
        if (take_count[t] != 1) begin
          fail($sformatf("%s taken %0d times", what, take_count[t]));
        end
        if (sent_count[t] != 1) begin
          fail($sformatf("%s sent %0d times", what, sent_count[t]));
        end
        if (free_count[t] != 1) begin
          fail($sformatf("%s: tag freed %0d times", what, free_count[t]));
        end
      end
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      int pages = 0;
      for (int t = 0; t < NUM_TAGS; t++) begin
        pages += (expected_kind[t] == KIND_PAGE && expected_slot[t] == s) ? 1 : 0;
      end
      if (pages_released[s] != pages) begin
        fail($sformatf("slot %0d released %0d times for %0d read pages", s, pages_released[s], pages));
      end
    end

    // events up to each release ahead of that release's link reset frame
    foreach (releases[k]) begin
      foreach (received[i]) begin
        int t = received[i].tag;
        if (received[i].kind != TX_LINK_RESET && t >= 0 && t < NUM_TAGS && expected_kind[t] != KIND_NONE
            && offer_cycle[t] <= releases[k] && k < link_positions.size() && i > link_positions[k]) begin
          fail($sformatf("tag %0d offered at %s sent after link reset frame %0d", t,
                         offset_text(offer_cycle[t] - release_cycle), k + 1));
        end
      end
    end

    // event order
    last_time = 0;
    last_tag  = -1;
    foreach (received[i]) begin
      int t = received[i].tag;
      if (received[i].kind != TX_LINK_RESET && t >= 0 && t < NUM_TAGS && expected_kind[t] != KIND_NONE) begin
        if (last_tag >= 0 && offer_cycle[t] < last_time) begin
          largest_overtake = (last_time - offer_cycle[t] > largest_overtake) ? last_time - offer_cycle[t]
                           : largest_overtake;
          if (offer_cycle[t] + ORDER_ALLOWANCE < last_time) begin
            fail($sformatf("tag %0d (event at %s) sent after tag %0d (event at %s)", t,
                           offset_text(offer_cycle[t] - release_cycle), last_tag,
                           offset_text(last_time - release_cycle)));
          end
        end
        if (offer_cycle[t] >= last_time) begin
          last_time = offer_cycle[t];
          last_tag  = t;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET  = 6;

  localparam int MANY_RELEASES [3] = '{10, 12, 40};

  int cases;
  int cases_planned;

  initial begin
    int first_channel;
    int last_channel;

    cycle        = 0;
    failures     = 0;
    failed_cases = 0;
    cases        = 0;
    rst_n        = 1'b0;
    sys_rst_n    = 1'b0;

    largest_overtake = 0;
    first_channel    = 0;
    last_channel     = 1;
    if ($value$plusargs("channel=%d", first_channel)) begin
      last_channel = first_channel;
    end
    cases_planned = (last_channel - first_channel + 1) * (LAST_OFFSET - FIRST_OFFSET + 1) ** 3 + 2
                  + $size(MANY_RELEASES);

    for (int channel = first_channel; channel <= last_channel; channel++) begin
      for (int page = FIRST_OFFSET; page <= LAST_OFFSET; page++) begin
        for (int a = FIRST_OFFSET; a <= LAST_OFFSET; a++) begin
          for (int b = FIRST_OFFSET; b <= LAST_OFFSET; b++) begin
            run_case(channel, page, a, b);
            cases++;
          end
        end
      end
    end

    // link resets in a row
    for (int releases = 2; releases <= 3; releases++) begin
      run_repeat(releases);
      cases++;
    end
    foreach (MANY_RELEASES[i]) begin
      run_many(MANY_RELEASES[i]);
      cases++;
    end

    $finish;
  end

  // Read after its loops, the sweep's own process sees the counts as zero
  // in Verilator 5.046, so they are reported at the end instead.
  final begin
    $display("cpl_queue: %0d of %0d cases run, %0d failed, %0d checks failed, largest overtake %0d cycles",
             cases, cases_planned, failed_cases, failures, largest_overtake);
    if (cases == cases_planned && failures == 0) begin
      $display("cpl_queue: PASS");
    end
  end

endmodule

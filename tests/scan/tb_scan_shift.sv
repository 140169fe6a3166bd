// ----------------------------------------------------------------------------
// tb_scan_shift.sv : shift, capture and unload of the scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_scan_shift;

  // ==========================================================================
  // Timing and sizes
  // ==========================================================================

  localparam int  CHAINS       = 8;
  localparam int  MAX_CYCLES   = 8192;
  localparam int  REPORT_LIMIT = 20;
  localparam int  RESET_CYCLES = 4;
  localparam real HALF_PERIOD  = 25.0;

  // ==========================================================================
  // Board
  // ==========================================================================

  logic       core_clk  = 1'b0;
  logic       rst_n     = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en   = 1'b1;
  logic [7:0] scan_in   = 8'h00;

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
  wire        spi_miso;
  wire        nand_wp_n;

  // chb_dq has no pull-up, so a scan output that is not driven reads Z.
  assign cha_dq = scan_in;

  always #(HALF_PERIOD) core_clk = ~core_clk;

  sittellon_nb dut (
    .hrx_clk   (1'b0),
    .hrx_data  (8'h00),
    .hrx_valid (1'b0),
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
    .spi_sck   (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .nand_wp_n (nand_wp_n)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int  shift_cycles;
  int  unload_cycles;
  int  drive_ns;
  int  sample_ns;
  real drive_delay;
  real sample_delay;
  int  length [CHAINS];
  bit  invert [CHAINS];

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles) || !$value$plusargs("unload_cycles=%d", unload_cycles) ||
        !$value$plusargs("drive_ns=%d", drive_ns) || !$value$plusargs("sample_ns=%d", sample_ns))
      $fatal(1, "tb_scan_shift: +shift_cycles, +unload_cycles, +drive_ns and +sample_ns are required");
    drive_delay = drive_ns;
    sample_delay = sample_ns - drive_ns;
    if (shift_cycles > MAX_CYCLES || unload_cycles > MAX_CYCLES)
      $fatal(1, "tb_scan_shift: more than %0d cycles", MAX_CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      length[chain] = $value$plusargs(name, value) ? value : -1;
      name = $sformatf("invert%0d", chain);
      invert[chain] = $test$plusargs(name);
    end
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Each chain gets its own xorshift stream, so that a chain joined to the
  // wrong input or shifted by any number of cycles shows it within a few bits.
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  task automatic make_pattern();
    logic [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[cycle][chain] = state[chain][0];
      end
    end
  endtask

  // ==========================================================================
  // Pin levels in test_mode
  // ==========================================================================

  int pin_checks;
  int pin_violations;
  int contention;

  task automatic check_pins(string phase, int cycle);
    logic [11:0] strobes;
    strobes = {cha_ce_n, cha_we_n, cha_re_n, chb_ce_n, chb_we_n, chb_re_n};
    pin_checks++;
    if (strobes !== 12'hFFF || nand_wp_n !== 1'b0) begin
      pin_violations++;
      if (pin_violations <= REPORT_LIMIT)
        $display("R8 %s cycle %0d: cha_ce_n %b cha_we_n %b cha_re_n %b chb_ce_n %b chb_we_n %b chb_re_n %b nand_wp_n %b",
                 phase, cycle, cha_ce_n, cha_we_n, cha_re_n, chb_ce_n, chb_we_n, chb_re_n, nand_wp_n);
    end
    if (cha_dq !== scan_in) begin
      contention++;
      if (contention <= REPORT_LIMIT)
        $display("CONTENTION %s cycle %0d: cha_dq %b driven %b", phase, cycle, cha_dq, scan_in);
    end
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  function automatic bit stream_delayed_by(int chain, int delay);
    for (int cycle = delay; cycle < shift_cycles; cycle++)
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ invert[chain]))
        return 0;
    return 1;
  endfunction

  task automatic report_shift(int chain);
    int compared;
    int mismatches;
    int observed;
    compared = 0;
    mismatches = 0;
    if (length[chain] >= 0 && length[chain] < shift_cycles) begin
      for (int cycle = length[chain]; cycle < shift_cycles; cycle++) begin
        compared++;
        if (seen[cycle][chain] !== (sent[cycle - length[chain]][chain] ^ invert[chain])) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            $display("MISMATCH chain %0d cycle %0d: chb_dq %b, expected %b", chain, cycle,
                     seen[cycle][chain], sent[cycle - length[chain]][chain] ^ invert[chain]);
        end
      end
    end

    // The delay actually seen is searched only over delays that leave 32
    // compared bits, to avoid a chance match at the end of the stream.
    observed = -1;
    if (compared > 0 && mismatches == 0)
      observed = length[chain];
    else
      for (int delay = 0; delay + 32 <= shift_cycles; delay++)
        if (stream_delayed_by(chain, delay)) begin
          observed = delay;
          break;
        end
    $display("shift chain %0d expected %0d observed %0d compared %0d mismatches %0d",
             chain, length[chain], observed, compared, mismatches);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int unknown [CHAINS];

  initial begin
    #1;
    make_pattern();

    // Reset in test_mode
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(drive_delay) rst_n = 1'b1;
    repeat (2) @(posedge core_clk);

    // Load and compare
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(posedge core_clk);
      #(drive_delay) scan_in = sent[cycle];
      #(sample_delay) seen[cycle] = chb_dq;
      check_pins("shift", cycle);
    end

    // Capture
    @(posedge core_clk);
    #(drive_delay) scan_en = 1'b0;
    scan_in = 8'h00;
    #(sample_delay) check_pins("capture", 0);
    @(posedge core_clk);
    #(drive_delay) scan_en = 1'b1;

    // Unload
    for (int cycle = 0; cycle < unload_cycles; cycle++) begin
      #(sample_delay) check_pins("unload", cycle);
      for (int chain = 0; chain < CHAINS; chain++)
        if ($isunknown(chb_dq[chain])) begin
          unknown[chain]++;
          $display("UNKNOWN chain %0d unload cycle %0d", chain, cycle);
        end
      @(posedge core_clk);
      #(drive_delay);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      report_shift(chain);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("unload chain %0d cycles %0d unknown %0d", chain, unload_cycles, unknown[chain]);
    $display("pins checked %0d violations %0d contention %0d", pin_checks, pin_violations, contention);
    $display("tb_scan_shift: done");
    $finish;
  end

endmodule

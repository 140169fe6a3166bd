// ----------------------------------------------------------------------------
// tb_capture.sv : scan capture against the ungated netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_capture;

  // ==========================================================================
  // Timing and sizes
  // ==========================================================================

  localparam int  CHAINS       = 8;
  localparam int  MAX_CYCLES   = 4096;
  localparam int  RESET_CYCLES = 4;
  localparam real HALF_PERIOD  = 25.0;
  localparam real DRIVE        = 10.0;
  localparam real SAMPLE       = 40.0;

  `include "capture_map.svh"

  // ==========================================================================
  // Board
  // ==========================================================================

  logic       core_clk  = 1'b0;
  logic       rst_n     = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en   = 1'b1;
  logic [7:0] scan_in   = 8'h00;

  logic       reference_clk     = 1'b0;
  logic       reference_scan_en = 1'b1;
  logic       capture_load      = 1'b1;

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
  // Reference
  // ==========================================================================

  wire        reference_hrx_ready;
  wire        reference_htx_clk;
  wire  [7:0] reference_htx_data;
  wire        reference_htx_valid;
  wire  [7:0] reference_cha_dq;
  wire  [7:0] reference_chb_dq;
  wire  [3:0] reference_cha_ce_n;
  wire  [3:0] reference_chb_ce_n;
  wire  [5:0] reference_strobes;
  wire        reference_spi_miso;
  wire        reference_nand_wp_n;

  assign reference_cha_dq = scan_in;

  // The reference runs on its own clock. It takes the final netlist's state
  // on one rising and one falling edge with capture_load and scan_en high,
  // then captures on the next rising and falling edge.
  sittellon_nb_ungated reference (
    .capture_load  (capture_load),
    .capture_state (state),
    .hrx_clk       (1'b0),
    .hrx_data      (8'h00),
    .hrx_valid     (1'b0),
    .hrx_ready     (reference_hrx_ready),
    .htx_clk       (reference_htx_clk),
    .htx_data      (reference_htx_data),
    .htx_valid     (reference_htx_valid),
    .cha_dq        (reference_cha_dq),
    .cha_cle       (reference_strobes[0]),
    .cha_ale       (reference_strobes[1]),
    .cha_we_n      (reference_strobes[2]),
    .cha_re_n      (reference_strobes[3]),
    .cha_ce_n      (reference_cha_ce_n),
    .chb_dq        (reference_chb_dq),
    .chb_cle       (reference_strobes[4]),
    .chb_ale       (reference_strobes[5]),
    .chb_we_n      (),
    .chb_re_n      (),
    .chb_ce_n      (reference_chb_ce_n),
    .spi_sck       (1'b0),
    .spi_cs_n      (1'b1),
    .spi_mosi      (1'b0),
    .spi_miso      (reference_spi_miso),
    .core_clk      (reference_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (reference_scan_en),
    .nand_wp_n     (reference_nand_wp_n)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================

  int load_cycles;
  int unload_cycles;

  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] unloaded [MAX_CYCLES];

  task automatic make_pattern();
    logic [31:0] seed [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      seed[chain] = 32'h85EB_CA6B * (chain + 3);
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seed[chain] = seed[chain] ^ (seed[chain] << 13);
        seed[chain] = seed[chain] ^ (seed[chain] >> 17);
        seed[chain] = seed[chain] ^ (seed[chain] << 5);
        sent[cycle][chain] = seed[chain][0];
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("load_cycles=%d", load_cycles) || !$value$plusargs("unload_cycles=%d", unload_cycles))
      $fatal(1, "tb_capture: +load_cycles and +unload_cycles are required");
    if (load_cycles > MAX_CYCLES || unload_cycles > MAX_CYCLES)
      $fatal(1, "tb_capture: more than %0d cycles", MAX_CYCLES);
    #1;
    make_pattern();

    // Reset in test_mode
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(DRIVE) rst_n = 1'b1;
    repeat (2) @(posedge core_clk);

    // Load
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      @(posedge core_clk);
      #(DRIVE) scan_in = sent[cycle];
    end
    @(posedge core_clk);
    #(DRIVE) scan_in = 8'h00;

    // Reference load and capture between the last falling shift edge and
    // the capture edge. scan_en falls and rises DRIVE after a falling edge,
    // so that the negative-edge registers capture after the others, as in
    // the reference, and reach the next positive-edge register in the unload.
    @(negedge core_clk);
    #1.0 reference_clk = 1'b1;
    #2.0 reference_clk = 1'b0;
    #2.0 capture_load = 1'b0;
    reference_scan_en = 1'b0;
    #1.0 $display("loaded %b", state);
    $display("reference_loaded %b", reference_state);
    #(DRIVE - 6.0) scan_en = 1'b0;
    #3.0 reference_clk = 1'b1;
    #4.0 reference_clk = 1'b0;
    #2.0 $display("reference %b", reference_state);
    #1.0 $display("gates %b", gate_enable);
    $display("next %b", next_state);

    // Capture
    @(posedge core_clk);
    @(negedge core_clk);
    #(DRIVE / 2) $display("captured %b", state);
    #(DRIVE / 2) scan_en = 1'b1;

    // Unload
    #(SAMPLE - HALF_PERIOD - DRIVE);
    for (int cycle = 0; cycle < unload_cycles; cycle++) begin
      unloaded[cycle] = chb_dq;
      @(posedge core_clk);
      #(SAMPLE);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("unload chain %0d ", chain);
      for (int cycle = 0; cycle < unload_cycles; cycle++)
        $write("%b", unloaded[cycle][chain]);
      $write("\n");
    end
    $display("tb_capture: done");
    $finish;
  end

endmodule

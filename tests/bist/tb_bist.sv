// ----------------------------------------------------------------------------
// tb_bist.sv : memory BIST over SPI on a gate netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_bist;

  // ==========================================================================
  // Run lengths
  // ==========================================================================

  localparam int  RESET_SPI_CYCLES = 5;
  localparam real IDLE_WAIT_NS     = 200000.0;
  localparam real BIST_WAIT_NS     = 1000000.0;
  localparam real POLL_NS          = 10000.0;
  localparam real CORE_PERIOD_NS   = 7.5;

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CONTROL   = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_BIST_CTRL = 8'h03;
  localparam logic [7:0] REG_BIST_RES  = 8'h04;

  // ==========================================================================
  // Board
  // ==========================================================================

  logic       core_clk  = 1'b0;
  logic       hrx_clk   = 1'b0;
  logic       spi_sck   = 1'b0;
  logic       rst_n;
  logic       spi_cs_n  = 1'b1;
  logic       spi_mosi  = 1'b0;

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

  // No dies are fitted. A status poll reads FFh from the pull-ups, so the
  // start-up Resets finish and both engines go idle.
  pullup cha_pull [7:0] (cha_dq);
  pullup chb_pull [7:0] (chb_dq);

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #5.0                  hrx_clk  = ~hrx_clk;
  always #50.0                 spi_sck  = ~spi_sck;

  sittellon_nb dut (
    .hrx_clk   (hrx_clk),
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
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .nand_wp_n (nand_wp_n)
  );

  // ==========================================================================
  // Macro monitors and planted fault
  // ==========================================================================

  logic solid       = 1'b0;
  logic active      = 1'b0;
  logic report      = 1'b0;
  int   fault_macro = -1;

  // The netlist's macro instances differ between views, so the monitors
  // and the fault forces are written per netlist by scripts/bist_netlist.py.
  `include "bist_macros.svh"

  // ==========================================================================
  // SPI frames, mode 0
  // ==========================================================================

  task automatic spi_frame(input logic [55:0] frame, input int bits, output logic [31:0] data);
    data = '0;
    @(negedge spi_sck);
    spi_cs_n = 1'b0;
    spi_mosi = frame[55];
    for (int bit_index = 1; bit_index <= bits; bit_index++) begin
      @(posedge spi_sck);
      if (bit_index >= 25)
        data = {data[30:0], spi_miso};
      @(negedge spi_sck);
      if (bit_index < bits)
        spi_mosi = frame[55 - bit_index];
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    @(negedge spi_sck);
  endtask

  task automatic spi_read(input logic [7:0] address, output logic [31:0] data);
    spi_frame({8'h03, address, 40'd0}, 56, data);
  endtask

  task automatic spi_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    spi_frame({8'h02, address, value, 8'd0}, 48, ignored);
  endtask

  // ==========================================================================
  // hrx_ready during the run
  // ==========================================================================

  logic running     = 1'b0;
  int   ready_falls = 0;
  int   ready_rises = 0;
  real  ready_fall_ns;
  real  ready_rise_ns;

  always @(negedge hrx_ready)
    if (running) begin
      ready_falls++;
      ready_fall_ns = $realtime;
    end

  always @(posedge hrx_ready)
    if (running) begin
      ready_rises++;
      ready_rise_ns = $realtime;
    end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;
  real         deadline;

  initial begin
    void'($value$plusargs("fault_macro=%d", fault_macro));
    solid = $test$plusargs("solid");
    $display("tb_bist: background %s, fault on macro %0d", solid ? "solid" : "checkerboard", fault_macro);

    // rst_n is left unknown until here, so the change to 0 is a falling
    // edge and the asynchronous resets take hold before the first clock.
    rst_n = 1'b0;
    repeat (RESET_SPI_CYCLES) @(negedge spi_sck);
    @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    active = 1'b1;

    // ---- engines idle after the start-up Resets ----------------------------
    deadline = $realtime + IDLE_WAIT_NS;
    value    = '0;
    while (value[7:6] !== 2'b11 && $realtime < deadline)
      spi_read(REG_STATUS, value);
    $display("status idle %h at %0.1f ns", value, $realtime);

    // ---- register access ---------------------------------------------------
    spi_read(REG_ID, value);
    $display("spi id %h", value);
    spi_write(REG_CONTROL, 32'h4);
    spi_read(REG_CONTROL, value);
    $display("spi control_set %h wp_n %b", value, nand_wp_n);
    spi_write(REG_CONTROL, 32'h0);
    spi_read(REG_CONTROL, value);
    $display("spi control_clear %h wp_n %b", value, nand_wp_n);
    spi_write(REG_BIST_CTRL, 32'h2);
    spi_read(REG_BIST_CTRL, value);
    $display("spi bist_control %h", value);
    spi_read(REG_BIST_RES, value);
    $display("spi result_before %h", value);

    // ---- BIST --------------------------------------------------------------
    running = 1'b1;
    spi_write(REG_BIST_CTRL, {30'd0, solid, 1'b1});
    spi_read(REG_STATUS, value);
    $display("status start %h hrx_ready %b", value, hrx_ready);

    deadline = $realtime + BIST_WAIT_NS;
    while (value[3] !== 1'b1 && $realtime < deadline) begin
      #(POLL_NS);
      spi_read(REG_STATUS, value);
    end

    // hrx_ready is released through the host-domain synchronizer a few
    // cycles after BIST_DONE, so its rise is awaited before counting stops.
    #(1000.0);
    running = 1'b0;
    $display("status done %h hrx_ready %b", value, hrx_ready);
    $display("hrx_ready falls %0d rises %0d low cycles %0d", ready_falls, ready_rises,
             $rtoi((ready_rise_ns - ready_fall_ns) / CORE_PERIOD_NS));
    spi_read(REG_BIST_RES, value);
    $display("bist result %h", value);

    // ---- monitor counts ----------------------------------------------------
    report = 1'b1;
    #1;
    $display("tb_bist: end at %0.1f ns", $realtime);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// tb_reset_x.sv : unknown control outputs after rst_n
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_reset_x;

  // ==========================================================================
  // Run lengths
  // ==========================================================================

  localparam int RESET_SPI_CYCLES   = 5;
  localparam int SETTLE_CORE_CYCLES = 16;
  localparam int CHECK_CORE_CYCLES  = 400;
  localparam int SCAN_LOAD_CYCLES   = 900;
  localparam int REPORT_LIMIT       = 200;

  // ==========================================================================
  // Board
  // ==========================================================================

  logic       core_clk  = 1'b0;
  logic       hrx_clk   = 1'b0;
  logic       spi_sck   = 1'b0;
  logic       rst_n;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [7:0] hrx_data  = 8'h00;
  logic       hrx_valid = 1'b0;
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

  // No dies are fitted, so the DQ lines rest on board pull-ups. A status
  // poll then reads FFh (ready) and the start-up Resets finish normally.
  pullup cha_pull [7:0] (cha_dq);
  pullup chb_pull [7:0] (chb_dq);

  always #3.75 core_clk = ~core_clk;
  always #5.0  hrx_clk  = ~hrx_clk;
  always #50.0 spi_sck  = ~spi_sck;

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

  // ==========================================================================
  // Watched pins
  // ==========================================================================

  localparam int CONTROL_PINS = 21;
  localparam int DQ_PINS      = 16;
  localparam int FORCED_PINS  = 13;

  wire [CONTROL_PINS-1:0] control_pins = {
    hrx_ready, htx_clk, htx_valid,
    cha_ce_n, cha_cle, cha_ale, cha_we_n, cha_re_n,
    chb_ce_n, chb_cle, chb_ale, chb_we_n, chb_re_n,
    spi_miso, nand_wp_n
  };

  wire [DQ_PINS-1:0] dq_pins = {cha_dq, chb_dq};

  wire [FORCED_PINS-1:0] forced_pins    = {cha_ce_n, cha_we_n, cha_re_n, chb_ce_n, chb_we_n, chb_re_n, nand_wp_n};
  wire [FORCED_PINS-1:0] forced_expect  = {12'hFFF, 1'b0};

  function automatic string control_name(input int index);
    case (index)
      20: return "hrx_ready";
      19: return "htx_clk";
      18: return "htx_valid";
      17: return "cha_ce_n[3]";
      16: return "cha_ce_n[2]";
      15: return "cha_ce_n[1]";
      14: return "cha_ce_n[0]";
      13: return "cha_cle";
      12: return "cha_ale";
      11: return "cha_we_n";
      10: return "cha_re_n";
      9:  return "chb_ce_n[3]";
      8:  return "chb_ce_n[2]";
      7:  return "chb_ce_n[1]";
      6:  return "chb_ce_n[0]";
      5:  return "chb_cle";
      4:  return "chb_ale";
      3:  return "chb_we_n";
      2:  return "chb_re_n";
      1:  return "spi_miso";
      default: return "nand_wp_n";
    endcase
  endfunction

  function automatic string dq_name(input int index);
    return (index >= 8) ? $sformatf("cha_dq[%0d]", index - 8) : $sformatf("chb_dq[%0d]", index);
  endfunction

  function automatic string forced_name(input int index);
    case (index)
      12: return "cha_ce_n[3]";
      11: return "cha_ce_n[2]";
      10: return "cha_ce_n[1]";
      9:  return "cha_ce_n[0]";
      8:  return "cha_we_n";
      7:  return "cha_re_n";
      6:  return "chb_ce_n[3]";
      5:  return "chb_ce_n[2]";
      4:  return "chb_ce_n[1]";
      3:  return "chb_ce_n[0]";
      2:  return "chb_we_n";
      1:  return "chb_re_n";
      default: return "nand_wp_n";
    endcase
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic                    checking       = 1'b0;
  logic                    forcing        = 1'b0;
  logic [CONTROL_PINS-1:0] control_failed = '0;
  logic [DQ_PINS-1:0]      dq_failed      = '0;
  logic [FORCED_PINS-1:0]  forced_failed  = '0;
  int                      unknown_count  = 0;
  int                      forcing_count  = 0;

  task automatic report(input string kind, input string name, input logic value, input string expected);
    if (unknown_count + forcing_count <= REPORT_LIMIT) begin
      $display("%s %-12s = %b at %0.2f ns%s", kind, name, value, $realtime, expected);
    end
  endtask

  // Control pins must be 0 or 1. A DQ pin may also float.
  always @(control_pins or dq_pins or checking) begin
    if (checking) begin
      for (int index = 0; index < CONTROL_PINS; index++) begin
        logic bad;
        bad = (control_pins[index] !== 1'b0) && (control_pins[index] !== 1'b1);
        if (bad && !control_failed[index]) begin
          unknown_count++;
          report("UNKNOWN", control_name(index), control_pins[index], "");
        end
        control_failed[index] = bad;
      end

      // In test_mode chb_dq carries scan data, which need not be reset.
      for (int index = 0; index < DQ_PINS; index++) begin
        logic bad;
        bad = (dq_pins[index] === 1'bx) && !(test_mode && index < 8);
        if (bad && !dq_failed[index]) begin
          unknown_count++;
          report("UNKNOWN", dq_name(index), dq_pins[index], "");
        end
        dq_failed[index] = bad;
      end
    end
  end

  // The test_mode gates sit at the pads, so they must hold from power-up on.
  always @(forced_pins or forcing) begin
    if (forcing) begin
      for (int index = 0; index < FORCED_PINS; index++) begin
        logic bad;
        bad = forced_pins[index] !== forced_expect[index];
        if (bad && !forced_failed[index]) begin
          forcing_count++;
          report("FORCING", forced_name(index), forced_pins[index], $sformatf(", test_mode needs %b", forced_expect[index]));
        end
        forced_failed[index] = bad;
      end
    end
  end

  // ==========================================================================
  // SPI read, mode 0
  // ==========================================================================

  task automatic spi_read(input logic [7:0] address, output logic [31:0] data);
    logic [55:0] frame;
    frame = {8'h03, address, 40'd0};
    data  = '0;

    @(negedge spi_sck);
    spi_cs_n = 1'b0;
    spi_mosi = frame[55];

    for (int bit_index = 1; bit_index <= 56; bit_index++) begin
      @(posedge spi_sck);
      if (bit_index >= 25) begin
        data = {data[30:0], spi_miso};
      end
      @(negedge spi_sck);
      if (bit_index < 56) begin
        spi_mosi = frame[55 - bit_index];
      end
    end

    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string       mode_name;
  logic [31:0] id_value;

  initial begin
    // rst_n is left unknown until here, so the change to 0 is a falling
    // edge and the asynchronous resets take hold before the first clock.
    rst_n     = 1'b0;
    test_mode = $test$plusargs("test_mode");
    mode_name = test_mode ? "test_mode" : "func";
    $display("tb_reset_x: mode %s, rst_n low for %0d spi_sck cycles", mode_name, RESET_SPI_CYCLES);

    #1;
    forcing = test_mode;

    repeat (RESET_SPI_CYCLES) @(negedge spi_sck);

    // In test_mode the chain ends drive chb_dq, and channel B reads those
    // pads back. The chains are loaded from the cha_dq pull-ups first, as a
    // tester would, since a chain that ends on a flop without reset would
    // otherwise feed an unknown status byte into channel B. The longest
    // chain holds 825 flops and latches.
    if (test_mode) begin
      @(negedge core_clk);
      scan_en = 1'b1;
      repeat (SCAN_LOAD_CYCLES) @(posedge core_clk);
      @(negedge core_clk);
      scan_en = 1'b0;
    end

    @(negedge core_clk);
    rst_n = 1'b1;
    $display("tb_reset_x: rst_n released at %0.2f ns", $realtime);

    repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
    #1;
    checking = 1'b1;
    $display("tb_reset_x: checking from %0.2f ns", $realtime);

    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);

    // selected spi_miso, by a read of ID
    if (!test_mode) begin
      spi_read(8'h00, id_value);
      $display("tb_reset_x: ID read %h at %0.2f ns", id_value, $realtime);
    end

    repeat (8) @(posedge core_clk);
    $display("tb_reset_x: checked to %0.2f ns, %0d unknown, %0d forcing faults", $realtime, unknown_count, forcing_count);
    if (unknown_count == 0 && forcing_count == 0) begin
      $display("tb_reset_x: PASS %s", mode_name);
    end else begin
      $display("tb_reset_x: FAIL %s", mode_name);
    end
    $finish;
  end

endmodule

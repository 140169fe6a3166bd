// ----------------------------------------------------------------------------
// march_monitor.sv : March C- steps seen at one macro's pins
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module march_monitor #(
  parameter int MACRO = 0,
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             func_men,
  input logic             bist_en,
  input logic             bist_men,
  input logic             bist_wen,
  input logic             bist_ren,
  input logic [7:0]       bist_addr,
  input logic [WIDTH-1:0] bist_din,
  input logic [WIDTH-1:0] dout,
  input logic             solid,
  input logic             active,
  input logic             report
);

  // ==========================================================================
  // March C- as the interface specification gives it
  // ==========================================================================

  localparam int WORDS    = 256;
  localparam int ELEMENTS = 6;
  localparam int STEPS    = 10 * WORDS;

  // Operations per word, direction, and the data value of read and write
  function automatic int element_operations(input int element);
    return (element == 0 || element == ELEMENTS - 1) ? 1 : 2;
  endfunction

  function automatic logic element_down(input int element);
    return element == 3 || element == 4;
  endfunction

  function automatic logic element_read_value(input int element);
    return element == 2 || element == 4;
  endfunction

  function automatic logic element_write_value(input int element);
    return element == 1 || element == 3;
  endfunction

  // Checkerboard data 0 is 5555h on even words and AAAAh on odd words.
  function automatic logic [WIDTH-1:0] pattern(input logic value, input logic [7:0] address);
    logic [WIDTH-1:0] data_zero;
    if (solid)
      data_zero = '0;
    else if (address[0])
      data_zero = {WIDTH/2{2'b10}};
    else
      data_zero = {WIDTH/2{2'b01}};
    return value ? ~data_zero : data_zero;
  endfunction

  // ==========================================================================
  // Counts
  // ==========================================================================

  int               step            = 0;
  int               reads           = 0;
  int               writes          = 0;
  int               order_errors    = 0;
  int               data_errors     = 0;
  int               read_mismatches = 0;
  int               enable_rises    = 0;
  int               enable_hazards  = 0;
  int               element_steps [ELEMENTS];
  string            first_error     = "";
  string            first_mismatch  = "";

  logic             read_pending    = 1'b0;
  logic [WIDTH-1:0] read_expected;
  logic [7:0]       read_address;
  logic             enable_last     = 1'b0;
  logic             memory_on_last  = 1'b0;

  initial begin
    for (int element = 0; element < ELEMENTS; element++)
      element_steps[element] = 0;
  end

  // ==========================================================================
  // Pin sampling
  // ==========================================================================

  // The kit model takes the BIST pins at the A_BIST_CLK edge and updates
  // A_DOUT after it, so a read's data is judged at the following edge.
  always @(posedge clk) if (active) begin
    int         element;
    int         remaining;
    int         word;
    int         phase;
    logic       expect_write;
    logic       value;
    logic [7:0] expect_address;
    logic       memory_on;

    if (read_pending) begin
      if (dout !== read_expected) begin
        read_mismatches++;
        if (first_mismatch == "")
          first_mismatch = $sformatf("word %0d read %h expected %h at %0.1f ns", read_address, dout, read_expected, $realtime);
      end
      read_pending = 1'b0;
    end

    // A_MEN and A_BIST_MEN stay low in the cycle before and after every
    // change of A_BIST_EN.
    memory_on = (func_men !== 1'b0) || (bist_men !== 1'b0);
    if (bist_en !== enable_last && (memory_on || memory_on_last))
      enable_hazards++;
    if (bist_en === 1'b1 && enable_last !== 1'b1)
      enable_rises++;
    enable_last    = bist_en;
    memory_on_last = memory_on;

    if (bist_en === 1'b1 && bist_men === 1'b1 && (bist_wen !== 1'b0 || bist_ren !== 1'b0)) begin
      if (step >= STEPS) begin
        order_errors++;
        if (first_error == "")
          first_error = $sformatf("step %0d past the end at %0.1f ns", step, $realtime);
      end else begin
        element   = 0;
        remaining = step;
        while (remaining >= WORDS * element_operations(element)) begin
          remaining -= WORDS * element_operations(element);
          element++;
        end
        word           = remaining / element_operations(element);
        phase          = remaining % element_operations(element);
        expect_address = element_down(element) ? 8'(WORDS - 1 - word) : 8'(word);
        expect_write   = element == 0 || phase == 1;
        value          = expect_write ? element_write_value(element) : element_read_value(element);

        if ({bist_wen, bist_ren} !== {expect_write, !expect_write} || bist_addr !== expect_address) begin
          order_errors++;
          if (first_error == "")
            first_error = $sformatf("step %0d wen %b ren %b word %0d, expected %s of word %0d at %0.1f ns",
                                    step, bist_wen, bist_ren, bist_addr, expect_write ? "write" : "read",
                                    expect_address, $realtime);
        end else if (expect_write && bist_din !== pattern(value, expect_address)) begin
          data_errors++;
          if (first_error == "")
            first_error = $sformatf("step %0d writes %h to word %0d, expected %h at %0.1f ns",
                                    step, bist_din, expect_address, pattern(value, expect_address), $realtime);
        end else begin
          element_steps[element]++;
          if (!expect_write) begin
            read_pending  = 1'b1;
            read_expected = pattern(value, expect_address);
            read_address  = expect_address;
          end
        end
      end

      if (bist_wen === 1'b1)
        writes++;
      else
        reads++;
      step++;
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  always @(posedge report) begin
    $display("macro %0d steps %0d reads %0d writes %0d elements %0d %0d %0d %0d %0d %0d order %0d data %0d mismatches %0d enables %0d hazards %0d",
             MACRO, step, reads, writes, element_steps[0], element_steps[1], element_steps[2], element_steps[3],
             element_steps[4], element_steps[5], order_errors, data_errors, read_mismatches, enable_rises,
             enable_hazards);
    if (first_error != "")
      $display("macro %0d first error: %s", MACRO, first_error);
    if (first_mismatch != "")
      $display("macro %0d first mismatch: %s", MACRO, first_mismatch);
  end

endmodule

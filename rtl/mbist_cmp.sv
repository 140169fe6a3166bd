// ----------------------------------------------------------------------------
// mbist_cmp.sv : sticky BIST fail and done flags per macro
// ----------------------------------------------------------------------------

module mbist_cmp
  import nb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  clear,
  input  logic [NUM_MACROS-1:0] macro_done,
  input  logic [NUM_MACROS-1:0] bist_mismatch,

  output logic [NUM_MACROS-1:0] fail,
  output logic [NUM_MACROS-1:0] done
);

  logic [NUM_MACROS-1:0] fail_q;
  logic [NUM_MACROS-1:0] done_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= '0;
      done_q <= '0;
    end else if (clear) begin
      fail_q <= '0;
      done_q <= '0;
    end else begin
      fail_q <= fail_q | bist_mismatch;
      done_q <= done_q | macro_done;
    end
  end

  assign fail = fail_q;
  assign done = done_q;

  // A compare must never arrive after its macro is reported done.
  no_compare_after_done: assert property (@(posedge core_clk) (bist_mismatch & done_q) == '0);

endmodule

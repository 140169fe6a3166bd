// ----------------------------------------------------------------------------
// gate_open.sv : clock gate model that passes the clock, formal only
// ----------------------------------------------------------------------------

module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk;

endmodule

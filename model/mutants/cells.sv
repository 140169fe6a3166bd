// ----------------------------------------------------------------------------
// cells.sv : clock gate cell stand-in for the mutant proofs
// ----------------------------------------------------------------------------

// Same behaviour as the quick-run stand-in of tb/bench.mk, not the kit's model.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

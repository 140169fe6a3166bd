// ----------------------------------------------------------------------------
// rst_sync.sv : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan needs the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule

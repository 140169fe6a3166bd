// ----------------------------------------------------------------------------
// phy_ahead.sv : chan_phy look-ahead outputs against the next cycle
// ----------------------------------------------------------------------------

module phy_ahead
  import nb_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       cycle_valid,
  input  bus_kind_e  cycle_kind,
  input  logic [7:0] cycle_byte,
  input  logic [3:0] cycle_ce,
  input  logic [7:0] cycle_gap,
  input  logic [7:0] cycle_select_gap,
  input  logic       cycle_select_none,
  input  logic [7:0] dq_in
);

  logic       cycle_ready;
  logic       read_valid;
  logic [7:0] read_byte;
  logic       boundary;
  logic       boundary_ahead;
  logic       read_ahead;
  logic [7:0] dq_out;
  logic       dq_oe;
  logic       cle;
  logic       ale;
  logic       we_n;
  logic       re_n;
  logic [3:0] ce_n;

  // reset in the first cycle, then free, so that it can fall in mid-traffic
  logic started = 1'b0;
  logic released;

  always_ff @(posedge core_clk) begin
    started  <= 1'b1;
    released <= rst_n;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  chan_phy u_phy (.*);

  logic boundary_ahead_seen;
  logic read_ahead_seen;

  always_ff @(posedge core_clk) begin
    boundary_ahead_seen <= boundary_ahead;
    read_ahead_seen     <= read_ahead;
  end

  // the bus cycle state never holds the unused phase code
  always_comb begin
    if (started) begin
      assert (u_phy.phase != 2'd3);
    end
  end

  always_ff @(posedge core_clk) begin
    // The look-ahead of a cycle held in reset is not used: the open flags
    // reset to 1.
    if (started && released && rst_n) begin
      assert (boundary == boundary_ahead_seen);
      assert (read_valid == read_ahead_seen);
    end
  end

endmodule

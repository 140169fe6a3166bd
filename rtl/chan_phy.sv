// ----------------------------------------------------------------------------
// chan_phy.sv : ONFI bus cycles and channel pad registers
// ----------------------------------------------------------------------------

module chan_phy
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
  output logic       cycle_ready,

  output logic       read_valid,
  output logic [7:0] read_byte,
  output logic       boundary,
  output logic       boundary_ahead,
  output logic       read_ahead,

  input  logic [7:0] dq_in,
  output logic [7:0] dq_out,
  output logic       dq_oe,
  output logic       cle,
  output logic       ale,
  output logic       we_n,
  output logic       re_n,
  output logic [3:0] ce_n
);

  // --------------------------------------------------------------------------
  // Bus cycle timing
  // --------------------------------------------------------------------------

  // phase is 2 and then 1 after a strobe falls, and 0 at a boundary
  logic [1:0] phase;
  logic [7:0] idle_cycles;
  logic [7:0] idle_next;
  logic [7:0] select_cycles;
  logic [7:0] select_gap_held;
  logic       select_done;
  logic       select_start;
  logic       ce_match;
  logic       ce_switch;
  logic       park;
  logic [3:0] ce_select;
  logic [3:0] read_launch;

  // The compare reads ce_select, a core-side copy of CE#, because the CE#
  // registers sit at the pads and cycle_ready fans out into the scheduler.
  assign boundary = (phase == 2'd0);
  assign ce_match = (ce_select == cycle_ce);

  // The gap is counted from the end of the previous bus cycle and the
  // select gap from the CE# change, which both run at once. The select gap
  // is taken when CE# changes, so a T_CS written later applies to the next
  // change and not to the gap in progress. A CE# change with no select gap
  // goes with the strobe, from the scheduler's registered flag, because
  // the gap value itself is too deep for the RE# register's early clock.
  assign select_done    = ce_match ? (select_cycles >= select_gap_held) : cycle_select_none;
  assign cycle_ready    = cycle_valid && boundary && (idle_cycles >= cycle_gap) && select_done;
  assign ce_switch    = cycle_valid && boundary && !ce_match && !cycle_ready;
  assign select_start = ce_switch || (cycle_ready && !ce_match);
  assign park         = !cycle_valid && boundary && (cycle_ce == 4'd0);
  assign idle_next    = (idle_cycles == 8'hFF) ? idle_cycles : idle_cycles + 8'd1;

  // boundary and read_valid of the next cycle, for the registered gate
  // enables of the scheduler and the engine
  assign boundary_ahead = !cycle_ready && ((phase == 2'd1) || (phase == 2'd0));
  assign read_ahead     = read_launch[3];

  // --------------------------------------------------------------------------
  // Output pad registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 2'd0;
      idle_cycles <= 8'hFF;
      dq_out      <= 8'h00;
      dq_oe       <= 1'b0;
      cle         <= 1'b0;
      ale         <= 1'b0;
      we_n        <= 1'b1;
      re_n        <= 1'b1;
      ce_n        <= 4'hF;
      ce_select   <= 4'h0;
    end else if (cycle_ready) begin
      phase       <= 2'd2;
      idle_cycles <= 8'd0;
      ce_n        <= ~cycle_ce;
      ce_select   <= cycle_ce;
      cle         <= (cycle_kind == BUS_COMMAND);
      ale         <= (cycle_kind == BUS_ADDRESS);
      dq_oe       <= (cycle_kind != BUS_READ);
      we_n        <= (cycle_kind == BUS_READ);
      re_n        <= (cycle_kind != BUS_READ);
      if (cycle_kind != BUS_READ) begin
        dq_out <= cycle_byte;
      end
    end else if (phase == 2'd2) begin
      phase <= 2'd1;
    end else if (phase == 2'd1) begin
      phase <= 2'd0;
      we_n  <= 1'b1;
      re_n  <= 1'b1;
    end else begin
      // CLE, ALE and DQ are released at the end of their bus cycle, so the
      // gap before an RE# cycle also gives tCLR, tAR and the bus turnaround.
      cle   <= 1'b0;
      ale   <= 1'b0;
      dq_oe <= 1'b0;
      idle_cycles <= idle_next;
      if (ce_switch) begin
        ce_n      <= ~cycle_ce;
        ce_select <= cycle_ce;
      end else if (park) begin
        ce_n      <= 4'hF;
        ce_select <= 4'h0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_cycles <= 8'hFF;
    end else if (select_start) begin
      select_cycles <= 8'd1;
    end else if (select_cycles != 8'hFF) begin
      select_cycles <= select_cycles + 8'd1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_gap_held <= 8'd0;
    end else if (select_start) begin
      select_gap_held <= cycle_select_gap;
    end
  end

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  // The die drives the byte from 16.5 ns after RE# falls until 5 ns after
  // the next fall, so it is sampled on the falling edge 26.25 ns after the
  // launch and retimed on the next rising edge.
  logic [7:0] dq_capture;

  always_ff @(negedge core_clk) begin
    dq_capture <= dq_in;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_launch <= 4'd0;
      read_valid  <= 1'b0;
    end else begin
      read_launch <= {read_launch[2:0], cycle_ready && (cycle_kind == BUS_READ)};
      read_valid  <= read_launch[3];
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_launch[3]) begin
      read_byte <= dq_capture;
    end
  end

endmodule

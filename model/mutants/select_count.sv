// ----------------------------------------------------------------------------
// select_count.sv : phy with and without the CE# change restart
// ----------------------------------------------------------------------------

// The mutant phy does not restart the select count at a strobe that
// changes CE# without a select gap, and keeps the count and gap of the
// CE# change before. It is driven with the frozen engine's scheduler side
// and must give the same outputs. The proof rests on the frozen count
// having finished its gap whenever CE# changes again, unless the scheduler
// is parked, which lasts until the next reset of both.
module select_count (
  input logic         core_clk,
  input logic         rst_n,
  input logic [151:0] timing,
  input logic [3:0]   queue_head_valid,
  input logic [151:0] queue_head,
  input logic         bank_rvalid,
  input logic [63:0]  bank_rdata,
  input logic         spare_grant,
  input logic         spare_rvalid,
  input logic [31:0]  spare_rdata,
  input logic [1:0]   read_slot_free,
  input logic         page_ready_ready,
  input logic         cpl_ready,
  input logic         quiesce_req,
  input logic [7:0]   dq_in
);

  (* gclk *) logic formal_clk;

  // ---- frozen engine ----
  logic       cycle_valid;
  logic [1:0] cycle_kind;
  logic [7:0] cycle_byte;
  logic [3:0] cycle_ce;
  logic [7:0] cycle_gap;
  logic [7:0] cycle_select_gap;
  logic       cycle_select_none;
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
  logic [3:0] sched_phase;
  logic       sched_valid;
  logic [1:0] phy_phase;
  logic [7:0] idle_cycles;
  logic [3:0] ce_select;
  logic [3:0] read_launch;
  logic [7:0] select_cycles;
  logic [7:0] select_gap_held;
  logic [7:0] select_gap;
  logic       select_gap_zero;
  logic [31:0] poll_cs;
  logic [3:0] poll_cs_zero;
  logic [1:0] action_die;
  logic       action_cs_zero;

  chan_engine u_engine (
    .core_clk               (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .timing                 (timing),
    .queue_head_valid       (queue_head_valid),
    .queue_head             (queue_head),
    .queue_pop              (),
    .bank_req               (),
    .bank_write             (),
    .bank_slot              (),
    .bank_addr              (),
    .bank_wdata             (),
    .bank_rvalid            (bank_rvalid),
    .bank_rdata             (bank_rdata),
    .spare_req              (),
    .spare_write            (),
    .spare_addr             (),
    .spare_wdata            (),
    .spare_grant            (spare_grant),
    .spare_rvalid           (spare_rvalid),
    .spare_rdata            (spare_rdata),
    .read_slot_free         (read_slot_free),
    .read_take              (),
    .read_take_slot         (),
    .read_take_tag          (),
    .program_claim          (),
    .program_claim_slot     (),
    .program_release        (),
    .program_release_slot   (),
    .page_ready_valid       (),
    .page_ready_slot        (),
    .page_ready_ready       (page_ready_ready),
    .cpl_valid              (),
    .cpl                    (),
    .cpl_ready              (cpl_ready),
    .quiesce_req            (quiesce_req),
    .quiesce_ack            (),
    .idle                   (),
    .timeout_pulse          (),
    .dq_in                  (dq_in),
    .dq_out                 (dq_out),
    .dq_oe                  (dq_oe),
    .cle                    (cle),
    .ale                    (ale),
    .we_n                   (we_n),
    .re_n                   (re_n),
    .ce_n                   (ce_n),
    .cycle_valid            (cycle_valid),
    .cycle_kind             (cycle_kind),
    .cycle_byte             (cycle_byte),
    .cycle_ce               (cycle_ce),
    .cycle_gap              (cycle_gap),
    .cycle_select_gap       (cycle_select_gap),
    .cycle_select_none      (cycle_select_none),
    .cycle_ready            (cycle_ready),
    .read_valid             (read_valid),
    .read_byte              (read_byte),
    .boundary               (boundary),
    .boundary_ahead         (boundary_ahead),
    .read_ahead             (read_ahead),
    .\u_sched.phase         (sched_phase),
    .\u_sched.cyc_valid     (sched_valid),
    .\u_phy.phase           (phy_phase),
    .\u_phy.idle_cycles     (idle_cycles),
    .\u_phy.ce_select       (ce_select),
    .\u_phy.read_launch     (read_launch),
    .\u_phy.select_cycles   (select_cycles),
    .\u_phy.select_gap_held (select_gap_held),
    .\u_sched.select_gap    (select_gap),
    .\u_sched.select_gap_zero (select_gap_zero),
    .\u_sched.poll_cs       (poll_cs),
    .\u_sched.poll_cs_zero  (poll_cs_zero),
    .\u_sched.action_die    (action_die),
    .\u_sched.action_cs_zero (action_cs_zero)
  );

  // ---- mutant phy on the same scheduler side ----
  logic       mutant_cycle_ready;
  logic       mutant_read_valid;
  logic [7:0] mutant_read_byte;
  logic       mutant_boundary;
  logic       mutant_boundary_ahead;
  logic       mutant_read_ahead;
  logic [7:0] mutant_dq_out;
  logic       mutant_dq_oe;
  logic       mutant_cle;
  logic       mutant_ale;
  logic       mutant_we_n;
  logic       mutant_re_n;
  logic [3:0] mutant_ce_n;
  logic [1:0] mutant_phase;
  logic [7:0] mutant_idle_cycles;
  logic [3:0] mutant_ce_select;
  logic [3:0] mutant_read_launch;
  logic [7:0] mutant_select_cycles;
  logic [7:0] mutant_select_gap_held;

  chan_phy_mutant u_mutant (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .cycle_valid       (cycle_valid),
    .cycle_kind        (cycle_kind),
    .cycle_byte        (cycle_byte),
    .cycle_ce          (cycle_ce),
    .cycle_gap         (cycle_gap),
    .cycle_select_gap  (cycle_select_gap),
    .cycle_select_none (cycle_select_none),
    .cycle_ready       (mutant_cycle_ready),
    .read_valid        (mutant_read_valid),
    .read_byte         (mutant_read_byte),
    .boundary          (mutant_boundary),
    .boundary_ahead    (mutant_boundary_ahead),
    .read_ahead        (mutant_read_ahead),
    .dq_in             (dq_in),
    .dq_out            (mutant_dq_out),
    .dq_oe             (mutant_dq_oe),
    .cle               (mutant_cle),
    .ale               (mutant_ale),
    .we_n              (mutant_we_n),
    .re_n              (mutant_re_n),
    .ce_n              (mutant_ce_n),
    .phase             (mutant_phase),
    .idle_cycles       (mutant_idle_cycles),
    .ce_select         (mutant_ce_select),
    .read_launch       (mutant_read_launch),
    .select_cycles     (mutant_select_cycles),
    .select_gap_held   (mutant_select_gap_held)
  );

  // ---- clock and input timing ----
  logic started;

  initial begin
    started = 1'b0;
  end

  always @(posedge formal_clk) begin
    started <= 1'b1;
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (core_clk != $past(core_clk));
      if (!$rose(core_clk)) begin
        assume ($stable({rst_n, timing, queue_head_valid, queue_head, bank_rvalid, bank_rdata,
                         spare_grant, spare_rvalid, spare_rdata, read_slot_free, page_ready_ready,
                         cpl_ready, quiesce_req}));
      end
    end

    // outputs of the two phys
    assert ({mutant_cycle_ready, mutant_read_valid, mutant_read_byte, mutant_boundary,
             mutant_boundary_ahead, mutant_read_ahead, mutant_dq_out, mutant_dq_oe, mutant_cle,
             mutant_ale, mutant_we_n, mutant_re_n, mutant_ce_n}
            == {cycle_ready, read_valid, read_byte, boundary, boundary_ahead, read_ahead, dq_out,
                dq_oe, cle, ale, we_n, re_n, ce_n});

    if (rst_n) begin
      // other phy registers
      assert ({mutant_phase, mutant_idle_cycles, mutant_ce_select, mutant_read_launch}
              == {phy_phase, idle_cycles, ce_select, read_launch});

      // Either both select counts agree, or both have finished their gap,
      // or the scheduler is parked (phase 8) and offers no bus cycle.
      assert (mutant_select_cycles == select_cycles && mutant_select_gap_held == select_gap_held
              || mutant_select_cycles >= mutant_select_gap_held && select_cycles >= select_gap_held
              || sched_phase == 4'd8);

      // A frozen gap runs only while the command phase (1) waits on the
      // CE# it selected, or after the park. Bus cycles are offered from
      // the command to the status cycle phase (1 to 5), and past the command
      // phase only on the CE# already selected.
      if (select_cycles < select_gap_held) begin
        assert (sched_phase == 4'd1 && sched_valid && cycle_ce == ce_select || sched_phase == 4'd8);
      end
      if (sched_valid) begin
        assert (sched_phase >= 4'd1 && sched_phase <= 4'd5);
      end
      if (sched_valid && sched_phase != 4'd1) begin
        assert (cycle_ce == ce_select);
      end
      if (sched_phase == 4'd8) begin
        assert (!sched_valid);
      end
      // Zero flags beside the select gaps. The exposed poll_cs holds die 0
      // in its top byte.
      assert (select_gap_zero == (select_gap == 8'd0));
      for (int d = 0; d < 4; d++) begin
        assert (poll_cs_zero[d] == (poll_cs[8 * (3 - d) +: 8] == 8'd0));
      end
      if (cycle_select_none) begin
        assert (cycle_select_gap == 8'd0);
      end
      // copy of the acting die's zero flag
      assert (action_cs_zero == poll_cs_zero[action_die]);
    end
  end

endmodule

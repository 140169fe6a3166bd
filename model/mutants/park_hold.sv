// ----------------------------------------------------------------------------
// park_hold.sv : a parked scheduler stays parked and takes nothing
// ----------------------------------------------------------------------------

// poll_last is read only by the poll choice, which changes a register or an
// output only together with take, and take needs the idle phase. The proof
// shows that a scheduler stays parked from its park to its next reset and
// never takes an action while parked.
module park_hold (
  input  logic           core_clk,
  input  logic           rst_n,
  input  logic [151:0]   timing,
  input  logic [3:0]     queue_head_valid,
  input  logic [151:0]   queue_head,
  input  logic [1:0]     read_slot_free,
  input  logic           page_ready_ready,
  input  logic           cpl_ready,
  input  logic           quiesce_req,
  input  logic           cycle_ready,
  input  logic           read_valid,
  input  logic [7:0]     read_byte,
  input  logic           boundary,
  input  logic           boundary_ahead,
  input  logic           read_ahead,
  input  logic [3:0]     pad_ce_n,
  input  logic           drain_valid,
  input  logic [7:0]     drain_byte,
  input  logic           fill_done
);

  (* gclk *) logic formal_clk;

  logic [3:0] phase;
  logic       take;

  chan_sched u_sched (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .timing               (timing),
    .queue_head_valid     (queue_head_valid),
    .queue_head           (queue_head),
    .queue_pop            (),
    .read_slot_free       (read_slot_free),
    .read_take            (),
    .read_take_slot       (),
    .read_take_tag        (),
    .program_claim        (),
    .program_claim_slot   (),
    .program_release      (),
    .program_release_slot (),
    .page_ready_valid     (),
    .page_ready_slot      (),
    .page_ready_ready     (page_ready_ready),
    .cpl_valid            (),
    .cpl                  (),
    .cpl_ready            (cpl_ready),
    .quiesce_req          (quiesce_req),
    .quiesce_ack          (),
    .idle                 (),
    .timeout_pulse        (),
    .cycle_valid          (),
    .cycle_kind           (),
    .cycle_byte           (),
    .cycle_ce             (),
    .cycle_gap            (),
    .cycle_select_gap     (),
    .cycle_select_none    (),
    .cycle_ready          (cycle_ready),
    .read_valid           (read_valid),
    .read_byte            (read_byte),
    .boundary             (boundary),
    .boundary_ahead       (boundary_ahead),
    .read_ahead           (read_ahead),
    .pad_ce_n             (pad_ce_n),
    .data_take            (),
    .drain_valid          (drain_valid),
    .drain_byte           (drain_byte),
    .fill_done            (fill_done),
    .phase                (phase),
    .take                 (take)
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
        assume ($stable({rst_n, timing, queue_head_valid, queue_head, read_slot_free, page_ready_ready,
                         cpl_ready, quiesce_req, cycle_ready, read_valid, read_byte, boundary,
                         boundary_ahead, read_ahead, pad_ce_n, drain_valid, drain_byte, fill_done}));
      end
      if (rst_n && $past(rst_n) && $past(phase) == 4'd8) begin
        assert (phase == 4'd8);
      end
    end
    if (phase == 4'd8) begin
      assert (!take);
    end
  end

endmodule

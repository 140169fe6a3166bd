// ----------------------------------------------------------------------------
// poll_gate.sv : poll timer of die 3 never loads behind a closed gate
// ----------------------------------------------------------------------------

// The mutant holds the poll gate of die 3 open, so poll_timer[3] and
// poll_due[3] then take their next value at every edge. They change only
// on a confirm or poll command of die 3 or while the timer counts, so the
// proof shows that the registered open flag is high at every such edge.
module poll_gate (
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

  logic [1:0] action_die;
  logic       confirm_now;
  logic       poll_command;
  logic [3:0] poll_due;
  logic       poll_open;
  logic       poll_load;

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
    .dq_out                 (),
    .dq_oe                  (),
    .cle                    (),
    .ale                    (),
    .we_n                   (),
    .re_n                   (),
    .ce_n                   (),    .\u_sched.action_die           (action_die),
    .\u_sched.confirm_now          (confirm_now),
    .\u_sched.poll_command         (poll_command),
    .\u_sched.poll_due             (poll_due),
    .\u_sched.g_timer[3].poll_open (poll_open)
  );

  assign poll_load = ((confirm_now || poll_command) && action_die == 2'd3) || !poll_due[3];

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

    // the values that the next rising edge takes
    if (rst_n && !core_clk) begin
      assert (!poll_load || poll_open);
    end
  end

endmodule

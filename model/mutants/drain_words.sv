// ----------------------------------------------------------------------------
// drain_words.sv : words_held of a channel engine outside a drain
// ----------------------------------------------------------------------------

// The mutant differs from the engine only where words_held is not zero
// while no drain runs, so the proof shows that this never happens, with the
// scheduler and phy in place and their relations to the drain proved along.
module drain_words (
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

  logic       read_take;
  logic       program_claim;
  logic       draining;
  logic       filling;
  logic [1:0] words_held;
  logic       data_take;
  logic       drain_valid;
  logic [11:0] byte_index;
  logic [8:0]  fetch_index;
  logic [1:0]  words_space;
  logic        bank_req;
  logic        bank_write;
  logic [2:0]  bank_return;
  logic        spare_req;
  logic        spare_write;
  logic [2:0]  spare_return;
  logic        return_valid;
  logic        drain_ready;
  logic        byte_taken;
  logic [3:0]  sched_phase;
  logic [2:0]  sched_action;
  logic [11:0] sched_count;
  logic [1:0]  sched_kind;
  logic        sched_valid;
  logic [1:0]  phy_phase;

  chan_engine u_engine (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .timing               (timing),
    .queue_head_valid     (queue_head_valid),
    .queue_head           (queue_head),
    .queue_pop            (),
    .bank_req             (bank_req),
    .bank_write           (bank_write),
    .bank_slot            (),
    .bank_addr            (),
    .bank_wdata           (),
    .bank_rvalid          (bank_rvalid),
    .bank_rdata           (bank_rdata),
    .spare_req            (spare_req),
    .spare_write          (spare_write),
    .spare_addr           (),
    .spare_wdata          (),
    .spare_grant          (spare_grant),
    .spare_rvalid         (spare_rvalid),
    .spare_rdata          (spare_rdata),
    .read_slot_free       (read_slot_free),
    .read_take            (read_take),
    .read_take_slot       (),
    .read_take_tag        (),
    .program_claim        (program_claim),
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
    .dq_in                (dq_in),
    .dq_out               (),
    .dq_oe                (),
    .cle                  (),
    .ale                  (),
    .we_n                 (),
    .re_n                 (),
    .ce_n                 (),
    .draining             (draining),
    .filling              (filling),
    .words_held           (words_held),
    .data_take            (data_take),
    .drain_valid          (drain_valid),
    .byte_index           (byte_index),
    .fetch_index          (fetch_index),
    .words_space          (words_space),
    .bank_return          (bank_return),
    .spare_return         (spare_return),
    .return_valid         (return_valid),
    .drain_ready          (drain_ready),
    .\u_sched.phase       (sched_phase),
    .\u_sched.action      (sched_action),
    .\u_sched.count       (sched_count),
    .\u_sched.cyc_kind    (sched_kind),
    .\u_sched.cyc_valid   (sched_valid),
    .\u_phy.phase         (phy_phase),
    .byte_taken           (byte_taken)
  );

  // ---- drain bookkeeping, proved along with the property ----
  // Words fetched equal words consumed, held and in flight.
  logic [8:0] consumed;
  logic [8:0] in_flight;

  assign consumed  = byte_index[11] ? 9'd256 + 9'(byte_index[5:2]) : 9'(byte_index[10:3]);
  assign in_flight = 9'(bank_req && !bank_write) + 9'(bank_return[0]) + 9'(bank_return[1])
                   + 9'(bank_return[2]) + 9'(spare_req && !spare_write) + 9'(spare_return[0])
                   + 9'(spare_return[1]) + 9'(spare_return[2]) + 9'(return_valid);

  // ---- last two program byte takes ----
  logic take_1;
  logic take_2;

  always_ff @(posedge core_clk) begin
    take_1 <= data_take;
    take_2 <= take_1;
  end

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
    if (rst_n) begin
      assert (draining || words_held == 2'd0);

      // drain bookkeeping
      assert (words_held <= 2'd2);
      assert (!(draining && filling));
      if (draining) begin
        assert (byte_index < 12'd2112 && fetch_index <= 9'd272);
        assert (fetch_index == consumed + 9'(words_held) + in_flight);
        assert (10'(words_space) + 10'(words_held) + 10'(in_flight) == 10'd2);
        assert (drain_ready == (words_held != 2'd0));
      end else begin
        assert (in_flight == 9'd0 && !drain_ready);
      end
      if (byte_taken) begin
        assert (words_held != 2'd0);
      end

      // The scheduler takes a command only while no fill or drain runs, and
      // a program byte only when it is offered, three cycles after the last.
      // A drain runs from the program's command phase to its confirm, one
      // byte behind the scheduler's count, and a fill from the data-out
      // command to the fill wait. Phases: 0 idle, 1 command, 2 address,
      // 3 data, 4 confirm, 7 fill wait, 8 parked. Actions: 1 program,
      // 6 data-out. Bus kind 2 is a data write.
      assert (!program_claim || (!draining && !filling));
      assert (!read_take || (!draining && !filling && !program_claim));
      assert (!data_take || (drain_valid && !take_1 && !take_2));
      assert (!data_take || (sched_phase == 4'd3 && sched_action == 3'd1));
      assert (!byte_taken || phy_phase == 2'd2);
      assert (phy_phase != 2'd3);
      if (sched_action == 3'd1 && sched_phase == 4'd3) begin
        assert (sched_kind == 2'd2);
      end
      if (sched_kind == 2'd2) begin
        assert (sched_action == 3'd1 && sched_phase == 4'd3 || sched_phase == 4'd8);
      end
      if (sched_phase == 4'd8) begin
        assert (!sched_valid);
      end
      if (draining) begin
        assert ((sched_action == 3'd1
                 && ((sched_phase == 4'd1 || sched_phase == 4'd2) && byte_index == 12'd0 && !byte_taken
                     || sched_phase == 4'd3 && sched_count == byte_index + 12'(byte_taken)
                     || sched_phase == 4'd4 && byte_taken && byte_index == 12'd2111))
                || sched_phase == 4'd8);
      end
      if (sched_action == 3'd1 && (sched_phase == 4'd2 || sched_phase == 4'd3)) begin
        assert (draining);
      end
      if (sched_action == 3'd1 && sched_phase == 4'd1) begin
        assert (draining || program_claim);
      end
      if (filling) begin
        assert (sched_action == 3'd6 && (sched_phase == 4'd1 || sched_phase == 4'd3 || sched_phase == 4'd7)
                || sched_phase == 4'd8);
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// tb_engine_handoff.sv : hand-off and park cases beside release 1.3
// ----------------------------------------------------------------------------

module tb_engine_handoff;
  import nb_pkg::*;

  localparam int WATCHDOG_CYCLES = 40000;

  logic core_clk = 1'b0;
  logic rst_n    = 1'b0;

  always #5 core_clk = !core_clk;

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------

  logic [3:0]    queue_head_valid;
  nb_cmd_t [3:0] queue_head;
  logic [3:0]    queue_pop;
  logic          bank_req;
  logic          bank_write;
  slot_t         bank_slot;
  logic [7:0]    bank_addr;
  logic [63:0]   bank_wdata;
  logic          spare_req;
  logic          spare_write;
  logic [7:0]    spare_addr;
  logic [31:0]   spare_wdata;
  logic          spare_grant;
  logic [2:0]    spare_reads;
  logic          read_take;
  slot_t         read_take_slot;
  tag_t          read_take_tag;
  logic          program_claim;
  slot_t         program_claim_slot;
  logic          program_release;
  slot_t         program_release_slot;
  logic          page_ready_valid;
  slot_t         page_ready_slot;
  logic          page_ready_ready;
  logic          cpl_valid;
  nb_cpl_t       cpl;
  logic          quiesce_req = 1'b0;
  logic          quiesce_ack;
  logic          idle;
  logic          timeout_pulse;
  logic [7:0]    dq_out;
  logic          dq_oe;
  logic          cle;
  logic          ale;
  logic          we_n;
  logic          re_n;
  logic [3:0]    ce_n;

  assign spare_grant = spare_req;

  always_ff @(posedge core_clk) begin
    spare_reads <= {spare_reads[1:0], spare_req && !spare_write};
  end

  chan_engine #(
    .CHANNEL (0)
  ) dut (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .timing               (TIMING_DIE),
    .queue_head_valid     (queue_head_valid),
    .queue_head           (queue_head),
    .queue_pop            (queue_pop),
    .bank_req             (bank_req),
    .bank_write           (bank_write),
    .bank_slot            (bank_slot),
    .bank_addr            (bank_addr),
    .bank_wdata           (bank_wdata),
    .bank_rvalid          (1'b0),
    .bank_rdata           (64'd0),
    .spare_req            (spare_req),
    .spare_write          (spare_write),
    .spare_addr           (spare_addr),
    .spare_wdata          (spare_wdata),
    .spare_grant          (spare_grant),
    .spare_rvalid         (spare_reads[2]),
    .spare_rdata          (32'd0),
    .read_slot_free       (2'b11),
    .read_take            (read_take),
    .read_take_slot       (read_take_slot),
    .read_take_tag        (read_take_tag),
    .program_claim        (program_claim),
    .program_claim_slot   (program_claim_slot),
    .program_release      (program_release),
    .program_release_slot (program_release_slot),
    .page_ready_valid     (page_ready_valid),
    .page_ready_slot      (page_ready_slot),
    .page_ready_ready     (page_ready_ready),
    .cpl_valid            (cpl_valid),
    .cpl                  (cpl),
    .cpl_ready            (cpl_valid),
    .quiesce_req          (quiesce_req),
    .quiesce_ack          (quiesce_ack),
    .idle                 (idle),
    .timeout_pulse        (timeout_pulse),
    .dq_in                (8'hE0),
    .dq_out               (dq_out),
    .dq_oe                (dq_oe),
    .cle                  (cle),
    .ale                  (ale),
    .we_n                 (we_n),
    .re_n                 (re_n),
    .ce_n                 (ce_n)
  );

  // --------------------------------------------------------------------------
  // Die queues
  // --------------------------------------------------------------------------

  nb_cmd_t [3:0] push_cmd;
  logic [3:0]    push = 4'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_valid <= 4'd0;
      queue_head       <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (push[d]) begin
          queue_head_valid[d] <= 1'b1;
          queue_head[d]       <= push_cmd[d];
        end else if (queue_pop[d]) begin
          queue_head_valid[d] <= 1'b0;
        end
      end
    end
  end

  task automatic command(input int die, input cmd_op_e op, input int tag);
    @(negedge core_clk);
    push_cmd[die] = '{op: op, tag: tag_t'(tag), die: die_t'(die), row: row_t'(24'h000100 + tag), slot: '0};
    push[die]     = 1'b1;
    @(negedge core_clk);
    push[die]     = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Hand-off
  // --------------------------------------------------------------------------

  // The completion queue takes the page in the second strobe cycle of an
  // address byte of die 1, where the phy is not at a boundary.
  logic handoff_armed = 1'b0;
  logic handoff_done  = 1'b0;
  logic handoff_pulse = 1'b0;
  logic final_ready   = 1'b0;
  int   strobe_cycles = 0;

  assign page_ready_ready = handoff_pulse || final_ready;

  always @(negedge core_clk) begin
    handoff_pulse <= 1'b0;
    strobe_cycles <= we_n ? 0 : strobe_cycles + 1;
    if (handoff_armed && !handoff_done && page_ready_valid && ale && !we_n && strobe_cycles == 1) begin
      handoff_pulse <= 1'b1;
      handoff_done  <= 1'b1;
      $display("hand-off at %0t inside an address cycle of die 1", $time);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int pages = 0;

  always @(posedge core_clk) begin
    if (page_ready_valid && page_ready_ready) begin
      pages <= pages + 1;
    end
  end

  int quiesce_delay;

  initial begin
    repeat (4) @(posedge core_clk);
    rst_n = 1'b1;
    wait (idle);

    // The park request rises a chosen number of cycles into a data-out,
    // so that the three strobe phases are all met across runs.
    if ($value$plusargs("quiesce_delay=%d", quiesce_delay)) begin
      command(0, OP_READ, 1);
      wait (read_take);
      repeat (200 + quiesce_delay) @(negedge core_clk);
      quiesce_req = 1'b1;
      $display("park request at %0t", $time);
      wait (quiesce_ack);
      repeat (50) @(posedge core_clk);
      $display("BENCH PASS");
      $finish;
    end

    command(0, OP_READ, 1);
    wait (page_ready_valid);
    handoff_armed = 1'b1;
    command(1, OP_ERASE, 2);
    wait (handoff_done);
    repeat (4) @(posedge core_clk);

    command(0, OP_READ, 3);
    wait (page_ready_valid);
    @(negedge core_clk);
    final_ready = 1'b1;
    @(negedge core_clk);
    final_ready = 1'b0;
    repeat (20) @(posedge core_clk);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("BENCH FAIL: pages handed over %0d, handoff %0d", pages, handoff_done);
    $finish;
  end

endmodule

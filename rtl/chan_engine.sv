// ----------------------------------------------------------------------------
// chan_engine.sv : one NAND channel with its page data path
// ----------------------------------------------------------------------------

module chan_engine
  import nb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  nb_timing_t    timing,

  input  logic [3:0]    queue_head_valid,
  input  nb_cmd_t [3:0] queue_head,
  output logic [3:0]    queue_pop,

  output logic          bank_req,
  output logic          bank_write,
  output slot_t         bank_slot,
  output logic [7:0]    bank_addr,
  output logic [63:0]   bank_wdata,
  input  logic          bank_rvalid,
  input  logic [63:0]   bank_rdata,

  output logic          spare_req,
  output logic          spare_write,
  output logic [7:0]    spare_addr,
  output logic [31:0]   spare_wdata,
  input  logic          spare_grant,
  input  logic          spare_rvalid,
  input  logic [31:0]   spare_rdata,

  input  logic [1:0]    read_slot_free,
  output logic          read_take,
  output slot_t         read_take_slot,
  output tag_t          read_take_tag,

  output logic          program_claim,
  output slot_t         program_claim_slot,
  output logic          program_release,
  output slot_t         program_release_slot,

  output logic          page_ready_valid,
  output slot_t         page_ready_slot,
  input  logic          page_ready_ready,

  output logic          cpl_valid,
  output nb_cpl_t       cpl,
  input  logic          cpl_ready,

  input  logic          quiesce_req,
  output logic          quiesce_ack,
  output logic          idle,
  output logic          timeout_pulse,

  input  logic [7:0]    dq_in,
  output logic [7:0]    dq_out,
  output logic          dq_oe,
  output logic          cle,
  output logic          ale,
  output logic          we_n,
  output logic          re_n,
  output logic [3:0]    ce_n
);

  localparam logic [8:0]  FETCH_END = 9'(BANK_WORDS + SPARE_WORDS);
  localparam logic [11:0] LAST_BYTE = 12'(FRAME_PAYLOAD - 1);

  // --------------------------------------------------------------------------
  // Scheduler and phy
  // --------------------------------------------------------------------------

  logic       cycle_valid;
  bus_kind_e  cycle_kind;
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
  logic       data_take;
  logic       drain_valid;
  logic [7:0] drain_byte;
  logic       fill_done;

  chan_sched #(
    .CHANNEL (CHANNEL)
  ) u_sched (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .timing               (timing),
    .queue_head_valid     (queue_head_valid),
    .queue_head           (queue_head),
    .queue_pop            (queue_pop),
    .read_slot_free       (read_slot_free),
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
    .cpl_ready            (cpl_ready),
    .quiesce_req          (quiesce_req),
    .quiesce_ack          (quiesce_ack),
    .idle                 (idle),
    .timeout_pulse        (timeout_pulse),
    .cycle_valid          (cycle_valid),
    .cycle_kind           (cycle_kind),
    .cycle_byte           (cycle_byte),
    .cycle_ce             (cycle_ce),
    .cycle_gap            (cycle_gap),
    .cycle_select_gap     (cycle_select_gap),
    .cycle_select_none    (cycle_select_none),
    .cycle_ready          (cycle_ready),
    .read_valid           (read_valid),
    .read_byte            (read_byte),
    .boundary             (boundary),
    .boundary_ahead       (boundary_ahead),
    .read_ahead           (read_ahead),
    .pad_ce_n             (ce_n),
    .data_take            (data_take),
    .drain_valid          (drain_valid),
    .drain_byte           (drain_byte),
    .fill_done            (fill_done)
  );

  chan_phy u_phy (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .cycle_valid      (cycle_valid),
    .cycle_kind       (cycle_kind),
    .cycle_byte       (cycle_byte),
    .cycle_ce         (cycle_ce),
    .cycle_gap        (cycle_gap),
    .cycle_select_gap (cycle_select_gap),
    .cycle_select_none(cycle_select_none),
    .cycle_ready      (cycle_ready),
    .read_valid       (read_valid),
    .read_byte        (read_byte),
    .boundary         (boundary),
    .boundary_ahead   (boundary_ahead),
    .read_ahead       (read_ahead),
    .dq_in            (dq_in),
    .dq_out           (dq_out),
    .dq_oe            (dq_oe),
    .cle              (cle),
    .ale              (ale),
    .we_n             (we_n),
    .re_n             (re_n),
    .ce_n             (ce_n)
  );

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------

  logic        filling;
  logic        draining;
  logic        fill_last;
  logic [11:0] byte_index;
  logic [2:0]  lane;
  logic        lane_last;
  logic        in_spare;

  // Page bytes fill eight lanes of a bank word, spare bytes the low four
  // lanes of a spare word.
  assign in_spare  = byte_index[11];
  assign lane      = in_spare ? {1'b0, byte_index[1:0]} : byte_index[2:0];
  assign lane_last = in_spare ? (byte_index[1:0] == 2'd3) : (byte_index[2:0] == 3'd7);

  // --------------------------------------------------------------------------
  // Word registers
  // --------------------------------------------------------------------------

  // word_current assembles fill bytes and holds the drain word being sent.
  // word_next is the drain prefetch word, and its low half carries a
  // finished spare word to the spare port during a fill.
  logic [63:0] word_current;
  logic [63:0] word_next;
  logic [1:0]  words_held;
  logic [1:0]  words_space;
  logic [8:0]  fetch_index;
  logic        fill_byte;
  logic        word_done;
  logic        word_in;
  logic [63:0] word_in_data;
  logic        fetch_ok;
  logic        byte_taken;
  logic [1:0]  words_held_next;
  logic        drain_ready;
  logic        drain_shown;
  logic [7:0]  drain_byte_q;

  // A byte taken by the phy is retired one cycle later. The next bus cycle
  // is three cycles away at the earliest, so the drain word, lane and
  // count are settled in time, and the wide word registers stay off the
  // path through cycle_ready.
  // A drain read returns exactly three cycles after its bank request or
  // spare grant, so the engine counts its own returns. The returned valid
  // flags come through the crossbar from across the chip and are only
  // checked against these. The returned word is registered before it is
  // placed, which the two-word buffer absorbs.
  logic [2:0]  bank_return;
  logic [2:0]  spare_return;
  logic        bank_word_in;
  logic        spare_word_in;
  logic        return_valid;
  logic [63:0] return_word;

  assign bank_word_in    = bank_return[2];
  assign spare_word_in   = spare_return[2];
  assign fill_byte       = filling && read_valid;
  assign word_done       = byte_taken && lane_last;
  assign word_in         = return_valid;
  assign word_in_data    = return_word;

  // returned word gate
  // The return counters give each arrival a cycle ahead, so the returned
  // word loads only on an arrival, behind a gate with a registered enable.
  logic return_open;
  logic return_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_open <= 1'b1;
    end else begin
      return_open <= bank_return[1] || spare_return[1];
    end
  end

  clk_gate u_gate_return (
    .clk     (core_clk),
    .enable  (return_open),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (bank_word_in || spare_word_in) begin
      return_word <= bank_word_in ? bank_rdata : {32'd0, spare_rdata};
    end
  end

  assign fetch_ok        = draining && (fetch_index != FETCH_END) && (words_space != 2'd0) && !spare_req;
  assign words_held_next = words_held + 2'(word_in) - 2'(word_done);

  assign bank_wdata  = word_current;
  assign spare_wdata = word_next[31:0];
  assign drain_valid = drain_ready && drain_shown;
  assign drain_byte  = drain_byte_q;

  // The program byte is offered from a register, because it goes to the DQ
  // pad registers at the die edge. It is current three cycles after a take,
  // in time for the next boundary, and drain_shown holds drain_valid back
  // for the one cycle it needs after the buffer was empty.
  always_ff @(posedge core_clk) begin
    drain_byte_q <= word_current[8 * lane +: 8];
  end

  // bank write word gate
  // word_current loads on a fill byte, a returned word or a taken program
  // byte. The phy gives the read byte a cycle ahead, and the other two are
  // registered here one cycle before they act.
  logic word_open;
  logic word_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_open <= 1'b1;
    end else begin
      word_open <= (read_ahead && (filling || read_take)) ||
                   (draining && (bank_word_in || spare_word_in)) ||
                   data_take;
    end
  end

  clk_gate u_gate_word (
    .clk     (core_clk),
    .enable  (word_open),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (fill_byte) begin
      // Lanes decoded one by one: Yosys writes a variable part-select write
      // back as a select with a negative base, which Verilator 5.046 misreads.
      for (int unsigned i = 0; i < 8; i++) begin
        if (lane == 3'(i)) begin
          word_current[8 * i +: 8] <= read_byte;
        end
      end
    end else if (word_in && (words_held == 2'd0 || (words_held == 2'd1 && word_done))) begin
      word_current <= word_in_data;
    end else if (word_done && (words_held == 2'd2)) begin
      word_current <= word_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_byte && in_spare && lane_last) begin
      word_next[31:0] <= {read_byte, word_current[23:0]};
    end
    if (word_in && (words_held == 2'd2 || (words_held == 2'd1 && !word_done))) begin
      word_next <= word_in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Fill and drain control
  // --------------------------------------------------------------------------

  assign fill_done = filling && fill_last && spare_req && spare_grant;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      filling      <= 1'b0;
      draining     <= 1'b0;
      fill_last    <= 1'b0;
      byte_index   <= 12'd0;
      fetch_index  <= 9'd0;
      words_held   <= 2'd0;
      words_space  <= 2'd0;
      drain_ready  <= 1'b0;
      drain_shown  <= 1'b0;
      byte_taken   <= 1'b0;
      bank_return  <= 3'd0;
      spare_return <= 3'd0;
      return_valid <= 1'b0;
      bank_req     <= 1'b0;
      bank_write   <= 1'b0;
      bank_slot    <= SLOT_READ_A0;
      bank_addr    <= 8'd0;
      spare_req    <= 1'b0;
      spare_write  <= 1'b0;
      spare_addr   <= 8'd0;
    end else begin
      bank_req     <= 1'b0;
      byte_taken   <= data_take;
      drain_shown  <= drain_ready;
      bank_return  <= {bank_return[1:0], bank_req && !bank_write};
      spare_return <= {spare_return[1:0], spare_req && spare_grant && !spare_write};
      return_valid <= draining && (bank_word_in || spare_word_in);
      if (spare_req && spare_grant) begin
        spare_req <= 1'b0;
      end

      // start of a page
      if (read_take) begin
        filling    <= 1'b1;
        fill_last  <= 1'b0;
        byte_index <= 12'd0;
        bank_slot  <= read_take_slot;
      end
      if (program_claim) begin
        draining    <= 1'b1;
        byte_index  <= 12'd0;
        fetch_index <= 9'd0;
        words_held  <= 2'd0;
        words_space <= 2'd2;
        drain_ready <= 1'b0;
        bank_slot   <= program_claim_slot;
      end

      // fill from the die
      if (fill_byte) begin
        byte_index <= byte_index + 12'd1;
        if (!in_spare && lane_last) begin
          bank_req   <= 1'b1;
          bank_write <= 1'b1;
          bank_addr  <= byte_index[10:3];
        end
        if (in_spare && lane_last) begin
          spare_req   <= 1'b1;
          spare_write <= 1'b1;
          spare_addr  <= {bank_slot, byte_index[5:2]};
        end
        if (byte_index == LAST_BYTE) begin
          fill_last <= 1'b1;
        end
      end
      if (fill_done) begin
        filling   <= 1'b0;
        fill_last <= 1'b0;
      end

      // drain to the die
      if (fetch_ok) begin
        fetch_index <= fetch_index + 9'd1;
        if (!fetch_index[8]) begin
          bank_req   <= 1'b1;
          bank_write <= 1'b0;
          bank_addr  <= fetch_index[7:0];
        end else begin
          spare_req   <= 1'b1;
          spare_write <= 1'b0;
          spare_addr  <= {bank_slot, fetch_index[3:0]};
        end
      end
      if (draining) begin
        words_held  <= words_held_next;
        words_space <= words_space - 2'(fetch_ok) + 2'(word_done);
        drain_ready <= (words_held_next != 2'd0);
      end
      if (byte_taken) begin
        byte_index <= byte_index + 12'd1;
        if (byte_index == LAST_BYTE) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge core_clk) disable iff (!rst_n) !(fill_byte && in_spare && lane_last && spare_req))
    else $error("chan_engine: spare write still waiting at the next spare word");
  assert property (@(posedge core_clk) disable iff (!rst_n) !(word_in && (words_held == 2'd2) && !word_done))
    else $error("chan_engine: drain buffer overrun");
  assert property (@(posedge core_clk) disable iff (!rst_n) !(filling && draining))
    else $error("chan_engine: fill and drain at once");
  assert property (@(posedge core_clk) disable iff (!rst_n) !draining || bank_rvalid == bank_word_in)
    else $error("chan_engine: bank word returned out of step");
  assert property (@(posedge core_clk) disable iff (!rst_n) !draining || spare_rvalid == spare_word_in)
    else $error("chan_engine: spare word returned out of step");

endmodule

// ----------------------------------------------------------------------------
// cmd_decode.sv : receive frame parser, checks and program payload
// ----------------------------------------------------------------------------

module cmd_decode
  import nb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 link_reset,

  // receive FIFO, show-ahead
  input  link_byte_t           rx_data,
  input  logic                 rx_empty,
  output logic                 rx_read,

  // tags
  input  logic [NUM_TAGS-1:0]  tag_busy,
  output logic                 tag_alloc,
  output tag_t                 tag_alloc_tag,

  // die queues
  input  logic [NUM_DIES-1:0]  queue_full,
  output logic [NUM_DIES-1:0]  queue_push,
  output nb_cmd_t              queue_cmd,

  // program slots
  input  logic                 program_available,
  input  slot_t                program_next,
  output logic                 program_take,
  output logic                 host_write_done,
  output logic                 host_write_abort,
  output slot_t                host_write_slot,

  // host write bank port
  output logic                 hw_req,
  output slot_t                hw_slot,
  output word_addr_t           hw_addr,
  output logic [63:0]          hw_wdata,

  // host write spare port
  output logic                 sw_req,
  output word_addr_t           sw_addr,
  output logic [31:0]          sw_wdata,
  input  logic                 sw_grant,

  // completions
  output logic                 cpl_valid,
  output nb_cpl_t              cpl,
  output logic                 cpl_reject,
  input  logic                 cpl_ready,

  // credits
  output logic                 decode_credit,
  input  credit_count_t        credits_sent,
  output credit_count_t        host_credits,

  output logic                 idle,
  output logic [31:0]          frames_received
);

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_HEADER,
    PARSE_PAYLOAD,
    PARSE_DRAIN
  } frame_state_e;

  localparam logic [11:0] PAYLOAD_LAST = 12'(FRAME_PAYLOAD - 1);

  // --------------------------------------------------------------------------
  // Byte register
  // --------------------------------------------------------------------------

  frame_state_e state;
  link_byte_t   current;
  logic         current_valid;
  logic         consume;
  logic         stall;

  assign rx_read = !rx_empty && !link_reset && (!current_valid || consume);
  assign consume = current_valid && !stall && !link_reset;

  // --------------------------------------------------------------------------
  // Header fields, the current byte included
  // --------------------------------------------------------------------------

  // The opcode and tag are decoded as they are stored, and the checks read
  // those flags. A frame that decides at its opcode or tag byte is too short
  // and fails the length check, so no check needs the byte in flight.
  logic [2:0]  index;
  logic [1:0]  opcode_q;
  tag_t        tag_q;
  logic [2:0]  die_q;
  logic [15:0] row_q;
  logic        known_q;
  logic        program_q;
  logic        reset_q;
  logic        tag_high_q;
  logic        die_high_q;

  logic        at_opcode;
  logic        at_tag;
  logic        at_die;
  logic [2:0]  die_select;
  logic        header_end;
  logic        in_header;
  logic        decision;

  assign at_opcode  = (index == 3'd0);
  assign at_tag     = (index == 3'd1);
  assign at_die     = (index == 3'd2);
  assign die_select = at_die ? current.data[2:0] : die_q;
  assign header_end = reset_q ? at_die : (index == 3'd5);
  assign in_header  = (state == PARSE_HEADER) || (state == PARSE_IDLE && current.start);
  assign decision   = in_header && (current.last || header_end);

  // --------------------------------------------------------------------------
  // Checks, in the order of the completion codes
  // --------------------------------------------------------------------------

  logic      is_program;
  tag_t      tag;
  logic      length_bad;
  logic      bad_frame;
  logic      tag_in_use;
  logic      die_bad;
  logic      die_full;
  logic      credited;
  cpl_code_e code;
  logic      accept;

  assign is_program = at_opcode ? (current.data == RX_PAGE_PROGRAM) : program_q;
  assign tag        = at_opcode ? tag_t'(0) : (at_tag ? current.data[4:0] : tag_q);
  assign length_bad = !header_end || (program_q == current.last);
  assign bad_frame  = !known_q || tag_high_q || length_bad;
  assign tag_in_use = tag_busy[tag_q];
  assign die_bad    = at_die ? (current.data[7:3] != 5'd0) : die_high_q;
  assign die_full   = queue_full[die_select];
  assign credited   = is_program && (host_credits != '0);

  always_comb begin
    if (bad_frame) begin
      code = CPL_BAD_FRAME;
    end else if (tag_in_use) begin
      code = CPL_TAG_IN_USE;
    end else if (die_bad) begin
      code = CPL_BAD_DIE;
    end else if (program_q && (host_credits == '0)) begin
      code = CPL_NO_CREDIT;
    end else if (die_full) begin
      code = CPL_QUEUE_FULL;
    end else begin
      code = CPL_OK;
    end
  end

  assign accept = (code == CPL_OK);

  // --------------------------------------------------------------------------
  // Payload position
  // --------------------------------------------------------------------------

  logic [11:0] payload_count;
  logic        payload_byte;
  logic        payload_end;
  logic        payload_good;
  logic        spare_byte;
  logic        word_done;

  assign payload_byte = (state == PARSE_PAYLOAD);
  assign payload_end  = payload_byte && current.last;
  assign payload_good = (payload_count == PAYLOAD_LAST);
  assign spare_byte   = payload_count[11];
  assign word_done    = spare_byte ? (payload_count[1:0] == 2'd3) : (payload_count[2:0] == 3'd7);

  // --------------------------------------------------------------------------
  // Completion port
  // --------------------------------------------------------------------------

  logic abort_pending;
  logic program_active;
  tag_t program_tag;
  slot_t program_slot;

  assign stall = (cpl_valid || abort_pending) && (decision || payload_end);

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= PARSE_IDLE;
      current_valid <= 1'b0;
      index         <= 3'd0;
      payload_count <= '0;
    end else if (link_reset) begin
      state         <= PARSE_IDLE;
      current_valid <= 1'b0;
      index         <= 3'd0;
      payload_count <= '0;
    end else begin
      if (rx_read) begin
        current_valid <= 1'b1;
      end else if (consume) begin
        current_valid <= 1'b0;
      end

      if (consume) begin
        case (state)
          PARSE_IDLE,
          PARSE_HEADER: begin
            if (!in_header) begin
              state <= current.last ? PARSE_IDLE : PARSE_DRAIN;
            end else if (decision) begin
              index         <= 3'd0;
              payload_count <= '0;
              if (current.last) begin
                state <= PARSE_IDLE;
              end else if (accept && program_q) begin
                state <= PARSE_PAYLOAD;
              end else begin
                state <= PARSE_DRAIN;
              end
            end else begin
              index <= index + 3'd1;
              state <= PARSE_HEADER;
            end
          end
          PARSE_PAYLOAD: begin
            if (current.last) begin
              state <= PARSE_IDLE;
            end else if (!payload_good) begin
              payload_count <= payload_count + 12'd1;
            end else begin
              state <= PARSE_DRAIN;
            end
          end
          default: begin
            if (current.last) begin
              state <= PARSE_IDLE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rx_read) begin
      current <= rx_data;
    end
    if (consume && in_header) begin
      case (index)
        3'd0: begin
          opcode_q  <= current.data[1:0];
          known_q   <= (current.data == RX_PAGE_READ) || (current.data == RX_PAGE_PROGRAM)
                    || (current.data == RX_BLOCK_ERASE) || (current.data == RX_DIE_RESET);
          program_q <= (current.data == RX_PAGE_PROGRAM);
        end
        3'd1: begin
          tag_q      <= current.data[4:0];
          tag_high_q <= (current.data[7:5] != 3'd0);
        end
        3'd2: begin
          die_q      <= current.data[2:0];
          die_high_q <= (current.data[7:3] != 5'd0);
        end
        3'd3:    row_q[7:0]  <= current.data;
        3'd4:    row_q[15:8] <= current.data;
        default: ;
      endcase
    end
  end

  // Header length flag
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else if (consume && in_header && at_opcode) begin
      reset_q <= (current.data == RX_DIE_RESET);
    end
  end

  // --------------------------------------------------------------------------
  // Decisions and program frame end
  // --------------------------------------------------------------------------

  logic decided;
  logic program_end;
  logic program_end_bad;

  assign decided         = consume && decision;
  assign program_end     = consume && (payload_end || (state == PARSE_DRAIN && current.last && program_active));
  assign program_end_bad = program_end && !(payload_end && payload_good);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      program_active   <= 1'b0;
      abort_pending    <= 1'b0;
      cpl_valid        <= 1'b0;
      cpl_reject       <= 1'b0;
      cpl              <= '0;
      tag_alloc        <= 1'b0;
      queue_push       <= '0;
      program_take     <= 1'b0;
      host_write_done  <= 1'b0;
      host_write_abort <= 1'b0;
      decode_credit    <= 1'b0;
      host_credits     <= credit_count_t'(PROGRAM_CREDITS);
    end else begin
      tag_alloc        <= 1'b0;
      queue_push       <= '0;
      program_take     <= 1'b0;
      host_write_done  <= 1'b0;
      host_write_abort <= 1'b0;
      decode_credit    <= 1'b0;

      if (cpl_valid && cpl_ready) begin
        cpl_valid <= 1'b0;
      end

      host_credits <= host_credits - credit_count_t'(decided && credited) + credits_sent;

      // link reset cuts off a program frame after its header
      if (link_reset && program_active) begin
        program_active <= 1'b0;
        abort_pending  <= 1'b1;
      end else if (abort_pending && !cpl_valid) begin
        abort_pending    <= 1'b0;
        cpl_valid        <= 1'b1;
        cpl_reject       <= 1'b0;
        cpl.tag          <= program_tag;
        cpl.code         <= CPL_ABORTED;
        host_write_abort <= 1'b1;
      end

      if (decided) begin
        if (accept) begin
          tag_alloc <= 1'b1;
          if (program_q) begin
            program_active <= 1'b1;
            program_take   <= 1'b1;
          end else begin
            queue_push[die_select] <= 1'b1;
          end
        end else begin
          cpl_valid     <= 1'b1;
          cpl_reject    <= 1'b1;
          cpl.tag       <= tag;
          cpl.code      <= code;
          decode_credit <= credited;
        end
      end

      if (program_end) begin
        program_active <= 1'b0;
        if (program_end_bad) begin
          host_write_abort <= 1'b1;
          cpl_valid        <= 1'b1;
          cpl_reject       <= 1'b0;
          cpl.tag          <= program_tag;
          cpl.code         <= CPL_BAD_FRAME;
        end else begin
          host_write_done               <= 1'b1;
          queue_push[queue_cmd.die]     <= 1'b1;
        end
      end
    end
  end

  // The count follows the decision by a cycle to keep the decision path
  // short.
  logic decided_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_q       <= 1'b0;
      frames_received <= '0;
    end else begin
      decided_q <= decided;
      if (decided_q) begin
        frames_received <= frames_received + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command to the die queues
  // --------------------------------------------------------------------------

  // The command is loaded at every decision, rejected ones included, so
  // that accept stays off the enable of these registers. Nothing reads them
  // after a rejection, and no decision falls inside a program frame.
  always_ff @(posedge core_clk) begin
    if (decided) begin
      tag_alloc_tag <= tag_q;
      queue_cmd.tag <= tag_q;
      queue_cmd.die <= die_select;
      queue_cmd.row <= {current.data, row_q[15:0]};
      case (opcode_q)
        2'd1:    queue_cmd.op <= OP_READ;
        2'd2:    queue_cmd.op <= OP_PROGRAM;
        2'd3:    queue_cmd.op <= OP_ERASE;
        default: queue_cmd.op <= OP_RESET;
      endcase
      queue_cmd.slot <= program_q ? program_next : slot_t'(0);
    end
    if (decided && program_q) begin
      program_tag  <= tag_q;
      program_slot <= program_next;
    end
  end

  assign host_write_slot = program_slot;

  // --------------------------------------------------------------------------
  // Payload words
  // --------------------------------------------------------------------------

  // A program frame found too long drains from its 2,113th byte. Page bytes
  // are gathered by lane. Spare words alternate between the low
  // and high halves, so a spare word waiting for its grant is never
  // overwritten by the next one.
  logic [63:0] gather;
  logic        payload_write;

  assign payload_write = consume && payload_byte;

  always_ff @(posedge core_clk) begin
    if (payload_write) begin
      // Lanes decoded one by one: Yosys writes a variable part-select write
      // back as a select with a negative base, which Verilator 5.046 misreads.
      for (int i = 0; i < 8; i++) begin
        if (payload_count[2:0] == 3'(unsigned'(i))) begin
          gather[8 * i +: 8] <= current.data;
        end
      end
    end
    if (payload_write && word_done && !spare_byte) begin
      hw_addr <= payload_count[10:3];
    end
    if (payload_write && word_done && spare_byte) begin
      sw_addr  <= {program_slot, payload_count[5:2]};
    end
  end

  logic spare_high;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_req     <= 1'b0;
      sw_req     <= 1'b0;
      spare_high <= 1'b0;
    end else begin
      hw_req <= payload_write && word_done && !spare_byte;
      if (payload_write && word_done && spare_byte) begin
        sw_req     <= 1'b1;
        spare_high <= payload_count[2];
      end else if (sw_grant) begin
        sw_req <= 1'b0;
      end
    end
  end

  assign hw_slot  = program_slot;
  assign hw_wdata = gather;
  assign sw_wdata = spare_high ? gather[63:32] : gather[31:0];

  assign idle = (state == PARSE_IDLE) && !current_valid && !abort_pending && !program_active;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  credited_program_has_slot: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(decided && accept && program_q) || program_available);

  spare_word_granted_in_time: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(payload_write && word_done && spare_byte) || !sw_req || sw_grant);

endmodule

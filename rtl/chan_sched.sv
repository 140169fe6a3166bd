// ----------------------------------------------------------------------------
// chan_sched.sv : die states, polling and bus action sequencer
// ----------------------------------------------------------------------------

module chan_sched
  import nb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  nb_timing_t        timing,

  input  logic [3:0]        queue_head_valid,
  input  nb_cmd_t [3:0]     queue_head,
  output logic [3:0]        queue_pop,

  input  logic [1:0]        read_slot_free,
  output logic              read_take,
  output slot_t             read_take_slot,
  output tag_t              read_take_tag,

  output logic              program_claim,
  output slot_t             program_claim_slot,
  output logic              program_release,
  output slot_t             program_release_slot,

  output logic              page_ready_valid,
  output slot_t             page_ready_slot,
  input  logic              page_ready_ready,

  output logic              cpl_valid,
  output nb_cpl_t           cpl,
  input  logic              cpl_ready,

  input  logic              quiesce_req,
  output logic              quiesce_ack,
  output logic              idle,
  output logic              timeout_pulse,

  output logic              cycle_valid,
  output bus_kind_e         cycle_kind,
  output logic [7:0]        cycle_byte,
  output logic [3:0]        cycle_ce,
  output logic [7:0]        cycle_gap,
  output logic [7:0]        cycle_select_gap,
  output logic              cycle_select_none,
  input  logic              cycle_ready,
  input  logic              read_valid,
  input  logic [7:0]        read_byte,
  input  logic              boundary,
  input  logic              boundary_ahead,
  input  logic              read_ahead,
  input  logic [3:0]        pad_ce_n,

  output logic              data_take,
  input  logic              drain_valid,
  input  logic [7:0]        drain_byte,
  input  logic              fill_done
);

  localparam int unsigned LAST_DATA_BYTE = FRAME_PAYLOAD - 1;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    ACT_READ       = 3'd0,
    ACT_PROGRAM    = 3'd1,
    ACT_ERASE      = 3'd2,
    ACT_HOST_RESET = 3'd3,
    ACT_OWN_RESET  = 3'd4,
    ACT_POLL       = 3'd5,
    ACT_DATA_OUT   = 3'd6
  } action_e;

  typedef enum logic [2:0] {
    DIE_IDLE  = 3'd0,
    DIE_BUSY  = 3'd1,
    DIE_READY = 3'd2,
    DIE_XFER  = 3'd3,
    DIE_DONE  = 3'd4,
    DIE_CPL   = 3'd5,
    DIE_POP   = 3'd6,
    DIE_FLUSH = 3'd7
  } die_state_e;

  typedef enum logic [3:0] {
    SEQ_IDLE         = 4'd0,
    SEQ_COMMAND      = 4'd1,
    SEQ_ADDRESS      = 4'd2,
    SEQ_DATA         = 4'd3,
    SEQ_CONFIRM      = 4'd4,
    SEQ_STATUS_CYCLE = 4'd5,
    SEQ_STATUS_WAIT  = 4'd6,
    SEQ_FILL_WAIT    = 4'd7,
    SEQ_PARKED       = 4'd8
  } seq_phase_e;

  function automatic action_e action_of(cmd_op_e op);
    case (op)
      OP_READ:    return ACT_READ;
      OP_PROGRAM: return ACT_PROGRAM;
      OP_ERASE:   return ACT_ERASE;
      default:    return ACT_HOST_RESET;
    endcase
  endfunction

  function automatic logic [7:0] first_byte_of(action_e act);
    case (act)
      ACT_PROGRAM:    return ONFI_PROGRAM_SETUP;
      ACT_ERASE:      return ONFI_ERASE_SETUP;
      ACT_HOST_RESET: return ONFI_RESET;
      ACT_OWN_RESET:  return ONFI_RESET;
      ACT_POLL:       return ONFI_READ_STATUS;
      default:        return ONFI_READ_SETUP;
    endcase
  endfunction

  // first candidate after last, last itself at the lowest priority
  function automatic logic [1:0] rotate_pick(logic [3:0] candidate, logic [1:0] last);
    logic [1:0] pick;
    pick = last;
    for (int unsigned step = 3; step > 0; step--) begin
      if (candidate[last + 2'(step)]) begin
        pick = last + 2'(step);
      end
    end
    return pick;
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  die_state_e  die_state     [4];
  action_e     busy_action   [4];
  cpl_code_e   die_code      [4];
  logic [15:0] poll_timer    [4];
  logic [7:0]  poll_cs       [4];
  logic [23:0] timeout_timer [4];
  logic [3:0]  reset_due;
  logic [3:0]  unsure;
  logic [3:0]  flushing;

  seq_phase_e  phase;
  action_e     action;
  logic [1:0]  action_die;
  logic [1:0]  start_last;
  logic [1:0]  poll_last;
  logic [11:0] count;
  logic        last_read;

  logic        cyc_valid;
  bus_kind_e   cyc_kind;
  logic [7:0]  cyc_byte;
  logic [3:0]  cyc_ce;
  logic [7:0]  cyc_gap;
  logic [7:0]  select_gap;
  logic [7:0]  poll_select_gap;
  logic        select_gap_zero;
  logic [3:0]  poll_cs_zero;
  logic        action_cs_zero;

  logic [1:0]  ready_order [4];
  logic [2:0]  ready_count;

  logic [1:0]  cpl_die;
  logic [1:0]  page_die;
  slot_t       fill_slot;

  logic        confirm_stage1;
  logic        confirm_stage2;
  logic [1:0]  confirm_die1;
  logic [1:0]  confirm_die2;
  action_e     confirm_action1;


  // --------------------------------------------------------------------------
  // Phy side
  // --------------------------------------------------------------------------

  // Program data comes straight from the drain buffer so that a byte taken
  // in one bus cycle is replaced in time for the next boundary.
  assign cycle_valid = cyc_valid && ((cyc_kind != BUS_WRITE) || drain_valid);
  assign cycle_kind  = cyc_kind;
  assign cycle_byte  = (cyc_kind == BUS_WRITE) ? drain_byte : cyc_byte;
  assign cycle_ce    = (phase == SEQ_PARKED) ? 4'd0 : cyc_ce;
  assign cycle_gap   = cyc_gap;
  assign data_take   = cycle_ready && (cyc_kind == BUS_WRITE);
  assign cycle_select_gap  = poll_select_gap;
  assign cycle_select_none = select_gap_zero && !((action == ACT_POLL) && !action_cs_zero);

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  logic [3:0] poll_due;
  logic [3:0] timed_out;
  logic [3:0] start_candidate;
  logic [3:0] poll_candidate;
  logic       out_candidate;

  for (genvar d = 0; d < 4; d++) begin : g_candidate
    assign start_candidate[d] = (die_state[d] == DIE_IDLE) && (reset_due[d] || queue_head_valid[d]);
    assign poll_candidate[d]  = (die_state[d] == DIE_BUSY) && poll_due[d];
  end

  assign out_candidate = (ready_count != 3'd0) && (read_slot_free != 2'b00) && !page_ready_valid;

  // --------------------------------------------------------------------------
  // Action choice
  // --------------------------------------------------------------------------

  // Commands and resets go first because they are short and put dies to
  // work during a page transfer. A due poll goes before a waiting data-out,
  // but only once per die until that data-out starts, so that neither can
  // hold the other off. Starts and polls each rotate from the die that last
  // won, so every die waits for at most three others of its kind.
  logic [3:0] polled;
  logic [3:0] poll_choice;
  logic       take;
  logic       take_start;
  action_e    take_action;
  logic [1:0] take_die;
  logic [1:0] start_die;
  logic [1:0] poll_die;

  assign poll_choice = poll_candidate & ~polled;
  assign start_die   = rotate_pick(start_candidate, start_last);
  assign poll_die    = rotate_pick(poll_choice, poll_last);
  assign take_start  = (phase == SEQ_IDLE) && !quiesce_req && (start_candidate != 4'd0);

  always_comb begin
    take        = 1'b0;
    take_action = ACT_POLL;
    take_die    = poll_die;
    if ((phase == SEQ_IDLE) && !quiesce_req) begin
      if (start_candidate != 4'd0) begin
        take     = 1'b1;
        take_die = start_die;
        if (reset_due[start_die] || unsure[start_die]) begin
          take_action = ACT_OWN_RESET;
        end else begin
          take_action = action_of(queue_head[start_die].op);
        end
      end else if (poll_choice != 4'd0) begin
        take        = 1'b1;
        take_action = ACT_POLL;
        take_die    = poll_die;
      end else if (out_candidate) begin
        take        = 1'b1;
        take_action = ACT_DATA_OUT;
        take_die    = ready_order[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer steps
  // --------------------------------------------------------------------------

  // Every gap takes its timing register at the edge at which it begins, the
  // end of the bus cycle before it, so that a write made later applies to
  // the next gap. The phy ends a bus cycle two edges after cycle_ready, and
  // cycle_end is that flag registered here, which keeps cycle_ready's
  // compare off the loads that it enables.
  // An action opens with T_RHW when the bus cycle before it was a read, and
  // the action can be chosen after that gap has begun, so T_RHW is taken at
  // every bus cycle end. T_CS runs in the phy from the CE# fall and only
  // when CE# changes.
  logic [7:0] opening_gap;
  logic [7:0] rhw_gap;
  logic       cycle_started;
  logic       cycle_end;

  assign opening_gap = last_read ? rhw_gap : 8'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_started <= 1'b0;
      cycle_end     <= 1'b0;
    end else begin
      cycle_started <= cycle_ready;
      cycle_end     <= cycle_started;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rhw_gap <= 8'd0;
    end else if (cycle_end) begin
      rhw_gap <= timing.t_rhw;
    end
  end

  row_t       head_row;
  tag_t       head_tag;
  slot_t      head_slot;
  logic [7:0] address_byte;
  logic       last_address;
  logic       last_data;
  logic       confirm_now;
  logic       status_now;
  logic       release_now;
  logic       park_now;

  assign head_row     = queue_head[action_die].row;
  assign head_tag     = queue_head[action_die].tag;
  assign head_slot    = queue_head[action_die].slot;
  assign last_address = (count[2:0] == 3'd4);
  assign last_data    = (count == 12'(LAST_DATA_BYTE));

  always_comb begin
    case (count[2:0] + 3'd1)
      3'd2:    address_byte = head_row[7:0];
      3'd3:    address_byte = head_row[15:8];
      3'd4:    address_byte = head_row[23:16];
      default: address_byte = 8'h00;
    endcase
  end

  assign confirm_now = cycle_ready &&
                       ((phase == SEQ_CONFIRM) ||
                        ((phase == SEQ_COMMAND) &&
                         ((action == ACT_HOST_RESET) || (action == ACT_OWN_RESET))));
  assign status_now  = (phase == SEQ_STATUS_WAIT) && read_valid;
  assign release_now = cycle_ready && (phase == SEQ_DATA) && (action == ACT_PROGRAM) && last_data;
  assign park_now    = quiesce_req && (phase != SEQ_PARKED);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= SEQ_IDLE;
      action     <= ACT_POLL;
      action_die <= 2'd0;
      start_last <= 2'd0;
      poll_last  <= 2'd0;
      polled     <= 4'd0;
      count      <= 12'd0;
      last_read  <= 1'b0;
      cyc_valid  <= 1'b0;
      cyc_byte   <= 8'h00;
    end else if (park_now) begin
      phase     <= SEQ_PARKED;
      cyc_valid <= 1'b0;
    end else begin
      if (cycle_ready) begin
        last_read <= (cyc_kind == BUS_READ);
      end

      // The mask holds only while a data-out waits, which keeps it off the
      // path from the ready order to the action choice.
      if (!out_candidate || (take && (take_action == ACT_DATA_OUT))) begin
        polled <= 4'd0;
      end else if (take && (take_action == ACT_POLL)) begin
        polled[poll_die] <= 1'b1;
      end

      case (phase)
        SEQ_IDLE: begin
          if (take) begin
            phase      <= SEQ_COMMAND;
            action     <= take_action;
            action_die <= take_die;
            cyc_valid  <= 1'b1;
            cyc_byte   <= first_byte_of(take_action);
          end
          if (take_start) begin
            start_last <= start_die;
          end else if (take && (take_action == ACT_POLL)) begin
            poll_last <= poll_die;
          end
        end

        SEQ_COMMAND: begin
          if (cycle_ready) begin
            case (action)
              ACT_READ, ACT_PROGRAM: begin
                phase    <= SEQ_ADDRESS;
                count    <= 12'd0;
                cyc_byte <= 8'h00;
              end
              ACT_ERASE: begin
                phase    <= SEQ_ADDRESS;
                count    <= 12'd2;
                cyc_byte <= head_row[7:0];
              end
              ACT_POLL: begin
                phase <= SEQ_STATUS_CYCLE;
              end
              ACT_DATA_OUT: begin
                phase <= SEQ_DATA;
                count <= 12'd0;
              end
              default: begin
                phase     <= SEQ_IDLE;
                cyc_valid <= 1'b0;
              end
            endcase
          end
        end

        SEQ_ADDRESS: begin
          if (cycle_ready) begin
            if (!last_address) begin
              count    <= count + 12'd1;
              cyc_byte <= address_byte;
            end else if (action == ACT_PROGRAM) begin
              phase <= SEQ_DATA;
              count <= 12'd0;
            end else begin
              phase    <= SEQ_CONFIRM;
              cyc_byte <= (action == ACT_READ) ? ONFI_READ_CONFIRM : ONFI_ERASE_START;
            end
          end
        end

        SEQ_DATA: begin
          if (cycle_ready) begin
            if (!last_data) begin
              count <= count + 12'd1;
            end else if (action == ACT_PROGRAM) begin
              phase    <= SEQ_CONFIRM;
              cyc_byte <= ONFI_PROGRAM_START;
            end else begin
              phase     <= SEQ_FILL_WAIT;
              cyc_valid <= 1'b0;
            end
          end
        end

        SEQ_CONFIRM: begin
          if (cycle_ready) begin
            phase     <= SEQ_IDLE;
            cyc_valid <= 1'b0;
          end
        end

        SEQ_STATUS_CYCLE: begin
          if (cycle_ready) begin
            phase     <= SEQ_STATUS_WAIT;
            cyc_valid <= 1'b0;
          end
        end

        SEQ_STATUS_WAIT: begin
          if (read_valid) begin
            phase <= SEQ_IDLE;
          end
        end

        SEQ_FILL_WAIT: begin
          if (fill_done) begin
            phase <= SEQ_IDLE;
          end
        end

        default: begin
          cyc_valid <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Bus cycle registers
  // --------------------------------------------------------------------------

  // Kind, chip enables and gap load only in the idle, status-wait and
  // fill-wait phases and at a bus cycle end, all known one cycle ahead, so
  // they run on a clock gate with a registered enable. The park clears no
  // register here: CE# is held off at the port for as long as the phase
  // stays parked, which is until the next reset.
  logic phase_idle_ahead;
  logic command_ahead;
  logic cycle_open;
  logic cycle_clk;
  logic select_hold;
  logic select_drop;

  // The die stays selected while its completion is taken and popped, so
  // that its next command is chosen before CE# would rise. A die that is
  // still busy is deselected at its status byte, which makes every later
  // poll open with the same CE# fall and T_CS.
  assign select_hold = (die_state[action_die] == DIE_CPL) || (die_state[action_die] == DIE_POP);

  assign phase_idle_ahead = (phase == SEQ_IDLE) || (phase == SEQ_STATUS_WAIT) ||
                            (phase == SEQ_FILL_WAIT) ||
                            (cycle_ready && ((phase != SEQ_DATA) || last_data));
  assign command_ahead    = (phase == SEQ_IDLE) || (phase == SEQ_COMMAND) ||
                            (phase == SEQ_ADDRESS) || (phase == SEQ_CONFIRM) ||
                            ((phase == SEQ_DATA) && last_data);

  // T_WHR and T_ADL load at the end of the bus cycle they follow, so the
  // gate also opens for that edge while a load is due.
  logic whr_due;
  logic adl_due;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_open <= 1'b1;
    end else begin
      cycle_open <= phase_idle_ahead || boundary_ahead || whr_due || adl_due;
    end
  end

  clk_gate u_gate_cycle (
    .clk     (core_clk),
    .enable  (cycle_open),
    .scan_en (scan_en),
    .gclk    (cycle_clk)
  );

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cyc_kind <= BUS_COMMAND;
      cyc_ce   <= 4'd0;
      cyc_gap  <= 8'd0;
      whr_due  <= 1'b0;
      adl_due  <= 1'b0;
    end else if (!park_now) begin
      if (cycle_end) begin
        whr_due <= 1'b0;
        adl_due <= 1'b0;
        if (whr_due) begin
          cyc_gap <= timing.t_whr;
        end else if (adl_due) begin
          cyc_gap <= timing.t_adl;
        end
      end

      case (phase)
        SEQ_IDLE: begin
          if (take) begin
            cyc_kind <= BUS_COMMAND;
            cyc_ce   <= 4'b0001 << take_die;
            cyc_gap  <= opening_gap;
          end else if (!select_hold) begin
            cyc_ce <= 4'd0;
          end
        end

        SEQ_STATUS_WAIT: begin
          if (select_drop) begin
            cyc_ce <= 4'd0;
          end
        end

        SEQ_COMMAND: begin
          if (cycle_ready) begin
            cyc_gap <= 8'd0;
            case (action)
              ACT_READ, ACT_PROGRAM, ACT_ERASE: begin
                cyc_kind <= BUS_ADDRESS;
              end
              ACT_POLL, ACT_DATA_OUT: begin
                cyc_kind <= BUS_READ;
                whr_due  <= 1'b1;
              end
              default: begin
                cyc_ce <= 4'd0;
              end
            endcase
          end
        end

        SEQ_ADDRESS: begin
          if (cycle_ready && last_address) begin
            if (action == ACT_PROGRAM) begin
              cyc_kind <= BUS_WRITE;
              adl_due  <= 1'b1;
            end else begin
              cyc_kind <= BUS_COMMAND;
            end
          end
        end

        SEQ_DATA: begin
          if (cycle_ready) begin
            cyc_gap <= 8'd0;
            if (last_data && (action == ACT_PROGRAM)) begin
              cyc_kind <= BUS_COMMAND;
            end
          end
        end

        SEQ_CONFIRM: begin
          if (cycle_ready) begin
            cyc_ce <= 4'd0;
          end
        end

        SEQ_FILL_WAIT: begin
          if (fill_done) begin
            cyc_ce <= 4'd0;
          end
        end

        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Status evaluation
  // --------------------------------------------------------------------------

  logic       status_ready;
  logic       status_fail;
  logic       status_expired;
  logic       eval_complete;
  cpl_code_e  eval_code;

  assign status_ready   = read_byte[STATUS_READY_BIT];
  assign status_fail    = read_byte[STATUS_FAIL_BIT];
  assign status_expired = status_now && !status_ready && timed_out[action_die];
  assign select_drop    = status_now && !status_ready && !timed_out[action_die];

  always_comb begin
    eval_complete = 1'b0;
    eval_code     = CPL_OK;
    if (status_now) begin
      case (busy_action[action_die])
        ACT_PROGRAM, ACT_ERASE: begin
          eval_complete = status_ready || status_expired;
          if (!status_ready) begin
            eval_code = CPL_DIE_TIMEOUT;
          end else if (status_fail) begin
            eval_code = CPL_STATUS_FAIL;
          end
        end
        ACT_READ, ACT_HOST_RESET: begin
          eval_complete = (status_ready && (busy_action[action_die] == ACT_HOST_RESET)) ||
                          status_expired;
          if (!status_ready) begin
            eval_code = CPL_DIE_TIMEOUT;
          end
        end
        default: begin
          eval_complete = 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Completions
  // --------------------------------------------------------------------------

  logic       cpl_free;
  logic       cpl_direct;
  logic       cpl_from_done;
  logic [1:0] done_die;
  logic [3:0] done_candidate;
  logic       cpl_taken;
  logic       page_taken;

  for (genvar d = 0; d < 4; d++) begin : g_done
    assign done_candidate[d] = (die_state[d] == DIE_DONE);
  end

  assign done_die = rotate_pick(done_candidate, cpl_die);

  // A completion from a poll goes straight into the output register when
  // it is free, which keeps the pop and the next command to the same die
  // inside the five-cycle turnaround.
  assign cpl_free      = !cpl_valid || cpl_ready;
  assign cpl_direct    = eval_complete && cpl_free;
  assign cpl_from_done = !cpl_direct && cpl_free && (done_candidate != 4'd0);
  assign cpl_taken     = cpl_valid && cpl_ready;
  assign page_taken    = page_ready_valid && page_ready_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl       <= '{tag: '0, code: CPL_OK};
      cpl_die   <= 2'd0;
    end else if (cpl_direct) begin
      cpl_valid <= 1'b1;
      cpl.tag   <= head_tag;
      cpl.code  <= eval_code;
      cpl_die   <= action_die;
    end else if (cpl_from_done) begin
      cpl_valid <= 1'b1;
      cpl.tag   <= queue_head[done_die].tag;
      cpl.code  <= die_code[done_die];
      cpl_die   <= done_die;
    end else if (cpl_taken) begin
      cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_ready_valid <= 1'b0;
      page_ready_slot  <= SLOT_READ_A0;
      page_die         <= 2'd0;
    end else if (fill_done) begin
      page_ready_valid <= 1'b1;
      page_ready_slot  <= fill_slot;
      page_die         <= action_die;
    end else if (page_taken) begin
      page_ready_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Slot hand-offs
  // --------------------------------------------------------------------------

  logic       out_take;
  logic       claim_now;
  logic [3:0] flush_candidate;
  logic [1:0] flush_die;
  logic       flush_go;
  slot_t      take_read_slot;

  assign out_take       = take && (take_action == ACT_DATA_OUT);
  assign claim_now      = take && (take_action == ACT_PROGRAM);
  assign take_read_slot = slot_t'(2 * CHANNEL) + (read_slot_free[0] ? 4'd0 : 4'd1);

  for (genvar d = 0; d < 4; d++) begin : g_flush
    assign flush_candidate[d] = (die_state[d] == DIE_FLUSH) && queue_head_valid[d];
  end

  assign flush_die = rotate_pick(flush_candidate, 2'd3);

  // A flushed program frees its slot on the release port, which the
  // sequencer's own claim and release must not meet in the same cycle.
  assign flush_go = (flush_candidate != 4'd0) && !claim_now && !release_now;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_take            <= 1'b0;
      read_take_slot       <= SLOT_READ_A0;
      read_take_tag        <= '0;
      program_claim        <= 1'b0;
      program_claim_slot   <= SLOT_PROG_FIRST;
      program_release      <= 1'b0;
      program_release_slot <= SLOT_PROG_FIRST;
      fill_slot            <= SLOT_READ_A0;
    end else begin
      read_take     <= out_take;
      program_claim <= claim_now;
      if (out_take) begin
        read_take_slot <= take_read_slot;
        read_take_tag  <= queue_head[take_die].tag;
        fill_slot      <= take_read_slot;
      end
      if (claim_now) begin
        program_claim_slot <= queue_head[take_die].slot;
      end
      program_release <= release_now ||
                         (flush_go && (queue_head[flush_die].op == OP_PROGRAM));
      if (release_now) begin
        program_release_slot <= head_slot;
      end else if (flush_go) begin
        program_release_slot <= queue_head[flush_die].slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready order
  // --------------------------------------------------------------------------

  // A die is in this list at most once, from the poll that found its page
  // ready until its data-out starts.
  logic ready_push;

  assign ready_push = status_now && status_ready && (busy_action[action_die] == ACT_READ);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= 3'd0;
      for (int i = 0; i < 4; i++) begin
        ready_order[i] <= 2'd0;
      end
    end else if (out_take) begin
      ready_count <= ready_count - 3'd1;
      for (int i = 0; i < 3; i++) begin
        ready_order[i] <= ready_order[i + 1];
      end
    end else if (ready_push) begin
      ready_count              <= ready_count + 3'd1;
      ready_order[ready_count[1:0]] <= action_die;
    end
  end

  // --------------------------------------------------------------------------
  // Die states
  // --------------------------------------------------------------------------

  // A die changes state only when the sequencer is idle, at a bus cycle
  // end, at a status byte, with a page or completion handed over, or in
  // the completion, pop and flush states. Each of these is known one cycle
  // ahead, so the die states run on a clock gate with a registered enable.
  logic [3:0] die_late;
  logic       die_open;
  logic       die_clk;

  for (genvar d = 0; d < 4; d++) begin : g_late
    assign die_late[d] = (die_state[d] == DIE_DONE) || (die_state[d] == DIE_CPL) ||
                         (die_state[d] == DIE_POP) || (die_state[d] == DIE_FLUSH);
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      die_open <= 1'b1;
    end else begin
      die_open <= phase_idle_ahead || (boundary_ahead && command_ahead) ||
                  (read_ahead && ((phase == SEQ_STATUS_CYCLE) || (phase == SEQ_STATUS_WAIT))) ||
                  (die_late != 4'd0) || status_now || page_ready_valid || fill_done;
    end
  end

  clk_gate u_gate_die (
    .clk     (core_clk),
    .enable  (die_open),
    .scan_en (scan_en),
    .gclk    (die_clk)
  );

  always_ff @(posedge die_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_due <= 4'hF;
      unsure    <= 4'hF;
      flushing  <= 4'h0;
      for (int d = 0; d < 4; d++) begin
        die_state[d]   <= DIE_IDLE;
        busy_action[d] <= ACT_OWN_RESET;
        die_code[d]    <= CPL_OK;
      end
    end else begin
      for (int unsigned d = 0; d < 4; d++) begin
        case (die_state[d])
          DIE_IDLE: begin
            if (take && (take_die == 2'(d)) && (take_action != ACT_POLL)) begin
              busy_action[d] <= take_action;
            end
            if (confirm_now && (action_die == 2'(d))) begin
              die_state[d] <= DIE_BUSY;
            end
          end

          DIE_BUSY: begin
            if (status_now && (action_die == 2'(d))) begin
              if (status_ready) begin
                case (busy_action[d])
                  ACT_READ: begin
                    die_state[d] <= DIE_READY;
                  end
                  ACT_OWN_RESET: begin
                    die_state[d] <= DIE_IDLE;
                    reset_due[d] <= 1'b0;
                    unsure[d]    <= 1'b0;
                  end
                  default: begin
                    die_state[d] <= cpl_direct ? DIE_CPL : DIE_DONE;
                    die_code[d]  <= eval_code;
                  end
                endcase
              end else if (status_expired) begin
                unsure[d] <= 1'b1;
                if (busy_action[d] == ACT_OWN_RESET) begin
                  die_state[d] <= DIE_FLUSH;
                  reset_due[d] <= 1'b0;
                  flushing[d]  <= 1'b1;
                end else begin
                  die_state[d] <= cpl_direct ? DIE_CPL : DIE_DONE;
                  die_code[d]  <= CPL_DIE_TIMEOUT;
                end
              end
            end
          end

          DIE_READY: begin
            if (out_take && (take_die == 2'(d))) begin
              die_state[d] <= DIE_XFER;
            end
          end

          DIE_XFER: begin
            if (page_taken && (page_die == 2'(d))) begin
              die_state[d] <= DIE_POP;
            end
          end

          DIE_DONE: begin
            if (cpl_from_done && (done_die == 2'(d))) begin
              die_state[d] <= DIE_CPL;
            end
          end

          DIE_CPL: begin
            if (cpl_taken && (cpl_die == 2'(d))) begin
              die_state[d] <= DIE_POP;
            end
          end

          DIE_POP: begin
            die_state[d] <= flushing[d] ? DIE_FLUSH : DIE_IDLE;
          end

          DIE_FLUSH: begin
            if (!queue_head_valid[d]) begin
              die_state[d] <= DIE_IDLE;
              flushing[d]  <= 1'b0;
            end else if (flush_go && (flush_die == 2'(d))) begin
              die_state[d] <= DIE_DONE;
              die_code[d]  <= CPL_DIE_TIMEOUT;
            end
          end

          default: begin
            die_state[d] <= DIE_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_pop <= 4'h0;
    end else begin
      for (int unsigned d = 0; d < 4; d++) begin
        queue_pop[d] <= ((die_state[d] == DIE_XFER) && page_taken && (page_die == 2'(d))) ||
                        ((die_state[d] == DIE_CPL) && cpl_taken && (cpl_die == 2'(d)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Poll and time-out timers
  // --------------------------------------------------------------------------

  // The time-out is loaded on the edge that raises the confirm strobe,
  // two cycles after the confirm bus cycle starts.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      confirm_stage1  <= 1'b0;
      confirm_stage2  <= 1'b0;
      confirm_die1    <= 2'd0;
      confirm_die2    <= 2'd0;
      confirm_action1 <= ACT_OWN_RESET;
    end else begin
      confirm_stage1  <= confirm_now;
      confirm_stage2  <= confirm_stage1;
      confirm_die1    <= action_die;
      confirm_die2    <= confirm_die1;
      confirm_action1 <= action;
    end
  end

  logic [23:0] timeout_load;
  logic        timeout_zero;
  logic [23:0] timeout_ahead;

  always_comb begin
    case (confirm_action1)
      ACT_READ:    timeout_ahead = timing.t_read_timeout;
      ACT_PROGRAM: timeout_ahead = timing.t_program_timeout;
      ACT_ERASE:   timeout_ahead = timing.t_erase_timeout;
      default:     timeout_ahead = timing.t_reset_timeout;
    endcase
  end

  // The load value and its zero test are registered from the first confirm
  // stage, so that the 24-bit compare stays off the timer flags.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_load <= 24'd0;
      timeout_zero <= 1'b0;
    end else begin
      timeout_load <= timeout_ahead;
      timeout_zero <= (timeout_ahead == 24'd0);
    end
  end

  // The first poll may start T_WB idle cycles after the confirm cycle ends.
  // The timer is loaded at the confirm start with T_WB + 1, and a poll
  // started from a zero timer reaches the bus two cycles later at the
  // earliest. At the confirm cycle's end, where the T_WB gap begins, the
  // timer is loaded again from T_WB as it stands then, two counts lower.
  logic [15:0] wb_load;
  logic [15:0] wb_reload;
  logic        wb_reload_due;

  assign wb_load       = 16'(timing.t_wb) + 16'd1;
  assign wb_reload     = (timing.t_wb > 8'd1) ? 16'(timing.t_wb) - 16'd1 : 16'd0;
  assign wb_reload_due = (timing.t_wb <= 8'd1);

  // A due poll reaches the bus T_CS + 2 cycles later when the bus is free
  // (the choice, the CE# fall and T_CS), so the timer is shortened by that
  // much to start the next 70h exactly T_POLL cycles after the last one.
  // The T_CS so subtracted is kept for each die, and the poll's CE# gap is
  // at least that long, so a T_CS lowered between two polls cannot bring
  // the next 70h ahead of T_POLL. The phy takes the gap when CE# changes.
  logic [15:0] poll_lead;
  logic [15:0] poll_load;
  logic        poll_load_zero;

  assign poll_select_gap = ((action == ACT_POLL) && (poll_cs[action_die] > select_gap))
                         ? poll_cs[action_die] : select_gap;

  assign poll_lead = 16'(timing.t_cs) + 16'd2;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_gap     <= 8'd0;
      select_gap_zero <= 1'b1;
      poll_load      <= 16'd0;
      poll_load_zero <= 1'b1;
    end else begin
      select_gap     <= timing.t_cs;
      select_gap_zero <= (timing.t_cs == 8'd0);
      poll_load      <= (timing.t_poll > poll_lead) ? timing.t_poll - poll_lead : 16'd0;
      poll_load_zero <= (timing.t_poll <= poll_lead);
    end
  end

  // poll_due and timed_out are kept as flags beside their timers, set on
  // the edge at which the timer reaches zero, so that the wide zero
  // compares stay out of the action choice and status evaluation.
  // A poll timer loads at its die's confirm or poll command, both at a bus
  // cycle end, and counts while its flag is clear, so each die's timer and
  // flag run on their own gate with a registered enable.
  logic poll_command;

  assign poll_command = cycle_ready && (phase == SEQ_COMMAND) && (action == ACT_POLL);

  // The CE# change that goes with the strobe reads the acting die's kept
  // zero flag from a copy, loaded with the die at the choice and with the
  // flag at its confirm or poll command, so that the die index stays out
  // of cycle_ready.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      action_cs_zero <= 1'b1;
    end else if ((phase == SEQ_IDLE) && take && !park_now) begin
      action_cs_zero <= poll_cs_zero[take_die];
    end else if (confirm_now) begin
      action_cs_zero <= 1'b1;
    end else if (poll_command) begin
      action_cs_zero <= select_gap_zero;
    end
  end

  for (genvar d = 0; d < 4; d++) begin : g_timer
    localparam int unsigned DIE = d;

    logic poll_set;
    logic poll_open;
    logic poll_clk;
    logic wb_pending;

    assign poll_set = (confirm_now || poll_command) && (action_die == 2'(DIE));

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        poll_open <= 1'b1;
      end else begin
        poll_open <= !poll_due[d] || poll_set || wb_pending ||
                     (boundary_ahead && command_ahead &&
                      ((phase == SEQ_IDLE) || (action_die == 2'(DIE))));
      end
    end

    clk_gate u_gate_poll (
      .clk     (core_clk),
      .enable  (poll_open),
      .scan_en (scan_en),
      .gclk    (poll_clk)
    );

    always_ff @(posedge poll_clk or negedge rst_n) begin
      if (!rst_n) begin
        poll_timer[d] <= 16'd0;
        poll_due[d]   <= 1'b1;
        poll_cs[d]    <= 8'd0;
        poll_cs_zero[d] <= 1'b1;
        wb_pending    <= 1'b0;
      end else begin
        if (cycle_end) begin
          wb_pending <= 1'b0;
        end
        if (confirm_now && (action_die == 2'(DIE))) begin
          poll_timer[d] <= wb_load;
          poll_due[d]   <= 1'b0;
          poll_cs[d]    <= 8'd0;
          poll_cs_zero[d] <= 1'b1;
          wb_pending    <= 1'b1;
        end else if (wb_pending && cycle_end) begin
          poll_timer[d] <= wb_reload;
          poll_due[d]   <= wb_reload_due;
        end else if (poll_command && (action_die == 2'(DIE))) begin
          poll_timer[d] <= poll_load;
          poll_due[d]   <= poll_load_zero;
          poll_cs[d]    <= select_gap;
          poll_cs_zero[d] <= select_gap_zero;
        end else if (!poll_due[d]) begin
          poll_timer[d] <= poll_timer[d] - 16'd1;
          poll_due[d]   <= (poll_timer[d] == 16'd1);
        end
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        timeout_timer[d] <= 24'd0;
        timed_out[d]     <= 1'b1;
      end else begin
        if (confirm_stage2 && (confirm_die2 == 2'(DIE))) begin
          timeout_timer[d] <= timeout_load;
          timed_out[d]     <= timeout_zero;
        end else if (!timed_out[d]) begin
          timeout_timer[d] <= timeout_timer[d] - 24'd1;
          timed_out[d]     <= (timeout_timer[d] == 24'd1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status outputs
  // --------------------------------------------------------------------------

  logic all_dies_idle;

  always_comb begin
    all_dies_idle = 1'b1;
    for (int d = 0; d < 4; d++) begin
      if (die_state[d] != DIE_IDLE) begin
        all_dies_idle = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle          <= 1'b0;
      timeout_pulse <= 1'b0;
      quiesce_ack   <= 1'b0;
    end else begin
      idle          <= (phase == SEQ_IDLE) && all_dies_idle && (reset_due == 4'd0) &&
                       (queue_head_valid == 4'd0) && !cpl_valid && !page_ready_valid;
      timeout_pulse <= status_expired;
      quiesce_ack   <= (phase == SEQ_PARKED) && boundary && (pad_ce_n == 4'hF) && !cyc_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge core_clk) disable iff (!rst_n) !(program_claim && program_release))
    else $error("chan_sched: claim and release in one cycle");
  assert property (@(posedge core_clk) disable iff (!rst_n) !(read_take && out_take))
    else $error("chan_sched: read_take in consecutive cycles");
  assert property (@(posedge core_clk) disable iff (!rst_n) !(fill_done && page_ready_valid))
    else $error("chan_sched: page hand-off still pending at the next fill end");
  assert property (@(posedge core_clk) disable iff (!rst_n) !(ready_push && (ready_count == 3'd4)))
    else $error("chan_sched: ready order overflow");
  // an action after a read is chosen once that read has ended, so the
  // T_RHW that opens it is the one taken when its gap began
  assert property (@(posedge core_clk) disable iff (!rst_n)
    !((phase == SEQ_IDLE) && take && last_read && !boundary))
    else $error("chan_sched: action chosen before the read before it ended");
  assert property (@(posedge core_clk) disable iff (!rst_n)
    cycle_end == (boundary_ahead && !boundary))
    else $error("chan_sched: cycle_end apart from the phy's last strobe cycle");
  assert property (@(posedge core_clk) disable iff (!rst_n)
    action_cs_zero == poll_cs_zero[action_die])
    else $error("chan_sched: copy of the acting die's select gap flag differs");

endmodule

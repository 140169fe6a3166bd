// ----------------------------------------------------------------------------
// nand_die.sv : ONFI asynchronous SLC die with timing checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module nand_die (
  input  wire [2:0] die_id,
  inout  wire [7:0] dq,
  input  wire       cle,
  input  wire       ale,
  input  wire       we_n,
  input  wire       re_n,
  input  wire       ce_n,
  input  wire       wp_n
);

  import tb_pkg::*;

  int DIE;
  int CHANNEL;

  assign DIE = die_id;
  assign CHANNEL = die_id >> 2;

  typedef enum int {
    S_IDLE,
    S_CMD00,
    S_READ_ADDR,
    S_PROG_ADDR,
    S_PROG_DATA,
    S_ERASE_ADDR,
    S_STATUS,
    S_DATA_OUT
  } state_t;

  // --------------------------------------------------------------------------
  // Output driver
  // --------------------------------------------------------------------------

  logic       drive_on;
  logic [7:0] drive_value;

  assign dq = drive_on ? drive_value : 8'bz;

  int unsigned fall_seq;
  int unsigned ce_seq;

  // --------------------------------------------------------------------------
  // Die state
  // --------------------------------------------------------------------------

  state_t     state;
  int         address[$];
  int         row;
  page_t      page_register;
  bit         page_loaded;
  int         column;
  page_t      program_buffer;
  int         program_count;
  int         program_row;

  real        busy_until;
  bit         hung;
  int         running_op;
  int         running_row;
  bit         running_fail;
  bit         result_due;
  bit         status_fail;
  bit         need_ready_poll;
  bit         in_ready_order;

  real        t_ce_fall;
  real        t_we_rise;
  real        t_re_rise;
  real        t_cle_change;
  real        t_ale_change;
  real        t_cle_fall;
  real        t_ale_fall;
  real        t_dq_change;
  real        t_last_address;
  real        t_confirm;
  bit         we_rise_selected;
  bit         ce_toggled;

  initial begin
    drive_on = 0;
    drive_value = 8'h00;
    fall_seq = 0;
    ce_seq = 0;
    state = S_IDLE;
    row = 0;
    page_loaded = 0;
    column = 0;
    program_count = 0;
    program_row = 0;
    busy_until = 0.0;
    hung = 0;
    running_op = 0;
    running_row = 0;
    running_fail = 0;
    result_due = 0;
    status_fail = 0;
    need_ready_poll = 0;
    in_ready_order = 0;
    t_ce_fall = -1.0e6;
    t_we_rise = -1.0e6;
    t_re_rise = -1.0e6;
    t_cle_change = -1.0e6;
    t_ale_change = -1.0e6;
    t_cle_fall = -1.0e6;
    t_ale_fall = -1.0e6;
    t_dq_change = -1.0e6;
    t_last_address = -1.0e6;
    t_confirm = -1.0e6;
    we_rise_selected = 0;
    ce_toggled = 0;
    program_buffer = new[PAGE_BYTES];
    page_register = new[PAGE_BYTES];
  end

  function automatic bit judging();
    return checks_on && !chip_in_reset && !test_mode_on;
  endfunction

  function automatic void die_fail(string message);
    if (judging())
      fail($sformatf("die %0d: %s", DIE, message));
  endfunction

  function automatic bit is_busy();
    return hung || $realtime < busy_until;
  endfunction

  function automatic void start_busy(int op, int op_row, real busy_ns, bit will_fail);
    running_op = op;
    running_row = op_row;
    running_fail = will_fail;
    result_due = 1;
    need_ready_poll = 1;
    t_confirm = $realtime;
    die_confirm_time[DIE] = $realtime;
    if (die_hang_ops[DIE] > 0 && op != OP_RESET) begin
      die_hang_ops[DIE]--;
      hung = 1;
      note($sformatf("die %0d stalls on op %0d row %06h", DIE, op, op_row));
    end else if (op == OP_RESET && die_hang_resets[DIE]) begin
      hung = 1;
    end else begin
      busy_until = $realtime + busy_ns;
    end

    // A busy time past the time-out register counts as a stall.
    if (hung || busy_ns > reg_timeout[op] * core_period) begin
      die_hang_count[DIE]++;
      die_last_hang[DIE] = $realtime;
      die_stuck[DIE] = 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Control edges
  // --------------------------------------------------------------------------

  always @(negedge ce_n) begin
    t_ce_fall = $realtime;
  end

  always @(posedge ce_n) begin
    automatic int unsigned seq_at_rise = fall_seq;
    ce_toggled = 1;
    ce_seq++;
    if (we_rise_selected && $realtime - t_we_rise < T_CH - 0.001)
      die_fail($sformatf("tCH %0.2f ns", $realtime - t_we_rise));
    if (drive_on) begin
      fork
        begin
          #(T_RHOH);
          if (fall_seq == seq_at_rise && ce_n)
            drive_value = ~drive_value;
          #(T_RHZ - T_RHOH);
          if (fall_seq == seq_at_rise && ce_n)
            drive_on = 0;
        end
      join_none
    end
  end

  always @(cle) begin
    if (!ce_n && we_rise_selected && $realtime - t_we_rise < T_CLH - 0.001)
      die_fail($sformatf("tCLH %0.2f ns", $realtime - t_we_rise));
    t_cle_change = $realtime;
    if (!cle)
      t_cle_fall = $realtime;
  end

  always @(ale) begin
    if (!ce_n && we_rise_selected && $realtime - t_we_rise < T_ALH - 0.001)
      die_fail($sformatf("tALH %0.2f ns", $realtime - t_we_rise));
    t_ale_change = $realtime;
    if (!ale)
      t_ale_fall = $realtime;
  end

  always @(dq) begin
    if (!drive_on && !ce_n && we_rise_selected && $realtime - t_we_rise < T_DH - 0.001)
      die_fail($sformatf("tDH %0.2f ns", $realtime - t_we_rise));
    if (drive_on && dq !== drive_value)
      die_fail($sformatf("DQ reads %02h while the die drives %02h", dq, drive_value));
    t_dq_change = $realtime;
  end

  // --------------------------------------------------------------------------
  // Write cycles
  // --------------------------------------------------------------------------

  always @(negedge we_n) begin
    if (!ce_n) begin
      if (!re_n)
        die_fail("WE# falls with RE# low");
    end
  end

  // A T_CS written below the dies' figure, as the turnaround run does, is
  // judged against what the register asks for: the strobe's two low
  // cycles after T_CS.
  function automatic real select_floor();
    real asked;
    asked = (timing_at(REG_T_CS, t_ce_fall, 0) + 2) * core_period;
    return (asked < T_CS) ? asked : T_CS;
  endfunction

  always @(posedge we_n) begin
    if (!ce_n) begin
      automatic real now = $realtime;
      automatic logic [7:0] value = dq;
      if (now - t_ce_fall < select_floor() - 0.001)
        die_fail($sformatf("tCS %0.2f ns", now - t_ce_fall));
      if (now - t_dq_change < T_DS - 0.001)
        die_fail($sformatf("tDS %0.2f ns", now - t_dq_change));
      if (now - t_cle_change < T_CLS - 0.001)
        die_fail($sformatf("tCLS %0.2f ns", now - t_cle_change));
      if (now - t_ale_change < T_ALS - 0.001)
        die_fail($sformatf("tALS %0.2f ns", now - t_ale_change));
      if (cle && ale)
        die_fail("CLE and ALE both high");
      else if (cle)
        command_cycle(value);
      else if (ale)
        address_cycle(value);
      else
        data_cycle(value);
      t_we_rise = now;
      we_rise_selected = 1;
    end else begin
      we_rise_selected = 0;
    end
  end

  function automatic void command_cycle(logic [7:0] value);
    if (die_expect_reset[DIE] && value != 8'hFF)
      die_fail($sformatf("command %02h before the Reset that follows a bridge reset", value));
    if (value != 8'h70 && value != 8'hFF) begin
      if (is_busy())
        die_fail($sformatf("command %02h while busy", value));
      else if (need_ready_poll)
        die_fail($sformatf("command %02h before a poll saw the die ready", value));
    end

    case (value)
      8'h00: begin
        state = S_CMD00;
        address.delete();
        turn_check();
      end
      8'h30: begin
        if (state != S_READ_ADDR || address.size() != 5)
          die_fail("30h without a read address");
        row = address[2] | (address[3] << 8) | (address[4] << 16);
        page_register = die_read_page(DIE, row);
        page_loaded = 1;
        in_ready_order = 0;
        column = 0;
        state = S_IDLE;
        start_busy(OP_READ, row, die_read_ns[DIE], 0);
      end
      8'h80: begin
        state = S_PROG_ADDR;
        address.delete();
        program_count = 0;
        page_loaded = 0;
      end
      8'h10: begin
        automatic bit will_fail;
        if (state != S_PROG_DATA)
          die_fail("10h without program data");
        if (program_count != PAGE_BYTES)
          die_fail($sformatf("program of %0d bytes", program_count));
        will_fail = !wp_n || die_fail_programs[DIE] > 0;
        if (die_fail_programs[DIE] > 0)
          die_fail_programs[DIE]--;
        if (!will_fail)
          die_memory[page_key(DIE, program_row)] = program_buffer;
        state = S_IDLE;
        start_busy(OP_PROGRAM, program_row, will_fail ? 1000.0 : die_program_ns[DIE], will_fail);
      end
      8'h60: begin
        state = S_ERASE_ADDR;
        address.delete();
        page_loaded = 0;
      end
      8'hD0: begin
        automatic int erase_row;
        if (state != S_ERASE_ADDR || address.size() != 3)
          die_fail("D0h without an erase address");
        erase_row = address[0] | (address[1] << 8) | (address[2] << 16);
        if (wp_n)
          die_erase_block(DIE, erase_row);
        state = S_IDLE;
        start_busy(OP_ERASE, erase_row, wp_n ? die_erase_ns[DIE] : 1000.0, !wp_n);
      end
      8'h70: begin
        if ($realtime - 2.0 * core_period - t_confirm < T_WB - 0.001)
          die_fail($sformatf("tWB %0.2f ns", $realtime - 2.0 * core_period - t_confirm));
        state = S_STATUS;
      end
      8'hFF: begin
        if (hung)
          note($sformatf("die %0d reset while stalled", DIE));
        hung = 0;
        busy_until = 0.0;
        die_expect_reset[DIE] = 0;
        page_loaded = 0;
        in_ready_order = 0;
        status_fail = 0;
        state = S_IDLE;
        start_busy(OP_RESET, 0, die_reset_ns[DIE], 0);
      end
      default: begin
        die_fail($sformatf("unknown command %02h", value));
        state = S_IDLE;
      end
    endcase
  endfunction

  function automatic void address_cycle(logic [7:0] value);
    case (state)
      S_CMD00, S_READ_ADDR: begin
        state = S_READ_ADDR;
        address.push_back(value);
        if (address.size() > 5)
          die_fail("more than five read address cycles");
        if (address.size() <= 2 && value != 0)
          die_fail($sformatf("read column byte %02h", value));
      end
      S_PROG_ADDR: begin
        address.push_back(value);
        if (address.size() > 5)
          die_fail("more than five program address cycles");
        if (address.size() <= 2 && value != 0)
          die_fail($sformatf("program column byte %02h", value));
        if (address.size() == 5)
          program_row = address[2] | (address[3] << 8) | (address[4] << 16);
        t_last_address = $realtime;
      end
      S_ERASE_ADDR: begin
        address.push_back(value);
        if (address.size() > 3)
          die_fail("more than three erase address cycles");
      end
      default: die_fail($sformatf("address cycle %02h out of sequence", value));
    endcase
  endfunction

  function automatic void data_cycle(logic [7:0] value);
    if (state == S_PROG_ADDR && address.size() == 5) begin
      if ($realtime - t_last_address < T_ADL - 0.001)
        die_fail($sformatf("tADL %0.2f ns", $realtime - t_last_address));
      state = S_PROG_DATA;
    end
    if (state != S_PROG_DATA) begin
      die_fail($sformatf("data cycle %02h out of sequence", value));
      return;
    end
    if (program_count >= PAGE_BYTES) begin
      die_fail("program data past the page end");
      return;
    end
    program_buffer[program_count] = value;
    program_count++;
    program_bytes_in[CHANNEL]++;
    if (program_count == PAGE_BYTES)
      die_program_data(DIE, program_row, program_buffer);
  endfunction

  // After a status read that found this die ready with a page waiting, the
  // 00h that starts data-out must come by c + 5 (c is the retiming edge, 4
  // cycles after RE# falls), or when the T_RHW and T_CS gaps end, whichever
  // is later, when no other bus cycle came between.
  function automatic void turn_check();
    real fall;
    int  allowed;
    int  taken;
    int  rhw;
    int  select;
    if (turn_die[CHANNEL] != DIE)
      return;
    turn_die[CHANNEL] = -1;
    fall = $realtime - 2.0 * core_period;
    if (prev_strobe_fall[CHANNEL] != turn_fall[CHANNEL])
      return;
    rhw = timing_at(REG_T_RHW, turn_fall[CHANNEL] + 3.0 * core_period, 1);
    select = timing_at(REG_T_CS, t_ce_fall, 1);
    allowed = 9;
    if (3 + rhw > allowed)
      allowed = 3 + rhw;
    if (ce_toggled && cycles_between(turn_fall[CHANNEL], t_ce_fall) + select > allowed)
      allowed = cycles_between(turn_fall[CHANNEL], t_ce_fall) + select;
    taken = cycles_between(turn_fall[CHANNEL], fall);
    if (taken > allowed && judging())
      fail($sformatf("die %0d: data-out command %0d cycles after the status read, limit %0d",
                     DIE, taken, allowed));
  endfunction

  // --------------------------------------------------------------------------
  // Read cycles
  // --------------------------------------------------------------------------

  always @(negedge re_n) begin
    if (!ce_n)
      read_cycle();
  end

  always @(posedge re_n) begin
    if (!ce_n || drive_on) begin
      automatic int unsigned seq_at_rise = fall_seq;
      t_re_rise = $realtime;
      fork
        begin
          #(T_RHOH);
          if (fall_seq == seq_at_rise)
            drive_value = ~drive_value;
          #(T_RHZ - T_RHOH);
          if (fall_seq == seq_at_rise)
            drive_on = 0;
        end
      join_none
    end
  end

  task automatic read_cycle();
    real        now;
    real        valid_at;
    logic [7:0] value;
    bit         good;
    now = $realtime;
    good = 1;
    if (!we_n)
      die_fail("RE# falls with WE# low");
    if (we_rise_selected && now - t_we_rise < T_WHR - 0.001)
      die_fail($sformatf("tWHR %0.2f ns", now - t_we_rise));
    if (cle || now - t_cle_fall < T_CLR - 0.001)
      die_fail($sformatf("tCLR %0.2f ns", now - t_cle_fall));
    if (ale || now - t_ale_fall < T_AR - 0.001)
      die_fail($sformatf("tAR %0.2f ns", now - t_ale_fall));
    we_rise_selected = 0;

    if (state == S_CMD00 && address.size() == 0 && page_loaded)
      state = S_DATA_OUT;

    case (state)
      S_STATUS: begin
        value = {wp_n, !is_busy(), !is_busy(), 4'b0000, status_fail};
        if (!is_busy()) begin
          need_ready_poll = 0;
          die_stuck[DIE] = 0;
          if (result_due) begin
            result_due = 0;
            if (running_op != OP_READ) begin
              status_fail = running_fail;
              value[0] = running_fail;
              die_result(DIE, running_op, running_row, running_fail, now);
            end
          end
          if (page_loaded && column == 0) begin
            if (!in_ready_order) begin
              ready_order[CHANNEL].push_back(DIE);
              in_ready_order = 1;
            end
            if (pages_in_flight[CHANNEL] <= 1 && now - last_page_sent[CHANNEL] > 1000.0) begin
              turn_die[CHANNEL] = DIE;
              turn_fall[CHANNEL] = now;
              ce_toggled = 0;
            end
          end
        end
      end
      S_DATA_OUT: begin
        if (is_busy())
          die_fail("data-out while busy");
        if (column == 0) begin
          if (ready_order[CHANNEL].size() == 0 || ready_order[CHANNEL][0] != DIE)
            die_fail($sformatf("data-out starts before die %0d, which a poll found ready first",
                               ready_order[CHANNEL].size() > 0 ? ready_order[CHANNEL][0] : -1));
          foreach (ready_order[CHANNEL][i])
            if (ready_order[CHANNEL][i] == DIE) begin
              ready_order[CHANNEL].delete(i);
              break;
            end
          pages_in_flight[CHANNEL]++;
        end
        if (column >= PAGE_BYTES) begin
          die_fail("read past the page end");
          value = 8'h00;
          good = 0;
        end else begin
          value = page_register[column];
          column++;
          page_column[CHANNEL] = column < PAGE_BYTES ? column : 0;
          data_bytes_out[CHANNEL]++;
          if (column == PAGE_BYTES) begin
            die_page_served(DIE, row, page_register, now);
            pages_done[CHANNEL]++;
            page_loaded = 0;
            in_ready_order = 0;
          end
        end
      end
      default: begin
        die_fail($sformatf("RE# cycle in state %0d", state));
        value = 8'h00;
        good = 0;
      end
    endcase

    // Drive the byte only inside its data window, and its complement
    // elsewhere, so that a capture outside the window reads a wrong value.
    fall_seq++;
    valid_at = now + T_REA;
    if (t_ce_fall + T_CEA > valid_at)
      valid_at = t_ce_fall + T_CEA;
    valid_at += FLIGHT;
    fork
      begin
        automatic int unsigned my_seq = fall_seq;
        automatic logic [7:0] my_value = value;
        #(T_RLOH);
        // A die with CE# high never drives, so an RE# pulse that ends with
        // CE# high before tRLOH (a zero-time glitch at start-up) is dropped.
        if (fall_seq == my_seq && !ce_n) begin
          drive_on = 1;
          drive_value = ~my_value;
        end
        #(valid_at - now - T_RLOH);
        if (fall_seq == my_seq)
          drive_value = my_value;
      end
    join_none
  endtask

endmodule

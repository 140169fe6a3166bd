// ----------------------------------------------------------------------------
// tb_pkg.sv : testbench figures, host state and scoreboard
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package tb_pkg;

  // --------------------------------------------------------------------------
  // Die timing (ns)
  // --------------------------------------------------------------------------

  localparam real T_WP   = 10.0;
  localparam real T_WH   = 7.0;
  localparam real T_WC   = 20.0;
  localparam real T_DS   = 7.0;
  localparam real T_DH   = 5.0;
  localparam real T_CLS  = 10.0;
  localparam real T_ALS  = 10.0;
  localparam real T_CLH  = 5.0;
  localparam real T_ALH  = 5.0;
  localparam real T_CS   = 20.0;
  localparam real T_CH   = 5.0;
  localparam real T_RP   = 10.0;
  localparam real T_REH  = 7.0;
  localparam real T_RC   = 20.0;
  localparam real T_REA  = 16.0;
  localparam real T_RLOH = 5.0;
  localparam real T_RHOH = 15.0;
  localparam real T_RHZ  = 30.0;
  localparam real T_CEA  = 25.0;
  localparam real T_CLR  = 10.0;
  localparam real T_AR   = 10.0;
  localparam real T_WHR  = 80.0;
  localparam real T_RHW  = 100.0;
  localparam real T_ADL  = 70.0;
  localparam real T_WB   = 100.0;
  localparam real FLIGHT = 0.5;

  // --------------------------------------------------------------------------
  // Frame and register codes
  // --------------------------------------------------------------------------

  localparam int PAGE_BYTES = 2112;

  localparam int OP_READ    = 1;
  localparam int OP_PROGRAM = 2;
  localparam int OP_ERASE   = 3;
  localparam int OP_RESET   = 4;

  localparam int CODE_OK      = 8'h00;
  localparam int CODE_TAG     = 8'h01;
  localparam int CODE_DIE     = 8'h02;
  localparam int CODE_FULL    = 8'h03;
  localparam int CODE_CREDIT  = 8'h04;
  localparam int CODE_FAIL    = 8'h05;
  localparam int CODE_TIMEOUT = 8'h06;
  localparam int CODE_ABORTED = 8'h07;
  localparam int CODE_BAD     = 8'h08;

  localparam int REG_ID        = 8'h00;
  localparam int REG_CONTROL   = 8'h01;
  localparam int REG_STATUS    = 8'h02;
  localparam int REG_BIST_CTRL = 8'h03;
  localparam int REG_BIST_RES  = 8'h04;
  localparam int REG_T_CS      = 8'h08;
  localparam int REG_T_WHR     = 8'h09;
  localparam int REG_T_RHW     = 8'h0A;
  localparam int REG_T_ADL     = 8'h0B;
  localparam int REG_T_WB      = 8'h0C;
  localparam int REG_T_POLL    = 8'h0D;
  localparam int REG_T_READ    = 8'h0E;
  localparam int REG_T_PROGRAM = 8'h0F;
  localparam int REG_T_ERASE   = 8'h10;
  localparam int REG_T_RESET   = 8'h11;
  localparam int REG_CREDITS   = 8'h40;
  localparam int REG_TAGS      = 8'h41;
  localparam int REG_SLOTS     = 8'h42;
  localparam int REG_QUEUES    = 8'h43;
  localparam int REG_RECEIVED  = 8'h44;
  localparam int REG_SENT      = 8'h45;
  localparam int REG_ERRORS    = 8'h46;

  localparam int CTRL_CORE_RESET = 1;
  localparam int CTRL_LINK_RESET = 2;
  localparam int CTRL_WP_N       = 4;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  int  fail_count = 0;
  int  fail_kinds[string];
  bit  trace_frames = 0;
  int  note_level = 1;
  real core_period = 7.5;
  real core_offset = 3.75;
  bit  checks_on = 0;
  bit  chip_in_reset = 1;
  bit  core_in_reset = 0;
  bit  link_in_reset = 0;
  bit  test_mode_on = 0;
  int  queue_depth = 4;

  // Gap register writes since rst_n, each at its final SPI edge
  typedef struct {
    int  address;
    int  value;
    real at;
  } timing_write_t;

  timing_write_t timing_writes[$];
  real           spi_final_edge = -1.0e6;

  // Select gaps seen at the pins, kept while select_record is set
  typedef struct {
    int          channel;
    int          die;
    real         ce_fall;
    int          cycles;
    int          t_cs;
  } select_gap_t;

  bit          select_record = 0;
  select_gap_t select_gaps[$];

  // reset windows, for frames that a reset may cut short
  real reset_from[$];
  real reset_to[$];










  int unsigned rng_state = 32'h2545F491;



  // --------------------------------------------------------------------------
  // Page contents
  // --------------------------------------------------------------------------

  typedef byte unsigned page_t[];

  // Neighbouring bytes always differ, so that a capture one byte early or
  // late reads a wrong value.


  page_t die_memory[longint];
  bit    die_erased[longint];





  // --------------------------------------------------------------------------
  // Die behaviour, set by the tests
  // --------------------------------------------------------------------------

  real die_read_ns[8]    = '{5000.0, 5000.0, 5000.0, 5000.0, 5000.0, 5000.0, 5000.0, 5000.0};
  real die_program_ns[8] = '{10000.0, 10000.0, 10000.0, 10000.0, 10000.0, 10000.0, 10000.0, 10000.0};
  real die_erase_ns[8]   = '{10000.0, 10000.0, 10000.0, 10000.0, 10000.0, 10000.0, 10000.0, 10000.0};
  real die_reset_ns[8]   = '{3000.0, 3000.0, 3000.0, 3000.0, 3000.0, 3000.0, 3000.0, 3000.0};
  int  die_hang_ops[8]   = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit  die_hang_resets[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int  die_fail_programs[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int  die_hang_count[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  real die_last_hang[8]  = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  bit  die_expect_reset[8] = '{1, 1, 1, 1, 1, 1, 1, 1};
  real die_confirm_time[8] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  bit  die_stuck[8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // Time-out registers as last written, in core cycles
  int  reg_timeout[5] = '{0, 133334, 1333334, 13333334, 1333334};

  // --------------------------------------------------------------------------
  // Channel activity, written by the die models
  // --------------------------------------------------------------------------

  longint data_bytes_out[2] = '{0, 0};
  int     pages_done[2] = '{0, 0};
  int     pages_in_flight[2] = '{0, 0};
  real    last_page_sent[2] = '{0.0, 0.0};
  int     ready_order[2][$];
  int     bus_cycles[2] = '{0, 0};
  real    last_strobe_fall[2] = '{-1.0e6, -1.0e6};
  real    prev_strobe_fall[2] = '{-1.0e6, -1.0e6};
  int     program_bytes_in[2] = '{0, 0};
  int     page_column[2] = '{0, 0};

  // pages read out of each die
  int     die_pages[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  real    die_page_time[8][$];

  // Bus cycles after a status read and gaps between polls of one die, as
  // seen at the pins (cycles from the previous bus cycle's strobe fall)
  typedef struct {
    int          channel;
    int          die;
    logic [7:0]  status;
    logic [7:0]  command;
    int          cycles;
    real         status_fall;
  } turn_sample_t;

  typedef struct {
    int          channel;
    int          die;
    int          cycles;
    real         poll_fall;
  } poll_gap_t;

  turn_sample_t turn_samples[$];
  poll_gap_t    poll_gaps[$];

  // status read that found a die ready with a page waiting
  int     turn_die[2]   = '{-1, -1};
  real    turn_fall[2]  = '{0.0, 0.0};
  int     turn_cycle[2] = '{0, 0};

  typedef struct {
    int     op;
    int     row;
    bit     failed;
    real    event_time;
    bit     used;
  } result_t;

  typedef struct {
    int     row;
    page_t  data;
    real    event_time;
    bit     used;
  } served_t;

  result_t die_results[8][$];
  served_t die_served[8][$];

  // --------------------------------------------------------------------------
  // Host commands
  // --------------------------------------------------------------------------

  typedef struct {
    int     id;
    int     tag;
    int     op;
    int     die;
    int     row;
    int     expect_code;     // reject code predicted at sending, else -1
    bit     maybe_full;      // queue-full outcome left open
    bit     maybe_tag;       // tag-in-use outcome left open
    bit     behind_stuck;    // queued while its die was past a time-out
    bit     credited;        // a program that spent a credit
    bit     cut;             // cut off by a link reset while being sent
    bit     data_in;         // program data seen complete at the die
    bit     done;
    real    sent_start;
    real    header_end;
    real    sent_end;
    int     seed;
    page_t  payload;
  } command_t;

  command_t commands[int];
  int       next_id = 0;
  int       tag_owner[32];
  int       tag_cursor = 31;
  int       rejects[$];           // ids of commands expected to be rejected
  int       host_credits = 6;
  int       credits_received = 0;
  int       frames_received = 0;
  int       read_frames = 0;
  int       completions = 0;
  int       core_reset_frames = 0;
  int       full_completions = 0;
  int       credit_rejections = 0;
  int       short_frames = 0;
  int       done_tags[$];
  int       error_completions = 0;
  int       error_completions_due = 0;
  bit       counters_valid = 0;
  bit       count_check = 0;
  int       link_reset_frames = 0;
  real      last_frame_end = 0.0;
  real      order_floor = 0.0;
  bit       expect_core_frame = 0;
  int       programs_after_release = 0;
  int       link_frame_due = 0;
  int       frame_types[$];






  // Programs whose credit cannot have come back yet. A time-out flush frees
  // every slot of a die at once, ahead of the completions.

  // --------------------------------------------------------------------------
  // Events seen at the dies
  // --------------------------------------------------------------------------



  // A whole program page has reached die; match it with the oldest open program.

  // --------------------------------------------------------------------------
  // Transmit frames
  // --------------------------------------------------------------------------


  // Frames must leave in the order of their events. A status or data event
  // is placed at the RE# fall that read it, a rejection at the header end.

  // --------------------------------------------------------------------------
  // Host link and SPI state
  // --------------------------------------------------------------------------

  typedef struct {
    byte unsigned bytes[];
    int           id;
    int           header;
    int           not_before;
    int           late;
  } out_frame_t;

  out_frame_t send_queue[$];
  int         host_edges = 0;
  bit         host_sending = 0;
  int         host_send_id = -1;
  int         host_frames_sent = 0;
  int         host_rx_edge = 0;
  bit         prompt_next = 0;

  typedef struct {
    logic [55:0] bits;
    int          stop_after;
    int          hold_at;
    int          ticket;
  } spi_request_t;

  spi_request_t spi_requests[$];
  logic [55:0]  spi_results[int];
  int           spi_tickets = 0;
  int           spi_done = 0;
  bit           spi_waiting = 0;
  bit           spi_go = 0;
  real          spi_rise_at = 0.0;

  // ==========================================================================
  // Scoreboard and host procedures
  // ==========================================================================

  // Static class methods, which Verilator keeps out of line, so that the
  // many call sites stay small.
  class bench;

    static function string now_ns();
      return $sformatf("%0.2f ns", $realtime);
    endfunction

    // A kind of failure is printed three times and then only counted; the
    // kind is the message without its numbers.
    static function void fail(string message);
      string kind = "";
      for (int i = 0; i < message.len(); i++)
        if (!(message[i] inside {["0":"9"], "."}))
          kind = {kind, string'(message[i])};
      fail_count++;
      if (!fail_kinds.exists(kind))
        fail_kinds[kind] = 0;
      fail_kinds[kind]++;
      if (fail_kinds[kind] <= 3)
        $display("BENCH FAIL at %s: %s", now_ns(), message);
      if (fail_kinds[kind] == 3)
        $display("BENCH FAIL: further failures of this kind are only counted");
      if (fail_kinds.num() >= 40) begin
        $display("BENCH FAIL: too many kinds of failure, stopping");
        $finish;
      end
    endfunction

    static function void note(string message);
      if (note_level > 0)
        $display("[%12.2f ns] %s", $realtime, message);
    endfunction

    static function bit on_core_edge(real t);
      real phase;
      phase = (t - core_offset) / core_period;
      return ((phase - $floor(phase + 0.5)) * core_period) < 0.002
          && ((phase - $floor(phase + 0.5)) * core_period) > -0.002;
    endfunction

    static function int cycles_between(real from_t, real to_t);
      return int'((to_t - from_t) / core_period);
    endfunction

    static function void reset_window_open();
      reset_from.push_back($realtime);
      reset_to.push_back(1.0e12);
    endfunction

    static function void reset_window_close();
      if (reset_to.size() > 0)
        reset_to[reset_to.size() - 1] = $realtime + 1000.0;
    endfunction

    static function bit reset_overlaps(real from_t, real to_t);
      foreach (reset_from[i])
        if (reset_from[i] <= to_t + 200.0 && reset_to[i] >= from_t)
          return 1;
      return 0;
    endfunction

    static function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    static function byte unsigned pattern_byte(int die, int row, int index);
      return byte'(index * 37 + (index >> 8) * 3 + row * 11 + die * 101 + 7);
    endfunction

    static function page_t payload_page(int seed);
      page_t page;
      page = new[PAGE_BYTES];
      for (int i = 0; i < PAGE_BYTES; i++)
        page[i] = byte'(i * 53 + (i >> 8) * 5 + seed * 29 + 90);
      return page;
    endfunction

    static function longint page_key(int die, int row);
      return (longint'(die) << 32) | longint'(row);
    endfunction

    static function longint block_key(int die, int row);
      return (longint'(die) << 32) | longint'(row >> 6);
    endfunction

    static function page_t die_read_page(int die, int row);
      page_t page;
      if (die_memory.exists(page_key(die, row)))
        return die_memory[page_key(die, row)];
      page = new[PAGE_BYTES];
      for (int i = 0; i < PAGE_BYTES; i++)
        page[i] = die_erased.exists(block_key(die, row)) ? 8'hFF : pattern_byte(die, row, i);
      return page;
    endfunction

    static function void die_erase_block(int die, int row);
      longint keys[$];
      foreach (die_memory[key])
        if ((key >> 32) == die && ((key & 32'hFFFFFFFF) >> 6) == (row >> 6))
          keys.push_back(key);
      foreach (keys[i])
        die_memory.delete(keys[i]);
      die_erased[block_key(die, row)] = 1;
    endfunction

    static function void host_clear();
      foreach (tag_owner[t])
        tag_owner[t] = -1;
      rejects.delete();
      commands.delete();
      host_credits = 6;
      order_floor = 0.0;
      foreach (pages_in_flight[c])
        pages_in_flight[c] = 0;
      foreach (ready_order[c])
        ready_order[c].delete();
      foreach (die_results[d])
        die_results[d].delete();
      foreach (die_served[d])
        die_served[d].delete();
    endfunction

    static function int free_tag(int low, int high);
      for (int t = low; t <= high; t++)
        if (tag_owner[t] < 0)
          return t;
      return -1;
    endfunction

    // Tags are handed out in turn, so that reads spread over the table.
    static function int next_tag(int low, int high);
      for (int n = 1; n <= 32; n++) begin
        int t = (tag_cursor + n) % 32;
        if (t >= low && t <= high && tag_owner[t] < 0) begin
          tag_cursor = t;
          return t;
        end
      end
      return -1;
    endfunction

    static function int die_outstanding(int die);
      int count = 0;
      foreach (commands[id])
        if (!commands[id].done && commands[id].die == die && commands[id].expect_code < 0)
          count++;
      return count;
    endfunction

    static function int open_commands();
      int count = 0;
      foreach (commands[id])
        if (!commands[id].done)
          count++;
      return count;
    endfunction

    static function int programs_holding_credit();
      int count = 0;
      foreach (commands[id])
        if (!commands[id].done && commands[id].op == OP_PROGRAM && commands[id].credited
            && commands[id].expect_code < 0 && !commands[id].maybe_full
            && !commands[id].cut && !commands[id].data_in && !die_stuck[commands[id].die])
          count++;
      return count;
    endfunction

    static function void die_result(int die, int op, int row, bit failed, real event_time);
      result_t r;
      r.op = op;
      r.row = row;
      r.failed = failed;
      r.event_time = event_time;
      r.used = 0;
      die_results[die].push_back(r);
    endfunction

    static function void die_page_served(int die, int row, page_t data, real event_time);
      served_t s;
      die_pages[die]++;
      die_page_time[die].push_back(event_time);
      s.row = row;
      s.data = data;
      s.event_time = event_time;
      s.used = 0;
      die_served[die].push_back(s);
    endfunction

    static function void die_program_data(int die, int row, page_t data);
      int found = -1;
      int ids[$];
      foreach (commands[id])
        ids.push_back(id);
      ids.sort();
      foreach (ids[i]) begin
        command_t c = commands[ids[i]];
        if (c.op == OP_PROGRAM && c.die == die && c.row == row && !c.data_in && !c.done
            && c.expect_code < 0) begin
          found = ids[i];
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("die %0d received a program of row %06h that no open command asked for", die, row));
        return;
      end
      commands[found].data_in = 1;
      for (int i = 0; i < PAGE_BYTES; i++)
        if (data[i] != commands[found].payload[i]) begin
          fail($sformatf("die %0d row %06h tag %0d: program byte %0d is %02h, host sent %02h",
                         die, row, commands[found].tag, i, data[i], commands[found].payload[i]));
          break;
        end
    endfunction

    static function void take_credits(int credits, string what);
      int holding;
      if (credits > 6)
        fail($sformatf("%s returns %0d credits", what, credits));
      host_credits += credits;
      credits_received += credits;
      holding = programs_holding_credit();
      if (host_credits + holding > 6)
        fail($sformatf("%s brings the host to %0d credits with %0d programs still holding slots",
                       what, host_credits, holding));
    endfunction

    static function void check_order(real earliest, real latest, string what);
      if (latest < order_floor)
        fail($sformatf("%s leaves after a frame whose event came later (%0.1f ns before %0.1f ns)",
                       what, latest, order_floor));
      if (earliest > order_floor)
        order_floor = earliest;
    endfunction

    static function void check_die_order(int id, string what);
      foreach (commands[other])
        if (other < id && !commands[other].done && commands[other].die == commands[id].die
            && commands[other].expect_code < 0 && !commands[other].maybe_full
            && !commands[other].cut)
          fail($sformatf("%s completes before tag %0d, queued earlier on die %0d",
                         what, commands[other].tag, commands[id].die));
    endfunction

    static function void finish_command(int id);
      commands[id].done = 1;
      if (tag_owner[commands[id].tag] == id)
        tag_owner[commands[id].tag] = -1;
    endfunction

    static function void read_frame(byte unsigned frame[$], real t_end);
      int tag;
      int id;
      int die;
      int pick = -1;
      tag = frame[1];
      if (tag > 31) begin
        fail($sformatf("read data frame with tag byte %02h", frame[1]));
        return;
      end
      id = tag_owner[tag];
      if (id < 0 || commands[id].op != OP_READ) begin
        fail($sformatf("read data frame for tag %0d, which has no open page read", tag));
        return;
      end
      die = commands[id].die;
      foreach (die_served[die][i])
        if (!die_served[die][i].used && die_served[die][i].row == commands[id].row) begin
          pick = i;
          break;
        end
      if (pick < 0) begin
        fail($sformatf("read data frame for tag %0d (die %0d row %06h) before the die sent that page",
                       tag, die, commands[id].row));
        return;
      end
      die_served[die][pick].used = 1;
      for (int i = 0; i < PAGE_BYTES; i++)
        if (frame[2 + i] != die_served[die][pick].data[i]) begin
          fail($sformatf("read data tag %0d die %0d row %06h: byte %0d is %02h, die sent %02h",
                         tag, die, commands[id].row, i, frame[2 + i], die_served[die][pick].data[i]));
          break;
        end
      check_die_order(id, $sformatf("read tag %0d", tag));
      check_order(die_served[die][pick].event_time, die_served[die][pick].event_time + 40.0,
                  $sformatf("read data tag %0d", tag));
      finish_command(id);
      done_tags.push_back(tag);
      read_frames++;
      if (pages_in_flight[die / 4] > 0)
        pages_in_flight[die / 4]--;
      last_page_sent[die / 4] = t_end;
    endfunction

    static function int find_result(int id, bit failed);
      command_t c = commands[id];
      foreach (die_results[c.die][i]) begin
        result_t r = die_results[c.die][i];
        if (!r.used && r.op == c.op && (c.op == OP_RESET || r.row == c.row)
            && r.event_time > c.header_end && r.failed == failed)
          return i;
      end
      return -1;
    endfunction

    static function void completion_frame(byte unsigned frame[$]);
      int tag;
      int code;
      int id = -1;
      tag = frame[1];
      code = frame[2];
      completions++;
      done_tags.push_back(tag);
      if (code == CODE_FULL)
        full_completions++;
      if (code == CODE_CREDIT)
        credit_rejections++;
      if (code != CODE_OK)
        error_completions++;

      // predicted rejections first
      foreach (rejects[i])
        if (commands[rejects[i]].tag == tag && commands[rejects[i]].expect_code == code) begin
          id = rejects[i];
          rejects.delete(i);
          break;
        end
      if (id >= 0) begin
        check_order(commands[id].header_end, commands[id].header_end + 400.0,
                    $sformatf("rejection of tag %0d", tag));
        commands[id].done = 1;
        take_credits(frame[3], $sformatf("completion tag %0d code %02h", tag, code));
        return;
      end

      // A repeat whose tag freed before its header decision was accepted.
      if (tag <= 31 && tag_owner[tag] < 0)
        foreach (rejects[i])
          if (commands[rejects[i]].tag == tag && commands[rejects[i]].maybe_tag) begin
            commands[rejects[i]].expect_code = -1;
            tag_owner[tag] = rejects[i];
            rejects.delete(i);
            break;
          end
      if (tag > 31 || tag_owner[tag] < 0) begin
        fail($sformatf("completion for tag %0d code %02h, which the host has not open", tag, code));
        take_credits(frame[3], "stray completion");
        return;
      end
      id = tag_owner[tag];

      case (code)
        CODE_OK, CODE_FAIL: begin
          int pick;
          if (commands[id].op == OP_READ) begin
            fail($sformatf("completion code %02h for page read tag %0d", code, tag));
          end else begin
            pick = find_result(id, code == CODE_FAIL);
            if (pick < 0) begin
              fail($sformatf("completion tag %0d code %02h, but die %0d gave no such final status",
                             tag, code, commands[id].die));
            end else begin
              die_results[commands[id].die][pick].used = 1;
              check_order(die_results[commands[id].die][pick].event_time,
                          die_results[commands[id].die][pick].event_time + 40.0,
                          $sformatf("completion tag %0d", tag));
            end
          end
          check_die_order(id, $sformatf("completion tag %0d", tag));
        end
        CODE_TIMEOUT: begin
          if (!commands[id].behind_stuck && die_last_hang[commands[id].die] < commands[id].sent_start)
            fail($sformatf("time-out for tag %0d on die %0d, which did not stall after it was sent",
                           tag, commands[id].die));
        end
        CODE_ABORTED: begin
          if (!commands[id].cut || commands[id].op != OP_PROGRAM)
            fail($sformatf("aborted by reset for tag %0d, which no link reset cut off", tag));
        end
        CODE_FULL: begin
          if (!commands[id].maybe_full)
            fail($sformatf("die queue full for tag %0d (die %0d)", tag, commands[id].die));
        end
        default: begin
          fail($sformatf("completion tag %0d code %02h for an accepted %0d command", tag, code, commands[id].op));
        end
      endcase
      finish_command(id);
      take_credits(frame[3], $sformatf("completion tag %0d code %02h", tag, code));
    endfunction

    static function void frame_received(byte unsigned frame[$], real t_start, real t_end);
      int need;
      if (frame.size() == 0)
        return;
      if (trace_frames)
        $display("[%12.2f ns] frame %02h length %0d bytes %02h %02h %02h", t_end, frame[0], frame.size(),
                 frame.size() > 1 ? frame[1] : 0, frame.size() > 2 ? frame[2] : 0,
                 frame.size() > 3 ? frame[3] : 0);
      frames_received++;
      last_frame_end = t_end;
      case (frame[0])
        8'h81: need = 2 + PAGE_BYTES;
        8'h82: need = 4;
        8'h83, 8'h84, 8'h85: need = 2;
        default: need = -1;
      endcase
      if (need < 0) begin
        fail($sformatf("transmit frame of unknown type %02h, %0d bytes", frame[0], frame.size()));
        return;
      end
      if (frame.size() < need) begin
        if (!reset_overlaps(t_start, t_end))
          fail($sformatf("transmit frame type %02h cut to %0d bytes with no reset", frame[0], frame.size()));
        else
          note($sformatf("host drops short frame type %02h (%0d bytes)", frame[0], frame.size()));
        if (frame[0] == 8'h81)
          short_frames++;
        return;
      end
      if (frame.size() > need) begin
        fail($sformatf("transmit frame type %02h is %0d bytes long", frame[0], frame.size()));
        return;
      end

      frame_types.push_back(frame[0]);

      if (expect_core_frame && frame[0] != 8'h84) begin
        fail($sformatf("first frame after the core reset is type %02h", frame[0]));
        expect_core_frame = 0;
      end

      case (frame[0])
        8'h81: read_frame(frame, t_end);
        8'h82: completion_frame(frame);
        8'h83: begin
          if (frame[1] == 0)
            fail("credit frame with no credits");
          take_credits(frame[1], "credit frame");
        end
        8'h84: begin
          core_reset_frames++;
          if (frame[1] != 8'h06)
            fail($sformatf("core reset frame carries %0d credits", frame[1]));
          if (!expect_core_frame)
            fail("core reset frame without a core reset");
          expect_core_frame = 0;
          if (reset_from.size() > 0) begin
            real since = reset_from[reset_from.size() - 1];
            foreach (commands[id])
              if (!commands[id].done && commands[id].sent_start < since) begin
                commands[id].done = 1;
                if (tag_owner[commands[id].tag] == id)
                  tag_owner[commands[id].tag] = -1;
              end
            for (int i = rejects.size() - 1; i >= 0; i--)
              if (commands[rejects[i]].sent_start < since)
                rejects.delete(i);
          end
          // A program still waiting in the host keeps the credit it took.
          host_credits = 6 - programs_after_release;
          foreach (send_queue[i])
            if (commands.exists(send_queue[i].id) && commands[send_queue[i].id].op == OP_PROGRAM
                && commands[send_queue[i].id].credited)
              host_credits--;
          note($sformatf("core reset frame, host restarts at %0d credits", host_credits));
        end
        8'h85: begin
          link_reset_frames++;
          if (link_frame_due == 0)
            fail("link reset frame without a link reset");
          else
            link_frame_due--;
          take_credits(frame[1], "link reset frame");
        end
      endcase
    endfunction

    // --------------------------------------------------------------------------
    // Host commands
    // --------------------------------------------------------------------------

    static function int new_command(int tag, int op, int die, int row);
      command_t c;
      c.id = next_id++;
      c.tag = tag;
      c.op = op;
      c.die = die;
      c.row = row;
      c.expect_code = -1;
      c.maybe_full = 0;
      c.maybe_tag = 0;
      c.behind_stuck = 0;
      c.credited = 0;
      c.cut = 0;
      c.data_in = 0;
      c.done = 0;
      c.sent_start = 1.0e12;
      c.header_end = 1.0e12;
      c.sent_end = 1.0e12;
      c.seed = 0;
      commands[c.id] = c;
      return c.id;
    endfunction

    // The code the bridge must give at the header, in the order of the
    // completion code table, or -1 when the command must be accepted.
    static function void predict(int id);
      command_t c = commands[id];
      if (c.tag > 31 || c.op < OP_READ || c.op > OP_RESET)
        c.expect_code = CODE_BAD;
      else if (tag_owner[c.tag] >= 0)
        c.expect_code = CODE_TAG;
      else if (c.die > 7)
        c.expect_code = CODE_DIE;
      else if (c.op == OP_PROGRAM && host_credits == 0)
        c.expect_code = CODE_CREDIT;
      else if (die_outstanding(c.die) >= queue_depth)
        c.maybe_full = 1;
      if (c.op == OP_PROGRAM && host_credits > 0) begin
        c.credited = 1;
        host_credits--;
      end
      if (c.die >= 0 && c.die < 8)
        c.behind_stuck = die_stuck[c.die];
      if (c.expect_code >= 0)
        rejects.push_back(id);
      else
        tag_owner[c.tag] = id;
      commands[id] = c;
    endfunction

    // A prompt frame may start at the edge after the one that took the last
    // byte of the frame it answers.
    static function void enqueue(byte unsigned bytes[], int id, int header, int late);
      out_frame_t f;
      f.bytes = bytes;
      f.id = id;
      f.header = header;
      f.not_before = late > 0 ? 0 : prompt_next ? host_rx_edge + 1 : host_edges + 2;
      f.late = late;
      prompt_next = 0;
      send_queue.push_back(f);
    endfunction

    static function int send_read(int tag, int die, int row);
      byte unsigned bytes[];
      int id = new_command(tag, OP_READ, die, row);
      predict(id);
      bytes = new[6];
      bytes[0] = 8'h01;
      bytes[1] = byte'(tag);
      bytes[2] = byte'(die);
      bytes[3] = byte'(row);
      bytes[4] = byte'(row >> 8);
      bytes[5] = byte'(row >> 16);
      enqueue(bytes, id, 6, 0);
      return id;
    endfunction

    static function int send_program(int tag, int die, int row, int seed, int late, int length);
      byte unsigned bytes[];
      int id = new_command(tag, OP_PROGRAM, die, row);
      commands[id].seed = seed;
      commands[id].payload = payload_page(seed);
      if (length != 2118) begin
        if (tag_owner[tag] >= 0 || die > 7 || host_credits == 0)
          fail("bench: a wrong-length program frame needs a free tag, a good die and a credit");
        commands[id].expect_code = CODE_BAD;
        commands[id].credited = 1;
        host_credits--;
        rejects.push_back(id);
      end else begin
        predict(id);
      end
      bytes = new[length];
      bytes[0] = 8'h02;
      bytes[1] = byte'(tag);
      bytes[2] = byte'(die);
      bytes[3] = byte'(row);
      bytes[4] = byte'(row >> 8);
      bytes[5] = byte'(row >> 16);
      for (int i = 6; i < length; i++)
        bytes[i] = i - 6 < PAGE_BYTES ? commands[id].payload[i - 6] : 8'h5A;
      enqueue(bytes, id, 6, late);
      return id;
    endfunction

    static function int send_erase(int tag, int die, int row);
      byte unsigned bytes[];
      int id = new_command(tag, OP_ERASE, die, row);
      predict(id);
      bytes = new[6];
      bytes[0] = 8'h03;
      bytes[1] = byte'(tag);
      bytes[2] = byte'(die);
      bytes[3] = byte'(row);
      bytes[4] = byte'(row >> 8);
      bytes[5] = byte'(row >> 16);
      enqueue(bytes, id, 6, 0);
      return id;
    endfunction

    static function int send_die_reset(int tag, int die);
      byte unsigned bytes[];
      int id = new_command(tag, OP_RESET, die, 0);
      predict(id);
      bytes = new[3];
      bytes[0] = 8'h04;
      bytes[1] = byte'(tag);
      bytes[2] = byte'(die);
      enqueue(bytes, id, 3, 0);
      return id;
    endfunction

    // A frame that the bridge must reject as bad; tag_code is the tag that
    // the completion carries.
    static function int send_bad(byte unsigned bytes[], int tag_code, int header);
      int id = new_command(tag_code, 0, 0, 0);
      commands[id].expect_code = CODE_BAD;
      rejects.push_back(id);
      enqueue(bytes, id, header, 0);
      return id;
    endfunction

    // Mark the frame in flight when a link reset lands on it.
    static function void link_reset_hits();
      if (host_sending && commands.exists(host_send_id))
        commands[host_send_id].cut = 1;
    endfunction

    // Frames the bridge dropped without a trace are sent again after the
    // link reset frame, under their own tags.
    static function void resend_cut();
      int ids[$];
      foreach (commands[id])
        if (commands[id].cut && !commands[id].done)
          ids.push_back(id);
      foreach (ids[i]) begin
        command_t c = commands[ids[i]];
        commands[ids[i]].done = 1;
        if (tag_owner[c.tag] == ids[i])
          tag_owner[c.tag] = -1;
        if (c.credited)
          host_credits++;
        note($sformatf("host sends tag %0d again after the link reset", c.tag));
        case (c.op)
          OP_READ:    void'(send_read(c.tag, c.die, c.row));
          OP_PROGRAM: void'(send_program(c.tag, c.die, c.row, c.seed, 0, 2118));
          OP_ERASE:   void'(send_erase(c.tag, c.die, c.row));
          OP_RESET:   void'(send_die_reset(c.tag, c.die));
          default:    ;
        endcase
      end
    endfunction

    static function bit host_idle();
      return !host_sending && send_queue.size() == 0;
    endfunction

    // --------------------------------------------------------------------------
    // SPI accesses, carried out by the spi_master module
    // --------------------------------------------------------------------------

    static task spi_transfer(logic [55:0] bits_out, int stop_after, int hold_at,
                             output logic [55:0] bits_in);
      spi_request_t r;
      r.bits = bits_out;
      r.stop_after = stop_after;
      r.hold_at = hold_at;
      r.ticket = ++spi_tickets;
      spi_requests.push_back(r);
      while (spi_done < r.ticket)
        #(50.0);
      bits_in = spi_results[r.ticket];
      spi_results.delete(r.ticket);
    endtask

    // --------------------------------------------------------------------------
    // Gap registers over time
    // --------------------------------------------------------------------------

    static function void timing_reset();
      timing_write_t write;
      int            values[5] = '{8, 24, 24, 40, 32};
      timing_writes.delete();
      foreach (values[i]) begin
        write.address = REG_T_CS + i;
        write.value = values[i];
        write.at = -1.0e9;
        timing_writes.push_back(write);
      end
    endfunction

    static function void timing_written(int address, int value, real at);
      timing_write_t write;
      if (address < REG_T_CS || address > REG_T_WB)
        return;
      write.address = address;
      write.value = value & 8'hFF;
      write.at = at;
      timing_writes.push_back(write);
    endfunction

    // The gap register as it stood when a gap began at t. A write crosses
    // into core_clk some cycles after its final SPI edge, and no figure is
    // given for that, so within 200 ns of the edge either value is taken:
    // the lower one as a floor, the higher one as a ceiling.
    static function int timing_at(int address, real t, bit ceiling);
      int settled;
      int result;
      settled = 0;
      foreach (timing_writes[i])
        if (timing_writes[i].address == address && timing_writes[i].at <= t - 200.0)
          settled = timing_writes[i].value;
      result = settled;
      foreach (timing_writes[i])
        if (timing_writes[i].address == address && timing_writes[i].at > t - 200.0 && timing_writes[i].at <= t)
          result = (ceiling ? timing_writes[i].value > result : timing_writes[i].value < result)
                 ? timing_writes[i].value : result;
      return result;
    endfunction

    static task spi_write(int address, logic [31:0] data);
      logic [55:0] unused;
      spi_transfer({8'h02, 8'(address), data, 8'h00}, 48, -1, unused);
      if (address >= REG_T_READ && address <= REG_T_RESET)
        reg_timeout[address - REG_T_READ + 1] = data;
    endtask

    static task spi_read(int address, output logic [31:0] data);
      logic [55:0] bits_in;
      spi_transfer({8'h03, 8'(address), 8'h00, 32'h0}, 56, -1, bits_in);
      data = bits_in[31:0];
      if (checks_on && bits_in[55:32] != 0)
        fail($sformatf("spi_miso high in the first 24 bits of a read of %02h", address));
    endtask

    // A frame cut short by spi_cs_n after `bits` rising edges
    static task spi_cut(logic [7:0] command, int address, logic [31:0] data, int bits);
      logic [55:0] unused;
      spi_transfer({command, 8'(address), data, 8'h00}, bits, -1, unused);
    endtask

    // A write whose 48th rising edge waits for spi_go, to place a reset
    static task spi_write_held(int address, logic [31:0] data);
      logic [55:0] unused;
      spi_transfer({8'h02, 8'(address), data, 8'h00}, 48, 47, unused);
    endtask

    static task spi_expect(int address, logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] got;
      spi_read(address, got);
      if ((got & mask) != (value & mask))
        fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h",
                       what, address, got, value, mask));
    endtask

    // --------------------------------------------------------------------------
    // Waits
    // --------------------------------------------------------------------------

    static task wait_idle(real limit_ns, string what);
      real deadline;
      deadline = $realtime + limit_ns;
      while ((open_commands() > 0 || !host_idle()) && $realtime < deadline)
        #(500.0);
      if (open_commands() > 0 || !host_idle()) begin
        foreach (commands[id])
          if (!commands[id].done)
            fail($sformatf("%s: tag %0d (op %0d die %0d row %06h, sent at %0.1f ns) never completed",
                           what, commands[id].tag, commands[id].op, commands[id].die,
                           commands[id].row, commands[id].sent_start));
      end
      #(2000.0);
    endtask

    // The core's registers must show it idle, with the credits as the host holds them.
    static task check_quiet(string what);
      spi_expect(REG_CREDITS, 32'h77, host_credits, {what, ", credits"});
      spi_expect(REG_TAGS, 32'hFFFFFFFF, 0, {what, ", busy tags"});
      spi_expect(REG_SLOTS, 32'h3FFFFFFF, 0, {what, ", slot states"});
      if (host_credits != 6)
        fail($sformatf("%s: host holds %0d credits", what, host_credits));
      if (counters_valid && count_check) begin
        count_check = 0;
        spi_expect(REG_QUEUES, 32'hFFFFFF, 0, {what, ", queue counts"});
        spi_expect(REG_ERRORS, 32'hFFFF, error_completions, {what, ", error count"});
        spi_expect(REG_SENT, 32'hFFFFFFFF, frames_received, {what, ", frames sent"});
        spi_expect(REG_RECEIVED, 32'hFFFFFFFF, host_frames_sent, {what, ", frames received"});
      end
    endtask

    static task wait_pages(int channel, int count, real limit_ns);
      real deadline;
      deadline = $realtime + limit_ns;
      while (pages_done[channel] < count && $realtime < deadline)
        #(200.0);
      if (pages_done[channel] < count)
        fail($sformatf("channel %0d moved %0d pages, expected %0d", channel, pages_done[channel], count));
    endtask

    static task wait_tag(int tag, real limit_ns);
      real deadline;
      deadline = $realtime + limit_ns;
      while (tag_owner[tag] >= 0 && $realtime < deadline)
        #(100.0);
      if (tag_owner[tag] >= 0)
        fail($sformatf("tag %0d still open after %0.0f ns", tag, limit_ns));
    endtask

  endclass

  // --------------------------------------------------------------------------
  // Short names for the modules
  // --------------------------------------------------------------------------

  function automatic void fail(string message);
    bench::fail(message);
  endfunction

  function automatic void note(string message);
    bench::note(message);
  endfunction

  function automatic bit on_core_edge(real t);
    return bench::on_core_edge(t);
  endfunction

  function automatic int cycles_between(real from_t, real to_t);
    return bench::cycles_between(from_t, to_t);
  endfunction

  function automatic void timing_reset();
    bench::timing_reset();
  endfunction

  function automatic void timing_written(int address, int value, real at);
    bench::timing_written(address, value, at);
  endfunction

  function automatic int timing_at(int address, real t, bit ceiling);
    return bench::timing_at(address, t, ceiling);
  endfunction

  function automatic void reset_window_open();
    bench::reset_window_open();
  endfunction

  function automatic void reset_window_close();
    bench::reset_window_close();
  endfunction

  function automatic int unsigned rand32();
    return bench::rand32();
  endfunction

  function automatic longint page_key(int die, int row);
    return bench::page_key(die, row);
  endfunction

  function automatic page_t die_read_page(int die, int row);
    return bench::die_read_page(die, row);
  endfunction

  function automatic void die_erase_block(int die, int row);
    bench::die_erase_block(die, row);
  endfunction

  function automatic void die_result(int die, int op, int row, bit failed, real event_time);
    bench::die_result(die, op, row, failed, event_time);
  endfunction

  function automatic void die_page_served(int die, int row, page_t data, real event_time);
    bench::die_page_served(die, row, data, event_time);
  endfunction

  function automatic void die_program_data(int die, int row, page_t data);
    bench::die_program_data(die, row, data);
  endfunction

  function automatic void frame_received(byte unsigned frame[$], real t_start, real t_end);
    bench::frame_received(frame, t_start, t_end);
  endfunction

  function automatic void host_clear();
    bench::host_clear();
  endfunction

  function automatic int free_tag(int low, int high);
    return bench::free_tag(low, high);
  endfunction

  function automatic int next_tag(int low, int high);
    return bench::next_tag(low, high);
  endfunction

  function automatic int die_outstanding(int die);
    return bench::die_outstanding(die);
  endfunction

  function automatic int open_commands();
    return bench::open_commands();
  endfunction

  function automatic int send_read(int tag, int die, int row);
    return bench::send_read(tag, die, row);
  endfunction

  function automatic int send_program(int tag, int die, int row, int seed, int late = 0,
                                      int length = 2118);
    return bench::send_program(tag, die, row, seed, late, length);
  endfunction

  function automatic int send_erase(int tag, int die, int row);
    return bench::send_erase(tag, die, row);
  endfunction

  function automatic int send_die_reset(int tag, int die);
    return bench::send_die_reset(tag, die);
  endfunction

  function automatic int send_bad(byte unsigned bytes[], int tag_code, int header);
    return bench::send_bad(bytes, tag_code, header);
  endfunction

  function automatic void link_reset_hits();
    bench::link_reset_hits();
  endfunction

  function automatic void resend_cut();
    bench::resend_cut();
  endfunction

  function automatic bit host_idle();
    return bench::host_idle();
  endfunction

  task automatic spi_write(int address, logic [31:0] data);
    bench::spi_write(address, data);
  endtask

  task automatic spi_read(int address, output logic [31:0] data);
    bench::spi_read(address, data);
  endtask

  task automatic spi_cut_write(int address, logic [31:0] data, int bits);
    bench::spi_cut(8'h02, address, data, bits);
  endtask

  task automatic spi_cut_read(int address, int bits);
    bench::spi_cut(8'h03, address, 32'h0, bits);
  endtask

  task automatic spi_write_held(int address, logic [31:0] data);
    bench::spi_write_held(address, data);
  endtask

  task automatic spi_expect(int address, logic [31:0] mask, logic [31:0] value, string what);
    bench::spi_expect(address, mask, value, what);
  endtask

  task automatic wait_idle(real limit_ns, string what);
    bench::wait_idle(limit_ns, what);
  endtask

  task automatic check_quiet(string what);
    bench::check_quiet(what);
  endtask

  task automatic wait_pages(int channel, int count, real limit_ns);
    bench::wait_pages(channel, count, limit_ns);
  endtask

  task automatic wait_tag(int tag, real limit_ns);
    bench::wait_tag(tag, limit_ns);
  endtask

endpackage

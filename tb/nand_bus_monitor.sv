// ----------------------------------------------------------------------------
// nand_bus_monitor.sv : bus-cycle phase assertions on one channel
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module nand_bus_monitor (
  input wire       channel,
  input wire [3:0] ce_n,
  input wire       cle,
  input wire       ale,
  input wire       we_n,
  input wire       re_n,
  input wire [7:0] dq
);

  import tb_pkg::*;

  int CHANNEL;

  assign CHANNEL = channel;

  real last_fall;
  real last_rise;
  bit  write_cycle;

  bit trace;

  initial begin
    trace = $test$plusargs("trace_bus");
    last_fall = -1.0e6;
    last_rise = -1.0e6;
    write_cycle = 0;
  end

  function automatic bit judging();
    return checks_on && !chip_in_reset && !test_mode_on;
  endfunction

  function automatic void bus_fail(string message);
    fail($sformatf("channel %s: %s", CHANNEL == 0 ? "A" : "B", message));
  endfunction

  function automatic bit inside_cycle(real now);
    return now - last_fall > 0.01 && now - last_fall < 3.0 * core_period - 0.01;
  endfunction

  function automatic int selected_count();
    int count = 0;
    for (int i = 0; i < 4; i++)
      if (!ce_n[i])
        count++;
    return count;
  endfunction

  function automatic int selected_die();
    for (int i = 0; i < 4; i++)
      if (!ce_n[i])
        return 4 * CHANNEL + i;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Gap registers
  // --------------------------------------------------------------------------

  // A gap is judged against its register as it stood when the gap began,
  // at the end of the bus cycle before it, and a later write must not
  // change it. T_WB runs from the end of a confirm cycle to the first poll
  // of that die.
  real gap_start;
  bit  gap_after_address;
  bit  address_cycle;
  real confirm_end[4];

  initial begin
    gap_start = -1.0e6;
    gap_after_address = 0;
    address_cycle = 0;
    foreach (confirm_end[i])
      confirm_end[i] = -1.0e6;
  end

  function automatic void gap_check(string name, int address, real began, real now);
    int floor;
    if (!judging())
      return;
    floor = timing_at(address, began, 0);
    if (now - began < floor * core_period - 0.01)
      bus_fail($sformatf("%s gap of %0d cycles, %s was %0d when it began", name,
                         cycles_between(began, now + 0.01), name, floor));
  endfunction

  // --------------------------------------------------------------------------
  // Polls and status turnaround
  // --------------------------------------------------------------------------

  // Kind of the previous bus cycle: 0 other, 1 Read Status command, 2 status
  localparam int CYCLE_OTHER   = 0;
  localparam int CYCLE_POLL    = 1;
  localparam int CYCLE_STATUS  = 2;

  int         last_kind;
  real        status_fall;
  logic [7:0] status_byte;
  int         status_die;
  real        poll_fall[4];
  bit         poll_busy[4];

  initial begin
    last_kind = CYCLE_OTHER;
    status_fall = -1.0e6;
    status_byte = 8'h00;
    status_die = -1;
    foreach (poll_fall[i]) begin
      poll_fall[i] = -1.0e6;
      poll_busy[i] = 0;
    end
  end

  // The status byte is valid from tREA after the RE# fall until tRHOH after
  // its rise, so it is taken 20 ns after the fall.
  task automatic status_cycle();
    automatic int  die = selected_die();
    automatic real fall = $realtime;
    status_fall = fall;
    status_die = die;
    status_byte = 8'hxx;
    last_kind = CYCLE_STATUS;
    fork
      begin
        #(20.0);
        if (status_fall == fall) begin
          status_byte = dq;
          if (die >= 0)
            poll_busy[die % 4] = !dq[6];
        end
      end
    join_none
  endtask

  task automatic command_cycle(logic [7:0] value);
    automatic int die = selected_die();
    if (die >= 0 && value == 8'h70 && confirm_end[die % 4] > 0.0) begin
      gap_check("T_WB", REG_T_WB, confirm_end[die % 4], last_fall);
      confirm_end[die % 4] = -1.0e6;
    end
    if (die >= 0 && value inside {8'h30, 8'h10, 8'hD0, 8'hFF})
      confirm_end[die % 4] = last_fall + 3.0 * core_period;
    if (last_kind == CYCLE_STATUS) begin
      turn_sample_t sample;
      sample.channel = CHANNEL;
      sample.die = status_die;
      sample.status = status_byte;
      sample.command = value;
      sample.cycles = cycles_between(status_fall, last_fall);
      sample.status_fall = status_fall;
      turn_samples.push_back(sample);
    end
    if (value == 8'h70 && die >= 0) begin
      if (poll_busy[die % 4] && poll_fall[die % 4] > 0.0) begin
        poll_gap_t gap;
        gap.channel = CHANNEL;
        gap.die = die;
        gap.cycles = cycles_between(poll_fall[die % 4], last_fall);
        gap.poll_fall = last_fall;
        poll_gaps.push_back(gap);
      end
      poll_fall[die % 4] = last_fall;
      poll_busy[die % 4] = 0;
      last_kind = CYCLE_POLL;
    end else begin
      last_kind = CYCLE_OTHER;
    end
  endtask

  // --------------------------------------------------------------------------
  // Select gap
  // --------------------------------------------------------------------------

  // A strobe comes at least T_CS cycles after the CE# fall before it, with
  // T_CS as it was when CE# fell. A later write must not shorten that gap.
  logic [3:0] ce_before;
  real        ce_fall;
  bit         ce_fresh;

  initial begin
    ce_before = 4'hF;
    ce_fall = -1.0e6;
    ce_fresh = 0;
  end

  task automatic select_check(real now);
    select_gap_t sample;
    int          floor;
    ce_fresh = 0;
    floor = timing_at(REG_T_CS, ce_fall, 0);
    sample.channel = CHANNEL;
    sample.die = selected_die();
    sample.ce_fall = ce_fall;
    sample.cycles = int'((now - ce_fall) / core_period + 0.001);
    sample.t_cs = floor;
    if (select_record)
      select_gaps.push_back(sample);
    if (judging() && now - ce_fall < floor * core_period - 0.01)
      bus_fail($sformatf("strobe %0d cycles after CE# fell with T_CS %0d", sample.cycles, floor));
  endtask

  task automatic strobe_fall(bit is_write);
    real now = $realtime;
    // A CE# fall in the same time step can reach this block first.
    if ((ce_before & ~ce_n) != 4'h0) begin
      ce_fall = now;
      ce_fresh = 1;
      ce_before = ce_n;
    end
    if (ce_fresh)
      select_check(now);
    if (judging()) begin
      if (!on_core_edge(now))
        bus_fail($sformatf("%s falls off a core clock edge", is_write ? "WE#" : "RE#"));
      if (!we_n && !re_n)
        bus_fail("WE# and RE# low together");
      if (now - last_fall < 3.0 * core_period - 0.01)
        bus_fail($sformatf("bus cycle starts %0.2f ns after the previous one", now - last_fall));
      if (now - last_rise < core_period - 0.01)
        bus_fail($sformatf("strobe high for %0.2f ns", now - last_rise));
      if (selected_count() != 1)
        bus_fail($sformatf("strobe with CE# = %04b", ce_n));
    end
    gap_start = last_fall + 3.0 * core_period;
    gap_after_address = write_cycle && address_cycle;
    if (is_write && !write_cycle)
      gap_check("T_RHW", REG_T_RHW, gap_start, now);
    if (!is_write && write_cycle)
      gap_check("T_WHR", REG_T_WHR, gap_start, now);
    prev_strobe_fall[CHANNEL] = last_strobe_fall[CHANNEL];
    last_strobe_fall[CHANNEL] = now;
    bus_cycles[CHANNEL]++;
    last_fall = now;
    write_cycle = is_write;
    if (!is_write) begin
      if (last_kind == CYCLE_POLL)
        status_cycle();
      else
        last_kind = CYCLE_OTHER;
    end
  endtask

  task automatic strobe_rise(bit is_write);
    real now = $realtime;
    real low = now - last_fall;
    if (judging() && (low < 2.0 * core_period - 0.002 || low > 2.0 * core_period + 0.002))
      bus_fail($sformatf("%s low for %0.2f ns", is_write ? "WE#" : "RE#", low));
    last_rise = now;
    address_cycle = is_write && ale && !cle;
    if (is_write && !ale && !cle && gap_after_address)
      gap_check("T_ADL", REG_T_ADL, gap_start, last_fall);
    if (is_write && cle && !ale)
      command_cycle(dq);
    else if (is_write)
      last_kind = CYCLE_OTHER;
    if (trace)
      $display("[%12.2f ns] bus %0d %s CE# %04b CLE %b ALE %b DQ %02h", last_fall, CHANNEL,
               is_write ? "WE#" : "RE#", ce_n, cle, ale, dq);
  endtask

  always @(negedge we_n) strobe_fall(1);
  always @(negedge re_n) strobe_fall(0);
  always @(posedge we_n) strobe_rise(1);
  always @(posedge re_n) strobe_rise(0);

  // --------------------------------------------------------------------------
  // Boundary rule for the other outputs
  // --------------------------------------------------------------------------

  task automatic other_change(string name);
    real now = $realtime;
    if (!judging())
      return;
    if (!on_core_edge(now))
      bus_fail($sformatf("%s changes off a core clock edge", name));
    else if (inside_cycle(now))
      bus_fail($sformatf("%s changes %0.2f ns into a bus cycle", name, now - last_fall));
  endtask

  always @(ce_n) begin
    other_change("CE#");
    if ((ce_before & ~ce_n) != 4'h0) begin
      ce_fall = $realtime;
      ce_fresh = 1;
    end
    ce_before = ce_n;
    if (trace)
      $display("[%12.2f ns] bus %0d CE# %04b", $realtime, CHANNEL, ce_n);
  end
  always @(cle)  other_change("CLE");
  always @(ale)  other_change("ALE");

  // Only the bridge drives DQ during a write cycle.
  always @(dq) begin
    if (judging() && write_cycle && inside_cycle($realtime))
      bus_fail($sformatf("DQ changes %0.2f ns into a write cycle", $realtime - last_fall));
  end

  // --------------------------------------------------------------------------
  // Pins forced in test_mode
  // --------------------------------------------------------------------------

  always @(ce_n or we_n or re_n) begin
    if (checks_on && test_mode_on && (ce_n != 4'hF || !we_n || !re_n))
      bus_fail($sformatf("test_mode with CE# %04b WE# %b RE# %b", ce_n, we_n, re_n));
  end

endmodule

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
  real last_re_rise;
  bit  write_cycle;

  bit trace;

  initial begin
    trace = $test$plusargs("trace_bus");
    last_fall = -1.0e6;
    last_rise = -1.0e6;
    last_re_rise = -1.0e6;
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

  // --------------------------------------------------------------------------
  // Strobe phases
  // --------------------------------------------------------------------------

  task automatic strobe_fall(bit is_write);
    real now = $realtime;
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
      if (is_write && now - last_re_rise < T_RHW - 0.001)
        bus_fail($sformatf("tRHW %0.2f ns", now - last_re_rise));
    end
    prev_strobe_fall[CHANNEL] = last_strobe_fall[CHANNEL];
    last_strobe_fall[CHANNEL] = now;
    bus_cycles[CHANNEL]++;
    last_fall = now;
    write_cycle = is_write;
  endtask

  task automatic strobe_rise(bit is_write);
    real now = $realtime;
    real low = now - last_fall;
    if (judging() && (low < 2.0 * core_period - 0.002 || low > 2.0 * core_period + 0.002))
      bus_fail($sformatf("%s low for %0.2f ns", is_write ? "WE#" : "RE#", low));
    last_rise = now;
    if (!is_write)
      last_re_rise = now;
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

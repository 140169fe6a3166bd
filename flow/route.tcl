# ----------------------------------------------------------------------------
# route.tcl : global route, repair and antenna diodes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

proc timing_summary {file} {
  set channel [open $file w]
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts $channel [format "%-8s %-5s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" \
      func $scene \
      [expr {1e9 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e9 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
  close $channel
  puts [exec cat $file]
}

# Boxes over capacity in a congestion report of the global router, which
# writes the report only where overflow remains.
proc overflow_count {file} {
  set count 0
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match *bbox* $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# ============================================================================
# Global route
# ============================================================================

set congestion_report $report_dir/6_congestion.rpt
file delete -force $congestion_report
load_stage 5_cts
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set ::clock_tree_built 1

# Session-only exceptions. The host outputs leave, as in the tree stage,
# because their forwarded clock mixes both corners in one session. A
# session that holds both corners also takes the fast corner's hold split
# of the read loop, 1 ns below the slow corner's own, so the DQ capture
# registers read a hold miss at slow that sign-off, one corner at a time,
# does not see (trial t2: -0.484 ns here, +0.516 ns with the slow split)
# and that repair cannot mend without the read data's setup. Their hold
# leaves this session, and at the fast corner it kept over 1.3 ns.
# OpenSTA reads the line of an exception from the calling command's text,
# which must parse as a list, so the port sets are held in variables.
proc route_constraints {} {
  read_constraints
  set_propagated_clock [all_clocks]
  flow_slew_limit
  set host_outputs [get_ports {htx_data* htx_valid hrx_ready}]
  set read_data    [get_ports {cha_dq* chb_dq*}]
  set_false_path -to $host_outputs
  set_false_path -hold -from $read_data
}
route_constraints

# Reserves on Metal2 and Metal3 as in the judging route of placement.
# Thirty rip-up passes clear the last track or two a tile at the corridor
# mouths. Metal4 and Metal5 keep no reserve: the clock nets may use only
# those two layers, and with 15% held back on both, the router sent clock
# nets that cross the bank column round by the die's north edge, up to
# 2.9 times their span (clknet_7_71, 1,097 um apart, 3,132 um of route).
# Once estimated, such a leaf driver took 1.08 ns, and the worst setup
# path at the end of run R24's global route (-0.580 ns) was launched
# 1.2 ns late behind one. On run R24's tree database, a plain route
# without the reserve cut the clock nets routed at over 1.5 times their
# span (of those over 200 um) from 79 to 44, and the rise of the
# registers' clock latency over the tree stage's estimate at the 99th
# percentile from 1.11 to 0.42 ns, with no overflow either way.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

global_route -allow_congestion -verbose -congestion_iterations 30 \
  -congestion_report_file $congestion_report
estimate_parasitics -global_routing
timing_summary $report_dir/6_groute_before_repair.txt
set scan_enable_report [open $report_dir/6_scan_enable.txt w]
puts $scan_enable_report [scan_enable_line "before repair" $flow_max_transition]

# Repair on global-route parasitics. The incremental routes keep the
# congestion allowance, without which they ran for over 30 minutes on
# overflow that the first route had left. Wires are not cut by length:
# an 800 um cut added 2,325 buffers, left 1,241 overflow boxes and 55
# Metal5 shorts after the detailed route (run R23). The scan_en tree is
# repaired with the rest here, after the tree stage has moved the clock
# gates whose enables hang on it.
repair_design_with_scan_enable 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5

# The detailed route needs 0.05 ns of core_clk setup in hand at slow.
# Repair to a 0.05 ns margin left 0.027 ns after the incremental routes
# (run R22), so it aims at 0.15 ns.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -verbose
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.08 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

# The diodes and the detours of the last reroute load some nets again,
# and one round took the setup slack from -0.36 to -1.23 ns. The
# incremental route rewrites the first route's report, and only where
# overflow remains, so the report goes before the last one.
estimate_parasitics -global_routing
repair_design_with_scan_enable 10
repair_timing -setup -setup_margin 0.15 -verbose
remove_rebuffer_chains
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5

# Last design repair
# The setup repair, the chain cuts and the reroute after them change nets
# that the repair_design above had judged, and no later stage repairs
# before the ECO. Run R22's global route left three SRAM A_BIST_ADDR pins
# over the fast corner's 0.38 ns limit (up to 0.444 ns). The margins are
# 20% here, because the bank port nets on Metal5 beside the straps still
# extract up to 1.24 times their estimate: three of them reached 0.30 to
# 0.32 pF against 0.3 pF in run R22's finished database.
estimate_parasitics -global_routing
repair_design_with_scan_enable 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5

# Last timing repair
# The chain cuts, the last design repair and their reroutes can undo part
# of the setup and hold repair above, most on long nets into clock gate
# enables. Setup and hold are repaired once more on the rerouted wires,
# with no design repair after them.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.15 -verbose
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.08 -verbose
global_route -start_incremental
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_iterations 5

# Gate repair
# The detailed route starts only with 0.05 ns of core_clk setup in hand
# at slow, in func and in bist. On run R35 and a clean run at its commit
# the reroute above left the enable of cgate_46 at -0.004 ns after the
# repair, and one more timing repair and reroute brought it to +0.05 ns.
# They are repeated while the gate's figure is under 0.07 ns and still
# grows, three times at most.
set gate_setup -1e30
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set setup_now [tcl::mathfunc::min {*}[core_setup_modes route_constraints]]
  puts [format "Gate repair %d: core_clk setup %.3f ns at slow" $round $setup_now]
  if {$setup_now >= 0.07 || $setup_now <= $gate_setup + 0.001} {
    break
  }
  set gate_setup $setup_now
  repair_timing -setup -setup_margin 0.15 -verbose
  remove_rebuffer_chains
  repair_timing -hold -hold_margin 0.08 -verbose
  global_route -start_incremental
  detailed_placement
  file delete -force $congestion_report
  global_route -end_incremental -allow_congestion -congestion_iterations 5
}
check_antennas -report_file $report_dir/6_antennas.rpt
connect_supplies

estimate_parasitics -global_routing
timing_summary $report_dir/6_groute_func.txt
puts $scan_enable_report [scan_enable_line "after repair" $flow_max_transition]
close $scan_enable_report
puts [exec cat $report_dir/6_scan_enable.txt]
set overflow [overflow_count $congestion_report]
puts "Global-route overflow boxes: $overflow"
save_stage 6_groute

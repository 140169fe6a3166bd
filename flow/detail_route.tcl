# ----------------------------------------------------------------------------
# detail_route.tcl : detailed route and antenna repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] macro_nets.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Detailed route
# ============================================================================

load_stage 6_groute
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_false_path -to   [get_ports {htx_data* htx_valid hrx_ready}]

# Detailed routing starts only on a clean global route with timing close
# to met, because each pass costs most of an hour at this size. The
# estimates carry sign-off's corner scaling of the capacitance, and the
# ECO stage repairs the last tenths of a nanosecond on extracted wires, so
# the bars are 8% of the period for setup and 0.15 ns for hold (run R17's
# global route read -0.101 ns at the fast corner, which the ECO's hold
# repair covers with a delay cell or two).
set overflow 0
if {[file exists $report_dir/6_congestion.rpt]} {
  set channel [open $report_dir/6_congestion.rpt]
  set overflow [regexp -all {bbox} [read $channel]]
  close $channel
}
# The stage's last incremental route left two boxes one track over on
# run R18, after 1,057 repair buffers. The signal nets named in those
# boxes are released (a pin taken off and put back marks a net for the
# incremental router) and routed again with 30 congestion iterations,
# which cleared both. A fresh route of the whole chip left the same
# overflow and took setup from -0.52 to -1.61 ns.
if {$overflow > 0} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.40
  set_global_routing_layer_adjustment Metal4 0.0
  set_global_routing_layer_adjustment Metal5 0.0
  set block [ord::get_db_block]
  set channel [open $report_dir/6_congestion.rpt]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend names [string range $source 4 end]
        }
      }
    }
  }
  close $channel

  global_route -start_incremental
  set released 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
    incr released
  }
  set congestion_report $report_dir/7_congestion.rpt
  file delete -force $congestion_report
  global_route -end_incremental -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $congestion_report
  set overflow 0
  if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set overflow [regexp -all {bbox} [read $channel]]
    close $channel
  }
  puts "Overflow nets rerouted: $released, overflow now $overflow"

  # The rerouted nets come back longer, some across the bank column by
  # the die's edge. On run R25 one such net, a buf_2 driving 0.739 pF
  # with a 2.26 ns edge, made the gate's worst setup path (-0.647 ns) after
  # the route stage's last design repair had passed it. Slew and
  # capacitance are therefore repaired once more on the rerouted
  # estimates, with the route stage's last margins, and the repair is
  # routed like the stage's own, overflow counted again.
  flow_slew_limit
  estimate_parasitics -global_routing
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }

  # The SRAM pins' nets are left to the ECO. On run R30 this repair
  # changed the net of bank 6's A_BIST_ADDR[0], and the incremental route
  # then stopped on it (GRT-0183, heap underflow in the maze router).
  set held [macro_signal_nets]
  set_dont_touch $held
  repair_design_with_scan_enable 20
  unset_dont_touch $held
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      lappend added [list $inst {*}[$inst getLocation]]
    }
  }
  global_route -start_incremental
  detailed_placement

  # A repair buffer put over a macro is legalised far from its net. On
  # run R30 one moved 302 um beside bank 6, and the incremental route then
  # stopped on the SRAM pin's net (GRT-0183, heap underflow), so such
  # buffers are taken out again and their nets left to the ECO.
  set strayed {}
  foreach entry $added {
    lassign $entry inst x0 y0
    lassign [$inst getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) > 100 * [$block getDbUnitsPerMicron]} {
      lappend strayed [$inst getName]
    }
  }
  puts "Repair buffers moved over 100 um by legalisation: [llength $strayed] ([join $strayed { }])"
  if {[llength $strayed] > 0} {
    remove_buffers {*}$strayed
  }
  file delete -force $congestion_report
  global_route -end_incremental -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $congestion_report
  set overflow 0
  if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set overflow [regexp -all {bbox} [read $channel]]
    close $channel
  }
  puts "Design repaired after the reroute, overflow now $overflow"
}

# Hold is judged at the fast corner. A session that holds both corners
# takes the fast corner's early bound of the read loop, so the slow
# corner's DQ hold reads about 1 ns short of its own (constraints
# document, section 3.4), and sign-off times each corner on its own.
#
# Setup on core_clk must have 0.05 ns in hand at the slow corner in func
# and in bist, which differs from func only in A_BIST_EN. The tag match
# and the completion gate enables lost up to 0.3 ns between the global
# route and the finished chip on run R21.
#
# A run may start the route below the bar only by setting
# DROUTE_SETUP_BAR, which its record must then give.
set core_setup_bar [expr {[info exists ::env(DROUTE_SETUP_BAR)] ? $::env(DROUTE_SETUP_BAR) : 0.05}]
estimate_parasitics -global_routing
set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold_wns  [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
lassign [core_setup_modes {
  read_constraints
  set_propagated_clock [all_clocks]
  set_false_path -to [get_ports {htx_data* htx_valid hrx_ready}]
}] core_func core_bist
puts [format "Before detailed route: overflow %d, setup %.3f ns, core_clk setup %.3f ns (func) %.3f ns (bist) against %.3f ns, hold %.3f ns" \
  $overflow $setup_wns $core_func $core_bist $core_setup_bar $hold_wns]

# The scan_en tree is held to the flow's own 1.0 ns edge, to which the
# route stage repairs it with a 20% margin. That is 40% of the library's
# 2.507 ns at slow, which sign-off applies, and on run R28 the tree's
# extracted edges read up to 1.16 times their global-route estimate
# (cgate_121/SCE, 2.339 to 2.715 ns). Its limits here are those of the
# SDC and the libraries.
set scan_enable [scan_enable_slew $flow_max_transition]
puts [format "Before detailed route: scan_en tree %d pins, worst slew %.3f ns at %s, %d pins over %.2f ns, %d over their limit" \
  [dict get $scan_enable pins] [dict get $scan_enable worst] [dict get $scan_enable worst_pin] \
  [dict get $scan_enable over_bar] $flow_max_transition [dict get $scan_enable over_limit]]
if {[dict get $scan_enable over_bar] > 0} {
  error "scan_en tree is not repaired for detailed routing"
}
if {$overflow > 0 || $core_func < $core_setup_bar || $core_bist < $core_setup_bar
    || $setup_wns < -0.6 || $hold_wns < -0.15} {
  error "global route is not ready for detailed routing"
}

# CI runs the gate alone on the global route
if {[info exists ::env(DROUTE_GATE_ONLY)]} {
  puts "Global route ready for detailed routing"
  exit
}

detailed_route \
  -output_drc $report_dir/7_route_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1

# Antenna repair after routing costs another detailed route each round.
# It inserts diodes only, and yet rewrites the detailed wires of nets
# that it visits (seen in the ECO, run R19), so every wire that it changed
# is cleared and routed again from a fresh global route.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  set wires [wire_lengths]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion -diode_only
  set names [changed_wires $wires]
  if {$names ne {}} {
    global_route -start_incremental
    puts "Antenna repair changed the wires of [clear_wires $names] nets, cleared"
    global_route -end_incremental -allow_congestion -congestion_iterations 5
  }
  detailed_route \
    -output_drc $report_dir/7_route_drc.rpt \
    -droute_end_iter 40 \
    -verbose 1
}
check_antennas -report_file $report_dir/7_antennas.rpt
connect_supplies

# A route that ends with violations is kept for inspection under its own
# name, so that make does not take it for a finished stage.
set violations [drt::detailed_route_num_drvs]
puts "Detailed-route violations: $violations"
if {$violations > 0} {
  save_stage 7_route_failed
  error "detailed route ends with $violations violations"
}
save_stage 7_route

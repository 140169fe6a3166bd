# ----------------------------------------------------------------------------
# port_trim.tcl : clock buffers ahead of early port registers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set report_dir $build_dir/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set round      trim

proc round_file {number name} {
  global report_dir
  return $report_dir/9_trim_$name
}

# ============================================================================
# Trims
# ============================================================================

# Register clock pin, buffer master and number of buffers in series. The
# clock balance corrects only core_clk, and on run R35 sign-off read the
# hrx_clk port registers' spread at 0.538 ns at slow against 0.5 ns, with
# htx_valid's register 0.537 ns ahead of their mean. Two sg13g2_buf_2 add
# about 0.24 ns there on placement estimates. Wire estimates and the
# incremental route do not go together in one session, so the arrival is
# reported before the buffers and without wires, and sign-off measures
# the result. htx_valid's register keeps
# 0.245 ns of hold at fast into its scan input, which the trim shortens by
# its fast-corner delay.
set trims {
  {u_core.u_host_tx.htx_valid$_DFF_PN0_/CLK sg13g2_buf_2 2}
}

# ============================================================================
# Session
# ============================================================================

load_stage final
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
read_constraints
set_propagated_clock [all_clocks]

routing_layers
remove_fillers
set wires_start [wire_lengths]
set pins_before [net_pins]
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental

set channel [open [round_file $round changes.tsv] w]
puts $channel "pin\tmaster\tcount\tbefore_ns"
set added 0
foreach trim $trims {
  lassign $trim name master count
  set escaped_name [string map {[ \\[ ] \\]} $name]
  set pin [get_pins $escaped_name]
  if {[llength $pin] != 1} {
    error "port trim: no pin $name"
  }
  set iterm [$block findITerm $escaped_name]
  if {$iterm eq "NULL"} {
    error "port trim: no pin $name in the database"
  }
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set before [sink_arrival $pin]
  for {set index 0} {$index < $count} {incr index} {
    set buffer_name trim_$added
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $pin \
      -buffer_name $buffer_name -location $location]]
    # insert_buffer appends a number to the name that it is given.
    $buffer rename $buffer_name
    foreach port {A X} {
      [[$buffer findITerm $port] getNet] setSigType CLOCK
    }
    incr added
  }
  puts [format "Port trim: %s at %.3f ns at slow without wires, behind %d %s" \
    $name $before $count $master]
  puts $channel [format "%s\t%s\t%d\t%.3f" $name $master $count $before]
}
close $channel

# ============================================================================
# Route
# ============================================================================

legalize_changed $placed
set pins_after [net_pins]
puts "Port trim nets rerouted: [clear_changed $pins_before $pins_after]"
set names [changed_wires $wires_start]
puts "Port trim nets whose wires changed, cleared: [clear_wires $names]"
global_route -end_incremental -allow_congestion -congestion_iterations 5
route_unrouted_nets
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
lassign [repair_routed_antennas $locked [route_eco 5]] markers antennas
filler_placement $fill_cells
check_placement -verbose
connect_supplies
puts "Port trim route: $markers router markers, $antennas antenna nets"
if {$markers > 0 || $antennas > 0} {
  error "port trim: the route left $markers markers and $antennas antenna nets"
}
save_stage final
write_def $build_dir/final.def

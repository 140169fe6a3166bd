# ----------------------------------------------------------------------------
# balance.tcl : clock balance on the detailed-routed chip
# ----------------------------------------------------------------------------

# The tree stage balances the port registers on placement estimates, and
# the routed clock nets come out up to 0.4 ns from them (the tree record
# of run R22: branches of 900 to 1,300 um 0.33 ns early, branches of 300
# to 600 um 0.12 ns late). This stage measures the routed chip on
# extracted parasitics at every corner, as the clock report reads the
# views, and corrects the groups outside the window at their own leaf.
#
# Round 0 measures the finished database, and round N corrects the
# database of round N-1 and measures its own. The rounds and their end
# are decided by scripts/balance_rounds.py.
#   BALANCE_STEP=extract  SPEF files of the round's database, one a corner
#   BALANCE_STEP=measure  arrival file and func timing of one corner
#   BALANCE_STEP=repair   corrections from round N-1's arrivals, routed

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set report_dir $build_dir/reports
set rcx_rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set step  $::env(BALANCE_STEP)
set round $::env(BALANCE_ROUND)
file mkdir $report_dir

proc round_database {number} {
  return [expr {$number == 0 ? "8_finish" : "8_balance_$number"}]
}

proc round_file {number name} {
  global report_dir
  return $report_dir/8_balance_round${number}_$name
}

proc round_spef {number corner} {
  global build_dir
  return $build_dir/8_balance_round${number}_$corner.spef
}

# ============================================================================
# Extraction
# ============================================================================

# The kit's rules hold one model. Each corner's capacitance is scaled as
# sign-off scales it (1.12 at slow, 0.88 at fast), as in the views and
# the ECO. Each adjust_rc scales the extracted values, not those of the
# call before.
if {$step eq "extract"} {
  load_stage [round_database $round]
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  foreach {corner factor} {slow 1.12 fast 0.88 typ 1.0} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef [round_spef $round $corner]
  }
  exit
}

# ============================================================================
# Measurement
# ============================================================================

# One corner a session, as the views are written: the arrival file that
# the clock report reads, and the functional mode's worst slacks.
if {$step eq "measure"} {
  set corner $::env(BALANCE_CORNER)
  set library [read_corner $corner]
  read_db $build_dir/[round_database $round].odb
  read_spef [round_spef $round $corner]
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  signoff_analysis
  write_clock_arrivals [round_file $round clock_$corner.tsv] $library $report_dir/clock_sinks.tsv
  set channel [open [round_file $round timing_$corner.txt] w]
  puts $channel [format "func %s setup_wns %.4f hold_wns %.4f" $library \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]
  puts $channel "# end"
  close $channel
  exit
}

if {$step ne "repair"} {
  error "balance: unknown step $step"
}


# ============================================================================
# Arrivals of the round before
# ============================================================================

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Port register and macro clock pin arrivals of core_clk from one
# measurement file, each register with its macro group.
proc read_arrivals {file} {
  set registers [dict create]
  set macros [dict create]
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    if {[string match #* $line] || [string match kind\t* $line]} {
      continue
    }
    if {![regexp {^(\w+)\t(\w+)\t(\S+)\t(\S+)\t(-?[0-9.]+)$} $line -> kind clock group pin arrival]} {
      error "balance: unparsed line in $file: $line"
    }
    if {$clock ne "core_clk"} {
      continue
    }
    if {$kind in {port register}} {
      dict set registers $pin [list $group $arrival]
    } elseif {$kind eq "macro"} {
      dict set macros $pin [list $group $arrival]
    }
  }
  if {[dict size $registers] == 0 || [dict size $macros] == 0} {
    error "balance: $file lists no port registers or no macro clock pins"
  }
  return [list $registers $macros]
}

set previous [expr {$round - 1}]
set deviation [dict create]
set corner_scale {}
foreach corner {slow typ fast} {
  lassign [read_arrivals [round_file $previous clock_$corner.tsv]] registers macros
  set port_mean [mean [lmap {pin entry} $registers {lindex $entry 1}]]
  if {$corner eq "slow"} {
    set slow_mean $port_mean
  }
  lappend corner_scale [expr {$port_mean / $slow_mean}]
  dict for {pin entry} $registers {
    dict set deviation $pin $corner [expr {[lindex $entry 1] - $port_mean}]
  }
  if {$corner eq "slow"} {
    set slow_registers $registers
    set slow_macros $macros
  }
}

# ============================================================================
# Session
# ============================================================================

set database [round_database $previous]
load_stage $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [round_spef $previous $corner]
}

proc escaped {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc point_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc point_arrival {iterm} {
  sink_arrival [point_pin $iterm]
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ============================================================================
# Groups
# ============================================================================

# Port registers are grouped by their balance point, the clock gate above
# a gated register or the leaf driver above a free one, as in the tree
# stage. Each group's deviation is its registers' mean distance from the
# port register mean at that corner.
set groups [dict create]
set loose {}
dict for {pin entry} $slow_registers {
  set point [balance_point [$block findITerm [escaped $pin]]]
  if {$point eq ""} {
    lappend loose $pin
    continue
  }
  dict lappend groups $point $pin
}

# ============================================================================
# Corrections
# ============================================================================

# The router's state is kept from here, so that only nets whose pins
# change are routed again.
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

# A group to be moved later gets delay buffers, and one to be moved earlier
# loses a tap beside its point or gets a larger leaf driver. The next round
# measures what the route made of each change.
set tolerance    0.08
set delay_buffer sg13g2_buf_2
set group_buffer sg13g2_buf_4
set max_buffers  4
set macro_window {0.85 1.45}
set macro_target 1.30
set changes {}
set added 0
set removed 0
set resized 0

# A delay buffer at the first pin's place, driving every listed pin.
proc add_delay {iterms} {
  global round added delay_buffer
  set box [[lindex $iterms 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_buffer \
    -load_pins [lmap iterm $iterms {point_pin $iterm}] -buffer_name bal_${round}_$added -location $location]]
  # insert_buffer appends a number to the name that it is given.
  $buffer rename bal_${round}_$added
  [[$buffer findITerm X] getNet] setSigType CLOCK
  incr added
  return [$buffer getName]
}

# Buffers ahead of the pins until their arrival is within half a buffer
# of the target.
proc delay_pins {iterms target} {
  global max_buffers
  set names {}
  set arrival [point_arrival [lindex $iterms 0]]
  while {[llength $names] < $max_buffers} {
    set before $arrival
    lappend names [add_delay $iterms]
    set arrival [point_arrival [lindex $iterms 0]]
    if {$arrival >= $target - ($arrival - $before) / 2.0} {
      break
    }
  }
  return [list $names $arrival]
}

# Delay buffers for a port register group go on the output side of its
# point's cell (leaf driver, clock inverter or clock gate) and drive all of
# that cell's loads, one at a time until the registers' mean is within half
# a buffer of the shift. The branch wire above the point then keeps its
# route. Rerouted, such a branch can come out twice as long: on a trial on
# run R26's database a 500 um branch went from 518 to 1,138 um, and the
# group behind it moved 0.3 ns in place of the 0.1 ns intended.
proc delay_group {point pins shift} {
  global round added group_buffer max_buffers
  set registers [lmap pin $pins {get_pins [escaped $pin]}]
  set start [mean [lmap pin $registers {sink_arrival $pin}]]
  set arrival $start
  set driver [$point getInst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set names {}
  while {[llength $names] < $max_buffers} {
    set output ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    lassign [$driver getLocation] x y
    set net [get_nets -of_objects [point_pin $output]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $group_buffer -net $net \
      -buffer_name bal_${round}_$added -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]]
    $buffer rename bal_${round}_$added
    [[$buffer findITerm A] getNet] setSigType CLOCK
    [[$buffer findITerm X] getNet] setSigType CLOCK
    incr added
    lappend names [$buffer getName]
    set before $arrival
    set arrival [mean [lmap pin $registers {sink_arrival $pin}]]
    set driver $buffer
    if {$arrival - $start >= $shift - ($arrival - $before) / 2.0} {
      break
    }
  }
  return [list $names [expr {$arrival - $start}]]
}

# The buffer above the pins that drives them alone from beside them, taken
# out, and the pins joined to that buffer's input net. A repeater at the
# far end of a branch stays: without it the tree net drives the branch's
# wire, and on a trial on run R26's database the bank 8 port register
# behind such a repeater moved by 0.27 ns at slow and 0.13 ns at fast.
set bypass_reach 30.0
proc bypass_buffer {iterms} {
  global removed bypass_reach
  set net [[lindex $iterms 0] getNet]
  set driver [output_driver $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] != [llength $iterms] + 1
      || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
      || ![regexp {^(clktap_|clkpad_|bal_)} [$driver getName]]} {
    return ""
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  set box [[lindex $iterms 0] getBBox]
  if {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu) > $bypass_reach} {
    return ""
  }
  set name [$driver getName]
  set input [[$driver findITerm A] getNet]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach iterm $iterms {
    $iterm connect $input
  }
  incr removed
  return $name
}

# A leaf driver one or two sizes up, where the timer puts its group
# nearer the mean. The net keeps its parasitics, so the timer's figure
# holds until the next extraction.
proc upsize_driver {point pins} {
  global resized
  set inst [$point getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size >= 16} {
    return ""
  }
  set registers [lmap pin $pins {get_pins [escaped $pin]}]
  set start [mean [lmap pin $registers {sink_arrival $pin}]]
  set best [list $master 0.0]
  foreach candidate {8 16} {
    if {$candidate <= $size} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$candidate]
    set shift [expr {[mean [lmap pin $registers {sink_arrival $pin}]] - $start}]
    if {$shift < [lindex $best 1]} {
      set best [list sg13g2_buf_$candidate $shift]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  if {[lindex $best 0] eq $master} {
    return ""
  }
  incr resized
  return [format "resize %s %s -> %s (%+.3f ns)" [$inst getName] $master {*}$best]
}

# Port register groups. Wire delay does not scale between corners as cell
# delay does, so a group can be early at the slow corner and late at the
# fast one. The shift chosen is the one, scaled from the slow corner to the
# others as the port register mean scales, that leaves the group's largest
# deviation over the three corners smallest. A group is corrected when that
# deviation is over the tolerance and the shift takes at least 20 ps off.
proc best_shift {devs} {
  global corner_scale
  set best [list 0.0 1e9]
  for {set step -80} {$step <= 80} {incr step} {
    set shift [expr {$step * 0.005}]
    set worst 0.0
    foreach value $devs scale $corner_scale {
      set worst [expr {max($worst, abs($value + $scale * $shift))}]
    }
    if {$worst < [lindex $best 1] - 1e-9} {
      set best [list $shift $worst]
    }
  }
  return $best
}

dict for {point pins} $groups {
  set devs {}
  foreach corner {slow typ fast} {
    lappend devs [mean [lmap pin $pins {dict get $deviation $pin $corner}]]
  }
  lassign $devs slow typ fast
  set label "[[$point getInst] getName]/[[$point getMTerm] getName]"
  set worst [tcl::mathfunc::max {*}[lmap value $devs {expr {abs($value)}}]]
  lassign [best_shift $devs] shift after
  if {$worst <= $tolerance || $after > $worst - 0.02} {
    continue
  }
  if {$shift > 0} {
    lassign [delay_group $point $pins $shift] names moved
    set action "delay [join $names ,] ([format %+.3f $moved] ns)"
  } else {
    set action [bypass_buffer [list $point]]
    if {$action ne ""} {
      set action "bypass $action"
    } else {
      set action [upsize_driver $point $pins]
    }
    if {$action eq ""} {
      set action "none, no single-load buffer above and no larger driver"
    }
  }
  lappend changes [list register $label [llength $pins] $slow $typ $fast [format "%s, aim %+.3f ns" $action $shift]]
}

# Macro clock pins, ahead of their port registers by the offset. A macro
# outside the window at the slow corner is moved to its middle.
set macro_groups [dict create]
dict for {pin entry} $slow_macros {
  dict lappend macro_groups [lindex $entry 0] $pin
}
dict for {group pins} $macro_groups {
  set register_arrivals {}
  dict for {pin entry} $slow_registers {
    if {[lindex $entry 0] eq $group} {
      lappend register_arrivals [lindex $entry 1]
    }
  }
  set iterms [lmap pin $pins {$block findITerm [escaped $pin]}]
  set offset [expr {[mean $register_arrivals] - [lindex [dict get $slow_macros [lindex $pins 0]] 1]}]
  lassign $macro_window low high
  if {$offset >= $low && $offset <= $high} {
    continue
  }
  if {$offset > $high} {
    set start [point_arrival [lindex $iterms 0]]
    lassign [delay_pins $iterms [expr {$start + $offset - $macro_target}]] names arrival
    set action "delay [join $names ,] ([format %+.3f [expr {$arrival - $start}]] ns)"
  } else {
    set name [bypass_buffer $iterms]
    set action [expr {$name eq "" ? "none, no single-load buffer above" : "bypass $name"}]
  }
  lappend changes [list macro $group [llength $pins] $offset "" "" $action]
}

set channel [open [round_file $round changes.tsv] w]
puts $channel "# clock balance round $round on $database: $added buffers added, $removed removed, $resized resized"
puts $channel "kind\tpoint\tpins\tslow_ns\ttyp_ns\tfast_ns\taction"
foreach change $changes {
  lassign $change kind label count slow typ fast action
  set figures [lmap value [list $slow $typ $fast] {expr {$value eq "" ? "-" : [format %.3f $value]}}]
  puts $channel [join [concat $kind $label $count $figures [list $action]] \t]
}
puts $channel "# end"
close $channel
puts "Clock balance round $round: [llength $changes] corrections, $added buffers added, $removed removed, $resized resized, [llength $loose] registers without a balance point"

# ============================================================================
# Placement and route
# ============================================================================

legalize_changed $placed

set pins_after [net_pins]
puts "Clock balance nets rerouted: [clear_changed $pins_before $pins_after]"
set names [changed_wires $wires_start]
puts "Clock balance nets whose wires changed, cleared: [clear_wires $names]"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file [round_file $round congestion.rpt]

set markers [route_eco 5]
set antennas [check_antennas]
filler_placement $fill_cells
check_placement -verbose
connect_supplies

set channel [open [round_file $round route.txt] w]
puts $channel "# route of [round_database $round]"
puts $channel "markers\t$markers"
puts $channel "antennas\t$antennas"
puts $channel "# end"
close $channel
puts "Clock balance round $round route: $markers router markers, $antennas antenna nets"
save_stage [round_database $round]
write_def $build_dir/[round_database $round].def

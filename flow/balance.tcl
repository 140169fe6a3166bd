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
#   BALANCE_STEP=extract  antenna check and SPEF files of the round's database
#   BALANCE_STEP=measure  arrival file and func timing of one corner
#   BALANCE_STEP=repair   corrections from round N-1's arrivals, routed

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] balance_model.tcl]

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

  # Clock nets over the antenna ratio, ahead of the extraction, which
  # drops the router's patches. The ECO gives such a net a diode and
  # routes it again, which moves its sinks after this stage has measured
  # them.
  set antennas [check_antennas]
  set channel [open [round_file $round antennas.tsv] w]
  puts $channel "# antenna check of [round_database $round]"
  puts $channel "antennas\t$antennas"
  if {$antennas > 0} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "CLOCK" && [ant::check_net_violation [$net getName]]} {
        puts $channel "clock\t[$net getName]"
      }
    }
  }
  puts $channel "# end"
  close $channel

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

# The judge names the round that this one starts from, the best so far,
# and the points that a refused round moved the wrong way.
proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines end] ne "# end"} {
    error "balance: $file unfinished"
  }
  return [lmap line [lrange $lines 0 end-1] {expr {[string match #* $line] ? [continue] : $line}}]
}

set start_lines [read_lines [round_file $round base.txt]]
set previous ""
set skipped {}
foreach line $start_lines {
  if {[regexp {^base\t(\d+)$} $line -> number] && $previous eq "" && $number < $round} {
    set previous $number
  } elseif {[regexp {^skip\t(\S+)$} $line -> point]} {
    lappend skipped $point
  } else {
    error "balance: unparsed line in [round_file $round base.txt]: $line"
  }
}
if {$previous eq ""} {
  error "balance: [round_file $round base.txt] names no earlier round"
}
puts "Clock balance round $round starts from [round_database $previous], [llength $skipped] points skipped"

set deviation [dict create]
foreach corner {slow typ fast} {
  lassign [read_arrivals [round_file $previous clock_$corner.tsv]] registers macros
  set port_mean [mean [lmap {pin entry} $registers {lindex $entry 1}]]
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
# Measured steps
# ============================================================================

# Each move's step is predicted, then scaled by the gain that the judge
# measured for that move on the rounds before, and taken at both ends of
# its measured spread. On run R28 a delay buffer predicted at +0.057 ns
# moved its group by +0.281 ns, and a round that aimed at 0.152 ns ended
# at 0.201 ns.
set gains   [dict create]
set spreads [dict create delay 0.3 bypass 0.4 resize 0.2 rehang 0.5]
for {set number 1} {$number < $round} {incr number} {
  set channel [open [round_file $number steps.tsv]]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines end] ne "# end"} {
    error "balance: steps file of round $number unfinished"
  }
  foreach line $lines {
    if {[string match #* $line] || [string match move\t* $line]} {
      continue
    }
    if {![regexp {^(\w+)\t(\d+)\t(-?[0-9.]+)\t([0-9.]+)$} $line -> move count ratio spread]} {
      error "balance: unparsed line in the steps file of round $number: $line"
    }
    dict set gains $move [expr {min(max($ratio, 0.5), 2.0)}]
    dict set spreads $move [expr {min(max($spread, 0.1), 0.6)}]
  }
}
puts "Clock balance gains: $gains, spreads: $spreads"

proc gain {move} {
  global gains
  return [expr {[dict exists $gains $move] ? [dict get $gains $move] : 1.0}]
}

# Largest deviation over the corners after a step given at slow, each
# part scaled to its corner, with the step at either end of its spread.
proc step_result {devs move step wire} {
  global spreads
  return [move_result $devs $step $wire [gain $move] [dict get $spreads $move]]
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

set tolerance    0.08
set min_gain     0.02
set max_buffers  3
set sizes        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_limit   0.15
set rehang_reach 250.0
set side_limit   0.04
set rehung_nets  [dict create]
set max_fanout   8
set delay_buffer sg13g2_buf_2
set macro_window {0.85 1.45}
set macro_target 1.30
set changes {}
set added 0
set removed 0
set resized 0
set rehung 0
set touched [dict create]

# Delay of a buffer into a single nearby pin at slow, by master, updated
# from every buffer that this session adds.
set light_delay [dict create sg13g2_buf_2 0.10 sg13g2_buf_4 0.10 sg13g2_buf_8 0.10 sg13g2_buf_16 0.11]

proc group_arrival {pins} {
  return [mean [lmap pin $pins {sink_arrival [get_pins [escaped $pin]]}]]
}

proc inst_pin {inst name} {
  return [get_pins "[$inst getName]/$name"]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc clock_input {inst} {
  return [expr {[regexp {gcp_} [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc distance {inst_a inst_b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double($dbu)}]
}

# Farthest load of a cell's output net
proc net_reach {inst} {
  set reach 0.0
  foreach iterm [input_loads [output_net $inst]] {
    set reach [expr {max($reach, [distance $inst [$iterm getInst]])}]
  }
  return $reach
}

proc max_load_slew {inst} {
  set worst 0.0
  foreach iterm [input_loads [output_net $inst]] {
    set slew [get_property [point_pin $iterm] slew_max]
    if {$slew ne ""} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Candidate moves
# ----------------------------------------------------------------------------

# Buffers whose size moves the group alone: the point's own cell, the
# repeater that drives the point and nothing else (the last repeater of a
# tap), and a buffer that a clock gate drives alone.
proc sizing_targets {point} {
  set inst [$point getInst]
  set targets {}
  if {[is_buffer $inst] && ![shared_point $point]} {
    lappend targets $inst
  }
  set net [$point getNet]
  set driver [output_driver $net]
  if {$driver ne "NULL" && [is_buffer $driver] && [llength [input_loads $net]] == 1} {
    lappend targets $driver
  }
  set below [output_net $inst]
  if {$below ne "NULL" && [llength [input_loads $below]] == 1} {
    set load [[lindex [input_loads $below] 0] getInst]
    if {[is_buffer $load]} {
      lappend targets $load
    }
  }
  return $targets
}

# Every size of every target, timed on the parasitics of the round before,
# which a new master keeps. A net that this session has edited holds no
# parasitics, so its driver is not sized. Sizes that leave a load edge
# over the limit are skipped, unless the edge was over it already.
proc sizing_moves {point pins start} {
  global sizes slew_limit touched
  set moves {}
  foreach inst [sizing_targets $point] {
    if {[dict exists $touched [[output_net $inst] getName]] || ![branch_allowed [net_reach $inst]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set slew_before [max_load_slew $inst]
    foreach candidate $sizes {
      if {$candidate eq $master} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      set step [expr {[group_arrival $pins] - $start}]
      set slew [max_load_slew $inst]
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {$slew > max($slew_limit, $slew_before)} {
        continue
      }
      lappend moves [list resize $step [list $inst $candidate] "resize [$inst getName] $master -> $candidate" 0.0 $inst]
    }
  }
  return $moves
}

# A point cell that also drives other clock cells is shared with other
# groups, so it is not sized, and the group's own pins on its net get a
# delay buffer beside them rather than one behind the cell.
proc shared_point {point} {
  set loads [input_loads [output_net [$point getInst]]]
  if {[llength $loads] < 2} {
    return 0
  }
  foreach iterm $loads {
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A delay buffer behind a point cell is of that cell's master where it is
# a buffer, so that the routed wire keeps its drive, and the step is the
# point cell's delay into one nearby pin.
proc delay_moves {point} {
  global light_delay max_buffers delay_buffer
  set inst [$point getInst]
  set master [expr {[is_buffer $inst] ? [[$inst getMaster] getName] : $delay_buffer}]
  if {[shared_point $point]} {
    set master $delay_buffer
  }
  set moves {}
  for {set count 1} {$count <= $max_buffers} {incr count} {
    set step [expr {$count * [dict get $light_delay $master]}]
    lappend moves [list delay $step [list $count $master] "delay" 0.0 ""]
  }
  return $moves
}

# The buffer above the point that drives it alone from beside it. A
# repeater at the far end of a branch stays: without it the tree net
# drives the branch's wire, and on a trial on run R26's database the bank
# 8 port register behind such a repeater moved by 0.27 ns at slow and
# 0.13 ns at fast. Its step is the buffer's own stage. Legalization and
# earlier rounds leave taps up to about 40 um from their point. The cell
# that drives the buffer then drives the point, and the two must lie
# within the branch bar, since the tap at the end of a longer branch also
# restores its edge.
set bypass_reach 60.0
proc bypass_moves {point} {
  global bypass_reach
  set net [$point getNet]
  set driver [output_driver $net]
  if {$driver eq "NULL" || [llength [input_loads $net]] != 1 || ![is_buffer $driver]
      || ![regexp {^(clktap_|clkpad_|bal_)} [$driver getName]]
      || [distance $driver [$point getInst]] > $bypass_reach} {
    return {}
  }
  set upstream [output_driver [[$driver findITerm A] getNet]]
  if {$upstream eq "NULL" || ![branch_allowed [distance $upstream [$point getInst]]]} {
    return {}
  }
  set step [expr {[point_arrival $point] - [sink_arrival [inst_pin $driver A]]}]
  return [list [list bypass [expr {-$step}] $driver "bypass [$driver getName]" 0.0 $driver]]
}

# Root net of a net's chain of buffers, and the buffers on the chain
proc net_root {net} {
  global chain_roots
  set name [$net getName]
  if {[dict exists $chain_roots $name]} {
    return [dict get $chain_roots $name]
  }
  set driver [output_driver $net]
  if {$driver eq "NULL" || ![is_buffer $driver]} {
    set entry [list $name {}]
  } else {
    lassign [net_root [[$driver findITerm A] getNet]] root above
    set entry [list $root [concat $above [list [$driver getName]]]]
  }
  dict set chain_roots $name $entry
  return $entry
}

# Pins of the clock nets that a buffer drives, gathered again after each
# edit that destroys cells or nets
proc tap_pins {} {
  global tap_cache block dbu
  if {$tap_cache ne ""} {
    return $tap_cache
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [output_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend tap_cache [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net $iterm]
    }
  }
  return $tap_cache
}

proc netlist_changed {} {
  set ::tap_cache ""
  set ::chain_roots [dict create]
}

set dbu [$block getDbUnitsPerMicron]
netlist_changed

# A cell on the point's branch, from the point's own cell up to the first
# cell that shares its input net, hung on an earlier net of the same
# clock nearby. Candidates are the nets that a buffer drives, whose chain
# of buffers up to the root is the branch's own root, and which are not
# below the cell itself. The step is the arrival at the nearest pin of
# the net plus the Elmore delay of the new branch, against the cell's
# arrival now. A tree net keeps its fanout limit. Each cell takes the
# candidate whose predicted result over the three corners is smallest,
# the nearer one at an equal result.
#
# The new branch loads the candidate net, so every other sink below it
# comes later, by about twice its driver's resistance times the branch's
# capacitance with the slower edge. That side shift is held to 40 ps, and
# a net takes one branch a round. On a trial on the database of run R28's
# second call, a branch hung 173 um from a sg13g2_buf_8 tree net moved
# the untouched bank 8 read gate below that net from +0.106 to +0.174 ns.
proc rehang_moves {point devs} {
  global rehang_reach max_fanout side_limit rehung_nets dbu
  set heads [list [$point getInst]]
  set net [$point getNet]
  while {[llength [input_loads $net]] == 1} {
    set driver [output_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      break
    }
    lappend heads $driver
    set net [[$driver findITerm A] getNet]
  }
  set moves {}
  set counts [dict create near 0 root 0 fanout 0 side 0]
  foreach head $heads {
    set head_pin [clock_input $head]
    set head_net [[$head findITerm $head_pin] getNet]
    lassign [net_root $head_net] root
    set now [sink_arrival [inst_pin $head $head_pin]]
    set pin_load [library_figure [$head getMaster] $head_pin capacitance]
    lassign [$head getLocation] hx hy
    set hx [expr {$hx / double($dbu)}]
    set hy [expr {$hy / double($dbu)}]
    set best ""
    foreach entry [tap_pins] {
      lassign $entry x y net iterm
      set length [expr {abs($x - $hx) + abs($y - $hy)}]
      if {$length > $rehang_reach || $net eq $head_net} {
        continue
      }
      dict incr counts near
      lassign [net_root $net] net_root above
      if {$net_root ne $root || [$head getName] in $above} {
        continue
      }
      dict incr counts root
      if {[llength [input_loads $net]] >= $max_fanout || [dict exists $rehung_nets [$net getName]]} {
        continue
      }
      dict incr counts fanout
      set net_driver [output_driver $net]
      set resistance [library_figure [$net_driver getMaster] [[[output_driver_iterm $net_driver] getMTerm] getName] drive_resistance]
      set side [expr {2.0 * $resistance * ($length * 0.1448e-3 * 1.12 + $pin_load)}]
      if {$side > $side_limit} {
        continue
      }
      dict incr counts side
      lassign [branch_parts $length] drive wire
      set step [expr {[sink_arrival [point_pin $iterm]] + $drive + $wire + $side - $now}]
      if {$step >= 0.0} {
        continue
      }
      set result [expr {[step_result $devs rehang $step $wire] + 1e-5 * $length}]
      if {$best eq "" || $result < [lindex $best end]} {
        set best [list rehang $step [list $head $head_pin $net] \
          "rehang [$head getName] on [$net getName] ([format %.0f $length] um)" $wire $head $result]
      }
    }
    if {$best ne ""} {
      lappend moves [lrange $best 0 end-1]
    }
  }
  puts [format "Rehang candidates of %s: %s, best steps %s" [[$point getInst] getName] $counts \
    [lmap move $moves {format %+.3f [lindex $move 1]}]]
  return $moves
}

# The larger of the slow and fast libraries' figures for a pin of a master
proc library_figure {master pin property} {
  set ports [get_lib_pins */[$master getName]/$pin]
  if {[llength $ports] == 0} {
    error "balance: no library pin [$master getName]/$pin"
  }
  return [tcl::mathfunc::max {*}[lmap port $ports {get_property $port $property}]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc apply_resize {target} {
  global resized
  lassign $target inst master
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr resized
}

# Delay buffers go on the output side of the point's cell and drive all
# of its loads, so that the branch wire above the point keeps its route.
# Rerouted, such a branch can come out twice as long: on a trial on run
# R26's database a 500 um branch went from 518 to 1,138 um, and the group
# behind it moved 0.3 ns in place of the 0.1 ns intended. Behind a shared
# cell the first buffer drives the group's pins alone from beside them.
# Each buffer's step is timed on the nets that it adds, which hold no
# wire, and the delay of the cell ahead into it is kept for later groups.
proc apply_delay {point pins target} {
  global round added light_delay touched
  lassign $target count master
  set driver [$point getInst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set names {}
  set total 0.0
  for {set index 0} {$index < $count} {incr index} {
    set name bal_${round}_$added
    if {$index == 0 && [shared_point $point]} {
      set iterm [[ord::get_db_block] findITerm [escaped [lindex $pins 0]]]
      set box [$iterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins [lmap pin $pins {get_pins [escaped $pin]}]         -buffer_name $name -location $location]]
      set step [expr {[group_arrival $pins] - [sink_arrival [inst_pin $buffer A]]}]
    } else {
      lassign [$driver getLocation] x y
      set net [get_nets -of_objects [point_pin [output_driver_iterm $driver]]]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net $net \
        -buffer_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]]
      set step [expr {[sink_arrival [inst_pin $buffer A]] - [sink_arrival [inst_pin $driver [clock_input $driver]]]}]
      if {[is_buffer $driver]} {
        dict set light_delay [[$driver getMaster] getName] $step
      }
    }
    # insert_buffer appends a number to the name that it is given.
    $buffer rename $name
    foreach pin {A X} {
      set net [[$buffer findITerm $pin] getNet]
      $net setSigType CLOCK
      dict set touched [$net getName] 1
    }
    incr added
    lappend names $name
    set total [expr {$total + $step}]
    set driver $buffer
  }
  netlist_changed
  return [list $names $total]
}

proc output_driver_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc apply_bypass {driver} {
  global removed touched
  set net [output_net $driver]
  set loads [input_loads $net]
  set input [[$driver findITerm A] getNet]
  dict set touched [$input getName] 1
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach iterm $loads {
    $iterm connect $input
  }
  incr removed
  netlist_changed
}

proc apply_rehang {target} {
  global rehung touched rehung_nets
  lassign $target head pin upper
  dict set rehung_nets [$upper getName] 1
  set iterm [$head findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  dict set touched [$upper getName] 1
  $iterm disconnect
  $iterm connect $upper
  incr rehung
  netlist_changed
}

# ----------------------------------------------------------------------------
# Port register groups
# ----------------------------------------------------------------------------

# Wire delay does not scale between corners as cell delay does, so a group
# can be early at the slow corner and late at the fast one. The shift
# sought is the one, scaled as cell delay scales, that leaves the group's
# largest deviation over the three corners smallest. It gives the moves'
# direction, and each move is then judged with its own parts.
proc best_shift {devs} {
  set best [list 0.0 1e9]
  for {set step -80} {$step <= 80} {incr step} {
    set shift [expr {$step * 0.005}]
    set worst 0.0
    foreach value [shifted $devs $shift 0.0 1.0] {
      set worst [expr {max($worst, abs($value))}]
    }
    if {$worst < [lindex $best 1] - 1e-9} {
      set best [list $shift $worst]
    }
  }
  return $best
}

# Deviations of every group at the three corners. A move shifts every
# group whose point lies at or below the cell that it moves, and those
# shifts are carried to the groups that come later in the round.
set group_devs [dict create]
dict for {point pins} $groups {
  dict set group_devs $point [lmap corner {slow typ fast} {mean [lmap pin $pins {dict get $deviation $pin $corner}]}]
}

proc groups_below {inst} {
  global group_devs
  set found {}
  set pin [$inst findITerm [clock_input $inst]]
  if {$pin ne "NULL" && [dict exists $group_devs $pin]} {
    lappend found $pin
  }
  set nets [list [output_net $inst]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [input_loads $net] {
      if {[dict exists $group_devs $iterm]} {
        lappend found $iterm
      }
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [output_net [$iterm getInst]]
      }
    }
  }
  return [lsort -unique $found]
}

# A group over the tolerance takes the move whose result, at either end of
# its spread, is smallest, where that result takes at least the minimum
# gain off, and then the next such move of another kind or on another
# cell. A move in the wrong direction is never taken, nor one that takes
# a corner of any group that it shifts further out than the tolerance.
set group_file [open [round_file $round groups.tsv] w]
puts $group_file "point\tpin"
dict for {point pins} $groups {
  set label [string map {\\ {}} "[[$point getInst] getName]/[[$point getMTerm] getName]"]
  foreach pin $pins {
    puts $group_file "$label\t$pin"
  }
  set devs [dict get $group_devs $point]
  lassign $devs slow typ fast
  set worst [tcl::mathfunc::max {*}[lmap value $devs {expr {abs($value)}}]]
  lassign [best_shift $devs] shift
  if {$worst <= $tolerance || abs($shift) < 1e-9} {
    continue
  }
  if {$label in $skipped} {
    lappend changes [list register $label [llength $pins] $slow $typ $fast none 0.0 \
      "none, skipped after a refused round"]
    continue
  }
  set actions {}
  set kinds {}
  set total 0.0
  set used {}
  for {set pass 0} {$pass < 4 && $worst > $tolerance} {incr pass} {
    set moves [sizing_moves $point $pins [group_arrival $pins]]
    if {$shift > 0 && "delay" ni $kinds} {
      set moves [concat $moves [delay_moves $point]]
    }
    if {$shift < 0 && "bypass" ni $kinds} {
      set moves [concat $moves [bypass_moves $point]]
    }
    if {$shift < 0 && "rehang" ni $kinds} {
      set moves [concat $moves [rehang_moves $point $devs]]
    }
    set best ""
    foreach move $moves {
      lassign $move kind step target text wire moved
      if {$step * $shift <= 0 || ($kind eq "resize" && [lindex $target 0] in $used)} {
        continue
      }
      set result [step_result $devs $kind $step $wire]
      if {$result > $worst - $min_gain || ($best ne "" && $result >= [lindex $best 6])} {
        continue
      }
      set shifts [expr {$moved eq "" ? [list $point] : [groups_below $moved]}]
      if {$point ni $shifts} {
        lappend shifts $point
      }
      set keeps 1
      foreach other $shifts {
        if {![move_keeps_corners [dict get $group_devs $other] $step $wire [gain $kind] $tolerance]} {
          set keeps 0
          break
        }
      }
      if {$keeps} {
        set best [concat $move $result [list $shifts]]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best kind step target text wire moved result shifts
    switch $kind {
      resize {
        apply_resize $target
        lappend used [lindex $target 0]
      }
      delay {
        lassign [apply_delay $point $pins $target] names step
        set text "delay [join $names ,] [lindex $target 1]"
      }
      bypass {
        apply_bypass $target
      }
      rehang {
        apply_rehang $target
      }
    }
    set total [expr {$total + $step}]
    set others [expr {[llength $shifts] - 1}]
    lappend actions [format "%s (%+.3f ns%s)" $text $step [expr {$others ? ", $others more groups" : ""}]]
    foreach other $shifts {
      dict set group_devs $other [shifted [dict get $group_devs $other] $step $wire [gain $kind]]
    }
    set devs [dict get $group_devs $point]
    set worst [tcl::mathfunc::max {*}[lmap value $devs {expr {abs($value)}}]]
    lappend kinds $kind
  }
  set kinds [lsort -unique $kinds]
  set move [expr {[llength $kinds] == 0 ? "none" : ([llength $kinds] == 1 ? $kinds : "mixed")}]
  if {$move eq "none"} {
    set actions [list "none, no move with enough gain"]
  }
  lappend changes [list register $label [llength $pins] $slow $typ $fast $move $total \
    [format "%s, aim %+.3f ns" [join $actions {; }] $shift]]
}
puts $group_file "# end"
close $group_file

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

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

  # The cell above must lie within the branch bar of the pins. On run R32's
  # first call the tap of bank 7's macro was taken out, and the repeater
  # 700 um away then drove its clock pins at 0.673 ns against the macro's
  # 0.595 ns limit at slow, which the ECO does not repair.
  set input [[$driver findITerm A] getNet]
  set upstream [output_driver $input]
  if {$upstream eq "NULL"} {
    return ""
  }
  lassign [$upstream getLocation] ux uy
  if {![branch_allowed [expr {(abs([$box xMin] - $ux) + abs([$box yMin] - $uy)) / double($dbu)}]]} {
    return ""
  }
  set name [$driver getName]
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

# Feeds of a late macro whose tap stays, the single-load nets on the
# chain of buffers above its pins. On run R33 bank 9's feed ran 1,053 um
# from clkrep_g_bank_9 across the bank column to clktap_g_bank_9. No
# layer crosses the column, so it was routed around the column's west
# edge at 2,096 um, and took 0.517 ns of wire delay and a 1.01 ns edge at
# the tap.
proc wire_loads {net} {
  return [lmap iterm [input_loads $net] {expr {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
}

proc iterm_center {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc macro_feeds {iterms} {
  global touched
  set load [output_driver [[lindex $iterms 0] getNet]]
  set feeds {}
  for {set level 0} {$level < 4 && $load ne "NULL" && [is_buffer $load]} {incr level} {
    set input [$load findITerm A]
    set net [$input getNet]
    set driver [output_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver] || [llength [wire_loads $net]] != 1
        || [dict exists $touched [$net getName]]} {
      break
    }
    set output [output_driver_iterm $driver]
    set wire [expr {[point_arrival $input] - [point_arrival $output]}]
    set stage [expr {[point_arrival $output] - [point_arrival [$driver findITerm A]]}]
    lappend feeds [list $net $driver $output $input $wire $stage]
    set load $driver
  }
  return $feeds
}

# Path of a net's routed wire between the points nearest two places, as
# a list of points in um. A feed's wire has few nodes, so the shortest
# path is found by a plain scan.
proc routed_path {net from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set edges [dict create]
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_PATH} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last [expr {[dict exists $points [$decoder getJunctionValue]] ? [dict get $points [$decoder getJunctionValue]] : ""}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set node "$x,$y"
      dict set points [$decoder getJunctionId] $node
      if {$last ne "" && $last ne $node} {
        dict lappend edges $last $node
        dict lappend edges $node $last
      }
      set last $node
    }
  }
  if {[dict size $edges] == 0} {
    return {}
  }

  # nearest nodes to the two ends
  set ends {}
  foreach target [list $from $to] {
    lassign $target tx ty
    set best ""
    foreach node [dict keys $edges] {
      lassign [split $node ,] x y
      set gap [expr {abs($x / double($dbu) - $tx) + abs($y / double($dbu) - $ty)}]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $node $gap]
      }
    }
    lappend ends [lindex $best 0]
  }
  lassign $ends start finish

  # shortest path over the wire's segments
  set distance [dict create $start 0.0]
  set previous [dict create]
  set done [dict create]
  while {1} {
    set node ""
    dict for {candidate value} $distance {
      if {![dict exists $done $candidate] && ($node eq "" || $value < [dict get $distance $node])} {
        set node $candidate
      }
    }
    if {$node eq "" || $node eq $finish} {
      break
    }
    dict set done $node 1
    lassign [split $node ,] x y
    foreach next [dict get $edges $node] {
      lassign [split $next ,] nx ny
      set value [expr {[dict get $distance $node] + (abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
      if {![dict exists $distance $next] || $value < [dict get $distance $next]} {
        dict set distance $next $value
        dict set previous $next $node
      }
    }
  }
  if {![dict exists $distance $finish]} {
    return {}
  }
  set path {}
  for {set node $finish} {1} {set node [dict get $previous $node]} {
    lassign [split $node ,] x y
    set path [linsert $path 0 [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    if {$node eq $start} {
      break
    }
  }
  return $path
}

# Macros and hard blockages, grown by a row, where no repeater can stand
proc split_obstacles {} {
  global block dbu
  set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  return [lmap box $boxes {list [expr {[$box xMin] / double($dbu) - $row}] [expr {[$box yMin] / double($dbu) - $row}] \
    [expr {[$box xMax] / double($dbu) + $row}] [expr {[$box yMax] / double($dbu) + $row}]}]
}

# A feed is cut by a repeater of its load's master at the free point
# nearest the middle of its routed wire, or its driver is sized, and the
# move that advances the pins most is made. A cut on the straight line
# would land inside the column, and both halves would then go round it.
# The cut's step is the model's, since the new nets hold no parasitics,
# with the driver's own stage as the new buffer's delay: on run R33 the
# cut of bank 9's feed gave its new buffer a 0.272 ns stage against the
# driver's 0.229 ns. The resize's step is the timer's on the kept
# parasitics.
proc feed_move {iterms offset} {
  global sizes slew_limit min_gain macro_window round added touched
  set feeds [macro_feeds $iterms]
  if {[llength $feeds] == 0} {
    return "none, no single-load buffer above within the branch bar and no feed"
  }
  set obstacles [split_obstacles]
  set start [point_arrival [lindex $iterms 0]]
  set moves {}
  foreach feed $feeds {
    lassign $feed net driver output input wire stage
    set path [routed_path $net [iterm_center $output] [iterm_center $input]]
    if {[llength $path] < 2} {
      set path [list [iterm_center $output] [iterm_center $input]]
    }
    set point [feed_split_point $path $obstacles]
    if {$point ne ""} {
      lappend moves [list split [feed_split_step $wire {*}[lrange $point 2 3] $stage] [list $feed $point]]
    }
    set current [[$driver getMaster] getName]
    set slew_before [max_load_slew $driver]
    foreach candidate [lrange $sizes [expr {[lsearch $sizes $current] + 1}] end] {
      $driver swapMaster [[ord::get_db] findMaster $candidate]
      set step [expr {[point_arrival [lindex $iterms 0]] - $start}]
      set slew [max_load_slew $driver]
      $driver swapMaster [[ord::get_db] findMaster $current]
      if {$slew <= max($slew_limit, $slew_before)} {
        lappend moves [list resize $step [list $feed $candidate]]
      }
    }
  }
  set best [feed_choice $offset [lindex $macro_window 1] $min_gain $moves]
  if {$best eq ""} {
    return "none, no cut or resize of [join [lmap feed $feeds {[[lindex $feed 0] getName]}] ,] with enough gain"
  }
  lassign $best kind step detail
  lassign $detail feed target
  lassign $feed net driver output input wire stage
  set text [format "%s (%.3f ns wire, %.3f ns stage)" [$net getName] $wire $stage]
  if {$kind eq "resize"} {
    set current [[$driver getMaster] getName]
    apply_resize [list $driver $target]
    return [format "resize %s %s -> %s on %s (%+.3f ns)" [$driver getName] $current $target $text $step]
  }
  lassign $target x y first second
  set master [[[$input getInst] getMaster] getName]
  set name bal_${round}_$added
  set loads [lmap iterm [input_loads $net] {point_pin $iterm}]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $loads \
    -buffer_name $name -location [list $x $y]]]
  # insert_buffer appends a number to the name that it is given.
  $buffer rename $name
  foreach pin {A X} {
    set edited [[$buffer findITerm $pin] getNet]
    $edited setSigType CLOCK
    dict set touched [$edited getName] 1
  }
  incr added
  netlist_changed
  return [format "split %s by %s %s at (%.0f, %.0f), %.0f + %.0f um (%+.3f ns)" $text $name $master $x $y $first $second $step]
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
    set action [expr {$name eq "" ? [feed_move $iterms $offset] : "bypass $name"}]
  }
  lappend changes [list macro $group [llength $pins] $offset "" "" macro "" $action]
}

set channel [open [round_file $round changes.tsv] w]
puts $channel "# clock balance round $round on $database: $added buffers added, $removed removed, $resized resized, $rehung rehung"
puts $channel "kind\tpoint\tpins\tslow_ns\ttyp_ns\tfast_ns\tmove\tstep_ns\taction"
foreach change $changes {
  lassign $change kind label count slow typ fast move step action
  set figures [lmap value [list $slow $typ $fast $move $step] {expr {$value eq "" ? "-" : ([string is double $value] ? [format %.3f $value] : $value)}}]
  puts $channel [join [list $kind $label $count {*}$figures $action] \t]
}
puts $channel "# end"
close $channel
puts "Clock balance round $round: [llength $changes] corrections, $added buffers added, $removed removed, $resized resized, $rehung rehung, [llength $loose] registers without a balance point"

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
route_unrouted_nets

# A resized tap or a new buffer can leave its clock net over the antenna
# ratio, so the diodes go in here, ahead of the round's measurement. On
# run R29 round 1 took clktap_balance_1_76 and clktap_balance_3_7 down to
# sg13g2_buf_4, their input nets reached 233 on Metal4, and the ECO's
# diodes and reroute then took their registers up to 49 ps early.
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

set channel [open [round_file $round route.txt] w]
puts $channel "# route of [round_database $round]"
puts $channel "markers\t$markers"
puts $channel "antennas\t$antennas"
puts $channel "# end"
close $channel
puts "Clock balance round $round route: $markers router markers, $antennas antenna nets"
save_stage [round_database $round]
write_def $build_dir/[round_database $round].def

# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair, legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn
read_constraints

# The flow leaves scan_en and test_mode free, so that repair builds the
# scan enable tree and shift paths are timed. The sign-off modes hold them
# by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ============================================================================
# Global placement
# ============================================================================

# Timing-driven placement stays off, as it does on this kit whenever the
# netlist holds scan flops.
global_placement -density 0.55 -pad_left 1 -pad_right 1
save_stage 4_1_gplace

# Tag match registers
# The match compares match_slot with the slot of every tag row and
# registers the result as match_tag within one core cycle. Global
# placement put both registers about 1.1 mm west of the rows, beside the
# completion queue's append logic, so the path crossed the core twice and
# missed by 0.419 ns once routed (run R21). They are moved to the centre
# of the rows' slot registers, and the full-cycle paths to the append
# logic carry the distance instead.
set block [ord::get_db_block]
set row_x {}
set row_y {}
set match_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_core\.u_tags\.g_row\\?\[\d+\\?\]\.slot} $name]} {
    set box [$inst getBBox]
    lappend row_x [$box xMin]
    lappend row_y [$box yMin]
  } elseif {[regexp {^u_core\.(u_cpl\.match_slot|u_tags\.match_(tag|hit|multiple))} $name]} {
    lappend match_registers $inst
  }
}
if {[llength $row_x] == 0 || [llength $match_registers] == 0} {
  error "tag match: [llength $row_x] row slot registers, [llength $match_registers] match registers"
}
set row_x [lsort -integer $row_x]
set row_y [lsort -integer $row_y]
set centre_x [lindex $row_x [expr {[llength $row_x] / 2}]]
set centre_y [lindex $row_y [expr {[llength $row_y] / 2}]]
foreach inst $match_registers {
  $inst setLocation $centre_x $centre_y
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Tag match registers moved to the rows' centre (%.1f, %.1f): %d" \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [llength $match_registers]]

# Port registers
# The floorplan set the bank and spare port registers out at the corridor
# ends and held them there. They are released for repair and legalization.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Port registers released: $released"

# ============================================================================
# Scan chains
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage 4_2_stitch

# ============================================================================
# Tie cells
# ============================================================================

# Synthesis leaves one tie cell for all the reset-less flops' RESET_B and
# the macros' mask and A_DLY pins. Its loads are shared out here, before
# repair sees the net, among tie cells of up to eight loads each (the
# kit's fanout limit), each group within the reach below of its first
# load. A macro pin shares only with pins of its own macro, and its tie
# cell sits in the corridor just off the pin edge, because a tie net that
# runs along the corridor takes tracks from the pin escapes.
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set tie_limit 8
set tie_reach [um 60]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array unset tie_loads
set old_ties {}
set old_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  lappend old_ties $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lappend old_nets $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} {
        set key [list $master [$load_inst getName]]
        lassign [box_centre [$load getBBox]] x y
      } else {
        set key [list $master ""]
        lassign [box_centre [$load_inst getBBox]] x y
      }
      lappend tie_loads($key) [list $x $y $load]
    }
  }
}
set load_count 0
foreach key [array names tie_loads] {
  incr load_count [llength $tie_loads($key)]
}

foreach load [concat {*}[lmap key [array names tie_loads] {set tie_loads($key)}]] {
  [lindex $load 2] disconnect
}
foreach inst $old_ties {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

set tie_count 0
foreach key [lsort [array names tie_loads]] {
  lassign $key master macro_name
  set output [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  set tie_master [[ord::get_db] findMaster $master]

  # Seeds are taken in serpentine order through strips of the core, and
  # each takes the nearest free loads within reach.
  set points $tie_loads($key)
  array unset bins
  array unset taken
  set ordered {}
  set index 0
  foreach point $points {
    lassign $point x y
    lappend bins([expr {$x / $tie_reach}],[expr {$y / $tie_reach}]) $index
    set strip [expr {$y / $tie_reach}]
    lappend ordered [list $strip [expr {$strip % 2 ? -$x : $x}] $index]
    incr index
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  set clusters {}
  foreach entry $ordered {
    set seed [lindex $entry 2]
    if {[info exists taken($seed)]} {
      continue
    }
    set taken($seed) 1
    lassign [lindex $points $seed] x0 y0
    set bin_x [expr {$x0 / $tie_reach}]
    set bin_y [expr {$y0 / $tie_reach}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![info exists bins([expr {$bin_x + $dx}],[expr {$bin_y + $dy}])]} {
          continue
        }
        foreach other $bins([expr {$bin_x + $dx}],[expr {$bin_y + $dy}]) {
          if {[info exists taken($other)]} {
            continue
          }
          lassign [lindex $points $other] x y
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$distance <= $tie_reach} {
            lappend near [list $distance $other]
          }
        }
      }
    }
    set cluster [list [lindex $points $seed]]
    foreach candidate [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_limit - 2}]] {
      set other [lindex $candidate 1]
      set taken($other) 1
      lappend cluster [lindex $points $other]
    }
    lappend clusters $cluster
  }

  foreach cluster $clusters {
    set xs [lsort -integer [lmap load $cluster {lindex $load 0}]]
    set ys [lsort -integer [lmap load $cluster {lindex $load 1}]]
    set x [expr {[lindex $xs [expr {[llength $xs] / 2}]] - [$tie_master getWidth] / 2}]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    if {$macro_name ne ""} {
      set macro_box [[$block findInst $macro_name] getBBox]
      if {[[$block findInst $macro_name] getOrient] eq "MX"} {
        set y [expr {[$macro_box yMax] + [um 3]}]
      } else {
        set y [expr {[$macro_box yMin] - [um 7]}]
      }
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$tie_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$tie_master getHeight])}]

    set tie [odb::dbInst_create $block $tie_master tie_$tie_count]
    set net [odb::dbNet_create $block tie_net_$tie_count]
    [$tie findITerm $output] connect $net
    foreach load $cluster {
      [lindex $load 2] connect $net
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr tie_count
  }
}
puts "Tie cells: $tie_count for $load_count loads, [llength $old_ties] before"

# ============================================================================
# SRAM data pin buffers
# ============================================================================

# A_DOUT may carry 64 fF, and its nets run along the corridor to the port
# registers at the corridor ends, so each A_DOUT pin drives a buffer placed
# beside it. An A_DIN pin far from its port register gets a buffer beside
# it as well, because the register alone brought the corridor wire to
# 0.66 ns at the pin against the macro's 0.595 ns limit (run R20). The
# buffers sit just off the pin edge, where the corridor keeps its rows.
set dout_buffer  [[ord::get_db] findMaster sg13g2_buf_4]
set din_buffer   [[ord::get_db] findMaster sg13g2_buf_2]
set din_reach    [um 300]
set pin_buffers  0

proc buffer_beside_pin {iterm master name} {
  global block
  set macro [$iterm getInst]
  set macro_box [$macro getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$macro_box yMax] + [um 3]}]
  } else {
    set y [expr {[$macro_box yMin] - [um 7]}]
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  if {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $output
      }
    }
    [$buffer findITerm A] connect $net
  } else {
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
  }
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  regexp {(g_bank\\?\[\d+\\?\]|u_spare)} [$macro getName] -> short
  set short [string map {\\ {} [ _ ] {} . _} $short]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^A_(DOUT|DIN)\[(\d+)\]$} $pin -> kind bit]} {
      continue
    }
    if {$kind eq "DOUT"} {
      buffer_beside_pin $iterm $dout_buffer dout_${short}_$bit
      incr pin_buffers
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set pin_box [$iterm getBBox]
    set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
    if {$distance > $din_reach} {
      buffer_beside_pin $iterm $din_buffer din_${short}_$bit
      incr pin_buffers
    }
  }
}
puts "SRAM pin buffers: $pin_buffers"

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_design_area

# Setup repair
# Repair runs in mission mode. The DQ inputs and the host outputs are
# taken out while it runs, because their margin comes from the clock tree
# (the capture registers' insertion and the forwarded htx_clk), which is
# not built yet, so repair cannot mend them and would spend its passes
# there. The margin covers most of the loss seen between placement and
# global route. The wrapper cells are held so that the clock gates and
# muxes stay as the RTL gives them.
read_constraints
set repair_inputs  [get_ports {cha_dq* chb_dq*}]
set repair_outputs [get_ports {htx_data* htx_valid hrx_ready}]
set_false_path -setup -from $repair_inputs
set_false_path -setup -to $repair_outputs
hold_wrappers 1
repair_timing -setup -setup_margin 0.3
hold_wrappers 0
unset_path_exceptions -setup -from $repair_inputs
unset_path_exceptions -setup -to $repair_outputs
unset_case_analysis [get_ports {scan_en test_mode}]

# Rebuffer chains
hold_wrappers 1
remove_rebuffer_chains
hold_wrappers 0
report_design_area

# Column clearance
# Repair puts its buffers along the nets' Steiner trees, so some land in
# the corridors and would be legalized there, and their nets would then
# cross the macros, where Metal2 to Metal4 are blocked. A cell inside the
# column that touches no macro pin is moved to the nearer side band, just
# past the 30 um side halo of the floorplan. Left inside the halo, which
# has no rows, it would be legalized back into the nearest corridor.
set side_halo [um 30]
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set box [$inst getBBox]
    if {$column eq ""} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $column x0 y0 x1 y1
    set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $column column_x0 column_y0 column_x1 column_y1

proc touches_macro {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc clear_column {} {
  global block column_x0 column_y0 column_x1 column_y1 side_halo
  set evicted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$inst getPlacementStatus] ni {PLACED NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= $column_x0 || $x >= $column_x1 || $y <= $column_y0 || $y >= $column_y1 || [touches_macro $inst]} {
      continue
    }
    if {$x - $column_x0 < $column_x1 - $x} {
      $inst setLocation [expr {$column_x0 - $side_halo - [$master getWidth]}] [$box yMin]
    } else {
      $inst setLocation [expr {$column_x1 + $side_halo}] [$box yMin]
    }
    incr evicted
  }
  puts "Cells moved out of the bank column: $evicted"
}

clear_column

detailed_placement

# Second setup repair
# Moving the repair buffers out of the column and legalizing cost up to
# 0.37 ns on paths that the first repair had met (-0.243 ns at slow into
# u_decode.payload_count, run R22's first placement). Repair runs again on
# the legal placement, and its new cells are cleared from the column and
# legalized in turn.
estimate_parasitics -placement
set_false_path -setup -from $repair_inputs
set_false_path -setup -to $repair_outputs
hold_wrappers 1
repair_timing -setup -setup_margin 0.3
remove_rebuffer_chains
hold_wrappers 0
unset_path_exceptions -setup -from $repair_inputs
unset_path_exceptions -setup -to $repair_outputs
unset_case_analysis [get_ports {scan_en test_mode}]
clear_column
detailed_placement

# A_DIN drivers
# An A_DIN pin within the reach above hangs on its port register alone.
# On run R21 four such pins reached 0.711 ns once routed against the
# macro's 0.595 ns, where placement had estimated at most 0.475 ns, so
# the routed edge came out about 1.5 times the estimate. Each net is
# judged by its estimated edge at the slow corner on the legal
# placement: a drive-1 register over the bar becomes the drive-2 flop,
# and any other driver gets a buffer beside the pin.
estimate_parasitics -placement
set din_bar    0.25
set din_flop   [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set din_swaps  0
set din_extra  0
# The nets are listed before any change, since a swapped master leaves
# the timer's edges stale for the pins read after it.
set din_slow {}
foreach pin [get_pins -hierarchical */A_DIN*] {
  if {[get_property $pin slew_max] > $din_bar} {
    lappend din_slow [sta::sta_to_db_pin $pin]
  }
}
foreach iterm $din_slow {
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    $driver swapMaster $din_flop
    incr din_swaps
  } else {
    regexp {(g_bank\\?\[\d+\\?\]|u_spare)} [[$iterm getInst] getName] -> short
    set short [string map {\\ {} [ _ ] {} . _} $short]
    buffer_beside_pin $iterm $din_buffer din_${short}_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    incr din_extra
  }
}
puts "A_DIN nets over $din_bar ns: $din_swaps registers to drive 2, $din_extra pin buffers"
detailed_placement
estimate_parasitics -placement
set din_worst 0.0
set din_pin ""
foreach pin [get_pins -hierarchical */A_DIN*] {
  if {[get_property $pin slew_max] > $din_worst} {
    set din_worst [get_property $pin slew_max]
    set din_pin [get_full_name $pin]
  }
}
puts [format "A_DIN worst estimated edge at slow: %.3f ns at %s" $din_worst $din_pin]
optimize_mirroring
check_placement -verbose
connect_supplies

save_stage 4_place

# ============================================================================
# Timing at placement
# ============================================================================

# The SDCs are read again, so that func and bist hold scan_en and
# test_mode by case analysis. bist differs from func only in A_BIST_EN.
file mkdir $build_dir/reports
estimate_parasitics -placement
read_constraints
report_timing_summary func $build_dir/reports/place_func.txt
read_sdc [file join [file dirname $sdc_file] bist.sdc]
report_timing_summary bist $build_dir/reports/place_bist.txt

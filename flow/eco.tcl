# ----------------------------------------------------------------------------
# eco.tcl : last timing and electrical repair on the routed chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set step       [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
file mkdir $report_dir

proc summary {label} {
  set line [format "%-8s setup %8.3f ns  hold slow %8.3f ns  hold fast %8.3f ns  slew %d  cap %d" $label \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] min]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  return $line
}

# ============================================================================
# Extraction sessions
# ============================================================================

# Before the repair on the finished database, and after it on the final
# one, each in a session that writes only a SPEF.
if {$step in {extract check}} {
  load_stage [expr {$step eq "extract" ? "8_finish" : "final"}]
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules

  # Sign-off's slow corner takes the capacitance times 1.12 and its fast
  # corner 0.88, so each corner gets its own scaled copy. Each adjust_rc
  # scales the extracted values, not those of the call before.
  set prefix [expr {$step eq "extract" ? "9_eco" : "9_final"}]
  foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $build_dir/${prefix}_$corner.spef
  }
  if {$step eq "extract"} {
    exit
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${prefix}_$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_false_path -from [get_ports {cha_dq* chb_dq*}]
  set_false_path -to   [get_ports {htx_data* htx_valid hrx_ready}]
  set line [summary final]
  set channel [open $report_dir/9_eco.txt a]
  puts $channel $line
  close $channel
  exit
}

load_stage 8_finish
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Session-only exceptions, as in the tree and route stages: the DQ read
# paths behind the board driver model, and the host outputs whose
# forwarded clock mixes both corners in one session.
set_false_path -from [get_ports {cha_dq* chb_dq*}]
set_false_path -to   [get_ports {htx_data* htx_valid hrx_ready}]

# ============================================================================
# Parasitics
# ============================================================================

# extract_parasitics drops the router's patches from the database, so the
# extraction runs in a session of its own that saves nothing, and this
# session reads its SPEF files.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_eco_$corner.spef
}

# The pads' own slew and capacitance limits lie below the board loads, so
# those counts never reach zero and only timing misses start a round.
# The round repairs slew and capacitance wherever a cell can.
set before [summary before]
set misses [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0
                  || [sta::worst_slack_scene [sta::find_scene slow] min] < 0
                  || [sta::worst_slack_scene [sta::find_scene fast] min] < 0}]

# ============================================================================
# Repair
# ============================================================================

# Cells and connections are recorded first, so that only the nets whose
# pins were added, removed or moved lose their wires.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Wires go from every net whose pins were added, removed or moved.
proc clear_changed {before after} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $after $name]} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr count
    }
  }
  return $count
}

proc clear_neighbours {kept reach} {
  set block [ord::get_db_block]
  set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
  foreach inst $kept {
    set old($inst) 1
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![info exists old($inst)] && ![[$inst getMaster] isFiller]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set count 0
  foreach inst $kept {
    set box [$inst getBBox]
    set near 0
    foreach zone $boxes {
      lassign $zone x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}

if {$misses} {
  remove_fillers
  set pins_before [net_pins]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }

  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.03 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose

  # Only new and resized cells move in legalization.
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set pins_after [net_pins]
  puts "ECO nets rerouted: [clear_changed $pins_before $pins_after]"
  global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $report_dir/9_eco_congestion.rpt

  # Diodes go in on the global routes, ahead of the one detailed route.
  # Inserted after it, 17 diodes on a routed chip left 829 markers and a
  # round of detailed routing each. Every other cell is locked meanwhile:
  # a neighbour that the diodes' legalization moved kept its old wires and
  # stopped the detailed route on a pin without access (DRT-1231).
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # A kept wire beside a new cell can leave a pin without an access point
  # (DRT-1231 on _39824_/A1 and a clock leaf in run R15), so the nets of
  # every cell within 3 um of a new one are routed again too.
  global_route -start_incremental
  set pins_now [net_pins]
  puts "ECO nets with diodes: [clear_changed $pins_after $pins_now]"
  puts "ECO nets beside new cells: [clear_neighbours $locked 3.0]"
  global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $report_dir/9_eco_congestion.rpt

  detailed_route -output_drc $report_dir/9_eco_drc.rpt -droute_end_iter 30 -verbose 1
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_route -output_drc $report_dir/9_eco_drc.rpt -droute_end_iter 30 -verbose 1
  }
  filler_placement $fill_cells
  check_placement -verbose
  connect_supplies
  set after "after    repaired, see the ECO check stage"
} else {
  set after "after    no repair needed"
}

# ============================================================================
# Final database
# ============================================================================

set channel [open $report_dir/9_eco.txt w]
puts $channel $before
puts $channel $after
close $channel

save_stage final
write_def $build_dir/final.def

# ----------------------------------------------------------------------------
# eco.tcl : last timing and electrical repair on the routed chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/reports
set spef_dir   [file normalize $build_dir/../signoff/sittellon_nb/parasitics]
set rcx_rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
file mkdir $report_dir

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

# Sign-off's own extraction of this database is used where a full run has
# left it. Before the first run the kit's rules serve for both corners.
define_process_corner -ext_model_index 0 $rcx_rules
set spef_files [dict create slow $spef_dir/slow_1p08V_125C.spef fast $spef_dir/fast_1p32V_m40C.spef]
if {[file exists [dict get $spef_files slow]] && [file exists [dict get $spef_files fast]]} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
  set source "sign-off parasitics"
} else {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/9_eco_own.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/9_eco_own.spef
  }
  set source "own extraction"
}

proc summary {label} {
  set line [format "%-8s setup %8.3f ns  hold slow %8.3f ns  hold fast %8.3f ns  slew %d  cap %d" $label \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] min]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  return $line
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

  set touched 0
  set pins_after [net_pins]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "ECO nets rerouted: $touched"
  global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $report_dir/9_eco_congestion.rpt

  detailed_route -output_drc $report_dir/9_eco_drc.rpt -droute_end_iter 30 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    detailed_route -output_drc $report_dir/9_eco_drc.rpt -droute_end_iter 30 -verbose 1
  }
  filler_placement $fill_cells
  check_placement -verbose
  connect_supplies

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/9_eco_own.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/9_eco_own.spef
  }
  set after [summary after]
} else {
  set after "after    no repair needed"
}

# ============================================================================
# Final database
# ============================================================================

set channel [open $report_dir/9_eco.txt w]
puts $channel "parasitics: $source"
puts $channel $before
puts $channel $after
close $channel

save_stage final
write_def $build_dir/final.def

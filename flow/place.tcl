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
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ============================================================================
# Global placement
# ============================================================================

# Timing-driven placement stays off, as it does on this kit whenever the
# netlist holds scan flops.
global_placement -density 0.55 -pad_left 1 -pad_right 1
save_stage 4_1_gplace

# ============================================================================
# Scan chains
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage 4_2_stitch

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_design_area

# Macro tie cells
# A tie cell that holds one macro pin (mask bits, A_DLY) goes to its pin,
# just inside the corridor. The placer keeps logic out of the corridors,
# so these would otherwise leave 129 tie nets a macro along them.
set block [ord::get_db_block]
set tie_width [[[ord::get_db] findMaster sg13g2_tiehi] getWidth]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set macro [[lindex $loads 0] getInst]
  set pin   [[lindex $loads 0] getBBox]
  set box   [$macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - $tie_width) / 2}]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$box yMax] + [um 3]}]
  } else {
    set y [expr {[$box yMin] - [um 7]}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "Macro tie cells moved to their pins: $moved"

# Column clearance
# Repair puts its buffers along the nets' Steiner trees, so some land in
# the corridors and would be legalized there, and their nets would then
# cross the macros, where Metal2 to Metal4 are blocked. A cell inside the
# column that touches no macro pin is moved to the nearer side of the
# column, and legalization takes it past the halo.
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

set evicted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= $column_x0 || $x >= $column_x1 || $y <= $column_y0 || $y >= $column_y1 || [touches_macro $inst]} {
    continue
  }
  if {$x - $column_x0 < $column_x1 - $x} {
    $inst setLocation [expr {$column_x0 - [$master getWidth]}] [$box yMin]
  } else {
    $inst setLocation $column_x1 [$box yMin]
  }
  incr evicted
}
puts "Cells moved out of the bank column: $evicted"

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

save_stage 4_place

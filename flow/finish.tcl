# ----------------------------------------------------------------------------
# finish.tcl : filler cells, supplies and the finished database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 7_route
set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Filler
# ============================================================================

# Plain fill only. The kit's decap cells break M1.b once wires are in place.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# global_connect skips dont_touch cells, which left the supply pins of the
# host output delay cells on no net. Nothing is held any more after routing.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
connect_supplies

# ============================================================================
# Analog pads
# ============================================================================

# The analog group's supply pads carry no port of this design, so each
# pad pin and its abutting bond pad were two unconnected pins on one
# piece of metal, which LVS reports as a short. They share a net of their
# own. Sign-off's model of the pad is "assign pad = pad", a loop on such a
# net, so its power and IR benches do not build on this database; that
# item is listed as the tool's in signoff/pending.
foreach pad {pad_ana_s0 pad_ana_s1} {
  set net [odb::dbNet_create $block ${pad}_bond]
  $net setSpecial
  [[$block findInst $pad] findITerm pad] connect $net
  [[$block findInst IO_BOND_$pad] findITerm pad] connect $net
}

# ============================================================================
# Checks
# ============================================================================

# Port nets join each pad to its bond pad by abutment and are special, so
# only ordinary signal nets are held to having wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "Unrouted: [$net getName]"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted signal nets have no wires"
}

check_antennas -report_file $report_dir/8_antennas.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/8_power_grid_$net.rpt
}

# ============================================================================
# Database
# ============================================================================

save_stage 8_finish
write_def $build_dir/8_finish.def

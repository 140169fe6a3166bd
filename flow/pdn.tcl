# ----------------------------------------------------------------------------
# pdn.tcl : core ring, straps, SRAM grid and pad feeds
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The two rings stand 5 um apart: TopMetal2 lines wider than 5 um with a
# parallel run over 50 um need that much (TM2.bR); 4 um failed it.
set ring_width    20.0
set ring_spacing  5.0
set ring_offset   6.0
set strap_width   6.0
set strap_pitch   100.0
set rail_width    0.44

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
# The offset of 37.5 um puts one strap in each side halo of the bank
# column, about 6 and 10 um outside its edges, and none in the first
# 40 um of a corridor. A strap there takes a via stack at every
# follow-pin, and those stacks block the tracks at the corridor mouths.
set strap_offset 37.5
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset \
  -extend_to_core_ring

# Via stacks from the rails to TopMetal1 are held to four cuts a level.
# Full-width stacks would block 6 um of Metal2 and Metal4 at every rail.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal1 TopMetal2} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grid
# ============================================================================

# Metal5 straps cross the macros' Metal4 VDD!, VDDARRAY! and VSS! pins.
# A 30 um pitch from a 10 um offset puts a VDD strap over both the
# periphery and the array band in R0 and MX.
set sram_strap_width  1.6
set sram_strap_pitch  30.0
set sram_strap_offset 10.0

define_pdn_grid -name sram -macro -cells $sram_cells -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Trimming would cut the ring at its corners, where both sides share one
# layer and pdngen sees no via.
pdngen -skip_trim

# Without trimming, straps cut by the keep-out leave short TopMetal1 stubs
# between the core edge and the ring. They feed nothing and are removed
# with their vias.
set core_box [$block getCoreArea]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    set stubs {}
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
          && ([$box yMax] <= [$core_box yMin] || [$box yMin] >= [$core_box yMax])} {
        lappend stubs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $box
      }
    }
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach {rect stub} $stubs {
          lassign $rect x0 y0 x1 y1
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            lappend stubs {0 0 0 0} $box
            break
          }
        }
      }
    }
    foreach {rect box} $stubs {
      odb::dbSBox_destroy $box
    }
  }
}

# ============================================================================
# Follow-pin bridges
# ============================================================================

# Below the bank column's west end the follow-pins join the first strap
# inside bank 0's halo to the side-band strap before it, and the column's
# current headed for the south-west pads runs along them between the two
# stacks (run R21: 104% of the Metal1 limit at 1.25 times). Each of those
# rails gets a Metal5 bridge between the two straps' via stacks, which
# overlaps the stacks' Metal5 and takes that current off Metal1. The
# south band holds no pin escapes, so the Metal5 tracks are free there.
set bridge_width 1.6
set metal5       [$tech findLayer Metal5]

set bank0 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"
      && ($bank0 eq "" || [[$inst getBBox] yMin] < [[$bank0 getBBox] yMin])} {
    set bank0 $inst
  }
}
set bank0_box [$bank0 getBBox]
set halo_x0 ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [$bank0_box xMin] && [$box xMax] >= [$bank0_box xMax]
      && [$box yMin] <= [$bank0_box yMin] && [$box yMax] >= [$bank0_box yMax]} {
    set halo_x0 [$box xMin]
  }
}
if {$halo_x0 eq ""} {
  error "no halo found around [$bank0 getName]"
}

set bridges 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  set rails {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"
          && [$box yMin] <= [$core_box yMin] && [$box yMax] >= [$bank0_box yMax]} {
        lappend straps [list [$box xMin] [$box xMax]]
      } elseif {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"
                && [$box yMax] <= [$bank0_box yMin]} {
        lappend rails $box
      }
    }
  }
  set west {}
  set east {}
  foreach strap [lsort -integer -index 0 $straps] {
    if {[lindex $strap 0] < $halo_x0} {
      set west $strap
    } elseif {$east eq ""} {
      set east $strap
    }
  }
  if {$west eq "" || $east eq ""} {
    error "$name: no strap pair across the halo edge at [expr {$halo_x0 / double($dbu)}] um"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach rail $rails {
    if {[$rail xMin] > [lindex $west 0] || [$rail xMax] < [lindex $east 1]} {
      continue
    }
    set middle [expr {([$rail yMin] + [$rail yMax]) / 2}]
    set half   [expr {[um $bridge_width] / 2}]
    odb::dbSBox_create $wire $metal5 [lindex $west 0] [expr {$middle - $half}] \
      [lindex $east 1] [expr {$middle + $half}] STRIPE
    incr count
  }
  if {$count == 0} {
    error "$name: no follow-pin below [$bank0 getName] spans its strap pair"
  }
  incr bridges $count
}
puts "Follow-pin bridges: $bridges"

# ============================================================================
# Pad feeds
# ============================================================================

# The pad nearer ring's net gets a straight TopMetal2 strap. The other net
# passes under that ring on TopMetal1 with TopVia2 at both ends. A VDD
# pad's strap overlaps its TopMetal2 pin, and a VSS pad's strap lands on
# its TopMetal1 bus through TopVia2. Depths count from the pad's core edge
# toward the core.
set feed_width   30.0
set vdd_pin      {-38.5 -23.5}
set vss_bus      {-20.0 -2.0}
set via_pitch    2.0
set via_margin   0.95
set top_via      [$tech findVia TopVia2EWNS]
set top_metal1   [$tech findLayer TopMetal1]
set top_metal2   [$tech findLayer TopMetal2]
set core_box [$block getCoreArea]

proc pad_side {pad} {
  global core_box
  set box [$pad getBBox]
  if {[$box xMax] <= [$core_box xMin]} { return west }
  if {[$box xMin] >= [$core_box xMax]} { return east }
  if {[$box yMax] <= [$core_box yMin]} { return south }
  return north
}

# Rectangle in database units from a span along the pad row and a span of
# depth from the pad's core edge.
proc side_rect {pad side along depth} {
  global dbu
  set box [$pad getBBox]
  lassign [lmap value $along {expr {round($value * $dbu)}}] a0 a1
  lassign [lmap value $depth {expr {round($value * $dbu)}}] d0 d1
  switch $side {
    west  { return [list [expr {[$box xMax] + $d0}] $a0 [expr {[$box xMax] + $d1}] $a1] }
    east  { return [list [expr {[$box xMin] - $d1}] $a0 [expr {[$box xMin] - $d0}] $a1] }
    south { return [list $a0 [expr {[$box yMax] + $d0}] $a1 [expr {[$box yMax] + $d1}]] }
    north { return [list $a0 [expr {[$box yMin] - $d1}] $a1 [expr {[$box yMin] - $d0}]] }
  }
}

# Depth span of a net's ring on one side, from that side's pad edge.
proc ring_depth {net side pad} {
  global dbu
  set pad_box [$pad getBBox]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getWireShapeType] ne "RING"} {
        continue
      }
      set vertical [expr {[$box getDY] > [$box getDX]}]
      switch $side {
        west  { if {$vertical && [$box xMin] < [$pad_box xMax] + 100 * $dbu} { return [list [expr {([$box xMin] - [$pad_box xMax]) / double($dbu)}] [expr {([$box xMax] - [$pad_box xMax]) / double($dbu)}]] } }
        east  { if {$vertical && [$box xMax] > [$pad_box xMin] - 100 * $dbu} { return [list [expr {([$pad_box xMin] - [$box xMax]) / double($dbu)}] [expr {([$pad_box xMin] - [$box xMin]) / double($dbu)}]] } }
        south { if {!$vertical && [$box yMin] < [$pad_box yMax] + 100 * $dbu} { return [list [expr {([$box yMin] - [$pad_box yMax]) / double($dbu)}] [expr {([$box yMax] - [$pad_box yMax]) / double($dbu)}]] } }
        north { if {!$vertical && [$box yMax] > [$pad_box yMin] - 100 * $dbu} { return [list [expr {([$pad_box yMin] - [$box yMax]) / double($dbu)}] [expr {([$pad_box yMin] - [$box yMin]) / double($dbu)}]] } }
      }
    }
  }
  error "no [$net getName] ring beside [$pad getName]"
}

proc via_array {wire rect} {
  global top_via via_pitch via_margin dbu
  lassign $rect x0 y0 x1 y1
  set margin [expr {round($via_margin * $dbu)}]
  set pitch  [expr {round($via_pitch * $dbu)}]
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
      odb::dbSBox_create $wire $top_via $x $y STRIPE
    }
  }
}

# TopMetal1 straps reach into the north and south rings, so a VSS underpass
# there takes the widest gap between them inside the pad's span. A feed
# also keeps clear of the rings that cross its row at the die corners,
# where the last pad's feed once landed VSS vias on the VDD ring.
proc free_span {pad side} {
  global block dbu feed_width
  set box [$pad getBBox]
  set across [expr {$side in {west east}}]
  if {$across} {
    set low [expr {[$box yMin] / double($dbu)}]
  } else {
    set low [expr {[$box xMin] / double($dbu)}]
  }
  set blocked {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach strap [$wire getWires] {
        if {[$strap isVia]} {
          continue
        }
        set layer [[$strap getTechLayer] getName]
        set upright [expr {[$strap getDY] > [$strap getDX]}]
        if {$across && $layer eq "TopMetal2" && !$upright && [$strap getWireShapeType] eq "RING"} {
          lappend blocked [list [expr {[$strap yMin] / double($dbu) - 2}] [expr {[$strap yMax] / double($dbu) + 2}]]
        } elseif {!$across && $upright && ($layer eq "TopMetal1"
                  || ($layer eq "TopMetal2" && [$strap getWireShapeType] eq "RING"))} {
          lappend blocked [list [expr {[$strap xMin] / double($dbu) - 2}] [expr {[$strap xMax] / double($dbu) + 2}]]
        }
      }
    }
  }
  set edges [list [list [expr {$low + 5}] [expr {$low + 5}]]]
  foreach interval [lsort -real -index 0 $blocked] {
    if {[lindex $interval 1] > $low && [lindex $interval 0] < $low + 80} {
      lappend edges $interval
    }
  }
  lappend edges [list [expr {$low + 75}] [expr {$low + 75}]]
  set best {}
  set best_width 0
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set start [lindex $edges [expr {$index - 1}] 1]
    set end   [lindex $edges $index 0]
    if {$end - $start > $best_width} {
      set best_width [expr {$end - $start}]
      set best [list $start $end]
    }
  }
  lassign $best start end
  set width [expr {min($feed_width, $end - $start)}]
  set middle [expr {($start + $end) / 2}]
  return [list [expr {$middle - $width / 2}] [expr {$middle + $width / 2}]]
}

# Span of a net's ring along one side, in um: the extent of its upright
# ring line on the west and east sides, of its level one on the others.
proc ring_along {net side} {
  global dbu
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getWireShapeType] ne "RING"} {
        continue
      }
      set vertical [expr {[$box getDY] > [$box getDX]}]
      if {$side in {west east} && $vertical} {
        return [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
      if {$side in {south north} && !$vertical} {
        return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  error "no [$net getName] ring on the $side side"
}

# The ring's via stacks down to the rails land on TopMetal1, so those of
# the other net go where an underpass runs beneath the ring.
proc clear_stacks {net rect} {
  global dbu
  lassign $rect x0 y0 x1 y1
  set margin [expr {2 * $dbu}]
  set doomed {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box xMax] > $x0 - $margin && [$box xMin] < $x1 + $margin
          && [$box yMax] > $y0 - $margin && [$box yMin] < $y1 + $margin} {
        lappend doomed $box
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  return [llength $doomed]
}

set vdd_net [$block findNet VDD]
set vss_net [$block findNet VSS]
set feeds 0
set cleared 0
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net $vdd_net
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net $vss_net
  } else {
    continue
  }
  set side  [pad_side $pad]
  set along [free_span $pad $side]
  # A pad next to a die corner can have its free span beyond the end of
  # its ring, where a feed would join nothing and its via landings would
  # stand alone (TM2.a, TM2.b). Every core supply pad must feed the ring,
  # so the pad order is mended instead.
  lassign [ring_along $net $side] ring_low ring_high
  if {[lindex $along 0] < $ring_low + 2 || [lindex $along 1] > $ring_high - 2} {
    error [format "no feed for %s (%s): span %.2f to %.2f um outside its ring (%.2f to %.2f um)" \
      [$pad getName] $side {*}$along $ring_low $ring_high]
  }
  set own   [ring_depth $net $side $pad]
  set other [ring_depth [expr {$net eq $vdd_net ? $vss_net : $vdd_net}] $side $pad]
  set start [expr {$net eq $vdd_net ? [lindex $vdd_pin 0] : [lindex $vss_bus 0]}]
  set wire  [odb::dbSWire_create $net ROUTED]
  if {$net eq $vss_net} {
    via_array $wire [side_rect $pad $side $along $vss_bus]
  }
  if {[lindex $own 0] < [lindex $other 0]} {
    odb::dbSBox_create $wire $top_metal2 {*}[side_rect $pad $side $along [list $start [lindex $own 1]]] STRIPE
  } else {
    set strap_end [expr {[lindex $other 0] - 2.5}]
    # The underpass runs across the whole own ring, so that it covers the
    # ring's via stacks instead of ending 0.1 um short of them (TM1.b).
    set under_end [lindex $own 1]
    odb::dbSBox_create $wire $top_metal2 {*}[side_rect $pad $side $along [list $start $strap_end]] STRIPE
    set under [side_rect $pad $side $along [list [expr {$strap_end - 6}] $under_end]]
    odb::dbSBox_create $wire $top_metal1 {*}$under STRIPE
    incr cleared [clear_stacks [expr {$net eq $vdd_net ? $vss_net : $vdd_net}] $under]
    via_array $wire [side_rect $pad $side $along [list [expr {$strap_end - 6}] $strap_end]]
    via_array $wire [side_rect $pad $side $along [list [lindex $own 0] [expr {[lindex $own 0] + 6}]]]
  }
  incr feeds
}
puts "Pad feeds: $feeds, ring vias cleared from underpasses: $cleared"

save_stage 3_pdn

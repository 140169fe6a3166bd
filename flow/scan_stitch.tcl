# ----------------------------------------------------------------------------
# scan_stitch.tcl : eight placed scan chains with lockup latches
# ----------------------------------------------------------------------------

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set chain_count 8
set slice_width 150.0

# ============================================================================
# Netlist helpers
# ============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk back from a clock pin through buffers, inverters and clock gates to
# the pad or clock mux that roots its tree. The result is the root and the
# number of inversions on the way, so a falling-edge flop shows as odd.
proc clock_source {clock_pin} {
  set net [$clock_pin getNet]
  set inversions 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] $inversions]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inversions]
    }
  }
  return [list "" $inversions]
}

proc pad_net {pad pin} {
  set iterm [[[ord::get_db_block] findInst $pad] findITerm $pin]
  return [$iterm getNet]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_cell {master_name name near} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ============================================================================
# Scan flops and their roots
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "no scan flops found"
}

array set root {}
array set falling {}
foreach inst $flops {
  lassign [clock_source [$inst findITerm CLK]] source inversions
  set root([$inst getName]) $source
  set falling([$inst getName]) [expr {$inversions % 2}]
}
set falling_count 0
foreach name [array names falling] {
  incr falling_count $falling($name)
}
puts "Scan: $falling_count falling-edge flops"

# A synchronizer's first stage takes D from a tie cell, a pad or another
# root, and its Q feeds exactly one D pin. No chain may end on one.
proc first_stage {inst} {
  global root
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return 0
  }
  set d [[$inst findITerm D] getNet]
  if {$d eq "NULL" || [llength [$d getBTerms]] > 0} {
    return 1
  }
  set driver [net_driver $d]
  if {$driver eq ""} {
    return 1
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master] || [[$source getMaster] isPad]} {
    return 1
  }
  if {[info exists root([$source getName])] && $root([$source getName]) ne $root([$inst getName])} {
    return 1
  }
  return 0
}

# ============================================================================
# Bands and order
# ============================================================================

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Nearest neighbour within west-to-east slices, as in the reordering method
# of the reference on scan chain reordering after physical design (section 3).
# The slices keep each chain moving toward its scan output on the east side.
# A group is entered on its rising-edge flop nearest the start, because an
# entry on a falling edge would race the root's own tree against the
# lockup latch in front of it.
proc order_group {members start_x start_y} {
  global slice_width falling
  set points {}
  foreach inst $members {
    lassign [centre $inst] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -real -index 0 $points]

  set entry ""
  set best_distance Inf
  set limit [expr {[lindex $points 0 0] + $slice_width}]
  foreach pass {slice group} {
    set index 0
    foreach point $points {
      lassign $point x y inst
      set distance [expr {abs($x - $start_x) + abs($y - $start_y)}]
      if {!$falling([$inst getName]) && ($pass eq "group" || $x < $limit) && $distance < $best_distance} {
        set entry $index
        set best_distance $distance
      }
      incr index
    }
    if {$entry ne ""} {
      break
    }
  }
  if {$entry eq ""} {
    error "clock group of [[lindex $members 0] getName] has no rising-edge flop"
  }
  lassign [lindex $points $entry] cx cy first
  set points [lreplace $points $entry $entry]
  set order [list $first]

  while {[llength $points] > 0} {
    set limit [expr {[lindex $points 0 0] + $slice_width}]
    set slice {}
    set rest {}
    foreach point $points {
      if {[lindex $point 0] < $limit} {
        lappend slice $point
      } else {
        lappend rest $point
      }
    }
    set points $rest
    while {[llength $slice] > 0} {
      set best 0
      set best_distance Inf
      set index 0
      foreach point $slice {
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set point [lindex $slice $best]
      set slice [lreplace $slice $best $best]
      lassign $point cx cy inst
      lappend order $inst
    }
  }
  return $order
}

set by_height {}
foreach inst $flops {
  lassign [centre $inst] x y
  lappend by_height [list $y $x $inst]
}
set by_height [lsort -real -index 0 $by_height]
set total [llength $by_height]

proc group_entry {order index} {
  global root
  set name [[lindex $order $index] getName]
  return [expr {$index == 0 || $root($name) ne $root([[lindex $order [expr {$index - 1}]] getName])}]
}

set core_root [lindex [clock_source [[$block findInst pad_core_clk] findITerm p2c]] 0]
set scan_en_net   [pad_net pad_scan_en p2c]
set test_mode_net [pad_net pad_test_mode p2c]
set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %-7s %-8s %-10s %s" chain flops lockups roots "last flop"]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lmap entry [lrange $by_height $first $last] {lindex $entry 2}]

  # Root groups
  # The core_clk group comes first, because exception 11 of the functional
  # constraints removes the DQ pad paths only to core_clk flops, and an
  # entry on another clock keeps its 7.5 ns crossing bound. The other
  # groups follow west to east in the order of their mean x.
  array unset group
  foreach inst $members {
    lappend group($root([$inst getName])) $inst
  }
  if {![info exists group($core_root)]} {
    error "chain $chain has no core_clk flop to start on"
  }
  set groups {}
  foreach name [array names group] {
    set sum 0.0
    foreach inst $group($name) {
      set sum [expr {$sum + [lindex [centre $inst] 0]}]
    }
    set mean [expr {$name eq $core_root ? -Inf : $sum / [llength $group($name)]}]
    lappend groups [list $mean $name]
  }

  set scan_in [pad_net pad_cha_dq_$chain p2c]
  set pad_box [[$block findInst pad_cha_dq_$chain] getBBox]
  set cx [expr {[$pad_box xMax] / double($dbu)}]
  set cy [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0 / $dbu}]
  set order {}
  foreach entry [lsort -real -index 0 $groups] {
    set part [order_group $group([lindex $entry 1]) $cx $cy]
    lassign [centre [lindex $part end]] cx cy
    lappend order {*}$part
  }

  # A chain ending on a synchronizer's first stage takes the nearest
  # earlier rising-edge flop that is neither a first stage nor a group
  # entry as its last flop instead. So does one ending on a falling-edge
  # flop, which would leave only 15 ns to the tester's strobe.
  if {[first_stage [lindex $order end]] || $falling([[lindex $order end] getName])} {
    set keep [expr {[llength $order] - 2}]
    while {$keep > 0 && ([first_stage [lindex $order $keep]] || [group_entry $order $keep]
                         || $falling([[lindex $order $keep] getName]))} {
      incr keep -1
    }
    set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
  }

  set head [[lindex $order 0] getName]
  if {$root($head) ne $core_root || $falling($head)} {
    error "chain $chain starts on $head, not on a rising-edge core_clk flop"
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[group_entry $order $index] && $falling([[lindex $order $index] getName])} {
      error "chain $chain enters a clock group on the falling-edge flop [[lindex $order $index] getName]"
    }
  }

  # Stitch, with a lockup latch wherever the next flop would take data on
  # the same edge as the flop before it. That is a step from a rising to a
  # falling edge, where the pair would shift as one stage, and a step
  # between clock roots, except from a falling to a rising edge, which has
  # half a shift period of margin against the skew between the roots.
  # GATE_N is taken from the net on the launching flop's own CLK pin, not
  # from its root, so that the latch opens on that flop's edge, inverter
  # included.
  set net $scan_in
  set previous ""
  set lockups 0
  foreach inst $order {
    if {$previous ne ""} {
      set from [$previous getName]
      set to   [$inst getName]
      set edge_step [expr {!$falling($from) && $falling($to)}]
      set root_step [expr {$root($from) ne $root($to) && !($falling($from) && !$falling($to))}]
    }
    if {$previous ne "" && ($edge_step || $root_step)} {
      set latch [new_cell sg13g2_dllrq_1 scan_lockup_${chain}_$lockups $previous]
      set tie   [new_cell sg13g2_tiehi scan_lockup_tie_${chain}_$lockups $previous]
      attach $latch D $net
      attach $latch GATE_N [[$previous findITerm CLK] getNet]
      attach $tie L_HI [new_net scan_lockup_high_${chain}_$lockups]
      attach $latch RESET_B [[$tie findITerm L_HI] getNet]
      set net [new_net scan_lockup_q_${chain}_$lockups]
      attach $latch Q $net
      incr lockups
    }
    attach $inst SCD $net
    attach $inst SCE $scan_en_net
    set net [output_net $inst Q]
    set previous $inst
  }

  # The chain's output takes the channel B pad in test_mode.
  set pad [$block findInst pad_chb_dq_$chain]
  set functional [[$pad findITerm c2p] getNet]
  set mux [new_cell sg13g2_mux2_1 scan_out_mux_$chain $previous]
  lassign [centre $pad] px py
  $mux setLocation [expr {[[$block getCoreArea] xMax] - [um 20]}] [um $py]
  attach $mux A0 $functional
  attach $mux A1 $net
  attach $mux S $test_mode_net
  set out [new_net scan_out_pad_$chain]
  attach $mux X $out
  attach $pad c2p $out

  puts $report [format "%-6d %-7d %-8d %-10d %s" $chain [llength $order] $lockups [llength $groups] [[lindex $order end] getName]]
}
close $report

# Flops that kept their SCE tied would shift nothing, so every one is checked.
foreach inst $flops {
  if {[[$inst findITerm SCE] getNet] ne $scan_en_net} {
    error "scan flop [$inst getName] is not on scan_en"
  }
}
puts "Scan: [llength $flops] flops in $chain_count chains"

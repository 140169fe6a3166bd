# ----------------------------------------------------------------------------
# floorplan.tcl : die, pad ring, bank column, keep-out and rows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# ============================================================================
# Netlist
# ============================================================================

read_lefs
read_libraries
read_verilog $build_dir/synth.v
link_design sittellon_nb
set_dont_use $dont_use

set block [ord::get_db_block]

# ABC buffers
hold_wrappers 1
set abc_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] && ![$inst isDoNotTouch]} {
    lappend abc_buffers [$inst getName]
  }
}
puts "ABC buffers: [llength $abc_buffers]"
if {[llength $abc_buffers] > 0} {
  remove_buffers {*}$abc_buffers
}
hold_wrappers 0

# Tie loads
# Synthesis leaves one tie cell for every reset-less flop's RESET_B and the
# macros' mask and A_DLY pins. Placement shares the loads out among tie
# cells of eight loads at most, so the core is sized for that many.
set tie_loads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr tie_loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
}

# ============================================================================
# Scan flops
# ============================================================================

# Replacing the flops here keeps the swap ahead of the power grid, where
# scan_replace crashes on this kit.
scan_replace

# ============================================================================
# Core and die size
# ============================================================================

set keepout_side 300.0
set die_margin   390.0
set site_width   0.48
set row_height   3.78

set cell_area  0.0
set macro_area 0.0
set cell_count 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_cells  [expr {($tie_loads + 7) / 8}]
set cell_area  [expr {$cell_area + $tie_cells * double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
incr cell_count $tie_cells
puts [format "Tie loads:   %d, sized for %d tie cells" $tie_loads $tie_cells]

# The outline was fixed at RTL freeze, at 52% of the core less the
# keep-out for the netlist of that day, and no longer follows the
# netlist's area.
set core_x0     400.80
set core_y0     400.68
set core_width  1783.68
set core_height 1784.16
set die_side    2585
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# The north row holds 24 pads of 80 um with a gap of at least 1 um beside
# each, because some supply pads break the kit's rules when they abut.
set pad_limited [expr {24 * 80 + 25 * 1 + 2 * 180 + 2 * 140}]
if {$die_side < $pad_limited || $core_x1 + $die_margin > $die_side || $core_y1 + $die_margin > $die_side} {
  error "outline: die $die_side um does not hold the pad row ($pad_limited um) or the core"
}
if {abs($core_x0 / $site_width - round($core_x0 / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "outline: core not on the site and row grid"
}

puts [format "Cells:       %d, %.0f um2" $cell_count $cell_area]
puts [format "Macros:      %.0f um2" $macro_area]
puts [format "Core:        %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_x0 $core_y0]
puts [format "Die:         %.0f x %.0f um" $die_side $die_side]
puts [format "Utilization: %.1f%% of core less keep-out" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_side ** 2)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site CoreSite

# ============================================================================
# Pad ring
# ============================================================================

set pad_offset 140
set pad_length 180
set pad_width  80

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $pad_offset

# North and south rows run west to east, west and east rows north to south.
set north_pads {
  pad_hrx_clk pad_hrx_valid
  pad_hrx_data_0 pad_hrx_data_1 pad_hrx_data_2 pad_hrx_data_3
  pad_hrx_data_4 pad_hrx_data_5 pad_hrx_data_6 pad_hrx_data_7
  pad_vdd_n0 pad_vss_n0
  pad_hrx_ready pad_htx_clk pad_htx_valid
  pad_htx_data_0 pad_htx_data_1 pad_htx_data_2 pad_htx_data_3
  pad_iovss_n0
  pad_htx_data_4 pad_htx_data_5 pad_htx_data_6 pad_htx_data_7
}
# The west row's last place lies below the end of the core ring, where a
# pad can get no feed, so it holds the I/O ground and not a core supply.
set west_pads {
  pad_cha_ce_n_0 pad_cha_ce_n_1 pad_cha_ce_n_2 pad_cha_ce_n_3
  pad_cha_cle pad_cha_ale pad_cha_we_n pad_cha_re_n
  pad_iovdd_w0
  pad_cha_dq_7 pad_cha_dq_6 pad_cha_dq_5 pad_cha_dq_4
  pad_cha_dq_3 pad_cha_dq_2 pad_cha_dq_1 pad_cha_dq_0
  pad_vss_w0 pad_vdd_w0 pad_iovss_w0
}
set east_pads {
  pad_chb_ce_n_0 pad_chb_ce_n_1 pad_chb_ce_n_2 pad_chb_ce_n_3
  pad_chb_cle pad_chb_ale pad_chb_we_n pad_chb_re_n
  pad_vdd_e0 pad_vss_e0 pad_iovdd_e0
  pad_chb_dq_7 pad_chb_dq_6 pad_chb_dq_5 pad_chb_dq_4
  pad_chb_dq_3 pad_chb_dq_2 pad_chb_dq_1 pad_chb_dq_0
  pad_iovss_e0
}
set south_analog_pads {pad_ana_s0 pad_ana_s1}
set south_pads {
  pad_vdd_s0 pad_vss_s0
  pad_spi_sck pad_spi_cs_n pad_spi_mosi pad_spi_miso
  pad_iovdd_s0 pad_nand_wp_n pad_scan_en pad_test_mode pad_rst_n pad_core_clk
  pad_vdd_s1 pad_vss_s1
}

# place_pad takes the pad's lower edge along the row, not its centre.
proc spread_pads {row pads start end} {
  global pad_width
  set pitch [expr {double($end - $start) / [llength $pads]}]
  set index 0
  foreach pad $pads {
    set centre [expr {$start + ($index + 0.5) * $pitch}]
    place_pad -row $row -location [expr {round($centre - $pad_width / 2)}] $pad
    incr index
  }
}

set row_start [expr {$pad_offset + $pad_length}]
set row_end   [expr {$die_side - $pad_offset - $pad_length}]

spread_pads IO_NORTH $north_pads $row_start $row_end
spread_pads IO_WEST  [lreverse $west_pads] $row_start $row_end
spread_pads IO_EAST  [lreverse $east_pads] $row_start $row_end

# The analog pads sit under the keep-out so that the analog group reaches
# them without crossing our ring.
set analog_centres [list [expr {round($core_x0 + 100)}] [expr {round($core_x0 + 200)}]]
foreach pad $south_analog_pads centre $analog_centres {
  place_pad -row IO_SOUTH -location [expr {$centre - $pad_width / 2}] $pad
}
spread_pads IO_SOUTH $south_pads [expr {round($core_x0 + $keepout_side + 10)}] $row_end

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 pad_* -offset {5.0 -70.0}
remove_io_rows

# ============================================================================
# Analog keep-out
# ============================================================================

set analog_boxes {}
foreach pad $south_analog_pads {
  set box [[$block findInst $pad] getBBox]
  lappend analog_boxes [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set keepout_core [list $core_x0 $core_y0 [expr {$core_x0 + $keepout_side}] [expr {$core_y0 + $keepout_side}]]
set keepout_channel [list [tcl::mathfunc::min {*}$analog_boxes] $row_start \
  [tcl::mathfunc::max {*}$analog_boxes] $core_y0]

odb::dbBlockage_create $block {*}[lmap value $keepout_core {um $value}]
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  foreach box [list $keepout_core $keepout_channel] {
    odb::dbObstruction_create $block $layer {*}[lmap value $box {um $value}]
  }
}
puts [format "Keep-out:    core (%.2f %.2f %.2f %.2f), channel (%.2f %.2f %.2f %.2f)" \
  {*}$keepout_core {*}$keepout_channel]

# ============================================================================
# Bank column
# ============================================================================

set macro_height 118.78
set bank_width   784.48
set spare_width  416.64
set corridor     80.0
set back_gap     12.0
set north_strip  100.0
set side_halo    30.0
set pin_halo     2.0

set column_x0 [snap [expr {$core_x0 + ($core_width - $bank_width) / 2}] $site_width]
set column_x1 [expr {$column_x0 + $bank_width}]

set banks {}
set spare {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "bank index not found in [$inst getName]"
    }
    lappend banks [list $index $inst]
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set spare $inst
  }
}
if {[llength $banks] != 10 || $spare eq ""} {
  error "expected ten 256x64 macros and one 256x32, found [llength $banks] and [llength $spare]"
}

# The spare sits beside the column's north-east corner, level with the
# top bank, with its pins up toward the host logic in the north strip.
set spare_y [snap [expr {$core_y1 - $north_strip - $macro_height}] 0.42]
set spare_x [snap [expr {$column_x1 + 2 * $side_halo}] $site_width]
$spare setOrient MX
$spare setLocation [um $spare_x] [um $spare_y]
$spare setPlacementStatus FIRM

# Stack from the top down in five facing pairs. Each pair has its upper
# macro in R0 (pins on the bottom edge) and its lower macro in MX, so that
# both pin edges face the corridor between them.
set top [expr {$core_y1 - $north_strip + $back_gap}]
foreach bank [lsort -integer -decreasing -index 0 $banks] {
  lassign $bank index inst
  if {$index % 2} {
    set y [snap [expr {$top - $back_gap - $macro_height}] 0.42]
    $inst setOrient R0
  } else {
    set y [snap [expr {$top - $corridor - $macro_height}] 0.42]
    $inst setOrient MX
  }
  $inst setLocation [um $column_x0] [um $y]
  $inst setPlacementStatus FIRM
  set top $y
}
set column_y0 $top
if {$column_y0 < $core_y0 + 10} {
  error [format "bank column starts %.1f um above the core edge" [expr {$column_y0 - $core_y0}]]
}
puts [format "Column:      x %.2f to %.2f, y %.2f to %.2f" $column_x0 $column_x1 $column_y0 [expr {$core_y1 - $north_strip}]]

# ============================================================================
# Halos and corridors
# ============================================================================

# Hard halos on the side edges keep the column's edges free for the vertical
# host buses. Pin edges get a narrow halo for pin access only.
foreach inst [concat [lmap bank $banks {lindex $bank 1}] [list $spare]] {
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set x0 [expr {[$box xMin] / double($dbu) - $side_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $side_halo}]
  set y0 [expr {[$box yMin] / double($dbu) - ($pins_up ? $back_gap : $pin_halo)}]
  set y1 [expr {[$box yMax] / double($dbu) + ($pins_up ? $pin_halo : $back_gap)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Corridors take pin escapes, A_DOUT buffers and hold cells, not logic.
# The blockages are soft: global placement keeps logic out, while repair
# buffers may still be legalized there. A partial blockage traps the
# placer's cells in the middle of the column, out of the legalizer's reach.
foreach bank $banks {
  lassign $bank index inst
  if {$index % 2 == 0} {
    set box [$inst getBBox]
    set y0 [expr {[$box yMax] / double($dbu) + $pin_halo}]
    set y1 [expr {$y0 + $corridor - 2 * $pin_halo}]
    create_blockage -region [list $column_x0 $y0 $column_x1 $y1] -soft
  }
}

# ============================================================================
# Rows and tracks
# ============================================================================

cut_rows -halo_width_x $side_halo -halo_width_y $pin_halo

set keepout_top   [um [expr {$core_y0 + $keepout_side}]]
set keepout_right [um [expr {$core_x0 + $keepout_side}]]
set site_dbu      [um $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box xMin] >= $keepout_right} {
    continue
  }
  set first [expr {int(ceil(double($keepout_right - [$box xMin]) / $site_dbu))}]
  set sites [expr {[$row getSiteCount] - $first}]
  set name  [$row getName]
  set site  [$row getSite]
  set orient [$row getOrient]
  set origin_x [expr {[$box xMin] + $first * $site_dbu}]
  set origin_y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_dbu
  }
}

# Corridor rows
# Only the rows next to each pin edge are kept in a corridor, for the tie
# cells, A_DOUT buffers and hold cells. The middle rows go, through the
# side halos too, because their follow-pins would take via stacks to every
# TopMetal1 strap that crosses the corridor, and those stacks block the
# horizontal tracks that the pin escapes need at the corridor mouths.
set edge_rows 3
set corridor_bands {}
foreach bank $banks {
  lassign $bank index inst
  if {$index % 2 == 0} {
    set box [$inst getBBox]
    set y0 [expr {[$box yMax] + [um [expr {$pin_halo + $edge_rows * $row_height}]]}]
    set y1 [expr {$y0 + [um [expr {$corridor - 2 * ($pin_halo + $edge_rows * $row_height)}]]}]
    lappend corridor_bands [list $y0 $y1]
  }
}
set column_x0_dbu [um [expr {$column_x0 - $side_halo}]]
set column_x1_dbu [um [expr {$column_x1 + $side_halo}]]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set middle 0
  foreach band $corridor_bands {
    lassign $band y0 y1
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set middle 1
    }
  }
  if {!$middle || [$box xMax] <= $column_x0_dbu || [$box xMin] >= $column_x1_dbu} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set x0     [$box xMin]
  set x1     [$box xMax]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  incr removed
  set west_sites [expr {($column_x0_dbu - $x0) / $site_dbu}]
  set east_sites [expr {($x1 - $column_x1_dbu) / $site_dbu}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $site_dbu
  }
  if {$east_sites > 0} {
    set east_x [expr {$x1 - $east_sites * $site_dbu}]
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_dbu
  }
}
puts "Corridor rows: $removed cut at the column"

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ============================================================================
# Port registers
# ============================================================================

# Each corridor end holds the registers of both banks of its pair that
# serve the pins nearer to it: the low halves and the controls at the west
# end, the high halves at the east end. The address registers go east
# too. Their pins lie mid-edge, as far from either end, and with them the
# west mouth carried 32 wires more than the east one and overflowed. The
# spare RAM's port registers sit over its pin edge. They are set out in
# rows at the density below and held fixed through global placement, so
# that the logic around them is drawn to the corridor ends. Placement
# releases them before repair.
set port_density 0.50
set port_height  160.0

array unset row_orient
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

proc members_area {members} {
  global dbu
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Members fill the box row by row from the bottom, each followed by
# enough empty sites to keep the density.
proc set_out {name box members} {
  global row_orient port_density site_width row_height
  lassign [lmap value $box {um $value}] x0 y0 x1 y1
  set x $x0
  set y $y0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x1} {
      set x $x0
      set y [expr {$y + [um $row_height]}]
    }
    if {$y + [um $row_height] > $y1 || ![info exists row_orient($y)]} {
      error "$name: no room for [$inst getName] in its box"
    }
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set step [expr {int(ceil($width / $port_density / [um $site_width])) * [um $site_width]}]
    set x [expr {$x + $step}]
  }
  puts [format "Port cells:  %-12s %4d in (%.2f %.2f %.2f %.2f)" $name [llength $members] {*}$box]
}

array unset port_cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {g_bank\\?\[(\d+)\\?\]\.u_port\.(.*)$} [$inst getName] -> index rest]} {
    set half [expr {[regexp {_high_q|_high\.|^addr_q} $rest] ? "east" : "west"}]
    lappend port_cells([expr {$index / 2}],$half) $inst
  } elseif {[string match {u_core.u_spare.*} [$inst getName]]} {
    lappend port_cells(spare) $inst
  }
}

# Blocks stay clear of every macro, halo and the keep-out. A block whose
# corridor mouth is level with an obstacle is narrowed to the space left
# and made taller (corridor 0 west, beside the keep-out). One that meets
# an obstacle above or below the corridor middle is cut at it and widened
# (corridor 4 east, under the spare RAM's back halo). Sliding that block
# down instead would put its lowest rows beyond the reach of the pins.
set obstacles {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc blocking {box} {
  global obstacles
  lassign $box x0 y0 x1 y1
  set found {}
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$x0 < $ox1 - 0.001 && $x1 > $ox0 + 0.001 && $y0 < $oy1 - 0.001 && $y1 > $oy0 + 0.001} {
      lappend found $obstacle
    }
  }
  return $found
}

foreach pair {0 1 2 3 4} {
  set lower [lindex [lsearch -index 0 -inline $banks [expr {2 * $pair}]] 1]
  set corridor_mid [expr {[[$lower getBBox] yMax] / double($dbu) + $corridor / 2}]
  foreach half {west east} {
    set members $port_cells($pair,$half)
    set area [expr {1.25 * [members_area $members] / $port_density}]
    if {$half eq "west"} {
      set anchor [snap_down [expr {$column_x0 - $side_halo}] $site_width]
    } else {
      set anchor [snap [expr {$column_x1 + $side_halo}] $site_width]
    }

    # Width left along the corridor mouth
    set reach Inf
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy0 >= $corridor_mid || $oy1 <= $corridor_mid} {
        continue
      }
      if {$half eq "west" && $ox1 <= $anchor} {
        set reach [expr {min($reach, $anchor - $ox1)}]
      } elseif {$half eq "east" && $ox0 >= $anchor} {
        set reach [expr {min($reach, $ox0 - $anchor)}]
      }
    }
    set height $port_height
    set width  [snap [expr {$area / $height}] $site_width]
    if {$width > $reach} {
      set width  [snap_down $reach $site_width]
      set height [snap [expr {$area / $width}] $row_height]
    }
    set y0 [snap [expr {$corridor_mid - $height / 2}] $row_height]
    if {$half eq "west"} {
      set box [list [expr {$anchor - $width}] $y0 $anchor [expr {$y0 + $height}]]
    } else {
      set box [list $anchor $y0 [expr {$anchor + $width}] [expr {$y0 + $height}]]
    }

    # Cut at obstacles above or below, and widen to keep the density
    foreach obstacle [blocking $box] {
      lassign $obstacle ox0 oy0 ox1 oy1
      lassign $box x0 y0 x1 y1
      if {$oy0 > $corridor_mid} {
        set y1 [expr {$y0 + [snap_down [expr {$oy0 - $y0}] $row_height]}]
      } elseif {$oy1 < $corridor_mid} {
        set y0 [expr {$y1 - [snap_down [expr {$y1 - $oy1}] $row_height]}]
      } else {
        break
      }
      set width [snap [expr {$area / ($y1 - $y0)}] $site_width]
      if {$half eq "west"} {
        set box [list [expr {$anchor - $width}] $y0 $anchor $y1]
      } else {
        set box [list $anchor $y0 [expr {$anchor + $width}] $y1]
      }
    }
    lassign $box x0 y0 x1 y1
    if {[llength [blocking $box]] > 0 || $y0 > $corridor_mid || $y1 < $corridor_mid} {
      error [format "port_${pair}_$half: no clear place for the block (%.2f %.2f %.2f %.2f)" {*}$box]
    }
    set_out port_${pair}_$half $box $members
  }
}

set spare_box [$spare getBBox]
set spare_x0  [expr {[$spare_box xMin] / double($dbu)}]
set spare_x1  [expr {[$spare_box xMax] / double($dbu)}]
set spare_top [snap [expr {[$spare_box yMax] / double($dbu) + $pin_halo}] $row_height]
set height [snap [expr {1.25 * [members_area $port_cells(spare)] / $port_density / ($spare_x1 - $spare_x0)}] $row_height]
set_out port_spare [list $spare_x0 $spare_top $spare_x1 [expr {$spare_top + $height}]] $port_cells(spare)

# ============================================================================
# SPI clock root and output register
# ============================================================================

# spi_miso launches on the falling spi_sck edge and has half the period
# for its clock insertion and the pad's 4.5 ns into the board load. With
# the clock mux placed among the SPI logic, 1.4 mm from the sck pad, the
# insertion came to 1.9 ns. The mux therefore sits at the sck pad and the
# register with its clock inverter at the miso pad, in the rows between
# the core's south edge and the bank column.
proc pad_driver {pad pin} {
  global block
  foreach iterm [[[[$block findInst $pad] findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on $pad/$pin"
}

proc place_at_pad {inst pad row} {
  global block core_y0 row_height row_orient dbu
  set box [[$block findInst $pad] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set site [um 0.48]
  set x [expr {(($centre - $width / 2) / $site) * $site}]
  set y [um [expr {$core_y0 + $row * $row_height}]]
  $inst setOrient $row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "SPI cell:    %-40s at (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set spi_mux [$block findInst u_core.u_spi_clk_mux.u_cell]
set miso_register [pad_driver pad_spi_miso c2p]
set miso_inverter ""
foreach iterm [[[$miso_register findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set miso_inverter [$iterm getInst]
  }
}
if {$miso_inverter eq "" || ![string match sg13g2_inv_* [[$miso_inverter getMaster] getName]]} {
  error "spi_miso register [$miso_register getName] has no clock inverter"
}
place_at_pad $spi_mux pad_spi_sck 0
place_at_pad $miso_register pad_spi_miso 1
place_at_pad $miso_inverter pad_spi_miso 0

save_stage 2_floorplan

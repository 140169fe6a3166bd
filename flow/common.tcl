# ----------------------------------------------------------------------------
# common.tcl : paths, libraries and database loading
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir    $::env(FLOW_BUILD)
set sdc_file     $::env(FLOW_SDC)

set sram_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set dont_use   {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# ============================================================================
# Libraries
# ============================================================================

proc read_lefs {} {
  global platform_dir kit_ref sram_cells
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach cell $sram_cells {
    read_lef $kit_ref/sg13g2_sram/lef/$cell.lef
  }
}

proc read_libraries {} {
  global platform_dir kit_ref sram_cells
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner slow $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty -corner fast $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  foreach cell $sram_cells {
    read_liberty -corner slow $kit_ref/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit_ref/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
  }
}

# ============================================================================
# Stage databases
# ============================================================================

# Clock nets are routed on Metal4 and Metal5 alone and estimated with
# those layers' RC. With the platform's one clock RC and clock routing
# on Metal2 to Metal5, the router put long branches on the upper layers
# and short ones lower, and the port registers spread from about 0.12 ns
# on the tree's estimates to 0.47 ns on global-route parasitics (0.285 ns
# with the layers held, run R22's trial).
#
# Sign-off times the slow corner with the extracted capacitance times 1.12
# and the fast corner with 0.88. The platform's wire estimates are scaled
# the same way, so that repair sees the parasitics that sign-off will; at
# nominal capacitance the routed chip came out 0.6 ns worse than its
# global-route estimate.
#
# Metal5 takes this chip's own capacitance. The platform's 8.57e-5 pF/um
# comes from designs without a Metal5 grid, and here the crossbar runs on
# Metal5 beside the straps: a fit of the kit's extraction of run R22's
# finished database (43,046 nets, 1,265 mm of Metal5) gave 1.97e-4 pF/um
# on Metal5 and Metal2 to Metal4 within 12% of the platform.
set layer_capacitance {Metal5 1.97E-04}
proc set_corner_rc {{scales {slow 1.12 fast 0.88}}} {
  global platform_dir layer_capacitance
  source $platform_dir/setRC.tcl
  set channel [open $platform_dir/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  foreach {corner scale} $scales {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
        if {[dict exists $layer_capacitance $layer]} {
          set cap [dict get $layer_capacitance $layer]
        }
        set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
        set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $scale}]
      }
    }
    set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
  }
}

proc load_stage {name} {
  global build_dir dont_use
  read_libraries
  read_db $build_dir/$name.odb
  set_dont_use $dont_use
  set_corner_rc
}

proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
}

# The repair sessions after the tree hold every net to a 1.0 ns edge,
# below the library's 2.5 ns. On run R17 the reset mux after the core reset
# synchronizer (an o21ai_1) drove 140 fF with a 2.1 ns edge and 1.85 ns
# of delay, inside the library's limit, so no repair took it, and 102
# registers missed recovery by up to 0.47 ns at the slow corner. The
# limit is the flow's own and stays out of the hand-off SDC. At placement
# it kept repair_design busy for over 20 minutes without an end (run R18),
# so that stage keeps the library's limit.
set flow_max_transition 1.0
proc flow_slew_limit {} {
  global flow_max_transition
  set_max_transition $flow_max_transition [current_design]
}

# Worst core_clk setup slack at the slow corner, in ns
proc core_setup {} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -scenes slow -path_group core_clk -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst == 1e30} {
    error "no core_clk setup path at the slow corner"
  }
  return $worst
}

# The same in func and in bist. The bist SDC replaces the session's own,
# which the restore script then reads again.
proc core_setup_modes {restore} {
  global sdc_file
  set func [core_setup]
  read_sdc [file join [file dirname $sdc_file] bist.sdc]
  set_propagated_clock [all_clocks]
  set_false_path -to [get_ports {htx_data* htx_valid hrx_ready}]
  set bist [core_setup]
  uplevel #0 $restore
  return [list $func $bist]
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Cells added after the grid (scan lockups, repair buffers) need the same
# supply connections, so every stage that adds cells calls this again.
proc connect_supplies {} {
  add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
  add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
  add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
  add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
  global_connect
}

# Wrapper cells are instances in the RTL. They are held while buffers are
# removed or repaired, and released again, because global_connect skips
# do-not-touch instances.
proc hold_wrappers {flag} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_cell [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# ============================================================================
# Timing summary
# ============================================================================

# Slow-corner setup slack by clock group, one worst path per endpoint.
# htx_clk is hrx_clk forwarded, so a path between the two is no crossing.
# Paths between domains and from rst_n carry a set_max_delay bound and
# are summed apart. Paths from the DQ pins (read data and scan inputs)
# are also apart, because the port entry gives the inout pins a buf_4
# driver and the 10 pF board load together, so the timer sees a buf_4
# driving 10 pF on their input side.
proc clock_domain {clock} {
  if {$clock eq "htx_clk"} {
    return hrx_clk
  }
  return $clock
}

proc report_timing_summary {mode path} {
  set ends [find_timing_paths -path_delay max -corner slow \
    -group_path_count 1000000 -endpoint_path_count 1]
  array set worst {}
  array set total {}
  array set failing {}
  array set count {}
  set registers {}
  foreach end $ends {
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set stop  [get_property $end endpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock   [get_property $end endpoint_clock]
    set start_name [expr {$start_clock in {"" NULL} ? "" : [get_name $start_clock]}]
    set end_name   [expr {$end_clock in {"" NULL} ? "" : [get_name $end_clock]}]
    set start_port [$start is_top_level_port]
    set stop_port  [$stop is_top_level_port]
    if {$start_port && [string match {ch[ab]_dq*} [get_full_name $start]]} {
      set group "DQ inputs"
    } elseif {$start_name eq "" || [clock_domain $start_name] ne [clock_domain $end_name]} {
      set group "asynchronous bounds"
    } else {
      set group $end_name
    }
    if {![info exists worst($group)] || $slack < $worst($group)} {
      set worst($group) $slack
    }
    incr count($group)
    if {$slack < 0} {
      set total($group) [expr {[info exists total($group)] ? $total($group) + $slack : $slack}]
      incr failing($group)
    }
    if {$group eq "core_clk" && !$start_port && !$stop_port} {
      lappend registers [list $slack [get_full_name $start] [get_full_name $stop]]
    }
  }

  set channel [open $path w]
  puts $channel [format "%-22s %9s %11s %9s %9s" "group ($mode)" wns_ns tns_ns failing endpoints]
  foreach group {core_clk hrx_clk htx_clk spi_sck "asynchronous bounds" "DQ inputs"} {
    if {![info exists worst($group)]} {
      puts $channel [format "%-22s %9s" $group "none"]
      continue
    }
    puts $channel [format "%-22s %9.3f %11.3f %9d %9d" $group [expr {min($worst($group), 0.0)}] \
      [expr {[info exists total($group)] ? $total($group) : 0.0}] \
      [expr {[info exists failing($group)] ? $failing($group) : 0}] $count($group)]
  }
  puts $channel ""
  # Register paths are listed by register pair, bits and pins aside, so
  # that one wide bus does not fill the list.
  array set pair_worst {}
  foreach entry [lsort -real -index 0 $registers] {
    lassign $entry slack start stop
    set pair [regsub -all {\[\d+\]|\$_\w+/\w+} "$start $stop" ""]
    if {![info exists pair_worst($pair)]} {
      set pair_worst($pair) $entry
    }
  }
  set worst_pairs [lsort -real -index 0 [lmap pair [array names pair_worst] {set pair_worst($pair)}]]
  puts $channel "Worst core_clk register paths, one per register pair"
  foreach entry [lrange $worst_pairs 0 9] {
    puts $channel [format "%8.3f  %s  ->  %s" {*}$entry]
  }
  close $channel
  puts "Timing summary ($mode): $path"
}

# ============================================================================
# Wire checks
# ============================================================================

proc clear_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]
        && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# A signature of every signal net's wire (its shape and data counts), to
# find the wires that a step changed. The wire's getLength returns a
# pointer in Tcl, a new one at each call, so it serves no comparison.
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
      dict set lengths [$net getName] "[$wire count] [$wire length]"
    }
  }
  return $lengths
}

# The nets whose wires differ from those recorded.
proc changed_wires {before} {
  set names {}
  dict for {name signature} [wire_lengths] {
    if {[dict exists $before $name] && [dict get $before $name] ne $signature} {
      lappend names $name
    }
  }
  return $names
}

# ============================================================================
# Rebuffer chains
# ============================================================================

# Setup repair can leave long strings of single-load rebuffer cells on a
# side path (55 in a row before the spare port's reader register after
# placement, 48 after the tree stage's repair on run R21), each adding
# about 0.1 ns. A run of four or more is cut back to its first cell, which
# then drives the load at the end of the run. The list is checked before
# the call, because remove_buffers with no names strips every buffer in
# the design, the clock trees too.
proc single_rebuffer_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [$other getInst]
      }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
        && [string match rebuffer* [[lindex $loads 0] getName]]} {
      return [lindex $loads 0]
    }
  }
  return ""
}

proc remove_rebuffer_chains {} {
  set chain_next [dict create]
  set chain_fed  [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      set next [single_rebuffer_load $inst]
      if {$next ne ""} {
        dict set chain_next [$inst getName] $next
        dict set chain_fed [$next getName] 1
      }
    }
  }
  set chain_buffers {}
  dict for {head next} $chain_next {
    if {[dict exists $chain_fed $head]} {
      continue
    }
    set run {}
    set name $head
    while {[dict exists $chain_next $name]} {
      set name [[dict get $chain_next $name] getName]
      lappend run $name
    }
    if {[llength $run] >= 3} {
      lappend chain_buffers {*}$run
    }
  }
  puts "Rebuffer chain cells removed: [llength $chain_buffers]"
  if {[llength $chain_buffers] > 0} {
    remove_buffers {*}$chain_buffers
  }
}

# ============================================================================
# Scan enable tree
# ============================================================================

# The mission-mode SDCs hold scan_en at 0, and the resizer leaves a
# constant net alone, so no repair after placement touched its tree. On
# run R28 the tree stage moved cgate_121 and cgate_91 1.1 mm from the
# buf_1 that fed them at placement, and those branches reached 2.715 ns
# at slow against the library's 2.507 ns. The pin is set free for the
# repair and held again after it.
proc repair_design_with_scan_enable {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# Pins of the tree from the pad through its buffers and inverters to the
# scan flops, the clock-gate enables and the antenna diodes
proc scan_enable_pins {} {
  set root [get_pins -quiet pad_scan_en/p2c]
  if {$root eq ""} {
    error "no scan_en pad output"
  }
  set pins [list $root]
  set drivers [list $root]
  while {[llength $drivers] > 0} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      lappend pins $load
      set cell [get_cells -of_objects $load]
      if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pins $output
          lappend drivers $output
        }
      }
    }
  }
  if {[llength $pins] < 2} {
    error "scan_en pad drives no pins"
  }
  return $pins
}

# Pins over a limit from the timer's check report, in which every line
# must be a heading or a violation
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 1000000 -digits 4
  set report [sta::redirect_string_end]
  set names [dict create]
  foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      dict set names $pin 1
    } elseif {![regexp {^(|max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
      error "unparsed slew check line: $line"
    }
  }
  return $names
}

# Worst edge of the tree at the worst corner, the pins over a bar, and
# the pins over the limit that the session's constraints and libraries
# give them
proc scan_enable_slew {bar} {
  set violators [slew_violators]
  set worst 0.0
  set worst_pin ""
  set over_bar 0
  set over_limit 0
  set pins [scan_enable_pins]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $bar} {
      incr over_bar
    }
    if {[dict exists $violators $name]} {
      incr over_limit
    }
  }
  return [dict create pins [llength $pins] worst $worst worst_pin $worst_pin over_bar $over_bar over_limit $over_limit]
}

proc scan_enable_line {label bar} {
  set slew [scan_enable_slew $bar]
  return [format "%-22s pins %5d  worst %.3f ns at %s  over %.2f ns %4d  over limit %4d" $label \
    [dict get $slew pins] [dict get $slew worst] [dict get $slew worst_pin] $bar \
    [dict get $slew over_bar] [dict get $slew over_limit]]
}

# ----------------------------------------------------------------------------
# eco.tcl : repair rounds on the routed chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set report_dir $build_dir/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set step           $::env(ECO_STEP)
set round          $::env(ECO_ROUND)
set timing_modes   $::env(ECO_MODES)
set timing_corners $::env(ECO_CORNERS)
set hold_margin  0.05
# Probed endpoints get a delay cell under this hold slack. On run R15's
# finished database 0.05 ns listed 113 scan endpoints at the fast corner,
# 28 of them missing; the probes read parasitics scaled as sign-off's and
# came out 0.05 ns more pessimistic than sign-off there.
set probe_margin 0.03
set clock_slew_limit 0.135
set delay_cell   sg13g2_dlygate4sd3_1
# Setup slack at the slow corner that each delay cell needs.
set hold_setup_room 1.0
# The host outputs' forwarded clock mixes corners in a two-corner session,
# so their hold is taken from the one-corner sessions.
set host_outputs  {htx_data* htx_valid hrx_ready}
# The resizer skips nets that case analysis holds constant, and the test
# ports are constant in every mode, so their trees kept every slew miss
# through run R28's round (cgate_121/SCE at 2.715 ns against 2.507 ns).
# The design repair runs with them released.
set test_ports    {scan_en test_mode}
set fanout_limit  8
# Endpoints within this setup slack are recorded ahead of the repair.
set setup_window  1.0
file mkdir $report_dir

# ============================================================================
# Round files
# ============================================================================

# Round 0 measures the balanced database, and round N repairs the
# database of round N-1 and measures its own.
proc round_database {number} {
  return [expr {$number == 0 ? "8_balance" : "9_eco_$number"}]
}

proc round_file {number name} {
  global report_dir
  return $report_dir/9_eco_round${number}_$name
}

proc round_spef {number corner} {
  global build_dir
  return $build_dir/9_eco_round${number}_$corner.spef
}

# The data lines of a round file. A file that is missing or lacks its
# end line stops the session.
proc round_lines {file} {
  if {![file exists $file]} {
    error "ECO: $file missing"
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![string match "# end*" [lindex $lines end]]} {
    error "ECO: $file unfinished"
  }
  return [lsearch -all -inline -not -glob $lines #*]
}

# ============================================================================
# Extraction and antenna check
# ============================================================================

# The round's database is checked for antennas as sign-off checks it, by
# the technology LEF's rules with no margin, on every net. The check comes
# first, because extract_parasitics drops the router's patches, and the
# session saves nothing.
if {$step eq "extract"} {
  set database [round_database $round]
  load_stage $database

  set antennas [check_antennas -report_file [round_file $round antennas.rpt]]
  set channel [open [round_file $round antennas.tsv] w]
  puts $channel "# antenna check of $database"
  puts $channel "antennas\t$antennas"
  if {$antennas > 0} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [ant::check_net_violation [$net getName]]} {
        puts $channel "net\t[$net getName]"
      }
    }
  }
  puts $channel "# end"
  close $channel
  puts "ECO round $round: $antennas antenna nets in $database"

  # Sign-off's slow corner takes the capacitance times 1.12 and its fast
  # corner 0.88, so each corner gets its own scaled copy. Each adjust_rc
  # scales the extracted values, not those of the call before.
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  foreach {corner factor} {slow 1.12 fast 0.88 typ 1.0} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef [round_spef $round $corner]
  }
  exit
}

# ============================================================================
# Timing sessions
# ============================================================================

# The pads' outside pins carry the board load, which their Liberty limits
# do not cover. Sign-off holds them to their tables' range instead, so
# they are listed apart.
proc board_pin {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  return [expr {$slash > 0 && $inst ne "NULL" && [string match sg13g2_IOPad* [[$inst getMaster] getName]]
                && [string range $name [expr {$slash + 1}] end] eq "pad"}]
}

# Pins over their slew or capacitance limit, from the timer's check
# report, in which every line must be a heading or a violation.
proc limit_violations {kind} {
  global report_dir
  set file $report_dir/9_eco_checks_[pid].txt
  report_check_types -max_$kind -violators -max_count 1000000 -digits 4 > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  file delete $file
  set found {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin limit value]} {
      lappend found $pin $value $limit
    } elseif {![regexp {^(|max slew|max capacitance|Pin\s+Limit\s+\S+\s+Slack|-+)$} $line]} {
      error "ECO: unparsed $kind check line: $line"
    }
  }
  return $found
}

proc slack_ns {seconds} {
  return [expr {$seconds > 1.0 ? "inf" : [format %.4f [expr {1e9 * $seconds}]]}]
}

# One mode at one corner a session, as sign-off times them: worst slacks,
# every setup endpoint that misses, every hold endpoint under the probe
# margin, and every pin over its slew or capacitance limit.
if {$step eq "timing"} {
  set mode     $::env(ECO_MODE)
  set corner   $::env(ECO_CORNER)
  set database [round_database $round]
  read_corner $corner
  read_db $build_dir/$database.odb
  read_spef [round_spef $round $corner]
  set ::clock_tree_built 1
  read_sdc [file join [file dirname $sdc_file] $mode.sdc]
  read_sdc [file join [file dirname $sdc_file] signoff analog_pads.sdc]
  set_propagated_clock [all_clocks]
  signoff_analysis

  set scene [sta::find_scene $corner]
  set channel [open [round_file $round ${mode}_$corner.tsv] w]
  puts $channel "# $database, mode $mode, corner $corner"
  puts $channel "worst\tsetup\t[slack_ns [sta::worst_slack_scene $scene max]]"
  puts $channel "worst\thold\t[slack_ns [sta::worst_slack_scene $scene min]]"
  set counts [dict create setup 0 hold 0 slew 0 capacitance 0]
  foreach {kind delay slack_max} [list setup max 0 hold min $probe_margin] {
    foreach end [find_timing_paths -path_delay $delay -slack_max $slack_max \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      puts $channel [format "%s\t%s\t%.4f" $kind [get_full_name [get_property $end endpoint]] $slack]
      if {$slack < 0} {
        dict incr counts $kind
      }
    }
  }
  # The 20 worst endpoints of each kind, for the comparison with
  # sign-off's timer.
  foreach {kind delay} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      puts $channel [format "rank\t%s\t%s\t%.4f" $kind [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
  }
  foreach kind {slew capacitance} {
    foreach {pin value limit} [limit_violations $kind] {
      if {[board_pin $pin]} {
        puts $channel "board_$kind\t$pin\t$value\t$limit"
      } else {
        puts $channel "$kind\t$pin\t$value\t$limit"
        dict incr counts $kind
      }
    }
  }
  puts $channel "# end"
  close $channel
  puts [format "ECO round %d, %s at %s: setup %s ns, hold %s ns, %d setup and %d hold endpoints miss, %d slew and %d capacitance pins over" \
    $round $mode $corner [slack_ns [sta::worst_slack_scene $scene max]] [slack_ns [sta::worst_slack_scene $scene min]] \
    [dict get $counts setup] [dict get $counts hold] [dict get $counts slew] [dict get $counts capacitance]]

  # Sign-off holds clock pins to 150 ps at the typical corner. A port
  # register that the tree stage hung on a distant tree net for its
  # arrival can miss that on the wire alone (155 ps over 900 um in runs
  # R15 and R16).
  if {$mode eq "func" && $corner eq "typ"} {
    set channel [open [round_file $round clock_slew.tsv] w]
    puts $channel "# register clock pins over $clock_slew_limit ns at typical"
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
      if {[get_property $pin is_register_clock] && [get_property $pin slew_max] > $clock_slew_limit} {
        puts $channel [format "%s\t%.4f" [get_full_name $pin] [get_property $pin slew_max]]
        incr count
      }
    }
    puts $channel "# end, $count pins"
    close $channel
    puts "ECO round $round clock slew: $count register clock pins over $clock_slew_limit ns"
  }
  exit
}


# ============================================================================
# Probe results
# ============================================================================

# The worst hold slack of every endpoint that gets a delay cell: in shift
# and capture, every endpoint that a session listed, where the clock muxes
# put both sides of the clock crossings on core_clk; in func and bist,
# the host outputs and every endpoint that misses.
proc probe_endpoints {number} {
  global timing_modes timing_corners host_outputs
  set outputs {}
  foreach port [get_ports $host_outputs] {
    lappend outputs [get_full_name $port]
  }
  set worst [dict create]
  foreach mode $timing_modes {
    foreach corner $timing_corners {
      set file [round_file $number ${mode}_$corner.tsv]
      foreach line [round_lines $file] {
        if {![string match hold\t* $line]} {
          continue
        }
        if {![regexp {^hold\t(\S+)\t(-?[0-9.]+)$} $line -> name slack]} {
          error "ECO: unparsed line in $file: $line"
        }
        if {$mode in {func bist} && $slack >= 0 && [lsearch -exact $outputs $name] < 0} {
          continue
        }
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
          dict set worst $name $slack
        }
      }
    }
  }
  return $worst
}

# The timer's pin for a probe endpoint, or the pad pin of an output port.
proc probe_pin {name} {
  if {[string first / $name] < 0} {
    set pattern pad_[string map {[ _ ] {}} $name]/c2p
  } else {
    # The instance's brackets are escaped, a bus pin's subscript is not.
    set slash [string last / $name]
    set pattern [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]/[string range $name [expr {$slash + 1}] end]
  }
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] != 1} {
    error "ECO: no single pin for probe endpoint $name"
  }
  return $pin
}

proc pin_net {pin} {
  return [[[sta::sta_to_db_pin $pin] getNet] getName]
}

# A delay cell ahead of each listed endpoint, or ahead of the pad of a
# listed output port; two in series where one (about 0.3 ns at the fast
# corner) would not reach the margin. An endpoint whose net the hold
# repair has changed already has a hold buffer ahead of it.
proc insert_hold_delays {worst nets} {
  global probe_margin delay_cell round
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name slack} $worst {
    set pin [probe_pin $name]
    if {[pin_net $pin] ne [dict get $nets $name]} {
      puts [format "ECO hold delay: none ahead of %s, buffered by the hold repair (probe slack %.3f ns)" $name $slack]
      continue
    }
    # Each delay cell needs 1.0 ns of setup slack at the slow corner (it
    # takes about 0.7 ns there), and an endpoint gets only as many as its
    # setup can take, whether its hold misses or not. On run R18's
    # finished database a delay cell for a probe slack of 0.011 ns took a
    # return_word register's setup to -0.474 ns.
    set setup [get_property $pin slack_max]
    set cells [expr {($probe_margin - $slack) > 0.28 ? 2 : 1}]
    if {$setup ne "INF"} {
      set cells [expr {min($cells, int(floor($setup / $::hold_setup_room)))}]
    }
    if {$cells <= 0} {
      puts [format "ECO hold delay: none ahead of %s (probe slack %.3f ns, setup slack %.3f ns)" [get_full_name $pin] $slack $setup]
      continue
    }
    set load [sta::sta_to_db_pin $pin]
    # At the pin, not at the cell's origin: an SRAM's origin lies up to
    # 400 um from its data pins, and delay cells placed there drove that
    # wire with a 1.5 ns edge (run R17).
    set box [$load getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_${round}_hold_$count -location $location
      incr count
    }
    puts [format "ECO hold delay: %d x %s ahead of %s (probe slack %.3f ns)" $cells $delay_cell [get_full_name $pin] $slack]
  }
  return $count
}

# The register clock pins that the typical session listed.
proc clock_slew_pins {number} {
  set file [round_file $number clock_slew.tsv]
  set names {}
  foreach line [round_lines $file] {
    if {![regexp {^(\S+)/CLK\t[0-9.]+$} $line -> name]} {
      error "ECO: unparsed clock slew line in $file: $line"
    }
    lappend names $name
  }
  return $names
}

# The kinds of miss that the judge of the rounds found in a database.
proc miss_kinds {number} {
  set file [round_file $number misses.tsv]
  set kinds {}
  foreach line [round_lines $file] {
    if {![regexp {^(setup|hold|slew|capacitance|antenna|markers)\t} $line -> kind]} {
      error "ECO: unparsed line in $file: $line"
    }
    lappend kinds $kind
  }
  return [lsort -unique $kinds]
}

# A buffer halfway along the wire to each listed clock pin, ahead of the
# timing repair, which then sees its delay.
proc split_clock_wires {names} {
  global round
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/CLK]
    if {[llength $pin] != 1} {
      error "ECO: no single clock pin for $name"
    }
    set sink [[sta::sta_to_db_pin $pin] getInst]
    set driver NULL
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "ECO: no driver on the clock net of $name"
    }
    lassign [$sink getLocation] x0 y0
    lassign [$driver getLocation] x1 y1
    set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -buffer_name eco_${round}_clock_$count -location $location
    puts "ECO clock buffer eco_${round}_clock_$count ahead of [get_full_name $pin] at $location"
    incr count
  }
  return $count
}

# Nets over the fanout limit, diodes not counted. The design repair leaves
# clock nets alone, and the tree builder gave one gated tree's root 16
# leaf buffers on run R34 (clkbuf_0_u_core.u_tags.flags_clk), which
# sign-off's electrical check fails.
proc fanout_nets {} {
  global fanout_limit
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {$driver ne "" && [llength $loads] > $fanout_limit} {
      lappend nets [list $net $driver $loads]
    }
  }
  return $nets
}

# Each such net's loads go in groups of at most the limit, taken in order
# of x, behind a buffer of the driver's own master at the group's middle.
proc split_fanout_nets {nets} {
  global round fanout_limit
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach entry $nets {
    lassign $entry net driver loads
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      set master sg13g2_buf_8
    }
    set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[[$iterm getInst] getLocation]}]]
    set groups [expr {([llength $sorted] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set pins {}
      set x 0.0
      set y 0.0
      foreach entry [lrange $sorted $first [expr {$first + $size - 1}]] {
        lassign $entry iterm px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          error "ECO: no single pin $name"
        }
        lappend pins $pin
      }
      set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
      insert_buffer -buffer_cell $master -load_pins $pins -buffer_name eco_${round}_fanout_$count -location $location
      puts "ECO fanout buffer eco_${round}_fanout_$count ($master) on [$net getName] for [llength $pins] loads at $location"
      incr count
    }
  }
  return $count
}

# The tree stage moves clock gates to balance their branches, which left
# some far from their enable logic: the tx_fifo entry gates' enables came
# over 149 fF from a nor4_2 with a 1.96 ns edge, and repair_timing left
# them at -0.47 ns on run R17. A buffer beside each such driver takes the
# wire, ahead of the timing repair. An enable that an earlier round
# buffered keeps its one buffer.
proc buffer_gate_enables {margin} {
  global round
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set enable [$inst findITerm GATE]
    # The database's names escape their brackets, as the timer's patterns do.
    set pin [get_pins -quiet "[$inst getName]/GATE"]
    if {[llength $pin] != 1} {
      error "ECO: no single GATE pin on [$inst getName]"
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $margin} {
      continue
    }
    set driver NULL
    foreach iterm [[$enable getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match eco_*_gate_* [$driver getName]]} {
      continue
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -buffer_name eco_${round}_gate_$count \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr count
  }
  return $count
}

# On the paths that still miss setup after the resizing, a stage whose
# output edge at the slow corner is over $slew_limit ns and whose delay is
# over $delay_limit ns drives more wire than it can. On run R18's finished
# database, with the ECO of commit 764a9de, the worst path (a nor3_2 onto
# 82 fF, 0.82 ns) and a bank write-data path (a buf_1 onto 184 fF,
# 1.01 ns) were of this kind, and resizing alone did not mend them. A
# buffer becomes a sg13g2_buf_8, which keeps its net and so its
# parasitics; any other cell but a register, clock gate or macro gets a
# sg13g2_buf_8 beside it for all its loads, which takes the wire.
proc mend_slow_stages {margin slew_limit delay_limit changed} {
  global round
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set done [dict create]
  set resized 0
  set buffered 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set input_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
        set input_arrival $arrival
        continue
      }
      set delay [expr {$input_arrival eq "" ? 0 : $arrival - $input_arrival}]
      set slew [get_property $pin slew_max]
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {$slew <= $slew_limit || $delay <= $delay_limit || [dict exists $done $name]
          || [dict exists $changed [[$iterm getNet] getName]]} {
        continue
      }
      dict set done $name 1
      if {[regexp {^sg13g2_buf_[124]$} $master]} {
        $inst swapMaster $buffer_master
        puts [format "ECO slow stage: %s %s -> sg13g2_buf_8 (edge %.3f ns, delay %.3f ns)" $name $master $slew $delay]
        incr resized
      } elseif {[[$inst getMaster] isCore] && ![regexp {dfr|dll|lgcp|dly|buf_8|buf_16} $master]} {
        lassign [$inst getLocation] x y
        set buffer eco_${round}_stage_$buffered
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer
        puts [format "ECO slow stage: %s after %s %s (edge %.3f ns, delay %.3f ns)" $buffer $name $master $slew $delay]
        incr buffered
      }
    }
  }
  return [list $resized $buffered]
}

# ============================================================================
# Repair guards
# ============================================================================

# The resizer counts antenna diodes as loads, which sign-off's fanout check
# does not. On run R28 it took 20 nets that met the limit for fanout
# misses (net3602 held eight gates and a diode) and split each with
# sg13g2_buf_1 cells spread over up to 930 um. Such nets are held through
# the design repair.
proc diode_fanout_nets {} {
  global fanout_limit
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          incr diodes
        }
      }
    }
    if {$loads > $fanout_limit && $loads - $diodes <= $fanout_limit} {
      lappend nets $net
    }
  }
  return $nets
}

proc setup_slacks {} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $::setup_window \
                 -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $slacks
}

# An endpoint that misses setup at the slow corner after the repair, and
# lost more than 0.01 ns to it, loses the cells that the repair added on
# its path, and the cells that it resized there get their old master.
proc undo_setup_losses {before masters} {
  set removed {}
  set reverted {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : $::setup_window}]
    if {$slack >= $old - 0.01} {
      continue
    }
    set cells {}
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {![dict exists $masters $cell]} {
        lappend removed $cell
        lappend cells $cell
      } elseif {[dict get $masters $cell] ne [[$inst getMaster] getName]} {
        lappend reverted $cell
        lappend cells $cell
      }
    }
    puts [format "ECO setup loss: %s from %.3f to %.3f ns, cells %s" $name $old $slack [lsort -unique $cells]]
  }
  set removed [lsort -unique $removed]
  set reverted [lsort -unique $reverted]
  set block [ord::get_db_block]
  foreach cell $reverted {
    set inst [$block findInst $cell]
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $cell]]
  }
  # remove_buffers with no names strips every buffer in the design.
  if {$removed ne {}} {
    remove_buffers {*}$removed
  }
  return [list [llength $removed] [llength $reverted]]
}

# ============================================================================
# Route session
# ============================================================================

# The repaired database is routed in a session of its own, so that the
# route can run again without the repair. Antennas are checked after
# every detailed route, the last one too, and repaired with diodes for at
# most two passes. Run R21 checked only ahead of its second pass, and the
# route of that pass left net9297 at a ratio of 255.8 against 200.
if {$step eq "route"} {
  load_stage 9_eco_${round}_repaired
  routing_layers
  # Filler leaves the antenna diodes no room.
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  lassign [repair_routed_antennas $locked [route_eco 5]] markers antennas
  filler_placement $fill_cells
  check_placement -verbose
  connect_supplies

  set channel [open [round_file $round route.txt] w]
  puts $channel "# route of 9_eco_$round"
  puts $channel "markers\t$markers"
  puts $channel "antennas\t$antennas"
  puts $channel "# end"
  close $channel
  puts "ECO round $round route: $markers router markers, $antennas antenna nets"
  save_stage 9_eco_$round
  write_def $build_dir/9_eco_$round.def
  exit
}

# ============================================================================
# Repair session
# ============================================================================

if {$step ne "repair"} {
  error "ECO: unknown step $step"
}
set previous [expr {$round - 1}]
set source   [round_database $previous]
load_stage $source
routing_layers
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
signoff_analysis

# Session-only exception, as in the tree and route stages: the host
# outputs, whose forwarded clock mixes both corners in one session.
set_false_path -to   [get_ports {htx_data* htx_valid hrx_ready}]

# Filler goes ahead of the placement estimate. Removed after it, the
# deleted cells left the estimator in an inconsistent state (EST-0104).
remove_fillers

# extract_parasitics drops the router's patches from the database, so the
# extraction runs in a session of its own that saves nothing, and this
# session reads its SPEF files. The placement estimate comes first and
# covers only the nets that the repair creates or changes. Without it the
# resizer saw such nets with no wire at all (EST-0027): on run R28 it hung
# eight loads over 446 um on a new sg13g2_buf_1 (fanout9643, 207 fF, 1.04 ns)
# and took u_cpl.ahead_word from +0.31 to -1.02 ns at the slow corner.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [round_spef $previous $corner]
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

# The round's judge decides that a repair is due. Timing, slew and
# capacitance misses, or clock pins over the probe's limit, start the
# timing repair below. Antennas and router markers alone go to the route
# session, which checks and repairs antennas after its route.
set before [summary before]
set kinds [miss_kinds $previous]
set probed [probe_endpoints $previous]
set clock_pins [clock_slew_pins $previous]
set fanout_over [fanout_nets]
puts "ECO round $round on $source: misses [join $kinds {, }]; [dict size $probed] probe endpoints, [llength $clock_pins] clock pins, [llength $fanout_over] nets over the fanout limit"
set misses [expr {[llength $clock_pins] > 0 || [llength $fanout_over] > 0
                  || [llength [lsearch -all -regexp $kinds {^(setup|hold|slew|capacitance)$}]] > 0}]

# ============================================================================
# Repair
# ============================================================================

# net_pins and clear_changed (reroute.tcl) record cells and connections
# first, so that only the nets whose pins were added, removed or moved
# lose their wires.
if {$misses} {
  # The report's name is held in a variable, as in the other stages.
  # Given as a command's result, it came out as a garbled file name in the
  # working folder in the trials on run R22's databases.
  set congestion_report [round_file $round congestion.rpt]
  set wires_start [wire_lengths]
  set pins_before [net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  set setup_before [setup_slacks]
  global_route -start_incremental
  puts "ECO clock buffers: [split_clock_wires $clock_pins]"

  # Design repair
  set diode_nets [diode_fanout_nets]
  foreach net $diode_nets {
    $net setDoNotTouch 1
  }
  unset_case_analysis [get_ports $test_ports]
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  set_case_analysis 0 [get_ports $test_ports]
  foreach net $diode_nets {
    $net setDoNotTouch 0
  }
  puts "ECO design repair: [llength $diode_nets] nets over the fanout limit by their diodes alone left as they were"
  puts "ECO fanout buffers: [split_fanout_nets [fanout_nets]]"

  puts "ECO clock-gate enable buffers: [buffer_gate_enables 0.1]"
  # The setup repair only resizes cells. On run R18, when new nets had no
  # parasitics, the 1.0 ns edge limit here put a buf_1 on 368 fF of the
  # reset fan-out, and a pin swap rerouted a nand4_1 net to 158 fF: setup
  # went from -0.33 to -1.99 ns.
  repair_timing -setup -setup_margin 0.03 -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -verbose
  # A net that the repairs above changed has a placement estimate only, so
  # its edge is not judged here: the clock-gate enable drivers, whose long
  # wires now hang on the new enable buffers, still read as slow.
  set pins_repaired [net_pins]
  set changed [dict create]
  dict for {name pins} $pins_repaired {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  lassign [mend_slow_stages 0.05 0.5 0.35 $changed] resized buffered
  puts "ECO slow stages: $resized buffers resized, $buffered buffers added"
  set probe_nets [dict map {name slack} $probed {pin_net [probe_pin $name]}]
  repair_timing -hold -hold_margin $hold_margin -verbose
  puts "ECO hold delay cells: [insert_hold_delays $probed $probe_nets]"

  # A bank port cell stays at its corridor's end. One that the repair had
  # resized was unlocked for legalization, and on run R18 it went 83 um
  # away among the locked cells; a resized port cell gets its old master
  # back, so that it keeps its place.
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_core\.g_bank\\?\[\d+\\?\]\.u_port\.} $name]
        && [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
      incr restored
    }
  }
  puts "ECO bank port cells given their old master back: $restored"

  set locked [legalize_changed $masters]
  lassign [undo_setup_losses $setup_before $masters] removed reverted
  puts "ECO cells on paths that lost setup: $removed removed, $reverted given their old master back"
  if {$removed + $reverted > 0} {
    set locked [legalize_changed $masters]
    summary undone
  }

  set pins_after [net_pins]
  puts "ECO nets rerouted: [clear_changed $pins_before $pins_after]"
  global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $congestion_report
  route_unrouted_nets

  # Diodes go in on the global routes, ahead of the one detailed route.
  # Inserted after it, 17 diodes on a routed chip left 829 markers and a
  # round of detailed routing each. Every other cell is locked meanwhile:
  # a neighbour that the diodes' legalization moved kept its old wires and
  # stopped the detailed route on a pin without access (DRT-1231).
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  # Diodes only. The repair still rewrites the detailed wires of nets that
  # it visits: on run R19 the wire of a net whose pins had not changed
  # (net669) came out of this session longer, the router kept it, and
  # sign-off found the net open. Every wire that differs from the finished
  # database's is therefore cleared below and routed again.
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion -diode_only
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # A pin left without an access point (DRT-1231) is handled in
  # route_eco. Rerouting the nets of every cell within 3 um of a new one
  # as well, as run R15 did, gave over 20,000 markers a pass.
  # With most nets detail-routed, repair_antennas reads the chip as
  # detail-routed (GRT-0121) and leaves the global routes that it turned
  # into wires on the rerouted nets: coarse wires off the tracks, which
  # the router then kept as routing. On a trial from run R18's finished
  # database, 15,505 markers (shorts, spacing, off-grid, minimum area)
  # stood still through three iterations. Every net changed since the
  # repair began loses its wires again here.
  global_route -start_incremental
  set pins_now [net_pins]
  puts "ECO nets with diodes: [clear_changed $pins_after $pins_now]"
  puts "ECO nets cleared after the antenna repair: [clear_changed $pins_before $pins_now]"
  set names [changed_wires $wires_start]
  puts "ECO nets whose wires changed in this session, cleared: [clear_wires $names] [lrange $names 0 49]"
  global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $congestion_report
  route_unrouted_nets

  connect_supplies
  set after [summary repaired]
} else {
  set after "after    no timing repair, antennas and markers to the route session"
}
save_stage 9_eco_${round}_repaired

# ============================================================================
# Repair summary
# ============================================================================

set channel [open [round_file $round repair.txt] w]
puts $channel $before
puts $channel $after
puts $channel "# end"
close $channel
puts $after

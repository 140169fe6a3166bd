# ----------------------------------------------------------------------------
# synth.tcl : ORFS synthesis with clock gates inferred from register enables
# ----------------------------------------------------------------------------

# ============================================================================
# Clock gates from register enables
# ============================================================================

# Registers that keep a free clock: port and macro register groups that the
# clock report judges, the hrx_clk and spi_sck logic, the host FIFOs, and
# every synchronizer and reset stage (specification, section 8.1). The
# schedulers' cycle, die state and poll timer registers, the channels' bank
# write and returned words and the completion queue's look-ahead word have
# RTL gates with registered enables instead, because their load enables come
# from across the chip (cgate_104/GATE at -0.507 ns on run R28 when gated
# here).
set ::gate_min_registers 2
set ::gate_kept_free {
  u_core.u_chan_a.u_phy.*
  u_core.u_chan_b.u_phy.*
  u_core.u_host_rx.*
  u_core.u_host_tx.*
  u_core.u_rx_fifo.*
  u_core.u_tx_fifo.*
  u_core.u_spi.*
  u_core.g_bank*
  u_core.u_spare.*
  u_core.g_core_reset*
  u_core.u_cfg.wp_n*
  *sync*
}

proc cell_list {selection} {
  set names {}
  foreach line [split [string trim [yosys tee -q -s result.string select -list {*}$selection]] \n] {
    if {$line ne ""} {
      lappend names [lindex [split $line /] end]
    }
  }
  return $names
}

proc infer_clock_gates {} {
  # Clock gating acts on whole modules, so the registers that keep a free
  # clock first lose their enable to a multiplexer, which is what flop
  # mapping would give them anyway.
  set enabled [llength [cell_list {t:$_DFFE_P*}]]
  set kept {}
  foreach pattern $::gate_kept_free {
    lappend kept "c:$pattern"
    if {[llength $kept] > 1} {
      lappend kept %u
    }
  }
  yosys select -set gate_kept_free {*}$kept {t:$_DFFE_P*} %i
  set free [llength [cell_list @gate_kept_free]]
  yosys dffunmap -ce-only @gate_kept_free

  # Registers clocked from an RTL gate keep their enable as a multiplexer,
  # so that no second gate goes in behind the first. The selection takes
  # every register type with an enable, because a word that loads zero in
  # part of its load cycles becomes a synchronous-reset type ($_SDFFCE_).
  yosys select -set behind_rtl_gate t:sg13g2_slgcp_1 %x:+\[GCLK\] %x:+\[C\] \
    {t:$_DFFE_*} {t:$_SDFFE_*} {t:$_SDFFCE_*} {t:$_DFFSRE_*} {t:$_ALDFFE_*} %u %u %u %u %i
  set behind [llength [cell_list @behind_rtl_gate]]
  set behind_plain [llength [cell_list {@behind_rtl_gate t:$_DFFE_P* %i}]]
  yosys dffunmap -ce-only @behind_rtl_gate
  yosys select -clear
  set candidates [llength [cell_list {t:$_DFFE_P*}]]
  if {$candidates + $free + $behind_plain != $enabled} {
    error "clock gating: $enabled enabled registers, $free kept free, $behind behind RTL gates, $candidates left"
  }
  set before [cell_list t:sg13g2_slgcp_1]
  yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::gate_min_registers

  # The new gates have SCE unconnected: join it to the core's scan enable.
  set added [lmap cell [cell_list t:sg13g2_slgcp_1] {expr {$cell in $before ? [continue] : $cell}}]
  # Each new gate is named cgate_N, so that later stages and reports can
  # tell it from the RTL's own clk_gate instances (u_gate.u_cell).
  yosys cd $::env(DESIGN_NAME)
  set index 0
  foreach cell $added {
    yosys connect -port $cell SCE scan_en_core
    yosys rename $cell cgate_$index
    incr index
  }
  yosys cd ..
  set report "registers with an enable $enabled, kept free $free, behind RTL gates $behind, gated [expr {$candidates - [llength [cell_list {t:$_DFFE_P*}]]}], gates inferred [llength $added], RTL gates [llength $before]"
  yosys log "Clock gates: $report"
  if {[llength $added] == 0} {
    error "no clock gate inferred"
  }
  set file [open $::env(REPORTS_DIR)/clock_gates.txt w]
  puts $file $report
  close $file
}

# ============================================================================
# Load enables from a change of value
# ============================================================================

# These registers take a new next value every cycle in the RTL, which is
# nearly always their present one: timing register copies, slot owners,
# counts and flags that change a few times in a page transfer. Each gets the load
# enable "next value differs from the present one", which changes nothing
# at its output, so that the clock gates below can stop it. The BIST
# registers at the macros' BIST pins are left out, because they launch into
# the early macro clock.
set ::change_enable_map [file join [file dirname [file normalize [info script]]] change_enable.v]
set ::change_enabled {
  u_core.u_slots.slot_state
  u_core.u_slots.own_chan_a
  u_core.u_slots.own_chan_b
  u_core.u_slots.own_host_read
  u_core.u_slots.own_host_write
  u_core.u_chan_?.u_sched.timeout_load
  u_core.u_chan_?.u_sched.poll_load
  u_core.u_chan_?.u_sched.poll_load_zero
  u_core.u_chan_?.u_sched.select_gap
  u_core.g_queue*.u_queue.count
  u_core.u_cpl.errors
  u_core.u_cpl.*_count
  u_core.u_cpl.link_owed
  u_core.u_decode.queue_push
  u_core.u_mbist.macro_done
  u_core.u_mbist.state_q
  u_core.u_mbist_cmp.fail
  u_core.u_mbist_cmp.done
  u_core.u_cfg.result_done
  u_core.u_cfg.result_fail
}

proc add_change_enables {} {
  set report [open $::env(REPORTS_DIR)/change_enables.txt w]
  set total 0
  foreach pattern $::change_enabled {
    set cells [cell_list [list w:$pattern %ci1 {t:$adff} {t:$dff} %u %i]]
    puts $report [format "%-40s %3d registers" $pattern [llength $cells]]
    if {[llength $cells] == 0} {
      close $report
      error "change enables: no register without an enable drives $pattern"
    }
    yosys techmap -map $::change_enable_map {*}[lmap cell $cells {string cat "c:" $cell}]
    incr total [llength $cells]
  }
  puts $report "total $total registers"
  close $report
}

# ============================================================================
# ORFS synthesis
# ============================================================================

# The gates go in just ahead of flop mapping, after the register renames.
# ORFS reaches Yosys passes through Tcl's unknown command, so a procedure of
# the pass's name runs in its place. SYNTH_CLOCK_GATES=0 leaves every enable
# as a multiplexer, for the capture check's reference netlist.
proc dfflibmap {args} {
  if {![info exists ::env(SYNTH_CLOCK_GATES)] || $::env(SYNTH_CLOCK_GATES)} {
    infer_clock_gates
  }
  yosys dfflibmap {*}$args
}

# The change enables go in on the coarse, flattened netlist.
proc synth {args} {
  yosys synth {*}$args
  set steps [lindex $args [expr {[lsearch -exact $args -run] + 1}]]
  if {[lsearch -exact $args -flatten] >= 0 && [string match *:fine $steps]} {
    add_change_enables
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl

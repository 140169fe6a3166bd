# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clock taps and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

set mode        [expr {[info exists ::env(CTS_MODE)] ? $::env(CTS_MODE) : "func"}]
set report_dir  $build_dir/reports
set hold_margin 0.08
file mkdir $report_dir

# Database names keep the netlist's escapes, so they serve as patterns.
# Names from the timer do not, and get their brackets escaped.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc escaped {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Clock latency at a pin on the slow corner. The smaller of the two edge
# arrivals is the one launched by the rising source edge. A register
# samples on the rising edge at its own pin, which behind a clock inverter
# comes from the source's falling edge half a period later. Pad and buffers
# make that edge about 0.7 ns slower than the rising one here.
proc arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || abs($rise) > 1e6 || abs($fall) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  if {[get_property $pin is_register_clock] && $rise > $fall} {
    set period [get_property [lindex [get_property $pin clocks] 0] period]
    return [expr {$rise - $period / 2.0}]
  }
  return [expr {min($rise, $fall)}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc timing_summary {file mode} {
  set channel [open $file w]
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts $channel [format "%-8s %-5s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" \
      $mode $scene \
      [expr {1e9 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e9 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
  close $channel
  puts [exec cat $file]
}

# ============================================================================
# Test-mode hold
# ============================================================================

# Each scan mode has its own SDC and a session holds one, so the stage
# runs again for shift and for capture on the database of the run before.
if {$mode ne "func"} {
  set stages {shift {5_1_cts 5_2_cts} capture {5_2_cts 5_cts}}
  lassign [dict get $stages $mode] source_stage target_stage
  load_stage $source_stage
  set ::clock_tree_built 1
  read_sdc [file join [file dirname $sdc_file] $mode.sdc]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  repair_timing -hold -hold_margin $hold_margin -verbose
  detailed_placement
  check_placement -verbose
  connect_supplies

  estimate_parasitics -placement
  timing_summary $report_dir/${target_stage}_$mode.txt $mode
  save_stage $target_stage
  exit
}

load_stage 4_place
read_constraints
set block [ord::get_db_block]

# ============================================================================
# Loads kept off the trees
# ============================================================================

# The macro clock pins, the test inputs of the clock muxes and the htx_clk
# buffer must not be balanced with the registers. They come off their nets
# here and are hung on taps of the finished trees.
set core_root [[[$block findInst pad_core_clk] findITerm p2c] getNet]
set hrx_mux   [$block findInst u_core.u_hrx_clk_mux.u_cell]
set spi_mux   [$block findInst u_core.u_spi_clk_mux.u_cell]
set hrx_root  [[$hrx_mux findITerm X] getNet]
set spi_root  [[$spi_mux findITerm X] getNet]
set htx_input [[$block findInst u_core.u_htx_clk_buf.u_cell] findITerm A]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}
foreach mux [list $hrx_mux $spi_mux] {
  [$mux findITerm A1] disconnect
}
$htx_input disconnect

# The RE# registers launch the read strobe, which must reach its pin
# within 7.8 ns of the edge at the slow corner through the test-mode gate
# and a pad that take about 5.6 ns into the board load. A balanced leaf
# arrives near 3.0 ns, so these two are clocked early from a tap as well.
set strobe_registers {}
foreach pin [get_fanin -to [get_ports {cha_re_n chb_re_n}] -startpoints_only -flat] {
  set name [get_full_name $pin]
  if {[string match */CLK $name]} {
    set iterm [$block findITerm [escaped $name]]
    lappend strobe_registers $iterm
    $iterm disconnect
  }
}

# The falling-edge capture registers of both channels share one clock
# inverter, so each gets its own next to its register.
repair_clock_inverters

# spi_miso launches on the falling edge and its pad has only the half
# period, so its clock inverter stays at the root of the SPI tree.
set miso_clock [[[$block findInst {u_core.u_spi.spi_miso$_DFF_NN0_}] findITerm CLK] getNet]
foreach iterm [$miso_clock getITerms] {
  if {[$iterm isOutputSignal]} {
    set miso_inverter [[$iterm getInst] findITerm A]
  }
}
$miso_inverter disconnect

# ============================================================================
# Clock gate clusters
# ============================================================================

# Synthesis gives each enable one gate. The builder hangs gates, like
# macros, on the shallow tree of the root net and builds an H-tree below
# each, so on run R28's first call the clock of cgate_104 came 0.8 ns ahead
# of its registers' and its enable lost as much against their own D. Each
# inferred gate is copied here, one copy for every cluster of at most 8
# registers, placed at the cluster's middle and sharing the gate's clock,
# enable and scan enable. Below a copy the builder still builds two
# buffer levels, and the gate clocks came 0.57 ns ahead of their registers
# on the trials of run R29. With the freed registers gated again and the
# trunk sized, global route then read hold -0.484 ns at slow, beyond the
# detailed route's bar, so the copies are left off by default
# (CTS_GATE_COPIES=1 makes them).
set gate_copies_on [expr {[info exists ::env(CTS_GATE_COPIES)] ? $::env(CTS_GATE_COPIES) : 0}]
if {[info exists ::env(CTS_GATE_SUBTREES)] ? $::env(CTS_GATE_SUBTREES) : 1} {
  set gate_copies_on 0
}
set gate_cluster_size 8

proc clusters {iterms size} {
  set count [llength $iterms]
  if {$count <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [iterm_location $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_location $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [iterm_location $a] $axis] - [lindex [iterm_location $b] $axis]}
  }} $axis] $iterms]
  set parts [expr {int(ceil($count / double($size)))}]
  set cut [expr {int(round($count * ($parts / 2) / double($parts)))}]
  return [concat [clusters [lrange $ordered 0 [expr {$cut - 1}]] $size] \
                 [clusters [lrange $ordered $cut end] $size]]
}

set gate_copies 0
set gates_split 0
foreach gate [$block getInsts] {
  set name [$gate getName]
  if {!$gate_copies_on || ![regexp {^cgate_\d+$} $name]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $registers] <= $gate_cluster_size} {
    continue
  }
  set index 0
  foreach cluster [clusters $registers $gate_cluster_size] {
    set x [expr {round([mean [lmap iterm $cluster {lindex [iterm_location $iterm] 0}]])}]
    set y [expr {round([mean [lmap iterm $cluster {lindex [iterm_location $iterm] 1}]])}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_$index]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}_${index}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr index
    incr gate_copies
  }
  incr gates_split
}
puts "Clock gates split by cluster: $gates_split, copies added: $gate_copies"
if {$gate_copies > 0} {
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  estimate_parasitics -placement
}

# ============================================================================
# Gate subtrees
# ============================================================================

# The builder hangs every gate on a tree of its own, like a macro, and
# builds two buffer levels below it, so a gate led its registers by
# 0.57 ns on the trials of run R29. Trial t3 removed those levels after
# the tree was built, but the builder had already hung each gate on its
# macro tree early enough for the deeper subtree, so the gated registers
# came early and hold repair gave up. Here the tree script builds each
# core_clk gate's subtree before the tree. The registers are cut into
# clusters of at most 8 within gate_span_limit, and a gate with clusters
# far apart gets a copy for each one. A gate drives its cluster directly
# up to gate_direct_load and through one buffer beyond it. The builder
# then sees each gate as a register and puts it in a leaf with the free
# registers, so its registers come one gate delay after theirs
# (CTS_GATE_SUBTREES=0 leaves the gates to the builder).
set gate_subtrees   [expr {[info exists ::env(CTS_GATE_SUBTREES)] ? $::env(CTS_GATE_SUBTREES) : 1}]
set gate_span_limit  [expr {200 * [$block getDbUnitsPerMicron]}]
set gate_direct_load 10.0
set gate_lift        [expr {[info exists ::env(CTS_GATE_LIFT)] ? $::env(CTS_GATE_LIFT) : 0}]

proc span_clusters {iterms size span} {
  set count [llength $iterms]
  set xs [lmap iterm $iterms {lindex [iterm_location $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_location $iterm] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [iterm_location $a] $axis] - [lindex [iterm_location $b] $axis]}
  }} $axis] $iterms]
  set parts [expr {max(int(ceil($count / double($size))), 2)}]
  set cut [expr {min(max(int(round($count * ($parts / 2) / double($parts))), 1), $count - 1)}]
  return [concat [span_clusters [lrange $ordered 0 [expr {$cut - 1}]] $size $span] \
                 [span_clusters [lrange $ordered $cut end] $size $span]]
}

# Length in um of the shortest rectilinear tree over the pins' places,
# the wire of a small clock net before the tree is built.
proc spanning_length {iterms} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set places [lmap iterm $iterms {iterm_location $iterm}]
  set reached [list [lindex $places 0]]
  set left    [lrange $places 1 end]
  set length  0
  while {[llength $left] > 0} {
    set best -1
    set best_distance 1e18
    set index 0
    foreach place $left {
      foreach other $reached {
        set distance [expr {abs([lindex $place 0] - [lindex $other 0]) + abs([lindex $place 1] - [lindex $other 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
      }
      incr index
    }
    lappend reached [lindex $left $best]
    set left [lreplace $left $best $best]
    set length [expr {$length + $best_distance}]
  }
  return [expr {$length / double($dbu)}]
}

# Clock wire on Metal4 and Metal5 at the slow corner, fF per um
set clock_wire_ff 0.20

proc cluster_middle {iterms} {
  return [list [expr {round([mean [lmap iterm $iterms {lindex [iterm_location $iterm] 0}]])}] \
               [expr {round([mean [lmap iterm $iterms {lindex [iterm_location $iterm] 1}]])}]]
}

proc add_gate_buffer {gated_net iterms} {
  global block gate_buffer_count
  set name gatebuf_[incr gate_buffer_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $buffer setLocation {*}[cluster_middle $iterms]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

# Subtrees of the tree script's own go to the RTL gates with registered
# enables, except the schedulers' cycle gate. With every gate and copy so
# built (766 of them) the clock tree drew 3.6 mW more at global route.
# With none, the die state launched 0.4 ns late into the schedulers' long
# paths and setup ended at -0.337 ns, and with the cycle gate built here
# too its registers came 1.27 ns after the die state's (-0.067 ns).
# CTS_GATE_SUBTREE_MATCH replaces the list, and "*" takes every gate.
set ::gate_subtree_match {
  u_core.u_chan_?.u_sched.u_gate_die*
  u_core.u_chan_?.u_sched.g_timer*
  u_core.u_chan_?.u_gate_word*
  u_core.u_chan_?.u_gate_return*
  u_core.u_cpl.u_gate_ahead*
}
if {[info exists ::env(CTS_GATE_SUBTREE_MATCH)] && $::env(CTS_GATE_SUBTREE_MATCH) ne ""} {
  set ::gate_subtree_match $::env(CTS_GATE_SUBTREE_MATCH)
}

proc gate_subtree_selected {name} {
  foreach pattern $::gate_subtree_match {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set subtree_gates {}
set gate_buffer_count 0
if {$gate_subtrees} {
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || "core_clk" ni [lmap clock [get_property [sta_pin $clock_pin] clocks] {get_name $clock}]} {
      continue
    }
    set name [$gate getName]
    if {![gate_subtree_selected $name]} {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set registers [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set parts [span_clusters $registers $gate_cluster_size $gate_span_limit]
    set middles [lmap cluster $parts {cluster_middle $cluster}]
    set xs [lmap middle $middles {lindex $middle 0}]
    set ys [lmap middle $middles {lindex $middle 1}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $parts] == 1 || [llength $parts] > $gate_cluster_size || $spread > $gate_span_limit} {
      set index 0
      foreach cluster $parts {
        if {$index == 0} {
          $gate setLocation {*}[cluster_middle $cluster]
          lappend subtree_gates $gate
          incr index
          continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_$index]
        $copy setLocation {*}[cluster_middle $cluster]
        $copy setPlacementStatus PLACED
        foreach pin {CLK GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block ${name}_${index}_clk]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $cluster {
          $iterm disconnect
          $iterm connect $copy_net
        }
        lappend subtree_gates $copy
        incr index
      }
    } else {
      # Clusters that lie close together share the gate, one buffer each,
      # since a buffer behind the gate switches only while it is open and a
      # copy's clock pin switches every cycle.
      set buffers [lmap cluster $parts {add_gate_buffer $gated_net $cluster}]
      $gate setLocation {*}[cluster_middle [lmap buffer $buffers {$buffer findITerm A}]]
      lappend subtree_gates $gate
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # A cluster that loads the gate past gate_direct_load gets one buffer,
  # because sg13g2_slgcp_1 has one size and its edge at the register
  # clock pins would pass 150 ps at typical once routed. Clock nets get
  # no wire estimate before the tree, so the wire is counted here from
  # the spanning length of the net's pins. With the estimator's zero wire
  # the check let 11 gates drive 27 to 51 fF directly, 0.17 to 0.20 ns at
  # their registers on the tree stage's typical estimate.
  set direct 0
  foreach gate $subtree_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[string match gatebuf_* [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    set load [expr {1e15 * [[get_nets [$gated_net getName]] pin_capacitance [sta::find_scene slow] max]
                    + $clock_wire_ff * [spanning_length [concat [list [$gate findITerm GCLK]] $loads]]}]
    if {$load > $gate_direct_load} {
      set buffer [add_gate_buffer $gated_net $loads]
      lassign [$buffer getLocation] x y
      $gate setLocation $x $y
    } else {
      incr direct
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Gate subtrees: [llength $subtree_gates] gates and copies, $direct driving their registers directly, $gate_buffer_count buffers behind gates"

  # With its output free, the builder takes a gate for a register and
  # clusters it into a leaf, and builds nothing below it.
  set gated_nets [dict create]
  foreach gate $subtree_gates {
    set output [$gate findITerm GCLK]
    dict set gated_nets $gate [$output getNet]
    $output disconnect
  }
}

# ============================================================================
# Trees
# ============================================================================

# Leaves and clock-gate clusters stay at the fanout limit of 8. Left to
# itself, the builder clusters the clock gates up to 1.5 mm across. The
# trees get no wide-spacing rule: at the corridor mouths the global router
# gives up such rules one net at a time, with a full round of congestion
# iterations after each, and took over 50 minutes that way.
# The SPI clock mux stays at its pad, where the floorplan put it. The
# builder otherwise moved it 0.9 mm, to the middle of its sinks (run R21).
$spi_mux setPlacementStatus LOCKED

# Leaves are built as buf_4 and sized to their load after the tree. The
# builder's own choice, buf_16 everywhere, and its dummy loads gave 3,238
# tree cells of 115,267 um2 on run R21. The dummy loads are left out,
# because only the port registers have a skew target and taps balance them.
# Without insertion delays the builder clusters the gates with the
# registers instead of building them a tree of their own.
set insertion_delay [expr {$gate_subtrees ? "-no_insertion_delay" : ""}]
estimate_parasitics -placement
clock_tree_synthesis {*}$insertion_delay \
  -apply_ndr none \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -dont_use_dummy_load \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 100 \
  -distance_between_buffers 200 \
  -repair_clock_nets

$htx_input connect $hrx_root
$miso_inverter connect $spi_root

# Gates on the trunk
# The gated nets are joined again. CTS_GATE_LIFT=1 moves a gate from its
# leaf to the net that drives the leaf where that net has room, so that
# the gate stands in for a leaf buffer. On the trials the moved gates
# loaded those nets with long wires, and their drivers stayed
# sg13g2_buf_16 (1.4 mW at the tree stage), so it is off.
if {$gate_subtrees} {
  set lifted 0
  set unhung {}
  foreach gate $subtree_gates {
    [$gate findITerm GCLK] connect [dict get $gated_nets $gate]
    set clock_pin [$gate findITerm CLK]
    set leaf ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq ""} {
      lappend unhung $gate
      continue
    }
    set parent [[$leaf findITerm A] getNet]
    if {$gate_lift && [llength [$parent getITerms]] <= $gate_cluster_size} {
      $clock_pin disconnect
      $clock_pin connect $parent
      incr lifted
    }
  }
  puts "Gates moved from their leaf to the leaf's input net: $lifted of [llength $subtree_gates], not on a builder leaf: [llength $unhung]"
}
$spi_mux setPlacementStatus PLACED

# The SPI tree's root buffer goes beside the mux, so that the mux drives
# only that buffer and the spi_miso register's clock inverter, and the
# buffer the long wire to the SPI logic.
lassign [$spi_mux getLocation] mux_x mux_y
set root_buffers 0
foreach iterm [$spi_root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {$mux_x + [[$spi_mux getMaster] getWidth]}] $mux_y
    incr root_buffers
  }
}
puts "SPI root buffers beside the mux: $root_buffers"

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Branches across the bank column
# ============================================================================

# The column is the ten banks alone. With the spare RAM counted, it
# reached the core's east edge, the east band lost its side, and balance
# taps for its registers were drawn from west-band tree nets across the
# column (0.73 pF and 1.3 ns on one branch, run R20).
set column_x0 1e12
set column_x1 -1e12
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    continue
  }
  set box [$macro getBBox]
  set column_x0 [expr {min($column_x0, [$box xMin])}]
  set column_x1 [expr {max($column_x1, [$box xMax])}]
}

proc column_side {x} {
  global column_x0 column_x1
  return [expr {$x < $column_x0 ? "west" : ($x > $column_x1 ? "east" : "column")}]
}

# H-tree branch points that fall inside the column are legalised to its
# edge, and one on the west edge drove a leaf and two registers 1.0 to
# 1.2 mm away on the east side (clkbuf_6_13_0, 264 ps at the die_state[9]
# clock pin, typical corner, run R28). A builder buffer whose loads all
# sit on the other side goes to its loads' middle, so that the long wire
# is driven into its input by the buffer above.
set moved_across 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set sides [lsort -unique [lmap iterm $loads {column_side [lindex [iterm_location $iterm] 0]}]]
  lassign [$inst getLocation] x y
  if {[llength $sides] != 1 || $sides eq "column" || $sides eq [column_side $x]
      || [[$inst findITerm A] getNet] eq $spi_root} {
    continue
  }
  set x [expr {round([mean [lmap iterm $loads {lindex [iterm_location $iterm] 0}]])}]
  set y [expr {round([mean [lmap iterm $loads {lindex [iterm_location $iterm] 1}]])}]
  $inst setLocation $x $y
  incr moved_across
}
puts "Tree buffers moved to their loads across the column: $moved_across"
estimate_parasitics -placement

# ============================================================================
# Leaf drivers
# ============================================================================

# Load of a net at the slow corner in fF, pins and estimated wire.
proc net_load {net} {
  set scene [sta::find_scene slow]
  set sta_net [get_nets [$net getName]]
  return [expr {1e15 * ([$sta_net pin_capacitance $scene max] + [$sta_net wire_capacitance $scene max])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A leaf is a builder buffer with no other buffer behind it.
proc tree_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set leaf 1
    foreach iterm [net_loads $net] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# The builder gives a clock gate's registers an H-tree without sink
# clustering, and a die-queue entry's registers spread over 700 um, so
# a leaf there drove five registers over 650 um of wire (110 fF on
# placement estimates, 0.34 pF once routed on run R21). A leaf over the
# load limit has its registers cut into groups along their longer side,
# each group with a copy of the buffer at its middle, as far as its
# parent's fanout allows.
set max_fanout      8
set leaf_load_limit 50.0
set split_count 0
set unsplit {}
foreach leaf [tree_leaves] {
  set net  [output_net $leaf]
  set load [net_load $net]
  if {$load <= $leaf_load_limit} {
    continue
  }
  set input [[$leaf findITerm A] getNet]
  set sinks [net_loads $net]
  set room  [expr {$max_fanout - [llength [net_loads $input]]}]
  set parts [expr {min(int(ceil($load / $leaf_load_limit)), [llength $sinks], $room + 1)}]
  if {$parts < 2} {
    lappend unsplit [$leaf getName]
    continue
  }
  set xs [lmap iterm $sinks {lindex [iterm_location $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [iterm_location $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [iterm_location $a] $axis] - [lindex [iterm_location $b] $axis]}
  }} $axis] $sinks]
  set size [expr {int(ceil([llength $ordered] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {[llength $group] == 0} {
      break
    }
    set x [expr {round([mean [lmap iterm $group {lindex [iterm_location $iterm] 0}]])}]
    set y [expr {round([mean [lmap iterm $group {lindex [iterm_location $iterm] 1}]])}]
    if {$part == 0} {
      $leaf setLocation $x $y
      continue
    }
    set name clkbuf_split_$split_count
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set copy_net [odb::dbNet_create $block clknet_split_$split_count]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr split_count
  }
}
puts "Leaf buffers added by splitting: $split_count"
puts "Leaves over $leaf_load_limit fF without fanout room: [llength $unsplit] $unsplit"
estimate_parasitics -placement

# Buffers between a clock gate and its leaves. A buf_16 there drove two
# buf_4 leaves and put 16 fF on the slgcp_1.
proc gated_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set queue [list [output_net $inst]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [net_loads $net] {
        set load [$iterm getInst]
        if {[string match clkbuf_* [$load getName]]} {
          lappend buffers $load
          lappend queue [output_net $load]
        }
      }
    }
  }
  return $buffers
}

# Number of builder buffers between a buffer and its tree's root.
proc tree_depth {inst} {
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
      break
    }
    incr depth
    set net [[$driver findITerm A] getNet]
  }
  return $depth
}

# Smallest size of a list whose limit holds the buffer's estimated load.
proc size_to_load {buffers sizes} {
  set counts [dict create]
  foreach buffer $buffers {
    set load [net_load [output_net $buffer]]
    foreach {master limit} $sizes {
      if {$load <= $limit} {
        break
      }
    }
    if {[[$buffer getMaster] getName] ne $master} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    dict incr counts $master
  }
  return $counts
}

# Leaves, then the gate subtrees from their leaves up, get the smallest
# buffer whose edge stays within 0.15 ns at the slow corner on twice the
# estimated load, since the worst routed leaf load was three times the
# largest estimate. That keeps the register clock pins clear of the ECO's
# 135 ps probe at the typical corner. The limits follow from each size's
# output slope in the library.
set leaf_sizes {sg13g2_buf_4 40.0 sg13g2_buf_8 85.0 sg13g2_buf_16 1e9}
set leaves [tree_leaves]
set gated [gated_buffers]
set gate_trunk [lreverse [lmap buffer $gated {expr {$buffer in $leaves ? [continue] : $buffer}}]]
puts "Leaf and gate subtree buffer sizes: [size_to_load [concat $leaves $gate_trunk] $leaf_sizes]"
estimate_parasitics -placement

# The trunk is the builder's sg13g2_buf_16 throughout and drew 7.9 mW in
# the streaming window of run R28. A trunk buffer drives one wire of at
# most 200 um and a few buffer inputs, and sizing it from its deepest level
# up lets each level see the smaller inputs below it. The trunk keeps
# sg13g2_buf_8 at least: with sg13g2_buf_4 allowed there, the port
# registers' mean insertion rose from 3.0 to 3.7 ns. The sized trunk
# clocks the registers about 0.24 ns later, and on the trials of run R29 the
# DQ capture registers then missed hold at global route, so the builder's
# sizes stay by default (CTS_TRUNK_SIZED=1 sizes the trunk).
set trunk_sized [expr {[info exists ::env(CTS_TRUNK_SIZED)] ? $::env(CTS_TRUNK_SIZED) : 0}]
if {$trunk_sized} {
  set not_trunk [dict create]
  foreach buffer [concat $leaves $gated] {
    dict set not_trunk $buffer 1
  }
  set trunk {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && ![dict exists $not_trunk $inst]
        && [output_net $inst] ne "NULL"} {
      lappend trunk [list $inst [tree_depth $inst]]
    }
  }
  set trunk [lmap entry [lsort -integer -decreasing -index 1 $trunk] {lindex $entry 0}]
  set trunk_sizes {sg13g2_buf_8 85.0 sg13g2_buf_16 1e9}
  puts "Trunk buffer sizes: [llength $trunk] buffers, [size_to_load $trunk $trunk_sizes]"
  estimate_parasitics -placement
}

# ============================================================================
# Far clock pins
# ============================================================================

# The builder hangs a lone sink straight on the H-tree buffer above its
# cluster, wherever that stands. On run R30's tree bank 2's ren_q hung
# 962 um from clkbuf_6_18_0 (384.5 ps once routed, typical) and the
# scheduler's timeout_pulse 440 um from clkbuf_6_25_0, and a split leaf
# drove two registers 376 um apart. Each clock pin farther than
# far_pin_limit from its driver gets a buffer beside it, shared with far
# pins of the same net close by, so that the long wire ends at a buffer
# input. At 100 um the pass put 231 pins behind 181 buffers, and setup
# at global route fell to -0.072 ns (trial c1 of run R31).
set far_pin_limit [expr {150 * [$block getDbUnitsPerMicron]}]
set far_span      [expr {60 * [$block getDbUnitsPerMicron]}]
set far_sizes     {sg13g2_buf_2 20.0 sg13g2_buf_4 40.0 sg13g2_buf_8 1e9}
set far_buffers {}
set far_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf_|inv_|slgcp_)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [iterm_location $driver] x0 y0
  set far {}
  foreach iterm [net_loads $net] {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [iterm_location $iterm] x y
    if {abs($x - $x0) + abs($y - $y0) > $far_pin_limit} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  foreach group [span_clusters $far $gate_cluster_size $far_span] {
    set name clkbuf_far_[llength $far_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    $buffer setLocation {*}[cluster_middle $group]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    lappend far_buffers $buffer
    incr far_pins [llength $group]
  }
}
estimate_parasitics -placement
puts "Far clock pins: $far_pins behind [llength $far_buffers] buffers, sizes [size_to_load $far_buffers $far_sizes]"
estimate_parasitics -placement

# ============================================================================
# Port registers
# ============================================================================

# Registers on paths to and from the chip's ports, by their clock pins.
set inputs  [get_ports {hrx_data* hrx_valid cha_dq* chb_dq* spi_mosi spi_cs_n}]
set outputs [get_ports {htx_data* htx_valid hrx_ready cha_* chb_* spi_miso nand_wp_n}]

set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set name [get_full_name $pin]
  if {[string match */D $name]} {
    lappend port_pins [string range $name 0 end-2]/CLK
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  set name [get_full_name $pin]
  if {[string match */CLK $name]} {
    lappend port_pins $name
  }
}

set strobe_pins [lmap iterm $strobe_registers {plain "[[$iterm getInst] getName]/CLK"}]
set port_arrivals [dict create]
set sinks {}
foreach name [lsort -unique $port_pins] {
  if {$name in $strobe_pins} {
    continue
  }
  set pin   [get_pins [escaped $name]]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  dict lappend port_arrivals $clock [arrival $pin]
  lappend sinks [list port $clock $clock $name]
}
dict for {clock values} $port_arrivals {
  puts [format "Port registers %-8s %3d  mean %.3f  min %.3f  max %.3f ns" $clock [llength $values] \
    [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A macro's own port registers launch its inputs or capture A_DOUT, and
# sit in its bank port.
set macro_registers [dict create]
foreach macro $macros {
  set name [plain [$macro getName]]
  set port [regsub {\.u_sram\.u_macro$} $name {}]
  set registers {}
  foreach pin [get_fanin -to [get_pins [$macro getName]/A_*] -startpoints_only -flat] {
    set pin_name [get_full_name $pin]
    if {[string first $port. $pin_name] == 0 && [string match */CLK $pin_name]} {
      lappend registers $pin_name
    }
  }
  foreach pin [get_fanout -from [get_pins [$macro getName]/A_DOUT*] -endpoints_only -flat] {
    set pin_name [get_full_name $pin]
    if {[string first $port. $pin_name] == 0 && [string match */D $pin_name]} {
      lappend registers [string range $pin_name 0 end-2]/CLK
    }
  }
  dict set macro_registers $name [lsort -unique $registers]
  foreach register [dict get $macro_registers $name] {
    lappend sinks [list register core_clk $name $register]
  }
  lappend sinks [list macro core_clk $name $name/A_CLK] [list macro core_clk $name $name/A_BIST_CLK]
}

# The port and macro register groups keep a free clock or the RTL's own
# gate. Synthesis chooses its gates by unit name, so a judged register
# behind one of them (nand_wp_n's in u_cfg, on the first trial) stops the
# stage here.
set behind_inferred {}
foreach sink $sinks {
  lassign $sink kind clock group name
  if {$kind eq "macro"} {
    continue
  }
  set point [balance_point [$block findITerm [escaped $name]]]
  if {$point ne "" && [string match cgate_* [[$point getInst] getName]]} {
    lappend behind_inferred $name
  }
}
if {[llength $behind_inferred] > 0} {
  error "judged registers behind an inferred clock gate: $behind_inferred"
}

# ============================================================================
# Clock taps
# ============================================================================

# Nets of a tree reachable from its root through buffers, each with the
# place and the arrival of its driver and of every load. A branch starts
# from the nearest of them, so the arrival there already holds the wire
# of the tree net. Taps are private branches and are not offered again.
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [concat [iterm_location $iterm] [arrival [sta_pin $iterm]]]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
          && ![regexp {^clk(tap|rep|pad)_} [$inst getName]]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    lappend nets [list $net $places]
  }
  return $nets
}

# A tap is a buffer beside the pins, driven from a tree net. A branch
# longer than the repeater length gets a second buffer at the tree net, so
# that the tree sees one buffer input and not the long wire. Branch delays
# are Elmore estimates on the clock RC with the buffer's drive.
# A tap adds a load to its tree net, whose driver is held to the fanout
# limit of 8 like any other.
set tap_buffer       sg13g2_buf_8
set tap_buffer_delay 0.15
set repeater_length  300.0
set branch_limit     1200.0
set dbu_per_um       [$block getDbUnitsPerMicron]

# No layer crosses the bank column vertically, since the macros block
# Metal2 and Metal4. The many balance taps therefore start on their load's
# own side of the column, and a load inside the column takes a branch from
# a side band or from its own corridor. The few macro, strobe and test taps
# may start anywhere, because only the tree's trunk is early enough.
# The column is the ten banks alone (see the tree section above).
set corridor_reach [expr {40 * $dbu_per_um}]

proc reachable {side x y px py} {
  global corridor_reach
  set place_side [column_side $px]
  if {$side ne "column"} {
    return [expr {$place_side eq $side}]
  }
  return [expr {$place_side ne "column" || abs($py - $y) <= $corridor_reach}]
}

proc branch_delay {length} {
  set r 2.486
  set c 0.1448e-15
  set drive 500.0
  return [expr {(0.5 * $r * $c * $length * $length + $drive * $c * $length) * 1e9}]
}

proc add_buffer {name x y input} {
  global block tap_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $output
}

# Hang a group of pins on the tree net that brings the latest arrival not
# past the target. Where no net is early enough, the earliest one serves.
proc hang_on_tap {nets pins target name {keep_side 0} {place ""}} {
  global tap_buffer_delay repeater_length branch_limit dbu_per_um
  lassign [iterm_location [lindex $pins 0]] x y
  if {$place ne ""} {
    lassign $place x y
  }
  set side [column_side $x]
  set best ""
  set earliest ""
  foreach entry $nets {
    lassign $entry net places
    if {[llength [$net getITerms]] > $::max_fanout} {
      continue
    }
    set distance 1e9
    foreach place $places {
      lassign $place px py place_arrival
      if {$keep_side && ![reachable $side $x $y $px $py]} {
        continue
      }
      set length [expr {(abs($px - $x) + abs($py - $y)) / $dbu_per_um}]
      if {$length < $distance} {
        set distance $length
        set nearest [list $px $py]
        set start $place_arrival
      }
    }
    if {$distance > $branch_limit} {
      continue
    }
    set buffers [expr {$distance > $repeater_length ? 2 : 1}]
    set estimate [expr {$start + [branch_delay $distance] + $buffers * $tap_buffer_delay}]
    set candidate [list $net $estimate $distance $nearest]
    if {$estimate <= $target && ($best eq "" || $estimate > [lindex $best 1])} {
      set best $candidate
    }
    if {$earliest eq "" || $estimate < [lindex $earliest 1]} {
      set earliest $candidate
    }
  }
  if {$best eq ""} {
    if {$earliest eq ""} {
      error "no tree net within $branch_limit um of $name"
    }
    set best $earliest
  }
  lassign $best net estimate distance nearest
  set tree_net [$net getName]
  if {$distance > $repeater_length} {
    set net [add_buffer clkrep_$name {*}$nearest $net]
  }
  set output [add_buffer clktap_$name $x $y $net]
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $output
  }
  puts [format "Tap %-12s %5.0f um from %-36s estimate %.3f  target %.3f ns" \
    $name $distance $tree_net $estimate $target]
  return [list $estimate $output]
}

# Buffers in series ahead of the pins of a tap that came out early, one
# for each buffer delay of the shortfall.
proc lengthen_tap {pins estimate target output name} {
  global tap_buffer_delay
  set extra [expr {max(int(round(($target - $estimate) / $tap_buffer_delay)), 0)}]
  lassign [iterm_location [lindex $pins 0]] x y
  for {set index 0} {$index < $extra} {incr index} {
    set output [add_buffer clkpad_${name}_$index $x $y $output]
  }
  if {$extra > 0} {
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
  }
  return $extra
}

# ============================================================================
# Port register balance
# ============================================================================

# Port registers are the chip's pad registers and the bank port registers.
# Where the registers behind one leaf driver or clock gate sit off their
# common mean, that driver's input moves to a tap that makes up the
# difference. The gated halves of the bank ports come out late otherwise.
set balance_tolerance 0.05
set balanced_pins {}
foreach sink $sinks {
  lassign $sink kind clock group name
  if {$clock eq "core_clk" && $kind in {port register}} {
    lappend balanced_pins $name
  }
}

# A point that already hangs on a tap of its own loses that tap before it
# moves again.
# A point must not hang on a net of its own subtree, which would close a
# loop. With the trunk sized down, a late point found its own leaf net.
proc nets_below {inst} {
  set below [dict create]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $below $net]} {
        continue
      }
      dict set below $net 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv)_|^sg13g2_slgcp_} [[[$load getInst] getMaster] getName]]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $below
}

proc drop_tap {point} {
  set net [$point getNet]
  $point disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^clk(pad|tap|rep)_} [$driver getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Taps are sized down to their loads once they are hung. A repeater on a
# long branch keeps sg13g2_buf_8, as on run R28, since it drives another
# buffer and no register clock pin. Their power effect stayed within the
# trials' noise, so they keep sg13g2_buf_8 unless CTS_TAP_SIZED=1.
set tap_sizes {sg13g2_buf_4 40.0 sg13g2_buf_8 1e9}
set taps_sized [expr {[info exists ::env(CTS_TAP_SIZED)] ? $::env(CTS_TAP_SIZED) : 0}]
proc tap_buffers {} {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[regexp {^clk(tap|rep|pad)_} [$inst getName]] ? $inst : [continue]}}]
}

proc size_taps {} {
  global taps_sized tap_sizes
  if {$taps_sized} {
    puts "Tap buffer sizes: [size_to_load [tap_buffers] $tap_sizes]"
    estimate_parasitics -placement
  }
}

# Registers behind a gate, through its buffer where it has one
proc gate_registers {gate} {
  set registers {}
  foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
    if {[string match gatebuf_* [[$iterm getInst] getName]]} {
      lappend registers {*}[net_loads [output_net [$iterm getInst]]]
    } else {
      lappend registers $iterm
    }
  }
  return $registers
}

if {$gate_subtrees && [llength $subtree_gates] > 0} {
  set gate_buffers [lmap inst [$block getInsts] {expr {[string match gatebuf_* [$inst getName]] ? $inst : [continue]}}]
  puts "Buffers behind gates: [size_to_load $gate_buffers $leaf_sizes]"
  set free_arrivals {}
  foreach leaf [tree_leaves] {
    foreach iterm [net_loads [output_net $leaf]] {
      set pin [sta_pin $iterm]
      if {[get_property $pin is_register_clock]} {
        lappend free_arrivals [arrival $pin]
      }
    }
  }
  set free_mean [mean $free_arrivals]

  # A gate that the builder left off its leaves is hung with others near
  # it on a tap, at the arrival that puts their registers on the free
  # registers' mean, and rounds correct each group by the arrival
  # measured at its registers.
  set gate_delay 0.5
  set gate_groups {}
  if {[llength $unhung] > 0} {
    set gate_groups [span_clusters [lmap gate $unhung {$gate findITerm CLK}] $gate_cluster_size $gate_span_limit]
    foreach gate $unhung {
      [$gate findITerm CLK] disconnect
    }
  }
  set core_nets [tree_nets $core_root]
  set index 0
  foreach group $gate_groups {
    set name gates_$index
    lassign [hang_on_tap $core_nets $group [expr {$free_mean - $gate_delay}] $name 1 [cluster_middle $group]] estimate output
    lengthen_tap $group $estimate [expr {$free_mean - $gate_delay}] $output $name
    incr index
  }
  estimate_parasitics -placement
  size_taps

  set gate_rounds [expr {[llength $gate_groups] > 0 ? 3 : 0}]
  for {set round 1} {$round <= $gate_rounds} {incr round} {
    set moves {}
    set deviations {}
    set index 0
    foreach group $gate_groups {
      set registers [concat {*}[lmap pin $group {gate_registers [$pin getInst]}]]
      set deviation [expr {[mean [lmap iterm $registers {arrival [sta_pin $iterm]}]] - $free_mean}]
      lappend deviations $deviation
      if {abs($deviation) > $balance_tolerance} {
        set clock_arrival [mean [lmap pin $group {arrival [sta_pin $pin]}]]
        lappend moves [list $index $group [expr {$clock_arrival - $deviation}]]
      }
      incr index
    }
    puts [format "Gate round %d: %d of %d groups off the free mean %.3f ns, worst early %.3f, worst late %.3f" \
      $round [llength $moves] [llength $gate_groups] $free_mean \
      [tcl::mathfunc::min {*}$deviations] [tcl::mathfunc::max {*}$deviations]]
    if {[llength $moves] == 0} {
      break
    }
    set core_nets [tree_nets $core_root]
    foreach move $moves {
      lassign $move index group target
      foreach pin $group {
        drop_tap $pin
      }
      set name gates_${round}_$index
      lassign [hang_on_tap $core_nets $group $target $name 1 [cluster_middle $group]] estimate output
      lengthen_tap $group $estimate $target $output $name
    }
    estimate_parasitics -placement
    size_taps
  }
  if {$trunk_sized} {
    puts "Trunk buffer sizes with the gates: [size_to_load $trunk $trunk_sizes]"
    estimate_parasitics -placement
  }

  set leads {}
  foreach gate $subtree_gates {
    set registers [gate_registers $gate]
    lappend leads [expr {[mean [lmap iterm $registers {arrival [sta_pin $iterm]}]] - [arrival [sta_pin [$gate findITerm CLK]]]}]
  }
  puts [format "Gate lead over its registers: mean %.3f, min %.3f, max %.3f ns over %d gates" \
    [mean $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
  set offsets [lmap gate $subtree_gates {expr {[mean [lmap iterm [gate_registers $gate] {arrival [sta_pin $iterm]}]] - $free_mean}}]
  puts [format "Gated registers against the free mean %.3f ns: mean %+.3f, earliest %+.3f, latest %+.3f ns" \
    $free_mean [mean $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Tap estimates miss by up to a few tenths of a nanosecond where many
# points move at once, so the balance is measured and corrected in rounds,
# each against the mean that the round before left. Where the nearest
# tree nets leave a tap early, it is lengthened by buffers in series.
# Without them two channel B DQ capture registers stayed 0.155 ns early.
set balance_rounds 8
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set port_mean [mean [lmap name $balanced_pins {arrival [get_pins [escaped $name]]}]]
  set points [dict create]
  foreach name $balanced_pins {
    set point [balance_point [$block findITerm [escaped $name]]]
    if {$point ne ""} {
      dict lappend points $point [arrival [get_pins [escaped $name]]]
    }
  }
  set moves {}
  dict for {point values} $points {
    set deviation [expr {[mean $values] - $port_mean}]
    if {abs($deviation) > $balance_tolerance} {
      lappend moves [list $point [expr {[arrival [sta_pin $point]] - $deviation}]]
    }
  }
  puts [format "Balance round %d: %d of %d points off the mean %.3f ns" \
    $round [llength $moves] [dict size $points] $port_mean]
  if {[llength $moves] == 0} {
    break
  }
  set core_nets [tree_nets $core_root]
  set index 0
  foreach move $moves {
    lassign $move point target
    drop_tap $point
    set name balance_${round}_$index
    set below [nets_below [$point getInst]]
    set sources [lmap entry $core_nets {expr {[dict exists $below [lindex $entry 0]] ? [continue] : $entry}}]
    lassign [hang_on_tap $sources [list $point] $target $name 1] estimate output
    lengthen_tap [list $point] $estimate $target $output $name
    incr index
  }
  estimate_parasitics -placement
  size_taps
}

# ============================================================================
# Macro, strobe and test taps
# ============================================================================

set core_nets [tree_nets $core_root]

# Macro clock pins, ahead of their port registers by the offset. The
# specification allows 0.8 to 1.5 ns at the slow corner, and the taps aim
# at the middle, since routing moved the offsets by -0.12 to +0.21 ns
# from their estimates (run R20). A tap that comes out early is lengthened
# like a balance tap, since the nearest tree nets left the bank 4 and 5
# taps 0.11 and 0.17 ns early, and those two reached 1.595 and 1.585 ns
# once routed on run R21.
set macro_offset 1.15
foreach macro $macros {
  set name [plain [$macro getName]]
  set registers [dict get $macro_registers $name]
  set register_mean [mean [lmap pin $registers {arrival [get_pins [escaped $pin]]}]]
  regexp {(g_bank\[\d+\]|u_spare)} $name -> short

  # The spare RAM stands in the east band, and a branch from the far side
  # of the column ran 0.28 ns later once routed (run R20).
  set keep_side [expr {$short eq "u_spare"}]
  set pins   [list [$macro findITerm A_CLK] [$macro findITerm A_BIST_CLK]]
  set target [expr {$register_mean - $macro_offset}]
  set tap    [string map {[ _ ] {}} $short]
  lassign [hang_on_tap $core_nets $pins $target $tap $keep_side] estimate output
  lengthen_tap $pins $estimate $target $output $tap
}

# Read strobe registers, each on its own tap. The slow corner's o_max of
# 7.8 ns, less the uncertainty and the path to the pin, allows at most
# 1.525 ns of insertion, and the target keeps 0.325 ns of that for
# routing. A tap past the latest insertion is reported, because it cannot
# be lengthened the other way.
set strobe_target 1.2
set strobe_latest 1.525
foreach iterm $strobe_registers {
  regexp {u_chan_(a|b)} [[$iterm getInst] getName] -> channel
  set estimate [lindex [hang_on_tap $core_nets [list $iterm] $strobe_target re_n_$channel] 0]
  if {$estimate > $strobe_latest} {
    puts [format "Warning: read strobe tap re_n_%s estimate %.3f ns, past the latest %.3f ns" \
      $channel $estimate $strobe_latest]
  }
}
foreach name $strobe_pins {
  lappend sinks [list offset core_clk core_clk $name]
}

# Test inputs of the clock muxes. In test_mode core_clk reaches the host
# and SPI registers through the mux, and this tap lines them up with the
# core's port registers as far as the tree allows.
# Only trunk nets have room for another load near the muxes, and on run
# R21 the SPI tap came out 0.38 ns early, so that hold repair in the scan
# modes strung delay cells on SPI-to-core paths and broke their functional
# bound. A tap that is early by more than a buffer is lengthened by
# buffers in series, which serve the test clock alone.
foreach {mux clock name} [list $hrx_mux hrx_clk hrx_mux $spi_mux spi_sck spi_mux] {
  set subtree [expr {[mean [dict get $port_arrivals $clock]] - [arrival [sta_pin [$mux findITerm A0]]]}]
  set target [expr {$port_mean - $subtree}]
  set pins [list [$mux findITerm A1]]
  lassign [hang_on_tap $core_nets $pins $target $name] estimate output
  puts "Test clock tap $name: [lengthen_tap $pins $estimate $target $output $name] buffers added"
}

estimate_parasitics -placement
size_taps

# ============================================================================
# Host output delay
# ============================================================================

# The host outputs are timed against the forwarded htx_clk, whose pad edge
# rises later than a data pad's falls, so at the fast corner the data
# changed up to 0.1 ns ahead of the clock (output hold). A delay cell ahead
# of each pad adds about 0.3 ns there and 0.7 ns at the slow corner, where
# the outputs keep over 2.7 ns of setup slack. hrx_ready comes straight
# from its register and missed output hold by 0.111 ns at fast on run R30,
# with 3.26 ns of setup in hand at slow here, so it gets one too.
foreach port [get_ports {htx_data* htx_valid hrx_ready}] {
  set pad_name pad_[string map {[ _ ] {}} [get_name $port]]
  set pad_input [$block findITerm $pad_name/c2p]
  foreach iterm [[$pad_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pad_name/c2p] \
    -buffer_name hold_$pad_name -location [list [expr {$x / double($dbu_per_um)}] [expr {$y / double($dbu_per_um)}]]]
  set_dont_touch $buffer
  puts "Delay cell [get_full_name $buffer] ahead of $pad_name"
}
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

# The host outputs are timed against htx_clk, whose latency mixes the
# slow and fast corners when both are loaded, so repair would chase false
# misses. The exception holds in this session only, and sign-off times
# them in full.
set_false_path -to   [get_ports {htx_data* htx_valid hrx_ready}]

# A session that holds both corners takes the fast corner's hold split of
# the read loop, 1 ns below the slow corner's own, so the DQ capture
# registers read a hold miss at slow that sign-off, one corner at a time,
# does not see (trial t2: -0.484 ns here, +0.516 ns with the slow split)
# and that repair cannot mend without the read data's setup. Their hold
# leaves this session, and at the fast corner it kept over 1.3 ns.
set_false_path -hold -from [get_ports {cha_dq* chb_dq*}]

set setup_margin 0.1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

# Clock sinks for the clock report, with their arrival on this database.
# The views stage reads the same list for each corner.
set channel [open $report_dir/clock_sinks.tsv w]
puts $channel "kind\tclock\tgroup\tpin"
foreach sink $sinks {
  puts $channel [join $sink \t]
}
close $channel

set channel [open $report_dir/5_cts_clock_slow.tsv w]
puts $channel "# corner slow"
foreach clock [all_clocks] {
  puts $channel "# period [get_name $clock] [get_property $clock period]"
}
puts $channel "kind\tclock\tgroup\tpin\tarrival_ns"
foreach sink $sinks {
  lassign $sink kind clock group name
  puts $channel [format "%s\t%s\t%s\t%s\t%.4f" $kind $clock $group $name [arrival [get_pins [escaped $name]]]]
}
close $channel

timing_summary $report_dir/5_1_cts_func.txt func
report_clock_skew > $report_dir/5_cts_skew.txt

save_stage 5_1_cts

# ----------------------------------------------------------------------------
# check.tcl : constraints, placement and supplies of a placed stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "4_place"}]
set failures {}

proc fail {message} {
  global failures
  puts "FLOW CHECK FAIL: $message"
  lappend failures $message
}

# ============================================================================
# Constraints
# ============================================================================

# Every object query in the SDC must match something. The queries are
# wrapped while the file is read, so that an empty match is an error and
# not a warning.
read_libraries
read_db $build_dir/$stage.odb
set_dont_use $dont_use

set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [strict_QUERY {*}$args]
    if {[llength $result] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "SDC not read: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename strict_$query $query
}
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}
source $platform_dir/setRC.tcl

set setup_report $build_dir/reports/check_setup.txt
file mkdir [file dirname $setup_report]
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set channel [open $setup_report]
set setup_lines [split [string trim [read $channel]] \n]
close $channel

# A port that carries a generated clock of the SDC (htx_clk, forwarded from
# hrx_clk) is the clock's own source and no endpoint, although check_setup
# lists it as an unconstrained one. Exactly such ports are taken out of
# the list. Every other line of the report is a failure.
set clock_ports {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      if {[$source is_top_level_port]} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
}

set unconstrained {}
set other {}
set expected -1
foreach line $setup_lines {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> expected]} {
    set section endpoints
  } elseif {[regexp {^Warning: } $line]} {
    set section other
    lappend other $line
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && [info exists section] && $section eq "endpoints"} {
    lappend unconstrained $name
  } elseif {[string trim $line] ne ""} {
    lappend other $line
  }
}
if {$expected >= 0 && $expected != [llength $unconstrained]} {
  fail "check_setup gives $expected unconstrained endpoints but lists [llength $unconstrained]"
}
foreach name $unconstrained {
  if {$name in $clock_ports} {
    puts "FLOW CHECK NOTE: $name carries a generated clock and is no endpoint"
  } else {
    fail "unconstrained endpoint $name"
  }
}
foreach line $other {
  fail "check_setup: $line"
}

# ============================================================================
# Placement
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ============================================================================
# Supplies
# ============================================================================

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/reports/power_grid_$net.rpt} message]} {
    fail "power grid $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

if {[llength $failures] > 0} {
  puts "FLOW CHECK FAIL: [llength $failures] problem(s) in $stage"
  exit 1
}
puts "FLOW CHECK PASS: $stage"

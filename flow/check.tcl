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
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
  fail "check_setup reports problems, see $setup_report"
  puts [join [lrange [split $setup_text \n] 0 20] \n]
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

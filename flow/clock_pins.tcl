# ----------------------------------------------------------------------------
# clock_pins.tcl : clock pin edges and driver distances at typical
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set database    $::env(CLOCK_PINS_DB)
set parasitics  $::env(CLOCK_PINS_PARASITICS)
set report      $::env(CLOCK_PINS_REPORT)
set slew_limit  0.135
set far_limit   150.0

# Session
read_corner typ
read_db $build_dir/$database.odb

# Wire RC at nominal capacitance, with the flow's Metal5 figure and the
# clock nets on Metal4 and Metal5 as in the repair sessions
source $platform_dir/setRC.tcl
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer resistance]
      && [dict exists $layer_capacitance $layer]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [dict get $layer_capacitance $layer]
  }
}
close $channel
set_wire_rc -clock -layers {Metal4 Metal5}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
switch $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { error "clock_pins: unknown parasitics $parasitics" }
}

# Pins
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rows  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set macro [expr {[$master isBlock] && [[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}}]
    if {!$macro && ![get_property $pin is_register_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "clock_pins: no edge at [get_full_name $pin]"
    }
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      error "clock_pins: no driver on [[$iterm getNet] getName]"
    }
    lassign [$iterm getAvgXY] found x0 y0
    lassign [$driver getAvgXY] found x1 y1
    set distance [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double($dbu)}]
    lappend rows [list [get_full_name $pin] $slew [[$driver getInst] getName] \
      [[[$driver getInst] getMaster] getName] $distance [llength [[$iterm getNet] getITerms]]]
  }
}
if {[llength $rows] == 0} {
  error "clock_pins: no register clock pins in $database"
}

# Report
set rows [lsort -real -decreasing -index 1 $rows]
set over 0
set over_bar 0
set far {}
set channel [open $report w]
puts $channel "# $database, $parasitics parasitics, typical corner"
puts $channel "pin\tslew_ns\tdriver\tdriver_cell\tdistance_um\tnet_pins"
foreach row $rows {
  lassign $row name slew driver cell distance pins
  puts $channel [format "%s\t%.4f\t%s\t%s\t%.1f\t%d" $name $slew $driver $cell $distance $pins]
  if {$slew > $slew_limit} {
    incr over
  }
  if {$slew > 0.150} {
    incr over_bar
  }
  if {$distance > $far_limit} {
    lappend far $row
  }
}
lassign [lindex $rows 0] worst_pin worst_slew
puts $channel [format "# pins %d, worst %.4f ns at %s, over %.3f ns %d, over 0.150 ns %d, drivers over %.0f um %d" \
  [llength $rows] $worst_slew $worst_pin $slew_limit $over $over_bar $far_limit [llength $far]]
foreach row $far {
  lassign $row name slew driver cell distance
  puts $channel [format "# far\t%s\t%.4f\t%s\t%s\t%.1f" $name $slew $driver $cell $distance]
}
puts $channel "# end"
close $channel
puts [format "Clock pins on %s: %d, worst %.4f ns at %s, %d over %.3f ns, %d over 0.150 ns, %d drivers over %.0f um" \
  $database [llength $rows] $worst_slew $worst_pin $over $slew_limit $over_bar [llength $far] $far_limit]

# ----------------------------------------------------------------------------
# reroute.tcl : rerouting after edits on a routed database
# ----------------------------------------------------------------------------

# Shared by the ECO and the clock balance on the routed chip. route_eco
# calls the sourcing script's round_file for its logs and marker report,
# and reads the global round.

# The route stages' layers and reserves. Without them an incremental
# route put a rerouted clock branch on Metal2 and Metal3: on a trial on run
# R26's database the wire to a new delay buffer went from 0.034 to 0.127 ns
# with a 0.29 ns edge, and the group it served moved 0.3 ns in place of
# the 0.1 ns intended.
proc routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.40
  set_global_routing_layer_adjustment Metal4 0.0
  set_global_routing_layer_adjustment Metal5 0.0
}

# After a database is read, the incremental global route routes nothing
# here: a net cleared between -start_incremental and -end_incremental
# read "Routed nets: 0", so the router took every changed net on its old
# guide or none. On run R31 a trunk net with sinks on both sides of banks
# 3 and 4 then crossed them on Metal5 and Metal4 and kept 47 shorts
# against the SRAM grid through ten passes (as on run R30's ECO, 49). A
# full global route routes only the nets without wires, and with the
# clock nets on their own layers it takes such a net round the column.
proc route_unrouted_nets {} {
  global_route -allow_congestion -congestion_iterations 30 -verbose
}

# Cells and connections are recorded first, so that only the nets whose
# pins were added, removed or moved lose their wires.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Wires go from every net whose pins were added, removed or moved.
proc clear_changed {before after} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $after $name]} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr count
    }
  }
  return $count
}

# Only new and resized cells move in legalization, the others being held
# by the masters recorded before the edit. A resized cell held in place
# overlapped its neighbours, and the router then kept 28 markers beside
# such cells (run R17).
proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      lappend locked $inst
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $locked
}

# ============================================================================
# Detailed route
# ============================================================================

# The pins that the router found without an access point, from its log.
proc access_misses {log} {
  set pins {}
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

# The nets that the router's marker report names.
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    error "ECO: no marker report $report"
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend nets [string range $source 4 end]
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# The router can stop on a pin without an access point on a net that the
# ECO did not touch (DRT-1231, on a clock leaf buffer in run R15). The
# wires of every net on that pin's cell go, and the route runs again.
# A route that ends stops after ten iterations, with the markers that it
# leaves: on run R17 its stubborn-tile search held 28 for eleven more
# passes of seven minutes each, and routing the nets that they name
# afresh gave 53 after ten passes.
proc route_eco {attempts} {
  global round
  set block [ord::get_db_block]
  set report [round_file $round drc.rpt]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log [round_file $round droute_$attempt.log]
    file delete $report
    set command [list detailed_route -output_drc $report -droute_end_iter 10 -verbose 1]
    if {![catch {tee -file $log $command} message]} {
      set markers [drt::detailed_route_num_drvs]
      puts "ECO detailed route: attempt $attempt finished with $markers markers"
      if {$markers > 0} {
        puts "ECO detailed route: nets with markers: [marker_nets $report]"
      }
      return $markers
    }
    set pins [access_misses $log]
    puts "ECO detailed route: attempt $attempt stopped ($message) on [llength $pins] pins: $pins"
    if {$pins eq {}} {
      error "ECO detailed route stopped: $message"
    }
    set names {}
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO detailed route: no instance for pin $pin"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
    global_route -start_incremental
    puts "ECO detailed route: wires of [clear_wires $names] nets cleared: $names"
    global_route -end_incremental -allow_congestion -congestion_iterations 5
    route_unrouted_nets
  }
  error "ECO detailed route: pins without access after $attempts attempts"
}

# ============================================================================
# Antenna diodes after a detailed route
# ============================================================================

# Diodes go on the nets that the route leaves over the antenna ratio, at
# most two passes, each followed by a route of the nets whose wires the
# repair rewrote. The locked cells stay put, so that only the diodes move.
# Returns the router's markers and the antenna nets left.
proc repair_routed_antennas {locked markers} {
  set antennas [check_antennas]
  for {set pass 0} {$pass < 2 && $antennas > 0} {incr pass} {
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    set wires [wire_lengths]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion -diode_only
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set names [changed_wires $wires]
    if {$names ne {}} {
      global_route -start_incremental
      puts "Antenna repair changed the wires of [clear_wires $names] nets, cleared: $names"
      global_route -end_incremental -allow_congestion -congestion_iterations 5
      route_unrouted_nets
    }
    set markers [route_eco 3]
    set antennas [check_antennas]
  }
  return [list $markers $antennas]
}

# ----------------------------------------------------------------------------
# clock_arrivals.tcl : clock sink arrivals and balance points
# ----------------------------------------------------------------------------

# The views and the clock balance on the routed chip both write their
# arrival files with this procedure, so that the balance reads each
# register as the clock report reads it.
#
# The smaller edge arrival belongs to the rising source edge, but a
# register behind a clock inverter samples on the falling one, half a
# period later.
proc sink_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || abs($rise) > 1e6 || abs($fall) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set arrival [expr {min($rise, $fall)}]
  if {[get_property $pin is_register_clock] && $rise > $fall} {
    set arrival [expr {$rise - [get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
  }
  return $arrival
}

# One arrival file: the corner line, each clock's period, and a row for
# every sink of the tree stage's list (kind, clock, group, pin).
proc write_clock_arrivals {path corner_name sinks_file} {
  # Arrivals are read from a timed graph. Read from a session that has
  # only read its SPEF, the property call crashed the timer.
  sta::worst_slack_cmd max
  set channel [open $path w]
  puts $channel "# corner $corner_name"
  foreach clock [all_clocks] {
    puts $channel "# period [get_name $clock] [get_property $clock period]"
  }
  puts $channel "kind\tclock\tgroup\tpin\tarrival_ns"
  set sinks [open $sinks_file]
  if {[gets $sinks] ne "kind\tclock\tgroup\tpin"} {
    error "clock arrivals: $sinks_file has no header"
  }
  while {[gets $sinks line] >= 0} {
    lassign [split $line \t] kind clock group name
    set pin [get_pins [string map {\[ \\[ \] \\]} $name]]
    if {[llength $pin] != 1} {
      error "clock arrivals: no single pin $name"
    }
    puts $channel [format "%s\t%s\t%s\t%s\t%.4f" $kind $clock $group $name [sink_arrival $pin]]
  }
  close $sinks
  close $channel
}

# The point that moves is the clock gate above a gated register, so that
# gating is kept, and the leaf driver above a free one.
proc balance_point {iterm} {
  set point ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return [$driver findITerm CLK]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    if {$point eq ""} {
      set point [$driver findITerm A]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $point
}

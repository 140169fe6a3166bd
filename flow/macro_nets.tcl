# ----------------------------------------------------------------------------
# macro_nets.tcl : signal nets on the macros' pins
# ----------------------------------------------------------------------------

# The timer's nets on every signal pin of a block instance, found from the
# instance's pins and never by name. A net named with brackets
# (u_core.g_bank[6].u_port.addr_q[0]) is a pattern to get_nets and matched
# nothing on run R30, which left it out of the hold with a warning only.
proc macro_signal_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [get_nets -of_objects $pin]
      }
    }
  }
  return [lsort -unique $nets]
}

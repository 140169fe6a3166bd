# ----------------------------------------------------------------------------
# power_estimate.tcl : streaming power at typical on stage parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set database   $::env(POWER_ESTIMATE_ODB)
set activity   $::env(POWER_ESTIMATE_ACTIVITY)
set parasitics $::env(POWER_ESTIMATE_PARASITICS)
set report     $::env(POWER_ESTIMATE_REPORT)
file delete -force $report

# ============================================================================
# Design at typical
# ============================================================================

read_corner typ
read_db $database
read_sdc $sdc_file
read_sdc [file join [file dirname $sdc_file] signoff analog_pads.sdc]
set_propagated_clock [all_clocks]

# The platform's wire values are the default, because they give the
# figures of the earlier trial records (31.83 mW against 31.87 mW on the
# same tree configuration's global route). The flow's Metal5 fit
# (POWER_ESTIMATE_RC=flow, nominal, without the corner scaling) reads
# 1.89 mW more there, 1.57 mW of it in the clock tree.
set rc platform
if {[info exists ::env(POWER_ESTIMATE_RC)] && $::env(POWER_ESTIMATE_RC) ne ""} {
  set rc $::env(POWER_ESTIMATE_RC)
}
switch -- $rc {
  platform {
    source $platform_dir/setRC.tcl
  }
  flow {
    set_corner_rc {typ 1.0}
  }
  default {
    error "power_estimate: unknown wire values $rc"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

# The route stage's guides are saved in its database and the estimate
# reads them back. On a 6_groute.odb this gives the stage's own slow and
# fast slacks to the picosecond, so the route is not run again.
switch -- $parasitics {
  global_routing {
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getGuides]] > 0} {
        incr guided
      }
    }
    if {$guided == 0} {
      error "power_estimate: $database holds no global route guides"
    }
    puts "Nets with guides: $guided"
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    estimate_parasitics -global_routing
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    error "power_estimate: unknown parasitics $parasitics"
  }
}

# ============================================================================
# Activity
# ============================================================================

# Sign-off's activity file fills ::so::activity, keyed by pin and port
# names with dots for slashes, and sets every pin that it names.
namespace eval ::so {}
source $activity

set pins 0
set annotated 0
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
  incr pins
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {[info exists ::so::activity($name)]} {
    incr annotated
  }
}

# ============================================================================
# Report
# ============================================================================

set channel [open $report w]
puts $channel "database   $database"
puts $channel "parasitics $parasitics"
puts $channel "corner     typ"
puts $channel "wire_rc    $rc"
puts $channel "activity   $annotated of $pins pins"
close $channel
sta::redirect_file_append_begin $report
report_power -corner typ -digits 6
sta::redirect_file_end
puts [exec cat $report]

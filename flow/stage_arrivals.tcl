# ----------------------------------------------------------------------------
# stage_arrivals.tcl : clock sink arrivals on global-route parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

set corner   $::env(STAGE_ARRIVALS_CORNER)
set database $::env(STAGE_ARRIVALS_DB)
set output   $::env(STAGE_ARRIVALS_REPORT)
file delete -force $output

# Session
# One corner, with the flow's wire values scaled as the route stage
# scales them, so that the file reads as the balance's round files do.
set library [read_corner $corner]
read_db $database
set_corner_rc [list $corner [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
signoff_analysis

# Parasitics
# The route stage saves its guides in the database, and the estimate
# reads them back, so the route is not run again.
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  error "stage_arrivals: $database holds no global route guides"
}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
estimate_parasitics -global_routing

# Arrivals
write_clock_arrivals $output $library $build_dir/reports/clock_sinks.tsv
puts [format "Arrivals on %s at %s: func setup %.3f ns, hold %.3f ns" [file tail $database] $corner \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

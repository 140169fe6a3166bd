# ----------------------------------------------------------------------------
# groute.tcl : global route of the placed design, as a judgement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_place
read_constraints
file mkdir $build_dir/reports

# ============================================================================
# Layers
# ============================================================================

# Metal2 and Metal3 keep a reserve for the detailed router, which is what
# takes the time on this kit when they are crowded. The Metal3 reserve is
# 40% rather than half, because the corridor mouths need its horizontal
# tracks. A reserve set for the corridors alone by region adjustment
# raised their overflow instead of lowering it.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ============================================================================
# Route
# ============================================================================

# The router writes its congestion report only when a tile overflows, so
# the report of an earlier run is removed first and an empty one is left
# when there is none.
set congestion_report $build_dir/reports/congestion.rpt
file delete -force $congestion_report

# The clock nets are still unbuffered here, because their trees are built
# after placement, so nets of more than 500 pins are left out. Thirty
# rip-up passes clear the last track or two a tile that ten leave at the
# corridor mouths.
global_route -allow_congestion -verbose -congestion_iterations 30 \
  -skip_large_fanout_nets 500 \
  -congestion_report_file $congestion_report
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}

save_stage 5_groute
write_def $build_dir/5_groute.def

# ============================================================================
# Timing at global route
# ============================================================================

estimate_parasitics -global_routing
report_timing_summary func $build_dir/reports/groute_func.txt
read_sdc [file join [file dirname $sdc_file] bist.sdc]
report_timing_summary bist $build_dir/reports/groute_bist.txt

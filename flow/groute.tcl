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
# takes the time on this kit when they are crowded.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ============================================================================
# Route
# ============================================================================

# The clock nets are still unbuffered here, because their trees are built
# after placement, so nets of more than 500 pins are left out.
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -skip_large_fanout_nets 500 \
  -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/groute_setup.txt
report_tns > $build_dir/reports/groute_tns.txt
report_wns >> $build_dir/reports/groute_tns.txt

save_stage 5_groute
write_def $build_dir/5_groute.def

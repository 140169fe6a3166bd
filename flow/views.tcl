# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the finished chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

set view       $::env(VIEW)
set view_dir   $build_dir/views
set report_dir $build_dir/reports
set design     sittellon_nb
file mkdir $view_dir
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ============================================================================
# Abstract and netlist
# ============================================================================

if {$view eq "abstract"} {
  read_corner typ
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

  # The pad ring's fillers, corners and bond pads have no timing model, so
  # the netlist for timing and simulation leaves them out. The netlist with
  # supply pins keeps them for layout comparison.
  set ring {sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000
            sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_Corner bondpad_70x70}
  write_verilog -remove_cells [concat $fill $ring] $view_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill $view_dir/${design}_power.v
  exit
}

# ============================================================================
# Modes
# ============================================================================

# One SDC for each mode and corner. The functional constraints take the
# read loop's split from the corner that the session has read, so a view
# written at one corner is wrong at the others.
if {$view eq "mode"} {
  set mode    $::env(VIEW_MODE)
  set library [read_corner $::env(VIEW_CORNER)]
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc [file join [file dirname $sdc_file] $mode.sdc]
  read_sdc [file join [file dirname $sdc_file] signoff analog_pads.sdc]
  set_propagated_clock [all_clocks]
  set path $view_dir/${design}_${mode}_$library.sdc
  write_sdc -no_timestamp $path

  # write_sdc names this session's library in every lib cell it writes.
  # A pattern in its place lets the SDC read against any library set.
  set channel [open $path]
  set text [read $channel]
  close $channel
  set channel [open $path w]
  puts -nonewline $channel [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/"]
  close $channel
  exit
}

# ============================================================================
# Corners
# ============================================================================

set corner  $::env(VIEW_CORNER)
set library [read_corner $corner]
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
signoff_analysis

# The kit's extraction rules hold one model. Each corner's capacitance is
# scaled as sign-off scales it (1.12 at slow, 0.88 at fast), as in the ECO.
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
set rc_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $rc_factor -gndc_factor $rc_factor
write_spef $view_dir/${design}_$library.spef
read_spef $view_dir/${design}_$library.spef

write_timing_model -library_name ${design}_$library $view_dir/${design}_$library.lib

# Clock arrivals at the sinks that the tree stage listed, for the clock
# report.
write_clock_arrivals $view_dir/clock_$corner.tsv $library $report_dir/clock_sinks.tsv

set channel [open $view_dir/timing_$corner.txt w]
puts $channel [format "func %s setup_wns %.3f hold_wns %.3f" $library \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]
close $channel

# ------------------------------------------------------------------
# shift.sdc : scan load and unload
# ------------------------------------------------------------------

set constraint_dir [file dirname [info script]]

# ==================================================================
# Mode
# ==================================================================

# Test mode on, core_clk at every domain root
set_case_analysis 1 [get_ports test_mode]
# Scan shift on
set_case_analysis 1 [get_ports scan_en]

# ==================================================================
# Clock and ports
# ==================================================================

source [file join $constraint_dir environment.tcl]
source [file join $constraint_dir test.tcl]

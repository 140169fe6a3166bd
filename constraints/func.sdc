# ------------------------------------------------------------------
# func.sdc : mission mode
# ------------------------------------------------------------------

# ORFS reads a copy of this file from its results folder, so the shared
# files are looked for beside the original, which SDC_FILE names.
set constraint_dir [file dirname [info script]]
if {![file exists [file join $constraint_dir functional.tcl]]} {
  set constraint_dir [file dirname $::env(SDC_FILE)]
}

# ==================================================================
# Mode
# ==================================================================

# Test mode off, functional clocks at the domain roots
set_case_analysis 0 [get_ports test_mode]
# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# The macros' functional ports are selected: A_BIST_EN is held at 0, as
# u_mbist leaves it outside a BIST run. The macro Liberty conditions no
# arc on this pin, so both ports stay timed on core_clk.
set_case_analysis 0 [get_pins {u_core.g_bank*.u_port.u_sram.u_macro/A_BIST_EN
                               u_core.u_spare.u_sram.u_macro/A_BIST_EN}]

# ==================================================================
# Clocks and ports
# ==================================================================

source [file join $constraint_dir environment.tcl]
source [file join $constraint_dir functional.tcl]

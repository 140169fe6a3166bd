# ------------------------------------------------------------------
# environment.tcl : drivers, loads, limits and derates for every mode
# ------------------------------------------------------------------

# ==================================================================
# Units
# ==================================================================

set_units -time ns -capacitance pF

# ==================================================================
# Drivers and board loads
# ==================================================================

# The dies drive DQ into the same board load (at most 9.6 pF) as the chip's own
# bidirectional pads, so DQ gets their edge at the pin rather than a core
# cell's. Setup takes the slowest edge that the pad's input is
# characterized for (3.5 ns, 10 to 90%), about the 16 mA pad's own edge
# at 10 pF at the slow corner, and hold its edge at the fast corner.
set die_outputs  [get_ports {cha_dq* chb_dq*}]
set board_inputs {}
foreach port [all_inputs] {
  if {![string match ch?_dq* [get_full_name $port]]} {
    lappend board_inputs $port
  }
}

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $board_inputs
set_input_transition -max 3.5 $die_outputs
set_input_transition -min 1.6 $die_outputs

# Package rule: at most 9.6 pF on each DQ net, since the bidirectional
# pad's tables end at 10 pF at its pin and the pad adds its own 0.27 pF
# there; 10 pF on every other channel pin, 20 pF on nand_wp_n.
set_load 10.0 [all_outputs]
set_load 9.6 [get_ports {cha_dq* chb_dq*}]
set_load 20.0 [get_ports nand_wp_n]

# ==================================================================
# Design limits
# ==================================================================

set_max_fanout 8 [current_design]

# The board nets reach about 3.8 ns at 10 pF (IOPadOut16mA and
# IOPadInOut16mA) and 4.2 ns at 20 pF (IOPadOut30mA) at the slow corner.
# The design limit sits above them, and the core keeps the cells' own
# Liberty limits (2.5 ns, 1 ns at the SRAM pins).
set_max_transition 4.5 [current_design]

# ==================================================================
# On-chip variation
# ==================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The analog supply pads have one placeholder model for all corners, so
# they count as typical-only and take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

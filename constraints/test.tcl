# ------------------------------------------------------------------
# test.tcl : scan clock and tester timing for shift and capture
# ------------------------------------------------------------------

# ==================================================================
# Clock
# ==================================================================

# With test_mode high the hrx_clk and spi_sck domains take core_clk
# through u_hrx_clk_mux and u_spi_clk_mux, so core_clk is the only clock.
create_clock -name core_clk -period 50.0 [get_ports core_clk]

set_clock_uncertainty -setup 1.5  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ==================================================================
# Tester ports
# ==================================================================

# The tester drives inputs between 5 and 10 ns after each core_clk edge
# and strobes outputs 10 ns before the next one, at the pins. rst_n is
# one of these inputs, since the resets follow it directly in test_mode.
set tester_inputs  [get_ports {hrx_data* hrx_valid cha_dq* chb_dq* spi_cs_n spi_mosi rst_n}]
set tester_outputs [get_ports {htx_data* htx_valid hrx_ready
                               cha_dq* cha_cle cha_ale chb_dq* chb_cle chb_ale spi_miso}]

set_input_delay  -clock core_clk -max 10.0 $tester_inputs
set_input_delay  -clock core_clk -min  5.0 $tester_inputs

set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min  0.0 $tester_outputs

# htx_clk carries core_clk through u_hrx_clk_mux and u_htx_clk_buf in
# test_mode. No forwarded clock is defined here, so the pin is timed as
# data against the same tester strobe.
set_output_delay -clock core_clk -max 10.0 [get_ports htx_clk]
set_output_delay -clock core_clk -min  0.0 [get_ports htx_clk]

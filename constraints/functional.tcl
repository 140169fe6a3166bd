# ------------------------------------------------------------------
# functional.tcl : clocks and interface timing for func and bist
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name core_clk -period   7.5 [get_ports core_clk]
create_clock -name hrx_clk  -period  10.0 [get_ports hrx_clk]
create_clock -name spi_sck  -period 100.0 [get_ports spi_sck]

# hrx_clk forwarded back to the host through u_htx_clk_buf and its pad
create_generated_clock -name htx_clk -source [get_ports hrx_clk] -divide_by 1 [get_ports htx_clk]

set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3   [get_clocks {hrx_clk htx_clk}]
set_clock_uncertainty -setup 3.0   [get_clocks spi_sck]
set_clock_uncertainty -hold  0.05  [all_clocks]

# ==================================================================
# Host link
# ==================================================================

set host_inputs  [get_ports {hrx_data* hrx_valid}]
set host_outputs [get_ports {htx_data* htx_valid hrx_ready}]

set_input_delay  -clock hrx_clk -max 4.5 $host_inputs
set_input_delay  -clock hrx_clk -min 0.0 $host_inputs

set_output_delay -clock htx_clk -max 4.5 $host_outputs
set_output_delay -clock htx_clk -min 0.0 $host_outputs

# ==================================================================
# NAND channels
# ==================================================================

set channel_outputs [get_ports {cha_dq* cha_cle cha_ale cha_we_n cha_ce_n*
                                chb_dq* chb_cle chb_ale chb_we_n chb_ce_n*}]
set read_strobes    [get_ports {cha_re_n chb_re_n}]
set channel_data    [get_ports {cha_dq* chb_dq*}]

# Outputs against the core clock at the pins
set_output_delay -clock core_clk -max 10.0 $channel_outputs
set_output_delay -clock core_clk -min  0.0 $channel_outputs

# Read capture loop
# RE# must reach its pin between o_min and o after its launching edge at
# the core_clk port. Read data is then valid at the DQ pin from o + 0.5 +
# 16 ns after that edge (tREA 16 ns, 0.5 ns of package flight) until
# 22.5 + o_min + 5 ns (tRLOH 5 ns), and is taken on the falling edge
# 26.25 ns after it. The chip's own delays shrink at the faster corners
# while the die's timing and its edge at the DQ pin do not, so the loop is
# split by corner. Sign-off sets SIGNOFF_ROLE and the flow's one-corner
# sessions FLOW_CORNER_ROLE. Sessions that hold both corners take the
# slow corner's setup split and the fast corner's hold split.
set loop_split {slow {7.8 2.5} typical {6.0 2.5} fast {5.0 1.5}}
if {[info exists ::SIGNOFF_ROLE]} {
  set loop_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set loop_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(FLOW_CORNER_ROLE)]} {
  set loop_role $::env(FLOW_CORNER_ROLE)
} else {
  set loop_role ""
}
if {$loop_role eq ""} {
  set strobe_late  [lindex [dict get $loop_split slow] 0]
  set strobe_early [lindex [dict get $loop_split fast] 1]
} else {
  lassign [dict get $loop_split $loop_role] strobe_late strobe_early
}

# RE# half, a three-cycle path to the pin
set_output_delay -clock core_clk -max [expr {22.5 - $strobe_late}] $read_strobes
set_output_delay -clock core_clk -min [expr {-$strobe_early}] $read_strobes

# DQ half, against the rising edge that follows the RE# launch. The
# capture register's clock insertion is most of the margin on this side.
set_input_delay  -clock core_clk -max [expr {$strobe_late + 0.5 + 16.0 - 7.5}] $channel_data
set_input_delay  -clock core_clk -min [expr {$strobe_early + 5.0 - 7.5}] $channel_data

# Channel outputs are three-cycle paths. DQ, CLE, ALE and CE# change
# only at the start of a 22.5 ns bus cycle, and WE# and RE# keep fixed
# phases in it (fall at the start, rise two core cycles later), so the
# dies see edge spacings that the matched pads keep. The testbench
# asserts the boundary rule and the strobe phases.
set_multicycle_path -setup 3 -to $channel_outputs
set_multicycle_path -hold  2 -to $channel_outputs
set_multicycle_path -setup 3 -to $read_strobes
set_multicycle_path -hold  2 -to $read_strobes

# Read data is three-cycle from the rising edge after the RE# launch to
# the falling-edge capture register 26.25 ns after the launch. The hold
# check pairs each byte with the capture before it, because the die keeps
# a byte until 5 ns after the next RE# fall. The testbench asserts the
# capture point (retimed four rising edges after the RE# launch).
set_multicycle_path -setup 3 -from $channel_data
set_multicycle_path -hold  2 -from $channel_data

# Scan chain entries
# Each chain starts on a cha_dq pad (scan_in in nb_core). The SCD pins
# exist only once the chains are stitched, and the stages before
# stitching read this file too. Repair can put buffers and delay cells
# between a pad and its chain's first SCD pin, which then left the pad's
# net and the exception below (run R22's global route, 4 delay cells on
# cha_dq[7]), so the pins are followed through such cells.
set scan_entries {}
set scan_drivers [get_pins pad_cha_dq_*/p2c]
for {set depth 0} {$depth < 16 && [llength $scan_drivers] > 0} {incr depth} {
  set next_drivers {}
  foreach driver $scan_drivers {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[get_property $load lib_pin_name] eq "SCD"} {
        lappend scan_entries $load
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [get_property [get_cells -of_objects $load] ref_name]]} {
        lappend next_drivers {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      }
    }
  }
  set scan_drivers $next_drivers
}

if {[llength $scan_entries] > 0} {
  # The DQ pads are not a functional path into SCD, because scan_en is
  # held at 0 by case analysis and every scan mux passes D. The Liberty
  # gives the SCD setup and hold arcs no condition, so the case analysis
  # leaves them timed. The scan shift simulation covers them in shift.
  # An entry on another clock keeps its crossing bound instead.
  set_false_path -from [get_ports cha_dq*] -through $scan_entries -to [get_clocks core_clk]
}

# ==================================================================
# Write protect
# ==================================================================

set_output_delay -clock core_clk -max 10.0 [get_ports nand_wp_n]
set_output_delay -clock core_clk -min  0.0 [get_ports nand_wp_n]

# nand_wp_n is given the channel budget as a three-cycle path. Its
# register loads only on an SPI write of the control register, and
# requests arrive at least 16 spi_sck cycles (1.6 us) apart.
set_multicycle_path -setup 3 -to [get_ports nand_wp_n]
set_multicycle_path -hold  2 -to [get_ports nand_wp_n]

# ==================================================================
# SPI
# ==================================================================

# Mode 0: the master changes spi_mosi and spi_cs_n after the falling
# edge and samples spi_miso on the rising edge.
set_input_delay  -clock spi_sck -clock_fall -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock spi_sck -clock_fall -min  0.0 [get_ports {spi_mosi spi_cs_n}]

set_output_delay -clock spi_sck -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min  0.0 [get_ports spi_miso]

# ==================================================================
# Clock-domain crossings
# ==================================================================

# Host link into the core: Gray pointers of both FIFOs, frames_sent_gray,
# link_live and hrx_ready, each into a sync_2ff, and the receive FIFO
# words read behind the write pointer. The bound keeps pointer skew under
# one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hrx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hrx_clk] -to [get_clocks core_clk]

# Core into the host link: Gray pointers of both FIFOs, link_hold,
# fifo_released and the link soft reset, each into a sync_2ff, and the
# transmit FIFO words read behind the write pointer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hrx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hrx_clk]

# SPI request into the core: req_toggle into a sync_2ff in u_cfg, with
# the request fields held in u_spi until the next request.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]

# SPI read data: rd_data is held in u_cfg and loaded into the shifter at
# bit 24, at least 700 ns after it settles.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# ==================================================================
# Reset
# ==================================================================

# rst_n is asserted asynchronously and released through u_rst_sync_core
# and u_rst_sync_hrx. It also clears the SPI toggle and held data
# directly while spi_sck is idle. It has no clock, so it gets a bound.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

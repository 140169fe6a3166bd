# ------------------------------------------------------------------
# sittellon_nb.toml : sign-off configuration of the chip
# ------------------------------------------------------------------

include = "signoff/sittellon_nb.limits.toml"
design  = "design.json"

[files]
synth = "build/sittellon_nb/synth.v"
odb   = "build/sittellon_nb/final.odb"
gds   = "build/sittellon_nb/final.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/signoff/analog_pads.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc", "constraints/signoff/analog_pads.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/signoff/analog_pads.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc", "constraints/signoff/analog_pads.sdc"]

# ==================================================================
# Corners
# ==================================================================

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ==================================================================
# Macros
# ==================================================================

# The kit has no fast SRAM view at -40 C. The fast corner takes the
# -55 C view, whose faster clock-to-output makes hold at the macro
# outputs more pessimistic.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# ==================================================================
# Timing
# ==================================================================

[timing]
max_fanout = 8

# The specification budgets the host, channel and SPI ports in func
# (SPI in bist too). The entries below cover the other ports and modes.

# Clocks, reset and write protect
[[timing.port]]
name   = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "hrx_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "spi_sck"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
modes  = ["func", "bist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name    = "htx_clk"
modes   = ["func", "bist"]
load_ff = 10000

[[timing.port]]
name      = "nand_wp_n"
modes     = ["func", "bist"]
output_ns = [0.0, 10.0]
load_ff   = 20000

# bist repeats the func budgets
[[timing.port]]
name     = "hrx_data*"
modes    = ["bist"]
input_ns = [0.0, 4.5]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "hrx_valid"
modes    = ["bist"]
input_ns = [0.0, 4.5]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "htx_data*"
modes     = ["bist"]
output_ns = [0.0, 4.5]
load_ff   = 10000

[[timing.port]]
name      = "htx_valid"
modes     = ["bist"]
output_ns = [0.0, 4.5]
load_ff   = 10000

[[timing.port]]
name      = "hrx_ready"
modes     = ["bist"]
output_ns = [0.0, 4.5]
load_ff   = 10000

[[timing.port]]
name      = "cha_dq*"
modes     = ["bist"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 9600

[[timing.port]]
name      = "chb_dq*"
modes     = ["bist"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 9600

[[timing.port]]
name      = "cha_*"
modes     = ["bist"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = "chb_*"
modes     = ["bist"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 10000

# Scan modes, tester timing. Inputs keep the plan's sg13g2_buf_4 driver
# and outputs the board loads, as in the functional mode. DQ has no
# driver, as in the functional entries: the constraints give it the edge
# of a driver into its load. DQ carries the package's 9.6 pF, which with
# the pad's own 0.27 pF stays inside the pad's 10 pF tables; every other
# channel pin carries 10 pF.
[[timing.port]]
name     = "rst_n"
modes    = ["shift", "capture"]
input_ns = [5.0, 10.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "hrx_*"
modes     = ["shift", "capture"]
input_ns  = [5.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000

[[timing.port]]
name      = "htx_*"
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = "cha_dq*"
modes     = ["shift", "capture"]
input_ns  = [5.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 9600

[[timing.port]]
name      = "chb_dq*"
modes     = ["shift", "capture"]
input_ns  = [5.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 9600

[[timing.port]]
name      = "cha_*"
modes     = ["shift", "capture"]
input_ns  = [5.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = "chb_*"
modes     = ["shift", "capture"]
input_ns  = [5.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = "spi_*"
modes     = ["shift", "capture"]
input_ns  = [5.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000

[[timing.port]]
name    = "nand_wp_n"
modes   = ["shift", "capture"]
load_ff = 20000

# The output pads' Liberty limits (2.1 pF on IOPadOut16mA and
# IOPadInOut16mA, 2.6 pF on IOPadOut30mA, 1.2 ns default slew) lie below
# the board loads, while their delay tables reach 10 and 30 pF.
[[timing.macro_pin]]
name   = ["pad_hrx_ready/pad", "pad_htx_*/pad", "pad_cha_*/pad", "pad_chb_*/pad",
          "pad_spi_miso/pad", "pad_nand_wp_n/pad"]
reason = "board loads of 10 pF (20 pF on nand_wp_n) exceed the pads' Liberty limits but not their tables"

# The RE# registers launch the read strobe, whose loop to the falling-edge
# capture has 7.8 ns for the strobe half at the slow corner. They hang on
# their own early clock taps, ahead of the balanced port registers.
[[timing.offset]]
name   = ["u_core.u_chan_a.u_phy.re_n*", "u_core.u_chan_b.u_phy.re_n*"]
reason = "RE# launch registers clocked about 1.8 ns early so that the strobe reaches its pin within its half of the read loop"

# ==================================================================
# Crossings
# ==================================================================

# Test modes first: with test_mode high the resets bypass rst_sync.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in test_mode every reset follows rst_n directly, and the tester drives rst_n as an input timed against core_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*", "u_core.req_*", "u_core.core_read_addr", "spi_miso_core"]
modes  = ["func", "bist"]
reason = "rst_n clears the SPI request, held data and shifter directly; spi_sck is idle at release, since the first access starts with the next spi_cs_n fall"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through u_rst_sync_core and u_rst_sync_hrx"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_rx_fifo.g_sync[*].u_wr_to_rd.d", "u_core.u_rx_fifo.g_sync[*].u_rd_to_wr.d",
          "u_core.u_tx_fifo.g_sync[*].u_wr_to_rd.d", "u_core.u_tx_fifo.g_sync[*].u_rd_to_wr.d",
          "u_core.u_cpl.g_sent_sync[*].u_sync.d"]
reason = "Gray-coded pointers of both host FIFOs and the frames_sent_gray count, one sync_2ff per bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.link_hold", "u_core.fifo_released", "u_core.link_front_reset", "u_core.link_live", "hrx_ready_core"]
reason = "levels held for many cycles of the receiving clock, each through a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.req_toggle"]
reason = "SPI request toggle into u_cfg.u_sync_toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.req_write", "u_core.req_wdata", "u_core.core_read_addr"]
reason = "request fields held in u_spi from before the toggle until the next request, at least 16 spi_sck cycles later"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_rx_fifo.g_entry[*].word", "u_core.u_tx_fifo.g_entry[*].word"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "other"
from   = ["u_core.spi_rd_data"]
reason = "rd_data is held in u_cfg and loaded into the SPI shifter at bit 24, at least 700 ns after it settles"

# ==================================================================
# Inserted logic
# ==================================================================

# The chains enter on cha_dq and leave on chb_dq, which keep their
# function while test_mode is low, so no port is listed.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes from one clock root to another"

# ==================================================================
# Power
# ==================================================================

# The streaming peak by default. The BIST run's power comes from the same
# configuration with -D power_run=test=bist -D power_from=bist_start_ns
# -D power_to=bist_end_ns.
[vars]
power_run  = "test=workload"
power_from = "peak_start_ns"
power_to   = "peak_end_ns"

[power]
mode     = "func"
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"

# ==================================================================
# Decks
# ==================================================================

# The kit's extra rules are left out of the full run, as a release run
# leaves them out over 10,000 cells: on run R14's GDS they took 160 of
# the decks' 172 minutes and gave no marker. They run on the final GDS in
# a run of their own (a copy of this file with extra_rules = true and
# --only drc), recorded beside the full one.
[decks]
extra_rules = false

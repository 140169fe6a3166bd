# ------------------------------------------------------------------
# sittellon_nb.limits.toml : the specification's limits for the chip
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                        # ceiling, twice the 31,000-cell estimate

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ------------------------------------------------------------------
# Power, routing and decks
# ------------------------------------------------------------------

# 2% per rail at 1.25 times peak power is 1.6% at peak power, because
# static drop is linear in current; the workload gives peak power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift", "capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = "hrx_clk"
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "htx_clk"
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "spi_sck"
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]

# ------------------------------------------------------------------
# Pad budgets
# ------------------------------------------------------------------

# host link, against its forwarded clocks
[[timing.port]]
name      = "hrx_data*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
driver    = "sg13g2_buf_4"
against   = "pin"

[[timing.port]]
name      = "hrx_valid"
modes     = ["func"]
input_ns  = [0.0, 4.5]
driver    = "sg13g2_buf_4"
against   = "pin"

[[timing.port]]
name      = "htx_data*"
modes     = ["func"]
output_ns = [0.0, 4.5]
load_ff   = 10000
against   = "pin"

[[timing.port]]
name      = "htx_valid"
modes     = ["func"]
output_ns = [0.0, 4.5]
load_ff   = 10000
against   = "pin"

[[timing.port]]
name      = "hrx_ready"
modes     = ["func"]
output_ns = [0.0, 4.5]
load_ff   = 10000
against   = "pin"

# NAND channels, against core_clk, three-cycle paths; the bidirectional
# pads are characterized up to 10 pF at their pin, which the package must
# hold. Their own input capacitance (0.27 pF) sits on that pin, so the
# package, board and dies may add at most 9.6 pF to each DQ net. No
# driver is given: a die drives DQ into the same load, which no core cell
# of drive 8 or less can model, so the constraints give the die's edge at
# the pin
[[timing.port]]
name      = "cha_dq*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 9600
against   = "pin"

[[timing.port]]
name      = "chb_dq*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 9600
against   = "pin"

[[timing.port]]
name      = "cha_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 10000
against   = "pin"

[[timing.port]]
name      = "chb_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 10000
against   = "pin"

# SPI, against spi_sck
[[timing.port]]
name      = "spi_mosi"
modes     = ["func", "bist"]
input_ns  = [0.0, 40.0]
driver    = "sg13g2_buf_4"
against   = "pin"

[[timing.port]]
name      = "spi_cs_n"
modes     = ["func", "bist"]
input_ns  = [0.0, 40.0]
driver    = "sg13g2_buf_4"
against   = "pin"

[[timing.port]]
name      = "spi_miso"
modes     = ["func", "bist"]
output_ns = [0.0, 40.0]
load_ff   = 10000
against   = "pin"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# both channels streaming reads; 88.9 MB/s is the bus-limited ideal
[[goal]]
figure = "bench_read_mbps"
min    = 87.0

# outline fixed at RTL freeze: a 1,783.68 x 1,784.16 um core at 52% of
# the core less the analog keep-out, inside a 2,585 um square die
[[goal]]
figure = "die_area_um2"
max    = 6682225

# Sittellon-NB

Sittellon-NB is a command-queued bridge between an SSD controller and eight
SLC NAND dies, built as one flat chip in IHP SG13G2. A host link with a
forwarded 100 MHz clock brings framed commands and write data in and sends
read pages and completions back. Commands wait in per-die queues under 32
tags, and two ONFI asynchronous channel engines (four chip enables each) run
them, polling busy dies and starting data-out on whichever die is ready
first. Ten 256x64 SRAM banks hold one page slot each and a 256x32 SRAM holds
the spare areas. Configuration, status and the memory BIST are reached over
SPI. The core runs at 133.3 MHz inside an 80-pad ring. The chip is one flat
level, `sittellon_nb`, so the sign-off timing is the flat timing.

![Final chip, run R18](runs/R18.png)

The picture is the final database of run R18, the first run of
`make signoff` from an empty build folder: the pad ring, the bank column
of five facing SRAM pairs with the spare RAM beside its top, the channel
A logic in the west band, channel B in the east band, and the analog
keep-out empty at the southwest corner of the core.

## RTL freeze

The RTL is frozen at commit 4888c37 (`rtl/` and `design.json`, QUEUE_DEPTH
3). Every run since then has used that RTL. A later RTL change needs a
reason from a report, a review or a failing test, and is named in the
commit that makes it.

## Targets and results

The table gives each target of the specification against the figure
measured last, with the run or check that measured it. Run R18 is the
first full run of `make signoff`: every stage from an empty build folder
to GDS and views, then `signoff run` with every check and the project's
own checks. Its stages ran on the scripts of commits e9d9fdc to 68bef54
(`runs/R18.rst` names each), and sign-off ran at commit 68bef54 and
wrote `runs/signoff.csv`. The power, IR and final gate-level figures come
from the stand-in on a copy without the two analog pad nets (see below),
which `make signoff` runs beside sign-off; in run R18 it stopped on a
Makefile fault and was run again by `make standin` at commit 5d09d73.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | signoff `bench`, run R18 |
| Bench runs on the RTL | all pass | 14 of 14 items | signoff `bench`, run R18 |
| Line and branch coverage | 90% each | pass (3 of 3 items) | signoff `coverage`, run R18 |
| Mutants caught | 26 of 30, 14 of 20 | pass (2 of 2 items) | signoff `mutants`, run R18 |
| Bench runs on both netlists, random and all-ones starts | all pass | 18 of 18 on the stand-in copy of the final database (synthesized and final netlists); the final netlist's own bench does not build (analog pad model, tool item) | signoff `gatesim`, run R18 |
| Netlist equal to the RTL and to synthesis | proved | equiv pass, 6 of 6 | signoff `equiv`, run R18 |
| Protocol model check | no error | 5 configurations clean | `make model` |
| Four-state reset run | no unknown control output | pass in func and test_mode on the final netlist (views) | `scripts/reset_x.py`, run R18 |
| Scan shift through every chain | all chains | 8 of 8, 6,595 flops, on the final database | `scripts/scan_shift.py`, run R18 |
| Cells | about 31,000 placed, 62,000 ceiling | 29,465 logic cells | signoff `size`, run R18 |
| Starting utilization | 52% | 51.9% at floorplan; 60.0% of the core less the keep-out on the final database; the floorplan check fails on one bank port register that the ECO moved 83 um from its corridor end | R10, `scripts/check_floorplan.py`, run R18 |
| Timing in every mode and corner | no negative slack | hold met in every mode and corner (worst 0.029 ns); fails at slow on recovery (-1.137 ns, 157 registers), setup (-1.988 ns, 90 endpoints besides the 16 DQ captures), spi_miso output setup (-0.030 ns) and DQ capture setup (port entries, listed for func and bist at typ and fast) | signoff `slack`, run R18 |
| Clocks: port register skew, fanout, slew | within the limits | pass, 32 of 32 | signoff `clocks`, run R18 |
| Port register skew and macro clock offset (own clock report) | 0.150 ns (plan); macros 0.8 to 1.5 ns early | fails at slow: 1,557 core_clk port registers within 1.036 ns of the mean; macro offsets 0.709 (spare) to 1.276 ns | `scripts/clock_report.py`, run R18 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | all written through make | `flow/views.tcl`, `flow/gds.py`, run R18 |
| Static IR drop per rail at peak power | at most 1.6% | 1.29% (15.5 mV) VSS, 0.91% VDD at 184.3 mW | signoff `power`, `ir` on the stand-in, run R18 |
| Supply current density at 1.25 x peak | at most 70% of the LEF limit | 21.4% worst (a TopVia2 of a VSS pad feed), on the stand-in's streaming IR currents | `make current-density`, run R18 |
| BIST below the streaming peak | less power | 94.6 mW against 184.3 mW in all, but 61.6 mW against 57.4 mW in the core, and IR 1.33% against 1.29% (VSS) | signoff `power`, `ir` with `-D power_run=test=bist` on the stand-in, run R18 |
| Antennas | no violation | 1 net over (`net10027`, ratio 296 against 200, an ECO buffer's net) | signoff `antenna`, run R18 |
| Electrical | within the limits | fails: slew on 12 pins at slow (worst 3.0 ns against 2.5 ns) and the DQ ports' capacitance (port entries) | signoff `electrical`, run R18 |
| Routing | no marker, open or short | no marker, open or short; fails only on the ports above Metal5 (listed) | signoff `routing`, run R18 |
| LVS | clean | 28 of 28 items pass | signoff `lvs`, run R18 |
| DRC | clean | pass, 3 of 3 items (decks without the kit's extra rules; 994 markers where bond pads meet their I/O cells are inside black boxes and not counted) | signoff `drc`, run R18 |

## What is closed and what is open

Closed: the specification, interface and microarchitecture documents, the
design review table (R1 to R33) with what covers each finding, the Murphi
protocol models, the reference model and its tests, the frozen RTL, the
testbench with coverage and mutants above their bars, the constraints of
the four modes, and `make signoff` from an empty build folder through
every stage, the ECO, the GDS, the views, the sign-off run and the
project's own checks (run R18). On run R18 sign-off passes lock, design,
size, bench, coverage, mutants, equivalence, RTL, structure, crossings,
placement, macros, grid, parasitics, corners, clocks, SDC, constraints,
exceptions and LVS, routing but for the listed port layer, and hold in
every mode and corner. On the stand-in copy power, IR (streaming and
BIST) and all 18 gate-level runs pass.

Open: the chip is not signed off. The misses of run R18 are these:

- setup and recovery at the slow corner, made worse by the ECO: the
  finished database read -0.327 ns in the ECO's own timing and the final
  one -1.988 ns. The ECO's repairs judge a net that they create without
  parasitics, so repair_design put a `sg13g2_buf_1` on the reset fan-out
  (368 fF, 2.3 ns edge; recovery -1.137 ns over 157 registers) and a pin
  swap rerouted a `nand4_1` net to 158 fF (setup -1.988 ns). The same
  buffer's net breaks the antenna rule, and the long edges give most of
  the 12 slew pins. Since commit 821cc8a the ECO keeps the library's slew
  limit and repairs setup by resizing alone; its repair session ran on a
  scratch copy of run R18's finished database, but its route there held
  over 15,000 markers after three iterations and was stopped, cause not
  found, so that form is not yet shown to route;
- the DQ capture setup and the DQ ports' capacitance in every mode, from
  the port entries that give the bidirectional DQ pins the plan's buf_4
  driver and the 10 pF board load together (listed for func and bist;
  the scan modes' own entries follow the plan's driver and loads too, and
  miss by 4.96 ns at slow);
- spi_miso's output setup at slow, -0.030 ns;
- power, IR and the final netlist's gate-level runs in sign-off itself:
  its model of the analog pad stops those benches (tool item, listed),
  so their figures come from the stand-in copy;
- the BIST draws more than streaming in the core (61.6 against 57.4 mW)
  and drops 1.33% against 1.29% on VSS, though less in all (94.6 against
  184.3 mW with the pads);
- the own clock report: the core_clk port registers spread to 1.036 ns
  from their mean at slow (plan 0.150 ns; sign-off's port skew passes),
  and the spare SRAM's clock leads its port registers by 0.709 ns
  (plan 0.8 to 1.5 ns);
- the floorplan check: the ECO moved one bank port register
  (`g_bank[9].u_port.rdata_high_q[3]`, resized) 83 um from its corridor
  end;
- `make signoff` itself exited with an error: besides the misses above,
  its stand-in stopped on a Makefile fault (fixed in commit 5d09d73 and
  run again by `make standin`, which passed);
- the kit's extra DRC rules did not run on run R18 (they gave no marker
  on run R14's GDS in 160 minutes and are left out of the full run).

Run R18's verdict was SIGNOFF FAIL. Every miss above now stands in
`signoff/pending` with its figure and its cause, under sign-off's key or,
for the project's own checks, under a key of their own (`clock_report`,
`floorplan_check`, `bist_power`); these rows record misses to be fixed,
not waivers.

The locked limits misstate two items, which stand in `signoff/pending`:
the port entry for the channels gives the bidirectional DQ pins a buf_4
driver and the 10 pF load together, which fails DQ capture setup and the
DQ capacitance whatever the design does, and the routing limit counts the
bond pads' TopMetal2 pins, which are the chip's ports, as signal nets
above Metal5, while the requirements place pad connections on TopMetal2.
Three items are the sign-off command's and stand in `signoff/pending`
with reasons that start with 'tool:': its model of `sg13g2_IOPadAnalog`
(`assign pad = pad`) stops the power, IR and final gate-level benches once
each analog pad's pin is on a net with its bond pad, as LVS needs. They
were tried again on run R18 with signoff 1.6d and fail as before; the
stand-in (`flow/standin.tcl`, `make standin`) runs the three checks on a
copy of the final database without those two nets, which carry no
digital signal.

## Building and testing

The project needs the installed tools of this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Magic and Netgen, the IHP SG13G2 kit
(`$PDK_ROOT`), and `signoff`, the sign-off command, which judges every
result.

| Command | What it does |
|---|---|
| `make ci` | the CI test command: bench, coverage and mutants through `signoff`, synthesis and the flow through placement, the floorplan check, the early sign-off on the placed database, and the project's own tests |
| `make model` | the Murphi protocol models (about five minutes, outside CI) |
| `make signoff` | every stage from a clean checkout to GDS and views, the whole sign-off run with the power, IR and gate-level stand-in beside it, then the project's own checks |
| `make standin` | power, IR and gate-level runs on a copy of the final database without the analog pad nets, streaming and BIST |
| `make scan-shift SCAN_SHIFT_NETLIST=F` | the scan shift simulation through every chain of a netlist or database |
| `make reset-x RESET_X_NETLIST=F` | the four-state reset run on the RTL or a netlist |

`.ci/run` installs what CI needs and calls `make ci`. In a fresh clone with
an empty HOME it passed in 21 minutes at commit c5823eb, beside other
runs; the commits after it change the ECO script, pending rows and
documents, none of which CI runs. The build folder
`build/` holds every generated file and is never committed.

## Documents

The documents are in `doc/` (reStructuredText), starting at `doc/index.rst`.
Run records and the table of runs are in `runs/`.

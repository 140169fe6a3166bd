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

![Final chip, run R17](runs/R17.png)

The picture is the final database of run R17, after the ECO: the pad ring,
the bank column of five facing SRAM pairs with the spare RAM beside its
top, the channel A logic in the west band, channel B in the east band,
and the analog keep-out empty at the southwest corner of the core.

## RTL freeze

The RTL is frozen at commit 4888c37 (`rtl/` and `design.json`, QUEUE_DEPTH
3). Every run since then has used that RTL. A later RTL change needs a
reason from a report, a review or a failing test, and is named in the
commit that makes it.

## Targets and results

The table gives each target of the specification against the figure
measured last, with the run or check that measured it. The bench,
coverage and mutant figures come from commit 9329f42, and each run's
commit stands in `runs/runs.csv`. Run R17's final database is the ECO's
output (commit ee2b812); its sign-off ran without the decks, and the decks
ran on its finished database before the ECO. The run records in `runs/`
give the detail.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | signoff `bench`, commit 9329f42 |
| Bench runs on the RTL | all pass | 9 of 9 pass | signoff `bench`, run R17 |
| Line and branch coverage | 90% each | 99.69% lines, 98.39% branches | signoff `coverage`, commit 9329f42 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff `mutants`, commit 9329f42 |
| Bench runs on both netlists, random and all-ones starts | all pass | synthesized netlist 9 of 9; the final netlist's bench does not build (analog pad model, tool item); on a copy without the two analog nets, all nine final-netlist runs fail from random start 2 (see below) | signoff `gatesim`, run R17 |
| Netlist equal to the RTL and to synthesis | proved | equiv pass | signoff `equiv`, run R17 final |
| Protocol model check | no error | 5 configurations clean | `make model` |
| Four-state reset run | no unknown control output | pass in func and test_mode on run R17's final netlist | `scripts/reset_x.py`, run R17 final |
| Scan shift through every chain | all chains | 8 of 8, 6,595 flops, on run R17's finished database | `scripts/scan_shift.py`, run R17 |
| Cells | about 31,000 placed, 62,000 ceiling | 29,465 logic cells; 43,429 placed with tree, repair, ECO cells and diodes | signoff `size`, `placement`, run R17 final |
| Starting utilization | 52% | 51.9% at floorplan; 57.7% routed (sign-off), 59.3% of the core less the keep-out on R17's finished database | R10, signoff `placement`, `scripts/check_floorplan.py`, run R17 |
| Timing in every mode and corner | no negative slack | hold passes in every mode and corner; fails on DQ capture setup (port entries, listed), reset recovery -0.468 ns over 102 registers and 32 other setup endpoints at slow | signoff `slack`, run R17 final |
| Clocks: port register skew, fanout, slew | within the limits | pass, 32 of 32; clock pin slew 91 ps at typical | signoff `clocks`, run R17 final |
| Port register skew and macro clock offset (own clock report) | 0.150 ns (plan); macros 0.8 to 1.5 ns early | fails at slow: 1,557 core_clk port registers within 1.079 ns of the mean; macro offsets 0.696 (spare) to 1.269 ns | `scripts/clock_report.py` on the views of run R17 final |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | all written for run R17's final database | `flow/views.tcl`, `flow/gds.py` |
| Static IR drop per rail at peak power | at most 1.6% | 1.29% (15.4 mV) VSS, 0.92% VDD at 184.1 mW, on a copy without the two analog nets | signoff `power`, `ir`, run R17 final |
| Supply current density at 1.25 x peak | at most 70% of the LEF limit | 21.1% worst (a TopVia2 of a VSS pad feed), streaming; 20.8% in the BIST on run R14 | `make current-density`, run R17 final |
| BIST below the streaming peak | less power | 94.8 mW against 184.4 mW, but 61.8 mW against 57.5 mW in the core | signoff `power` with `-D power_run=test=bist`, run R14 |
| Routing | no marker, open or short | no marker, open or short; fails only on the ports above Metal5 (listed) | signoff `routing`, run R17 final |
| LVS | clean | 28 of 28 items pass on the final database and on the finished one | signoff `lvs`, run R17 final |
| DRC | clean | 3 of 9 items pass: density (every 800 um window), front end and wells clean; fails TM2.b 47 and TM2.a 18 at the south-west ring corner, TM1.b 4 at an east underpass, and 8,588 fill squares off the 5 nm grid (fixed in `flow/gds.py` after the run, not yet through the decks) | signoff `drc`, run R17 finished database |

## What is closed and what is open

Closed: the specification, interface and microarchitecture documents, the
design review table (R1 to R33) with what covers each finding, the Murphi
protocol models, the reference model and its tests, the frozen RTL, the
testbench with coverage and mutants above their bars, the constraints of
the four modes, and every stage from synthesis to a final database
through make, the ECO included (run R17). On run R17's final database
sign-off passes design, bench, coverage, size, equivalence, structure,
crossings, placement, macros, grid, antennas, parasitics and corners,
routing but for the listed port layer, and hold in every mode and corner.
LVS passes on its final database. Scan shift through all eight chains
and the floorplan check (utilization, keep-out, pad order, port blocks,
scan) pass on its finished database.

Open: the chip is not signed off, and `make signoff` has not run end to
end. Run R17's final database was judged by `signoff run` with every
check but the decks, on a copy of the configuration that names its build
folder, and the decks ran on its finished database; `runs/R17.rst` gives
the figures. The misses are these:

- reset recovery at the slow corner, -0.468 ns over 102 registers of the
  channel B scheduler, fed by the reset fan-out from
  `u_rst_sync_core.stage2`, and 32 more setup endpoints at slow;
- the DQ capture setup and the DQ ports' capacitance in every mode, from
  the port entries that give the bidirectional DQ pins the plan's buf_4
  driver and the 10 pF board load together (listed for func and bist;
  the scan modes' own entries follow the plan's driver and loads too, and
  miss by 4.95 ns at slow);
- slew on two SRAM data inputs (`A_DIN[60]` of bank 8 and `A_DIN[58]` of
  bank 7, 1.5 ns against 0.6 ns at slow): the ECO put their hold delay
  cells at the macro's origin instead of beside the pin;
- the final netlist's gate-level runs: sign-off's model of the analog pad
  stops the bench from building (a tool item, listed), and on a copy
  without the two analog nets all nine runs fail from random start 2,
  with a channel output or DQ active while rst_n is low and DQ read as
  ff while a die drives it. The synthesized netlist passes from every
  start. The cause is not yet found;
- power and IR on the final database rest on the same copy without the
  analog nets, since sign-off's benches do not build with them (listed);
- DRC on run R17's finished database: TopMetal2 width and spacing
  (TM2.a 18, TM2.b 47) at the south-west ring corner near (377, 343) um,
  TopMetal1 spacing (TM1.b 4) at the east underpass near (2204, 1338) um,
  where run R14 had them too, and the fill squares off the 5 nm grid
  (fixed in the scripts since). The density rules pass. The kit's
  extra rules did not run on run R17 (they gave no marker on run R14's
  GDS in 160 minutes), and DRC on the final GDS had not finished at this
  commit (LVS passed on it);
- the own clock report on run R17's views: one bank port register 1.08 ns
  from the mean at slow (plan 0.150 ns; sign-off's port skew passes), and
  the spare SRAM's clock 0.696 ns ahead of its port registers (plan 0.8 to
  1.5 ns).

The locked limits misstate two items, which stand in `signoff/pending`:
the port entry for the channels gives the bidirectional DQ pins a buf_4
driver and the 10 pF load together, which fails DQ capture setup and the
DQ capacitance whatever the design does, and the routing limit counts the
bond pads' TopMetal2 pins, which are the chip's ports, as signal nets
above Metal5, while the requirements place pad connections on TopMetal2.
Three items are the sign-off command's and stand in `signoff/pending`
with reasons that start with 'tool:': its model of `sg13g2_IOPadAnalog`
(`assign pad = pad`) stops the power, IR and final gate-level benches once
each analog pad's pin is on a net with its bond pad, as LVS needs.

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
| `make signoff` | every stage from a clean checkout to GDS and views, the whole sign-off run, then the current-density check |
| `make scan-shift SCAN_SHIFT_NETLIST=F` | the scan shift simulation through every chain of a netlist or database |
| `make reset-x RESET_X_NETLIST=F` | the four-state reset run on the RTL or a netlist |

`.ci/run` installs what CI needs and calls `make ci`. In a fresh clone with
an empty HOME it passed in 15 minutes at commit 716d31b, beside a flow
run; the commits after it change the ECO script, documents and run
records, none of which CI runs. The build folder
`build/` holds every generated file and is never committed.

## Documents

The documents are in `doc/` (reStructuredText), starting at `doc/index.rst`.
Run records and the table of runs are in `runs/`.

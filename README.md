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

![Routed chip, run R14](runs/R14.png)

The picture is the routed and filled database of run R14: the pad ring,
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
measured so far, with the run or check that measured it. The bench,
coverage and mutant figures come from commit 9329f42, and each run's
commit stands in `runs/runs.csv`. The run records in `runs/` give the
detail.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | signoff `bench`, commit 9329f42 |
| Bench runs on the RTL | all pass | 9 of 9 pass | signoff `bench`, commit 9329f42 |
| Line and branch coverage | 90% each | 99.69% lines, 98.39% branches | signoff `coverage`, commit 9329f42 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff `mutants`, commit 9329f42 |
| Bench runs on both netlists, random and all-ones starts | all pass | 18 of 18 | signoff `gatesim`, run R14 |
| Netlist equal to the RTL and to synthesis | proved | pass | signoff `rtl`, `equiv`, run R14 |
| Protocol model check | no error | 5 configurations clean | `make model` |
| Four-state reset run | no unknown control output | pass on the RTL and the routed netlist | `scripts/reset_x.py`, run R14 |
| Scan shift through every chain | all chains | 8 of 8 on the routed netlist, 6,595 flops | `scripts/scan_shift.py`, run R14 |
| Cells | about 31,000 placed, 62,000 ceiling | 29,465 logic cells, 42,923 placed with tree, repair and diodes | signoff `size`, `placement`, run R14 |
| Starting utilization | 52% | 51.9% at floorplan, 57.4% routed | R10, R14 |
| Timing in every mode and corner | no negative slack | fails: DQ capture (port entry), reset recovery -1.20 ns, hold in shift and capture -0.20 ns, func hold -0.08 ns, output hold -0.04 ns | signoff `slack`, run R15 finished database |
| Clocks: port register skew, fanout, slew | within the limits | skew and fanout pass; one clock pin at 155 ps (150 ps) | signoff `clocks`, `electrical`, run R15 |
| Port register skew and macro clock offset (own clock report) | 2% of the period; macros 0.8 to 1.5 ns early | 0.553 ns over 1,557 bank and pad port registers; offsets 0.766 to 1.244 ns | `scripts/clock_report.py` on the views of run R15 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | all written by `flow/views.tcl` and `flow/gds.py`, from finished databases (R14 GDS, R15 views) | runs R14, R15 |
| Static IR drop per rail at peak power | at most 1.6% | 1.10% (13.2 mV) streaming; 1.22% (14.6 mV) in the BIST | signoff `ir`, run R14 |
| Supply current density at 1.25 x peak | at most 70% of the LEF limit | 18.9% worst streaming (a TopVia2 of a VSS underpass); 20.8% in the BIST | `make current-density`, run R14 |
| BIST below the streaming peak | less power | 94.8 mW against 184.4 mW, but 61.8 mW against 57.5 mW in the core | signoff `power` with `-D power_run=test=bist`, run R14 |
| Routing | no marker, open or short | 0 router markers; fails on a VDD-VSS short at a corner pad feed (fixed in the scripts after R15) and on ports above Metal5 (listed) | signoff `routing`, run R15 |
| DRC and LVS | clean | LVS fails on the grid short and on the analog pads' pins (open); DRC fails 10 of 13 items (grid overlaps, fill spacing, fill density) | signoff `lvs`, `drc`, run R14 |

## What is closed and what is open

Closed: the specification, interface and microarchitecture documents, the
design review table (R1 to R33) with what covers each finding, the Murphi
protocol models, the reference model and its tests, the frozen RTL, the
testbench with coverage and mutants above their bars, the four-state reset
run and the scan shift run on the routed netlist of run R14, the
constraints of the four modes, the stages from synthesis to a routed and
filled chip, and the sign-off checks that the finished database of run
R14 passed: gate-level simulation from random and all-ones starts,
equivalence with the RTL and with synthesis, structure, crossings,
placement, macros, grid, antennas, parasitics, corners, SDC, exceptions,
power and IR drop, and the project's current-density check.

Open: the chip is not signed off. Run R17 (commit de8f776) is the first
pass with every stage through make, the ECO included; its full sign-off
run is recorded in `runs/R17.rst` once it has finished. The figures in the
table above are still those of runs R14 and R15 (finished databases,
before the ECO) where no later run has measured them. What run R17 and the
ECO trials of run R16 changed:

- the ECO stage completes. It probes hold in shift, capture and at the
  host outputs one mode and corner a session and puts delay cells at the
  probed endpoints, splits the wire to a clock pin over 135 ps at
  typical, buffers clock-gate enables whose wires cross the chip, and
  reroutes after a DRT-1231 stop. Its detailed route ends after ten
  iterations and keeps the markers that it leaves (28 on run R17), which
  sign-off's routing check reports;
- the core rings stand 5 um apart (TM2.bR), the seal ring's own shapes
  keep the Activ and GatPoly fill away (AFil.c1, GFil.d), and a denser
  fill of our own replaces the kit's on Metal2 to Metal5 (MFil.h, 29 to
  55% in the windows that read 20 to 23% on run R14's layout);
- each analog supply pad's pin is joined to its bond pad again, which
  LVS needs, and the pads' Liberty loop is disabled in a sign-off SDC
  with its reason. Sign-off's simulation model of the pad (`assign pad =
  pad`) makes those nets loops, so its power and IR benches stop on run
  R17's database. That item is the tool's and stands in
  `signoff/pending`; the power and IR figures come from a scratch copy of
  the database without the two nets, which carry no digital signal;
- the kit's extra DRC rules are left out of the full run, as a release run
  leaves them out over 10,000 cells. They gave no marker on run R14's
  GDS in 160 minutes.

The misses that remain known are these:

- the DQ ports' capture setup and capacitance in every mode, from the
  port entries that give the bidirectional DQ pins the plan's buf_4
  driver and the 10 pF board load together (the scan modes' own entries
  follow the plan's driver and loads too);
- the ECO's router markers, and any miss that run R17's sign-off finds.

Two items come from the locked limits and stand in `signoff/pending`: the
port entry for the channels gives the bidirectional DQ pins a buf_4 driver
and the 10 pF load together, which fails DQ capture setup and the DQ
capacitance whatever the design does, and the routing limit counts the
bond pads' TopMetal2 pins, which are the chip's ports, as signal nets
above Metal5, while the requirements place pad connections on TopMetal2.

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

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

![Layout after global route, run R12](runs/R12.png)

The picture is the globally routed database of run R12: the pad ring, the
bank column of five facing SRAM pairs with the spare RAM beside its top, the
channel A logic in the west band, channel B in the east band, and the
analog keep-out empty at the southwest corner of the core.

## Targets and results

The table gives each target of the specification against the figure
measured so far. The RTL, bench and flow figures come from commit 4888c37;
the run records in `runs/` give the detail.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | bench run `test=workload` |
| Bench runs on the RTL | all pass | 9 of 9 pass | signoff `bench` |
| Line and branch coverage | 90% each | 99.7% lines, 98.1% branches | signoff `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff `mutants` |
| Protocol model check | no error | 5 configurations clean | `make model` |
| Four-state reset run | no unknown control output | pass | `scripts/reset_x.py` |
| Scan shift through every chain | all chains | 8 of 8 pass (R13 stitching) | `make scan-shift` |
| Cells | about 31,000 placed, 62,000 ceiling | 37,370 placed at QUEUE_DEPTH 3 | R12 |
| Starting utilization | 52% | 51.9% at floorplan, 53% placed | R10, R12 |
| core_clk setup at placement, slow corner | within 5% of 7.5 ns | -0.14 ns in func and bist | R12 |
| core_clk setup at global route | no negative slack | -2.55 ns (spare grant loop) | R12 |
| Global-route overflow | none | 0 | R12 |
| Timing sign-off in every mode and corner | no negative slack | not run: no routed database | |
| Static IR drop per rail at peak power | at most 1.6% | not run | |
| Supply current density at 1.25 x peak | at most 70% of the LEF limit | not run | |
| DRC and LVS | clean | not run | |

## What is closed and what is open

Closed: the specification, interface and microarchitecture documents, the
design review table (R1 to R33) with what covers each finding, the Murphi
protocol models, the reference model and its tests, the RTL at
QUEUE_DEPTH 3, the testbench with coverage and mutants passing, the
four-state reset run, the scan shift run, the constraints of the four
modes with the early sign-off passing, and the flow through global route
with no overflow and core_clk within 5% of the period at placement.

Open: the clock trees, detailed routing, fill, seal ring, GDS and views.
Their stages are in `flow/backend.mk` (see `doc/backend.rst`) and were tried
on the trial placement only, so `make signoff` has not completed. With them
open are every sign-off check that reads the routed database: timing at the
corners with parasitics, electrical checks, power, IR drop, the
current-density script, DRC and LVS. The locked port entry for the
channels gives the bidirectional DQ pins a buf_4 driver and the 10 pF load
together, which fails the DQ capture setup and slew checks whatever the
design does; `signoff/pending` lists it with the other known misses. The
chip is not signed off.

## Building and testing

The project needs the installed tools of this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), and `signoff`,
the sign-off command, which judges every result.

| Command | What it does |
|---|---|
| `make ci` | the CI test command: bench, coverage and mutants through `signoff`, synthesis and the flow through placement, the floorplan check, the early sign-off on the placed database, and the project's own tests |
| `make model` | the Murphi protocol models (about five minutes, outside CI) |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run |

`.ci/run` installs what CI needs and calls `make ci`. In a fresh clone with
an empty HOME it took 19 minutes at commit f9a8d3f. The build folder
`build/` holds every generated file and is never committed.

## Documents

The documents are in `doc/` (reStructuredText), starting at `doc/index.rst`.
Run records and the table of runs are in `runs/`.

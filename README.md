# Sittellon-NB

Sittellon-NB is a command-queued bridge between an SSD controller and eight
SLC NAND dies, built as one flat chip in IHP SG13G2. A host link with a
forwarded 100 MHz clock brings framed commands and write data in and sends
read pages and completions back. Commands wait in per-die queues under 32
tags, and two ONFI asynchronous channel engines (four chip enables each) run
them, polling busy dies and starting data-out on whichever die is ready
first. Ten 256x64 SRAM banks hold one page slot each and a 256x32 SRAM holds
the spare areas. Configuration, status and the memory BIST are reached over
SPI. The core runs at 133.3 MHz inside an 80-pad ring.

![Placed layout](runs/layout.png)

The picture is the placed database of the run named in the table below.

## Targets and results

The table gives each target of the specification against the figure measured
so far, with the run that made it. Figures come from commit `COMMIT`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | bench run `test=workload` |
| Bench runs on the RTL | all pass | 9 of 9 pass | `signoff --only design,bench` |
| Line and branch coverage | 90% | passed | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 19 of 30, 15 of 20 | `signoff --only mutants` |
| Placed cells | about 31,000 (ceiling 62,000) | see runs/runs.csv | flow |
| Starting utilization | 52% | see runs/runs.csv | flow |
| Global-route overflow | none | see runs/runs.csv | flow |
| Setup, hold at slow and fast, every mode | no negative slack | not yet signed off | |
| Static IR drop per rail at peak power | at most 1.6% | not yet run | |
| Supply current density | at most 70% of the LEF limit at 1.25 x peak | not yet run | |
| DRC and LVS | clean | not yet run | |

## What is closed and what is open

Closed: the specification, interface and microarchitecture documents, the
review table, the Murphi protocol models (`make model`), the reference model
and its tests, the full RTL at QUEUE_DEPTH 3, the testbench (every run
passes), the four-state reset run, the constraints of the four modes and the
early sign-off of them, and the flow through placement.

Open: the items in `signoff/pending`, the scan shift run on the final
stitching, timing closure after the clock tree, routing, the GDS, and the
grid's IR drop and current density. The chip is not signed off.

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

`.ci/run` installs what CI needs and calls `make ci`. The build folder
`build/` holds every generated file and is never committed.

## Documents

The documents are in `doc/` (reStructuredText), starting at `doc/index.rst`.
Run records and the table of runs are in `runs/`.

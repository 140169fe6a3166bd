# Sittellon-NB

Sittellon-NB is a command-queued bridge between an SSD controller and eight
SLC NAND dies, built as one flat chip in IHP SG13G2. A host link with a
forwarded 100 MHz clock brings framed commands and write data in and sends
read pages and completions back. Commands wait in per-die queues under 32
tags, and two ONFI asynchronous channel engines run them, polling busy dies
and starting data-out on whichever die is ready first. Ten 256x64 SRAM banks
hold one page slot each and a 256x32 SRAM holds the spare areas.
Configuration, status and the memory BIST are reached over SPI. The core
runs at 133.3 MHz inside an 80-pad ring on a 2,585 um square die.

![Final chip, run R34](runs/R34.png)

The chip is not signed off for release, since four sign-off items stay
open on faults of the `signoff` command itself. Release 1.6 is its
hand-off (notes in `doc/release_notes.rst`, design and flow of commit
63f2018, closing run R34 in `runs/R34.rst`). It mends two RTL defects of
release 1.5 (no link reset frame after a second release while the first
one's frame still waits, and a T_CS written during a gap that shortened
that gap and the next poll interval), and takes the tag flags, the slot
owner words and the schedulers' timing copies off the free clock. Sign-off
reads `SIGNOFF OPEN` on run R34 with only the four 'tool:' rows open, as
on releases 1.4 and 1.5, and every bar of the project is met again: the
streaming core power is 31.11 mW against the 33.0 mW target, and the
clock report passes at every corner. The table gives release 1.4 (run
R32), release 1.5 (run R33) and release 1.6 (run R34). A figure without a
run named comes from the run of its column.

## Targets and results

| Target | Specification | Release 1.4, run R32 | Release 1.5, run R33 | Release 1.6, run R34 | Check |
|---|---|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF OPEN`, four tool rows; `--release` fails on those four only | `SIGNOFF OPEN`, four tool rows (24 passed) | `SIGNOFF OPEN`, four tool rows (24 passed); `--release` fails on those four only | `signoff run` |
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | 87.43 MB/s | 87.43 MB/s | signoff `bench`, `goals` |
| Every die served, exact turnaround and poll interval, link reset frame order | interface specification 3.8, 5.2, 5.4, 8.3, 11 | not met | met for the cases of release 1.5; a second release's frame and a T_CS written in a gap fail | met: runs `starve`, `turnaround` (with T_CS lowered in a gap and between polls), `linkreset` (with a second release), the bus monitor's select gap check, per-die check in `workload`, Icarus grant check, completion queue unit test | signoff `bench`, `make test` |
| Die area | at most 6,682,225 um2 | 6,682,225 um2 | same | same | signoff `goals` |
| Bench on the RTL, coverage, mutants | all pass; 90% lines and branches; 26 of 30, 14 of 20 | 14 of 14; 99.7% and 98.5%; 28 of 30 and 18 of 20 | 17 of 17 items (12 runs); pass; 26 of 30 and 18 of 20 | 17 of 17 items (12 runs); 99.71% and 98.26%; 26 of 30 and 18 of 20 | signoff `bench`, `coverage`, `mutants` |
| Surviving mutants | caught or proved | 2 proved equivalent at their outputs | 5 proved, 1 caught by the completion queue unit test (not by the bench) | 6 proved (survivors 2, 7, 12, 18, 94, 109) | `make mutant-proofs` |
| Equivalence, structure, crossings | pass | pass | pass | pass | signoff `rtl`, `equiv`, `structure`, `crossings` |
| Setup in every mode and corner | no negative slack | +0.119 ns | +0.060 ns | +0.048 ns (func and bist, slow) | signoff `slack` |
| Hold, recovery, removal | no negative slack | +0.028 ns | +0.024 ns | +0.022 ns (shift and capture, fast) | signoff `slack` |
| Clocks: port skew, fanout, slew | within the limits | pass; worst clock pin 74.1 ps | 32 of 32 | 32 of 32; worst clock slew 114.0 ps | signoff `clocks` |
| Port register spread, macro clock offset | 0.150 ns at every corner; 0.8 to 1.5 ns at slow | 0.089, 0.076, 0.073 ns; 0.852 to 1.236 ns | 0.162 ns (failed), 0.102, 0.091 ns; 0.709 ns (bank 9, failed) to 1.338 ns | 0.091, 0.074, 0.074 ns; 1.000 to 1.276 ns | `scripts/clock_report.py` |
| ECO timing against sign-off | (project's own) | pass | pass | pass | `make timer-compare` |
| Electrical | within the limits | 37 of 37 | 37 of 37 | 37 of 37 | signoff `electrical` |
| Antennas | none | none | none | none | signoff `antenna` |
| DRC, LVS | clean | pass, pass; extra rules pass (2,832 s) | pass, pass; extra rules pass (4,022 s) | pass (1,670 s), pass (942 s); extra rules pass (3,582 s) | signoff `drc`, `lvs` |
| Routing | no marker, open or short | pass; top layer counts the bond pads (tool item) | same | same | signoff `routing` |
| Core supply pads feeding the core ring | five VDD and five VSS | 9 of 10 | 10 of 10 | 10 of 10 | power grid stage, `make floorplan-check` |
| Static IR drop at peak power | at most 1.6% | 0.720% VSS, bank 4 BIST | 0.644% VSS, bank 4 BIST | 0.646% VSS, bank 4 BIST | stand-in, `make grid-report` |
| Current density at 1.25 x peak | at most 70% of the LEF limit | 42.7% | 40.9% (Metal1 follow-pins, VSS) | 66.8% (Metal1 follow-pin, VDD) | `make current-density`, `current-density-bist` |
| Gate-level bench on both netlists | all pass | 18 of 18 on the stand-in | 24 of 24 items on the stand-in | 24 of 24 items on the stand-in | stand-in, signoff `gatesim` |
| Memory BIST over SPI, final netlist | every macro, fault seen | 11 of 11, fault caught | 11 of 11, fault caught | 11 of 11, fault caught | `make bist-netlist` |
| Scan shift, four-state reset | every chain; no unknown | 8 of 8, 6,612 flops; pass | 8 of 8, 6,702 flops; pass | 8 of 8, 6,810 flops; pass | `scripts/scan_shift.py`, `scripts/reset_x.py` |
| Scan capture through the clock gates | fails with a gate tied open, passes as built | 6,612 registers, no mismatch; fails with three gates tied high | 6,702 registers, no mismatch; failing case not shown | 6,810 registers, no mismatch; fails with three gates tied high (13, 17 and 2 mismatches) | `make capture-check` |
| Placed cells | about 31,000 | 43,355 (28,282 logic, 47 clock balance cells) | 43,809 (28,628 logic, 76 clock balance cells) | 43,953 (28,837 logic, 38 clock balance cells) | signoff `placement`, `make cell-origin` |
| Core power, streaming | at most 33.0 mW (power recovery) | 32.46 mW (met) | 33.32 mW (missed) | **31.11 mW (met)** | stand-in `goals`, `make power-table` |
| Clock tree power, streaming | (reported) | 18.64 mW (balance taps 6.37 mW) | 19.50 mW (balance taps 7.04 mW) | 17.89 mW (balance taps 5.78 mW) | `make power-table` |
| Core power, whole BIST run | (reported) | 36.21 mW | 37.61 mW | 35.94 mW | `make power-table` |
| Core power, bank 4 BIST pass (peak) | no rise above run R29's 46.22 mW | 43.86 mW | 45.26 mW | 43.60 mW | `make power-table` |

## Closed and open

Closed on release 1.6 and run R34 (`runs/R34.rst`, design review R104 to
R106):

- every release of LINK_RESET sends its own link reset frame after every
  frame waiting then, also while an earlier one still waits (the
  `linkreset` run's second release and `make cpl-queue` fail on release
  1.5's RTL);
- T_CS is taken for a select gap when CE# changes, and a poll starts at
  least T_POLL cycles after the previous one whatever T_CS is written
  between them (3,000 cycles where release 1.5 gave 2,942, and a 250-cycle
  gap where it gave 113);
- the streaming core power, 31.11 mW against 33.0 mW, and the clock
  report at every corner (0.091, 0.074 and 0.074 ns; SRAM clock pins
  1.000 to 1.276 ns ahead at slow), the balance passing in round 4 with
  38 buffers (the judge's margin rule of R102 and the macro feed step of
  R103 were in the run, and neither decided a round);
- the interface specification gives the window of event order (section
  3.8), and the integration notes describe release 1.6 and its generated
  scan chain table.

Open:

- tool items, each with its row in `signoff/pending`: power, IR and the
  final netlist's gate-level bench, which sign-off's model of the analog
  pad stops (the stand-in copy runs them and passes), and the routing
  check's top layer, which counts the bond pads. Each was tried again on
  run R34 with signoff 1.6d and stopped on the same fault;
- RE# leads the other channel B port registers by 2.1 ns at slow (1.3 ns
  on channel A), so at the dies' T_WHR of 10 the gap before RE# is about
  80.4 ns at the pin against tWHR of 80 ns;
- listed misses: `make lockstep` and `make lockstep-handoff` against
  release 1.3, which later releases change on purpose (verification 5.8;
  both still fail so on release 1.6);
- weaknesses: the 9-cycle window of event order is derived by hand, and
  the unit test measures 3 cycles at most; the bus monitor's select gap
  check accepts either T_CS value for 200 ns after a T_CS write; the
  protocol model queues no link reset frame; the worst current density
  rose to 66.8% of the limit on one rail segment by the trunk's central
  repeaters, cause not traced; the ECO's judge does not count fanout, so
  a net over the limit starts a repair only in a round that has other
  misses; the global route reached -0.092 ns at one clock gate enable,
  and the detailed route was started below the bar; the change enables'
  compare trees are not observable by scan (R61); the balance's predicted
  shift misses the measured one by up to 0.2 ns on a move.

## Building and testing

The project needs the installed tools of this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Magic and Netgen, the IHP SG13G2 kit
(`$PDK_ROOT`), and `signoff`, the sign-off command, which judges every
result.

| Command | What it does |
|---|---|
| `make ci` | the CI test command: bench, coverage and mutants through `signoff`, synthesis and the flow through placement, the floorplan check, the early sign-off and the project's own tests |
| `make signoff` | every stage from a clean checkout to GDS and views, the whole sign-off run with the stand-in beside it, then the project's own checks |
| `make model`, `make mutant-proofs` | the Murphi protocol models (they need the `rumur` package) and the surviving mutants' proofs (outside CI) |
| `make scan-chains` | the integration notes' scan chain table (`doc/scan_chains.rst`) from the stitching's listing in `build/` |
| `make spare-arbiter`, `make cpl-queue` | the spare RAM arbiter in Icarus and the completion queue's link reset order, alone (also run by `make test`) |
| `make rtl-equiv`, `make lockstep`, `make lockstep-handoff`, `make formal-gate-open`, `make formal-phy-ahead` | the gated modules against release 1.3 at their ports, and the registered enables' proofs, each with its bad copy (outside CI; the two lockstep runs fail on the intended changes since release 1.3) |

`.ci/run` installs what CI needs and calls `make ci`. In a fresh clone
with an empty HOME it passed in 888 s at commit b19cfec (285 own tests
passed). Later commits change only documents, run records and the reasons of the pending rows. The build
folder `build/` holds every generated file and is never committed.

## Documents

The documents are in `doc/`, starting at `doc/index.rst`: specification,
interface, microarchitecture, constraints, floorplan, backend (with the
grid report), verification, integration notes and the design review. Run
records and the table of runs are in `runs/`.

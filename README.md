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

![Final chip, run R33](runs/R33.png)

The chip is not signed off for release, since four sign-off items stay
open on faults of the `signoff` command itself. Release 1.5 is its
hand-off (notes in `doc/release_notes.rst`, design and flow of commit
e479184, closing run R33 in `runs/R33.rst`). It mends five RTL defects of
release 1.4 (the spare RAM arbiter's signed index, a busy die starved by
the lowest-die-first choice, T_RHW counted from the CE# reselection and
polls late by 15 cycles, and two link reset frame cases), delivers one
SDC for each mode and corner, feeds `pad_vss_w0` into the core ring and
aims the RE# taps from the 7.8 ns read loop split. Sign-off reads
`SIGNOFF OPEN` on run R33 with only the four 'tool:' rows open, as on
release 1.4, but two of the project's own bars are missed on it: the
streaming core power is 33.32 mW against the 33.0 mW target, and the
clock report fails at slow (port register spread 0.162 ns against
0.150 ns, and bank 9's SRAM only 0.709 ns ahead of its port registers
against 0.8 ns). The table gives release 1.3 (run R29), release 1.4
(run R32) and release 1.5 (run R33). A figure without a run named comes
from the run of its column.

## Targets and results

| Target | Specification | Release 1.3, run R29 | Release 1.4, run R32 | Release 1.5, run R33 | Check |
|---|---|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF OPEN`, four tool rows | `SIGNOFF OPEN`, four tool rows; `--release` fails on those four only | `SIGNOFF OPEN`, four tool rows (24 passed) | `signoff run` |
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | 87.72 MB/s | 87.43 MB/s | signoff `bench`, `goals` |
| Every die served, exact turnaround and poll interval, link reset frame order | interface specification 3.8, 5.2, 5.4, 8.3, 11 | not checked | not met: the new checks fail on release 1.4's RTL | met: runs `starve`, `turnaround`, `linkreset`, per-die check in `workload`, Icarus grant check, completion queue unit test | signoff `bench`, `make test` |
| Die area | at most 6,682,225 um2 | 6,682,225 um2 | same | same | signoff `goals` |
| Bench on the RTL, coverage, mutants | all pass; 90% lines and branches; 26 of 30, 14 of 20 | 14 of 14, pass | 14 of 14; 99.7% and 98.5%; 28 of 30 and 18 of 20 | 17 of 17 items (12 runs); pass; 26 of 30 and 18 of 20 | signoff `bench`, `coverage`, `mutants` |
| Surviving mutants | caught or proved | 4 proved equivalent at their outputs | same RTL (proofs of run R30) | 5 proved, 1 caught by the completion queue unit test (not by the bench) | `make mutant-proofs`, `make cpl-queue` |
| Equivalence, structure, crossings | pass | pass | pass | pass | signoff `rtl`, `equiv`, `structure`, `crossings` |
| Setup in every mode and corner | no negative slack | +0.101 ns | +0.119 ns | +0.060 ns (func and bist, slow) | signoff `slack` |
| Hold, recovery, removal | no negative slack | +0.040 ns | +0.028 ns | +0.024 ns (shift and capture, fast) | signoff `slack` |
| Clocks: port skew, fanout, slew | within the limits | 32 of 32; worst clock pin 94.8 ps | pass; worst clock pin 74.1 ps | 32 of 32 | signoff `clocks` |
| Port register spread, macro clock offset | 0.150 ns at every corner; 0.8 to 1.5 ns at slow | 0.123, 0.078, 0.073 ns; 1.083 to 1.333 ns | 0.089, 0.076, 0.073 ns; 0.852 to 1.236 ns | **0.162 ns (fails)**, 0.102, 0.091 ns; **0.709 ns (bank 9, fails)** to 1.338 ns | `scripts/clock_report.py` |
| ECO timing against sign-off | (project's own) | pass | pass | pass | `make timer-compare` |
| Electrical | within the limits | 37 of 37 | 37 of 37 | 37 of 37 | signoff `electrical` |
| Antennas | none | none | none | none | signoff `antenna` |
| DRC, LVS | clean | pass, pass; the kit's extra rules pass | pass, pass; extra rules pass (2,832 s) | pass, pass; extra rules pass (4,022 s) | signoff `drc`, `lvs` |
| Routing | no marker, open or short | pass; top layer counts the bond pads (tool item) | same | same | signoff `routing` |
| Core supply pads feeding the core ring | five VDD and five VSS | 9 of 10 (`pad_vss_w0` through the pad ring only) | 9 of 10 | 10 of 10 | power grid stage, `make floorplan-check` |
| Static IR drop at peak power | at most 1.6% | 0.746% VSS, bank 4 BIST | 0.720% VSS, bank 4 BIST | 0.644% VSS, bank 4 BIST | stand-in, `make grid-report` |
| Current density at 1.25 x peak | at most 70% of the LEF limit | 52.4% | 42.7% | 40.9% (Metal1 follow-pins, VSS) | `make current-density`, `current-density-bist` |
| Gate-level bench on both netlists | all pass | 18 of 18 on the stand-in | 18 of 18 on the stand-in | 24 of 24 items on the stand-in | stand-in, signoff `gatesim` |
| Memory BIST over SPI, final netlist | every macro, fault seen | 11 of 11, fault caught | 11 of 11, fault caught | 11 of 11, fault caught | `make bist-netlist` |
| Scan shift, four-state reset | every chain; no unknown | 8 of 8, 6,595 flops; pass | 8 of 8, 6,612 flops; pass | 8 of 8, 6,702 flops; pass | `scripts/scan_shift.py`, `scripts/reset_x.py` |
| Scan capture through the clock gates | fails with a gate tied open, passes as built | 6,595 registers, no mismatch (could not fail) | 6,612 registers, no mismatch; fails with three gates tied high | 6,702 registers, no mismatch; the two gates tied high show nothing on this netlist, so the failing case was not shown | `make capture-check` |
| Placed cells | about 31,000 | 41,689 | 43,355 (28,282 logic, 47 clock balance cells) | 43,809 (28,628 logic, 76 clock balance cells) | signoff `placement`, `make cell-origin` |
| Core power, streaming | at most 33.0 mW (power recovery) | 35.72 mW (missed) | 32.46 mW (met) | **33.32 mW (missed)** | stand-in `goals`, `make power-table` |
| Clock tree power, streaming | (reported) | 19.88 mW | 18.64 mW (balance taps 6.37 mW) | 19.50 mW (balance taps 7.04 mW) | `make power-table` |
| Core power, whole BIST run | (reported) | 38.70 mW | 36.21 mW | 37.61 mW | `make power-table` |
| Core power, bank 4 BIST pass (peak) | no rise above run R29's 46.22 mW | 46.22 mW | 43.86 mW | 45.26 mW | `make power-table` |

## Closed and open

Closed on release 1.5 and run R33 (`runs/R33.rst`, design review R93 to
R101):

- the spare RAM arbiter grants channels A and B in a simulator that
  follows IEEE 1800-2017 (Icarus check), and no signed size cast meets an
  unsigned value in the RTL;
- every die of a channel gets its polls and commands: the erase beside
  three reading dies completes (72.8 us after it was sent for a 10 us
  erase in the `starve` run, with 47.5 us page data phases) and a stalled
  one times out, with every die reading pages in the read workload;
- the next command after a status byte starts at E + 9 or at the end of
  T_RHW, and polls come exactly T_POLL apart (40, 133 and 700 cycles in
  the bench);
- the link reset frame follows the frames of events that came before
  its release, and a core reset inside a link reset sends the core reset
  frame alone; the reference model agrees;
- one SDC for each mode and corner, checked against the read loop split;
- all ten core supply pads feed the core ring, and the drop fell from
  0.720% to 0.644%;
- the RE# tap target follows from the 7.8 ns split, and RE# meets its
  output bounds at every corner in sign-off;
- the documents' 16 gaps and false statements (R101).

Open:

- the streaming core power, 33.32 mW against the 33.0 mW target. Against
  run R32 the balance taps and delays draw 0.83 mW more, because the
  routed spread started at 0.396 ns (0.364 ns on run R32), and the
  schedulers' new free registers 0.28 mW more (`runs/R33_power_table.txt`);
- the clock report at slow: port register spread 0.162 ns, since the
  balance judge refused round 4 (0.110, 0.099, 0.097 ns) for fast growing
  by 6 ps, and bank 9's SRAM 0.709 ns ahead of its port registers, since
  its routed feed (0.500 pF, 0.519 ns of wire) came out far longer than
  the tree stage's estimate and the balance can only take a tap out
  (R102, R103). Commit 33c05a4 mends the judge, and the balance's macro
  step now cuts or resizes such a feed: on a copy of run R33's finished
  database its first model passed the balance in round 2 (bank 9 at
  0.991 ns), and the committed model brought bank 9 to 1.015 ns but not
  the spread to a pass (`runs/R33_trial_macro.rst`). Neither change was
  in a closing run;
- RE# leads the other channel B port registers by 2.4 ns at slow (1.6 ns
  on channel A), so at the dies' T_WHR of 10 the gap before RE# is about
  80.1 ns at the pin against tWHR of 80 ns;
- tool items, each with its row in `signoff/pending`: power, IR and the
  final netlist's gate-level bench, which sign-off's model of the analog
  pad stops (the stand-in copy runs them and passes), and the routing
  check's top layer, which counts the bond pads. Each was tried again on
  run R33 with signoff 1.6d and stopped on the same fault;
- listed misses: `make lockstep` and `make lockstep-handoff` against
  release 1.3, which release 1.5 changes on purpose (verification 5.8),
  and sign-off's mutant check still counts survivor 2, which only the
  completion queue unit test catches;
- weaknesses: the schedulers' worst paths (poll timers and die states of
  channel A) needed the detailed route to start at -0.040 ns at global
  route; an erase beside streaming reads waits for up to one page per bus
  step (72.8 us for a 10 us erase); the change enables' compare trees are
  not observable by scan (R61); the balance's predicted shift misses the
  measured one by up to 0.2 ns on a move.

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
| `make spare-arbiter`, `make cpl-queue` | the spare RAM arbiter in Icarus and the completion queue's link reset order, alone (also run by `make test`) |
| `make rtl-equiv`, `make lockstep`, `make lockstep-handoff`, `make formal-gate-open`, `make formal-phy-ahead` | the gated modules against release 1.3 at their ports, and the registered enables' proofs, each with its bad copy (outside CI; the two lockstep runs fail on release 1.5's intended changes) |

`.ci/run` installs what CI needs and calls `make ci`. In a fresh clone
with an empty HOME it passed in 833 s at commit 15bf46e (278 own tests
passed), and in 840 s at commit 357dd1e before the balance's macro step
was merged. The build folder `build/` holds every
generated file and is never committed.

## Documents

The documents are in `doc/`, starting at `doc/index.rst`: specification,
interface, microarchitecture, constraints, floorplan, backend (with the
grid report), verification, integration notes and the design review. Run
records and the table of runs are in `runs/`.

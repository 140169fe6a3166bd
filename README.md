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

![Final chip, run R32](runs/R32.png)

The chip is not signed off for release, since four sign-off items stay
open on faults of the `signoff` command itself. Release 1.4 is its
hand-off (notes in `doc/release_notes.rst`, design and flow of commit
57f6ba9, closing run R32 in `runs/R32.rst`). Run R32 closes run R30's
registered-enable design with the clock balance judged at slow, typical
and fast. Sign-off reads `SIGNOFF OPEN` on it with only the four 'tool:'
rows open, `--release` fails on those four only, and the kit's extra DRC
rules pass. The project's own clock report passes at all three corners
(0.089, 0.076 and 0.073 ns against 0.150 ns), where run R31 missed at
typical and fast, and the streaming core power is 32.46 mW on the
stand-in against the 33.0 mW target. The table gives release 1.3 (run
R29), run R31 and release 1.4 (run R32). A figure without a run named
comes from the run of its column.

## Targets and results

| Target | Specification | Release 1.3, run R29 | Run R31 | Release 1.4, run R32 | Check |
|---|---|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF OPEN`, four tool rows | `SIGNOFF OPEN`, four tool rows; `--release` fails on those four only | `SIGNOFF OPEN`, four tool rows; `--release` fails on those four only | `signoff run` |
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | 87.72 MB/s | 87.72 MB/s | signoff `bench`, `goals` |
| Die area | at most 6,682,225 um2 | 6,682,225 um2 | same | same | signoff `goals` |
| Bench on the RTL, coverage, mutants | all pass; 90% lines and branches; 26 of 30, 14 of 20 | 14 of 14, pass | same RTL, pass | 14 of 14; 99.7% and 98.5%; 28 of 30 and 18 of 20 | signoff `bench`, `coverage`, `mutants` |
| Surviving mutants | caught or proved | 4 proved equivalent at their outputs | same RTL | same RTL (proofs of run R30) | `make mutant-proofs` |
| Equivalence, structure, crossings | pass | pass | pass | pass | signoff `rtl`, `equiv`, `structure`, `crossings` |
| Setup in every mode and corner | no negative slack | +0.101 ns | +0.152 ns | +0.119 ns (func and bist, slow) | signoff `slack` |
| Hold, recovery, removal | no negative slack | +0.040 ns | +0.027 ns | +0.028 ns (shift and capture, fast) | signoff `slack` |
| Clocks: port skew, fanout, slew | within the limits | 32 of 32; worst clock pin 94.8 ps | pass; worst clock pin 72.7 ps | pass; worst clock pin 74.1 ps at typical, no ECO clock buffer | signoff `clocks` |
| Port register spread, macro clock offset | 0.150 ns at every corner; 0.8 to 1.5 ns at slow | 0.123, 0.078, 0.073 ns; 1.083 to 1.333 ns | 0.118, **0.172, 0.185 ns (fails)**; 0.867 to 1.308 ns | 0.089, 0.076, 0.073 ns; 0.852 to 1.236 ns | `scripts/clock_report.py` |
| ECO timing against sign-off | (project's own) | pass | pass | pass | `make timer-compare` |
| Electrical | within the limits | 37 of 37 | 37 of 37 | 37 of 37 | signoff `electrical` |
| Antennas | none | none | none | none | signoff `antenna` |
| DRC, LVS | clean | pass, pass; the kit's extra rules pass | pass, pass; extra rules pass (3,272 s) | pass, pass; extra rules pass (2,832 s) | signoff `drc`, `lvs` |
| Routing | no marker, open or short | pass; top layer counts the bond pads (tool item) | same | same | signoff `routing` |
| Static IR drop at peak power | at most 1.6% | 0.746% VSS, bank 4 BIST | 0.744% VSS, bank 4 BIST | 0.720% VSS, bank 4 BIST | stand-in, `make grid-report` |
| Current density at 1.25 x peak | at most 70% of the LEF limit | 52.4% | 42.7% | 42.7% (Metal1 follow-pins) | `make current-density`, `current-density-bist` |
| Gate-level bench on both netlists | all pass | 18 of 18 on the stand-in | 18 of 18 on the stand-in | 18 of 18 on the stand-in | stand-in, signoff `gatesim` |
| Memory BIST over SPI, final netlist | every macro, fault seen | 11 of 11, fault caught | 11 of 11, fault caught | 11 of 11, fault caught | `make bist-netlist` |
| Scan shift, four-state reset | every chain; no unknown | 8 of 8, 6,595 flops; pass | 8 of 8, 6,612 flops; pass | 8 of 8, 6,612 flops; pass | `scripts/scan_shift.py`, `scripts/reset_x.py` |
| Scan capture through the clock gates | fails with a gate tied open, passes as built | 6,595 registers, no mismatch (could not fail) | 6,612 registers, no mismatch; fails with three gates tied high | 6,612 registers, no mismatch; fails with the same three gates tied high (22, 23 and 1 mismatches) | `make capture-check` |
| Placed cells | about 31,000 | 41,689 | 43,344 | 43,355 (28,282 logic, 47 clock balance cells) | signoff `placement`, `make cell-origin` |
| Core power, streaming | at most 33.0 mW (power recovery) | 35.72 mW (missed) | 32.67 mW (met) | 32.46 mW (met) | stand-in `goals`, `make power-table` |
| Clock tree power, streaming | (reported) | 19.88 mW | 18.85 mW | 18.64 mW (balance taps 6.37 mW) | `make power-table` |
| Core power, whole BIST run | (reported) | 38.70 mW | 36.42 mW | 36.21 mW | `make power-table` |
| Core power, bank 4 BIST pass (peak) | no rise above run R29's 46.22 mW | 46.22 mW | 44.07 mW | 43.86 mW | `make power-table` |

## Closed and open

Closed on run R32 and its trial (`runs/R32.rst`, `runs/R31_trials.rst`):

- the clock report at every corner. The balance on the routed chip now
  splits each move into a cell part and a wire part with their own corner
  factors, refuses a move across a branch longer than 552 um, hangs a
  branch on any nearby earlier net of its own clock root, and keeps a
  round only if no corner widens and the worst narrows, starting again
  from the best round after a refused one (design review R86 to R90).
  Bank 5's `ren_q`, run R31's miss, moved to within 0.071 ns at every
  corner in the first round. The trial on run R31's finished database and
  the closing run both passed in round 4;
- the cause of the routed spread (0.364 ns at slow against 0.161 ns
  estimated at the tree stage): the H-tree's two level-1 links detour
  round the bank column and long tap repeaters come out 1.35 to 1.51
  times their Steiner length. A trial that balanced the tree stage on a
  global route overflowed and missed setup, so the tree stays as run R31
  built it and the routed balance corrects the spread (R91);
- a macro's tap is taken out only where the cell above lies within the
  branch bar. Run R32's first call had left bank 7's SRAM clock pins at
  0.673 ns against 0.595 ns (R92);
- power: streaming 32.46 mW (R29 35.72, R31 32.67), bank 4's BIST pass
  43.86 mW, the whole BIST window 36.21 mW (`runs/R32_power_table.txt`).

Open:

- tool items, each with its row in `signoff/pending`: power, IR and the
  final netlist's gate-level bench, which sign-off's model of the analog
  pad stops (the stand-in copy runs them and passes), and the routing
  check's top layer, which counts the bond pads. Each was tried again on
  run R32 with signoff 1.6d and stopped on the same fault;
- the plan's bar of 31.5 mW at global route (31.65 mW on run R31's
  trial, the same tree), the sized trunk, and the tag table, slot pool and
  BIST sequencer, which stay free (R73);
- weaknesses: the change enables' compare trees are not observable by
  scan (R61), one register of the capture check is matched by its inputs
  because synthesis gives it no name, the capture check shows a gate
  only where a register behind it has D other than Q at the capture edge,
  and the balance's predicted shift at typical and fast missed the
  measured one by 20 and 16 ps at the median and by up to 97 ps on the
  trial's first round, which the judge's measured gains and its refusal
  of a widening round absorb.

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
| `make model`, `make mutant-proofs` | the Murphi protocol models and the surviving mutants' proofs (outside CI) |
| `make rtl-equiv`, `make lockstep`, `make lockstep-handoff`, `make formal-gate-open`, `make formal-phy-ahead` | the gated modules against release 1.3 at their ports, and the registered enables' proofs, each with its bad copy (outside CI) |

`.ci/run` installs what CI needs and calls `make ci`. In a fresh clone
with an empty HOME it passed in 462 s at commit e2f3d39 (258 own tests
passed), and in 660 s at commit 57f6ba9 beside run R32's balance. The build folder `build/` holds every
generated file and is never committed.

## Documents

The documents are in `doc/`, starting at `doc/index.rst`: specification,
interface, microarchitecture, constraints, floorplan, backend (with the
grid report), verification, integration notes and the design review. Run
records and the table of runs are in `runs/`.

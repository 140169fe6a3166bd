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

![Final chip, run R36](runs/R36.png)

The hand-off is release 1.7.1 (notes in `doc/release_notes.rst`), laid
out by run R36 (`runs/R36.rst`), one `make signoff` from an empty build
folder at commit d603465 with the default thread counts. The chip is not
signed off for release, since four sign-off items stay open on faults of
the `signoff` command itself: sign-off reads `SIGNOFF OPEN` with only
those four 'tool:' rows open. Every other bar of the project is met on
run R36, as the table below gives, but one that sign-off does not count:
the design's 4.5 ns transition limit at the two analog supply pads. Run
R37 (`runs/R37.rst`) rebuilt the layout in the same way at commit 1361206
with the same figures and measured that miss. The figures in this README
come from run R36 unless another source is named.

## Targets and results

| Target | Specification | Release 1.7.1, run R36 | Check |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF OPEN`, four tool rows (24 passed) | `signoff run` |
| Read throughput, both channels | at least 87.0 MB/s | 87.43 MB/s | signoff `bench`, `goals` |
| Every die served, exact turnaround and poll interval, link reset frame order, timing registers taken when their gap begins | interface specification 3.8, 5.2, 5.4, 6, 8.3, 11 | met: runs `starve`, `turnaround` (T_CS lowered in a gap and between polls, T_RHW lowered and raised in its gap), `linkreset` (a second release, ten releases in a row), the bus monitor's gap checks, per-die check in `workload`, Icarus grant check, completion queue unit test | signoff `bench`, `make test` |
| Die area | at most 6,682,225 um2 | 6,682,225 um2 | signoff `goals` |
| Bench on the RTL, coverage, mutants | all pass; 90% lines and branches; 26 of 30, 14 of 20 | 17 of 17 items (12 runs, register reset values after rst_n included); 99.72% and 98.18%; 26 of 30 and 18 of 20 | signoff `bench`, `coverage`, `mutants` |
| Surviving mutants | caught or proved | 6 proved equivalent (3, 12, 18, 28, 94, 111) | `make mutant-proofs` |
| Equivalence, structure, crossings | pass | pass | signoff `rtl`, `equiv`, `structure`, `crossings` |
| Setup in every mode and corner | no negative slack | +0.033 ns (func and bist, slow) | signoff `slack` |
| Detailed route's gate, clean checkout | no overflow, core_clk setup at least +0.05 ns at slow (flow's own bar) | overflow 0, +0.059 ns in func and bist, reached without a setting on the command line | `make route-gate`, CI |
| Hold, recovery, removal | no negative slack | +0.032 ns (shift and capture, fast) | signoff `slack` |
| Clocks: port skew, fanout, slew | within the limits | 32 of 32; worst clock slew 127.5 ps; hrx_clk port registers within 0.5 ns after the port trim | signoff `clocks` |
| Port register spread, macro clock offset | 0.150 ns at every corner; 0.8 to 1.5 ns at slow | 0.109, 0.107, 0.098 ns; 0.952 to 1.294 ns | `scripts/clock_report.py` |
| ECO timing against sign-off | (project's own) | pass | `make timer-compare` |
| Electrical | within the limits | 37 of 37 as sign-off counts them; **the analog pads' transition missed: 4 pins over in each of the 12 slew items, 200 ns against 4.5 ns (run R37)** | signoff `electrical` |
| Antennas | none | none | signoff `antenna` |
| DRC, LVS | clean | pass (1,838 s), pass (1,328 s); the kit's extra rules not run (section 8 of the run record) | signoff `drc`, `lvs` |
| Routing | no marker, open or short | pass but the tool item: the top layer counts the bond pads | signoff `routing` |
| Core supply pads feeding the core ring | five VDD and five VSS | 10 of 10 | power grid stage, `make floorplan-check` |
| Static IR drop at peak power | at most 1.6% | 0.744% VSS, bank 4 BIST | stand-in, `make grid-report` |
| Current density at 1.25 x peak | at most 70% of the LEF limit | 64.2% (Metal1 rail, VSS) | `make current-density`, `current-density-bist` |
| Gate-level bench on both netlists | all pass | 24 of 24 items on the stand-in | stand-in, signoff `gatesim` |
| Memory BIST over SPI, final netlist | every macro, fault seen | 11 of 11, fault caught | `make bist-netlist` |
| Scan shift, four-state reset | every chain; no unknown | 8 of 8, 6,857 flops; pass | `scripts/scan_shift.py`, `scripts/reset_x.py` |
| Scan capture through the clock gates | fails with a gate tied open, passes as built | 6,857 registers, no mismatch; the failing case was shown on run R34 and not again | `make capture-check` |
| Placed cells | about 31,000 | 44,465 (29,355 logic, 18 clock balance cells, 2 port trim buffers) | signoff `placement`, `make cell-origin` |
| CI on every landing | aims at 20 minutes (1,200 s) | **2,057 s at commit bbafcba (missed)**; passes | `.ci/run` |
| Core power, streaming | at most 33.0 mW (power recovery) | **31.46 mW (met)** | stand-in `goals`, `make power-table` |
| Clock tree power, streaming | (reported) | 17.87 mW | `make power-table` |
| Core power, whole BIST run | (reported) | 36.11 mW | `make power-table` |
| Core power, bank 4 BIST pass (peak) | no rise above run R29's 46.22 mW | 43.80 mW | `make power-table` |

## Closed and open

Closed on release 1.7.1:

- a clean `make signoff` runs every stage to sign-off with the flow's
  defaults: the route stage's gate repair takes the global route from
  -0.004 to +0.059 ns of core_clk setup at slow, past the detailed
  route's 0.05 ns bar, and CI runs that gate (`make route-gate`) after
  the tree and the global route;
- the bench reads STATUS, BIST_RESULT and CONTROL in full as its first
  access after rst_n, and the testmode run also reads the timing
  registers, so a BIST_DONE set by rst_n (one line of `rtl/cfg_regs.sv`)
  fails the bist and testmode runs;
- every bar of the project but the analog pads' transition holds on
  this layout: streaming core power
  31.46 mW against 33.0 mW, the clock report at every corner, setup and
  hold, the poll interval and status turnaround of interface
  specification 5.2 and 5.4, and 87.43 MB/s of read throughput. The RTL
  and its closed items are those of release 1.7.

Open:

- tool items, each with its row in `signoff/pending`: power, IR and the
  final netlist's gate-level bench, which sign-off's model of the analog
  pad stops (the stand-in copy runs them and passes), and the routing
  check's top layer, which counts the bond pads. Each was tried again on
  run R36 with signoff 1.6d and stopped on the same fault;
- RE# is clocked 2.015 ns ahead of the mean of the core_clk port
  registers on channel B at slow (1.574 ns on channel A; interface
  specification 5.1), so at the dies' T_WHR of 10 the gap before RE# is
  about 80.5 ns at the pin against tWHR of 80 ns;
- the gate's margin is thin: channel B's poll timer paths stand at
  +0.059 ns against the 0.05 ns bar, and further repair rounds do not
  move them;
- listed misses: the analog pads' transition, CI time, and `make
  lockstep` and `make lockstep-handoff` against release 1.3, which later
  releases change on purpose (verification 5.8). The twelve items
  `sittellon_nb:electrical:slew/MODE/CORNER` (modes func, bist, shift
  and capture at the slow, typical and fast corners) each have 4 pins
  over the design's 4.5 ns: `pad_ana_s0/pad` and `pad_ana_s1/pad` at
  200 ns and the bond pad pins on their nets at 150 ns (run R37). The
  200 ns is the transition of the kit's only Liberty arc of
  `sg13g2_IOPadAnalog`, from its pad pin to itself, at every corner; the
  pins carry the analog group's supply and no digital signal. Sign-off
  counts 37 of 37 because its modes read
  `constraints/signoff/analog_pads.sdc`, which disables that arc and
  leaves the pins with no transition; without that file its electrical
  check fails on these twelve items alone. CI misses its 20-minute aim
  because `make ci` ends with the detailed route's gate, which needs the
  clock tree and the global route with its repair rounds. In the CI run
  at commit 3d8bd58
  the tree took 209 s, the global route 895 s and the gate 44 s, and the
  stages from synthesis to the gate, which each need the one before,
  took 1,390 s in all: more than 20 minutes even if the bench and the
  project's own tests ran beside them;
- weaknesses: the 9-cycle window of event order is derived by hand, and
  the unit test measures 3 cycles at most; the bus monitor accepts either
  value of a gap register for a gap that begins within 200 ns of its
  write, so it cannot tell the end of a bus cycle from its start for
  T_WHR, T_ADL and T_WB; the 65,535-release limit is not simulated; the
  protocol model queues no link reset frame; the worst current density is
  64.2% of the limit on one Metal1 rail by the trunk's central repeaters,
  cause not traced; the ECO's judge does not count fanout, so a net over
  the limit starts a repair only in a round that has other misses; the
  port trim holds a fixed list, which a new tree can leave without
  purpose or short of one; the twelve bench runs took 49 s together in
  run R36's sign-off, over the 40 s that sign-off's guide asks for; the
  bench does not read BIST_CONTROL after rst_n, so no test checks
  BACKGROUND's reset value; Verilator starts every register at 0, so a
  register that rst_n fails to reset is seen only where a run has set it
  first; the change enables' compare trees are not observable by scan
  (R61); the balance's predicted shift misses the measured one by up to
  0.12 ns on a move.

## Building and testing

The project needs the installed tools of this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Magic and Netgen, the IHP SG13G2 kit
(`$PDK_ROOT`), and `signoff`, the sign-off command, which judges every
result.

| Command | What it does |
|---|---|
| `make ci` | the CI test command: bench, coverage and mutants through `signoff`, synthesis and the flow through placement, the floorplan check, the early sign-off, the project's own tests, then the tree, the global route and the detailed route's gate |
| `make signoff` | every stage from a clean checkout to GDS and views, the whole sign-off run with the stand-in beside it, then the project's own checks |
| `make model`, `make mutant-proofs` | the Murphi protocol models (they need the `rumur` package) and the surviving mutants' proofs (outside CI) |
| `make scan-chains` | the integration notes' scan chain table (`doc/scan_chains.rst`) from the stitching's listing in `build/` |
| `make spare-arbiter`, `make cpl-queue` | the spare RAM arbiter in Icarus and the completion queue's link reset order, alone (also run by `make test`) |
| `make rtl-equiv`, `make lockstep`, `make lockstep-handoff`, `make formal-gate-open`, `make formal-phy-ahead` | the gated modules against release 1.3 at their ports, and the registered enables' proofs, each with its bad copy (outside CI; the two lockstep runs fail on the intended changes since release 1.3) |

`.ci/run` installs what CI needs and calls `make ci`. In a fresh clone
with an empty HOME it passed at commit bbafcba (286 own tests passed, and
the detailed route's gate), in the time that the table above gives.
Later commits change only documents.
The build folder `build/` holds every generated file and is never
committed.

## Documents

The documents are in `doc/`, starting at `doc/index.rst`: specification,
interface, microarchitecture, constraints, floorplan, backend (with the
grid report), verification, integration notes and the design review. Run
records and the table of runs are in `runs/`, and the release notes give
what each release changed and measured.

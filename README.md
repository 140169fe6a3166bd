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

![Final chip, run R30](runs/R30.png)

The chip is not signed off. Release 1.3 stays its hand-off (notes in
`doc/release_notes.rst`, design and flow of commit fef5823, closing run
R29 in `runs/R29.rst`, which ended `SIGNOFF OPEN` with only the four
'tool:' rows open). The third power attempt, run R30 (`runs/R30.rst`,
commit 95a44ed), moves the register groups whose enables come from across
the chip behind 15 RTL clock gates with registered enables, proved equal
to release 1.3's RTL at the changed modules' ports. Its streaming core
power is 32.69 mW on the stand-in and meets the 33.0 mW target, but
sign-off ended `SIGNOFF FAIL`: its ECO round was dropped on 49 route
shorts, so 12 hold items and the clock pin slew of 26 pins fail, and no
release 1.4 was made from it. The table gives runs R27, R29 and R30; a
figure without a run named comes from the run of its column.

## Targets and results

| Target | Specification | Release 1.2, run R27 | Release 1.3, run R29 | Run R30 | Check |
|---|---|---|---|---|---|
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | 87.72 MB/s | 87.72 MB/s | signoff `bench`, `goals` |
| Die area | at most 6,682,225 um2 | 6,682,225 um2 | same | same | signoff `goals` |
| Bench on the RTL, coverage, mutants | all pass; 90% lines and branches; 26 of 30, 14 of 20 | 14 of 14; 99.7% and 98.4%; 28 of 30 and 18 of 20 | same RTL, pass | new RTL: 14 of 14; 99.7% and 98.5%; 28 of 30 and 18 of 20 | signoff `bench`, `coverage`, `mutants` |
| Surviving mutants | caught or proved | 4 proved equivalent at their outputs (3 proofs rest on stated conditions) | same RTL | 4 survivors: 12, 93 and 108 as before, 19 only holds a gate open (proved equal at the ports) | `make mutant-proofs` |
| Equivalence, structure, crossings | pass | pass | pass (the gated netlist proved against the RTL) | pass; changed modules proved equal to release 1.3 at their ports (`make rtl-equiv`) | signoff `rtl`, `equiv`, `structure`, `crossings` |
| Setup in every mode and corner | no negative slack | +0.106 ns | +0.101 ns (func and bist, slow, at `cgate_38/GATE`) | +0.032 ns (func and bist, slow) | signoff `slack` |
| Hold, recovery, removal | no negative slack | +0.031 ns | +0.040 ns (shift and capture, fast) | -0.129 ns (shift and capture, slow), 12 items fail (ECO round dropped) | signoff `slack` |
| Clocks: port skew, fanout, slew | within the limits | 32 of 32 | 32 of 32; worst clock pin 94.8 ps at typical | 28 of 32; 26 clock pins over 150 ps at typical, worst 384.5 ps (ECO round dropped) | signoff `clocks` |
| Port register spread, macro clock offset | 0.150 ns at every corner; 0.8 to 1.5 ns at slow | 0.085, 0.080, 0.091 ns; 1.151 to 1.341 ns | 0.123, 0.078, 0.073 ns; 1.083 to 1.333 ns | 0.129, 0.130, 0.127 ns; 0.909 to 1.368 ns | `scripts/clock_report.py` |
| ECO timing against sign-off | (project's own) | pass | pass | pass | `make timer-compare` |
| Electrical | within the limits | 37 of 37 | 37 of 37 | 37 of 37 | signoff `electrical` |
| Antennas | none | none | none | none | signoff `antenna` |
| DRC, LVS | clean | pass, pass | pass, pass; the kit's extra rules pass (3,114 s) | pass, pass; extra rules not run | signoff `drc`, `lvs` |
| Routing | no marker, open or short | pass; top layer counts the bond pads (tool item) | same | same | signoff `routing` |
| Static IR drop at peak power | at most 1.6% | 0.966% | 0.746% VSS, bank 4 BIST | 0.736% VSS, bank 4 BIST | stand-in, `make grid-report` |
| Current density at 1.25 x peak | at most 70% of the LEF limit | 48.2% | 52.4% (Metal1 rails) | 41.8% (Metal1 follow-pins) | `make current-density`, `current-density-bist` |
| Gate-level bench on both netlists | all pass | 18 of 18 on the stand-in | 18 of 18 on the stand-in | 18 of 18 on the stand-in | stand-in, signoff `gatesim` |
| Memory BIST over SPI, final netlist | every macro, fault seen | 11 of 11 | 11 of 11, fault caught | 11 of 11, fault caught | `make bist-netlist` |
| Scan shift, four-state reset | every chain; no unknown | 8 of 8, 6,595 flops; pass | 8 of 8 chains, 6,595 flops; pass | 8 of 8 chains, 6,612 flops (after the check's fix); pass | `scripts/scan_shift.py`, `scripts/reset_x.py` |
| Scan capture through the clock gates | (project's own) | not run | 6,595 registers, no mismatch | 6,612 registers, no mismatch (after the check's fix); a gate tied high not caught (listed miss) | `make capture-check` |
| Placed cells | about 31,000 | 42,972 | 41,689 (27,601 logic, 148 inferred gates) | 43,254 (28,269 logic, 139 inferred and 15 new RTL gates) | signoff `placement`, `make cell-origin` |
| Core power, streaming | at most 33.0 mW (power recovery) | 44.06 mW | 35.72 mW (missed) | 32.69 mW (met) | stand-in `goals`, `make power-table` |
| Clock tree power, streaming | (reported) | 22.28 mW | 19.88 mW | 18.85 mW | `make power-table` |
| Core power, whole BIST run | (reported) | 48.44 mW | 38.70 mW | 36.45 mW | `make power-table` |
| Core power, bank 4 BIST pass (peak) | no rise above run R29's 46.22 mW | 56.14 mW | 46.22 mW | 44.09 mW | `make power-table` |

## Closed and open

Closed on run R30 and its trials (`runs/R30.rst`, `runs/R30_trials.rst`,
`runs/R30_subtree_trials.rst`):

- the 33.0 mW streaming target: 32.69 mW on the stand-in (R29 35.72,
  R27 44.06), with bank 4's BIST pass at 44.09 mW (R29 46.22). The
  schedulers' cycle, die and poll registers, the channels' bank write and
  returned words and the completion queue's look-ahead word are clocked by
  RTL gates whose enables are registered a cycle ahead;
- the proofs of the RTL change: `make rtl-equiv` proves both channel
  engines and the completion queue equal to release 1.3 at their ports,
  reset included, and fails on its bad copies; `make lockstep` runs every
  run of the locked testbench beside release 1.3's modules with no
  mismatch; `make formal-gate-open` and `make formal-phy-ahead` prove the
  registered enables (design review R73 to R81). The schedulers'
  `timeout_load` now has its reset (R54);
- trial t2's hold misses, traced: the DQ capture miss at slow was the
  two-corner repair sessions' reading of the read loop, which they now
  leave out, and the decoder's miss at fast was a gate copy's far leaf;
- the 32 ps gap of run R29's clock report: the ECO's antenna diodes on two
  balance nets (`runs/R29_clock_gap.rst`); the balance now puts them in
  before it measures.

Open:

- sign-off of run R30: `SIGNOFF FAIL`, because its ECO round was dropped
  on 49 Metal4 shorts between a rerouted trunk net and the straps, so 12
  hold items (worst -0.129 ns) and 26 clock pins over 150 ps stay, each
  in `signoff/pending` with its cause. The clock pins are those of gated
  clusters driven over up to 200 um, which the tree stage did not judge.
  No release 1.4 was made, and release 1.3 stays the hand-off;
- the plan's bar of 31.5 mW at global route was missed (31.87 mW), the
  sized trunk did not meet the setup bar with the new gates, and the tag
  table, slot pool and BIST sequencer stay free (design review R73);
- the capture check's failing case on a final netlist: on run R30 the
  gates tied high could not show a fault (`cgate_24` gates a
  change-enabled counter, and `cgate_121` and `cgate_38` gate three and
  four registers, for which the check did not record whether D differed
  from Q).
  The check now judges the RTL gates too, names the gates that its capture
  can show and fails on a tied gate that it cannot. It fails with one
  inferred, one older RTL and one new RTL gate tied high on a global-route
  database (`runs/capture_trials.txt`), but has not run on a final one (R79);
- the detailed route stage's hold of the SRAM pin nets finds only names
  without brackets;
- tool items, each with its row in `signoff/pending`: power, IR and the
  final netlist's gate-level bench, which sign-off's model of the analog
  pad stops (the stand-in copy runs them and passes), and the routing
  check's top layer, which counts the bond pads;
- weaknesses: the change enables' compare trees are not observable by
  scan (R61), and one register of the capture check is matched by its
  inputs because synthesis gives it no name.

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
with an empty HOME it passed in 739 s at commit 6190633 (214 own tests
passed), and in 868 s at commit 95a44ed, run R30's flow, beside that
run's detailed route. The build folder `build/` holds every
generated file and is never committed.

## Documents

The documents are in `doc/`, starting at `doc/index.rst`: specification,
interface, microarchitecture, constraints, floorplan, backend (with the
grid report), verification, integration notes and the design review. Run
records and the table of runs are in `runs/`.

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

![Final chip, run R31](runs/R31.png)

The chip is not signed off for release. Release 1.3 stays its hand-off
(notes in `doc/release_notes.rst`, design and flow of commit fef5823,
closing run R29 in `runs/R29.rst`). Run R31 (`runs/R31.rst`, commit
e590fc5) is the closing run of the registered-enable design of run R30
with the clock pin slew repaired at the tree stage and the reroute of the
clock balance and the ECO fixed. Sign-off reads `SIGNOFF OPEN` on it
with only the four 'tool:' rows open, and its streaming core power is
32.67 mW on the stand-in against the 33.0 mW target. The project's own
clock report fails at two corners, though: one bank port register
(bank 5's `ren_q`) is 0.172 ns and 0.185 ns from the port registers' mean
at typical and fast against 0.150 ns, so no release 1.4 was made. The
table gives runs R29, R30 and R31. A figure without a run named comes from
the run of its column.

## Targets and results

| Target | Specification | Release 1.3, run R29 | Run R30 | Run R31 | Check |
|---|---|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF OPEN`, four tool rows | `SIGNOFF FAIL` (slack, clocks) | `SIGNOFF OPEN`, four tool rows; `--release` fails on those four only | `signoff run` |
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | 87.72 MB/s | 87.72 MB/s | signoff `bench`, `goals` |
| Die area | at most 6,682,225 um2 | 6,682,225 um2 | same | same | signoff `goals` |
| Bench on the RTL, coverage, mutants | all pass; 90% lines and branches; 26 of 30, 14 of 20 | 14 of 14, pass | 14 of 14; 99.7% and 98.5%; 28 of 30 and 18 of 20 | same RTL, pass | signoff `bench`, `coverage`, `mutants` |
| Surviving mutants | caught or proved | 4 proved equivalent at their outputs | 12, 93 and 108 as before, 19 proved equal at the ports | same RTL | `make mutant-proofs` |
| Equivalence, structure, crossings | pass | pass | pass; changed modules equal to release 1.3 at their ports (`make rtl-equiv`) | pass | signoff `rtl`, `equiv`, `structure`, `crossings` |
| Setup in every mode and corner | no negative slack | +0.101 ns | +0.032 ns | +0.152 ns (func and bist, slow) | signoff `slack` |
| Hold, recovery, removal | no negative slack | +0.040 ns | -0.129 ns, 12 items fail (ECO round dropped) | +0.027 ns (shift and capture, fast) | signoff `slack` |
| Clocks: port skew, fanout, slew | within the limits | 32 of 32; worst clock pin 94.8 ps | 26 clock pins over 150 ps, worst 384.5 ps | pass; worst clock pin 72.7 ps at typical, no ECO clock buffer | signoff `clocks` |
| Port register spread, macro clock offset | 0.150 ns at every corner; 0.8 to 1.5 ns at slow | 0.123, 0.078, 0.073 ns; 1.083 to 1.333 ns | 0.129, 0.130, 0.127 ns; 0.909 to 1.368 ns | 0.118, **0.172, 0.185 ns (fails)**; 0.867 to 1.308 ns | `scripts/clock_report.py` |
| ECO timing against sign-off | (project's own) | pass | pass | pass | `make timer-compare` |
| Electrical | within the limits | 37 of 37 | 37 of 37 | 37 of 37 | signoff `electrical` |
| Antennas | none | none | none | none | signoff `antenna` |
| DRC, LVS | clean | pass, pass; the kit's extra rules pass | pass, pass; extra rules not run | pass, pass; extra rules pass (3,272 s) | signoff `drc`, `lvs` |
| Routing | no marker, open or short | pass; top layer counts the bond pads (tool item) | same | same | signoff `routing` |
| Static IR drop at peak power | at most 1.6% | 0.746% VSS, bank 4 BIST | 0.736% VSS, bank 4 BIST | 0.744% VSS, bank 4 BIST | stand-in, `make grid-report` |
| Current density at 1.25 x peak | at most 70% of the LEF limit | 52.4% | 41.8% | 42.7% (Metal1 follow-pins) | `make current-density`, `current-density-bist` |
| Gate-level bench on both netlists | all pass | 18 of 18 on the stand-in | 18 of 18 on the stand-in | 18 of 18 on the stand-in | stand-in, signoff `gatesim` |
| Memory BIST over SPI, final netlist | every macro, fault seen | 11 of 11, fault caught | 11 of 11, fault caught | 11 of 11, fault caught | `make bist-netlist` |
| Scan shift, four-state reset | every chain; no unknown | 8 of 8, 6,595 flops; pass | 8 of 8, 6,612 flops; pass | 8 of 8, 6,612 flops; pass | `scripts/scan_shift.py`, `scripts/reset_x.py` |
| Scan capture through the clock gates | fails with a gate tied open, passes as built | 6,595 registers, no mismatch (could not fail) | 6,612 registers, no mismatch (could not fail) | 6,612 registers, no mismatch; fails with an inferred, an older RTL and a new RTL gate tied high (22, 23 and 1 mismatches) | `make capture-check` |
| Placed cells | about 31,000 | 41,689 | 43,254 | 43,344 (28,282 logic, 49 far clock pin buffers in the tree) | signoff `placement`, `make cell-origin` |
| Core power, streaming | at most 33.0 mW (power recovery) | 35.72 mW (missed) | 32.69 mW | 32.67 mW (met) | stand-in `goals`, `make power-table` |
| Clock tree power, streaming | (reported) | 19.88 mW | 18.85 mW | 18.85 mW | `make power-table` |
| Core power, whole BIST run | (reported) | 38.70 mW | 36.45 mW | 36.42 mW | `make power-table` |
| Core power, bank 4 BIST pass (peak) | no rise above run R29's 46.22 mW | 46.22 mW | 44.09 mW | 44.07 mW | `make power-table` |

## Closed and open

Closed on run R31 and its trials (`runs/R31.rst`, `runs/R31_trials.rst`,
`runs/capture_trials.txt`):

- the clock pin slew at the tree stage. The gate subtrees' direct-drive
  check now counts the wire (11 gate copies drove 27 to 51 fF), and clock
  pins over 150 um from their driver get a local buffer (bank 2's `ren_q`
  hung 962 um from its H-tree buffer). The tree and global route stages
  report every clock pin at typical: 0.073 and 0.079 ns at worst on run
  R31, none over the ECO's 0.135 ns probe, so the ECO added no clock
  buffer, and sign-off's clock pin slew passes;
- the cause of run R30's ECO shorts. In a session that reads a routed
  database the incremental global route routed no net, so the balance
  and the ECO routed changed nets on stale guides, and one trunk net with
  sinks on both sides of banks 3 and 4 crossed them with 47 shorts in run
  R31's first call (49 in run R30). A full global route now follows each
  incremental one, and the balance no longer keeps a round with markers.
  Every balance round and the ECO round of the resumed call routed with
  no marker;
- the hold items of run R30: the ECO's round is kept (hold +0.027 ns in
  its own sessions), and `hrx_ready`'s output hold is mended at its
  cause by a delay cell ahead of its pad;
- the capture check's failing case: it now judges the RTL gates as load
  enables, and on run R31's final netlist it fails with `cgate_69` (22
  mismatches), a die queue entry's RTL gate (23) and channel A's new die
  gate (1) tied high, and passes as built (R79);
- the SRAM pin nets of the detailed route's repair are found from the
  macros' pins, so bracketed names are held too (`tests/test_macro_nets.py`);
- power: streaming 32.67 mW (R29 35.72, R30 32.69), bank 4's BIST pass
  44.07 mW, the whole BIST window 36.42 mW (`runs/R31_power_table.txt`).

Open:

- the clock report on run R31: bank 5's `ren_q` is 0.172 and 0.185 ns
  from the port registers' mean at typical and fast (0.118 ns at slow).
  The balance hung its H-tree buffer on a tap drawn 819 um away, whose
  wire-dominated delay scales less between corners than the trunk's
  cells, and the balance predicts and judges its moves at slow alone
  (design review R86). No release 1.4 was made, and release 1.3 stays the
  hand-off;
- the plan's bar of 31.5 mW at global route (31.65 mW on run R31's
  trial), the sized trunk, and the tag table, slot pool and BIST
  sequencer, which stay free (R73);
- tool items, each with its row in `signoff/pending`: power, IR and the
  final netlist's gate-level bench, which sign-off's model of the analog
  pad stops (the stand-in copy runs them and passes), and the routing
  check's top layer, which counts the bond pads;
- weaknesses: the change enables' compare trees are not observable by
  scan (R61), one register of the capture check is matched by its inputs
  because synthesis gives it no name, and the capture check shows a gate
  only where a register behind it has D other than Q at the capture edge.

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
with an empty HOME it passed in 588 s at commit b336454 (247 own tests
passed), beside run R31's sign-off runs. The build folder `build/` holds every
generated file and is never committed.

## Documents

The documents are in `doc/`, starting at `doc/index.rst`: specification,
interface, microarchitecture, constraints, floorplan, backend (with the
grid report), verification, integration notes and the design review. Run
records and the table of runs are in `runs/`.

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

![Final chip, run R29](runs/R29.png)

The chip is not signed off. Release 1.3 is its hand-off (notes in
`doc/release_notes.rst`): run R29 (`runs/R29.rst`), one `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder at commit fef5823 with
the project's own bars, ended `SIGNOFF OPEN` with 24 checks passed and
only the four 'tool:' rows open (gatesim, routing, power, ir), and the
lock check, not applicable in that checkout, passed beside it. Every check
of release 1.2's run R27 passes again. Release 1.3 keeps the RTL of
release 1.2 and adds clock gates inferred in synthesis from the RTL's own
load enables (specification, sections 7.5 and 8.1). The core power of the
streaming window fell from 44.06 to 35.72 mW, which misses the 33.0 mW
target of the power recovery after two attempts, so the stand-in's power
goal and the power table fail and `make signoff` exits non-zero on them.
The design and flow files of the head are those of commit fef5823, and
later commits add records and a class of the power table (5d40bbf).
Release 1.2 (commit bbd6c26, run R27) stays buildable from its own
commit. The table gives runs R27, R28 and R29; a figure without a run
named comes from the run of its column.

## Targets and results

| Target | Specification | Release 1.2, run R27 | Run R28 | Release 1.3, run R29 | Check |
|---|---|---|---|---|---|
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | 87.72 MB/s | 87.72 MB/s | signoff `bench`, `goals` |
| Die area | at most 6,682,225 um2 | 6,682,225 um2 | same | same | signoff `goals` |
| Bench on the RTL, coverage, mutants | all pass; 90% lines and branches; 26 of 30, 14 of 20 | 14 of 14; 99.7% and 98.4%; 28 of 30 and 18 of 20 | same RTL | same RTL, pass | signoff `bench`, `coverage`, `mutants` |
| Surviving mutants | caught or proved | 4 proved equivalent at their outputs (3 proofs rest on stated conditions) | same RTL | same RTL | `make mutant-proofs` |
| Equivalence, structure, crossings | pass | pass | pass | pass (the gated netlist proved against the RTL) | signoff `rtl`, `equiv`, `structure`, `crossings` |
| Setup in every mode and corner | no negative slack | +0.106 ns | -0.094 ns | +0.101 ns (func and bist, slow, at `cgate_38/GATE`) | signoff `slack` |
| Hold, recovery, removal | no negative slack | +0.031 ns | -0.039 ns | +0.040 ns (shift and capture, fast) | signoff `slack` |
| Clocks: port skew, fanout, slew | within the limits | 32 of 32 | 28 of 32 | 32 of 32; worst clock pin 94.8 ps at typical | signoff `clocks` |
| Port register spread, macro clock offset | 0.150 ns at every corner; 0.8 to 1.5 ns at slow | 0.085, 0.080, 0.091 ns; 1.151 to 1.341 ns | 0.152 ns at slow (missed) | 0.123, 0.078, 0.073 ns; 1.083 to 1.333 ns | `scripts/clock_report.py` |
| ECO timing against sign-off | (project's own) | pass | pass | pass | `make timer-compare` |
| Electrical | within the limits | 37 of 37 | 33 of 37 | 37 of 37 | signoff `electrical` |
| Antennas | none | none | 3 nets | none | signoff `antenna` |
| DRC, LVS | clean | pass, pass | pass, pass | pass, pass; the kit's extra rules pass (3,114 s) | signoff `drc`, `lvs` |
| Routing | no marker, open or short | pass; top layer counts the bond pads (tool item) | same | same | signoff `routing` |
| Static IR drop at peak power | at most 1.6% | 0.966% | 0.762% | 0.746% VSS, bank 4 BIST | stand-in, `make grid-report` |
| Current density at 1.25 x peak | at most 70% of the LEF limit | 48.2% | 54.8% | 52.4% (Metal1 rails) | `make current-density`, `current-density-bist` |
| Gate-level bench on both netlists | all pass | 18 of 18 on the stand-in | same | 18 of 18 on the stand-in | stand-in, signoff `gatesim` |
| Memory BIST over SPI, final netlist | every macro, fault seen | 11 of 11 | 11 of 11 | 11 of 11, fault caught | `make bist-netlist` |
| Scan shift, four-state reset | every chain; no unknown | 8 of 8, 6,595 flops; pass | same | 8 of 8 chains, 6,595 flops; pass | `scripts/scan_shift.py`, `scripts/reset_x.py` |
| Scan capture through the clock gates | (project's own) | not run | not run | 6,595 registers, no mismatch | `make capture-check` |
| Placed cells | about 31,000 | 42,972 | 41,749 | 41,689 (27,601 logic, 148 inferred gates) | signoff `placement`, `make cell-origin` |
| Core power, streaming | at most 33.0 mW (power recovery) | 44.06 mW | 35.30 mW | 35.72 mW (missed) | stand-in `goals`, `make power-table` |
| Clock tree power, streaming | (reported) | 22.28 mW | 19.47 mW | 19.88 mW | `make power-table` |
| Core power, whole BIST run | (reported) | 48.44 mW | 38.28 mW | 38.70 mW | `make power-table` |
| Core power, bank 4 BIST pass (peak) | no rise above 56.14 mW | 56.14 mW | 45.80 mW | 46.22 mW | `make power-table` |

## Closed and open

Closed on run R29:

- run R28's misses, each at its cause (`runs/R29_trials.rst`): the ECO's
  repair no longer splits nets that are over the fanout limit only by
  their antenna diodes, times its new nets with their wires and undoes a
  change that costs setup, so its round is kept; the scan_en tree is
  repaired with scan_en free of case analysis, and detailed routing stops
  if a pin of it is over 1.0 ns; tree buffers legalised across the bank
  column from their loads move to them; the routed clock balance damps
  each move by its measured gain and can size and rehang taps, and passed
  in two rounds;
- the core power of every window against release 1.2: streaming
  35.72 mW (was 44.06), whole BIST 38.70 mW (was 48.44), bank 4's BIST
  pass 46.22 mW (was 56.14), from 148 inferred gates over 1,376 registers
  and change enables on 33 idle registers (`runs/R29_power_table.txt`);
- scan capture through the clock gates, compared register by register
  with a netlist synthesized without them (`make capture-check`, design
  review R42).

Open:

- the 33.0 mW streaming target, missed by 2.72 mW after two attempts. The
  second attempt's best trial estimated 31.78 mW at global route, with
  gate copies per cluster of eight registers, the freed registers gated
  again and the trunk sized, but read hold -0.484 ns there, beyond the
  detailed route's bar, and was not routed (`runs/R29_trials.rst`,
  section 5). Its changes stay in the tree script behind switches that are
  off. What limits the figure: 8.31 mW in free registers, among them those
  whose enables come from across the chip and need a gate clocked later
  than the tree builder allows, and 17.8 mW in the tree ahead of the
  gates;
- the clock report reads 0.123 ns at slow on the views against the
  balance's own 0.091 ns, a gap not traced, 3 ps short of the 0.120 ns aim;
- tool items, each with its row in `signoff/pending`: power, IR and the
  final netlist's gate-level bench, which sign-off's model of the analog
  pad stops (the stand-in copy runs them and passes), and the routing
  check's top layer, which counts the bond pads;
- weaknesses: the change enables' compare trees are not observable by
  scan, the schedulers' `timeout_load` has a change enable without a reset
  (design review, R54, R61), and one register of the capture check is
  matched by its inputs because synthesis gives it no name.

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

`.ci/run` installs what CI needs and calls `make ci`. In a fresh clone
with an empty HOME it passed in 561 s at commit da5724a (206 own tests
passed), beside run R29's release check on the same machine. The build folder `build/` holds every
generated file and is never committed.

## Documents

The documents are in `doc/`, starting at `doc/index.rst`: specification,
interface, microarchitecture, constraints, floorplan, backend (with the
grid report), verification, integration notes and the design review. Run
records and the table of runs are in `runs/`.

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

![Final chip, run R27](runs/R27.png)

The chip is not signed off, because four checks stay open on rows of
`signoff/pending` that name a fault of the `signoff` command itself; every
other sign-off check passes, and so does every check of the project's own.
The closing run, R27, ended `SIGNOFF OPEN` with 25 checks passed and only
gatesim, routing, power and ir open, and `make signoff` exited 0. Every
figure in the table comes from run R27 (record in `runs/R27.rst`) unless
another run is named: `make signoff SIGNOFF_FLAGS=--record` once, from an
empty build folder at commit c189c42, with the RTL of commit 4888c37.
Release 1.2, commit bbd6c26 (notes in `doc/release_notes.rst`), hands the
chip over in this state; its flow scripts are those of commit c189c42.

## Targets and results

| Target | Specification | Measured | Run and check |
|---|---|---|---|
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | R27, signoff `bench`, `goals` |
| Die area | at most 6,682,225 um2 | 6,682,225 um2 (core 1,783.68 x 1,784.16 um) | R27, signoff `goals` |
| Bench on the RTL, coverage, mutants | all pass; 90% lines and branches; 26 of 30, 14 of 20 | 14 of 14; 99.7% and 98.4%; 28 of 30 and 18 of 20 | R27, signoff `bench`, `coverage`, `mutants` |
| Surviving mutants | caught or proved | 4 proved equivalent at their outputs (3 proofs rest on stated conditions) | `make mutant-proofs` |
| Equivalence, structure, crossings | pass | pass | R27, signoff |
| Setup in every mode and corner | no negative slack | met; worst +0.106 ns at slow (func), tag match +1.456 ns | R27, signoff `slack` |
| Hold, recovery, removal | no negative slack | met; worst hold +0.031 ns at fast (shift) | R27, signoff `slack` |
| Clocks: port skew, fanout, slew | within the limits | 32 of 32 | R27, signoff `clocks` |
| Port register spread, macro clock offset | 0.150 ns at every corner; 0.8 to 1.5 ns at slow | 0.085, 0.080 and 0.091 ns at slow, typical and fast; 1.151 to 1.341 ns | R27, `scripts/clock_report.py` |
| ECO timing against sign-off | (project's own) | within 0.1 ps on the 20 worst setup and hold endpoints of every mode and corner | R27, `make timer-compare` |
| Electrical | within the limits | 37 of 37 (A_DIN slew and the DQ pins within) | R27, signoff `electrical` |
| Antennas | none | none | R27, signoff `antenna` |
| DRC, LVS | clean | pass, pass; the kit's extra rules on R25's GDS, no marker | R27, signoff `drc`, `lvs`; `runs/R25_extra_drc.rst` |
| Routing | no marker, open or short | pass; top layer counts the bond pads (tool item) | R27, signoff `routing`; floorplan check's wire test |
| Static IR drop at peak power | at most 1.6% | 0.865% VSS streaming, 0.966% VSS in one macro's BIST pass | R27 stand-in, `make grid-report` |
| Current density at 1.25 x peak | at most 70% of the LEF limit | 48.2% worst (Metal1 rails) | R27, `make current-density`, `current-density-bist` |
| Gate-level bench on both netlists | all pass | 18 of 18 on the stand-in | R27 stand-in, signoff `gatesim` |
| Memory BIST over SPI, final netlist | every macro, fault seen | 11 of 11, 2,560 March C- steps each, planted fault caught | R27, `make bist-netlist` |
| Scan shift, four-state reset | every chain; no unknown | 8 of 8 chains, 6,595 flops; pass | R27, `scripts/scan_shift.py`, `scripts/reset_x.py` |
| Placed cells | about 31,000 | 42,972 (29,204 logic) | R27, signoff `placement`, `make cell-origin` |
| Core power, streaming | (reported) | 44.06 mW, of which the clock tree 22.28 mW | R27 stand-in, `make grid-report` |

## Closed and open

Closed on run R27, against run R26 (release 1.1):

- the project's clock report: the port registers spread 0.085, 0.080 and
  0.091 ns at slow, typical and fast (was 0.381, 0.264 and 0.203 ns), and
  every macro clock lies 1.151 to 1.341 ns ahead of its port registers at
  slow (bank 5 was at 1.543 ns). A balance stage on the detailed-routed
  chip measures every corner and corrects each register group and macro
  tap at its own leaf, in rounds (two on run R27; 66 delay buffers added,
  45 taps taken out, 9 leaf drivers sized up). The tree draws 22.28 mW
  while streaming (was 22.45 mW). The `clock_report` row is removed.
- the ECO's own timing against sign-off's: the single-corner sessions read
  the kit's later standard-cell Liberty, which sign-off does not; with the
  platform's Liberty they equal sign-off within 0.1 ps, and the ECO ended
  clean after one round (it printed ECO FAILED on runs R25 and R26);
- the tree report now classifies the balance's delay buffers and the ECO's
  clock buffers.

Open:

- tool items, each with its row in `signoff/pending`: power, IR and the
  final netlist's gate-level bench, which sign-off's model of the analog
  pad stops (the stand-in copy runs them and passes), and the routing
  check's top layer, which counts the bond pads (the floorplan check's wire
  test stands in, seen to fail on a bad input);
- not run on run R27: the kit's extra DRC rules and `signoff run
  --release` (both ran on run R25);
- weaknesses: the balance's corrections are sized before routing, and a
  rerouted long clock branch can move its group by tenths of a nanosecond,
  so the stage relies on its rounds; hold keeps only +0.031 ns at fast.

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
with an empty HOME it passed in 620 s at commit 2bea4be (165 own tests
passed). The build folder `build/` holds every
generated file and is never committed.

## Documents

The documents are in `doc/`, starting at `doc/index.rst`: specification,
interface, microarchitecture, constraints, floorplan, backend (with the
grid report), verification, integration notes and the design review. Run
records and the table of runs are in `runs/`.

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

![Final chip, run R25](runs/R25.png)

The chip is not signed off, because four checks stay open on rows of
`signoff/pending` that name a fault of the `signoff` command itself; every
other sign-off check passes. Of the project's own checks, the clock report
still fails (see Open). The closing run, R25, ended `SIGNOFF OPEN` with 25
checks passed and only gatesim, routing, power and ir open. Every figure in
the table comes from run R25 (record in `runs/R25.rst`) unless another run
is named: `make signoff SIGNOFF_FLAGS=--record` in one build folder, begun
empty at commit 2c6b6ff, continued from the saved global route at commit
b18c5e6 and signed off again on the same database at commit 955c6e3, with
the RTL of commit 4888c37. Run R26, one call of the same command from an empty
build folder at the release commit fd35e29 (`runs/R26.rst`), repeated every
one of these figures and the same verdict. Release 1.1, commit fd35e29 (notes in
`doc/release_notes.rst`), hands the chip over in this state.

## Targets and results

| Target | Specification | Measured | Run and check |
|---|---|---|---|
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | R25, signoff `bench`, `goals` |
| Die area | at most 6,682,225 um2 | 6,682,225 um2 (core 1,783.68 x 1,784.16 um) | R25, signoff `goals` |
| Bench on the RTL, coverage, mutants | all pass; 90% lines and branches; 26 of 30, 14 of 20 | 14 of 14; 99.7% and 98.4%; 28 of 30 and 18 of 20 | R25, signoff `bench`, `coverage`, `mutants` |
| Surviving mutants | caught or proved | 4 proved equivalent at their outputs (3 proofs rest on stated conditions) | `make mutant-proofs` |
| Equivalence, structure, crossings | pass | pass | R25, signoff |
| Setup in every mode and corner | no negative slack | met; worst +0.095 ns at slow (func), tag match +0.765 ns | R25, signoff `slack` |
| Hold, recovery, removal | no negative slack | met; worst hold +0.050 ns at fast | R25, signoff `slack` |
| Clocks: port skew, fanout, slew | within the limits | 32 of 32 | R25, signoff `clocks` |
| Port register spread, macro clock offset | 0.150 ns; 0.8 to 1.5 ns | 0.381 ns (channel B DQ capture register); 1.022 to 1.543 ns (bank 5 over) | R25, `scripts/clock_report.py` |
| Electrical | within the limits | 37 of 37 (A_DIN slew and the DQ pins within) | R25, signoff `electrical` |
| Antennas | none | none | R25, signoff `antenna` |
| DRC, LVS | clean | pass, pass; the kit's extra rules on R25's GDS, no marker | R25, signoff `drc`, `lvs`; `runs/R25_extra_drc.rst` |
| Routing | no marker, open or short | pass; top layer counts the bond pads (tool item) | R25, signoff `routing`; floorplan check's wire test |
| Static IR drop at peak power | at most 1.6% | 0.870% VSS streaming, 0.972% VSS in one macro's BIST pass | R25 stand-in, `make grid-report` |
| Current density at 1.25 x peak | at most 70% of the LEF limit | 48.2% worst (Metal1 rails) | R25, `make current-density`, `current-density-bist` |
| Gate-level bench on both netlists | all pass | 18 of 18 on the stand-in | R25 stand-in, signoff `gatesim` |
| Memory BIST over SPI, final netlist | every macro, fault seen | 11 of 11, 2,560 March C- steps each, planted fault caught | R25, `make bist-netlist` |
| Scan shift, four-state reset | every chain; no unknown | 8 of 8 chains, 6,595 flops; pass | R25, `scripts/scan_shift.py`, `scripts/reset_x.py` |
| Placed cells | about 31,000 | 42,999 (29,204 logic) | R25, signoff `placement`, `make cell-origin` |
| Core power, streaming | (reported) | 44.24 mW, of which the clock tree 22.45 mW | R25 stand-in, `make grid-report` |

## Closed and open

Closed on run R25, against run R21 (release 1.0):

- setup at slow, -0.419 ns on the tag match and two clock-gate enables,
  now met (tag match +0.765 ns, worst +0.095 ns): the tag match registers
  sit at the tag rows, and clock nets, routed on Metal4 and Metal5 only,
  no longer go round the bank column, since the global route keeps no
  reserve on those two layers (run record R24);
- hold on one scan path, -0.091 ns, now met; the ECO runs in rounds, each
  route extracted and timed in every mode and corner;
- the antenna net after the ECO; the four A_DIN pins over slew (their
  drivers are chosen by estimated edge); the DQ pins' capacitance (the
  locked limits give DQ 9.6 pF, which with the pad's own 0.27 pF stays
  inside its tables);
- the Metal1 rails under the bank column (104.3% of the limit at 1.25 times
  on run R21, now 48.2% at worst), with Metal5 bridges over them;
- the clock tree: 2,554 cells and 49,477 um2 (was 3,238 and 115,267), and
  22.45 mW while streaming (was 37.1 mW);
- the detailed route now starts only with +0.05 ns of core_clk setup at
  the global route, and repairs slew and capacitance after its own reroute
  of overflow boxes (+0.113 ns on run R25).

Open:

- tool items, each with its row in `signoff/pending`: power, IR and the
  final netlist's gate-level bench, which sign-off's model of the analog
  pad stops (the stand-in copy runs them and passes), and the routing
  check's top layer, which counts the bond pads (the floorplan check's wire
  test stands in, seen to fail on a bad input);
- the project's clock report: port registers 0.381 ns from their mean at
  slow against 0.150 ns, and bank 5's macro clock 1.543 ns ahead of its
  registers against 1.5 ns (row `clock_report`, three attempts recorded);
- weaknesses: the ECO's own timing reads the worst endpoint 0.109 ns more
  pessimistically than sign-off (-0.014 against +0.095 ns), not traced;
  the tree report does not classify ECO clock buffers.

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
with an empty HOME it passed in 696 s at commit 5e47b1c (141 own tests
passed). The build folder `build/` holds every
generated file and is never committed.

## Documents

The documents are in `doc/`, starting at `doc/index.rst`: specification,
interface, microarchitecture, constraints, floorplan, backend (with the
grid report), verification, integration notes and the design review. Run
records and the table of runs are in `runs/`.

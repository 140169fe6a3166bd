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

![Final chip, run R28](runs/R28.png)

The chip is not signed off. Release 1.2 (commit bbd6c26, run R27 at commit
c189c42, notes in
`doc/release_notes.rst`) is the hand-off: its closing run ended `SIGNOFF
OPEN` with 25 checks passed and only the four 'tool:' rows open (gatesim,
routing, power, ir), and every check of the project's own passed. The
flow at the head of this repository is the power recovery that follows
it: clock gates inferred in synthesis from the RTL's own load enables,
with the RTL unchanged (specification, sections 7.5 and 8.1). Its closing
run, R28 (`runs/R28.rst`), is `DROUTE_SETUP_BAR=0.0 make signoff
SIGNOFF_FLAGS=--record` once from an empty build folder at commit 5c47beb.
It cut the core power in the streaming window from 44.06 to 35.30 mW, but
it ended `SIGNOFF FAIL`: after a failed ECO round, slack, clocks,
electrical and antenna fail, and the project's clock report misses by
2 ps. Release 1.3 was therefore not made. The table gives both runs; a
figure without a run named comes from the run of its column.

## Targets and results

| Target | Specification | Release 1.2, run R27 | Head, run R28 | Check |
|---|---|---|---|---|
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | 87.72 MB/s | signoff `bench`, `goals` |
| Die area | at most 6,682,225 um2 | 6,682,225 um2 | 6,682,225 um2 | signoff `goals` |
| Bench on the RTL, coverage, mutants | all pass; 90% lines and branches; 26 of 30, 14 of 20 | 14 of 14; 99.7% and 98.4%; 28 of 30 and 18 of 20 | 14 of 14; 99.7% and 98.4%; 28 of 30 and 18 of 20 (same RTL) | signoff `bench`, `coverage`, `mutants` |
| Surviving mutants | caught or proved | 4 proved equivalent at their outputs (3 proofs rest on stated conditions) | same RTL | `make mutant-proofs` |
| Equivalence, structure, crossings | pass | pass | pass (the gated netlist proved against the RTL) | signoff `rtl`, `equiv`, `structure`, `crossings` |
| Setup in every mode and corner | no negative slack | met; worst +0.106 ns (func, slow) | missed: -0.094 ns on 4 endpoints (func and bist, slow) | signoff `slack` |
| Hold, recovery, removal | no negative slack | met; worst hold +0.031 ns (shift, fast) | missed: hold -0.039 ns (fast), output hold -0.015 ns at `hrx_ready` | signoff `slack` |
| Clocks: port skew, fanout, slew | within the limits | 32 of 32 | 28 of 32: clock pin slew 264 ps at typical (6 pins) | signoff `clocks` |
| Port register spread, macro clock offset | 0.150 ns at every corner; 0.8 to 1.5 ns at slow | 0.085, 0.080, 0.091 ns; 1.151 to 1.341 ns | 0.152, 0.128, 0.118 ns (missed at slow); 1.029 to 1.300 ns | `scripts/clock_report.py` |
| ECO timing against sign-off | (project's own) | within 0.1 ps | pass | `make timer-compare` |
| Electrical | within the limits | 37 of 37 | 33 of 37: 18 scan_en pins over the slew limit | signoff `electrical` |
| Antennas | none | none | 3 nets (worst ratio 245.9) | signoff `antenna` |
| DRC, LVS | clean | pass, pass | pass, pass; the kit's extra rules pass (2,984 s) | signoff `drc`, `lvs`; `runs/R28.rst` |
| Routing | no marker, open or short | pass; top layer counts the bond pads (tool item) | same | signoff `routing` |
| Static IR drop at peak power | at most 1.6% | 0.966% VSS, bank 4 BIST | 0.762% VSS, bank 4 BIST | stand-in, `make grid-report` |
| Current density at 1.25 x peak | at most 70% of the LEF limit | 48.2% (Metal1 rails) | 54.8% (Metal1 rails) | `make current-density`, `current-density-bist` |
| Gate-level bench on both netlists | all pass | 18 of 18 on the stand-in | 18 of 18 on the stand-in | stand-in, signoff `gatesim` |
| Memory BIST over SPI, final netlist | every macro, fault seen | 11 of 11, fault caught | 11 of 11, fault caught | `make bist-netlist` |
| Scan shift, four-state reset | every chain; no unknown | 8 of 8 chains, 6,595 flops; pass | 8 of 8 chains, 6,595 flops; pass | `scripts/scan_shift.py`, `scripts/reset_x.py` |
| Placed cells | about 31,000 | 42,972 (29,204 logic) | 41,749 (27,601 logic, 148 inferred gates) | signoff `placement`, `make cell-origin` |
| Core power, streaming | at most 33.0 mW (power recovery) | 44.06 mW | 35.30 mW (missed) | stand-in `goals`, `make power-table` |
| Clock tree power, streaming | (reported) | 22.28 mW | 19.47 mW | `make power-table` |
| Core power, bank 4 BIST pass (peak) | no rise | 56.14 mW | 45.80 mW | `make power-table` |

## Closed and open

Closed by the power recovery, on run R28 against run R27:

- the core power of every window: streaming 35.30 mW (was 44.06), whole
  BIST 38.28 mW (was 48.44), bank 4's BIST pass 45.80 mW (was 56.14); the
  free registers draw 8.31 mW (was 16.00) and the tree 19.47 mW (was
  22.28), from 148 inferred gates over 1,376 registers and change enables
  on 33 idle registers (`runs/R28_power_table.txt`);
- the gated netlist is proved equal to the unchanged RTL by sign-off's rtl
  and equiv checks, and the bench, the four-state reset run, the memory
  BIST over SPI and the scan shift pass on it;
- the power table (`make power-table`), the stand-in's core power goal,
  and the tree report and cell origins count the inferred gates apart.

Open:

- the 33.0 mW streaming target, missed by 2.30 mW. The lowest figure was
  33.68 mW, with the trunk sized to its loads, whose routed balance did not
  close (`runs/R28_trials.rst`). What remains: 8.31 mW in free registers,
  among them those without an RTL enable and those whose enables come from
  across the chip, which behind a gate missed the detailed route's setup
  bar; and 12.6 mW in the trunk and taps ahead of the gates;
- on run R28, after its ECO round made the completion queue's look-ahead
  word 1.0 ns late and was dropped: setup -0.094 ns, hold -0.039 ns, 18
  slew pins on one scan_en branch, 3 antenna nets, 6 clock pins at 264 ps,
  and the clock report at 0.152 ns (slow). Release 1.2 stays the hand-off;
- tool items, each with its row in `signoff/pending`: power, IR and the
  final netlist's gate-level bench, which sign-off's model of the analog
  pad stops (the stand-in copy runs them and passes), and the routing
  check's top layer, which counts the bond pads;
- weaknesses: scan capture through the gates is not simulated, the change
  enables' compare trees are not observable by scan, and the schedulers'
  `timeout_load` has a change enable without a reset (design review, R54,
  R61).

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
with an empty HOME it passed in 694 s at commit a83ff47 (179 own tests
passed), beside run R28 on the same machine. The build folder `build/` holds every
generated file and is never committed.

## Documents

The documents are in `doc/`, starting at `doc/index.rst`: specification,
interface, microarchitecture, constraints, floorplan, backend (with the
grid report), verification, integration notes and the design review. Run
records and the table of runs are in `runs/`.

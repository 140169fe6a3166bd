# Sittellon-NB

Sittellon-NB is a command-queued bridge between an SSD controller and eight
SLC NAND dies, built as one flat chip in IHP SG13G2. A host link with a
forwarded 100 MHz clock brings framed commands and write data in and sends
read pages and completions back. Commands wait in per-die queues under 32
tags, and two ONFI asynchronous channel engines (four chip enables each) run
them, polling busy dies and starting data-out on whichever die is ready
first. Ten 256x64 SRAM banks hold one page slot each and a 256x32 SRAM holds
the spare areas. Configuration, status and the memory BIST are reached over
SPI. The core runs at 133.3 MHz inside an 80-pad ring. The chip is one flat
level, `sittellon_nb`, so the sign-off timing is the flat timing.

![Final chip, run R20](runs/R20.png)

The picture is the final database of run R20: the pad ring, the bank
column of five facing SRAM pairs with the spare RAM beside its top, the
channel A logic in the west band, channel B in the east band, and the
analog keep-out empty at the southwest corner of the core.

## RTL freeze

The RTL is frozen at commit 4888c37 (`rtl/` and `design.json`, QUEUE_DEPTH
3). Every run since then has used that RTL. A later RTL change needs a
reason from a report, a review or a failing test, and is named in the
commit that makes it.

## Targets and results

The table gives each target of the specification against the figure
measured last, with the run or check that measured it. Run R20 took run
R18's finished database (every stage from an empty build folder through
`make signoff`, scripts of commits e9d9fdc and 29997f7) through the ECO,
GDS and views of commit 6e86a8e, then `make signoff` at commit 6e86a8e,
which ran `signoff run` with every check, wrote `runs/signoff.csv`, and
ran the stand-in and the project's own checks (`runs/R20.rst`). The
power, IR and final gate-level figures come from the stand-in on a copy
without the two analog pad nets (see below).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | signoff `bench`, run R20 |
| Bench runs on the RTL | all pass | 14 of 14 items | signoff `bench`, run R20 |
| Line and branch coverage | 90% each | 99.7% lines, 98.4% branches (3 of 3 items) | signoff `coverage`, run R20 |
| Mutants caught | 26 of 30, 14 of 20 | pass (2 of 2 items), 93.3% and 90% | signoff `mutants`, run R20 |
| Bench runs on both netlists, random and all-ones starts | all pass | 18 of 18 on the stand-in copy of the final database (synthesized and final netlists); the final netlist's own bench does not build (analog pad model, tool item) | signoff `gatesim`, run R20 |
| Netlist equal to the RTL and to synthesis | proved | equiv pass, 6 of 6 | signoff `equiv`, run R20 |
| Protocol model check | no error | 5 configurations clean | `make model` |
| Four-state reset run | no unknown control output | pass in func and test_mode on the final netlist (views) | `scripts/reset_x.py`, run R20 |
| Scan shift through every chain | all chains | 8 of 8, 6,595 flops, on the final database | `scripts/scan_shift.py`, run R20 |
| Cells | about 31,000 placed, 62,000 ceiling | 29,465 logic cells; 43,946 placed cells on the final database | signoff `size`, `placement`, run R20 |
| Starting utilization | 52% | 51.9% at floorplan; 58.2% on the final database; the floorplan check passes (bank port cells at their corridor ends, keep-out clear, pad order) | R10, `scripts/check_floorplan.py`, run R20 |
| Timing in every mode and corner | no negative slack | hold met everywhere (worst 0.052 ns), recovery and removal met; setup misses only on the 16 DQ captures behind the port entries (-17.26 ns at slow, listed limit item) and spi_miso's output setup at slow (-0.011 ns) | signoff `slack`, run R20 |
| Clocks: port register skew, fanout, slew | within the limits | pass, 32 of 32 | signoff `clocks`, run R20 |
| Port register skew and macro clock offset (own clock report) | 0.150 ns (plan); macros 0.8 to 1.5 ns early | fails at slow: 1,557 core_clk port registers within 1.064 ns of the mean; macro offsets 0.685 (spare) to 1.277 ns | `scripts/clock_report.py`, run R20 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | all written through make | `flow/views.tcl`, `flow/gds.py`, run R20 |
| Static IR drop per rail at peak power | at most 1.6% | 1.30% (15.5 mV) VSS at 184.2 mW | signoff `power`, `ir` on the stand-in, run R20 |
| Supply current density at 1.25 x peak | at most 70% of the LEF limit | 21.4% worst (a TopVia2 of a VSS pad feed), on the stand-in's streaming IR currents | `make current-density`, run R20 |
| BIST below the streaming peak | less power | 94.5 mW against 184.2 mW in all, but 61.5 mW against 57.3 mW in the core, and IR 1.34% against 1.30% (VSS) | signoff `power`, `ir` with `-D power_run=test=bist` on the stand-in, run R20 |
| Antennas | no violation | pass | signoff `antenna`, run R20 |
| Electrical | within the limits | fails: slew on 7 SRAM A_DIN pins at slow (worst 0.660 against 0.595 ns), capacitance on 18 SRAM A_DOUT pins (up to 74 against 64 fF), one bank register output (312 against 300 fF) and the DQ ports (port entries) | signoff `electrical`, run R20 |
| Routing | no marker, open or short | no marker, open or short; only the ports above Metal5 (listed limit item) | signoff `routing`, run R20 |
| LVS | clean | 28 of 28 items pass | signoff `lvs`, run R20 |
| DRC | clean | pass, 3 of 3 items (decks without the kit's extra rules; 994 markers where bond pads meet their I/O cells are inside black boxes and not counted) | signoff `drc`, run R20 |

## What is closed and what is open

Closed: the specification, interface and microarchitecture documents, the
design review table (R1 to R33) with what covers each finding, the Murphi
protocol models, the reference model and its tests, the frozen RTL, the
testbench with coverage and mutants above their bars, the constraints of
the four modes, and `make signoff` from an empty build folder through
every stage, the ECO, the GDS, the views, the sign-off run and the
project's own checks (run R18; run R20 repeats the ECO onwards). On run
R20 sign-off's verdict is SIGNOFF OPEN with no failed check: 23 checks
pass (among them LVS, DRC, antenna, parasitics, placement, grid, clocks,
crossings, equivalence and the RTL checks), hold, recovery and removal
are met in every mode and corner, and every item of the six open checks
stands in `signoff/pending`. On the stand-in copy power, IR (streaming
and BIST) and all 18 gate-level runs pass. Scan shift, the four-state
reset run, current density and the floorplan check pass.

Open: the chip is not signed off. What stays open after run R20:

- the DQ capture setup and the DQ ports' capacitance in every mode, from
  the port entries that give the bidirectional DQ pins the plan's buf_4
  driver and the 10 pF board load together (a limit item at typ and
  fast, listed as such; the same 16 registers are the only setup misses
  at slow, -17.26 ns, and in the scan modes, -4.98 ns);
- spi_miso's output setup at slow, -0.011 ns: the falling-edge launch
  sees 1.93 ns of clock insertion (input pad 0.97 ns, test clock mux
  0.59 ns) and the IOPadOut16mA of the plan takes 4.50 ns into 10 pF,
  against the 40 ns budget; the ECO does not reach it;
- electrical: slew on 7 SRAM A_DIN pins at slow (worst 0.660 against
  0.595 ns), each driven straight by its bank port register, and
  capacitance on 18 SRAM A_DOUT pins (up to 74 against 64 fF) and one
  bank register output (312 against 300 fF); a buffer at each such macro
  pin is the next ECO step, not yet written or run;
- power, IR and the final netlist's gate-level runs in sign-off itself:
  its model of the analog pad stops those benches (tool item, listed),
  so their figures come from the stand-in copy;
- the BIST draws more than streaming in the core (61.5 against 57.3 mW)
  and drops 1.34% against 1.30% on VSS, though less in all (94.5 against
  184.2 mW with the pads);
- the own clock report: the core_clk port registers spread to 1.064 ns
  from their mean at slow (plan 0.150 ns; sign-off's port skew passes),
  and the spare SRAM's clock leads its port registers by 0.685 ns
  (plan 0.8 to 1.5 ns); both come from the tree stage, which run R20 did
  not rerun;
- the kit's extra DRC rules did not run (they gave no marker on run R14's
  GDS in 160 minutes and are left out of the full run);
- weaknesses found in this work and not yet mended: the detailed-route
  stage's own antenna repair (`flow/detail_route.tcl`) runs with jumpers
  on the routed chip, the step that rewrote 13 nets' wires inside the
  ECO; run R18's finished database came out of it without an open, but
  the stage has no wire check. A comment in `flow/eco.tcl` still names
  the jumpers as the step that changes a wire, while a check after each
  step found the antenna repair rewriting wires with diodes only too
  (the backend document gives the finding).

Every miss above stands in `signoff/pending` with its figure and its
cause, under sign-off's key or, for the project's own checks, under a key
of their own (`clock_report`, `bist_power`); these rows record misses to
be fixed, not waivers. Until run R19 most rows had keys longer than their
column, which ran into the reason and matched no item; the file now puts
two spaces after the longest key.

The locked limits misstate two items, which stand in `signoff/pending`:
the port entry for the channels gives the bidirectional DQ pins a buf_4
driver and the 10 pF load together, which fails DQ capture setup and the
DQ capacitance whatever the design does, and the routing limit counts the
bond pads' TopMetal2 pins, which are the chip's ports, as signal nets
above Metal5, while the requirements place pad connections on TopMetal2.
Three items are the sign-off command's and stand in `signoff/pending`
with reasons that start with 'tool:': its model of `sg13g2_IOPadAnalog`
(`assign pad = pad`) stops the power, IR and final gate-level benches once
each analog pad's pin is on a net with its bond pad, as LVS needs. They
were tried again on runs R18 to R20 with signoff 1.6d and fail as before; the
stand-in (`flow/standin.tcl`, `make standin`) runs the three checks on a
copy of the final database without those two nets, which carry no
digital signal.

## Building and testing

The project needs the installed tools of this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Magic and Netgen, the IHP SG13G2 kit
(`$PDK_ROOT`), and `signoff`, the sign-off command, which judges every
result.

| Command | What it does |
|---|---|
| `make ci` | the CI test command: bench, coverage and mutants through `signoff`, synthesis and the flow through placement, the floorplan check, the early sign-off on the placed database, and the project's own tests |
| `make model` | the Murphi protocol models (about five minutes, outside CI) |
| `make signoff` | every stage from a clean checkout to GDS and views, the whole sign-off run with the power, IR and gate-level stand-in beside it, then the project's own checks |
| `make standin` | power, IR and gate-level runs on a copy of the final database without the analog pad nets, streaming and BIST |
| `make scan-shift SCAN_SHIFT_NETLIST=F` | the scan shift simulation through every chain of a netlist or database |
| `make reset-x RESET_X_NETLIST=F` | the four-state reset run on the RTL or a netlist |

`.ci/run` installs what CI needs and calls `make ci`. In a fresh clone with
an empty HOME it passed in 19 minutes at commit e209cc4, beside sign-off
run R20; the commits after it change run records, pending rows and
documents, none of which CI runs. The build folder
`build/` holds every generated file and is never committed.

## Documents

The documents are in `doc/` (reStructuredText), starting at `doc/index.rst`.
Run records and the table of runs are in `runs/`.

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

![Final chip, run R21](runs/R21.png)

The chip is not signed off. The last full run that reached sign-off, R21,
ended `SIGNOFF FAIL` with 22 checks passed and the open items listed below.
Every figure in the table comes from run R21 (`make signoff
SIGNOFF_FLAGS=--record` on the scripts of commit ffbb014 and the RTL of
commit 4888c37, record in `runs/R21.rst`) unless another run is named.
`signoff run --release` on the same database also ends `SIGNOFF FAIL`.
Release 1.0 (notes in `doc/release_notes.rst`) hands the chip over in this
state, and no later release has been made.

The scripts have changed since run R21 (trials in `runs/R22.rst`), and the
run meant to close the chip on them, R23 from an empty build folder at
commit 9c2de78, stopped in the detailed route with 55 Metal5 shorts
(`runs/R23.rst`). Its cause, a wire-length cut in the global route, is
taken out at the commit that records it. None of the changes below has yet
been through a full run to sign-off.

## Targets and results

| Target | Specification | Measured | Run and check |
|---|---|---|---|
| Read throughput, both channels | at least 87.0 MB/s | 87.72 MB/s | R21, signoff `bench`, `goals` |
| Die area | at most 6,682,225 um2 | 6,682,225 um2 (core 1,783.68 x 1,784.16 um) | R21, signoff `goals` |
| Bench on the RTL, coverage, mutants | all pass; 90% lines and branches; 26 of 30, 14 of 20 | 14 of 14; 99.7% and 98.4%; 28 of 30 and 18 of 20 | R21, signoff `bench`, `coverage`, `mutants` |
| Surviving mutants | caught or proved | 4 proved equivalent at their outputs (3 proofs rest on stated conditions) | `make mutant-proofs` |
| Equivalence, structure, crossings | pass | pass | R21, signoff |
| Setup in every mode and corner | no negative slack | -0.419 ns at slow on 4 endpoints (tag match, two gate enables); typical, fast and scan modes met; DQ capture and spi_miso met | R21, signoff `slack` |
| Hold, recovery, removal | no negative slack | hold -0.091 ns on one scan path (bank 3); the rest met | R21, signoff `slack` |
| Clocks: port skew, fanout, slew | within the limits | 32 of 32 | R21, signoff `clocks` |
| Port register spread, macro clock offset | 0.150 ns; 0.8 to 1.5 ns | 0.415 ns; 1.15 to 1.60 ns (banks 4 and 5 over) | R21, `scripts/clock_report.py` |
| Electrical | within the limits | 4 A_DIN pins over slew (0.711 against 0.595 ns); DQ pad pins 10.29 pF against 10 pF (limits item) | R21, signoff `electrical` |
| Antennas | none | 1 net (ratio 256 against 200) | R21, signoff `antenna` |
| DRC, LVS | clean | pass, pass | R21, signoff `drc`, `lvs`; the kit's extra rules on R20's GDS, no marker |
| Routing | no marker, open or short | pass; top layer counts the bond pads (tool item) | R21, signoff `routing`; floorplan check's wire test |
| Static IR drop at peak power | at most 1.6% | 1.33% VSS streaming, 1.46% VSS in one macro's BIST pass | R21 stand-in, signoff `ir`, `make grid-report` |
| Current density at 1.25 x peak | at most 70% of the LEF limit | 29.3% worst judged; Metal1 rail under the column 104% (listed) | R21, `make current-density`, `current-density-bist` |
| Gate-level bench on both netlists | all pass | 18 of 18 on the stand-in | R21 stand-in, signoff `gatesim` |
| Memory BIST over SPI, final netlist | every macro, fault seen | 11 of 11, 2,560 March C- steps each, planted fault caught | R21, `make bist-netlist` |
| Scan shift, four-state reset | every chain; no unknown | 8 of 8 chains, 6,595 flops; pass | R21, `scripts/scan_shift.py`, `scripts/reset_x.py` |
| Placed cells | about 31,000 | 44,514 (29,204 logic) | R21, signoff `placement`, `make cell-origin` |

## Closed and open

Closed on run R21: the DQ read capture at every corner (the die's edge at
the pin and the read loop split by corner), spi_miso's output setup, the
SRAM A_DOUT loads, the spare RAM's clock offset, BIST power (the grid passes
at the highest window), LVS, DRC, the extra DRC rules, the views check and
the floorplan check with the pad order and the frozen outline.

Changed after run R21 and measured only up to global route (runs R22 and
R23):

- the locked limits give DQ 9.6 pF, which with the pad's own 0.27 pF stays
  inside the pad's 10 pF tables; the constraints, the project's bist, shift
  and capture entries and the integration notes follow;
- the tag match registers sit at the tag rows, so the one-cycle match has
  +1.69 ns at placement (was +0.47 ns) and +1.56 ns after the tree;
- a second setup repair on the legal placement meets core_clk there
  (+0.236 ns, was -0.243 ns), and 206 A_DIN port registers are judged by
  their estimated edge and take the drive-2 flop (worst estimate 0.272 ns);
- the scan entry exception follows the DQ pads' nets through buffers and
  delay cells;
- the tree has 2,574 cells and 50,021 um2 (was 3,219 and 109,508 on the
  same placement), with buf_4 leaves sized to their load and no dummy
  loads, and clock nets are routed on Metal4 and Metal5 and estimated with
  their RC (port-register spread 0.285 ns on a plain global route, was
  0.468 ns); hold at global route is met;
- the grid has Metal5 bridges over the rails below the bank column, and the
  current-density check judges the rails at 70%;
- the ECO runs in rounds, each route extracted and timed in every mode and
  corner and checked for antennas, until clean, no gain or three rounds.

Open, each with its row in `signoff/pending` (figures of run R21):

- setup at slow, -0.419 ns on 4 endpoints, and hold on one scan path,
  -0.091 ns, both left by the ECO; on the new scripts the global route ends
  at -0.72 ns (one long net) with the completion queue's clock-gate
  enables next at about -0.30 ns, short of the detailed route's +0.05 ns bar;
  an ECO trial on the new scripts (`runs/R22_eco.rst`) kept -0.303 ns on
  8 endpoints with hold, slew, capacitance and antennas met, and found the
  clock nets extracting at 0.77 to 0.80 times their global-route estimate;
- one antenna net after the ECO;
- slew on 4 A_DIN pins that lie within 300 um of their registers;
- the own clock report (spread 0.415 ns, bank 4 and 5 offsets up to
  1.595 ns);
- the Metal1 rail under the bank column's west end, 104% of the LEF limit at
  1.25 times in one macro's BIST pass;
- limits item: the DQ pad pins' capacitance (10.29 pF on run R21, before
  the 9.6 pF load);
- tool items: power, IR and the final netlist's gate-level bench, which
  sign-off's model of the analog pad stops (the stand-in copy runs them),
  and the routing check's top layer, which counts the bond pads (the
  floorplan check's wire test stands in, seen to fail on a bad input).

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

`.ci/run` installs what CI needs and calls `make ci`. In a fresh clone with
an empty HOME it passed in 20.3 minutes at commit dcd4b2e. It has not been
run since the flow changes of runs R22 and R23. The build folder `build/` holds
every generated file and is never committed.

## Documents

The documents are in `doc/`, starting at `doc/index.rst`: specification,
interface, microarchitecture, constraints, floorplan, backend (with the
grid report), verification, integration notes and the design review. Run
records and the table of runs are in `runs/`.

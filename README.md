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

The chip is not signed off. The last full run, R21, ended `SIGNOFF FAIL`
with 22 checks passed, three new misses left by its ECO, and the open items
listed below. Every figure here comes from run R21 (`make signoff
SIGNOFF_FLAGS=--record` on the scripts of commit ffbb014 and the RTL of
commit 4888c37, record in `runs/R21.rst`) unless another run is named.
`signoff run --release` on the same database also ends `SIGNOFF FAIL`,
since its bars admit no open row. Release 1.0 (tag `v1.0`, notes in
`doc/release_notes.rst`) hands the chip over in this state.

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

Open, each with its row in `signoff/pending`:

- setup at slow, -0.419 ns on 4 endpoints, and hold on one scan path,
  -0.091 ns, both left by the ECO;
- one antenna net after the ECO;
- slew on 4 A_DIN pins that lie within 300 um of their registers;
- the own clock report (spread 0.415 ns, bank 4 and 5 offsets up to
  1.595 ns);
- the Metal1 rail under the bank column's west end, 104% of the LEF limit at
  1.25 times in one macro's BIST pass; the grid has since gained Metal5
  bridges over those rails and the current-density check now judges the
  rails, neither yet measured in a full run;
- limits item: the DQ pad pins' 10 pF board load plus the pad's own input
  capacitance passes the pad tables' range;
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
an empty HOME it passed in 20.3 minutes at commit dcd4b2e; later commits
change records, pending rows and documents. The build folder `build/` holds
every generated file and is never committed.

## Documents

The documents are in `doc/`, starting at `doc/index.rst`: specification,
interface, microarchitecture, constraints, floorplan, backend (with the
grid report), verification, integration notes and the design review. Run
records and the table of runs are in `runs/`.

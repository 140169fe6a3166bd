.. ---------------------------------------------------------------------
.. R25.rst : closing run, SIGNOFF OPEN with only the tool rows open
.. ---------------------------------------------------------------------

==========================================
Run R25
==========================================

Run R25 is the closing run of the frozen RTL (commit 4888c37). It is one
build folder and three calls of ``make signoff SIGNOFF_FLAGS=--record
THREADS=11 BACKEND_THREADS=8 STANDIN_THREADS=4``:

1. From an empty build folder in a checkout of commit 2c6b6ff, with
   ``DROUTE_SETUP_BAR=-0.6``. Synthesis, floorplan, placement, tree and
   global route ran, and the detailed route's gate stopped the run
   (core_clk setup -0.647 ns against the bar, section 2).
2. In the same folder at commit b18c5e6, without ``DROUTE_SETUP_BAR``
   (the default bar of +0.05 ns). The content stamps found only
   ``flow/detail_route.tcl`` changed, so the run went on from the saved
   global route: detailed route, finishing, ECO, GDS, views, sign-off with
   the stand-in, and the project's own checks. Sign-off ended ``SIGNOFF
   FAIL`` only because 30 rows of ``signoff/pending`` had nothing under
   them any more.
3. In the same folder at commit 955c6e3, which takes those rows out. Only
   sign-off and the project's own checks ran again, on the same database.

The run is therefore not one call from an empty folder at one commit.
Commits 2c6b6ff to 955c6e3 change no file that the stages before the
detailed route read, so a single call at commit 955c6e3 would run the same
scripts on the same inputs. Run R26 (``runs/R26.rst``) later made that
single call at commit fd35e29 and repeated every figure below.

The pictures are ``R25.png`` (layout) and ``R25_origins.png`` (placed
cells by origin, without the supply grid; grey logic, blue design repair,
green SRAM pin buffers, red clock tree, orange hold cells, purple other:
scan lockups, ties, clock gates, diodes and ECO cells).

1 Verdict
=========

The third call's sign-off ended with the line below, with signoff 1.6d.

.. code-block:: text

   SIGNOFF OPEN sittellon_nb (not signed off): 25 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults, record

Each open check is a 'tool:' row of ``signoff/pending``, tried again in
this run with the same result as on runs R17 to R21: the power, IR and
final gate-level benches stop on sign-off's model of the analog pad
("Wire inputs its own output"), and the routing check counts the bond
pads on TopMetal2 as wires above Metal5. Their stand-ins pass (section 4).
The chip is therefore not signed off: only ``SIGNOFF PASS`` is.

``signoff run signoff/sittellon_nb.toml --release -j 6`` on the same
database ended ``SIGNOFF FAIL`` on the same four checks, since the
release bars admit no open row (section 6).

2 Stages
========

=================  ==========  ================================================
Stage              Time        Result
=================  ==========  ================================================
Synthesis          30 s        RTL of commit 4888c37
Placement          3.3 min     core_clk +0.236 ns at slow in func and bist;
                               tag match registers at the rows (7 moved); 206
                               A_DIN registers to drive 2, worst estimated
                               A_DIN edge 0.272 ns
Tree               2.0 min     func setup -0.081 ns and hold +0.173 ns at slow
                               after the stage's repair
Global route       12.6 min    setup -3.606 ns before repair (R24: -4.951),
                               -0.647 ns at the end; hold +0.044 ns (slow) and
                               +0.022 ns (fast); 11 overflow boxes
Gate, first call   stopped     115 nets of the overflow boxes routed again,
                               overflow 0; core_clk setup -0.647 ns against
                               -0.600 ns
Gate, second call  passed      the same reroute, then ``repair_design`` (17
                               slew misses, 3 buffers, 3 resized) and an
                               incremental route: overflow 0, core_clk setup
                               +0.113 ns in func and bist against +0.050 ns,
                               hold +0.022 ns
Detailed route     13.4 min    0 violations after the first route; 93 antenna
                               nets, one diode round and a second route, then
                               0 violations and 0 antenna nets
Finishing          32 s        fill and supplies
ECO                12 min      two repair rounds (section 3)
GDS                6 min       stream, keep-out, fills, merge
Views              1.5 min     LEF, Liberty and SPEF at three corners, SDC
Sign-off           about 30    25 checks passed, 4 open (tool rows); DRC
                   min         1,571 s, LVS 819 s
=================  ==========  ================================================

The gate lines of the two calls are below.

.. code-block:: text

   Overflow nets rerouted: 115, overflow now 0
   Before detailed route: overflow 0, setup -0.647 ns, core_clk setup -0.647 ns (func) -0.647 ns (bist) against -0.600 ns, hold 0.022 ns
   Error: detail_route.tcl, 123 global route is not ready for detailed routing

   Overflow nets rerouted: 115, overflow now 0
   Design repaired after the reroute, overflow now 0
   Before detailed route: overflow 0, setup 0.113 ns, core_clk setup 0.113 ns (func) 0.113 ns (bist) against 0.050 ns, hold 0.022 ns

At the first gate the worst path, ``u_slots.own_chan_a[6]`` to
``u_chan_a.return_word[45]``, ran through ``rebuffer6462``, a ``buf_2``
whose net the reroute had sent from (843, 1512) round by the die's north
part to (1755, 1501): 0.739 pF and a 2.26 ns edge. The route stage's last
design repair had run before that reroute. Commit b18c5e6 repairs slew
and capacitance once more after the reroute.

The global route took 12.6 minutes against 57 on run R24, and its hold
repair had little to do, since the clock nets no longer went round the
bank column (commit 2c6b6ff, run record R24).

3 ECO
=====

The ECO's table (``reports/9_eco.txt``) is below.

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_finish      -0.102          1   -0.218       118     0     0     45        0       0  start
   1      9_eco_1       -0.014          1    0.004         0     0     0     45        0       0  improved
   2      9_eco_2       -0.014          1    0.004         0     0     0     45        0       0  not improved

   ECO FAILED: round 2 did not improve on 9_eco_1, which is kept with setup -0.014 ns on 1 endpoint

The finished database already had no core slew, capacitance or antenna
miss, and one setup endpoint. Round 1 repaired the 118 hold endpoints of
the scan modes and took setup to -0.014 ns on ``u_cpl.ahead_word[15]`` in
func at slow. Round 2 found nothing more to change there, and the judge
kept round 1. The ECO's own timing reads that endpoint 0.109 ns worse
than sign-off does: sign-off times it at +0.095 ns (section 4). The
difference was not traced; it is listed as a weakness.

4 Results
=========

Sign-off's worst slacks at the functional mode are below (from its
``sta.tsv`` files).

===========================================  ============  =======================================
Figure                                       Slack         Path
===========================================  ============  =======================================
Setup, slow, worst                           +0.095 ns     ``u_core.g_bank[2].u_port.rvalid`` to
                                                           ``u_core.u_cpl.ahead_word[15]``
Setup, slow, tag match                       +0.765 ns     ``u_cpl.match_slot[1]`` to
                                                           ``u_tags.match_tag[3]``
Hold, fast, worst                            +0.050 ns     ``g_bank[6].u_port.rdata_high_q[15]`` to
                                                           ``u_chan_a.return_word[47]``
===========================================  ============  =======================================

The tag match path (``u_cpl.match_slot`` to ``u_tags.match_tag``, one
core cycle) at each stage of run R25 is given below, at slow in func, with
run R21's figures beside it. The stage figures were read on the run's
databases with the flow's estimates (ideal clocks at placement, then the
tree's clocks), in sessions of their own.

==========================  ============  ============
Stage                       Run R21       Run R25
==========================  ============  ============
Placement                   -0.24 ns      +1.691 ns
Tree                        (not read)    +1.574 ns
Global route                -0.112 ns     +1.024 ns
Before the ECO              -0.17 ns      (not read)
Sign-off                    -0.419 ns     +0.765 ns
==========================  ============  ============

The worst slew at an SRAM input pin of the final database at slow in func,
read in the same way on the views' slow SPEF, is 0.381 ns at an A_DIN pin
(``g_bank[8]`` ``A_DIN[59]``, 64% of its 0.5952 ns limit), 0.461 ns at the
spare RAM's ``A_REN`` (77%) and 0.648 ns at its ``A_BIST_EN``, whose limit
is 1 ns (65%). Every macro input is therefore below 90% of its limit in
that mode; the other modes were not read this way, and sign-off's
electrical check passes in all four.

The project's own checks gave the results below.

==========================  ==============================================
Check                       Result
==========================  ==============================================
Stand-in (power, IR,        pass: power 5 of 5, IR 2 of 2, gate-level
gate-level bench)           bench 18 of 18; core 44.24 mW streaming
Current density             pass in all three windows; worst judged class
                            the Metal1 rails at 48.2% (VDD, (788.44,
                            1682.10)), straps 19.5% in bank 4's BIST pass
Grid report                 pass; static drop 0.870% VSS streaming,
                            0.972% VSS in bank 4's BIST pass, 1.214% at
                            1.25 times
Clock report                fail: core_clk port registers from 0.381 ns
                            before to 0.230 ns after their mean at slow
                            (earliest ``u_chan_b.u_phy.dq_capture[1]``,
                            0.264 ns at typical, 0.203 ns at fast); bank 5
                            macro clock 1.543 ns ahead of its registers;
                            the other ten 1.022 to 1.480 ns
Scan shift                  pass, 8 chains, 6,595 flops
Four-state reset            pass in func and test_mode
Memory BIST on the netlist  pass: 11 macros, 2,560 March C- steps each,
                            planted fault read back as 07FF0040h
Views check                 pass
Floorplan check             pass: outline, 80 pads in order, keep-out,
                            no signal wire above Metal5
==========================  ==============================================

Power by group in the streaming window, on the stand-in (``make
grid-report``): core logic 21.63 mW, clock tree 22.45 mW (21.82 mW ahead
of the clock gates), macros 0.16 mW, core 44.24 mW, pads 130.99 mW.

The tree at the finished database, before the ECO (``make tree-report
TREE_ODB=build/sittellon_nb/8_finish.odb`` on the ECO's round-0 slow
SPEF), is below. The same report on ``final.odb`` fails on one ECO clock
buffer (``eco_1_clock_08424``) that it cannot classify; that is listed as
a weakness of the report.

.. code-block:: text

   core_clk tree: 2554 cells, 49477 um2, 225 clock gates, 6122 sinks
     purpose             cells   area um2  power mW  masters
     trunk                 282      12267      7.72  buf_16 265 buf_4 17
     leaves                598       9232      4.97  buf_4 542 buf_8 54 buf_16 2
     gate trunk            311       4560      0.57  buf_4 306 buf_8 5
     gate leaves          1075      16850      1.17  buf_4 940 buf_8 134 buf_16 1
     balance taps          241       5685      3.65  buf_8 241
     offset taps            21        495      0.49  buf_8 21
     test taps               7        165      0.13  buf_8 7
     clock inverters        16         87      0.02  inv_1 16
     repair buffers          3        136      0.19  buf_16 3
     power at slow with every clock running: 17.16 mW ahead of the gates, 1.73 mW behind them

The kit's extra DRC rules ran on this run's GDS in a run of their own
(``runs/R25_extra_drc.rst``): no marker in the extra deck.

5 Before and after
==================

The table compares the final databases of runs R21 and R25 at the slow
corner unless another is named.

========================================  ====================  ====================
Figure                                    Run R21               Run R25
========================================  ====================  ====================
Setup (sign-off)                          -0.419 ns, 4          +0.095 ns
Tag match setup                           -0.419 ns             +0.765 ns
Hold (sign-off)                           -0.091 ns, 1          +0.050 ns
A_DIN slew misses                         4 (0.711 ns)          none
DQ pad pin capacitance                    10.29 pF, 16 pins     within the tables
                                          (10 pF load)          (9.6 pF load)
Antenna                                   1 net                 none
Finished database: core slew, cap         53, 48 (with board    0, 0 (45 board pins
                                          pins)                 counted apart)
Port register spread (own clock report)   0.415 ns              0.381 ns
Bank 4 and 5 clock offsets                1.595, 1.585 ns       1.480, 1.543 ns
Metal1 rail under the column              104.3% of the limit   rails 48.2% worst
                                          at 1.25 times
Clock tree cells, area                    3,238, 115,267 um2    2,554, 49,477 um2
Core power, streaming (stand-in)          59.3 mW               44.24 mW
Clock tree power, streaming               37.1 mW               22.45 mW
Static drop, worst                        1.46% VSS (BIST)      0.972% VSS (BIST)
Placed cells                              44,514                42,999
Hold cells (tree stage to ECO)            1,351                 456
Design repair buffers                     7,838                 7,814
Global route time                         71 min                12.6 min
Sign-off verdict                          FAIL, 22 pass         OPEN, 25 pass
========================================  ====================  ====================

The R21 core and tree power figures are those of a clean rebuild of
commit 7683973, which repeated run R21.

Placed cells by origin (``make cell-origin``):

====================  ========  ==========
Origin                Cells     Area (um2)
====================  ========  ==========
logic                 29,204    616,794
scan                  23        586
clock gates           257       7,927
ties                  800       5,806
design repair         7,814     92,587
SRAM pin buffers      1,002     12,748
tree                  2,732     53,069
hold                  456       7,454
antenna               558       3,037
ECO                   153       2,506
placed cells          42,999    802,515
====================  ========  ==========

6 Release run
=============

``signoff run signoff/sittellon_nb.toml --release -j 6 --out
build/signoff/release`` ran on run R25's database at commit 955c6e3, beside
the third call's own checks, and took 1,521 s. It ended with the line
below.

.. code-block:: text

   SIGNOFF FAIL sittellon_nb (not signed off): 26 passed; failed: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

The release bars admit no open row, so the four 'tool:' rows fail there.
The record check passes 22 of 22 items. Every other check passes as in
the third call.

7 Open
======

- The four 'tool:' rows: power, IR, the final netlist's gate-level bench
  and the routing check's top layer (``signoff/pending``), with their
  stand-ins passing.
- The project's clock report: the port registers spread 0.381 ns from
  their mean at slow against 0.150 ns, and bank 5's macro clock leads its
  registers by 1.543 ns against 1.5 ns. The tree stage itself ends over
  the limit: ``make cts-clock-report`` on this run's tree database reads
  0.160 ns (earliest ``u_chan_b.u_phy.dq_capture[4]``), and its balance
  rounds did not converge (points off the mean by over 0.05 ns: 153, 60,
  41, 34, 29, 31, 34 and 41 in rounds 1 to 8). Routing then moved the
  port registers by up to another 0.2 ns against the tree's placement
  estimates. Sign-off's own clock checks (32 of 32) and every timing
  check pass.
- Weaknesses: the ECO's timing reads 0.109 ns more pessimistic than
  sign-off on the worst endpoint (not traced); the tree report cannot
  classify ECO clock buffers; the run is three calls of ``make signoff``
  in one folder, not one call from an empty folder (run R26 is).

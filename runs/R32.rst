.. ---------------------------------------------------------------------
.. R32.rst : closing run with the clock balance judged at three corners
.. ---------------------------------------------------------------------

==========================================
Run R32
==========================================

Run R32 is the closing run of run R30's registered-enable design with the
clock balance judged at slow, typical and fast (backend document, section
2.6): ``make signoff SIGNOFF_FLAGS=--record THREADS=11 BACKEND_THREADS=4
STANDIN_THREADS=4`` from an empty build folder, with the project's own
bars. The RTL is run R30's and ``tb/`` is the lock's. The call began at
03:37 UTC at commit fffcc52, and every stage up to the finished database
gave run R31's figures (tree stage and global route below). It was
stopped at 05:52 after its ECO had kept two slew misses at bank 7's SRAM
clock pins, which the balance's macro step had caused (section 3). The
fix, commit 57f6ba9, changes only the balance stage's script, so the same
call resumed at that commit from the finished database. The verdict, the
stand-in and the project's checks below are those of the resumed call.

.. code-block:: text

   Clock pins on 5_cts: 6635, worst 0.0733 ns at u_core.u_tags.slot_valid[2]$_DFFE_PN0P_/CLK, 0 over 0.135 ns, 0 over 0.150 ns, 2 drivers over 150 um
   Clock pins on 6_groute: 6652, worst 0.0786 ns at u_core.u_tags.slot_valid[2]$_DFFE_PN0P_/CLK, 0 over 0.135 ns, 0 over 0.150 ns, 2 drivers over 150 um
   Before detailed route: overflow 0, setup 0.098 ns, core_clk setup 0.098 ns (func) 0.098 ns (bist) against 0.050 ns, hold 0.022 ns

1 Verdict
=========

The resumed call ended as given below.

.. code-block:: text

   CLOCK BALANCE PASSED in round 4: 8_balance_4 meets the clock report within the 0.120 ns margin
   ECO CLEAN: 9_eco_1 meets every figure after 1 repair round
   SIGNOFF OPEN sittellon_nb (not signed off): 24 passed; open: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record
   goal streaming core 32.46 mW, limit 33.00: PASS
   goal bist_bank4 core 43.86 mW, limit 46.22: PASS
   CLOCK REPORT PASS

Sign-off reads ``SIGNOFF OPEN`` with only the four 'tool:' rows open,
which were tried again and stopped on the same faults as on run R31
(signoff 1.6d). Setup is +0.119 ns (func and bist at slow) and hold
+0.028 ns (shift and capture at fast) in every mode at every corner, the
worst clock pin is 74.1 ps at typical, and DRC, LVS, antennas, electrical
(37 of 37) and the routing checks but the tool row pass. The project's own
clock report passes at all three corners (section 6). ``signoff run
--release -j 5`` on the same database failed on those four only (25
passed, 1,242 s of DRC), and the kit's extra DRC rules passed in 2,832 s, with the 994 markers
where a bond pad meets its I/O cell inside black boxes not counted, as
on runs R25 to R31. The project's checks all pass, so release 1.4 is
made from this run.

2 Trial T1, the fixed balance on run R31's finished database
=============================================================

The fixed balance (commit 2dfc299) was run first as a trial on a copy of
run R31's build folder up to ``8_finish.odb``, with 4 threads, from round 0.
Its first repair session stopped on a pin of a destroyed cell in the list
of tap pins, and its second hung each branch on the earliest nearby pin,
which overshot every group. Both were fixed before the round that is
recorded here, and no later file changed. The rounds read as given below
(port register spread in ns, setup at slow and hold at fast in func mode,
before the ECO).

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold clk_ant  result
   0      8_finish        0.364    0.293    0.238    0.874    1.201    0.445   -0.067   -0.037       0  start
   1      8_balance_1     0.144    0.143    0.136    0.810    1.238    0.000   -0.048   -0.066       0  kept, from round 0
   2      8_balance_2     0.182    0.082    0.098    0.966    1.237    0.032   -0.057   -0.059       0  refused, from round 1
   3      8_balance_3     0.124    0.087    0.074    0.948    1.237    0.000   -0.055   -0.059       0  kept, from round 1
   4      8_balance_4     0.089    0.075    0.074    0.964    1.237    0.000   -0.055   -0.059       0  kept, from round 3
   CLOCK BALANCE PASSED in round 4: 8_balance_4 meets the clock report within the 0.120 ns margin

Every round routed with no marker and no antenna net. Round 1 made 66
corrections (39 delay buffers, 2 bypasses, 10 resizes and 20 rehangs).
Bank 5's ``ren_q`` group took a rehang of ``clkrep_balance_2_94`` onto
``clknet_6_44_0`` 104 um away, and moved from +0.301, +0.257 and +0.223 ns
to +0.036, +0.059 and +0.071 ns at slow, typical and fast. The move was
predicted at -0.278, -0.186 and -0.127 ns and measured at -0.264, -0.198
and -0.152 ns. Over the 66 moves of round 1 the predicted step missed the
measured one by 20 ps at typical and 16 ps at fast at the median, and by
97 and 90 ps at most (gate rehangs moved 1.6 times their prediction at
slow, which the measured gains then carry into later rounds).

Round 2 narrowed typical and fast (0.082, 0.098 ns) but widened slow to
0.182 ns, and was refused. Its rehangs moved 1.9 times their prediction,
and the groups of ``clkbuf_leaf_85`` and ``clkbuf_leaf_377`` went further
out than before. Round 3 started again from round 1's database without
those two groups, and round 4 reached the margin at all three corners.
Each repair round took 10 to 13 minutes at 4 threads.

The streaming power estimate of each database (``make power-estimate``
with placement parasitics, typical corner) is given below. The trial's
balance costs nothing against the finished database, where run R31's
four rounds cost 0.13 mW.

================================  ==========  ===========
Database                          Core, mW    Clock tree,
                                              mW
================================  ==========  ===========
Run R31, ``8_finish``             30.78       17.22
Run R31, ``8_balance_4``          30.91       17.36
Trial T1, ``8_balance_4``         30.77       17.21
================================  ==========  ===========

3 Stop after the ECO of the first call
======================================

The first call ran the balance of commit fffcc52, which gave the trial's
figures round for round, and passed in round 4 at 0.089, 0.075 and
0.074 ns. Its ECO then ended as given below.

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_balance     -0.055          2   -0.170        12     2     0     45        0       0  start
   1      9_eco_1        0.131          0    0.028         0     2     0     45        0       0  improved
   2      9_eco_2        0.131          0    0.042         0     2     0     45        0       0  not improved
     slew  u_core.g_bank[7].u_port.u_sram.u_macro/A_BIST_CLK  0.6731  0.5952  func/slow
     slew  u_core.g_bank[7].u_port.u_sram.u_macro/A_CLK  0.6728  0.5952  func/slow
   ECO FAILED: round 2 did not improve on 9_eco_1, which is kept with 2 slew pins

Bank 7's SRAM was 0.810 ns ahead of its port registers after round 1,
under the balance's own window of 0.85 ns (the clock report's limit is
0.8 ns), so rounds 2 and 3 took out its tap ``clktap_g_bank_7``, a
``sg13g2_buf_8`` beside the pins. The macro step checked only the tap's
distance from the pins, and the repeater above it, ``clkrep_g_bank_7``,
stands 700 um to the south, so it then drove both clock pins over the
whole branch. The ECO's repair leaves clock nets alone and splits only
register clock wires, so the two misses stayed. The trial's round 3 held
the same bypass, which went unseen there because the trial ran no ECO.

The call was stopped in the GDS stage at 05:52 UTC, since sign-off's
electrical check would fail on the two pins. Commit 57f6ba9 lets the
macro step take out a tap only where the cell above lies within the
branch bar of the pins (design review R92). It changes only
``flow/balance.tcl``, so the same call was resumed at that commit from
the finished database, and make rebuilt the balance stage and those
after it, with every earlier stage's inputs unchanged.

4 Clock balance
===============

The resumed call's balance gave the rounds below (port register spread in
ns, setup at slow and hold at fast in func mode, before the ECO). Round 1
is the trial's and the first call's, since no macro was outside the
window at round 0. From round 2 on, bank 7's macro kept its tap
(``none, no single-load buffer above within the branch bar``), and the
figures differ from the trial's by a few picoseconds.

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold clk_ant  result
   0      8_finish        0.364    0.293    0.238    0.874    1.201    0.445   -0.067   -0.037       0  start
   1      8_balance_1     0.144    0.143    0.136    0.810    1.238    0.000   -0.048   -0.066       0  kept, from round 0
   2      8_balance_2     0.184    0.100    0.097    0.859    1.237    0.034   -0.059   -0.059       0  refused, from round 1
   3      8_balance_3     0.124    0.088    0.073    0.852    1.236    0.000   -0.055   -0.059       0  kept, from round 1
   4      8_balance_4     0.088    0.076    0.072    0.852    1.236    0.000   -0.055   -0.059       0  kept, from round 3
   CLOCK BALANCE PASSED in round 4: 8_balance_4 meets the clock report within the 0.120 ns margin

Every round routed with no marker and no antenna net. The moves kept and
refused are given below. A refused round's moves are dropped with its
database.

=====  ===========  ======================================================  ===================
Round  Start        Moves                                                   Result
=====  ===========  ======================================================  ===================
1      8_finish     39 delay buffers, 2 bypasses, 10 resizes, 20 rehangs    kept
                    (66 groups)
2      8_balance_1  6 delay buffers, 3 bypasses, 9 rehangs; bank 7's        refused: slow 0.144
                    macro bypass refused by the branch bar                  to 0.184 ns
3      8_balance_1  6 delay buffers, 3 bypasses, 8 rehangs, skipping the    kept
                    groups of ``clkbuf_leaf_85`` and ``clkbuf_leaf_377``
                    that round 2 took further out
4      8_balance_3  3 delay buffers, 2 rehangs                              kept, passed
=====  ===========  ======================================================  ===================

Round 2's rehangs moved 1.89 times their predicted step at slow, which
took two groups past the mean, so that slow widened while typical and
fast narrowed. The measured gain then scaled round 3's rehangs, and the
judge's skip list kept round 3 off those two groups. Bank 5's ``ren_q``,
run R31's miss, took the rehang of ``clkrep_balance_2_94`` onto
``clknet_6_44_0`` 104 um away in round 1 and ended at +0.036, +0.059 and
+0.071 ns after it, as on the trial. The repair sessions took 1,082,
393, 770 and 387 s.

5 ECO
=====

The ECO needed no clock buffer, since no register clock pin was over the
0.135 ns probe at typical on the balanced database. Its one round put in
8 hold buffers and 35 antenna diodes and routed with no marker.

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_balance     -0.055          2   -0.170        18     0     0     45        0       0  start
   1      9_eco_1        0.119          0    0.028         0     0     0     45        0       0  clean

The worst items on the balanced database are given below in ns. Bank 7's
SRAM data inputs missed hold at fast by up to 34 ps, because its clock
pins now arrive 0.852 ns ahead of its port registers at slow, where run
R31 had them 0.867 ns ahead with other taps.

==============================================  ================  =======
Endpoint                                        Mode and corner   Before
==============================================  ================  =======
``u_core.u_cfg.u_sync_ready.stage1`` D          shift, fast       -0.170
``u_core.u_cpl.send_word[33]`` D                func, slow        -0.118
``u_core.u_cfg.timing[103]`` D                  capture, slow     -0.115
``u_core.u_chan_a.return_word[10]`` D (setup)   func, slow        -0.055
``u_core.g_bank[7].u_port.u_sram.u_macro``      func, fast        -0.034
``A_DIN[0]``
``u_core.u_cpl.u_gate_ahead.u_cell_3`` GATE     func, fast        -0.032
==============================================  ================  =======

6 Clock report
==============

The clock report on the views, one corner a session, reads as given
below against run R31 (port register spread and macro offset in ns).

======================  ==================  ==================
Figure                  Run R31             Run R32
======================  ==================  ==================
Spread at slow          0.118               0.089
Spread at typical       0.172 (fails)       0.076
Spread at fast          0.185 (fails)       0.073
Macros ahead at slow    0.867 to 1.308      0.852 to 1.236
Verdict                 FAIL                PASS
======================  ==================  ==================

The aim of 0.120 ns is met at every corner with 31 ps to spare at slow,
and the macros sit inside the window of 0.8 to 1.5 ns. The views' spreads
are within 1 ps of the balance's round 4 (0.088, 0.076 and 0.072 ns),
after the ECO's hold buffers and diodes. ``make clock-agreement``, which
compares every sink, was not run on this run.

7 Power and the project's checks
================================

The stand-in power of each window at the typical corner is given below in
mW (``runs/R32_power_table.txt``).

==========================  ==========  ==========  ==========  ==========  ==========
Core power, mW              R29 stream  R31 stream  R32 stream  R32 bist    R32 bank 4
==========================  ==========  ==========  ==========  ==========  ==========
Free registers              8.31        5.49        5.49        5.39        5.51
Gated registers             3.76        4.17        4.17        3.77        4.06
Clock tree                  19.88       18.85       18.64       18.27       18.31
Other logic                 3.61        4.00        4.00        1.95        2.04
Macros                      0.16        0.16        0.16        6.84        13.93
Core                        35.72       32.67       32.46       36.21       43.86
==========================  ==========  ==========  ==========  ==========  ==========

The whole BIST window reads 36.21 mW (run R29 38.70, run R31 36.42) and
bank 4's BIST pass 43.86 mW (46.22, 44.07). The tree's parts in the
streaming window are given below in mW against runs R29 and R31.

======================  ======  ======  ======
Clock tree part         R29     R31     R32
======================  ======  ======  ======
Trunk                   7.86    5.54    5.57
Leaves                  3.16    2.18    2.19
Gate trunk and leaves   0.06    0.29    0.29
Inferred gate subtrees  1.07    1.11    1.11
Balance taps            4.54    6.54    6.37
Offset and test taps    0.93    0.97    0.97
Balance delays          0.47    0.28    0.21
RTL and inferred gates  0.89    1.12    1.12
Other                   0.90    0.81    0.81
Total                   19.88   18.85   18.64
======================  ======  ======  ======

Apart from the balance taps, the tree draws what run R31's drew. The
balance's rehangs took out part of the taps' load and added 47 cells
where run R31's four rounds added 60. The static drop is 0.720% at most
(VSS, bank 4 window; 0.598% streaming) against 1.6%, and the worst judged
class of the current-density check reads 42.7% of the LEF limit at 1.25
times (Metal1 follow-pins, VDD, BIST windows). The grid record is
``runs/R32_grid.rst``.

The project's checks of the final database were run by ``make signoff``,
and all passed.

=============================  ================================================================
Check                          Result on run R32
=============================  ================================================================
Current density, three         pass, 42.7% of the LEF limit at worst (Metal1 follow-pins, VDD)
windows
Grid report, power table       pass; streaming 32.46 mW (goal 33.0), bank 4 43.86 mW (46.22)
Clock report, three corners    pass: 0.089, 0.076 and 0.073 ns at slow, typical and fast
                               against 0.150 ns; macros 0.852 to 1.236 ns ahead at slow
Timer comparison               pass (ECO round 1 against sign-off, 20 worst endpoints)
Scan shift                     pass, 8 of 8 chains, 6,612 flops
Scan capture                   pass, 6,612 registers, no mismatch (section 8)
Four-state reset               pass in func and test_mode, 0 unknown
Memory BIST, final netlist     pass, clean and fault runs (11 macros, fault caught)
Stand-in                       bench 14 of 14, gatesim 18 of 18, power, IR, placement, goals pass
Cell origin                    43,355 placed cells: 28,282 logic, 7,949 design repair, 2,781
                               tree, 1,511 hold, 1,002 SRAM pin buffers, 466 clock gates,
                               460 antenna, 47 clock balance, 34 ECO, 797 ties, 26 scan
Views, floorplan               pass, pass
Read throughput                87.72 MB/s (sign-off's bench)
=============================  ================================================================

8 Capture check
===============

``make capture-check`` compared 6,612 registers on the final netlist with
no mismatch, as on run R31 (139 inferred gates, 92 closed at the capture
edge, 73 of them with a register whose D differed from Q). The failing
case ran on copies of the same netlist, each with one gate's enable tied
high.

==================================================  ========================  ==========
Gate tied high                                      Kind                      Mismatches
==================================================  ========================  ==========
``cgate_69``                                        inferred                  22, FAIL
``u_core.g_queue[0].u_queue.g_entry[0].u_gate``     older RTL gate            23, FAIL
``u_core.u_chan_a.u_sched.u_gate_die``              new RTL gate (7 cells)    1, FAIL
==================================================  ========================  ==========

Each run compared 6,612 registers in about 510 s, and the counts are run
R31's.

9 Stage times
=============

The stage times are given below, with 4 threads from the tree stage on.

=================  ==========
Stage              Time
=================  ==========
Synthesis          33 s
Placement          181 s
Tree               202 s, 16 s and 16 s (three modes)
Global route       611 s
Detailed route     2,517 s
Finishing          36 s
Clock balance      repair 1,082 s, 393 s, 770 s and 387 s (resumed call)
ECO                repair 76 s, route 372 s (one round)
GDS fills          165 s (metal), 113 s (refill), 7 s (front end)
=================  ==========

The global and detailed routes ran beside the trial's balance rounds and
took longer than on run R31 (350 s and 1,991 s).

10 Not run or open
==================

- The four 'tool:' rows stay open, with their stand-ins passing.
- The plan's bar of 31.5 mW at global route was missed (31.65 mW on run
  R31's trial c2, the same tree).
- The balance's per-move prediction at typical and fast was compared with
  the measured shift on the trial's round 1 alone (section 2).
- The detailed route stage's hold of the SRAM pin nets was not exercised,
  since the global route left no overflow.
- No fix was made in the tree or route scripts for the routed spread
  (``runs/R31_trials.rst``, section 5, trial c3).
- ``make clock-agreement`` was not run on this run's balanced database.
- The trial ran no ECO, so its bank 7 macro bypass (section 3) was seen
  only in the closing run's first call.
- ``flow/views.tcl`` was read again for the corrected advice on timing
  views: it writes each corner's Liberty and SPEF in an OpenROAD session
  of its own (``VIEW_CORNER``), so no view carries another corner's
  delays, and it was not changed.

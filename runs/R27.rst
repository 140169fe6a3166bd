.. ---------------------------------------------------------------------
.. R27.rst : closing run with the clock balance on the routed chip
.. ---------------------------------------------------------------------

==========================================
Run R27
==========================================

Run R27 is ``make signoff SIGNOFF_FLAGS=--record THREADS=11
BACKEND_THREADS=8 STANDIN_THREADS=4`` from an empty build folder in a
checkout of commit c189c42, the closing commit of release 1.2. It is the
first run with the clock balance stage on the routed chip (``make
balance``) and with an ECO that times as sign-off does. The RTL is that of
commit 4888c37. Every stage ran, from synthesis to the project's own
checks, on this machine. The rules of the balance were settled on copies of
run R26's finished database, as recorded in "Run R27, clock balance
trials".

1 Verdict
=========

.. code-block:: text

   Before detailed route: overflow 0, setup 0.113 ns, core_clk setup 0.113 ns (func) 0.113 ns (bist) against 0.050 ns, hold 0.022 ns
   Detailed-route violations: 0
   CLOCK BALANCE PASSED in round 2: 8_balance_2 meets the clock report
   ECO CLEAN: 9_eco_1 meets every figure after 1 repair round
   SIGNOFF OPEN sittellon_nb (not signed off): 25 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults, record
   CLOCK REPORT PASS
   TIMER COMPARISON PASS

The four open checks are the 'tool:' rows of ``signoff/pending``, tried
again on this run with the same fault, and their stand-ins pass (section 5).
Every project check that ``make signoff`` runs passed, and ``make`` exited 0
(runs R25 and R26 exited 1 on the clock report): the clock report, the timer
comparison, the current-density check in three windows, the grid report,
scan shift, the four-state reset run, the memory BIST on the netlist, cell
origins, the views check and the floorplan check. The ``clock_report`` row
is removed from ``signoff/pending``.

2 Clock balance
===============

The stages up to ``8_finish.odb`` repeated run R26: the detailed route's
gate read the same line, and the balance stage's round 0 measured the same
figures as the trial on run R26's finished database. The stage then ran two
repair rounds and stopped when the clock report passed
(``reports/8_balance.txt``).

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold  result
   0      8_finish        0.370    0.255    0.196    1.013    1.530    0.431    0.007   -0.067  start
   1      8_balance_1     0.161    0.171    0.166    1.153    1.341    0.048   -0.000   -0.068  improved
   2      8_balance_2     0.085    0.082    0.092    1.150    1.341    0.000   -0.001   -0.068  improved
   CLOCK BALANCE PASSED in round 2: 8_balance_2 meets the clock report

The cells that each round changed are listed below, from
``reports/8_balance_roundN_changes.tsv``.

=====  ===========  ====================================  =========  =======  ===================
Round  Corrections  Delay buffers added                   Taps out   Resized  Route
=====  ===========  ====================================  =========  =======  ===================
1      86           59: 55 ``sg13g2_buf_4`` behind 39     45         0        0 markers, 2 antenna
                    points' cells, 4 ``sg13g2_buf_2``                         nets
                    ahead of the bank 4 and 5 macro
                    clocks (offsets 1.466 and 1.530 ns)
2      17           7 ``sg13g2_buf_4``                    0          9        0 markers, 1 antenna
                                                                              net
=====  ===========  ====================================  =========  =======  ===================

Round 1 moved the early groups later (the eight channel B DQ capture
inverters, the bank port address leaves and the early gated halves) and
took the taps out above 45 late groups. It left the bank 5 to 8 read and
write enables 0.12 to 0.17 ns late, since their taps were already gone.
Round 2 sized their leaf drivers up from ``sg13g2_buf_4`` to ``buf_8`` or
``buf_16``. The antenna nets went to the ECO, whose round 1 route left none.

3 Clock report before and after
===============================

The clock report of the views, before (run R26) and after (run R27), is
given below. The limit is 0.150 ns at every corner, and the macro offsets
must lie within 0.8 to 1.5 ns at slow and be positive at the other corners.

======================================  =================  =================
Figure                                  Run R26            Run R27
======================================  =================  =================
core_clk port register spread, slow     0.381 ns           0.085 ns
core_clk port register spread, typical  0.264 ns           0.080 ns
core_clk port register spread, fast     0.203 ns           0.091 ns
Macro offsets, slow                     1.022 to 1.543 ns  1.151 to 1.341 ns
Macro offsets, typical                  0.627 to 1.019 ns  0.708 to 0.857 ns
Macro offsets, fast                     0.412 to 0.715 ns  0.464 to 0.596 ns
Verdict                                 CLOCK REPORT FAIL  CLOCK REPORT PASS
======================================  =================  =================

The margin left is 65 ps at slow, 70 ps at typical and 59 ps at fast on
the spread, and 0.159 ns below the macro window's top and 0.351 ns above its
bottom at slow. Run R26's figures were read with the kit's Liberty in the
views; the balance stage measured 0.370, 0.255 and 0.196 ns on the same
database with the platform's Liberty.

``make clock-agreement`` (commit 54fe7f3), run afterwards on this run's
build folder, ran the views' corner sessions on ``8_balance.odb`` and found
the balance stage's round 2 arrivals equal to theirs at all 1,606 clock
sinks within 0.1 ps at every corner (``CLOCK AGREEMENT PASS``), so the
balance reads each register as the clock report does.

4 ECO timing against sign-off
=============================

On runs R25 and R26 the ECO's judge read ``u_cpl.ahead_word[15]`` at
-0.014 ns in func at slow and printed ECO FAILED, while sign-off read
+0.095 ns on the same database. The cause was the standard cells' Liberty.
The ECO's single-corner sessions, like the views, read the kit's copy under
``libs.ref`` (revision 0.1.4, with other pin capacitances and delays),
while sign-off and the flow's other sessions read the platform's (revision
0.1.3). One session on run R26's final database, four ways:

==============================  ===========  ===============  =================
Liberty and SPEF                Setup ns     Hold ns (func,   ``ahead_word[15]``
                                (func slow)  slow)            ns
==============================  ===========  ===============  =================
kit's, the ECO's SPEF           -0.0137      +0.0111          -0.0137
kit's, sign-off's SPEF          -0.0137      +0.0111          -0.0137
platform's, the ECO's SPEF      +0.0949      +0.0288          +0.0949
platform's, sign-off's SPEF     +0.0949      +0.0288          +0.0949
==============================  ===========  ===============  =================

The parasitics, derates, pessimism removal and SRAM models were therefore
not the cause. The ECO's timing, repair and views sessions now read the
platform's Liberty and turn on sign-off's analysis settings (on-chip
variation, recovery and removal checks, gated clock checks). Rerun on run
R26's final database, the ECO's sessions then gave sign-off's slack within
0.1 ps on the 20 worst setup and hold endpoints of every mode and corner.

On run R27 the ECO started from the balanced database, repaired 100 hold
endpoints with 112 delay cells and one clock buffer, and ended clean
(``reports/9_eco.txt``).

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_balance     -0.001          1   -0.268       100     0     0     45        1       0  start
   1      9_eco_1        0.106          0    0.031         0     0     0     45        0       0  clean
   ECO CLEAN: 9_eco_1 meets every figure after 1 repair round

On run R27, ``make timer-compare`` (run by ``make signoff``) compared the
final round's sessions with sign-off's.

Each row gives the endpoint with the largest difference among the endpoints
that either timer puts among its 20 worst in that mode, corner and side.

.. code-block:: text

   mode     corner side  compared largest_ns    eco_ns signoff_ns  endpoint
   func     slow   setup       20     0.0001    0.3218     0.3219  u_core.u_chan_a.word_next[16]$_DFFE_PP_/D
   func     slow   hold        20     0.0000    0.2652     0.2652  u_core.g_queue[2].u_queue.head[36]$_DFF_P_/SCD
   func     typ    setup       20     0.0000    1.9843     1.9843  u_core.u_chan_b.u_phy.dq_capture[1]$_DFF_N_/D
   func     typ    hold        20     0.0000    0.1456     0.1456  u_core.u_chan_b.u_phy.cle$_DFFE_PN0P_/SCD
   func     fast   setup       20     0.0000    2.7502     2.7502  u_core.u_chan_b.u_phy.dq_capture[1]$_DFF_N_/D
   func     fast   hold        20     0.0000    0.0691     0.0691  u_core.u_chan_a.word_next[61]$_DFFE_PP_/SCD
   bist     slow   setup       20     0.0001    0.3218     0.3219  u_core.u_chan_a.word_next[16]$_DFFE_PP_/D
   bist     slow   hold        20     0.0000    0.2652     0.2652  u_core.g_queue[2].u_queue.head[36]$_DFF_P_/SCD
   bist     typ    setup       20     0.0000    1.9843     1.9843  u_core.u_chan_b.u_phy.dq_capture[1]$_DFF_N_/D
   bist     typ    hold        20     0.0000    0.1456     0.1456  u_core.u_chan_b.u_phy.cle$_DFFE_PN0P_/SCD
   bist     fast   setup       20     0.0000    2.7502     2.7502  u_core.u_chan_b.u_phy.dq_capture[1]$_DFF_N_/D
   bist     fast   hold        20     0.0000    0.0691     0.0691  u_core.u_chan_a.word_next[61]$_DFFE_PP_/SCD
   shift    slow   setup       20     0.0000   14.2165    14.2165  u_core.u_spi.spi_miso$_DFF_NN0_/RESET_B
   shift    slow   hold        20     0.0001    0.2521     0.2520  u_core.u_spare.rdata[15]$_DFF_P_/SCD
   shift    typ    setup       20     0.0000    9.0671     9.0671  htx_clk
   shift    typ    hold        20     0.0000    0.1446     0.1446  u_core.u_rx_fifo.g_entry[29].word[1]$_DFF_P_/SCD
   shift    fast   setup       20     0.0001   11.7165    11.7164  u_core.u_chan_b.u_phy.dq_capture[0]$_DFF_N_/D
   shift    fast   hold        20     0.0001    0.0321     0.0321  u_core.u_cfg.rd_data[3]$_DFFE_PN0P_/D
   capture  slow   setup       20     0.0000   14.2165    14.2165  u_core.u_spi.spi_miso$_DFF_NN0_/RESET_B
   capture  slow   hold        20     0.0000    0.2549     0.2549  u_core.u_tx_fifo.g_sync[1].u_wr_to_rd.stage1$_DFF_PN0_/D
   capture  typ    setup       20     0.0000    9.0671     9.0671  htx_clk
   capture  typ    hold        20     0.0000    0.1456     0.1456  u_core.u_chan_b.u_phy.cle$_DFFE_PN0P_/SCD
   capture  fast   setup       20     0.0001   11.7165    11.7164  u_core.u_chan_b.u_phy.dq_capture[0]$_DFF_N_/D
   capture  fast   hold        20     0.0000    0.0531     0.0531  u_core.u_cfg.timing[40]$_DFFE_PN1P_/D
   TIMER COMPARISON PASS

5 Timing, cells and power
=========================

The figures of runs R26 and R27 are compared below. Sign-off's slack passes
84 of 84 on both.

==========================================  ==================  ==================
Figure                                      Run R26             Run R27
==========================================  ==================  ==================
Worst setup (func, slow)                    +0.095 ns,          +0.106 ns,
                                            ``ahead_word[15]``  ``ahead_word[15]``
Tag match setup (func, slow)                +0.765 ns           +1.456 ns
Worst hold                                  +0.050 ns (fast)    +0.031 ns (shift
                                                                and capture, fast)
ECO verdict                                 FAILED on its own   CLEAN after one
                                            view (-0.014 ns)    round
ECO hold repair                             118 endpoints       100 endpoints, 112
                                                                delay cells, one
                                                                clock buffer
Placed cells                                42,999              42,972
Cell area                                   802,515 um2         801,753 um2
Clock balance delay buffers                 none                66 (936 um2)
Tree on the final database                  2,554 cells,        2,576 cells,
                                            49,477 um2 (before  49,500 um2
                                            the ECO)
Clock tree power, streaming (stand-in)      22.45 mW            22.28 mW
Core power, streaming (stand-in)            44.24 mW            44.06 mW
Worst static drop (stand-in)                0.972% VSS,         0.966% VSS,
                                            bank 4 BIST         bank 4 BIST
Worst judged current density (1.25 x)       48.2% (Metal1       48.2% (Metal1
                                            rails)              rails)
Utilization                                 57.7%               57.7%
==========================================  ==================  ==================

The placed cells of the final database by origin are listed below
(``scripts/cell_origin.py`` at commit 0c061f5, which counts the balance's
cells apart), and ``runs/R27_origins.png`` draws them with their legend.

=================  ======  =====  ==========
Origin             Cells   Share  Area um2
=================  ======  =====  ==========
logic              29,204  68.0%  616,794
scan               23      0.1%   586
clock gates        257     0.6%   7,927
ties               800     1.9%   5,806
design repair      7,814   18.2%  92,587
SRAM pin buffers   1,002   2.3%   12,748
tree               2,687   6.3%   52,133
clock balance      66      0.2%   936
hold               450     1.0%   7,356
antenna            556     1.3%   3,026
ECO                113     0.3%   1,853
placed cells       42,972  100%   801,753
=================  ======  =====  ==========

The tree report of the final database (``make tree-report
TREE_ODB=build/sittellon_nb/final.odb``, with the ECO round's slow SPEF, run
at commit 0c061f5) classifies every tree cell: among them 66 balance delays
(62 ``sg13g2_buf_4`` and 4 ``sg13g2_buf_2``), 196 balance taps, of which
the balance took 45 out, and the ECO's one clock buffer ahead of
``u_chan_a.return_word[59]``, whose clock pin read 139 ps against the
ECO's 135 ps bar. The tree's streaming power fell by 0.17 mW, within the
1 mW that it may grow. The larger slack on the tag match was not traced.

The stand-in copy without the two analog pad nets passes power, ir and
gatesim (18 of 18). The current-density check passes in the streaming, BIST
and bank 4 windows, with the Metal1 rails at 48.2%, 47.8% and 47.8% of the
LEF limit at 1.25 times. Scan shift passes through all eight chains (6,595
flops), the four-state reset run passes in func and test_mode, and the
memory BIST on the final netlist runs March C- over all eleven macros and
catches the planted fault.

6 Stage times
=============

=================  ==========
Stage              Time
=================  ==========
Synthesis          44 s
Placement          4.4 min
Tree               2.5 min (three sessions)
Global route       13.9 min
Detailed route     14.4 min
Finishing          35 s
Clock balance      repair 208 s and 224 s, each round's extraction and
                   three corner sessions under a minute
ECO                repair 52 s, route 426 s (one round)
GDS fills          192 s (metal), 135 s (refill), 8 s (front end)
=================  ==========

The run began at 00:42 and its last check ended at about 02:14 UTC, on a
machine that also ran the ECO's trial on a copy of the balanced database and
``.ci/run`` in a fresh clone during its first hour.

7 Not run or open
=================

- The four 'tool:' rows (gatesim, routing, power, ir) stay open, with
  their stand-ins passing.
- The kit's extra DRC rules were not run on this run's GDS (they ran on
  run R25's, 53 minutes), and ``signoff run --release`` was not run on
  this database; its release bars admit no open row, so it would end
  ``SIGNOFF FAIL`` on the same four tool items as on run R25.
- The balance's corrections are sized on the timer's view of the unrouted
  change, and the route decides the rest: a rerouted long branch can move
  its group by several tenths of a nanosecond. The stage relies on its
  rounds and kept the better database each time in the trials.
- The balance stage's own timing lines cover func only. Setup and hold in
  every mode come from the ECO that follows it and from sign-off.
- Hold keeps +0.031 ns at fast in the scan modes, a small margin.
- ``make clock-agreement``, the tree report and the pictures ran after the
  run, at commits 54fe7f3 and 0c061f5, on this run's build folder. The cell
  origins with the balance delays counted apart are those of commit
  0c061f5; the run's own cell-origin report, at commit c189c42, counted
  them as logic (29,270 cells).

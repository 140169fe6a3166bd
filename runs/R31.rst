.. ---------------------------------------------------------------------
.. R31.rst : closing run with the tree stage's clock pin repair
.. ---------------------------------------------------------------------

==========================================
Run R31
==========================================

Run R31 is the closing run of the registered-enable design with the clock
pin slew repaired at the tree stage (``runs/R31_trials.rst``, trial c2):
``make signoff SIGNOFF_FLAGS=--record THREADS=11 BACKEND_THREADS=4
STANDIN_THREADS=4`` from an empty build folder, with the project's own
bars. The RTL is run R30's. The tree and global route ran with 4 threads,
as on the trial, and gave the trial's figures exactly. The run began at
22:24 UTC at commit 910e523. It was stopped at 23:44 in the ECO stage,
because the clock balance had kept a round whose route left 47 shorts
(section 2). The reroute of the balance and the ECO was fixed at commit
036a67d (merged as e590fc5), which changes no file of an earlier stage,
and the same call resumed from the finished database at 23:53. The
verdict, the stand-in and the project's checks below are those of the
resumed call on commit e590fc5.

1 Verdict
=========

The call ended as given below. The verdict line of ``make signoff`` read
FAIL only on the pending rows of run R30 for hold and clock pin slew,
whose items now pass ("nothing fails under the pending row: remove the
row"), so ``signoff/pending`` was brought to run R31 (commit f611a27)
and ``signoff run signoff/sittellon_nb.toml -j 5 --record`` ran again on
the same build folder.

.. code-block:: text

   Before detailed route: overflow 0, setup 0.098 ns, core_clk setup 0.098 ns (func) 0.098 ns (bist) against 0.050 ns, hold 0.022 ns
   CLOCK BALANCE ENDED after 4 repair rounds with 8_balance_4
   ECO CLEAN: 9_eco_1 meets every figure after 1 repair round
   SIGNOFF FAIL sittellon_nb (not signed off): 22 passed; failed: slack, clocks; open: gatesim, routing, power, ir
   SIGNOFF OPEN sittellon_nb (not signed off): 24 passed; open: gatesim, routing, power, ir
   goals: core_power_mw=32.672 (at most 33.0): PASS
   FAIL typ_1p20V_25C: core_clk port register u_core.g_bank[5].u_port.ren_q$_DFF_PN0_/CLK is 0.172 ns from the mean, limit 0.150 ns
   FAIL fast_1p32V_m40C: core_clk port register u_core.g_bank[5].u_port.ren_q$_DFF_PN0_/CLK is 0.185 ns from the mean, limit 0.150 ns
   CLOCK REPORT FAIL

Sign-off reads ``SIGNOFF OPEN`` with only the four 'tool:' rows open:
setup +0.152 ns and hold +0.027 ns in every mode at every corner, the
worst clock pin 72.7 ps at typical, DRC, LVS, antennas, electrical and the
routing checks but the tool row pass. ``signoff run --release -j 5`` on
the same database failed on those four only (25 passed, 1,456 s of DRC),
and the kit's extra DRC rules passed in 3,272 s, with the 994 markers
where a bond pad meets its I/O cell inside black boxes not counted, as
on runs R25 to R29. The project's own clock report fails at typical and
fast on one bank port register (section 4), so the run is not a release.

2 Stop in the clock balance
===========================

The balance's first repair round improved the port register skew
(0.364 to 0.192 ns at slow), and its route was clean until the antenna
repair put two diodes on the trunk net ``clknet_6_25_0_core_clk_core``
and routed the net again. That route ended after its ten passes with 47
shorts (139, 74, 97, then 47 through the last seven passes):

.. code-block:: text

   violation type: Short
           srcs: net:VSS net:clknet_6_25_0_core_clk_core
           bbox = (1371.2600, 987.2750) - (1371.4600, 990.0850) on Layer Metal4
   Clock balance round 1 route: 47 router markers, 0 antenna nets

The net's driver stands in the corridor below bank 3 and its sinks lie
there, 500 um to the west and in the corridor above bank 4. Its new
route went straight north across banks 3 and 4, on Metal5 against its
direction between the SRAM grid's straps and on Metal4 under each strap,
where it met the grid's via stacks. This is the net of run R30's dropped
ECO round (49 shorts), where it was routed again after a clock split.

The cause is in the reroute. In a session that reads a routed database,
the incremental global route of this OpenROAD routes no net, so the
detailed route takes each changed net on its old guide or none. Trials on
a copy of the round's database gave the lines below.

====================================================  =================  ========
Reroute of the cleared net                            Global route       Markers
====================================================  =================  ========
Incremental global route, as the flow did             0 nets routed      47
An iterm of the net disconnected and joined again     0 nets routed      not run
Full global route after the incremental one, flow     1 net, 1,555 um    0
sequence with the clock nets on Metal4 and Metal5
====================================================  =================  ========

The balance's judge read no router markers and kept that round, and its
second round (95 markers) did not improve on it. The fix runs a full
global route after each incremental one in the balance and the ECO,
which routes only the nets without wires, and the judge no longer keeps
a round whose route left markers (``tests/test_balance_rounds.py`` fails
on the old judge). In the resumed call the balance's first round routed
259 nets globally and its route ended with no marker.

3 Tree stage and clock pins
===========================

The tree stage buffered 57 clock pins that were over 150 um from their
driver behind 49 ``sg13g2_buf_2`` cells, and no gate drove its registers
directly. The clock pin report read as follows.

.. code-block:: text

   Clock pins on 5_cts: 6635, worst 0.0733 ns at u_core.u_tags.slot_valid[2]$_DFFE_PN0P_/CLK, 0 over 0.135 ns, 0 over 0.150 ns, 2 drivers over 150 um
   Clock pins on 6_groute: 6652, worst 0.0786 ns at u_core.u_tags.slot_valid[2]$_DFFE_PN0P_/CLK, 0 over 0.135 ns, 0 over 0.150 ns, 2 drivers over 150 um
   Before detailed route: overflow 0, setup 0.098 ns, core_clk setup 0.098 ns (func) 0.098 ns (bist) against 0.050 ns, hold 0.022 ns

Sign-off's clock check on the final database read 72.7 ps at worst at
typical (``u_core.u_tags.slot_valid[24]``), with none of 6,630 clock pins
over 150 ps, against 384.5 ps on run R30. The ECO's probe found no
register clock pin over 0.135 ns on the balanced database, so the ECO
added no clock buffer (section 5).

4 Clock balance
===============

The balance ran its four repair rounds, each routed with no marker, as
given below (port register spread in ns, setup at slow and hold at fast
in func mode).

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold clk_ant  result
   0      8_finish        0.364    0.293    0.238    0.874    1.201    0.445   -0.067   -0.037       0  start
   1      8_balance_1     0.280    0.262    0.238    0.911    1.247    0.330   -0.064   -0.075       0  improved
   2      8_balance_2     0.219    0.249    0.244    0.867    1.308    0.262   -0.058   -0.075       0  improved
   3      8_balance_3     0.124    0.176    0.187    0.868    1.308    0.062   -0.058   -0.075       0  improved
   4      8_balance_4     0.116    0.171    0.184    0.867    1.308    0.055   -0.058   -0.075       0  improved

   typ_1p20V_25C: core_clk port register u_core.g_bank[5].u_port.ren_q$_DFF_PN0_/CLK is 0.171 ns from the mean, limit 0.150 ns
   fast_1p32V_m40C: core_clk port register u_core.g_bank[5].u_port.ren_q$_DFF_PN0_/CLK is 0.184 ns from the mean, limit 0.150 ns

The finished database started with a wider spread than run R30's
(0.364 against 0.245 ns at slow). After four rounds one register is
left off the mean at typical and fast, while it is within the limit at
slow. Bank 5's ``ren_q`` hangs 127 um from the H-tree buffer
``clkbuf_6_13_0``, whose input the first round moved to a tap drawn from
a tree net 819 um to the north (``clkrep_balance_2_94``). That branch is
mostly wire, whose delay falls less from slow to fast than the cells'
of the trunk, and the balance predicts and judges its moves at slow, so
no later round moved that point (design review R86).

5 ECO
=====

The ECO needed no clock buffers: no register clock pin was over the
0.135 ns probe at typical on the balanced database. Its one round
repaired hold and setup and routed with no marker.

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_balance     -0.058          1   -0.166        11     0     0     45        0       0  start
   1      9_eco_1        0.152          0    0.027         0     0     0     45        0       0  clean

   ECO CLEAN: 9_eco_1 meets every figure after 1 repair round

The hold items on the balanced database and their slack after the round
are given below in ns. After the round none of them is within the
judge's 0.03 ns probe margin, so their exact figures are not in its
round files. The worst hold of the round is +0.027 ns at
``u_cfg.timing[27]`` in shift and capture at fast.

==============================================  ================  =======  ==========
Endpoint                                        Mode and corner   Before   After
==============================================  ================  =======  ==========
``u_core.u_cpl.send_word[33]`` D                every mode, slow  -0.166   over 0.03
``u_core.u_cfg.u_sync_ready.stage1`` D          shift, capture,   -0.156   over 0.03
                                                fast
``u_core.u_cfg.timing[103]`` D                  shift, capture,   -0.115   over 0.03
                                                slow
``u_core.u_cpl.u_gate_ahead.u_cell_3`` GATE     every mode, fast  -0.047   over 0.03
``u_core.u_cpl.send_word[41]`` SCD              every mode, slow  -0.046   over 0.03
``hrx_ready`` output hold                       func, fast        +0.172   +0.151
==============================================  ================  =======  ==========

``hrx_ready``'s output hold, -0.111 ns on run R30, was mended at its
cause by the delay cell ahead of its pad, and needed no repair. Run R30's
worst item, ``u_cfg.timing`` in shift at slow, is the same kind of
endpoint as ``timing[103]`` here.

6 Power and the project's checks
================================

The stand-in power of each window at the typical corner is given below in
mW (``runs/R31_power_table.txt`` against run R29's table).

==========================  ==========  ==========  ==========  ==========  ==========
Core power, mW              R29 stream  R30 stream  R31 stream  R31 bist    R31 bank 4
==========================  ==========  ==========  ==========  ==========  ==========
Free registers              8.31        5.50        5.49        5.39        5.51
Gated registers             3.76        4.17        4.17        3.77        4.06
Clock tree                  19.88       18.85       18.85       18.48       18.52
Other logic                 3.61        4.01        4.00        1.95        2.05
Macros                      0.16        0.16        0.16        6.84        13.93
Core                        35.72       32.69       32.67       36.42       44.07
==========================  ==========  ==========  ==========  ==========  ==========

The whole BIST window reads 36.42 mW (run R29 38.70, run R30 36.45) and
bank 4's BIST pass 44.07 mW (46.22, 44.09). The tree's parts on run R31
are given below in mW in the streaming window, against run R29's.

======================  ======  ======
Clock tree part         R29     R31
======================  ======  ======
Trunk                   7.86    5.54
Leaves                  3.16    2.18
Gate trunk and leaves   0.06    0.29
Inferred gate subtrees  1.07    1.11
Balance taps            4.54    6.54
Offset and test taps    0.93    0.97
Balance delays          0.47    0.28
RTL and inferred gates  0.89    1.12
Other                   0.90    0.81
Total                   19.88   18.85
======================  ======  ======

The far clock pin buffers fall with the leaves, by their place in the
tree. Against run R30 the tree draws the same 18.85 mW: its trunk drew
0.24 mW more (5.54 against 5.30) and its balance taps 0.35 mW less (6.54
against 6.89). The static
drop is 0.744% at most (VSS, bank 4 window; 0.633% streaming) against
1.6%, and the worst judged class of the current-density check reads
42.7% of the LEF limit at 1.25 times (Metal1 follow-pins, VDD).

The project's checks of the final database were run by ``make signoff``.
All passed except the clock report.

=============================  ================================================================
Check                          Result on run R31
=============================  ================================================================
Current density, three         pass, 42.7% of the LEF limit at worst (Metal1 follow-pins, VDD)
windows
Grid report, power table       pass; streaming 32.67 mW (goal 33.0), bank 4 44.07 mW (46.22)
Clock report, three corners    fail: 0.118, 0.172 and 0.185 ns at slow, typical and fast
                               against 0.150 ns (bank 5's ``ren_q``); macros 0.867 to 1.308 ns
                               ahead at slow
Timer comparison               pass (ECO round 1 against sign-off, 20 worst endpoints)
Scan shift                     pass, 8 of 8 chains, 6,612 flops
Scan capture                   pass, 6,612 registers, no mismatch (section 7)
Four-state reset               pass in func and test_mode, 0 unknown
Memory BIST, final netlist     pass, clean and fault runs (11 macros, fault caught)
Cell origin                    43,344 placed cells: 28,282 logic, 7,949 design repair, 2,774
                               tree, 1,488 hold, 1,002 SRAM pin buffers, 466 clock gates,
                               468 antenna, 60 clock balance, 32 ECO, 797 ties, 26 scan
Views, floorplan               pass, pass
=============================  ================================================================

7 Capture check
===============

``make capture-check`` ran with the check of commit e590fc5, which turns
the reference's 274 RTL gates into load enables (``runs/capture_trials.txt``).
On the final netlist it compared 6,612 registers with no mismatch. Of
the 139 inferred gates 92 were closed at the capture edge, 73 of them
with a register whose D differed from Q, and of the 17 RTL gates with
registered enables 8 were closed, 3 of them so. The failing case ran on
copies of the same netlist, each with one gate's enable tied high.

==================================================  ========================  =========  ==========
Gate tied high                                      Kind                      Registers  Mismatches
==================================================  ========================  =========  ==========
``cgate_69``                                        inferred                  32         22, FAIL
``u_core.g_queue[0].u_queue.g_entry[0].u_gate``     older RTL gate            35         23, FAIL
``u_core.u_chan_a.u_sched.u_gate_die``              new RTL gate (7 cells)    48         1, FAIL
==================================================  ========================  =========  ==========

The first mismatching registers were ``u_chan_b.word_next[49]``,
``g_queue[0].u_queue.head[0]`` and ``u_chan_a.u_sched.die_state[6]``.

8 Stage times
=============

The stage times are given below, with 4 threads from the tree stage on.

=================  ==========
Stage              Time
=================  ==========
Synthesis          33 s
Placement          171 s
Tree               181 s, 12 s and 11 s (three modes)
Global route       350 s
Detailed route     1,991 s
Finishing          41 s
Clock balance      repair 759 s, 1,213 s, 701 s and 419 s (resumed call)
ECO                repair 76 s, route 380 s (one round)
GDS fills          171 s (metal), 151 s (refill), 11 s (front end)
=================  ==========

9 Not run or open
=================

- The clock report fails at typical and fast on bank 5's ``ren_q``
  (section 4), so no release 1.4 was made and release 1.3 stays the
  hand-off. The balance was not run again with its moves judged at the
  worst corner.
- The trace of run R30's own shorts on its database was not made, since
  that build folder did not come back. Run R31's first call showed the
  same shorts on the same net, and their cause was traced there
  (section 2).
- The detailed route stage's hold of the SRAM pin nets was not exercised,
  since the global route left no overflow.
- The four 'tool:' rows stay open, with their stand-ins passing.
- The plan's bar of 31.5 mW at global route was missed (31.65 mW).
- No release 1.4: the release notes keep their entries 1.0 to 1.3.

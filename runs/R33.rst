.. ---------------------------------------------------------------------
.. R33.rst : closing run of release 1.5
.. ---------------------------------------------------------------------

==========================================
Run R33
==========================================

Run R33 is the closing run of release 1.5, whose RTL mends the spare RAM
arbiter's index, the channel scheduler's die choice, turnaround and poll
interval, and the completion queue's link reset frame (design review R93
to R97), with ``pad_vss_w0`` feeding the core ring (R99) and the RE# taps
aimed from the 7.8 ns read loop split (R100). It is one ``make signoff
SIGNOFF_FLAGS=--record THREADS=11 BACKEND_THREADS=8 STANDIN_THREADS=4``
from an empty build folder in a fresh checkout, begun at 20:00 UTC at
commit be215fe. It was stopped twice at the detailed route's gate and
resumed each time from the saved stage that the change left valid
(section 2). Every stage ran at 8 threads.

1 Verdict
=========

The call ended as given below. ``make`` exits 1, because the stand-in's
goals, the power table and the clock report fail.

.. code-block:: text

   CLOCK BALANCE ENDED after two refused rounds in a row with 8_balance_3, not done: the clock report fails at slow_1p08V_125C
   ECO CLEAN: 9_eco_1 meets every figure after 1 repair round
   SIGNOFF OPEN sittellon_nb (not signed off): 24 passed; open: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record
   stand-in: SIGNOFF FAIL, failed: goals (core_power_mw 33.316, at most 33)
   goal streaming core 33.32 mW, limit 33.00: FAIL
   goal bist_bank4 core 45.26 mW, limit 46.22: PASS
   CLOCK REPORT FAIL

Sign-off reads ``SIGNOFF OPEN`` with only the four 'tool:' rows open,
which stopped on the same faults as on runs R17 to R32 (signoff 1.6d).
Setup is +0.060 ns (func and bist at slow) and hold +0.024 ns (shift and
capture at fast), and DRC (2,048 s), LVS (1,417 s), antennas, electrical
(37 of 37), clocks (32 of 32) and the routing checks but the tool row
pass. The bench passed its 17 items with the twelve runs, and the mutant
check 26 of 30 and 18 of 20 (survivors in the verification document,
section 5.3). Two of the project's own bars are missed: the streaming
core power (section 5) and the clock report at slow (section 3). The
power table first stopped on a gate that timing repair had cloned
(``clone_1_cgate_13``); commit a0f553c counts such a clone with its
original, and the table below is that script's on the same files.
``signoff run --release`` was not run on this database, since the
project's bars already keep it from release.

2 Global route and the two resumptions
======================================

The first call stopped at 20:17 at the gate before the detailed route,
as given below.

.. code-block:: text

   Before detailed route: overflow 0, setup -0.353 ns, core_clk setup -0.353 ns (func) -0.353 ns (bist) against 0.050 ns, hold -0.058 ns

The worst path ran from ``u_core.u_decode.tag_q[2]`` to the enable of
``cgate_18`` through a 0.49 pF wire, and the second setup repair of the
route stage had left it at -0.049 ns. The chain cuts, the last design
repair and their incremental routes then undid that repair. Commit
e479184 repairs setup and hold once more at the end of the route stage,
which changes only ``flow/route.tcl``, so the call resumed at 20:44 from
the tree stage's database (commit e479184 also brought the views per
corner, which change no earlier stage). The second global route gave the
figures below.

.. code-block:: text

   Before detailed route: overflow 0, setup -0.040 ns, core_clk setup -0.040 ns (func) -0.040 ns (bist) against 0.050 ns, hold 0.080 ns

The 65 endpoints under the bar are the poll timers and die states of
channel A's scheduler, whose start registers (``cyc_ce``) are clocked
1.07 ns after the die state registers at slow. Repair could not take them
further, and a global route reads setup worse than the extracted route
(backend document, section 2). The call was resumed at 20:53 from the
global route with ``DROUTE_SETUP_BAR=-0.05``, the only setting that
differs from the make file's, and the ECO closed setup (section 4).

3 Clock balance
===============

The balance gave the rounds below (port register spread in ns, setup at
slow and hold at fast in func mode, before the ECO).

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold clk_ant  result
   0      8_finish        0.396    0.314    0.256    0.700    1.366    0.716   -0.112   -0.070       0  start
   1      8_balance_1     0.235    0.192    0.172    0.711    1.341    0.327   -0.137   -0.058       0  kept, from round 0
   2      8_balance_2     0.192    0.106    0.092    0.710    1.339    0.223   -0.145   -0.145       0  kept, from round 1
   3      8_balance_3     0.162    0.102    0.091    0.708    1.338    0.196   -0.144   -0.032       0  kept, from round 2
   4      8_balance_4     0.110    0.099    0.097    0.708    1.338    0.183   -0.144   -0.022       0  refused, from round 3
   5      8_balance_5     0.110    0.099    0.097    0.708    1.338    0.183   -0.144   -0.022       0  refused, from round 3
   CLOCK BALANCE ENDED after two refused rounds in a row with 8_balance_3, not done: the clock report fails at slow_1p08V_125C

Rounds 1 to 3 made 84, 33 and 10 corrections (63, 12 and 3 buffers added, 28,
12 and 5 rehangs) and routed with no marker and no antenna net. Round 4
brought slow from 0.162 to 0.110 ns and kept typical within 3 ps, but fast
grew from 0.091 to 0.097 ns, so the judge refused it. Round 5 started
again from round 3 with no group to skip, made the same five corrections
and was refused in the same way, so the stage ended on round 3 with slow
at 0.162 ns against the report's 0.150 ns. Commit 33c05a4 lets a corner
grow within the margin of 0.120 ns, which keeps round 4 (design review
R102). It came after this run and is not in it.

Bank 9's SRAM stayed 0.708 ns ahead of its port registers at slow against
the window's 0.8 ns through every round, where the tree stage had
estimated 1.310 ns. Its feed runs from ``clkrep_g_bank_9``
(``sg13g2_buf_8``) over a routed net of 0.500 pF, 0.519 ns of wire delay
and a 1.011 ns edge at ``clktap_g_bank_9``, and the balance's macro step
can only take a tap out, which the branch bar refused ("no single-load
buffer above within the branch bar"). The balance's macro step now cuts
or resizes such a feed, tried on a copy of this run's finished database
(``runs/R33_trial_macro.rst``, design review R103).
The repair sessions took 555, 297, 281, 268 and 260 s.

4 ECO
=====

The ECO's one round closed every figure.

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_balance     -0.144          7   -0.049         7     0     0     45        0       0  start
   1      9_eco_1        0.060          0    0.024         0     0     0     45        0       0  clean
   ECO CLEAN: 9_eco_1 meets every figure after 1 repair round

Its repair took 87 s and its route 256 s.

5 Power and the project's checks
================================

The stand-in power at the typical corner is given below in mW
(``runs/R33_power_table.txt``).

==========================  ==========  ==========  ==========  ==========
Core power, mW              R32 stream  R33 stream  R33 bist    R33 bank 4
==========================  ==========  ==========  ==========  ==========
Free registers              5.49        5.91        5.78        5.90
Gated registers             4.17        4.00        3.80        4.13
Clock tree                  18.64       19.50       19.27       19.33
Other logic                 4.00        3.73        1.91        2.00
Macros                      0.16        0.16        6.85        13.90
Core                        32.46       33.32       37.61       45.26
==========================  ==========  ==========  ==========  ==========

The rise of 0.86 mW against run R32 comes from the balance taps (+0.67)
and delays (+0.16), since the routed spread started wider (0.396 ns
against 0.364 ns at slow) and round 1 added 63 buffers, and from the
schedulers' free registers (+0.28), where the rotating choice and the
split gap counters add 33 registers to each scheduler. Other logic fell
by 0.27 mW. The static drop is 0.644% at most (VSS, bank 4 window;
0.585% VDD streaming) against 1.6%, and the worst judged class of the
current-density check reads 40.9% of the LEF limit at 1.25 times
(Metal1 follow-pins, VSS). All ten core supply pads feed the core ring.

=============================  ================================================================
Check                          Result on run R33
=============================  ================================================================
Current density, three         pass, 40.9% of the LEF limit at worst (Metal1 follow-pins, VSS)
windows
Grid report                    pass; drop 0.644% VSS at worst (bank 4 window)
Power table                    fail: streaming 33.32 mW (goal 33.0); bank 4 45.26 mW (46.22)
Clock report, three corners    fail at slow: 0.162, 0.102 and 0.091 ns against 0.150 ns;
                               macros 0.709 (bank 9) to 1.338 ns ahead at slow
Timer comparison               pass (ECO round 1 against sign-off, 20 worst endpoints)
Scan shift                     pass, 8 of 8 chains, 6,702 flops
Scan capture                   pass, 6,702 registers, no mismatch (section 6)
Four-state reset               pass in func and test_mode, 0 unknown
Memory BIST, final netlist     pass, clean and fault runs (11 macros, fault caught)
Stand-in                       bench 17 of 17, gatesim 24 of 24, power, IR, placement pass;
                               goals fail on the core power
Cell origin                    43,809 placed cells: 28,628 logic, 8,107 design repair, 2,796
                               tree, 1,352 hold, 1,002 SRAM pin buffers, 473 clock gates,
                               538 antenna, 76 clock balance, 23 ECO, 790 ties, 24 scan
Views, floorplan               pass (12 SDC views at their corners' read loop split), pass
Read throughput                87.43 MB/s (sign-off's bench)
=============================  ================================================================

6 Capture check
===============

``make capture-check`` compared 6,702 registers on the final netlist with
no mismatch in 424 s (146 inferred gates, 97 closed at the capture edge,
74 of them with a register whose D differed from Q). The failing case was tried on copies of the same netlist with one gate's
enable tied high, as on run R32, but neither gate tried can show it on
this netlist, so the check refused both: ``cgate_69`` is closed at the
capture edge with no register behind it changing, and
``u_core.u_chan_a.u_sched.u_gate_die`` is open at the capture edge. The
failing case was therefore not shown on run R33; run R32's three cases
stand for the check itself.

7 Stage times
=============

Every stage ran at 8 threads. The times are given below in seconds.

==============================  ========
Stage                           Time, s
==============================  ========
Synthesis                       32
Floorplan and grid              5
Placement                       146
Tree                            220
Global route (second call)      525
Detailed route                  1,727
Finish                          47
Balance, five repair rounds     1,661
ECO, one round                  343
Sign-off (DRC 2,048)            about 2,300
==============================  ========

8 Extra DRC and what was not run
================================

``signoff run --release`` and ``make clock-agreement`` were not run on
this run, and no tied gate showed the capture check's failing case
(section 6). The kit's extra DRC rules ran on the final GDS in a run of
their own (a copy of the configuration with ``extra_rules = true`` and
``--only drc``, 2 jobs, beside the sign-off run) and passed in 4,022 s,
with the 994 markers where a bond pad meets its I/O cell inside black
boxes not counted, as on runs R25 to R32.

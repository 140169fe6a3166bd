.. ---------------------------------------------------------------------
.. R34.rst : closing run of release 1.6
.. ---------------------------------------------------------------------

==========================================
Run R34
==========================================

Run R34 is the closing run of release 1.6, whose RTL sends a link reset
frame at every release of LINK_RESET and takes T_CS for a select gap when
CE# changes (design review R104 and R105), and whose tag flags gate and
change enables take registers off the free clock (R106). It carries the
balance judge and macro feed step of R102 and R103. It is one ``make
signoff SIGNOFF_FLAGS=--record THREADS=11 BACKEND_THREADS=8
STANDIN_THREADS=4`` from an empty build folder in a fresh checkout,
begun at 01:15 UTC at commit 0e6a61b, stopped once at the detailed
route's gate and once after sign-off, and resumed each time from the
saved stage that the change left valid (section 2). Every stage ran at 8
threads. The design and flow files of the release are those of commit
63f2018.

1 Verdict
=========

The last call ended as given below. ``make`` exits 1 only because the
power table stopped on two cells that its classes did not know (section
5), and the table passes with the classes of commit ff7ae05.

.. code-block:: text

   CLOCK BALANCE PASSED in round 4: 8_balance_4 meets the clock report within the 0.120 ns margin
   ECO CLEAN: 9_eco_1 meets every figure after 1 repair round
   SIGNOFF OPEN sittellon_nb (not signed off): 24 passed; open: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record
   goal streaming core 31.11 mW, limit 33.00: PASS
   goal bist_bank4 core 43.60 mW, limit 46.22: PASS
   CLOCK REPORT PASS

Sign-off reads ``SIGNOFF OPEN`` with only the four 'tool:' rows open,
which stopped on the same faults as on runs R17 to R33 (signoff 1.6d).
Setup is +0.048 ns (func and bist at slow) and hold +0.022 ns (shift and
capture at fast), and DRC (1,670 s), LVS (942 s), antennas, electrical
(37 of 37), clocks (32 of 32) and the routing checks but the tool row
pass. The bench passed its 17 items with the twelve runs, and the mutant
check 26 of 30 and 18 of 20, with six survivors that ``make
mutant-proofs`` proves equivalent. Every bar of the project is met: the
streaming core power is 31.11 mW against 33.0 mW and the clock report
passes at every corner. ``signoff run --release`` fails on the four
tool rows only (section 8).

2 Stops and resumptions
=======================

A first call at commit 3acd5b0 was stopped at global route, where repair
held channel B's RE# register at -0.42 ns. The path ran from the
scheduler's action_die through the poll gap's compare of the kept and
present T_CS into the phy's select gap compare, and the RE# register's
early tap clock leaves it less than a cycle. Commit be24abb gives the
phy a registered flag for a CE# change without a select gap, and the run
began again from an empty build folder.

The second call stopped at the detailed route's gate:

.. code-block:: text

   Before detailed route: overflow 0, setup -0.092 ns, core_clk setup -0.092 ns (func) -0.092 ns (bist) against 0.050 ns, hold 0.080 ns

One endpoint missed, the enable of ``cgate_44`` from
``u_decode.payload_count``, and the next was at +0.13 ns. The route was
resumed from the global route with ``DROUTE_SETUP_BAR=-0.10``, and the
ECO closed the endpoint.

The first sign-off failed its electrical check on 12 of 37 items, the
fanout of ``clkbuf_0_u_core.u_tags.flags_clk`` (16 against 8) in every
mode and corner. The tree builder gave the new tag flags gate's tree root
16 leaf buffers, and the ECO's design repair leaves clock nets alone.
Commit 63f2018 makes a net over the fanout limit start an ECO round and
splits its loads behind buffers of its driver's master. The run was
resumed from the balanced database, and the ECO split that one net in
two.

3 Clock balance
===============

The balance gave the rounds below (port register spread in ns, setup at
slow and hold at fast in func mode, before the ECO).

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold clk_ant  result
   0      8_finish        0.843    0.707    0.597    0.967    1.331    1.697   -0.148   -0.179       0  start
   1      8_balance_1     0.155    0.131    0.130    1.011    1.272    0.005   -0.148   -0.058       0  kept, from round 0
   2      8_balance_2     0.129    0.142    0.138    0.995    1.276    0.000   -0.147   -0.058       0  refused, from round 1
   3      8_balance_3     0.124    0.096    0.077    0.994    1.276    0.000   -0.145   -0.058       0  kept, from round 1
   4      8_balance_4     0.091    0.074    0.074    1.000    1.276    0.000   -0.145   -0.058       0  kept, from round 3

The routed spread of round 0 came from one register, bank 5's
``addr_q[4]`` at 4.015 ns against its group's mean of 3.223 ns at slow.
Round 1 made 59 corrections (34 buffers added, 14 resized, 11 rehung),
round 2 grew typical and fast beyond the margin and was refused, and
rounds 3 and 4 made 13 and 6 corrections. The stage kept 38 balance
buffers, against 76 on run R33. Every SRAM's clock pins came out inside
the window from the routed database on, so the macro step made no move.
The repair sessions took 501, 249, 252 and 267 s.

4 ECO
=====

The ECO's one round closed every figure.

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_balance     -0.145          1   -0.229        55     0     0     45        0       0  start
   1      9_eco_1        0.048          0    0.022         0     0     0     45        0       0  clean
   ECO CLEAN: 9_eco_1 meets every figure after 1 repair round

Its repair took 75 s and its route 232 s. The round also added
``eco_1_fanout_0`` and ``eco_1_fanout_1`` (``sg13g2_buf_8``) under the tag
flags tree's root, eight leaf buffers each.

5 Power and the project's checks
================================

The stand-in power at the typical corner is given below in mW
(``runs/R34_power_table.txt``).

==========================  ==========  ==========  ==========  ==========
Core power, mW              R33 stream  R34 stream  R34 bist    R34 bank 4
==========================  ==========  ==========  ==========  ==========
Free registers              5.91        5.18        5.03        5.14
Gated registers             4.00        4.00        4.18        4.54
Clock tree                  19.50       17.89       17.96       18.04
Other logic                 3.73        3.87        1.91        1.98
Macros                      0.16        0.16        6.85        13.90
Core                        33.32       31.11       35.94       43.60
==========================  ==========  ==========  ==========  ==========

Against run R33 the free registers draw 0.73 mW less (the tag flags
0.35, the slot owners 0.22 and each scheduler 0.13, less the new phy and
queue registers), and the clock tree 1.61 mW less, of which the balance
taps 1.26 mW and the delays 0.16 mW, because the balance kept half as
many buffers, and the trunk 0.68 mW. The power table stopped on
its first call, because the tree report did not know the ECO's two
fanout buffers. Commit ff7ae05 counts them as ECO clock buffers (a test
fails on the old rule), and the table above is that script's on the
same files, against run R33's.

=============================  ================================================================
Check                          Result on run R34
=============================  ================================================================
Current density, three         pass, 66.8% of the LEF limit at worst (Metal1 follow-pin of
windows                        VDD at (1288, 1297) um, in every window)
Grid report                    pass; drop 0.646% VSS at worst (bank 4 window)
Power table                    pass: streaming 31.11 mW (goal 33.0); bank 4 43.60 mW (46.22)
Clock report, three corners    pass: 0.091, 0.074 and 0.074 ns against 0.150 ns;
                               macros 1.000 (banks 8 and 9) to 1.276 ns ahead at slow
Timer comparison               pass (ECO round 1 against sign-off, 20 worst endpoints)
Scan shift                     pass, 8 of 8 chains, 6,810 flops
Scan capture                   pass, 6,810 registers, no mismatch (section 6)
Four-state reset               pass in func and test_mode, 0 unknown
Memory BIST, final netlist     pass, clean and fault runs (11 macros, fault caught)
Stand-in                       bench 17 of 17, gatesim 24 of 24, power, IR, placement and
                               goals pass
Cell origin                    43,953 placed cells: 28,837 logic, 8,219 design repair, 2,811
                               tree, 1,045 hold, 1,002 SRAM pin buffers, 501 clock gates,
                               589 antenna, 38 clock balance, 84 ECO, 803 ties, 24 scan
Views, floorplan               pass (12 SDC views, three corner libraries), pass
Read throughput                87.43 MB/s (sign-off's bench)
=============================  ================================================================

The worst current density rose from 40.9% on run R33 to 66.8%, on a
Metal1 rail segment beside the trunk's central repeaters, where the same
figure comes out in every window. It stays under the bar of 70%, but its
cause was not traced on this run.

6 Capture check
===============

``make capture-check`` compared 6,810 registers on the final netlist with
no mismatch in 454 s.

The failing case was shown on copies of the same netlist with one
gate's enable tied high, three gates that the passing run lists as
closed at the capture edge with a register behind them changing
(``capture_gates.txt``), in runs of their own outside ``make signoff``:

=================================================  ================  ==========  ========
Gate tied high                                     Kind              Mismatches  Result
=================================================  ================  ==========  ========
``cgate_69``                                       inferred          13          FAIL
``u_core.g_queue[0].u_queue.g_entry[0].u_gate``    RTL               17          FAIL
``u_core.u_chan_b.u_sched.u_gate_die``             RTL, registered   2           FAIL
=================================================  ================  ==========  ========

``make clock-agreement`` compared the balance stage's last measurement
with the views' sessions on the balanced database at 1,606 sinks a
corner and passed (largest difference 0.0001 ns).

7 Stage times
=============

Every stage ran at 8 threads. The times are given below in seconds.

==============================  ========
Stage                           Time, s
==============================  ========
Synthesis                       34
Floorplan and grid              7
Placement                       218
Tree                            200
Global route                    622
Detailed route                  1,489
Finish                          40
Balance, four repair rounds     1,270 and the measurements
ECO, one round                  307 and the measurements
Sign-off (DRC 1,670)            about 1,700
==============================  ========

8 Extra DRC and what was not run
================================

The kit's extra DRC rules ran on the final GDS in a run of their own (a
copy of the configuration with ``extra_rules = true`` and ``--only drc``,
2 jobs, beside the sign-off run's end) and passed in 3,582 s, with the 994
markers where a bond pad meets its I/O cell inside black boxes not
counted, as on runs R25 to R33.

``signoff run --release -j 8`` on the final database, in a folder of its
own, read ``SIGNOFF FAIL``: 25 checks pass, the record check among them
(22 of 22), and gatesim, routing, power and ir fail on the faults of
their 'tool:' rows. The lock was compared in the main checkout, not in
this run's folder, where it reads not applicable.

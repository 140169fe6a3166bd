.. ---------------------------------------------------------------------
.. R36.rst : closing run of release 1.7.1
.. ---------------------------------------------------------------------

==========================================
Run R36
==========================================

Run R36 is the closing run of release 1.7.1, which keeps the RTL of
release 1.7 and changes the route stage and the bench. It is one
``make signoff SIGNOFF_FLAGS=--record`` with the default thread counts
(``THREADS=8``, ``BACKEND_THREADS=6``, ``STANDIN_THREADS=4``), from an
empty build folder in a fresh checkout of commit d603465, begun at 05:15
UTC and ended at 08:04 UTC. Every step passed but the four 'tool:' rows
of sign-off, and the exit status of make was not written down. The run
was not stopped, resumed or helped by hand, and no variable but
``SIGNOFF_FLAGS`` was set on the command line.

1 Verdict
=========

The run ended as given below.

.. code-block:: text

   Before detailed route: overflow 0, setup 0.059 ns, core_clk setup 0.059 ns (func) 0.059 ns (bist) against 0.050 ns, hold 0.080 ns
   CLOCK BALANCE PASSED in round 3: 8_balance_3 meets the clock report within the 0.120 ns margin
   ECO CLEAN: 9_eco_2 meets every figure after 2 repair rounds
   Port trim route: 0 router markers, 0 antenna nets
   SIGNOFF OPEN sittellon_nb (not signed off): 24 passed; open: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record
   goal streaming core 31.46 mW, limit 33.00: PASS
   goal bist_bank4 core 43.80 mW, limit 46.22: PASS
   CLOCK REPORT PASS

Sign-off reads ``SIGNOFF OPEN`` with only the four 'tool:' rows open. They
were tried again and stopped on the same faults as on runs R17 to R35
(signoff 1.6d). Setup is +0.033 ns (func and bist at slow) and hold
+0.032 ns (shift and capture at fast). DRC (1,838 s), LVS (1,328 s),
antennas, electrical (37 of 37), clocks (32 of 32, worst clock slew
127.5 ps) and the routing checks but the tool item pass. The bench passed
its 17 items, coverage reads 99.72% of lines and 98.18% of branches, and
the mutant check catches 26 of 30 and 18 of 20. Every bar of the project
is met but one that sign-off does not count: the design's 4.5 ns
transition limit at the two analog supply pads (run R37, section 2).

2 The detailed route's gate
===========================

A clean ``make signoff`` at commit 516efd7 stops at the detailed route's
gate, as run R35 did before it was resumed with ``DROUTE_SETUP_BAR``. A
fresh checkout of that commit, built to the global route with the default
thread counts before this run, gave the same figures, and the gate run
alone on it (``make route-gate`` of commit d603465) printed the lines
below and exited with status 1.

.. code-block:: text

   Before detailed route: overflow 0, setup -0.004 ns, core_clk setup -0.004 ns (func) -0.004 ns (bist) against 0.050 ns, hold 0.070 ns
   Error: detail_route.tcl, 181 global route is not ready for detailed routing

The failing endpoint was the enable of ``cgate_46``, launched by
``u_decode.index[1]``. The stage's last setup repair began with this
endpoint as its worst and ended with the DQ capture registers at the fast
corner as its worst (-0.130 ns), which a session with both corners times
with the slow corner's split of the read loop (constraints document,
section 3.4). After the hold repair and the last incremental route the
enable read -0.004 ns. The same steps run once more on the saved global
route, outside the flow, took it past the bar, while a repair margin of
0.30 ns instead of 0.15 ns lost slack on every round (+0.043, +0.024 and
-0.008 ns), so the margin was kept.

Commit d603465 ends the route stage with a gate repair (backend document,
section 4). The rounds of this run are given below.

.. code-block:: text

   Gate repair 1: core_clk setup -0.004 ns at slow
   Gate repair 2: core_clk setup 0.059 ns at slow
   Gate repair 3: core_clk setup 0.059 ns at slow

The worst paths at the gate are then channel B's poll timer paths from
``u_chan_b.u_sched.cyc_ce[3]``.

===============================  ===============  ===============
At the detailed route's gate     Commit 516efd7   Commit d603465
===============================  ===============  ===============
core_clk setup at slow, func     -0.004 ns        +0.059 ns
core_clk setup at slow, bist     -0.004 ns        +0.059 ns
Worst endpoint                   cgate_46/GATE    poll_timer[5]/D
Hold at fast                     +0.070 ns        +0.080 ns
Overflow                         0                0
Global-route stage               796 s            975 s
===============================  ===============  ===============

``make route-gate`` is the last step of ``make ci``. On this run's global
route the gate printed "Global route ready for detailed routing", and
``.ci/run`` passed with it in 2,484 s at commit d603465.

3 Clock balance
===============

The balance gave the rounds below (port register spread in ns, setup at
slow and hold at fast in func mode, before the ECO).

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold clk_ant  result
   0      8_finish        0.203    0.129    0.081    0.950    1.305    0.053   -0.296    0.003       0  start
   1      8_balance_1     0.205    0.166    0.138    0.952    1.295    0.071   -0.306   -0.038       0  refused, from round 0
   2      8_balance_2     0.126    0.092    0.087    0.952    1.294    0.000   -0.294    0.003       0  kept, from round 0
   3      8_balance_3     0.109    0.107    0.098    0.952    1.294    0.000   -0.294   -0.003       0  kept, from round 2

The stage kept 18 balance buffers, against 21 on run R35. Its three
repair sessions took 386, 410 and 370 s.

4 ECO and port trim
===================

The ECO closed every figure in two rounds.

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_balance     -0.294          3   -0.273        18     0     0     45        0       0  start
   1      9_eco_1       -0.005          1    0.032         0     0     0     45        0       0  improved
   2      9_eco_2        0.033          0    0.032         0     0     0     45        0       0  clean

The start's setup misses were ``u_chan_b.return_word[20]`` (-0.294 ns),
``[21]`` and ``u_chan_a.return_word[6]``, as on run R35. The port trim
put two ``sg13g2_buf_2`` ahead of ``htx_valid``'s register and routed
three nets with no marker or antenna net.

5 Power and the project's checks
================================

The stand-in power at the typical corner is given below in mW
(``runs/R36_power_table.txt``).

==========================  ==========  ==========  ==========  ==========
Core power, mW              R35 stream  R36 stream  R36 bist    R36 bank 4
==========================  ==========  ==========  ==========  ==========
Free registers              5.23        5.24        5.07        5.19
Gated registers             4.06        4.06        4.27        4.62
Clock tree                  17.85       17.87       18.01       18.09
Other logic                 4.11        4.12        1.92        2.01
Macros                      0.16        0.16        6.85        13.90
Core                        31.43       31.46       36.11       43.80
==========================  ==========  ==========  ==========  ==========

The project's checks ran in the same ``make signoff`` on the final
database and views.

=============================  ================================================================
Check                          Result on run R36
=============================  ================================================================
Current density, three         pass, 64.2% of the LEF limit at worst (Metal1 rail of VSS at
windows                        (1337, 1300) um, BIST window); 63.9% streaming
Grid report                    pass; drop 0.744% VSS at worst (bank 4 window; 0.637% VDD
                               streaming)
Power table                    pass: streaming 31.46 mW (goal 33.0); bank 4 43.80 mW (46.22)
Clock report, three corners    pass: 0.109, 0.107 and 0.098 ns against 0.150 ns; macros
                               0.952 (bank 2) to 1.294 ns (bank 5) ahead at slow
Timer comparison               pass
Scan shift                     pass, 8 of 8 chains, 6,857 flops
Scan capture                   pass, 6,857 registers, no mismatch, 493 s
Four-state reset               pass in func and test_mode
Memory BIST, final netlist     pass, clean and fault runs (fault caught in macro 6)
Stand-in                       bench 17 of 17, gatesim 24 of 24, power, IR, placement and
                               goals pass
Cell origin                    44,465 placed cells: 29,355 logic, 8,069 design repair, 2,958
                               tree, 1,257 hold, 1,002 SRAM pin buffers, 504 clock gates,
                               443 antenna, 18 clock balance, 2 port trim, 41 ECO, 794 ties,
                               22 scan
Views, floorplan               pass, pass
Read throughput                87.43 MB/s (sign-off's bench)
=============================  ================================================================

The RE# registers are clocked 1.574 ns (channel A) and 2.015 ns (channel
B) ahead of the core_clk port registers' mean at slow (run R35: 1.586
and 2.032 ns), 1.001 and 1.320 ns at typical, and 0.683 and 0.929 ns at
fast, as the clock report of the views gives them.

6 Bench
=======

The bench of commit 19022ae reads STATUS, BIST_RESULT and CONTROL in
full as its first access after rst_n in the bist and testmode runs
(verification document, section 4). Sign-off's bench check noted "the
runs took 49 s in all; over 40 s", against 46.6 s on run R35, and its
bist and testmode runs simulate 554 and 212 us (486 and 142 us before).
The power windows of the first BIST are unchanged (18,179.1 to
303,159.1 ns).

7 Stage times
=============

The stages ran at the default thread counts. The times are given below
in seconds.

==============================  ========
Stage                           Time, s
==============================  ========
Synthesis                       45
Floorplan and grid              8
Placement                       256
Tree                            258
Global route, with gate repair  975
Detailed route                  1,926
Finish                          49
Balance, three repair rounds    1,166 and the measurements
ECO, two rounds                 208 + 711 (repair + route) and the measurements
Sign-off (DRC 1,838)            about 1,840
Whole run                       10,110
==============================  ========

8 What was not run
==================

The kit's extra DRC rules were not run on this GDS. ``signoff run
--release`` was not run. The lock was compared in the main checkout,
where ``signoff lock`` passes, and reads not applicable in this run's
folder. ``make model`` was not run again, since no model file changed
since release 1.7. ``make mutant-proofs`` ran after the run in the main
checkout and proved the six survivors (3, 12, 18, 28, 94 and 111) and
the tag row case equivalent, with every control failing as it must.

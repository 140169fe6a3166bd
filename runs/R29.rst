.. ---------------------------------------------------------------------
.. R29.rst : closing run of the gated chip, release 1.3
.. ---------------------------------------------------------------------

==========================================
Run R29
==========================================

Run R29 is the closing run of the power recovery's second attempt:
``make signoff SIGNOFF_FLAGS=--record THREADS=11 BACKEND_THREADS=8
STANDIN_THREADS=4`` from an empty build folder in a checkout of commit
fef5823, with the project's own bars (the detailed route's setup bar at
+0.05 ns). The RTL is that of release 1.2 (commit 4888c37). Synthesis
inferred the 148 clock gates of run R28 over 1,376 registers, with its
33 change enables, and the tree keeps the builder's ``sg13g2_buf_16``
trunk and ``sg13g2_buf_8`` taps. The run carries the fixes of run R28's
misses and the capture check, whose causes and trials, including the
power trials that were not taken to this run, are recorded in "Run R29,
causes and trials". The run began at 11:38 and ``make signoff`` ended at
13:05 UTC (87 min).

1 Verdict
=========

.. code-block:: text

   Before detailed route: overflow 0, setup 0.151 ns, core_clk setup 0.151 ns (func) 0.151 ns (bist) against 0.050 ns, hold 0.076 ns
   Before detailed route: scan_en tree 9528 pins, worst slew 0.792 ns at u_core.g_queue[1].u_queue.g_entry[0].u_gate.u_cell/SCE, 0 pins over 1.00 ns, 0 over their limit
   CLOCK BALANCE PASSED in round 2: 8_balance_2 meets the clock report within the 0.120 ns margin
   ECO CLEAN: 9_eco_1 meets every figure after 1 repair round
   SIGNOFF OPEN sittellon_nb (not signed off): 24 passed; open: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record
   CLOCK REPORT PASS
   TIMER COMPARISON PASS
   CAPTURE CHECK PASS

Every sign-off check that passed on run R27 passes again, and only the
four 'tool:' rows stay open. They were tried again with the same faults
(the bench of the power, IR and gate-level checks stops on "Wire inputs
its own output" at the analog pad nets, and the routing check counts the
62 bond pads on TopMetal2), and their stand-ins pass. The lock check was
not applicable in the run's own checkout, which has no locked copy beside
it, and ``signoff run --only lock`` passed in the project's checkout after
the run. ``make signoff`` exited 2, for two reasons. The stand-in's core
power goal fails at 35.722 mW against 33.0 mW, and the power table at
commit fef5823 stopped on two ECO buffers that no part took
(``eco_1_gate_09343``, ``eco_1_stage_09344``). The table's classes were
mended at commit 5d40bbf, and ``make power-table`` then ran on the run's
build folder and fails on the streaming goal alone.

The project's checks of the final database passed: current density in
all three windows, the grid report, the clock report at three corners,
the timer comparison, scan shift through all eight chains (6,595 flops),
scan capture through the clock gates against the ungated netlist (6,595
registers), the four-state reset run in func and test_mode, the memory
BIST over SPI on the final netlist (clean and fault runs), the cell
origins, the views check and the floorplan check (utilization 57.6%).

==========================  ==============================================================
Check                       Result on run R29 (run R28)
==========================  ==============================================================
slack                       84 of 84; setup +0.101 ns (func and bist, slow) at
                            ``cgate_38/GATE``; hold +0.040 ns (shift and capture, fast);
                            func hold +0.062 ns at fast (R28: -0.094 and -0.039 ns)
electrical                  37 of 37, no pin over its slew limit (R28: 18 on scan_en)
clocks                      32 of 32; worst clock pin 94.8 ps at typical against 150 ps
                            (R28: 264 ps)
antenna                     no net over the ratio (R28: 3 nets)
bench                       14 of 14, 87.72 MB/s
Clock report (project)      0.123, 0.078 and 0.073 ns at slow, typical and fast (limit
                            0.150 ns); macros 1.083 to 1.333 ns ahead at slow
Stand-in goal (project)     core_power_mw 35.722, at most 33.0: fail
==========================  ==============================================================

2 Clock balance and ECO
=======================

The balance on the routed chip passed in two rounds, with no overshoot,
as given below (port register spread in ns, setup at slow and hold at
fast in func mode).

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold  result
   0      8_finish        0.256    0.174    0.137    1.036    1.399    0.131    0.027   -0.014  start
   1      8_balance_1     0.138    0.116    0.101    1.061    1.391    0.000   -0.039   -0.014  improved
   2      8_balance_2     0.091    0.078    0.073    1.083    1.333    0.000    0.031   -0.014  improved

The views of the final database, after the ECO, read 0.123 ns at slow in
the clock report, against the balance's own 0.091 ns on the balanced
database. The ECO moved no clock cell, and this gap of 32 ps between the
balance's measurement and the views' was not traced. The clock report
passes with 27 ps to spare at slow, 3 ps short of the 0.120 ns aim.

The ECO kept its first round, which cleared every figure:

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_balance      0.031          0   -0.019         4     0     0     45        4       0  start
   1      9_eco_1        0.101          0    0.040         0     0     0     45        0       0  clean

3 Power
=======

The stand-in power of each window at the typical corner is given below in
mW, from ``make power-table`` against run R28's table
(``runs/R29_power_table.txt``), with run R27's streaming window.

==========================  ==========  ==========  ==========  ==========  ==========
Core power, mW              R27 stream  R28 stream  R29 stream  R29 bist    R29 bank 4
==========================  ==========  ==========  ==========  ==========  ==========
Free registers              16.00       8.31        8.31        8.45        8.64
Gated registers             1.58        3.76        3.76        2.34        2.53
Clock tree                  22.28       19.47       19.88       19.19       19.20
  trunk                     9.64        7.93        7.86        7.86        7.86
  leaves                    6.00        3.20        3.16        3.16        3.16
  inferred gate subtrees    none        1.12        1.07        0.50        0.49
  balance and offset taps   4.45        4.84        5.32        5.33        5.33
  balance delays            0.41        0.36        0.47        0.47        0.47
  clock gates               0.52        0.89        0.89        0.84        0.83
Other logic                 4.05        3.61        3.61        1.87        1.92
Macros                      0.16        0.16        0.16        6.84        13.93
Core                        44.06       35.30       35.72       38.70       46.22
==========================  ==========  ==========  ==========  ==========  ==========

The streaming core power is 35.72 mW, 2.72 mW over the 33.0 mW target and
8.34 mW (18.9%) below release 1.2. The BIST pass of bank 4 draws 46.22 mW
against release 1.2's 56.14 mW, and the whole BIST window 38.70 mW against
48.44 mW. Against run R28 the balance's extra taps and delays cost
0.59 mW and the rest of the tree saved 0.18 mW. The registers and logic
draw as on run R28, because the gates are the same. What limits the
figure is given in the trials record, section 5: the enables from across
the chip need a gate whose clock is later than the builder makes it, and
the sized trunk (1.6 mW) needs the DQ capture registers' hold allowed for.

The static drop is 0.746% at most (VSS, bank 4 window) against 1.6%, and
the worst rail segment reads 52.4% of the LEF limit at 1.25 times
(``runs/R29_grid.rst``).

4 Cells
=======

The placed cells of the final database by origin are listed below
(``make cell-origin``), and ``runs/R29_origins.png`` draws them with their
legend. ``runs/R29.png`` is the layout picture.

====================  ======  =====  ==========
Origin                Cells   Share  Area um2
====================  ======  =====  ==========
logic                 27,601  66.2%  605,235
scan                  20      0.0%   499
clock gates           257     0.6%   7,927
inferred clock gates  148     0.4%   4,565
ties                  796     1.9%   5,777
design repair         7,628   18.3%  92,435
SRAM pin buffers      1,002   2.4%   12,748
tree                  2,891   6.9%   53,327
clock balance         76      0.2%   947
hold                  818     2.0%   13,358
antenna               442     1.1%   2,406
ECO                   10      0.0%   178
placed cells          41,689  100%   799,401
====================  ======  =====  ==========

The placed-cell count stays under the locked ceiling.

5 Stage times
=============

=================  ==========
Stage              Time
=================  ==========
Synthesis          26 s
Placement          132 s
Tree               172 s (three sessions)
Global route       273 s
Detailed route     1,121 s
Finishing          29 s
Clock balance      repair 201 s and 184 s
ECO                repair 53 s, route 353 s (one round)
GDS fills          178 s (metal), 118 s (refill), 8 s (front end)
Sign-off           about 25 min, with the stand-in beside it
=================  ==========

6 Release bars and the kit's extra DRC rules
============================================

``signoff run signoff/sittellon_nb.toml --release -j 6 --out
build/signoff/release`` ran on run R29's database after the run, in
1,358 s, and ended with the line below. The release bars admit no open
row, so the four tool items count as failures there, as they did for
release 1.2, and nothing else fails.

.. code-block:: text

   SIGNOFF FAIL sittellon_nb (not signed off): 25 passed; failed: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults

The kit's extra rules ran on run R29's final GDS with a copy of
``signoff/sittellon_nb.toml`` that sets ``extra_rules = true``, started as
soon as the GDS was written (``signoff run build/drc_extra/sittellon_nb.toml
--only drc -j 2``). They passed in 3,114 s, with the 994 markers where a
bond pad meets its I/O cell inside black boxes not counted, as on runs R25
and R28.

7 Not run or open
=================

- The streaming core power misses 33.0 mW. This is the second
  well-founded attempt (trials record, section 5), and the best figure of
  the two attempts is run R29's 35.72 mW on a closed chip, or 31.78 mW on
  the global-route estimate of trial t2, which was not routed.
- The four 'tool:' rows stay open, with their stand-ins passing.
- The 32 ps gap between the balance's last measurement and the views'
  clock report was not traced.
- No RTL was changed, so no equivalence per module and no new mutant run
  was needed beyond sign-off's own equiv, rtl and mutants checks, which
  passed.

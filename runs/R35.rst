.. ---------------------------------------------------------------------
.. R35.rst : closing run of release 1.7
.. ---------------------------------------------------------------------

==========================================
Run R35
==========================================

Run R35 is the closing run of release 1.7, whose RTL keeps the link reset
frame of every release however many come before the first is sent, and
takes every gap's timing register when the gap begins (design review R107
and R108). It is one ``make signoff SIGNOFF_FLAGS=--record THREADS=11
BACKEND_THREADS=8 STANDIN_THREADS=4`` from an empty build folder in a
fresh checkout, begun at 07:09 UTC at commit 1a36ba6 after three earlier
calls had been stopped (section 2), resumed at the detailed route's gate,
resumed after a port trim was added to the ECO stage, and completed by a
sign-off run of its own on the GDS of a denser metal fill. Every stage
ran at 8 threads. The design and flow files of the release are those of
commit f74c134, whose bench holds the T_CS zero case of the turnaround
run.

1 Verdict
=========

The last sign-off, on the GDS of the final fill, ended as given below.
The lines of the project's checks come from ``make signoff`` on the same
final database and views (section 5).

.. code-block:: text

   CLOCK BALANCE PASSED in round 2: 8_balance_2 meets the clock report within the 0.120 ns margin
   ECO CLEAN: 9_eco_2 meets every figure after 2 repair rounds
   Port trim route: 0 router markers, 0 antenna nets
   SIGNOFF OPEN sittellon_nb (not signed off): 24 passed; open: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record
   goal streaming core 31.43 mW, limit 33.00: PASS
   goal bist_bank4 core 43.79 mW, limit 46.22: PASS
   CLOCK REPORT PASS

Sign-off reads ``SIGNOFF OPEN`` with only the four 'tool:' rows open,
which stopped on the same faults as on runs R17 to R34 (signoff 1.6d).
Setup is +0.084 ns (func and bist at slow) and hold +0.030 ns (shift and
capture at fast), and DRC (1,685 s), LVS (1,152 s), antennas, electrical
(37 of 37), clocks (32 of 32, worst clock slew 127.6 ps) and the routing
checks but the tool row pass. The bench passed its 17 items with the
twelve runs, coverage reads 99.72% of lines and 98.18% of branches, and
the mutant check catches 26 of 30 and 18 of 20, with six survivors that
``make mutant-proofs`` proves equivalent. Every bar of the project is
met: the streaming core power is 31.43 mW against 33.0 mW and the clock
report passes at every corner. ``signoff lock`` passes in the main
checkout.

2 Stops and resumptions
=======================

A first call at commit adc9532 was stopped at placement when the RTL
mend was widened to T_WHR, T_ADL and T_WB (commit 33c566b). The second
call reached global route at -3.34 ns on 920 endpoints against run R34's
-1.70 ns on 459. The worst paths started at the 16-bit zero compare of
the completion queue's owed link reset count, which sat in front of the
append and so of the slot frees, and at the schedulers' poll timers,
whose reload took the bus cycle end from the phy's look-ahead and so from
cycle_ready's gap compare. Commit 24be8ad keeps registered zero and full
flags beside the count and registers the cycle end.

The third call closed placement at -0.94 ns on 808 endpoints (run R34:
-0.06 ns). Global placement had put channel B's ``action_die`` 1.1 mm
from its phy, and the worst path crossed the core three times, from
``action_die`` through the select of ``poll_cs_zero[action_die]`` into
cycle_ready and back to the poll registers. Its global route repair
stalled at -1.03 ns, and the call was stopped. Commit 1a36ba6 reads the
acting die's zero flag from a registered copy, so that cycle_ready no
longer depends on the die index. The fourth call, begun from an empty
build folder at that commit, closed placement with core_clk at +0.121 ns
and the tree at +0.049 ns.

The detailed route's gate stopped the fourth call:

.. code-block:: text

   Before detailed route: overflow 0, setup -0.004 ns, core_clk setup -0.004 ns (func) -0.004 ns (bist) against 0.050 ns, hold 0.070 ns

The route was resumed from the global route with
``DROUTE_SETUP_BAR=-0.01``, and the ECO closed the remaining endpoints.

The first sign-off failed the clocks check on two items, the hrx_clk port
registers at slow in func and bist:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/hrx_clk: 0.53757 ns (at most 0.5), u_core.u_host_tx.htx_valid$_DFF_PN0_/CLK at 2.239, mean 2.776; 1 of 19 port registers over

The clock balance corrects only core_clk. Commits 4457767 to 06259ea add
a port trim to the end of the ECO stage (backend document, section 7.5),
which put two ``sg13g2_buf_2`` ahead of the clock pin of ``htx_valid``'s
register and routed them with no marker. The trim was run by hand on the
ECO's final database, as the stage's last step runs it, the ECO stamp
was written again for the new stage file, and the run was resumed. That
sign-off passed the clocks check and failed DRC on one density window:

.. code-block:: text

   fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in sittellon_nb

Metal2 and its fill covered 24.637% of the window from (400, 400) to
(1200, 1200) um. Commit d72508f placed each fill square size also on
rasters shifted by half a pitch, ahead of the next size. The GDS was
built again from the same final database and sign-off ran again in full
on it (``signoff run signoff/sittellon_nb.toml -j 11 --record``). It
failed DRC on M3Fil.h in the same window, Metal3 at 24.58%, because the
shifted 2 um squares took room that the 1 um squares fill more densely.
Commit f74c134 places 3, 2 and 1 um squares on the chip's raster first
and the shifted rasters after them, which gives Metal2 25.19% and Metal3
25.16% there, the lowest of all 800 um windows at 200 um steps. The GDS
was built a third time and sign-off ran again in full on it. The stand-in
and the project's own checks of section 5 read the final database and
views, which the fill does not change, and were not run again.

3 Clock balance
===============

The balance gave the rounds below (port register spread in ns, setup at
slow and hold at fast in func mode, before the ECO).

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold clk_ant  result
   0      8_finish        0.207    0.130    0.080    0.954    1.303    0.057   -0.259    0.001       0  start
   1      8_balance_1     0.129    0.111    0.101    0.956    1.289    0.000   -0.294    0.001       0  kept, from round 0
   2      8_balance_2     0.092    0.073    0.070    0.985    1.289    0.000   -0.293    0.001       0  kept, from round 1

Round 1 made 33 corrections (14 buffers added, 10 resized, 10 rehung)
and round 2 made 11 (7 added, 1 resized, 2 rehung). The stage kept 21
balance buffers, against 38 on run R34. The repair sessions took 396 and
198 s.

4 ECO and port trim
===================

The ECO closed every figure in two rounds.

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_balance     -0.293          3   -0.272        21     0     0     45        0       0  start
   1      9_eco_1       -0.070          1    0.020         0     0     0     45        0       0  improved
   2      9_eco_2        0.084          0    0.030         0     0     0     45        0       0  clean
   ECO CLEAN: 9_eco_2 meets every figure after 2 repair rounds

The start's setup misses were ``u_chan_b.return_word[20]`` and ``[21]``
and ``cgate_46``'s enable, and the hold misses sat on the host FIFO
pointer synchronizers in the scan modes. Round 1 also split the tag flags
tree's root (fanout 16) behind ``eco_1_fanout_0`` and ``eco_1_fanout_1``,
as on run R34. Its rounds took 62 + 183 and 57 + 172 s (repair + route).
The port trim then added ``trim_0`` and ``trim_1`` ahead of
``htx_valid``'s register and routed three nets with no marker or antenna
net in 168 s.

5 Power and the project's checks
================================

The stand-in power at the typical corner is given below in mW
(``runs/R35_power_table.txt``, against run R34's streaming column).

==========================  ==========  ==========  ==========  ==========
Core power, mW              R34 stream  R35 stream  R35 bist    R35 bank 4
==========================  ==========  ==========  ==========  ==========
Free registers              5.18        5.23        5.07        5.19
Gated registers             4.00        4.06        4.27        4.62
Clock tree                  17.89       17.85       17.98       18.07
Other logic                 3.87        4.11        1.92        2.01
Macros                      0.16        0.16        6.85        13.90
Core                        31.11       31.43       36.09       43.79
==========================  ==========  ==========  ==========  ==========

The project's checks ran in ``make signoff`` on the final database and
views of the fourth call, after the port trim.

=============================  ================================================================
Check                          Result on run R35
=============================  ================================================================
Current density, three         pass, 64.3% of the LEF limit at worst (Metal1 rail of VSS at
windows                        (1337, 1300) um, BIST window); 64.0% streaming
Grid report                    pass; drop 0.745% VSS at worst (bank 4 window; 0.638% VDD
                               streaming)
Power table                    pass: streaming 31.43 mW (goal 33.0); bank 4 43.79 mW (46.22)
Clock report, three corners    pass: 0.093, 0.073 and 0.069 ns against 0.150 ns; macros
                               0.985 (bank 2) to 1.289 ns (bank 5) ahead at slow
Timer comparison               pass (ECO round 2 against sign-off, 20 worst endpoints)
Scan shift                     pass, 8 of 8 chains, 6,857 flops
Scan capture                   pass, 6,857 registers, no mismatch, 462 s
Four-state reset               pass in func and test_mode, 0 unknown
Memory BIST, final netlist     pass, clean and fault runs (11 macros, fault caught)
Stand-in                       bench 17 of 17, gatesim 24 of 24, power, IR, placement and
                               goals pass
Cell origin                    44,468 placed cells: 29,355 logic, 8,059 design repair, 2,958
                               tree, 1,254 hold, 1,002 SRAM pin buffers, 504 clock gates,
                               450 antenna, 21 clock balance, 2 port trim, 47 ECO, 794 ties,
                               22 scan
Views, floorplan               pass, pass
Read throughput                87.43 MB/s (sign-off's bench)
=============================  ================================================================

The RE# registers are clocked 1.586 ns (channel A) and 2.032 ns (channel
B) ahead of the core_clk port registers' mean at slow (run R34: 1.271
and 2.101 ns). The cell origin table above counts the trim buffers in a
class of their own, by commit f48df2b. ``make signoff`` ran the script
of commit d72508f, which counted them as logic.

6 Stage times
=============

Every stage ran at 8 threads. The times are given below in seconds.

==============================  ========
Stage                           Time, s
==============================  ========
Synthesis                       30
Floorplan and grid              5
Placement                       157
Tree                            185
Global route                    495
Detailed route                  1,223
Finish                          41
Balance, two repair rounds      594 and the measurements
ECO, two rounds                 474 and the measurements
Port trim                       168
Sign-off (DRC 1,685)            1,692, run three times
==============================  ========

7 Extra DRC and what was not run
================================

The kit's extra DRC rules ran in a run of their own (a copy of the
configuration with ``extra_rules = true`` and ``--only drc``, 2 jobs) on
the GDS of the second fill, commit d72508f, and ended in 3,856 s with one
failing item, the M3Fil.h window that the full run on that GDS also
found, and no marker of the extra rules outside the black boxes. They
were not run on the GDS of the final fill, which adds 3 um squares and
changes the order of the rasters, because the run would have ended after
this release was handed over.

``signoff run --release`` was not run on this database. The lock was
compared in the main checkout, where ``signoff lock`` passes, and reads
not applicable in this run's folder. ``make model`` was not run again, since no model
file changed since it passed on commit 5de5eff.

.. ---------------------------------------------------------------------
.. R30.rst : closing run of the registered early enables
.. ---------------------------------------------------------------------

==========================================
Run R30
==========================================

Run R30 is the closing run of the power recovery's third attempt:
``make signoff SIGNOFF_FLAGS=--record THREADS=11 BACKEND_THREADS=8
STANDIN_THREADS=4`` from an empty build folder, with the project's own
bars. Its RTL moves the schedulers' cycle, die and poll registers, the
channels' bank write and returned words and the completion queue's
look-ahead word behind 15 RTL clock gates with registered enables, and
its tree script builds the subtrees of 13 of them (``runs/R30_trials.rst``).
The run began at 17:46 UTC at commit 319797f and stopped at 18:14 in
the detailed route stage, as section 1 gives. The stage was fixed at
commit 95a44ed, which changes no other file of the flow, and the same
call resumed from the saved global route at 18:25 and ended at 19:52.
The verdict, the stand-in and the project's checks below are those of
that call on commit 95a44ed. Three of the project's own checks stopped on
names that the new netlist brought, and were fixed and run again on the
run's build folder at commits ab6aa08 to 22e6a99 (section 4).

1 Verdict
=========

.. code-block:: text

   Before detailed route: overflow 0, setup 0.152 ns, core_clk setup 0.152 ns (func) 0.152 ns (bist) against 0.050 ns, hold -0.016 ns
   CLOCK BALANCE ENDED: round 2 did not improve on 8_balance_1, which is kept
   ECO FAILED: round 1 did not improve on 8_balance, which is kept with hold -0.129 ns on 17 endpoints
   SIGNOFF FAIL sittellon_nb (not signed off): 22 passed; failed: slack, clocks; open: gatesim, routing, power, ir
   goals: core_power_mw=32.686 (at most 33.0): PASS

The streaming core power on the stand-in is 32.69 mW and meets the
33.0 mW target. Sign-off fails on two checks that passed on run R29. Hold
misses on 12 items (worst -0.129 ns in shift at slow, into the
configuration's timing registers, and -0.111 ns at ``hrx_ready``), and
26 register clock pins are over the 150 ps slew limit at typical (worst
384.5 ps at bank 2's ``ren_q``). Both come from the dropped ECO round
(section 3), and each item stands in ``signoff/pending`` with that
cause. The four 'tool:' rows were tried again with the same faults, and
their stand-ins pass. The lock check was not applicable in the run's own
checkout and passed in the project's checkout.

The detailed route stage first stopped on the global router:

.. code-block:: text

   Overflow nets rerouted: 20, overflow now 0
   [ERROR GRT-0183] Net net10338: heap underflow during 3D maze routing.

The global route had left one overflow box at bank 6's SRAM pins, and the
stage released its 20 nets and routed them again. The design repair that
follows buffered the net of a repair buffer into bank 6's
``A_BIST_ADDR[0]`` and placed a buffer over the macro, which legalisation
moved 302 um, and the incremental route then stopped. The stage now holds
the nets of the SRAM pins out of that repair and takes out again a
repair buffer that legalisation moved more than 100 um. Only names
without brackets are found by that hold (the others give warnings), which
sufficed here. A probe of the fixed stage on the saved global route passed
before the call resumed.

2 Clock balance
===============

The routed balance kept its first round, as given below (port register
spread in ns, setup at slow and hold at fast in func mode).

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold clk_ant  result
   0      8_finish        0.245    0.196    0.181    0.818    1.385    0.172    0.050   -0.111       0  start
   1      8_balance_1     0.129    0.130    0.127    0.909    1.368    0.000    0.032   -0.111       0  improved
   2      8_balance_2     0.147    0.151    0.160    0.903    1.364    0.011    0.033   -0.111       0  not improved

The clock report on the views reads 0.129, 0.130 and 0.127 ns at slow,
typical and fast against the 0.150 ns limit, with the macros 0.909 to
1.368 ns ahead at slow. It passes, and misses the 0.120 ns aim. No clock
net was over the antenna ratio in any round, so the gap of run R29 did
not recur (``runs/R29_clock_gap.rst``).

3 ECO
=====

The ECO's round 1 split the wires to the 32 register clock pins over
0.135 ns at typical with an ``sg13g2_buf_8`` each, and repaired hold. Its
timing was close to clean, but its detailed route left 49 markers, all
shorts on Metal4 between the trunk net ``clknet_6_25_0_core_clk_core``
and the VDD and VSS straps, so the round was not kept.

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_balance      0.032          0   -0.129        17     0     0     45        0       0  start
   1      9_eco_1        0.024          0   -0.019         1     0     0     45        0      49  not improved

The net drives ``u_chan_b.u_sched.timeout_pulse`` directly from a trunk
buffer 442 um away, and the split rerouted it. A trial of the round on a
copy of the build folder cleared the net's wires and routed it again with
Metal2 open to it, and the markers rose to 99. The cause was not found in
the time left, so the final database is the balanced one, without the
round's hold buffers and clock splits. The clock pins over the limit are
those of the gated clusters that a gate or one ``sg13g2_buf_4`` drives
over up to 200 um, and the tree stage did not judge clock pin slew on the
trials.

4 Power and the project's checks
================================

The stand-in power of each window at the typical corner is given below in
mW (``runs/R30_power_table.txt`` against run R29's table).

==========================  ==========  ==========  ==========  ==========  ==========
Core power, mW              R27 stream  R29 stream  R30 stream  R30 bist    R30 bank 4
==========================  ==========  ==========  ==========  ==========  ==========
Free registers              16.00       8.31        5.50        5.39        5.51
Gated registers             1.58        3.76        4.17        3.77        4.06
Clock tree                  22.28       19.88       18.85       18.50       18.55
Other logic                 4.05        3.61        4.01        1.95        2.04
Macros                      0.16        0.16        0.16        6.84        13.93
Core                        44.06       35.72       32.69       36.45       44.09
==========================  ==========  ==========  ==========  ==========  ==========

The free registers of the schedulers, engines and completion queue fell
from 3.88 to 1.08 mW. The tree's trunk and leaves drew 3.42 mW less and
its balance taps 2.35 mW more than on run R29, and the RTL gates and
their subtrees 0.46 mW more. The BIST pass of bank 4 draws 44.09 mW
against run R29's 46.22 mW, and the whole BIST window 36.45 mW.

The static drop is 0.736% at most (VSS, bank 4 window) against 1.6%, and
the worst judged class reads 41.8% of the LEF limit at 1.25 times
(follow-pins, Metal1). The project's checks of the final database passed:
current density in all three windows, the grid report, the clock report,
the timer comparison, the four-state reset run, the memory BIST over SPI
on the final netlist (clean and fault runs), the views check and the
floorplan check. Three stopped on names of the new netlist and pass after
their fixes, run on the same build folder:

- scan shift through all eight chains (6,612 flops): it took the spare
  port's read register (``u_spare.rdata``, named after the port's output)
  for a register that must not capture X (commit ab6aa08),
- the power table: the tree report did not class the gate subtree buffers
  (``gatebuf_N``), and copies of RTL gates (``u_cell_N``) belonged to no
  part (commits ab6aa08, 22e6a99),
- scan capture through the gates, 6,612 registers with no mismatch: it
  took a delay cell in the ungated reference for a state cell (commit
  d8bb43d).

5 Cells
=======

The placed cells of the final database by origin are listed below
(``make cell-origin``), and ``runs/R30_origins.png`` draws them with their
legend. ``runs/R30.png`` is the layout picture.

====================  ======  =====  ==========
Origin                Cells   Share  Area um2
====================  ======  =====  ==========
logic                 28,269  65.4%  610,683
scan                  26      0.1%   673
clock gates           327     0.8%   10,086
inferred clock gates  139     0.3%   4,287
ties                  797     1.8%   5,784
design repair         7,974   18.4%  94,630
SRAM pin buffers      1,002   2.3%   12,748
tree                  2,722   6.3%   48,622
clock balance         35      0.1%   372
hold                  1,520   3.5%   24,821
antenna               443     1.0%   2,411
placed cells          43,254  100%   815,119
====================  ======  =====  ==========

The placed-cell count stays under the locked ceiling.

6 Stage times
=============

=================  ==========
Stage              Time
=================  ==========
Synthesis          40 s
Placement          237 s
Tree               308 s (three sessions)
Global route       749 s
Detailed route     1,466 s (after the restart)
Finishing          42 s
Clock balance      repair 288 s and 249 s
ECO                repair 57 s, route 226 s (one round)
GDS fills          221 s (metal), 130 s (refill), 10 s (front end)
=================  ==========

7 Not run
=========

``signoff run --release`` and the kit's extra DRC rules were not run on
this database, because sign-off fails and no release is made from it.
The capture check's failing case, a gate's enable tied high, did not
fail on this netlist. It was tried with ``cgate_121`` and ``cgate_24``,
both closed at the capture edge by the check's own enable vector, and
with ``cgate_38``, and each compared 6,612 registers with no mismatch.
The cause was not traced, so the check's sensitivity to a gate is not
shown on run R30, and the miss is listed in the README.
The ECO was not tried again with its clock splits
placed clear of the straps.

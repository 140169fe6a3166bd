.. ---------------------------------------------------------------------
.. R22_tree.rst : clock tree trials of run R22, leaves and spread
.. ---------------------------------------------------------------------

==========================================
Run R22, clock trees
==========================================

Run R21 left three clock findings open. The clock-gate tree's leaf buffers
drove up to 0.34 pF once routed, the core_clk port registers spread
0.415 ns from their mean in the views against 0.148 ns at the tree stage,
and the bank 4 and 5 macro clocks led their port registers by 1.595 and
1.585 ns. No routed database of run R21 was at hand. The tree stage was
therefore run on a copy of the present placement (``4_place.odb`` of the
floorplan and placement scripts after run R21) with two threads, once with
the scripts of commit 7e6aaf8 and once with the changes below. Each
database was then given a plain global route with the route stage's layers
and reserves and ten congestion iterations, without repair, and the clock
arrivals were read at the slow corner on placement and on global-route
parasitics. The tree figures come from ``make tree-report``.

1 Leaves
========

The tree report of commit 7e6aaf8's tree gave the lines below.

.. code-block:: text

   core_clk tree: 3219 cells, 109508 um2, 225 clock gates, 6117 sinks
     leaves                593      26898     12.00  buf_16 593
     gate leaves           846      38375      2.11  buf_16 846
     dummy loads           881      10562      0.00  inv_1 508 buf_8 99 inv_2 91 inv_4 88 buf_16 78 inv_8 16 buf_4 1
     gate leaves           846     35.4    112.3          7  clkbuf_3_0__f_u_core.g_queue\[2\].u_queue.g_entry\[2\].entry_clk

Every builder buffer was a ``sg13g2_buf_16``. The gate leaves had no sink
clustering, and those of the die-queue entries drove five registers each
over about 650 um of wire, since an entry's 40 registers spread over
720 um. The leaves are now built as ``sg13g2_buf_4``, split where their
estimated load passes 50 fF and sized to their load, the buffers between a
clock gate and its leaves are sized the same way, and no dummy loads are
added (backend document, section 2.1). The split added 260 leaves, and 11
leaves over 50 fF had no fanout left at their parent.

2 Offsets and balance
=====================

The tree stage of commit 7e6aaf8 printed these macro taps, both early:

.. code-block:: text

   Tap g_bank_4       324 um from clknet_1_0_0_core_clk_core           estimate 1.916  target 2.024 ns
   Tap g_bank_5       164 um from clknet_1_0_0_core_clk_core_regs      estimate 1.831  target 1.996 ns

The first trial of the new leaves also left two channel B DQ capture
registers 0.155 ns early after five balance rounds. A tap that comes out
early by more than half a buffer delay is now lengthened by buffers in
series, and the balance runs up to eight rounds.

3 Spread after routing
======================

The global route reproduces run R21's growth without any later stage. On
the tree database of the leaf changes alone, the port registers spread
0.089 ns on placement parasitics and 0.498 ns on the global route, and the
bank 4 and 5 offsets went from 1.386 ns to 1.678 and 1.817 ns. The shift of
each port register against the mean followed its branch.

=====================================  =========  ==================
Clock path of the port register        Registers  Mean shift (ns)
=====================================  =========  ==================
branch of 300 to 600 um                577        +0.122
branch of 600 to 900 um                371        -0.011
branch of 900 to 1,300 um              74         -0.331
tap beside its point, no branch        535        -0.065
=====================================  =========  ==================

Placement estimates give every clock wire the platform's one clock RC,
2.49 ohm and 0.145 fF per um. The router puts the long branches on Metal4
and Metal5, whose resistance is about a quarter of that, and the shorter
ones on Metal2 and Metal3, whose capacitance is higher. The ECO's clock
wire buffers are not the cause, because only one register clock pin
(``u_core.u_chan_a.return_word[59]``, on a builder buffer placed 870 um
from its loads) passes the ECO's 135 ps probe at the typical corner on the
tree database, and the plain global route shows the growth already.

A balance on the tree stage's own global route was tried. Five rounds on
placement estimates were followed by five on a global route, each round's
taps routed incrementally, and the macro taps were placed on the same
route. It failed in three ways. ``repair_timing`` stopped on that route
with ``[ERROR EST-0104] inconsistent parasitics state``, so repair had to
stay on placement estimates, where hold at slow then read -0.587 ns. The
strobe and test taps on the root net moved every arrival by 0.18 ns once
routed, and the macro taps moved the mean by another 0.08 ns, so the stage's
own clock report failed at 0.250 ns with offsets down to 0.42 ns. A fresh
global route of that database gave 0.421 ns, against 0.468 ns without the
trial, because the incremental routes differ from a fresh one. The trial
was not kept.

4 Before and after
==================

The table compares the tree stage of commit 7e6aaf8 with the changes above,
both on the same placement, at the slow corner unless another is named.
Power is the timer's figure for the tree cells with every clock running,
not the streaming workload.

==========================================  ==================  ==================
Figure                                      Commit 7e6aaf8      Changed tree
==========================================  ==================  ==================
core_clk tree cells                         3,219               2,574
core_clk tree area                          109,508 um2         50,021 um2
Dummy loads                                 881                 none
Largest gate leaf load (estimate)           112.3 fF            99.4 fF
Largest core leaf load (estimate)           88.7 fF             61.3 fF
Tree power ahead of the clock gates         24.91 mW            16.43 mW
Tree power behind the clock gates           3.14 mW             1.72 mW
Port register spread, placement             0.124 ns            0.111 ns
Macro offsets, placement                    1.016 to 1.363 ns   1.070 to 1.319 ns
Port register spread, global route          0.540 ns            0.468 ns
Macro offsets, global route                 1.172 to 1.628 ns   0.967 to 1.668 ns
Setup after the tree (slow, fast)           -0.101, -0.091 ns   -0.096, -0.031 ns
Hold after the tree (slow, fast)            -0.153, 0.045 ns    -0.149, 0.035 ns
Hold in shift and capture (slow)            0.172, 0.171 ns     0.206, 0.206 ns
Hold buffers inserted (func)                426                 435
==========================================  ==================  ==================

5 Open
======

The leaves and the tree's size are mended, but the spread and the macro
offsets still grow once routed, so the clock report will still fail on a
routed chip. The fix belongs to the balance and the taps in the tree stage,
which would need parasitics that follow the router's layers, or clock nets
held to a fixed pair of layers whose RC the estimates then use. Neither was
tried. No global route with repair, detailed route, ECO or sign-off ran on
the changed tree, so its routed leaf loads, hold repair time and streaming
power are not measured. The register on the far builder buffer
(``return_word[59]``, 0.32 ns edge at typical on placement estimates) is
left as it is.

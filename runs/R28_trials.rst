.. ---------------------------------------------------------------------
.. R28_trials.rst : gating and trunk trials ahead of run R28
.. ---------------------------------------------------------------------

==========================================
Run R28, trials of the power recovery
==========================================

Three trials judged the clock gates and the trunk sizing at the tree stage
and at global route before the closing run R28. Each ran the flow from
synthesis in a build folder of its own, on a copy of the working tree, with
8 threads. Power at these stages was estimated with OpenSTA's power report
on the stage's database, with placement parasitics, the typical corner and
the activity that sign-off's power check simulates on the same netlist
(its extraction then stops, because the nets are not routed). The same
estimate on run R27's tree-stage database with run R27's final activity
gave 43.2 mW, against the 44.06 mW of run R27's final stand-in, so the
estimate reads about 0.9 mW low.

1 Trial 1: gates on the RTL's enables, trunk sized
==================================================

Synthesis inferred 160 gates over 1,523 registers (every set of two or
more with one enable, outside the kept-free units). The first tree run
allowed ``sg13g2_buf_4`` in the trunk: 114 of its 215 buffers took it, and
the port registers' mean insertion rose from 3.0 to 3.7 ns. The tap
balance then stopped:

.. code-block:: text

   Error: cts.tcl, 734 no clock arrival at u_core.g_bank[8].u_port.addr_q[4]$_DFF_P_/CLK

A late balance point had been hung on a tree net below itself, which
closed a loop. The tree script now leaves a point's own subtree out of its
sources, and the trunk keeps ``sg13g2_buf_8`` at least. With both, the
trunk came out as 45 ``sg13g2_buf_16`` and 170 ``sg13g2_buf_8`` and the
mean insertion as 3.13 ns. The tree report of the trial's clock sinks
showed that ``u_cfg.wp_n``, the register of the ``nand_wp_n`` port, had
been gated. It keeps a free clock since, and the tree stage stops when a
judged register is behind an inferred gate.

==========================================  ============  ============
Figure                                      Run R27       Trial 1
==========================================  ============  ============
Tree stage, func slow setup / hold (ns)     -0.081 /      -0.030 /
                                            +0.173        -0.091
Global route after repair, setup (ns)       -0.647        -0.029
Global-route overflow boxes                 11            13
Estimate at the tree stage (mW)             43.2          33.4
Estimate at global route (mW)               not made      33.7
==========================================  ============  ============

At the tree stage the tree's parts read as follows (mW, estimate):

=====================  ============  ============
Part                   Run R27       Trial 1
=====================  ============  ============
Trunk                  9.38          5.88
Leaves                 6.24          3.51
Balance taps           4.22 (241)    5.54 (276)
Inferred gate subtrees none          1.14
Inferred gates         none          0.42
=====================  ============  ============

The sized trunk moved the branches apart, and the tap balance needed 35
more taps, many of them long, which gave back 1.3 of the trunk's 3.5 mW.
The gates were open in 10.1% of the streaming cycles on average; 139 of
the 160 in fewer than 10%, and eight in every cycle. The early sign-off
run and the four-state reset run on the synthesized netlist passed.

2 Trial 2: bank and spare ports gated too
=========================================

With the bank and spare ports taken off the kept-free list, synthesis
gated only two more registers (1,525), because the ports' free registers
have no enable in the RTL. The ports went back on the list, since gates
there would only have moved balance points of the clock report's groups.

3 Trial 3: change enables on idle registers
===========================================

Trial 1 left 7.6 mW in free registers, among them registers that take a
new next value in every cycle and did not change in more than 0.1% of the
streaming cycles. Synthesis gives 37 of them (slot states and owners, die
queue counts, schedulers' timeout loads, completion queue counters and
error flags, the decoder's queue push, BIST state and flags, configuration
BIST results) the enable "next value differs from the present one". The tag
table's busy and valid bits were on the first list, but they have per-bit
enables, and synthesis stopped on them as it should. It then inferred 197
gates over 1,776 registers.

==========================================  ============  ============
Figure                                      Trial 1       Trial 3
==========================================  ============  ============
Registers with an enable, gated             1,809, 1,523  2,062, 1,776
Inferred gates                              160           197
Tree stage, func slow setup / hold (ns)     -0.030 /      -0.428 /
                                            -0.091        -0.192
Worst setup endpoint at the tree stage      (not kept)    cgate_104/GATE
Estimate at the tree stage (mW)             33.4          30.6
  registers                                 11.6          10.3
  clock tree                                18.5          17.1
  other logic and macros                    3.3           3.2
==========================================  ============  ============

The worst endpoint, ``cgate_104/GATE``, is the enable of channel B's
``cycle_ce`` register, on the sequencer's cycle_ready path. It is an enable
of the RTL, not a change enable, and the route stages' repair and the ECO
are left to mend it. The four-state reset run and the memory BIST over SPI
passed on trial 3's synthesized netlist. The closing run R28 builds this
configuration from an empty folder.

4 Not done
==========

Trials 1 and 3 stopped at global route and at the tree stage. The tap
buffers were not sized to their loads, and the registers fed from across
the chip (the channels' returned words, 1.3 mW) were not given change
enables, because their D paths cross the crossbar.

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

======================  ============  ============
Part                    Run R27       Trial 1
======================  ============  ============
Trunk                   9.38          5.88
Leaves                  6.24          3.51
Balance taps            4.22 (241)    5.54 (276)
Inferred gate subtrees  none          1.14
Inferred gates          none          0.42
======================  ============  ============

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

4 First and second calls of run R28
===================================

The first call of ``make signoff SIGNOFF_FLAGS=--record`` (commit 42c416f,
trial 3's configuration, from an empty build folder) stopped at the
detailed route's setup bar:

.. code-block:: text

   Before detailed route: overflow 0, setup -0.507 ns, core_clk setup -0.507 ns (func) -0.507 ns (bist) against 0.050 ns, hold 0.045 ns
   Error: detail_route.tcl, 146 global route is not ready for detailed routing

The worst path ran from ``u_spare.func_open_q`` across the chip to
``cgate_104/GATE``, the enable of channel B's ``cycle_ce``. The gate's clock
pin sits on the early branch that the builder gives a gate, 2.47 ns from
the source against 3.27 ns at the launching register, so the enable had
0.8 ns less than the register's own D. With placement parasitics on the
repaired global-route database, 13 gate enables had less than 0.5 ns. Their
registers (the schedulers' cycle, die state, busy action and poll timer
registers, the channels' bank write words, the completion queue's
look-ahead word and the slot owners) keep a free clock since commit
c356730, which leaves 1,376 registers under 148 gates. A variant that kept
the poll timers and the rest of the cycle registers gated passed the global
route at -0.063 ns, below the bar, on an ordinary free register.

The second call (commit c356730) passed the bar at +0.144 ns and was
estimated at 33.1 mW at global route. The balance on the routed chip then
stopped short of the clock report's limit:

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold  result
   0      8_finish        0.314    0.215    0.157    0.809    1.380    0.237    0.074   -0.015  start
   1      8_balance_1     0.239    0.169    0.136    0.975    1.396    0.108   -0.017   -0.090  improved
   2      8_balance_2     0.198    0.148    0.119    0.974    1.400    0.048    0.059   -0.015  improved
   3      8_balance_3     0.199    0.148    0.119    0.974    1.400    0.049    0.059   -0.015  not improved

The late groups were bank port word registers behind the RTL's gates,
each gate hung alone on the far repeater of a long tap from the sized
trunk, and the balance could neither bypass that repeater nor size the
gate. A trial round that sized those repeaters up to ``sg13g2_buf_16``
reached 0.172, 0.138 and 0.114 ns, and a second such round overshot to
0.287 ns at slow. The ECO then ended ``ECO FAILED`` with hold -0.015 ns on
one endpoint, 10 slew pins and one antenna net. The call was stopped after
the ECO. The stand-in power of its final database, without the other
checks, is given below against run R27.

=========================  ==============  ==============
Core power (mW, typical)   Run R27         Second call
=========================  ==============  ==============
Streaming window           44.06           33.68
  clock tree               22.28           17.84
  registers                17.58           12.06
  other logic              4.05            3.61
BIST pass of bank 4        56.14           44.17
=========================  ==============  ==============

33.68 mW is the lowest streaming figure of the power recovery, 0.68 mW
above the 33.0 mW target. The closing run (third call, commit 2123750)
keeps the builder's ``sg13g2_buf_16`` trunk, which gives up most of the
trunk's 3.5 mW, so that the routed balance behaves as on run R27.

5 Not done
==========

Trials 1 and 3 stopped at global route and at the tree stage. The tap
buffers were not sized to their loads, and the registers fed from across
the chip (the channels' returned words, 1.3 mW) were not given change
enables, because their D paths cross the crossbar.

.. ---------------------------------------------------------------------
.. R29_trials.rst : misses of run R28 traced, and the power trials
.. ---------------------------------------------------------------------

==========================================
Run R29, causes and trials
==========================================

Run R28 ended SIGNOFF FAIL with its ECO round dropped, its clock balance
2 ps over the clock report's limit and 35.30 mW of streaming core power
against the 33.0 mW target. Each miss was traced on run R28's own
databases, and each fix was tried on copies of them before the closing
run R29. The power changes were judged at the tree stage and at global
route in build folders of their own, with 4 threads.

1 ECO round
===========

Run R28's ECO round took the completion queue's ``ahead_word`` from
+0.312 ns to -1.023 ns at slow. The repair's ``repair_design`` counted the
antenna diodes as loads and found 20 fanout misses that sign-off does not
count (``net3602``: 8 gates and a diode). The new nets had no parasitics
(EST-0027), so each was split by an ``sg13g2_buf_1`` whose loads spread
over up to 930 um, and setup repair could not see them either.

.. code-block:: text

   8_balance, round-0 SPEF  own_host_read[3] -> ... ahead_word[31]/D   arrival  9.230   slack  0.312 (MET)
   9_eco_1,   round-1 SPEF  fanout9643/X (sg13g2_buf_1) fanout 8, 0.207 pF, slew 1.304, delay 1.038
                            ... ahead_word[31]/D                       arrival 10.678   slack -1.023 (VIOLATED)

The same repair held scan_en at 0 by case analysis, and the resizer leaves
a constant net alone, so the 18 slew misses on the scan_en tree stayed.
The repair session (``flow/eco.tcl``) now reads a placement estimate
under the SPEF, so new nets are timed with their wires, frees scan_en and
test_mode for the design repair, holds the nets that exceed the fanout
limit only by their diodes, and removes the new cells, and restores the
old masters, on any path that misses setup at slow and lost more than
0.01 ns to the repair. A buffer placed far off the ahead_word path on
purpose took setup to -2.189 ns, and the guard brought it back to
+0.152 ns. On a copy of run R28's balanced database the ECO then ended
clean in one round.

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_balance     -0.094          4   -0.039         4    18     0     45        3       0  start
   1      9_eco_1       -1.023         29    0.037         0    18     0     45        0       0  not improved   (run R28)
   1      9_eco_1        0.115          0    0.037         0     0     0     45        0       0  clean          (fixed repair)

2 scan_en tree
==============

The mission-mode SDCs hold scan_en at 0, so no repair after placement
touched its tree. The tree stage then moved ``cgate_121`` and ``cgate_91``
about 1.1 mm from the ``sg13g2_buf_1`` cells that fed them at placement.
The worst pin grew as given below.

==============================  ===========  ===========
Stage                           Wire (HPWL)  Worst slew
==============================  ===========  ===========
Placement                       75 um        0.33 ns
Tree stage                      1,218 um     1.79 ns
Global route, estimate          1,218 um     2.339 ns
Extracted (run R28)             1,218 um     2.714 ns
==============================  ===========  ===========

Every design repair of the global-route stage now frees scan_en
(``repair_design_with_scan_enable`` in ``flow/common.tcl``), and the stage
writes the tree's worst slew before and after repair. Before detailed
routing the tree is counted against the flow's 1.0 ns edge, 40% of the
library's 2.507 ns, since its extracted edges read 1.16 times their
estimate. A bar at the library's limit would not have caught run R28,
whose tree read no pin over 2.507 ns at global route. On run R28's
``6_groute.odb`` the stop fails as it should:

.. code-block:: text

   Before detailed route: scan_en tree 9511 pins, worst slew 2.349 ns at cgate_91/SCE, 119 pins over 1.00 ns, 0 over their limit
   Error: detail_route.tcl, 156 scan_en tree is not repaired for detailed routing

On the global route rebuilt from run R28's tree stage it passes at
0.792 ns, with setup and hold within 8 ps of run R28's.

3 Clock pin slew
================

The six clock pins at 264 ps hang on three level-6 trunk nets, not behind
a leaf. Each net's ``sg13g2_buf_16`` stood across the bank column from its
loads (``clkbuf_6_13_0`` at x 846 um, loads at x 1,760 to 1,910 um),
because the builder's branch point fell inside the column and was
legalised to its west edge. The tree stage now moves any builder buffer
whose loads all lie on the other side of the column to their middle, so
that only its input wire crosses. On the trials 16 to 31 buffers moved,
and no register clock pin read over 150 ps at typical on placement
estimates (worst about 80 ps), against 6 on run R28's tree stage.

4 Clock balance
===============

Run R28's second round overshot because a delay buffer of
``sg13g2_buf_4`` put behind an ``sg13g2_buf_16`` on a 1,035 um net moved
its group by +0.281 ns, where +0.057 ns had been predicted. The balance
(``flow/balance.tcl``, ``scripts/balance_rounds.py``) now scales each kind
of move by the gain that the rounds so far measured for it (about 0.9 for
delays, 0.7 for bypasses, 0.95 for resizes), takes a move only where both
ends of the group's measured spread leave it at least 20 ps better, gives
a delay buffer the master of the cell that it follows, and can size the
point cell, a tap's last repeater or the buffer behind a gate, or hang a
branch head one tree level up with a side shift of at most 40 ps on the
other sinks. It goes on past a pass until the spread is within 0.120 ns at
every corner, for at most four rounds. On copies of both routed databases
of run R28 it converged without overshoot, as given below (port register
spread at slow, ns).

=====================  =================================  =================================
Database               Run R28                            Now
=====================  =================================  =================================
Builder's trunk        0.286, 0.152, 0.201: 0.152 kept    0.286, 0.159, 0.141, 0.143:
                                                          0.141 kept (typ 0.119, fast 0.102)
Sized trunk            0.314, 0.239, 0.198, 0.199:        0.314, 0.177, 0.174, 0.138, 0.139:
                       0.198 kept                         0.138 kept (typ 0.091, fast 0.093)
=====================  =================================  =================================

Both pass the 0.150 ns limit, and neither reaches 0.120 ns. The groups
left are single late leaves under shared buffers, which only a rehang can
reach, and the 40 ps side limit holds it back. Without that limit a trial
reached 0.105 ns on the builder's trunk, but on the sized trunk one rehang
moved an untouched bank 8 group from +0.106 to +0.174 ns. The code changed
between these rounds, so neither sequence is one version's.

5 Power trials
==============

The second attempt at the 33.0 mW target (specification, section 7.5)
gave each inferred gate a clock near its registers and gated again the
registers that run R28 had left free. Power was estimated with OpenSTA on
each stage's database, with placement or global-route parasitics, the
typical corner and the activity that sign-off's power check simulates on
the trial's own netlist. The same estimate read 34.78 mW on run R28's
tree stage and 35.02 mW on its global route, against its final 35.30 mW.
The trials are listed below (setup and hold in ns at slow, func mode).

====  ==========================================  =========  =======  ===============  =========  ===============
Run   Change                                      Tree, mW   Spread   Global route     GR, mW     Worst enable
                                                                      setup / hold
====  ==========================================  =========  =======  ===============  =========  ===============
R28   run R28's databases                         34.78      0.156    +0.024 / +0.123  35.02      (free)
t1    freed registers gated again, gate copies    30.95      0.163    -0.806 / -0.217  31.13      cgate_104 -0.806
      per cluster of 8, column fix, trunk and
      taps sized
t1b   t1 with the builder's trunk                 32.15      0.158    -0.307 / -0.018  32.35      cgate_104 -0.307
t2    t1 with cycle_ce and ahead_word free,       31.47      0.099    +0.053 / -0.484  31.78      not listed
      taps only sized down (commit 470193a)
t2b   t2 with the builder's trunk                 not made   0.113    -0.229 / -0.836  33.40      not listed
t3    t2 with each gate's subtree collapsed       31.17      0.099    not run          not run    hold repair
      to one buffer                                                                               gave up
====  ==========================================  =========  =======  ===============  =========  ===============

The copies (``cgate_N_K``, 97 of them for 59 gates) brought the gate
clocks to 0.57 ns ahead of their registers' mean, from 0.8 ns. The
builder still hangs each copy on the root net's shallow tree, like a
macro, and builds two buffer levels below it, even for four registers.
That is not enough for the enables from across the chip: channel B's
``cycle_ce`` (``cgate_104``, launched at the spare port) missed by 0.8 ns
and the look-ahead word's by up to 0.04 ns under the detailed route's bar.
Collapsing each copy's subtree to one buffer (t3) saved 0.3 mW but made
the gated registers early, and hold repair gave up at -0.642 ns.

Trial t2 is the best configuration. Its global route met the setup bar
at +0.053 ns with an estimate of 31.78 mW, 0.28 mW above the plan's
31.5 mW, and the sized trunk gave 1.6 mW of the 3.2 mW saved against
run R28. Its hold at global route was -0.484 ns at slow, at the DQ
capture registers of both channels, whose clock came 0.24 ns later with
the sized trunk (mean insertion 3.33 against 3.09 ns), and -0.314 ns at
fast, at the decoder's ``frames_received[21]``, a gated register. Both are
beyond the detailed route's hold bar of -0.15 ns, and neither was traced
further in the time left. The closing run R29 therefore builds run R28's
gates and free registers with the builder's trunk and ``sg13g2_buf_8``
taps. The copies, the sized trunk and the sized taps stay in the tree
script behind ``CTS_GATE_COPIES``, ``CTS_TRUNK_SIZED`` and
``CTS_TAP_SIZED``, off by default, and the gated lists of trial t2 are
those of commit 470193a.

6 Capture through the gates
===========================

``make capture-check`` loads all eight chains of the final netlist in
test mode, gives one capture edge, unloads and compares every chain
register with the same register of a netlist synthesized without the
inferred gates (``make synth-ungated``), loaded with the same state. On
run R28's final netlist it compared 6,595 registers with no mismatch,
with 105 of the 148 inferred gates closed at the edge and all 968
registers behind them holding. With ``cgate_121``'s enable tied high
(``CAPTURE_TIE_GATE=cgate_121``) it fails:

.. code-block:: text

   compared 6595 registers, 11 mismatches, 0 unknown
   MISMATCH u_core.u_chan_a.word_next[24]$_DFFE_PP_ chain 5 unload 645: captured 1, ungated netlist 0, loaded 0, gate cgate_121
   CAPTURE CHECK FAIL

It also fails on a copy with one register renamed. One flop
(``_47325_``, a state bit of the command decoder) has no register name in
either netlist and is matched by the registers that drive its D input.

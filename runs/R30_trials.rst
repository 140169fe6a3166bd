.. ---------------------------------------------------------------------
.. R30_trials.rst : registered early enables, trials of the tree stage
.. ---------------------------------------------------------------------

==========================================
Run R30, trials before the closing run
==========================================

The third attempt at the 33.0 mW target (specification, section 7.5)
moves the free register groups whose enables come from across the chip
behind RTL clock gates with registered enables. The RTL of commit
840af49 was synthesized and placed once, with 4 threads, and every trial
below starts from that placement and runs the tree stage in its three
modes and the global route. Power is the estimator of
``runs/R29_trials.rst`` (OpenSTA at the typical corner on the stage's
parasitics, with the activity that sign-off's power check simulates on
the trial's own netlist). The same estimator reads 35.02 mW on run R28's
global route, whose final stand-in figure was 35.30 mW.

1 Synthesis
===========

Synthesis reports the registers behind each kind of gate as given below.
No inferred gate takes its clock from an RTL gate.

==========================  ========  ========
Registers                   Run R29   Run R30
==========================  ========  ========
With an RTL load enable     2,022     2,081
Kept free                   531       171
Behind RTL gates            n/a       568
Behind inferred gates       1,376     1,347
Inferred gates              148       139
RTL gates                   257       274
==========================  ========  ========

2 Trials
========

The trials are listed below. Setup and hold are at slow in func mode
after each stage's last repair, with fast hold beside them. Spread is the
port registers' largest distance from their mean at slow on the tree
stage's placement estimates (``scripts/clock_report.py``), and GATE is the
worst setup slack at any clock gate's enable at global route.

====  ===========================================  ======  ====================  ====================  =====  ======  ========
Run   Tree configuration                           Spread  Tree stage            Global route          GR,    GATE    Overflow
                                                           setup / hold / fast   setup / hold / fast    mW
====  ===========================================  ======  ====================  ====================  =====  ======  ========
int1  run R29's tree: the builder's subtrees       0.130   -0.519 / -0.269 /     -0.337 / -0.118 /     31.94  +0.151  0
      below every gate                                     -0.148                +0.055
int3  subtrees of the tree script for every gate   0.205   -0.290 / +0.239 /     +0.070 / +0.204 /     35.63  +0.228  0
      and copy (766), builder's trunk                      +0.060                +0.015
int2  int3 with the trunk and taps sized           n/a     -0.313 / +0.224 /     -0.007 / +0.214 /     n/a    n/a     4
                                                           +0.054                +0.013
int6  subtrees with the settings of trial s3       n/a     -0.844 / +0.061 /     -0.612 / +0.105 /     n/a    n/a     1
      (``runs/R30_subtree_trials.rst``)                    -0.078                +0.015
int4  subtrees for the 15 RTL gates with           0.111   -0.523 / +0.186 /     -0.067 / +0.191 /     32.11  +0.149  0
      registered enables only (73 with copies)             +0.055                -0.010
int5  int4 with the trunk and taps sized           0.112   -0.529 / +0.151 /     -0.276 / +0.107 /     n/a    n/a     0
                                                           +0.067                +0.007
int7  int4 without the schedulers' cycle gate      0.145   -0.511 / +0.129 /     +0.152 / +0.137 /     31.87  +0.152  1
      (68 gates and copies)                                +0.050                -0.016
int8  die and poll gates only (21)                 0.065   -0.574 / +0.161 /     +0.015 / +0.133 /     n/a    n/a     2
                                                           -0.006                -0.014
====  ===========================================  ======  ====================  ====================  =====  ======  ========

Trial int1's hold at slow is the two-corner reading of the DQ capture
registers (``runs/R30_subtree_trials.rst``, section 1), which the later
trials leave out of their repair sessions.

The registered enables alone (int1) brought the estimate to 31.94 mW, but
the builder hangs its two buffer levels below the new RTL gates as below
any other gate, and the schedulers' die state launched 0.4 ns after the
registers that it feeds:

.. code-block:: text

   3.150 ^ u_core.u_chan_b.u_sched.die_state[2]$_DFFE_PN0P_/CLK
  10.259 v u_core.u_chan_b.u_sched.cyc_byte[7]$_DFFE_PN0P_/D    data arrival
  10.253 ^ u_core.u_chan_b.u_sched.cyc_byte[7]$_DFFE_PN0P_/CLK  (7.500 + 2.745 + CRPR)
          -0.337   slack (VIOLATED)

Building every gate's subtree in the tree script (int3) met setup, but
its 766 gates and copies and 599 buffers behind them drew 3.6 mW more in
the clock tree. Limited to the 15 RTL gates with registered enables
(int4), the tree cost 0.17 mW, and the worst path then ran from the
schedulers' cycle registers into the die state, because the cycle gate's
own subtree clocked ``cyc_ce[0]`` at 3.949 ns against 2.676 ns at
``die_state[0]`` (-0.067 ns). The cycle registers load in a third of the
cycles and drive the channels' pad logic, so the cycle gate stays with
the builder in trial int7, which met the detailed route's setup bar at
+0.152 ns with hold within its bar at both corners. Its one overflow box
(bank 6's SRAM pins, 28 tracks used of 27) is the kind that the detailed
route stage releases and routes again before it judges the bars. The
sized trunk and taps (int2, int5) cost 0.1 to 0.3 ns of setup on both
kinds of subtree and were not taken.

Trial int7 is the configuration of the closing run R30. Its estimate of
31.87 mW misses the plan's bar of 31.5 mW by 0.37 mW, and the run was
started on it because every timing bar was met and no trial with the
sized trunk met the setup bar.

3 Not run
=========

The tree-stage power estimates, the spread of trials int2, int6 and int8,
and the GATE slack and power of the trials that missed the setup bar were
not measured. Each configuration was run once, on one placement made with
4 threads, while the closing run places with 8.

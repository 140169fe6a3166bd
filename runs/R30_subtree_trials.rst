.. ---------------------------------------------------------------------
.. R30_subtree_trials.rst : gate subtrees, sized trunk and hold causes
.. ---------------------------------------------------------------------

==========================================
Gate subtrees and the sized trunk, trials
==========================================

The third attempt at the 33.0 mW target (specification, section 7.5)
builds every core_clk clock gate's subtree in the tree script and brings
back the sized trunk and the taps sized to their loads. Each trial starts
from trial t2's placed database (netlist of commit 470193a, 194 inferred
and 257 RTL gates) and runs the tree stage in its three modes and the
global route with 1 to 4 threads. Power is the estimator of
``runs/R29_trials.rst``, typical corner, on the stage's own parasitics.

1 Hold at the DQ capture registers
==================================

Trial t2 read -0.484 ns of hold at slow at global route on the DQ capture
registers of both channels. The path has no cell between pad and register,
and the input delay is the read loop's early bound:

.. code-block:: text

   -1.000    6.500 ^ input external delay
    0.133    6.633 ^ pad_chb_dq_4/p2c (sg13g2_IOPadInOut16mA)
             6.637   data arrival time
             7.340 ^ u_core.u_chan_b.u_phy.dq_capture[4]$_DFF_N_/CLK
   -0.269    7.121   library hold time
            -0.484   slack (VIOLATED)

The constraints split the read loop by corner, and a session that holds
both corners takes the fast corner's hold split (RE# no earlier than
1.5 ns, input -min -1.0 ns) at the slow corner as well, where its own
split is 2.5 ns (input -min 0.0 ns). Sign-off times each corner with its
own split. On the same database the slow split reads +0.516 ns and the
fast corner +1.322 ns, so no DQ capture register misses hold at any
corner. The later insertion of the sized trunk (capture clock 7.340 ns
against 6.890 ns on run R29) took 0.45 ns of that margin, and the flow's
hold repair chased the false miss until setup stopped it. The tree and
route stages now take the DQ pins' hold out of their two-corner sessions,
like the host outputs before them, and the trials below give slow hold
both ways. The balance and the ECO time one corner a session and keep it.

2 Hold at frames_received[21]
=============================

The -0.314 ns at fast on ``u_core.u_decode.frames_received[21]`` was its
clock, 1.15 ns later than the launching ``read_take_tag[4]``. The register
sat in gate copy ``cgate_81_1``'s cluster, which the copies had cut by
count alone, so the builder's first level below the copy drove 0.53 pF to
a split leaf far off:

.. code-block:: text

   1.488 ^ cgate_81_1/CLK (sg13g2_slgcp_1)
   1.695 ^ clkbuf_0_cgate_81_1_clk/X (sg13g2_buf_4)     fanout 5, 0.530 pF
   2.206 ^ clkbuf_split_26/A                             wire 0.511 ns
   2.448 ^ u_core.u_decode.frames_received[21]$_DFFE_PN0P_/CLK

Gate clusters are now cut by span (200 um) as well as count, and no
buffer behind a gate drives a register outside its own cluster. On trial
s1's global route the register is not among the five worst core_clk hold
endpoints at fast (the fifth reads +0.080 ns).

3 Where trial t3 hung its gates
===============================

The builder puts the gates on a tree of their own, apart from the
registers (``Clock net "core_clk_core" for macros has 517 sinks``), and
hangs each gate early by the delay of the two levels that it builds
below it. Trial t3 removed those levels after the tree, so each gate kept
the early place meant for the deeper subtree and its registers came two
buffer delays early, which hold repair could not make up (-0.642 ns).
The tree script now builds the subtree before the tree and frees each
gate's output while the builder runs, so the builder hangs the gate as a
leaf sink with no subtree below it. The gate then leads its registers by
0.334 ns on average (0.149 to 0.778 ns), against 0.57 ns on trial t2.

4 Trials
========

The trials are listed below. Spread is the port registers' skew from
their mean at slow as the clock report computes it, setup and hold are at
slow in func mode (hold also with the slow corner's own split, and at
fast), and GATE is the worst setup slack at a clock gate's enable.

====  ==========================================  =====  =====  ======  ==========================  ======  ======  ========
Run   Change                                      Stage  mW     Spread  Setup / hold / slow split   Fast    GATE    Overflow
                                                                                                    hold
====  ==========================================  =====  =====  ======  ==========================  ======  ======  ========
t2    builder's subtrees, copies by count         tree   31.47  0.099   -0.114 / -0.234 / n/a       +0.028  n/a
      (``runs/R29_trials.rst``)                   GR     31.78  0.312   +0.053 / -0.484 / -0.190    -0.314  +0.153  0
s1    subtrees by the tree script, clusters       tree   33.48  0.105   +0.002 / -0.234 / +0.213    +0.045  +0.052
      within 200 um, gates moved up to the        GR     33.73  0.152   +0.060 / -0.304 / +0.131    +0.028  +0.140  0
      leaf inputs, gates on their own tree
s2    s1 without the move, gates in the           tree   32.39  0.071   +0.025 / +0.184 / +0.184    +0.033  +0.082
      registers' leaves                           GR     32.65  0.179   -0.947 / +0.216 / +0.216    +0.035  -0.216  4
s3    s2 with clusters within 400 um              tree   31.61  0.092   +0.005 / +0.211             +0.034  n/a
                                                  GR     31.92  0.215   +0.047 / +0.071 / +0.071    +0.001  +0.159  0
s4    s2 with one gate for all its clusters       tree   29.79  0.102   -0.131 / +0.099             +0.034  n/a
                                                  GR     29.97  0.271   -0.030 / -0.034 / -0.034    +0.022  +0.134  0
s5    s4 with the gates on their own tree         tree   n/a    n/a     -0.131 / +0.084             +0.045  n/a
                                                  GR     31.96  0.160   -0.309 / -0.032 / -0.032    +0.006  -0.309  0
====  ==========================================  =====  =====  ======  ==========================  ======  ======  ========

Trial t2's tree-stage hold and trial s1's two-corner hold at slow are the
DQ reading of section 1. Trials s2 to s5 already take it out of the
repair sessions, so their two hold figures at slow agree. The spread at
global route is before the routed balance, which brought trial t2's kind
of tree from 0.314 ns to 0.138 ns on run R28's databases.

Moving the gates up to the leaf inputs (s1) loaded those nets with long
wires, and 32 of their drivers stayed sg13g2_buf_16 (1.41 mW at the tree
stage). Clustering the gates into the registers' leaves (s2) saved
1.1 mW, but with clusters cut at 200 um its global route ended with 4
overflow boxes and -0.947 ns after the last design repair. Clusters of
400 um (s3) cut the gates and copies from 752 to 512 and ended clean. One
gate for all its clusters, however far apart (s4, s5), gave the lowest
tree-stage figure, but a gate's wire to its buffers then reached up to
2.2 ns of lead, and setup missed the bar.

Trial s4 estimated 29.97 mW at global route, 1.53 mW under the plan's
bar, with hold within the bar and no overflow, but setup read -0.030 ns
(``u_core.u_chan_b.u_sched.cpl[0]``), 80 ps under the detailed route's
bar. Putting its gates on their own tree (s5) cost 2 mW and the worst
enable (``cgate_40/GATE``, -0.309 ns). Trial s3 is the configuration
closest to every bar on this netlist. It misses the plan's 31.5 mW by
0.42 mW and the setup bar by 3 ps, so none of these trials reached the
detailed route. The closing run R30 builds the netlist with the RTL's
registered enables instead, and its tree configuration was chosen on
that netlist (``runs/R30_trials.rst``). Its hold is within the bar at both corners and its
worst enable keeps +0.159 ns. What limits the figure is the gates' own
clock pins (512 sg13g2_slgcp_1 at about 2.4 uW each) and the balance taps
(5.8 to 6.1 mW, against 5.3 mW on trial t2), which the port balance adds
for gated bank port registers.

5 Not run
=========

No trial was detail-routed, extracted, balanced or signed off, and the
scan capture check was not run on the trials' netlists. The shift and
capture modes were repaired at the tree stage but not judged at global
route. Trial s5's tree-stage power and the tree-stage GATE slack of
trials s3 to s5 were not estimated. Each configuration was run once, so
the differences of a few tenths of a milliwatt between trials are within
what placement noise gave on run R29's trials.

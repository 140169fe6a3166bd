.. ---------------------------------------------------------------------
.. R31_trials.rst : clock pin slew at the tree stage, trials
.. ---------------------------------------------------------------------

==========================================
Run R31, trials before the closing run
==========================================

Run R30 failed the clock pin slew limit (26 register clock pins over
150 ps at typical, worst 384.5 ps at bank 2's ``ren_q``), because its
ECO round, which split the wires to those pins, was dropped. These
trials move the slew repair into the tree stage, so that the ECO needs
no clock splits. The RTL is run R30's. Synthesis and placement were run
once at commit 571fc7b with 8 threads, and the tree stage and global
route of each trial ran from that placement with 4 threads. Trial c0 is
that commit's own flow, a rebuild of run R30's configuration, and gave
exactly run R30's figures at both stages (tree stage -0.511 / +0.129 /
+0.050 ns, global route +0.152 / +0.137 / -0.016 ns, one overflow box).

1 Clock pin report
==================

``flow/clock_pins.tcl`` times a stage's database at the typical corner
alone, with the flow's wire values at nominal capacitance and the stage's
own parasitics. It lists every register, clock gate and macro clock pin
with its edge, its driver and the driver's distance, and counts the pins
over the ECO's 0.135 ns probe and over sign-off's 0.150 ns limit. The
tree and global route stages now write it as
``reports/5_cts_clock_pins.tsv`` and ``reports/6_groute_clock_pins.tsv``.
It stops with an error on an unknown parasitics kind or a missing
database (both tried). On trial c0 its global route reading was:

.. code-block:: text

   Clock pins on 6_groute: 6652, worst 0.3977 ns at u_core.g_bank[2].u_port.ren_q$_DFF_PN0_/CLK,
   44 over 0.135 ns, 28 over 0.150 ns, 47 drivers over 150 um

This matches run R30's routed figures (32 pins over 0.135 ns, 26 over
0.150 ns, worst 384.5 ps at the same pin). Three causes were found in
the list.

===========================================  ==============================================  ========================
Cause                                        Pins on trial c0, global route                  Fix
===========================================  ==============================================  ========================
The gate subtrees' direct-drive check read   11 RTL gate copies (``u_gate_return``,          wire counted from the
the load of a gated net before the tree,     ``u_gate_word``) driving 27 to 51 fF, 0.17 to   pins' spanning length,
when clock nets get no wire estimate         0.21 ns at their registers                      bar 10 fF
The builder hangs a lone sink straight on    ``ren_q`` 958 um from ``clkbuf_6_18_0``         a buffer beside each
an H-tree buffer                             (0.398 ns), ``timeout_pulse`` 440 um from       clock pin over the limit
                                             ``clkbuf_6_25_0`` (0.291 ns), two more over     from its driver
                                             0.26 ns, 47 pins over 150 um
``hrx_ready`` drives its pad straight from   output hold -0.10 ns at fast on the tree        the host outputs'
its register                                 stage, -0.111 ns on run R30                     delay cell
===========================================  ==============================================  ========================

The third is a hold item of run R30 and not a slew one, and was put in
the same trials because its fix is in the same stage. ``hrx_ready`` had
3.26 ns of setup in hand at slow on the tree stage's estimate.

2 Trials
========

The trials are listed below. Spread is the port registers' largest
distance from their mean at slow on the tree stage's placement
estimates (``scripts/clock_report.py``). Setup and hold are at slow in
func mode after each stage's last repair, with fast hold beside them.
GATE is the worst setup slack at any clock gate's enable at global
route, and power is ``make power-estimate`` on the global route.
Clock pins are the report above at global route.

====  ==========================  ======  ====================  ====================  ======  ======  =====================================  ========  ========
Run   Tree configuration          Spread  Tree stage            Global route          GATE    GR, mW  Worst clock pin, typical               Over      Overflow
                                          setup / hold / fast   setup / hold / fast                                                          0.135 ns
====  ==========================  ======  ====================  ====================  ======  ======  =====================================  ========  ========
c0    run R30's tree              0.145   -0.511 / +0.129 /     +0.152 / +0.137 /     +0.152  31.83   0.398 ns, bank 2 ``ren_q``             44        1
                                          +0.050                -0.016
c1    wire-aware direct drive,    0.154   -0.611 / +0.139 /     -0.072 / +0.120 /     +0.157  31.07   0.074 ns, ``u_mbist.bist_wen[10]``     0         0
      far pins over 100 um                +0.070                -0.002
      (231 pins, 181 buffers)
c2    as c1, far pins over        0.161   -0.631 / +0.118 /     +0.098 / +0.125 /     +0.164  31.65   0.079 ns, ``u_tags.slot_valid[2]``     0         0
      150 um (57 pins, 49                 +0.071                +0.022
      buffers), ``hrx_ready``
      delay cell
====  ==========================  ======  ====================  ====================  ======  ======  =====================================  ========  ========

Trial c1's setup miss at global route ran from bank 8's ``rvalid``
through the completion queue's look-ahead into ``u_cpl.ahead_word[12]``
(-0.072 ns), a path that kept +0.18 ns on trial c0. It was not traced
further, because trial c2 met the bar with fewer buffers. Trial c2 met
every bar before the detailed route: setup +0.098 ns in func and
+0.098 ns in bist against +0.05 ns, hold within its bar at both
corners, no overflow, and 31.65 mW against the 32.0 mW bar. Two pins of
trial c2 stay over 150 um from their driver at global route, both well
within the slew limit:

.. code-block:: text

   far  u_core.u_decode.payload_count[5]$_DFFE_PN0P_/CLK  0.0585  clkbuf_1_1_0__23417_  sg13g2_buf_8  188.3
   far  u_core.u_decode.hw_addr[7]$_DFFE_PP_/CLK          0.0444  clkbuf_split_153      sg13g2_buf_8  180.7

The spread of trial c2 at the tree stage (0.161 ns at slow, one
register of bank 1's write port early) is over the 0.150 ns limit on
placement estimates. The routed clock balance measures and corrects the
spread after detailed routing (run R30: 0.245 ns before it, 0.129 ns
after), so it was taken as it stands. Trial c2 is the configuration of
the closing run R31.

3 Power estimate
================

``make power-estimate`` copies a trial database into a stand-in without
the analog pad nets, runs sign-off's streaming workload on that
netlist for its activity, and times the database at typical with the
stage's parasitics and the platform's wire values. On trial c0 it reads
31.83 mW, against 31.87 mW from the estimator of run R30's trials on the
same configuration, whose final stand-in figure was 32.69 mW. With the
flow's Metal5 value it reads 33.72 mW on the same database, so the
estimate is a comparison between trials and not a forecast.

4 Not run
=========

Trial c1's setup path was not traced. The tree-stage power estimate of
each trial, and hold in the scan modes at global route, were not
measured. Each configuration was run once, with 4 threads for the tree
and global route, which the closing run uses too.

5 Spread at global route
========================

The tree stage balances the core_clk port registers (the 1,557
``port`` and ``register`` rows of ``reports/clock_sinks.tsv``) on
placement estimates, and run R31's finished database read 0.364 ns at
slow against 0.161 ns on the tree stage. Each stage of run R31's build
folder was read with the balance's own ``sink_arrival`` procedure and
the same sink list, at slow unless stated. The tree stage figure is
``reports/5_cts_clock_slow.tsv``, which rests on
``estimate_parasitics -placement``: Steiner trees of every net, with the
clock nets on the mean RC of Metal4 and Metal5 (the flow's Metal5
capacitance) scaled by 1.12. Timed again in a session of its own it
matched within 3 ps. Global route is ``6_groute.odb`` with its saved guides
and ``estimate_parasitics -global_routing`` on the route stage's layers
and scaling, one corner a session (``make groute-clock-report``). It
read the stage's own slacks (setup +0.098 ns, hold +0.125 ns at slow),
and it stops with an error on a database without guides (tried on
``4_place.odb``).
The finished chip is the balance's round 0 file, on the kit's
extraction.

The port register arrivals at each stage are given below.

================  ======================  =======  =========  =========
Stage             Parasitics              Corner   Mean, ns   Spread, ns
================  ======================  =======  =========  =========
Tree stage        placement estimate      slow     3.193      0.161
Global route      global-route estimate   slow     3.545      0.280
Global route      global-route estimate   typical  2.317      0.255
Global route      global-route estimate   fast     1.603      0.235
``8_finish``      extracted (round 0)     slow     3.425      0.364
``8_finish``      extracted (round 0)     typical  2.244      0.293
``8_finish``      extracted (round 0)     fast     1.556      0.238
================  ======================  =======  =========  =========

At global route the latest register is already bank 5's ``ren_q``
(+0.280 ns), the register that fails the clock report at typical and
fast after the balance. On the finished chip it is bank 9's
``bist_ren_q`` (+0.364 ns).

5.1 Movers
----------

Each register's path was traced from its clock pin to the pad through
the database, and the stage delay of every driver on it (cell and wire
to the next pin on the path) was timed on all three stages. The route
stage and the finish added no cell to any port register's clock path, so
every stage of the finished path has a tree stage counterpart. The wire
of each net was read from its ``dbWire`` on ``8_finish.odb`` and set
against the net's Steiner length on the same placement. The ten balance
groups (``balance_point``) whose deviation from the mean moved most
between the tree stage and ``8_finish`` are listed below, deviations in
ns at slow. Half is the level-1 branch of the tree above the group
(section 5.2), and a ratio is a net's routed length over its Steiner
length.

====================  ====================  ====  ======  ======  ======  ======  ====================================================
Leaf driver           Registers             Half  Tree    GR      Finish  Move    Cause read from the databases
====================  ====================  ====  ======  ======  ======  ======  ====================================================
``clkbuf_leaf_155``   bank 9                1_0   -0.022  +0.215  +0.364  +0.387  Tap repeater ``clkrep_balance_6_5`` routed 1,353 um
                      ``bist_ren_q``                                              against 894 um Steiner (1.51, +0.168 ns on that
                                                                                  stage), above it ``clknet_6_25_0`` at 1,439 against
                                                                                  1,028 um (1.40, +0.070 ns)
``clkbuf_leaf_85``    bank 6 ``ren_q``,     1_0   +0.049  +0.187  +0.331  +0.282  ``clknet_6_25_0`` at 1.40 (+0.070 ns, and +0.068 ns
                      ``bist_ren_q``                                              at ``clkbuf_leaf_71`` from its slower edge), tap
                                                                                  repeater at 1.18
``clkbuf_6_13_0``     bank 5 ``ren_q``      1_1   +0.024  +0.280  +0.301  +0.277  Tap repeater ``clkrep_balance_2_94`` at 1,168
                                                                                  against 819 um (1.43, +0.098 ns), hung on
                                                                                  ``clknet_6_46_0`` (1.54) below ``clknet_4_11_1``
                                                                                  (1.20)
``clkbuf_leaf_177``   banks 8 and 9         1_1   -0.020  -0.093  -0.231  -0.211  Level-1 link of half 1_1 (-0.074 ns against the
                      ``addr_q``                                                  mean), straight tap repeater ``clkrep_balance_5_10``
                                                                                  (665 um, 1.00) 0.047 ns faster than estimated
``clkbuf_leaf_330``   bank 2 ``addr_q[4]``  1_1   -0.022  -0.094  -0.224  -0.202  Half 1_1 link, straight repeater
                                                                                  ``clkrep_balance_2_57`` (853 um, -0.044 ns)
``clkbuf_leaf_288``   channel B             1_1   +0.020  -0.055  -0.172  -0.191  Half 1_1 link, straight repeater
                      ``dq_out[5,7]``                                             ``clkrep_balance_2_30`` (786 um, -0.038 ns)
``clkbuf_leaf_278``   bank 2                1_1   +0.003  -0.072  -0.185  -0.187  Half 1_1 link, straight repeater
                      ``addr_q[1,6]``                                             ``clkrep_balance_4_5`` (653 um, -0.035 ns)
``clkbuf_leaf_291``   bank 4 ``addr_q``, 4  1_1   +0.036  -0.013  -0.149  -0.185  Half 1_1 link, straight repeater
                      registers                                                   ``clkrep_balance_2_77`` (883 um, -0.037 ns)
``clkbuf_far_20``     spare RAM             1_0   +0.026  +0.104  +0.209  +0.182  Tap repeater ``clkrep_balance_2_146`` at 1,257
                      ``addr_q[4]``                                               against 932 um (1.35, +0.086 ns), half 1_0 link. The
                                                                                  far-pin buffer's own stage moved +0.005 ns
``clkbuf_6_56_0``     bank 9 ``addr_q[6]``  1_1   -0.048  -0.117  -0.225  -0.177  Half 1_1 link, straight repeater
                                                                                  ``clkrep_balance_3_28`` (614 um, -0.029 ns)
====================  ====================  ====  ======  ======  ======  ======  ====================================================

Every path of the ten runs 50 to 65% of its wire on Metal5 and 32 to 43%
on Metal4, with 1 to 8% on Metal2 and Metal3 at the pins and on the
leaf nets. No clock net of ``8_finish.odb`` carries an antenna diode.
The one repair buffer on any port register path is ``wire7008`` on the
pad net, which every register shares.

5.2 Causes
----------

The H-tree's two level-1 links start in the corridor between banks 4
and 5. ``clkbuf_1_0_0`` drives ``clkbuf_1_0_1`` in the corridor between
banks 2 and 3 (x = 1,208 um), and ``clkbuf_1_1_0`` drives
``clkbuf_1_1_1`` in the corridor between banks 6 and 7 (x = 1,450 um).
No layer crosses the bank column vertically, so the router takes each
link round an edge of the column, 1,155 um against a 267 um span round
the west edge and 814 um against 269 um round the east edge. The
estimate draws both straight. The links and the buffers that they drive
grew by 0.299 ns on the 834 registers of half 1_0 and by 0.164 ns on
the 723 of half 1_1, so the halves, 0.028 ns apart on the tree stage,
were 0.095 ns apart at global route and 0.185 ns apart on
``8_finish``.

Each stage's change was split by the kind of its driver, and the table
below gives the spread of each part over the 1,557 registers (standard
deviation of its contribution to the movement), with the spread that
``8_finish`` would read without that part. The movement itself has a
standard deviation of 0.095 ns.

=====================================================  ==========  ===================
Part of the clock path                                 Std. dev.   8_finish without
                                                       ns          it, ns
=====================================================  ==========  ===================
Level-1 links and their buffers (``clkbuf_1_*``)       0.066       0.366
Balance taps and repeaters (``clk*_balance_*``)        0.038       0.283
Other tree buffers, ``wire7008`` included              0.030       0.264
Leaves, gates and far-pin buffers (``clkbuf_far_*``)   0.005       0.354
Pad stage                                              0.000       0.364
Level-1 links and balance taps together                            0.252
=====================================================  ==========  ===================

The level-1 detour is the largest part, and it moves every register by
its half. It does not set the worst register alone, because the worst
ones also sit below a detoured tap branch. The nets routed at over 1.2
times their Steiner length account for a part with a standard deviation
of 0.051 ns, and without them ``8_finish`` reads 0.235 ns.
The straight tap repeaters come out 0.035 to 0.047 ns early on the
extraction, because the kit's extraction gives these Metal4 branches
less capacitance than the estimate's clock RC (``clkrep_balance_2_57``
holds 0.123 pF for 853 um with its load pin, against 0.20 fF/um of wire
on the estimate). Far-pin buffers, repair buffers and antenna diodes move
nothing that matters.

About half of the movement is seen at global route: the standard
deviation of the movement is 0.056 ns from the tree stage to global
route and 0.060 ns from global route to ``8_finish``. Had the tree stage
balanced the global route's arrivals, ``8_finish`` would have read
0.193 ns by the same count.

5.3 Trial c3, balance on the tree's global route
------------------------------------------------

Trial c3 tested that at the tree stage. From a copy of run R31's
``4_place.odb``, with 4 threads, it globally routed the tree before the
port register balance, with the route stage's layers and reserves, and
timed the balance rounds and the macro, strobe and test taps on
global-route parasitics, each round's new branches routed incrementally
before they were timed. Everything after the taps stayed on placement
estimates, and the route stage was run unchanged. The change was an
option of ``flow/cts.tcl`` on commit 7a63285 and is not kept.

The balance did not converge. Each of the tree session's routes ended
with congestion (``GRT-0115``), the first round read a mean of 4.058 ns
against 3.545 ns at run R31's global route, and eight rounds hung 573
balance taps against 359 on run R31's tree stage, and left 30 of 154
points off the mean. On placement estimates the tree stage then read
0.460 ns. Its log read as follows.

.. code-block:: text

   Balance round 1: 144 of 154 points off the mean 4.058 ns
   Balance round 8: 30 of 154 points off the mean 4.380 ns
   Port registers on the tree's global route: mean 4.456 ns, spread 0.451 ns

Trial c3 is set against trial c2 (run R31's tree) below. Setup and hold
are in func mode after each stage's last repair, with fast hold beside
them.

====  ====================  ====================  ========================  ========  =======
Run   Tree stage            Global route          Spread at global route,   Overflow  GR, mW
      setup / hold / fast   setup / hold / fast   slow / typ / fast, ns     boxes
====  ====================  ====================  ========================  ========  =======
c2    -0.631 / +0.118 /     +0.098 / +0.125 /     0.280 / 0.255 / 0.235     0         31.65
      +0.071                +0.022
c3    -0.619 / +0.132 /     -1.032 / +0.145 /     0.461 / 0.328 / 0.243     287       not run
      +0.040                -0.075
====  ====================  ====================  ========================  ========  =======

Trial c3 misses every bar that was measured at global route. The spread is wider (bank 8's
``bist_ren_q`` 0.461 ns late at slow), setup is -1.032 ns against
+0.05 ns, fast hold -0.075 ns, and 287 boxes overflow. Its power estimate
was not run, since the trial had already failed. The flow stays as run
R31 has it.

5.4 Not checked
---------------

The routed length of each branch was read from the nets on the path and
not from the source-to-sink path within a net, so a net's detour ratio
stands for all of its sinks. The cause of the tree session's congestion
in trial c3 was not traced. No other fix was tried at global route,
because the remaining half of the movement (global route to
``8_finish``) comes from the detailed route and its extraction, which
global route does not see.

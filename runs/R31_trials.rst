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

.. ---------------------------------------------------------------------
.. R15.rst : second pass with the fixes of run R14
.. ---------------------------------------------------------------------

==========================================
Run R15
==========================================

Run R15 ran the whole flow again on the RTL of commit 4888c37 with the
fixes that run R14 called for: ring vias cleared over the pad underpasses,
clock taps held to the fanout limit, port registers balanced on their
sampling edge, a delay cell ahead of each host output pad, and wire
estimates scaled per corner as sign-off scales its extraction. Floorplan
to detailed route used the scripts of commit a4abf97. Sign-off ran on the
finished database (``8_finish.odb``) of that route, without the decks.

1 Stages
========

The stages ran with six threads (eight for the detailed route). Their
figures are given below against run R14.

==============================  ===============  ===============
Figure                          Run R14          Run R15
==============================  ===============  ===============
Clock trees, func setup (slow)  -0.466 ns        -0.656 ns
Global route, setup (slow)      -0.383 ns        -0.508 ns
Global route, hold (fast)       -0.027 ns        -0.062 ns
Global-route overflow           0                0
Global route stage              23 min           21 min
Detailed route stage            47 min           48 min
Antenna nets after routing      3, 0             56, 3, 0
Router markers at the end       0                0
Placed cells (sign-off)         42,923           43,073
Utilization (sign-off)          57.4%            57.6%
==============================  ===============  ===============

The estimates now carry 1.12 times the capacitance at the slow corner, so
the same placement reads worse at every stage; the gap to the extracted
figures is what the change closes.

2 Sign-off of the finished database
===================================

The checks that passed in run R14 passed again, apart from the three
below. The items that run R14 failed fared as follows.

=======================================  ====================  ====================
Item                                     Run R14               Run R15
=======================================  ====================  ====================
VDD-VSS short, TopMetal1 (east)          1                     0
VDD-VSS short, TopMetal2 (southeast)     not reported          1
Port register skew, core_clk (slow)      0.748 ns, 16 over     pass
Clock fanout over 8                      8 buffers             0
Output hold, host outputs (fast)         -0.099 ns, 9 over     -0.041 ns, 1 over
Hold (func, fast)                        -0.085 ns, 22 over    -0.083 ns, 6 over
Reset recovery (slow)                    -1.022 ns, 128 over   -1.196 ns, 160 over
Clock slew at typical                    172 ps, 1 pin         155 ps, 1 pin
Slew pins over (slow)                    109                   44
Capacitance pins over (slow)             177                   111
Hold, shift and capture (slow)           -0.023 ns, 1 over     -0.199 ns, 11 over
=======================================  ====================  ====================

The routing check names one short for each pair of nets. With the east
TopMetal1 overlap gone it named the next one: the last south VSS pad's
feed, centred on the pad, landed 18 TopVia2 on the east VDD ring where
the ring turns the corner at (2218, 380) um. The feed span now keeps clear
of the rings that cross its row (commit after this run), and a scan of a
grid built with it finds no VDD-VSS overlap on TopMetal1 or TopMetal2.

Three checks failed that had passed in run R14. The grid check found the
supply pins of the nine host output delay cells on no net, because
``global_connect`` skips dont_touch cells; the finish stage now clears
the marks first. The power and IR checks could not build their bench,
because the finish stage of this run joined each analog pad's pin to its
bond pad, and sign-off's model of ``sg13g2_IOPadAnalog`` is ``assign pad =
pad``, a loop once the pin is on a net. That change was taken out again,
so the LVS item for the analog pads stays open.

The remaining hold misses are the shift and capture paths from the
transmit FIFO's Gray pointer into its synchronizer, where every domain
runs on core_clk, and six func paths into scan inputs at the fast corner.
The recovery misses are on the reset fan-out behind the reset copies.
Both are left to the ECO stage.

3 ECO
=====

The ECO stage read -1.701 ns setup, +0.101 ns hold at slow and -0.083 ns
hold at fast on its own extraction, with the capacitance scaled per
corner. Setup repair reached -0.231 ns (four clock-gate enables of the
transmit FIFO), and hold repair +0.051 ns with 28 buffers. Its first
detailed route stopped on DRT-1231 (pin ``_39824_/A1`` and a clock leaf
buffer without an access point) after 118 diodes went in. With the other
cells locked around the diodes, it stopped again on the same pins. With
the nets of every cell within 3 um of a new one rerouted as well (2,701
nets), ``_39824_/A1`` routed, and the stage stopped on the clock leaf
buffer ``clkbuf_leaf_225_core_clk_core_regs/X`` alone. The buffer, its
neighbours and the wires of its input and output nets are the same in the
database that the detailed route started from as in ``8_finish.odb``, so
the cause at that buffer was not found in this round. The stage stays
open and no final database came from this run.

4 Views
=======

The corner sessions of ``flow/views.tcl`` ran on a copy of the finished
database in place of ``final.odb``, and wrote the Liberty, SPEF and clock
arrival files of the three corners. The project's clock report on those
arrivals, with extracted wires, gave the figures below at the slow corner.

    core_clk port registers  1557  mean 3.075  min 2.715  max 3.628  skew 0.553  limit 0.150 ns
    hrx_clk  port registers    19  mean 2.117  skew 0.010 ns
    macro clock offsets      0.766 (spare) to 1.244 (bank 4) ns ahead of their port registers, allowed 0.8 to 1.5
    RE# launch registers     1.437 and 1.977 ns ahead of the mean

The report counts the bank port registers with the pad registers, which
sign-off does not, and holds them to the plan's 2% of the period. Banks 9
and the spare RAM sit just under the 0.8 ns offset.

5 Unchecked
===========

DRC and LVS did not run on this run's GDS, and the scan shift and reset
runs did not run on this run's netlist. The views' mode sessions and LEF
abstract were still running when this record was written.

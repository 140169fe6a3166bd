.. ---------------------------------------------------------------------
.. R14.rst : first pass through clock trees and routing
.. ---------------------------------------------------------------------

==========================================
Run R14
==========================================

Run R14 took the placement of run R13's flow, on the RTL of commit
4888c37, through the back-end stages for the first time: clock trees,
global and detailed routing, filler, the ECO stage and a GDS. The stage
scripts were those of commit c501136. Sign-off ran on the finished
database (``8_finish.odb``), since the ECO stage was stopped, and on a GDS
streamed from it with the flow's GDS steps.

1 Stages
========

The stages ran with eight threads. Their figures are given below.

=========================  ==========  =========================================
Stage                      Time        Result
=========================  ==========  =========================================
Synthesis to placement     6 min       37,424 cells synthesized, 53% placed
Clock trees (three modes)  4 min       func setup -0.466 ns at slow, hold met
Global route and repair    23 min      overflow 0, setup -0.383 ns, hold -0.027 ns
Detailed route             47 min      0 violations after two antenna rounds
Filler and checks          1 min       0 antenna violations, grid connected
ECO                        stopped     see section 3
=========================  ==========  =========================================

The detailed router ended its first pass with 0 markers at its fifth
iteration (17,332, 2,833, 2,188, 7, 0). Each of the two antenna rounds
cost another pass of about ten minutes.

2 Sign-off of the finished database
===================================

``signoff run`` ran every check but lock, design, bench, coverage,
mutants, frozen, rebuilt, levels, goals, faults and record, the first
five having passed on the same RTL and bench the same day. The results
are listed below.

============  ======  ================================================
Check         Result  Detail
============  ======  ================================================
size          pass    29,465 logic cells of 62,000
placement     pass    42,923 placed cells, utilization 57.4%
structure     pass    12 listed latches
antenna       pass    pads' inputs have no antenna area in their LEF
crossings     pass    15 items
grid          pass    11 items
parasitics    pass    3 corners
corners       pass    18 items
equiv         pass    scan_en and test_mode at 0
rtl           pass    6 items
macros        pass    11 items
exceptions    pass
constrained   pass
sdc           pass    44 items
power         pass    184.4 mW (pads 126.9 mW) over the workload's peak window
ir            pass    1.10% (13.2 mV) against 1.6%
gatesim       pass    18 items, every run from three random starts and all ones
electrical    fail    see below
slack         fail    see below
clocks        fail    see below
routing       fail    see below
============  ======  ================================================

The failing items were these, for the func mode at the corner named:

    routing shorts: VDD to VSS on TopMetal1 at 2224.480 1326.865 um
    routing top_layer: 62 nets above Metal5: cha_ale on TopMetal2 at 105.000 1730.000 um, ...
    recovery slow: -1.0221 ns, u_rst_sync_core.stage2 to u_spare.bist_mismatch/RESET_B; 128 of 2076 endpoints
    setup slow: -16.353 ns, cha_dq[0] to u_chan_a.u_phy.dq_capture[0]; 570 of 15063 endpoints
    hold fast: -0.0845 ns, u_queue.g_entry[1].value[4] to g_queue[5]...value[14]/SCD; 22 endpoints
    output_hold fast: -0.0990 ns, u_host_tx.htx_data[5] to htx_data[5]; 9 of 44 endpoints
    port_skew slow core_clk: 0.748 ns (at most 0.5), u_chan_a.u_phy.dq_capture[5]/CLK at 3.745, mean 2.997
    clock slew typ: 172 ps (at most 150), g_bank[3].u_port.bist_ren_q/CLK
    fanout: clkbuf_leaf_22_core_clk_core/X 10 (at most 8), 8 pins
    slew: pad_ana_s0/pad 200 ns (at most 4.5), 109 pins at slow
    capacitance: cha_dq[0] 10,292 fF (at most 1,200), 177 pins at slow

The DRC and LVS decks ran on the streamed GDS. Their results are in
section 5.

3 Causes and fixes
==================

The short is in the power grid. Each VSS pad's feed passes under the VDD
ring on TopMetal1, and the ring's via stacks down to the Metal1 rails
landed on the same TopMetal1 inside that underpass (nine overlaps on the
east side). ``flow/pdn.tcl`` now removes the other net's via stacks over
each underpass, 30 vias in all, and a scan of the new grid finds no
overlap of VDD and VSS on TopMetal1.

The clock fanout misses came from the tree stage's own taps, which were
hung on leaf nets that already drove eight loads. A tap now needs a tree
net with room for one more load.

The DQ capture registers sample on the falling edge of core_clk through
their own clock inverters. The tree stage balanced them on the rising
edge's latency, while sign-off measures the edge that a register samples
on. Pad and buffers make the falling edge about 0.7 ns slower, so these
16 registers sat 0.75 ns late. The tree stage and the views now take that
edge's latency.

The host data outputs are timed against htx_clk, which leaves through a
pad of the same kind. At the fast corner the data pads' falling edges
came out ahead of the clock pad's rising edge by up to 0.1 ns. A
dlygate4sd3 cell now sits ahead of each of the nine pads.

The timing gap came from the estimates. The ECO stage's own extraction
of the finished database read -0.964 ns setup and -0.159 ns hold, against
-0.383 and -0.027 ns on the global-route estimates. Sign-off's slow corner
takes the extracted capacitance times 1.12 and its fast corner 0.88. The
flow's estimates now carry the same factors. The recovery miss is on the
reset fan-out behind the reset copies, a string of buf_1 fanout buffers
with 1.4 ns edges that repair had sized on the low estimates.

The ECO stage repaired setup to +0.030 ns and hold to +0.051 ns in its own
session (96 buffers, 100 resized cells, 66 hold buffers, 620 nets
rerouted). Its detailed route then stayed at 13 markers after 30
iterations, and the antenna repair that followed left 829 markers on the
next pass, so the stage was stopped. Diodes now go in on the ECO's global
routes ahead of its detailed route.

Two items are not the design's. The 62 nets above Metal5 are the chip's
signal ports, which are the bond pads' TopMetal2 pins, joined to the pad
cells by abutment; the requirements place pad connections on TopMetal2.
The DQ capacitance and the DQ capture setup come from the port entry that
gives the bidirectional DQ pins both a buf_4 driver and the 10 pF board
load. Both are listed in ``signoff/pending``. The 200 ns slew is on the
pad pins of the two analog supply pads, which belong to the analog group
and have no driver in this design.

4 Power of the BIST workload
============================

The same configuration ran the power and IR checks on the bist run's
window (``-D power_run=test=bist -D power_from=bist_start_ns -D
power_to=bist_end_ns``, 18.2 to 303.5 us). The BIST draws less in all but
more in the core, since the streaming peak's power is mostly the pads
driving their board loads, which the IR check leaves out.

========================  ==================  ==========================
Figure                    Streaming peak      BIST
========================  ==================  ==========================
Power                     184.4 mW            94.8 mW
Of it, pads               126.9 mW            33.0 mW
Core (power less pads)    57.5 mW             61.8 mW
Static IR drop            1.10% (13.2 mV)     1.22% (14.6 mV)
Current density, worst    18.9% (TopVia2)     20.8% (Metal5 SRAM strap)
========================  ==================  ==========================

So the design review's premise that the BIST draws less than the
streaming peak (finding R12) holds for the chip's power and not for the
core grid, which carries 7% more current in the BIST. Both stay within
the IR limit of 1.6% and the current-density bar of 70%.

5 Decks
=======

LVS failed one item of 28, on shorts: VDD with VSS, and each analog
supply pad's unconnected pin with its abutting bond pad. DRC ran for 172
minutes and passed 3 of its 13 items. The failing rules are listed below.

=========  =======  ===================================================
Rule       Markers  Place
=========  =======  ===================================================
AFil.c1    247      Activ fill against Activ, along the die edge
GFil.d     4        GatPoly fill near the die corners
M2Fil.h    6        Metal2 density in 800 um windows
M3Fil.h    3        Metal3 density in 800 um windows
M4Fil.h    1        Metal4 density in an 800 um window
M5Fil.h    3        Metal5 density in 800 um windows
TM1.b      5        TopMetal1 spacing at the east VSS underpass (2204, 1331)
TM2.a      42       TopMetal2 width, at the southeast ring corner (2211, 379)
TM2.b      128      TopMetal2 spacing, at the same corner
TM2.bR     2        wide TopMetal2 spacing on the west ring (373, 1292)
=========  =======  ===================================================

The TopMetal1 and TopMetal2 markers sit at the two VDD-VSS overlaps that
runs R14 and R15 found in the grid, both fixed in ``flow/pdn.tcl`` since.
The fill rules belong to the GDS stage's fill, which left Activ fill too
close to the seal ring region and four windows of metal below 25%. They
were not examined further in this round.

6 Unchecked
===========

The ECO stage did not finish, so no final database or views came from
this run. The scan shift simulation (6,595 flops in 8 chains) and the
four-state reset run (with the chains loaded in test_mode) passed on the
finished database's netlist. The fixes above were run in run R15.

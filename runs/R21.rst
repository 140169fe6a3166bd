.. ---------------------------------------------------------------------
.. R21.rst : closure run from the floorplan with the tree fixes
.. ---------------------------------------------------------------------

==========================================
Run R21
==========================================

Run R21 is ``make signoff SIGNOFF_FLAGS=--record THREADS=11
BACKEND_THREADS=8 STANDIN_THREADS=4`` from run R18's synthesized netlist
(RTL of commit 4888c37, unchanged). The floorplan, placement, tree and
global route ran on the scripts of commit 312052b, the detailed route on
those of commit 2fc9591, and the finishing, ECO, GDS, views and sign-off on
those of commit ffbb014 (later commits change documents and records only).
The pictures are ``R21.png`` (layout) and ``R21_origins.png`` (placed cells
by origin, without the supply grid).

1 Changes since run R20
=======================

The changes below were each made for a cause read in run R20's reports or
in the first tree stage of this run, which was stopped and restarted from
placement.

==============================================  ==============================================
Change                                          Cause
==============================================  ==============================================
DQ inputs take a 3.5 ns edge (setup) and        the specification's channel entries no longer
1.6 ns (hold) at the pin, not a buf_4 into      give a driver; the old model missed by 17 ns
10 pF                                           at slow whatever the core did
Read loop split by corner (o_max 7.8, 6.0,      with one split, DQ missed by 0.16, 0.58 and
5.0 ns; o_min 2.5, 2.5, 1.5 ns)                 0.72 ns at slow, typical and fast on run R20
                                                while RE# had 1.1 to 5.1 ns to spare
Outline as numbers in the floorplan             the outline followed the netlist's area
SPI clock mux at its pad, locked through the    spi_miso -0.011 ns: 1.93 ns of insertion, the
tree, root buffer beside it; spi_miso           mux 1.4 mm from the pad (run R20); the tree
register and inverter at their pad              builder moved the mux 0.9 mm (first tree)
A ``buf_4`` beside each of the 672 A_DOUT       18 A_DOUT pins up to 74 fF against 64 fF and
pins, a ``buf_2`` beside 330 A_DIN pins         7 A_DIN pins up to 0.660 ns against 0.595 ns
Bank column for side-keeping is the ten         balance taps crossed the column: 0.73 pF and
banks alone; spare RAM tap on its side;         1.3 ns on one branch, port registers within
macro offset aimed at 1.15 ns                   1.064 ns of their mean, spare offset 0.685 ns
Rebuffer chains removed after every setup       48 rebuffer cells before u_spare.men_q
repair                                          (-1.55 ns, first tree)
Test clock taps lengthened where early          SPI tap 0.38 ns early, six delay cells on
                                                SPI-to-core paths (-1.24 ns, first tree)
Detailed-route antenna repair with diodes       jumpers and rewritten wires (run R19's ECO)
only and a wire check
GDS refill prunes the kit's fill cells          eight unreferenced top cells (run R20)
Views scaled per corner, timing netlist         one SPEF for all corners (run R20)
without pad ring cells
==============================================  ==============================================

2 Stages
========

The stage times on 8 threads are listed below.

===============  ========  =================================================
Stage            Time      Result
===============  ========  =================================================
Placement        5.4 min   37,804 cells; core_clk setup -0.24 ns at slow
Tree             4.1 min   clock report pass on placement parasitics (port
                           registers within 0.148 ns of the mean, offsets
                           1.01 to 1.37 ns); 48 rebuffer cells removed;
                           setup -0.100 ns, hold -0.059 ns (slow)
Global route     71 min    setup -0.112 ns (slow), hold -0.060 ns (fast),
                           8 overflow boxes, cleared in the next stage
Detailed route   51 min    0 violations after three antenna rounds (128, 7
                           and 4 diodes), no wire changed by them
ECO              31 min    197 probe endpoints; 32 repair buffers, 11 gate
                           enable buffers, 3 slow stages, 29 hold buffers,
                           197 delay cells; 0 markers
===============  ========  =================================================

The global route took 71 minutes against 29 on run R18, most of it in
hold repair at the fast corner (-0.90 ns before repair, on scan paths into
gated die-queue registers). The clock-gate tree's leaf buffers there drove
up to 0.34 pF once routed, so their registers' clock arrived late. That
tree is not mended in this run.

3 Sign-off
==========

Sign-off at commit ffbb014 ran every check in 45 minutes on 11 threads,
the decks (2,697 s) and LVS (1,364 s) being the longest, with the stand-in
beside it on four threads. Its verdict line reads

.. code-block:: text

   SIGNOFF FAIL sittellon_nb (not signed off): 22 passed; failed: antenna,
   slack; open: gatesim, routing, power, ir, electrical

The failed items had no pending row when the run started. They are listed
in ``signoff/pending`` now, so that they stand as open misses, not waivers.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.41883 ns (at least 0),
     u_core.u_cpl.match_slot[1]$_DFFE_PN0P_/Q to
     u_core.u_tags.match_tag[3]$_DFF_PN0_/D; 4 of 15039 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.0906 ns (at least 0),
     u_core.g_bank[3].u_port.mismatch_low_q$_DFF_PN0_/Q to
     u_core.g_bank[3].u_port.rdata_low_q[13]$_DFF_P_/SCD; 1 of 15000
     endpoints miss
   fail nets: 1 nets break an antenna rule: net9297 on Metal2 at
     _36435_/A (ratio 255.80, at most 200.00)

The setup miss lies on the tag match. A ``buf_1`` fanout stage takes
0.79 ns with a 0.71 ns edge, and a ``nand4_1`` drives three wire buffers
that add 1.1 ns. The ECO's slow-stage repair did not reach it, because
its repair session saw these endpoints at -0.17 ns, before its route. The
hold miss is a scan path that the ECO's probes of the finished database
did not list, and the ECO's check after its route read -0.091 ns without
a second repair round. The antenna net was rerouted in the ECO, whose two
antenna rounds added 3 and 1 diodes elsewhere.

The project's own checks gave the results below.

==========================  ==============================================
Check                       Result
==========================  ==============================================
Current density             pass in all three windows (streaming, whole
                            BIST run, bank 4's BIST pass); worst judged
                            class 29.3% (Metal5 strap, bank 4's pass)
Grid report                 pass; drop 1.33% VSS streaming, 1.46% VSS in
                            bank 4's BIST pass; Metal1 rail at
                            (929.67, 408.24) 97.8 to 104.3% of the limit
                            at 1.25 times (information class, listed)
Clock report                fail: port registers within 0.415 ns of the
                            mean at slow; bank 4 and 5 offsets 1.595 and
                            1.585 ns; spare offset 1.151 ns
Scan shift                  pass, 8 chains, 6,595 flops
Four-state reset            pass in func and test_mode
Memory BIST on the netlist  pass: 11 macros, 2,560 March C- steps each,
                            planted fault read back as 07FF0040h
Views check                 pass: GDS with seal ring and fill, LEF,
                            Liberty and SPEF at three corners, four SDC
Floorplan check             pass: outline, 80 pads in order, keep-out,
                            no signal wire above Metal5
==========================  ==============================================


4 Before and after
==================

The table compares the final databases of runs R20 and R21 at the slow
corner unless another is named.

========================================  ====================  ====================
Figure                                    Run R20               Run R21
========================================  ====================  ====================
DQ capture setup (slow)                   -17.26 ns             met
DQ capture setup (typical, fast)          -9.91, -6.09 ns       met
spi_miso output setup                     -0.011 ns             met
Other setup misses                        none                  -0.419 ns, 4
Hold                                      0.052 ns              -0.091 ns, 1
A_DIN slew misses                         7 (0.660 ns)          4 (0.711 ns)
A_DOUT capacitance misses                 18 (74 fF)            none
DQ pin capacitance                        10.3 pF against the   10.29 pF against
                                          driver's 1.2 pF       the pad's 10 pF
Antenna                                   pass                  1 net
Port register spread (own clock report)   1.064 ns              0.415 ns
Spare RAM clock offset                    0.685 ns              1.151 ns
Placed cells                              43,946                44,514
Hold cells (tree stage to ECO)            1,098                 1,351
Design repair buffers                     8,690                 7,838
Stand-in power, streaming                 184.2 mW              191.9 mW
Static drop, worst                        1.30% VSS             1.46% VSS (BIST)
Sign-off verdict                          OPEN, 23 pass         FAIL, 22 pass
========================================  ====================  ====================


5 Open
======

The run closes the DQ capture, the spi_miso output, the A_DOUT loads and
the spare RAM's clock offset at their causes, and it brings the port
register spread from 1.064 to 0.415 ns. It also leaves three new misses,
which are listed in ``signoff/pending``: the tag match setup, one scan hold
path and one antenna net, all three left by the ECO. Still open from
before are four A_DIN pins within 300 um of their registers, the clock
report (the bank 4 and 5 offsets and the spread), and the rails under the
bank column's west end. The global route took 71 minutes, most of it in
hold repair behind the clock-gate tree, and that tree was not changed.
The DQ pads' pin capacitance is a limits item, since the 10 pF board load
plus the pad's own input capacitance passes the range of its tables.

The placed cells by origin are given below (``make cell-origin``). The
design repair buffers serve the fanout limit of 8 (5,174 ``fanout``
buffers on run R20) and the slew and capacitance limits on long nets. The
1,351 hold cells and 231 ECO cells come mostly from the clock-gate tree's
late leaves and from the scan modes' probes. No cell was removed to reach a
size, and the specification's estimate of 31,000 placed cells is corrected
to the measured 44,514.

====================  ========  ==========
Origin                Cells     Area (um2)
====================  ========  ==========
logic                 29,204    616,012
scan                  23        581
clock gates           257       7,927
ties                  800       5,806
design repair         7,838     92,914
SRAM pin buffers      1,002     12,748
tree                  3,238     115,267
hold                  1,351     22,069
antenna               570       3,103
ECO                   231       3,881
placed cells          44,514    880,307
====================  ========  ==========

==========================
Sittellon-NB floorplan
==========================

1 Floorplan
===========

Sittellon-NB is laid out as one flat level. A ring of 80 pads surrounds a
square core, which holds a central column of ten SRAM macros, the spare RAM
beside the column's north-east corner, two side bands of logic and the
analog group's keep-out in the core's south-west corner.
``flow/floorplan.tcl`` sizes the core from the synthesized netlist and finds
every pad and macro by name, so the floorplan follows the netlist. The
regions of run R4 (section 8) are listed below.

=====================  ===============================  =========================================
Region                 Size                             Contents
=====================  ===============================  =========================================
Die                    2,585 x 2,585 um                 seal ring space, bond pads, pad ring
Core                   1,804.80 x 1,806.84 um at        standard cells and macros
                       (390.24, 389.34)
Pad-to-core channel    70 um                            core ring, pad feeds
Bank column            784.48 x 1,634.56 um, centred    ten 256x64 macros in five facing pairs
                       in x, 100 um below the core top
Corridors              80 um between the pin edges of   pin escapes, tie cells, A_DOUT buffers,
                       a pair                           hold cells
Spare RAM              416.64 x 118.78 um, 60 um east   spare areas of all ten slots
                       of the column's top
North strip            100 um above the column          host link registers
West and east bands    about 500 um each                channel engines, queues, bank port halves
Analog keep-out        300 x 300 um at the core's       nothing of ours
                       south-west corner, and the
                       channel to the two analog pads
=====================  ===============================  =========================================

2 Core size
===========

The core is sized at 52% utilization over the core area less the keep-out,
from the netlist as it enters placement: after ABC's buffers are removed,
when every tied reset and macro pin has its own tie cell and every flop is
a scan flop. The side is

    S = sqrt((A_cells + A_macros) / 0.52 + 300^2)

rounded up to the 0.48 um site in x and the 3.78 um row in y. The figures
of run R4 are given below.

=================================  ========================
Quantity                           Run R4
=================================  ========================
Logic cells, without ABC buffers   29,337
Tie cells                          5,975
Standard-cell area                 665,106 um2
Macro area                         981,294 um2
Core side S                        1,804.5 um
Core (site and row grid)           1,804.80 x 1,806.84 um
Utilization at floorplan           51.9%
=================================  ========================

The die follows from the core and from the north row. A margin of 390 um on
each side holds the seal ring spacing (70 um), the bond pads (70 um), the
pad cells (180 um) and 70 um for the core ring and the pad feeds, which
gives 2,584.5 um. The north row holds 24 pads of 80 um between corner cells
of 180 um, with a gap of at least 1 um beside every pad because some of the
kit's supply pads break its rules where they abut. That needs
24 x 80 + 25 + 2 x 180 + 2 x 140 = 2,585 um, which sets the die.

3 Pad ring
==========

The pads are spread evenly along each row between the corner cells, except
on the south side. There the two analog supply pads sit under the keep-out,
at 100 and 200 um from the core's west edge, and the other fourteen pads
are spread from 10 um east of the keep-out to the south-east corner. The
core supply pads nearest the keep-out are the last two of the west row and
the first two after the analog pads on the south row. The east supply pads
sit mid-row, where they shorten the ring's path to the north-east corner.
Every pad has a 70 um bond pad on its outer edge.

The north row is listed below from west to east, with the centre of each
pad in x.

=====  ==============  ============  ===========
No.    Pad             Cell          Centre um
=====  ==============  ============  ===========
1      hrx_clk         IOPadIn       361
2      hrx_valid       IOPadIn       442
3-10   hrx_data[0:7]   IOPadIn       523-1,090
11     pad_vdd_n0      IOPadVdd      1,171
12     pad_vss_n0      IOPadVss      1,252
13     hrx_ready       IOPadOut16mA  1,333
14     htx_clk         IOPadOut16mA  1,414
15     htx_valid       IOPadOut16mA  1,495
16-19  htx_data[0:3]   IOPadOut16mA  1,576-1,819
20     pad_iovss_n0    IOPadIOVss    1,900
21-24  htx_data[4:7]   IOPadOut16mA  1,981-2,224
=====  ==============  ============  ===========

The west row (channel A) and the east row (channel B) are listed below from
north to south, with the centre of each pad in y. Channel outputs use
IOPadOut16mA and the DQ pins IOPadInOut16mA.

=====  ================  ============  ================  ============
No.    West pad          Centre um     East pad          Centre um
=====  ================  ============  ================  ============
1-4    cha_ce_n[0:3]     2,216-1,925   chb_ce_n[0:3]     2,216-1,925
5      cha_cle           1,827         chb_cle           1,827
6      cha_ale           1,730         chb_ale           1,730
7      cha_we_n          1,633         chb_we_n          1,633
8      cha_re_n          1,536         chb_re_n          1,536
9      pad_iovdd_w0      1,438         pad_vdd_e0        1,438
10     cha_dq[7]         1,341         pad_vss_e0        1,341
11     cha_dq[6]         1,244         pad_iovdd_e0      1,244
12-17  cha_dq[5:0]       1,147-660     chb_dq[7:2]       1,147-660
18     pad_iovss_w0      563           chb_dq[1]         563
19     pad_vdd_w0        466           chb_dq[0]         466
20     pad_vss_w0        369           pad_iovss_e0      369
=====  ================  ============  ================  ============

The south row is listed below from west to east, with the centre of each
pad in x.

=====  ==============  ============  ===========
No.    Pad             Cell          Centre um
=====  ==============  ============  ===========
1      pad_ana_s0      IOPadAnalog   490
2      pad_ana_s1      IOPadAnalog   590
3      pad_vdd_s0      IOPadVdd      756
4      pad_vss_s0      IOPadVss      868
5      spi_sck         IOPadIn       979
6      spi_cs_n        IOPadIn       1,091
7      spi_mosi        IOPadIn       1,203
8      spi_miso        IOPadOut16mA  1,315
9      pad_iovdd_s0    IOPadIOVdd    1,427
10     nand_wp_n       IOPadOut30mA  1,538
11     scan_en         IOPadIn       1,650
12     test_mode       IOPadIn       1,762
13     rst_n           IOPadIn       1,874
14     core_clk        IOPadIn       1,986
15     pad_vdd_s1      IOPadVdd      2,097
16     pad_vss_s1      IOPadVss      2,209
=====  ==============  ============  ===========

4 Bank column
=============

4.1 Placement
-------------

The macros are found by master name, and each bank's index is taken from
its instance name (``g_bank[i]``). Bank 2k is the lower macro of pair k and
is mirrored (MX), so that its pin edge faces up. Bank 2k+1 is placed in R0
above it, with its pin edge facing down, so the two pin edges face one
corridor. The pairs are stacked from bank 0 at the bottom with their backs
12 um apart, and the top of bank 9 is 100 um below the core's top edge. The
spare RAM is placed in MX beside the column's north-east corner, level with
bank 9 and 60 um east of it, with its pins facing the north strip and the
host logic.

Every macro has a hard placement halo of 30 um on its west and east edges,
12 um on its back and 2 um on its pin edge. The side halos keep a vertical
channel along each edge of the column for the host write and read buses:
32 data bits each way and about 8 controls on each side, against 2.5
usable tracks per um on Metal2 and Metal4 at the router's reserves, which
needs 29 um.

Each corridor is covered by a soft blockage, so that global placement
keeps logic out while repair buffers and hold cells can still be legalized
there. Two cell moves follow repair and precede legalization. A tie cell
that holds a single macro pin (the bit masks and A_DLY) is moved to its
pin, just inside the corridor. Any other cell that repair left inside the
column and that touches no macro pin is moved to the nearer side of the
column.

4.2 Corridor width
------------------

The corridor width comes from the number of wires that cross its mouth and
the horizontal tracks that the global router leaves in it. The low half of
each macro's A_DIN and A_DOUT pins is served from the west end and the high
half from the east end, so a mouth takes 2 x 64 data wires, about 32
address and BIST address wires and about 10 strobes and gated clocks, which
is about 170. Metal3 and Metal5 each have 2.38 tracks per um, of which the
router keeps 50% on Metal3 and 85% on Metal5, so 3.2 tracks per um are
usable and 170 wires need 53 um. The routing tile at each pin edge (7.2 um)
is taken by the pins' own vias, and each pin edge has a 2 um halo, so the
corridor must be at least 71.6 um. It is set at 80 um, which also holds the
tie cells and A_DOUT buffers.

5 Analog keep-out
=================

The keep-out is the 300 x 300 um square at the core's south-west corner,
together with the channel between the core's south edge and the pad ring
across the two analog pads (x from 450 to 630 um in run R4). It holds a
placement blockage, a routing obstruction on every routing layer from
Metal1 to TopMetal2, and no rows. The power grid generator cuts its shapes
at the obstructions, so no ring, strap, follow-pin or via lies in it.

6 Power grid
============

6.1 Structure
-------------

The grid elements are listed below.

=================  ==========  =========  =========  ===========================================
Element            Layer       Width um   Pitch um   Notes
=================  ==========  =========  =========  ===========================================
Core ring          TopMetal2   20         -          VDD outer, VSS inner, 4 um apart, 6 um
                                                     from the core, open across the keep-out
VDD pad feed       TopMetal2   30         -          overlaps the pad's TopMetal2 vdd pin
VSS pad feed       TopMetal2   30         -          TopVia2 array (2 um pitch) on the pad's
                                                     TopMetal1 bus, then a TopMetal1 underpass
                                                     below the VDD ring
Follow-pins        Metal1      0.44       7.56       every row, joined to the ring at the
                                                     core's west and east edges
Core straps        TopMetal1   6          100        vertical, VDD and VSS 50 um apart, via
                                                     stacks of at most four cuts a level
SRAM straps        Metal5      1.6        30         over each macro, crossing its Metal4
                                                     VDD!, VDDARRAY! and VSS! pins
=================  ==========  =========  =========  ===========================================

A 30 um pitch from a 10 um offset puts a VDD strap over both the periphery
band (VDD!, the 38.8 um beside the pin edge) and the array band (VDDARRAY!,
the other 73.3 um) of a macro, in R0 and in MX. The via stacks from the
follow-pins to TopMetal1 are held to four cuts a level, because a
full-width stack would block 6 um of Metal2 and Metal4 at every rail. The
ring's corners are kept by building the grid without trimming, and the
short TopMetal1 stubs that this leaves between the keep-out and the ring
are removed.

6.2 Static drop
---------------

The grid is sized for a peak power of 40 mW at 1.2 V, the upper end of the
estimate for both channels streaming with the host link full duplex, which
is 33.3 mA per rail. The specification's limit is 1.6% (19.2 mV) per rail
at that power. Sheet resistances are the technology LEF's: 0.135 ohm for
Metal1, 0.103 ohm for Metal5, 0.021 ohm for TopMetal1 and 0.0145 ohm for
TopMetal2. The current density over the core less the keep-out is
J = 33.3 mA / 3.17 mm2 = 10.5 nA/um2, and four active macros at 6 mA give
about twice that in the bank column. The estimated drop along the worst
path of each rail is given below.

====================================  =====================================  =========
Part                                  Model                                  Drop mV
====================================  =====================================  =========
Pad feed                              13 mA through 45 um of 30 um           0.5
                                      TopMetal2 and the TopVia2 arrays
Ring, north-east corner               9.3 uA/um drawn over 1,060 um from     3.8
                                      the north pad, fed from one end
Core strap beside the keep-out        J x 100 um over 1,500 um, fed from     4.2
                                      the north end only
Core strap over the column            2J x 100 um over 1,807 um, fed from    2.6
                                      both ends
Via stacks and follow-pins            8 uA a stack, 50 um of rail            0.5
Total, worst path                                                            9.0
====================================  =====================================  =========

The worst path takes 9.0 mV, 47% of the limit, which leaves room for the
peak power to come out higher than estimated and for local hot spots.

6.3 Current density
-------------------

The limit is 70% of the LEF's DCCURRENTDENSITY at 1.25 times peak power,
which is 41.7 mA per rail. The use of each element is given below.

========================  ========================  =============  ======
Element                   Worst current at 41.7 mA  Limit (70%)    Use
========================  ========================  =============  ======
Ring, 20 um TopMetal2     21 mA                     224 mA         9%
Pad feed, 30 um           17 mA                     336 mA         5%
TopVia2 array, 100 cuts   17 mA                     700 mA         2%
Core strap, 6 um          3 mA                      63 mA          5%
SRAM strap, 1.6 um        0.3 mA                    2.2 mA         14%
TopVia1, one cut          0.3 mA                    1.0 mA         30%
Via4, one cut             0.07 mA                   0.28 mA        25%
Follow-pin, 0.44 um       0.01 mA                   0.31 mA        3%
========================  ========================  =============  ======

No element comes near its limit, so the widths are set by the static drop
and by the routing tracks that the straps and via stacks take.

7 Scan chains
=============

Every flop is swapped for its scan twin in the floorplan stage, ahead of
the power grid. The chains are stitched after global placement by
``flow/scan_stitch.tcl``. The scan flops are sorted by height and cut into
eight bands of equal count, and chain i runs through the i-th band from the
bottom, from scan_in[i] (cha_dq[i], west) to scan_out[i] (chb_dq[i], east).
Within a band the flops are grouped by clock root (core_clk pad, hrx_clk
mux, spi_sck mux), the groups run west to east by their mean x, and each
group is ordered by the nearest-neighbour method of the reference on scan
chain reordering after physical design (section 3), in slices of 150 um
from west to east. A lockup latch (sg13g2_dllrq_1, RESET_B tied high, gated
by the launching flop's clock) joins two groups. A chain that would end on
the first stage of a synchronizer ends on another flop of its band instead.
The last flop reaches the chb_dq[i] pad through a mux on test_mode, which
the stitching adds because synthesis has removed the tied-low scan_out.

The chains of run R4 are given below.

=====  =====  =======  ===========
Chain  Flops  Lockups  Clock roots
=====  =====  =======  ===========
0      824    1        2
1      824    1        2
2      825    2        3
3      824    0        1
4      824    0        1
5      825    0        1
6      824    0        1
7      825    1        2
=====  =====  =======  ===========

8 Runs
======

8.1 Results
-----------

Every run used the complete RTL (QUEUE_DEPTH 4) and the func mode SDC.
Global route is judged on the placed database with the layer adjustments
of ``flow/groute.tcl``, and without the clock nets, which have no trees
yet. The figures of run R4, the floorplan described above, are given below.
The layout picture and the congestion map of the judging stage are written
to ``build/sittellon_nb/layout.png`` and ``congestion.png``, with the
overflow boxes in ``reports/congestion.rpt`` beside them.

=============================  =========================
Figure                         Run R4
=============================  =========================
Die                            2,585 x 2,585 um
Core                           1,804.80 x 1,806.84 um
Logic cells after synthesis    29,337
Placed cells                   42,455
Of which tie cells             5,980
Of which repair buffers        7,125
Utilization after repair       54.2%
Global-route overflow          1,326
Synthesis                      72 s
Floorplan                      4 s
Power grid                     6 s
Placement, scan and repair     187 s
Global route (10 passes)       300 s
=============================  =========================

The global-route passes that decided the bank column are given below.

===  ==================================================  ======  ========
Run  Placement                                           Passes  Overflow
===  ==================================================  ======  ========
R1   60 um corridors, spare on top, clock nets included  1       43,881
R1   clock nets left out, ties moved to macro pins       1       21,831
R1   as above                                            20      22,550
R2   80 um corridors, spare beside the column            1       10,465
R3   side halos of 30 um                                 1       10,454
R4   repair's cells moved out of the column              1       8,927
R4   judging stage                                       10      1,326
===  ==================================================  ======  ========

8.2 Diagnosis
-------------

The first global route of R1 overflowed by 43,881 after one pass, and the
congestion map showed the overflow over the bank column alone, with 151 in
the side bands:

    Metal3          571603        198224           34.68%            10 /  1 / 12527
    Metal5          978339        147191           15.04%            12 /  1 / 16083
    Total          2715077        655435           24.14%            24 / 13 / 43881

Each tied macro pin (64 A_BM, 64 A_BIST_BM and A_DLY) had its own tie cell,
which the placer kept out of the corridor, so 129 tie nets a macro ran
along it. Moving these tie cells to their pins, and leaving out the clock
nets, halved the overflow to 21,831. Twenty passes did not reduce it
further. The 60 um corridors had been sized against the full track count
of Metal3 and Metal5, while the router keeps half of Metal3, so the mouths
filled and the rest of the overflow went through the macros, where Metal1
to Metal4 are blocked. R2 widened the corridors to 80 um (section 4.2),
which the core holds only with the spare RAM beside the column, and halved
the overflow again.

The congestion map of R2 showed vertical stripes through the macros. Their
nets were repair buffers that had been legalized into the corridors and
drove loads in both side bands, and bank port registers that the placer
had put in the strips above and below the column, straight across a macro
from their pins. Wider side halos (R3) changed nothing. Moving the
repair's cells out of the column (R4) took the overflow to 8,927. Moving
every cell that touches a bank macro to its corridor end was also tried,
and raised the overflow to 15,136 because the side bands beside the
corridors were already full, so it was not kept.

The judging stage of R4 ends with the report below. Ten passes cleared
most of the first pass's overflow:

    Metal2          340714        115676           33.95%             0 /  2 / 250
    Metal3          571488        205805           36.01%             3 /  0 / 126
    Metal4          829231        223307           26.93%             0 /  2 / 738
    Metal5          978563        185479           18.95%             4 /  0 / 212
    Total          2719996        730267           26.85%             7 /  4 / 1326

8.3 Open
--------

The remaining overflow lies over bank 9 and the spare RAM, where nets from
the north strip cross to their pins, and at a few corridor mouths.
Placement regions that hold each bank port's halves at its corridor ends,
as the plan puts them, are the next step. Clock tree synthesis, timing
repair and detailed routing were not run, and the slack read at global
route (WNS -29.0 ns, TNS -6,531 ns, ideal clocks) has had no repair. The
static drop and current density of the built grid rest on the estimate of
section 6 until signoff's grid and drop checks run on a routed database.
The scan shift through the stitched chains was not simulated.

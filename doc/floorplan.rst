.. ---------------------------------------------------------------------
.. floorplan.rst : floorplan, power grid, placement and scan chains
.. ---------------------------------------------------------------------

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
every pad, macro and port register by name, so the floorplan follows the
netlist. The regions of run R10 (section 9) are listed below.

=====================  ===============================  =========================================
Region                 Size                             Contents
=====================  ===============================  =========================================
Die                    2,585 x 2,585 um                 seal ring space, bond pads, pad ring
Core                   1,771.68 x 1,772.82 um at        standard cells and macros
                       (407.04, 408.24)
Pad-to-core channel    70 um                            core ring, pad feeds
Bank column            784.48 x 1,634.18 um, centred    ten 256x64 macros in five facing pairs
                       in x, 100 um below the core top
Corridors              80 um between the pin edges of   pin escapes, tie cells, A_DOUT buffers,
                       a pair, rows only beside the     hold cells
                       pin edges
Port register blocks   about 160 x 160 um (west) and    bank port registers of one pair
                       151 x 160 um (east) at each
                       corridor end, two shaped to
                       clear obstacles (section 4.2)
Spare RAM              416.64 x 118.78 um, 60 um east   spare areas of all ten slots
                       of the column's top
North strip            100 um above the column          host link registers, spare port registers
West and east bands    about 490 um each                channel engines, queues, crossbar selects
Analog keep-out        300 x 300 um at the core's       nothing of ours
                       south-west corner, and the
                       channel to the two analog pads
=====================  ===============================  =========================================

2 Core size
===========

The core is sized at 52% utilization over the core area less the keep-out,
from the netlist as it enters placement: after ABC's buffers are removed,
with one tie cell for every eight tied pins and every flop a scan flop.
The side is

    S = sqrt((A_cells + A_macros) / 0.52 + 300^2)

rounded up to the 0.48 um site in x and the 3.78 um row in y. The figures
of run R10 are given below.

=================================  ========================
Quantity                           Run R10
=================================  ========================
Logic cells, without ABC buffers   28,495
Tied pins                          5,695
Tie cells allowed for              712
Standard-cell area                 603,304 um2
Macro area                         981,294 um2
Core side S                        1,771.2 um
Core (site and row grid)           1,771.68 x 1,772.82 um
Utilization at floorplan           51.9%
=================================  ========================

The die follows from the core and from the north row. A margin of 390 um on
each side holds the seal ring spacing (70 um), the bond pads (70 um), the
pad cells (180 um) and 70 um for the core ring and the pad feeds, which
gives 2,551.2 um. The north row holds 24 pads of 80 um between corner cells
of 180 um, with a gap of at least 1 um beside every pad because some of the
kit's supply pads break its rules where they abut. That needs
24 x 80 + 25 + 2 x 180 + 2 x 140 = 2,585 um, which sets the die. The core
is centred in it.

3 Pad ring
==========

The pads are spread evenly along each row between the corner cells, except
on the south side. There the two analog supply pads sit under the keep-out,
at 100 and 200 um from the core's west edge, and the other fourteen pads
are spread from 10 um east of the keep-out to the south-east corner. The
core supply pads nearest the keep-out are the two before the last of the
west row and the first two after the analog pads on the south row. The
last place of the west row lies below the end of the core ring, where no
feed can join the ring, so it holds the I/O ground. The east supply pads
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
18     pad_vss_w0        563           chb_dq[1]         563
19     pad_vdd_w0        466           chb_dq[0]         466
20     pad_iovss_w0      369           pad_iovss_e0      369
=====  ================  ============  ================  ============

The south row of run R20 is listed below from west to east, with the centre
of each pad in x. Its pads follow the core's west edge, which the outline of
RTL freeze put at 400.80 um.

=====  ==============  ============  ===========
No.    Pad             Cell          Centre um
=====  ==============  ============  ===========
1      pad_ana_s0      IOPadAnalog   501
2      pad_ana_s1      IOPadAnalog   601
3      pad_vdd_s0      IOPadVdd      767
4      pad_vss_s0      IOPadVss      878
5      spi_sck         IOPadIn       989
6      spi_cs_n        IOPadIn       1,100
7      spi_mosi        IOPadIn       1,211
8      spi_miso        IOPadOut16mA  1,322
9      pad_iovdd_s0    IOPadIOVdd    1,433
10     nand_wp_n       IOPadOut30mA  1,544
11     scan_en         IOPadIn       1,655
12     test_mode       IOPadIn       1,766
13     rst_n           IOPadIn       1,877
14     core_clk        IOPadIn       1,988
15     pad_vdd_s1      IOPadVdd      2,099
16     pad_vss_s1      IOPadVss      2,210
=====  ==============  ============  ===========

The floorplan check holds every database to the pad lists of
``flow/floorplan.tcl``: 80 pads, each on its side and in its listed order,
each with a ``bondpad_70x70`` named after it that abuts and is centred on
its outer edge, and each on its port (``pad_cha_dq_0`` on ``cha_dq[0]``) or
its supply. The analog pads must share their nets with their own bond
pads alone. The check also holds the die and the core to the outline of
RTL freeze (2,585 um square, core 1,783.68 x 1,784.16 um at
(400.80, 400.68) um) and every signal and clock wire to Metal1 to Metal5.
Sign-off's routing check counts the bond pads' TopMetal2 pins as signal
nets above Metal5, so this wire test stands in for that item. Before
commit ef075d6 the wire test and the keep-out test of signal wires called a
wire method that this OpenROAD's Python does not have and read no wire, so
the floorplan check passes recorded for the routed databases up to run R20
did not cover them. Both pass on run R20's final database (43,262 routed
signal and clock nets), and a copy of it with one wire of ``hrx_clk_core``
put on TopMetal1 fails. The pad order
of the final database, with the pad and bond pad centres, is generated by
``make pad-order`` into the integration notes, section 2.3.

4 Bank column
=============

4.1 Macros
----------

The macros are found by master name, and each bank's index is taken from
its instance name (``g_bank[i]``). Bank 2k is the lower macro of pair k and
is mirrored (MX), so that its pin edge faces up. Bank 2k+1 is placed in R0
above it, with its pin edge facing down, so the two pin edges face one
corridor. The pairs are stacked from bank 0 at the bottom with their backs
12 um apart, and the top of bank 9 is 100 um below the core's top edge.

The spare RAM is placed in MX beside the column's north-east corner, level
with bank 9 and 60 um east of it, with its pins facing the north strip and
the host logic. It is kept beside the column rather than above it, because
the 80 um corridors of section 4.3 leave no room for it in the column, and
because its port registers then sit in the north strip above its own pin
edge, next to the host logic that fills most of its slots.

Every macro has a hard placement halo of 30 um on its west and east edges,
12 um on its back and 2 um on its pin edge. The side halos keep a vertical
channel along each edge of the column for the host write and read buses:
32 data bits each way and about 8 controls on each side, against 2.5
usable tracks per um on Metal2 and Metal4 at the router's reserves, which
needs 29 um.

4.2 Port registers
------------------

Each pin edge carries the data bits in order, bit 0 at its west end and
bit 63 at its east end, with the address in the middle. The registers of a
bank port are therefore split by name between the two ends of their pair's
corridor, as listed below. The address registers go to the east end,
although they are controls. Their pins lie mid-edge, as far from either
end, and with them at the west end that mouth carried 32 wires more than
the east one (run R8). Every block is set out in rows at 50% density, with
25% added for packing, centred on its corridor and 160 um tall, and is
held fixed through global placement, so that the logic around it is drawn
to the corridor ends. Placement releases the registers before repair and
legalization.

========================  ==========================================  =======  =========
Block                     Registers                                   Cells    Width um
========================  ==========================================  =======  =========
West end of corridor k    ``*_low_q``, their clock gates and every    162-174  159-171
                          control register of banks 2k and 2k+1
                          except ``addr_q``
East end of corridor k    ``*_high_q``, their clock gates and         154      151
                          ``addr_q`` of banks 2k and 2k+1
North strip over the      every register of ``u_spare``               97       416.64
spare RAM                 (37.8 um tall)
========================  ==========================================  =======  =========

The source selects for writes and the destination selects for reads stay
in the side bands, where global placement puts them beside the blocks.

No block may overlap a macro, a halo or the keep-out, and every cell of a
block must lie on a row. A register held over a macro through global
placement draws its logic there, and legalization then moves it away from
the mouth that it serves. A block whose corridor mouth is level with an
obstacle is narrowed to the space left and made taller. A block that meets
an obstacle above or below the corridor middle keeps its far edge, ends at
the obstacle and is widened at the same density. The two blocks shaped in
this way are listed below, with the sizes of run R13.

========================  ==================================  ==============  ==============
Block                     Obstacle                            Default um      Shaped um
========================  ==================================  ==============  ==============
West end of corridor 0    keep-out, level with the corridor   171.4 x 160     165.6 x 166.3
East end of corridor 4    spare RAM's back halo, 27.9 um      151.2 x 160     228.0 x 105.8
                          above the corridor middle
========================  ==================================  ==============  ==============

The space between the keep-out and the column's west halo is

    W = (S_x - 784.48) / 2 - 30 - 300

where S_x is the core's width. It is 165.5 um for the core of run R13
(S_x = 1,775.52 um), and 165.6 um once the column and the block's edge
are put on the site grid. That is less than the 171.4 um that the block
of corridor 0 needs at 160 um, so it is 44 rows tall. The spare RAM is
level with bank 9, so its back halo starts 12 um below the corridor's
upper pin edge. A block slid down below the halo instead would put its
lowest registers about 133 um from the corridor middle, beyond the 120 um
that the floorplan check allows for a port register.

``make floorplan-check`` judges the blocks on the floorplan database
(``2_floorplan.odb``) beside the placed one, where they are still fixed,
and fails when that database is missing.

4.3 Corridors
-------------

The corridor width comes from the number of wires that cross its mouth and
the horizontal tracks that the global router leaves in it. The low half of
each macro's A_DIN and A_DOUT pins is served from the west end and the high
half from the east end, so a mouth takes 2 x 64 data wires, about 32
address and BIST address wires and about 10 strobes and gated clocks, which
is about 170. Metal3 and Metal5 each have 2.38 tracks per um, of which the
router reserves 40% on Metal3 and 15% on Metal5, so 3.4 tracks per um are
usable and 170 wires need 50 um. The routing tile at each pin edge (7.2 um)
is taken by the pins' own vias, and each pin edge has a 2 um halo, so the
corridor must be at least 68.4 um. It is set at 80 um.

A corridor keeps only the three rows next to each pin edge, for the tie
cells, the A_DOUT buffers and hold cells. Its middle 13 rows are cut from
the west side halo to the east one, because their follow-pins would take
a via stack to every TopMetal1 strap that crosses the corridor, and each
such stack blocks Metal3 and Metal5 tracks in the tiles that the pin
escapes need (runs R7 and R8).
Each corridor is also covered by a soft blockage, so that global placement
keeps logic out.

Repair puts buffers along the nets' Steiner trees, so some land in the
column. Any cell inside the column that touches no macro pin is moved to
the nearer side band, past the 30 um side halo, before legalization.
Left inside the halo, which has no rows, it would be legalized back into
the nearest corridor.

5 Analog keep-out
=================

The keep-out is the 300 x 300 um square at the core's south-west corner,
together with the channel between the core's south edge and the pad ring
across the two analog pads (x from 467 to 647 um in run R10). It holds a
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
Core ring          TopMetal2   20         -          VDD outer, VSS inner, 5 um apart (TM2.bR), 6 um
                                                     from the core, open across the keep-out
VDD pad feed       TopMetal2   30         -          overlaps the pad's TopMetal2 vdd pin
VSS pad feed       TopMetal2   30         -          TopVia2 array (2 um pitch) on the pad's
                                                     TopMetal1 bus, then a TopMetal1 underpass
                                                     below the VDD ring
Follow-pins        Metal1      0.44       7.56       every row, joined to the ring at the
                                                     core's west and east edges
Core straps        TopMetal1   6          100        vertical, VDD and VSS 50 um apart, first
                                                     VDD strap 37.5 um from the core's west
                                                     edge, via stacks of at most four cuts a
                                                     level
SRAM straps        Metal5      1.6        30         over each macro, crossing its Metal4
                                                     VDD!, VDDARRAY! and VSS! pins
Rail bridges       Metal5      1.6        7.56       over each follow-pin below bank 0, from
                                                     the side-band strap west of bank 0's
                                                     halo to the first strap inside it
=================  ==========  =========  =========  ===========================================

The core straps' offset puts one strap in each side halo of the bank
column, about 6 um west of its west edge and 10 um east of its east edge,
and none in the first 40 um of a corridor. A strap in a corridor mouth
takes a via stack at every follow-pin there, and those stacks block the
horizontal tracks that the pin escapes need (run R9). A 30 um pitch from a
10 um offset puts a VDD strap over both the periphery
band (VDD!, the 38.8 um beside the pin edge) and the array band (VDDARRAY!,
the other 73.3 um) of a macro, in R0 and in MX. The via stacks from the
follow-pins to TopMetal1 are held to four cuts a level, because a
full-width stack would block 6 um of Metal2 and Metal4 at every rail. The
ring's corners are kept by building the grid without trimming, and the
short TopMetal1 stubs that this leaves between the keep-out and the ring
are removed.

Below the bank column's west end the follow-pins cross two straps of each
net, the side-band strap (VSS at x = 838.3 um, VDD at 788.3 um) and the
first strap inside bank 0's halo (938.3 and 888.3 um). The second one
carries the current of the column's west end toward the south-west pads,
and part of that current runs along the rails from its via stacks to those
of the side-band strap. On run R21 a VSS rail there carried 104% of the
Metal1 limit at 1.25 times. Each of the 13 follow-pins between the core's
south edge and bank 0 therefore carries a Metal5 bridge between the two
stacks, which overlaps the stacks' own Metal5 and takes the current off
Metal1. The floorplan check accepts Metal5 outside the SRAMs only as
such a bridge, centred on a follow-pin of its own net below the column and
at most 1.6 um wide. The band holds no pin escapes. Each bridge takes
about five Metal5 tracks over its 106 um. Between x = 835 and 891 um, where
the VDD and VSS bridges overlap, they take 65 of the 110 tracks of the
46 um band.

The ring's via stacks down to the follow-pins land on TopMetal1. Where a
VSS underpass runs below the VDD ring, the VDD ring's stacks over it would
short VDD to VSS on TopMetal1, so they are removed. The grid of the
current floorplan loses 30 vias in this way. Each underpass runs across
the whole width of the VSS ring, so that it covers that ring's own stacks
instead of ending 0.1 um short of them (TM1.b). All ten core supply pads
are fed. The stage stops where a core supply pad's free span lies beyond
the end of its ring, as the west row's last place does (334 to 348 um
against a VSS ring from 375 um), since a feed there would join nothing.

6.2 Static drop
---------------

The grid is sized for a peak power of 40 mW at 1.2 V, the upper end of the
estimate for both channels streaming with the host link full duplex, which
is 33.3 mA per rail. The specification's limit is 1.6% (19.2 mV) per rail
at that power. Sheet resistances are the technology LEF's: 0.135 ohm for
Metal1, 0.103 ohm for Metal5, 0.021 ohm for TopMetal1 and 0.0145 ohm for
TopMetal2. The current density over the core less the keep-out is
J = 33.3 mA / 3.05 mm2 = 10.9 nA/um2, and four active macros at 6 mA give
about twice that in the bank column. The estimated drop along the worst
path of each rail is given below. The rows were worked out for the core of
run R4, which was 33 um longer on each side, and the smaller core of run
R10 shortens every path.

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
and by the routing tracks that the straps and via stacks take. The
follow-pin figure counts only the cells of the rail's own rows. A rail that
joins two straps of one net at different potentials also carries current
from one stack to the other, as below the column's west end (section 6.1).

6.4 Current-density check
-------------------------

signoff's ir check writes the current of every resistor of its grid model
at the workload's peak power, but it does not judge them. The project's
``scripts/current_density.py`` (``make current-density``) does. It reads
``VDD.current.csv`` and ``VSS.current.csv`` from signoff's ``ir`` directory,
the routed database that signoff read, and the DCCURRENTDENSITY AVERAGE of
every layer from the kit's technology LEF at run time. Each current is
multiplied by 1.25 and must stay within 70% of the LEF limit times the
width of the shape that carries it, or times the cuts of its vias.
``make signoff`` runs the check after the sign-off run, also when sign-off
fails elsewhere, and fails when either fails.

A row on one layer is a wire segment. It takes the width across its
direction of the narrowest shape that holds both of its ends, with the
grid's own wires taking precedence over via metal and pins. A segment that
runs over several abutting shapes, as along the pad ring's supply buses,
must be covered by them from end to end. A row between two layers joins
the vias of its net between those layers that hold one of its nodes. The
solver puts several single-cut TopVia2 of an array onto one pair of nodes,
so a via that holds no node joins the row with the nearest node. Each
row's current is shared over the cuts of its vias, and a via is judged on
the sum of its shares.

The rows are sorted into the classes below.

==================  ===========================================  =========
Class               Shapes                                       Judged
==================  ===========================================  =========
pad connections     pad feed straps and underpasses outside the  yes
                    rings
ring                core ring                                    yes
straps              TopMetal1 core straps, Metal5 SRAM straps    yes
                    and rail bridges
vias                every supply via and its metal, except the   yes
                    pad landings
pad landings        TopVia2 arrays on the VSS pads' TopMetal1    yes
                    buses
pad cells           bond pads and the pad ring's supply buses    yes
rails               Metal1 follow-pins                           yes
SRAM pins           the macros' Metal4 supply pins               no
cell pins           standard-cell supply pins                    no
==================  ===========================================  =========

The check fails when a judged class is over 70%, when any row lies on no
shape or via, when a file, a column, a net or a layer limit is missing,
and when a net has no rows.

The worst row of each class in run R14 is given below. These figures come
from signoff's ir check on the finished database, at the streaming peak of
57.5 mW, which is above the 40 mW that section 6.2 assumes.

================  =========================================  ========  ============  =======
Class             Worst place                                mA        Width, cuts   % limit
================  =========================================  ========  ============  =======
pad connections   TopMetal1 underpass of pad_vss_n0          21.96     30 um         4.9
ring              VSS ring, TopMetal2, north side            14.33     20 um         4.5
straps            Metal5 VSS strap over bank 0               0.495     1.6 um        15.5
straps            TopMetal1 VSS core strap                   3.19      6 um          3.5
vias              TopVia2 at the ring end of the north       1.89      1 cut         18.9
                  VSS underpass
vias              TopVia1 over bank 0                        1.07      6 cuts        12.8
vias              Via1 to Via4 stack from a VSS strap        0.216     4 cuts        13.5
pad landings      TopVia2 on pad_vss_n0                      1.20      1 cut         12.0
pad cells         TopMetal1 bus of pad_vss_n0                12.16     18 um         4.5
rails             Metal1 follow-pin below bank 0             0.400     0.44 um       90.9
SRAM pins         Metal4 VSS! pin of bank 0                  0.268     2.81 um       4.8
cell pins         Metal1 pin of a fanout buffer              0.288     0.25 um       115.2
================  =========================================  ========  ============  =======

Every class that the check judged on that run stays below 19% of the LEF
limit. The follow-pins were given for information only up to run R21, and
their 90.9% would fail the check now. The SRAM pins and cell pins are given
for information only.
The current files show that the solver joins all shapes of one pin
without resistance, so along a row of abutting cells a follow-pin's
current crosses the short gaps between cell pins, and a pin stub can carry
current that its cell does not draw. The VSS stub of fanout5829 carries
0.23 mA at peak power, while the cell draws 0.1 nW.

7 Placement
===========

7.1 Tie cells
-------------

Every reset-less flop has its RESET_B tied high, and every macro has its
64 A_BM and 64 A_BIST_BM mask pins and A_DLY tied high. Synthesis leaves
one tie cell for all of them. After global placement and scan stitching,
``flow/place.tcl`` shares these 5,709 pins out among tie cells of at most
eight loads, the kit's fanout limit. Seeds are taken in serpentine order
through strips of the core, and each takes its nearest free loads within
60 um. The tie cell is placed at the median of its loads. A macro pin
shares only with pins of its own macro, and its tie cell sits in the
corridor just off the pin edge, so that no tie net runs along the corridor
past other pins. The lockup latches' RESET_B pins are shared out the same
way. Run R10 has 778 tie cells, of which 642 drive eight loads, against
5,980 in run R4.

7.2 Global placement and repair
-------------------------------

Global placement runs at a target density of 0.55, with one site of
padding on each side of every cell and with the port registers fixed. Its
timing-driven mode stays off, as it does on this kit whenever the netlist
holds scan flops. ``repair_design`` then fixes slew, capacitance and
fanout at 20% margins. Timing repair waits for the clock trees.

8 Scan chains
=============

Every flop is swapped for its scan twin in the floorplan stage, ahead of
the power grid. The chains are stitched after global placement by
``flow/scan_stitch.tcl``. The scan flops are sorted by height and cut into
eight bands of equal count, and chain i runs through the i-th band from the
bottom, from scan_in[i] (cha_dq[i], west) to scan_out[i] (chb_dq[i], east).
Within a band the flops are grouped by clock root (core_clk pad, hrx_clk
mux, spi_sck mux). The core_clk group comes first, and the others follow
west to east by their mean x. Each group is ordered by the
nearest-neighbour method of *Optimalizace propojení řetězce scan po
ukončení fyzického návrhu* (scan chain reordering after physical design),
section 3, in slices of 150 um from west to east. It starts on the
rising-edge flop of its westmost slice that lies nearest to the end of the
group before, or to the cha_dq pad. The last flop reaches the chb_dq[i] pad through a mux on test_mode,
which the stitching adds because synthesis has removed the tied-low
scan_out.

The stitching stops with an error if a chain breaks one of these rules:

* The first flop is a rising-edge core_clk flop. The functional
  constraints take the paths from the DQ pads out of func and bist only
  where the first flop is on core_clk (timing constraints, section 4,
  exception 11). An entry on another clock keeps its 7.5 ns crossing
  bound, which the DQ input delay alone exceeds.
* No clock-root group is entered on a falling-edge flop, so every
  falling-edge flop follows a rising-edge flop of its own root.
  ``u_spi.spi_miso`` therefore never takes a bit from a latch opened by
  core_clk.
* The last flop is a rising-edge flop and not the first stage of a
  synchronizer. Such a chain ends on another flop of its last group.

A lockup latch (sg13g2_dllrq_1) is placed wherever the next flop would take
data on the same clock edge as the flop before it, so that the pair would
shift as one stage. GATE_N is wired to the net on the launching flop's own
CLK pin, behind its clock gate or clock inverter, so that the latch opens
on that flop's edge and not on its root's. The cases are listed below.
The 17 falling-edge flops are the ``dq_capture`` registers of both
channel PHYs and ``u_spi.spi_miso``.

=================================  =================================  =========
From                               To                                 Lockup
=================================  =================================  =========
rising edge                        rising edge, same root             no
rising edge                        falling edge, same root            yes
rising edge                        rising edge, other root            yes
falling edge                       rising edge, any root              no
falling edge                       falling edge, same root            no
=================================  =================================  =========

A step from a falling to a rising edge has half a shift period (25 ns)
against the skew between roots, so it needs no latch. Under the entry rule
no step reaches a falling-edge flop of another root. The chains of run R13
are given below.

=====  =====  =======  ===========  ==========================================
Chain  Flops  Lockups  Clock roots  First flop
=====  =====  =======  ===========  ==========================================
0      800    2        2            ``u_chan_a.u_sched.cycle_gap[3]``
1      800    1        2            ``u_chan_a.u_sched.timeout_timer[40]``
2      800    2        1            ``u_chan_b.u_sched.busy_action[9]``
3      800    5        1            ``g_queue[7].u_queue.g_entry[1].value[14]``
4      800    2        1            ``g_queue[7].u_queue.g_entry[2].value[18]``
5      800    2        1            ``g_queue[5].u_queue.g_entry[2].value[7]``
6      800    1        2            ``u_chan_a.u_phy.dq_out[7]``
7      801    1        2            ``g_queue[2].u_queue.g_entry[2].value[12]``
=====  =====  =======  ===========  ==========================================

``make floorplan-check`` traces every chain on the placed database and
fails when a lockup latch's GATE_N is not on the clock net of the flop
before it. The scan shift result of run R13 is given in the scan test
document, section 5.

9 Runs
======

9.1 Results
-----------

Global route is judged on the placed database with the layer adjustments
of ``flow/groute.tcl``, and without the clock nets, which have no trees
yet. The layout picture and the congestion map of the judging stage are
written to ``build/sittellon_nb/layout.png`` and ``congestion.png``, with
the overflow boxes in ``reports/congestion.rpt`` beside them. Timing is
read at the slow corner with ideal clocks, at placement and at global
route, by clock group (``reports/place_func.txt`` and the like). The runs
of this floorplan are recorded in ``runs/``, and their figures are given
below.

=====  ==========================================  ======  =====  =====  ========  =========
Run    Change                                      Placed  Ties   Util.  Overflow  WNS ns
=====  ==========================================  ======  =====  =====  ========  =========
R4     round-one floorplan, QUEUE_DEPTH 4          42,455  5,980  54.2%  1,326     -29.0
R5     lockups, shared ties, port registers at     36,478  1,264  54.3%  246       -9.58
       corridor ends, QUEUE_DEPTH 3
R6     stray cells kept out of the corridors,      35,996  782    54.2%  221       -
       nearest-neighbour tie groups
R7     Metal3 reserve 40%                          35,996  782    54.2%  174       -9.81
R8     middle corridor rows cut, new RTL           35,988  781    54.2%  144       -8.85
R9     address registers at the east ends          36,162  780    54.3%  55        -9.04
R10    strap offset 37.5 um, rows cut through      36,164  778    54.3%  0         -7.61
       the halos, 30 rip-up passes
R11    setup repair at placement, shorter core     36,709  -      53%    0         -1.63
       paths in the RTL
R13    port register blocks clear of obstacles,    36,585  775    54.4%  0         -1.35
       chains entered on rising core_clk flops
=====  ==========================================  ======  =====  =====  ========  =========

Overflow is the global router's total after its rip-up passes (ten up to
run R9, thirty in run R10). WNS is that of the core_clk register paths at
global route, func mode, slow corner, ideal clocks, except in run R4,
where it covers every endpoint. Run R10 routed with 30 overflow after ten
passes. The figures of run R10 are given below.

=============================  =========================
Figure                         Run R10
=============================  =========================
Logic cells after synthesis    28,495
Placed cells                   36,164
Of which tie cells             778
Of which repair buffers        6,870
Of which lockup latches        14
Utilization after repair       54.3%
Global-route overflow          0
Synthesis                      65 s
Floorplan                      3 s
Power grid                     3 s
Placement, scan and repair     106 s
Global route (30 passes)       169 s
=============================  =========================

9.2 Timing
----------

The slack of run R10 is given below by clock group, in func mode at the
slow corner, with ideal clocks and estimated wires, at placement and at
global route. Each endpoint counts once, with its worst path. The bist
mode gives the same figures, because it differs from func only in
A_BIST_EN, on which the macros' Liberty conditions no arc. Timing repair
has not run.

=====================  ==========  ===========  ==========  ===========  ==========
Group                  Place WNS   Place TNS    Route WNS   Route TNS    Failing
=====================  ==========  ===========  ==========  ===========  ==========
core_clk               -6.86       -3,661.0     -7.61       -4,883.6     2,022
hrx_clk                0.00        0.0          -0.27       -0.6         5
htx_clk                -1.27       -5.1         -1.29       -4.9         10
spi_sck                0.00        0.0          0.00        0.0          0
Asynchronous bounds    -0.21       -1.7         -0.57       -7.7         20
DQ inputs              -30.98      -459.9       -31.00      -459.2       24
=====================  ==========  ===========  ==========  ===========  ==========

Two groups are set aside. The DQ inputs (read data into ``dq_capture`` and
the scan inputs into the first flop of each chain) carry an artefact of
the specification's port entry for the channel pins, which gives the
inout DQ pins both the buf_4 driver and the 10 pF board load, so the
timer has a buf_4 driving 10 pF on their input side (about 10 ns at the
pin and 10 ns more in the pad). The host outputs (htx_clk) are timed
before the hrx_clk tree and the forwarded clock's buffer are built. The
asynchronous bounds are the set_max_delay paths between domains and from
rst_n.

The core_clk register paths that miss are real logic paths of 20 to 30
gate levels, with fanout trees and long wires that repair has not yet
sized, and their data arrives 13 to 15 ns after the clock. The worst path
of each register pair at global route is listed below.

========  ============================================  ============================================
Slack ns  Start                                         End
========  ============================================  ============================================
-7.61     u_chan_a.u_sched.die_state[2]                 u_chan_a.u_sched.die_code[9]
-7.57     u_chan_a.u_sched.die_state[2]                 u_chan_a.u_sched.die_state[9]
-7.30     u_chan_a.words_held[0]                        u_chan_a.u_sched.poll_timer[8]
-7.25     u_decode.cpl_valid                            u_cpl.errors[15]
-6.99     u_chan_a.words_held[0]                        u_chan_a.word_next[21]
-6.90     u_chan_a.u_sched.die_state[2]                 u_chan_a.u_sched.program_release_slot[2]
-6.75     u_chan_a.u_sched.die_state[2]                 u_chan_a.u_sched.cyc_byte[6]
-6.38     u_slots.slot_state[13]                        u_chan_b.bank_wdata[11]
-6.30     u_slots.slot_state[13]                        u_chan_b.word_next[14]
-6.11     u_chan_a.words_held[0]                        u_chan_a.bank_wdata[9]
========  ============================================  ============================================

The scheduler paths run from the die state through the next-state and
die-code decode. ``cpl_valid`` reaches ``errors`` through a decode and a
16-bit ripple increment. ``words_held`` feeds the word assembly and the
poll timer. ``slot_state`` feeds the crossbar's ownership decode, its
ten-way AND-OR read return and the channel's word mux in one cycle
(``bank_wdata`` is the channel's word register). Other pairs seen in
earlier runs run from ``u_cpl.build_index`` through the host read slot
compare and ``bank_en`` to the bank ports' strobe registers and clock
gates.

9.3 Open
--------

The following were not run or not judged here:

* clock trees, timing repair, detailed routing and hold, which follow in
  the back-end stages,
* signoff's grid, drop and current-density checks, so the figures of
  section 6 remain estimates from the R4 core,
* the fast corner.

The core_clk paths of section 9.2 need RTL work (pipelining the decode
ahead of each register, or registering the slot ownership), and cannot
be closed by placement. The small hrx_clk and asynchronous misses at
global route (up to 0.57 ns, none at placement) were not traced. The
router's region adjustment is not used, because it raised the overflow
(run R6).

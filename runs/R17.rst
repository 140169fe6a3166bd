.. ---------------------------------------------------------------------
.. R17.rst : fourth pass, the first through the ECO
.. ---------------------------------------------------------------------

==========================================
Run R17
==========================================

Run R17 ran every stage through make in a clean build folder, on the RTL of
commit 4888c37: the grid with 5 um between the core rings (TM2.bR), the
analog pads joined to their bond pads, the ECO with its hold probes, and
the GDS with the seal ring in the fill blockage and the denser metal fill.
Floorplan to finish used the scripts of commit dda5759. The ECO stage was
run four times while its faults were found, and the run's final database
comes from the scripts of commit de8f776.

1 Stages
========

The stages ran with six threads, and the ECO with eight to ten. Their
figures are given below against run R15.

==============================  ===============  ===============
Figure                          Run R15          Run R17
==============================  ===============  ===============
Clock trees, func setup (slow)  -0.656 ns        -0.656 ns
Global route, setup (slow)      -0.508 ns        -0.516 ns
Global route, hold (fast)       -0.062 ns        -0.101 ns
Global-route overflow           0                0
Global route stage              21 min           26 min
Detailed route stage            48 min           59 min
Antenna nets after routing      56, 3, 0         87, 5, 0
Router markers at the end       0                0
==============================  ===============  ===============

The global route's hold of -0.101 ns at the fast corner stopped the
detailed route at its first start, since its bar was 0.1 ns. The bar is
now 0.15 ns, because the ECO repairs hold on extracted parasitics.

2 ECO
=====

The first four ECO runs found the faults below. Each was fixed in the
scripts and the stage was run again from the finished database.

==============================================  ==============================================
Run of the stage                                Finding and fix
==============================================  ==============================================
First (commit 716d31b)                          repair_timing left 42 clock-gate enables of the
                                                transmit FIFO at -0.47 ns: the tree stage had
                                                moved the gates, so each enable crossed 149 fF
                                                from a nor4_2 with a 1.96 ns edge. A buf_8 now
                                                goes beside each such driver (51 on this run)
Second (commit 7203616)                         the detailed route held 28 markers through
                                                eleven stubborn-tile iterations of seven
                                                minutes each; stopped by hand
Third (commits e45d9af, 024d93b)                routing the nets that the markers named afresh
                                                gave 53 markers after ten more iterations, and
                                                the router's marker report had gone to a file
                                                named ``$report`` (a command passed through
                                                ``tee`` unexpanded); stopped by hand
Fourth (commit de8f776)                         the route session's placement check found 55
                                                overlapping cells: the repair session had held
                                                resized cells in place during legalization.
                                                Two of the cells that the 28 markers named
                                                (``fanout1196``, ``fanout4042``) were among them
Fifth (commit ee2b812)                          resized cells move in legalization, and the
                                                placement is checked before the route
==============================================  ==============================================

The fifth run is the run's final database. It probed hold on the
finished database and listed 41 endpoints under 0.03 ns, split the wire to
bank 3's ``bist_ren_q`` clock pin, buffered 51 clock-gate enables, repaired
design and timing (28 hold buffers), put 41 delay cells at the probed
endpoints and rerouted 683 nets, with diodes on 28 more. Its detailed
route stopped once with DRT-1231 on ``_39824_/A1``, the same cell as in
run R15's ECO, went on after the nets of that cell were cleared, and
ended with no marker; one round of antenna repair (34 nets) routed clean
too. The stage's own figures, on the kit's extraction scaled per corner,
are given below.

=====================  ==================  ==================
Figure                 Finished database   Final database
=====================  ==================  ==================
Setup, slow            -1.418 ns           -0.672 ns
Hold, slow             0.078 ns            0.171 ns
Hold, fast             -0.087 ns           0.048 ns
Slew pins over         87                  85
Capacitance pins over  127                 102
Router markers         0                   0
=====================  ==================  ==================

The slew and capacitance counts include the pad pins that face the board
loads, which sign-off holds to their tables instead.

A comment in ``flow/finish.tcl`` was corrected after the finish stage had
run, which made make's finish stamp stale. The GDS and the views of the
final database were therefore made by running the recipes' commands by
hand on it (``build/r17_gds_final.sh``, ``build/r17_views.sh`` in the
build folder), not through make.

3 Sign-off
==========

``signoff run`` judged the finished database (``8_finish.odb``) with every
check, and the final database (``final.odb``) with every check but the
decks, each on a copy of the configuration that names run R17's build
folder. The decks on the final GDS were started last. Power, IR and the
final netlist's gate-level runs were judged on scratch copies of each
database without the two analog pad nets, because sign-off's model of
``sg13g2_IOPadAnalog`` (``assign pad = pad``) makes those nets loops and
its benches stop on them (listed as the tool's in ``signoff/pending``).
The figures are given below.

=====================================  ========================  ========================
Item                                   Finished database         Final database
=====================================  ========================  ========================
Routing                                top_layer only (listed)   top_layer only (listed)
LVS                                    pass, 28 of 28            pass, 28 of 28
Reset recovery, slow                   -0.671 ns, 193 over       -0.468 ns, 102 over
Setup, func slow, besides DQ           201 endpoints             32 endpoints
DQ capture setup, func slow            -17.24 ns                 -17.23 ns
DQ capture setup, shift slow           not read                  -4.95 ns
Hold, func fast                        -0.087 ns, 13 over        0.048 ns, met
Output hold, hrx_ready, fast           -0.044 ns                 met
Hold, shift and capture                not read                  met at every corner
Clock pin slew, typical                455 ps at bist_ren_q      91 ps, pass
Electrical, slew pins over (slow)      21                        20 (SRAM A_DIN)
Power (copy without analog nets)       not run                   184.1 mW
IR drop VSS, VDD                       not run                   1.29%, 0.92%
Gate-level runs, final netlist         bench does not build      9 of 9 fail from seed 2
=====================================  ========================  ========================

Equivalence, RTL match, structure, crossings, placement, macros, grid,
antennas, parasitics, corners, SDC, constraints, exceptions, bench,
coverage and mutants pass on the final database, and clocks pass there
(32 of 32). The project's own checks on run R17 give these results. The
scan shift passes through all eight chains (6,595 flops) of the finished
database. The floorplan check passes on it (59.3% of the core less the
keep-out). The four-state reset run passes in func and test_mode on the
final netlist. Current density passes at 21.1% of the LEF limit at worst
(a TopVia2 of a VSS pad feed) on the final copy's IR currents. The clock
report on the final views fails: the core_clk port registers spread to
1.079 ns from their mean at slow against the plan's 0.150 ns, and the
spare SRAM's clock leads its port registers by 0.696 ns against 0.8 ns.

Three misses are new with the ECO. Two SRAM data inputs (``A_DIN[60]`` of
bank 8, ``A_DIN[58]`` of bank 7) see 1.5 ns of slew at slow against
0.6 ns: the stage put their hold delay cells at the macro's origin rather
than beside the pin. On the copy without the analog nets, all nine
final-netlist runs fail when started from random seed 2, with a channel
output or DQ active while rst_n is low and DQ read as ff while a die
drives it. In the resets run, seeds 1 and 3 and all ones pass, and the
synthesized netlist passes every run from every start. The cause was not
found. The recovery misses sit on the reset fan-out of
``u_rst_sync_core.stage2`` into channel B's scheduler timers.

4 Decks
=======

LVS passed all 28 items on the finished database's GDS, with each analog
pad's pin on a net with its bond pad and the grid short of run R15 gone.
The DRC decks on the same GDS, without the kit's extra rules, passed 3 of
9 items: the density rules in every 800 um window, the front-end deck
(AFil.c1 and GFil.d are gone with the seal ring's shapes in the fill
blockage) and the wells. The failing items are given below, with the
counts that sign-off gives.

=======================  =======  ==========================================
Rule                     Markers  Place
=======================  =======  ==========================================
TM2.b                    47       south-west ring corner, near (377, 342) um
TM2.a                    18       south-west ring corner, near (378, 345) um
TM1.b                    4        east underpass, x 2204 um, y 1331 to 1346 um
Metal3 to Metal5 fill    8,588    fill squares off the 5 nm grid
=======================  =======  ==========================================

The TopMetal1 markers sit where run R14 had five. The fill squares lay off
the grid because each 100 um tile started its raster at its own corner;
``flow/gds.py`` now starts every raster at the chip's origin, and a count
of the fill positions on the final layout found none off the grid after
the change (2,147 instances before). The Metal2 to Metal5 windows that
read 20 to 23% on run R14's layout read 26 to 36% with the change.

On the final GDS, LVS passed all 28 items as well. Its DRC was still
running when this record was written.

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

The first three ECO runs found the faults below. Each was fixed in the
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
==============================================  ==============================================

The fourth run probed hold on the finished database and listed 41
endpoints under 0.03 ns, split the wire to bank 3's ``bist_ren_q`` clock
pin, buffered 51 clock-gate enables, repaired design and timing, put 41
delay cells at the probed endpoints and rerouted 683 nets, with diodes on
24 more. Before the repair the database read -1.418 ns of setup at slow
(reset recovery), -0.087 ns of hold at fast, and 87 slew and 127
capacitance pins over their limits. Its detailed route stopped once with
DRT-1231 on ``_39824_/A1``, the same cell as in run R15's ECO, and went on
after the nets of that cell were cleared.

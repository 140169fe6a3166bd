.. ---------------------------------------------------------------------
.. R22_eco.rst : ECO rounds and Metal5 estimates on run R22's databases
.. ---------------------------------------------------------------------

==========================================
Run R22, ECO rounds
==========================================

Run R21's ECO judged the finished database once, repaired, routed and
stopped. Its own check after the route read a scan hold path at
-0.091 ns and went no further, and its route session checked antennas only
ahead of its second antenna pass, so the route of that pass left
``net9297`` at a ratio of 255.8 against 200. The ECO now runs in rounds
(backend document, section 7). Two trials of it ran on databases of run
R22, on 2 threads and with the timing sessions two at a time on one
thread each. Neither run went on to GDS or sign-off.

1 Trial on run R22's finished database
======================================

The first trial took the finished database of run R22 (made without the
detailed-route gate), with the constraints of commit 7e6aaf8. The table of
``reports/9_eco.txt`` is given below.

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_finish      -0.912        101   -2.463       141     0     3     45        1       0  start
   1      9_eco_1       -0.090         21   -1.619         3     0     0     45        0       0  improved
   2      9_eco_2       -1.218         24   -0.443         3     0     0     45        1       0  not improved

   ECO FAILED: round 2 did not improve on 9_eco_1, which is kept with setup -0.090 ns on 21 endpoints, hold -1.619 ns on 3 endpoints

Round 1 cleared the antenna net, the three capacitance misses and 138 of
the 141 hold endpoints. The three that stayed are SCD pins timed in func.
The worst of them, ``u_decode.row_q[0]``, is the first scan flop behind
``cha_dq[5]``, whose pad reaches it in ``9_eco_1`` through a rebuffer and
three hold cells. Commit 97b1e1b later made the scan entry exception
follow the pads' nets through buffers and delay cells, and with its
constraints the second trial shows no such path. Round 2 put two delay cells on each of the three and took
their setup to -1.22 ns, and its route left one antenna net after two
passes. The judge kept ``9_eco_1``.

The 45 board pins are the pads' outside pins, which sign-off holds to their
tables' range. Counted with them, as the old ECO counted, the finished
database read 49 slew and 47 capacitance misses, against 53 and 48 on run
R21. The three core capacitance misses were register and gate outputs at
0.30 to 0.32 pF, each on about 1,000 um of Metal5, which the global route
had estimated at 0.11 to 0.14 pF.

2 Cause of the finished database's misses
=========================================

A fit of the extracted wire capacitance of 43,046 nets on their routed
length per layer gave 1.97e-4 pF/um on Metal5, against the platform's
8.57e-5 pF/um, with Metal2 to Metal4 within 12% of the platform. Metal5
carries 1,265 mm of this chip's signal wire, mostly the crossbar beside
the straps, so the global route's estimate saw those nets at less than half
their load. Run R22's global route read a setup slack of +0.027 ns at the
slow corner, and the finished database -0.912 ns. Separately, the route
stage's last ``repair_design`` came before its last setup repair, chain
cuts and reroute, and its database kept three SRAM ``A_BIST_ADDR`` pins
over the fast corner's 0.38 ns limit (up to 0.444 ns) on its own
estimates.

The route stage now estimates Metal5 at this chip's value and repairs
slew and capacitance once more, with 20% margins, after its last setup
repair and reroute (backend document, sections 3 and 4).

3 Trial from the tree stage
===========================

The second trial ran the route stage of commit 984277f on run R22's tree
database (the build's ``5_cts.odb`` of 13:15), the detailed route without
its gate, the finishing stage and the ECO, with the constraints of commit
9bb2d73. The global route read a setup slack of -0.337 ns and a hold slack
of -0.460 ns at fast, so the gate would have stopped the run.

.. code-block:: text

   round  database    setup_ns setup_ends  hold_ns hold_ends  slew   cap  board antennas markers  result
   0      8_finish      -0.988         72   -0.454        77     0     0     45        0       0  start
   1      9_eco_1       -0.971          9    0.004         0     0     0     45        0       0  improved
   2      9_eco_2       -0.303          8    0.008         0     0     0     45        0       0  improved
   3      9_eco_3       -0.508          8    0.008         0     0     0     45        0       0  not improved

   ECO FAILED: round 3 did not improve on 9_eco_2, which is kept with setup -0.303 ns on 8 endpoints

The finished database had no core pin over its slew or capacitance limit
and no antenna net. Its estimates now follow the extraction, as the table
below shows for the wire capacitance of every net over 20 fF.

=====================================  ==================  ====================
Extracted over estimated capacitance   Platform (run R22)  Metal5 value (trial)
=====================================  ==================  ====================
Median, all nets                       0.98                0.94
90th percentile                        1.53                1.14
99th percentile                        2.48                1.27
Median, nets over 150 fF extracted     1.28                1.01
=====================================  ==================  ====================

Setup still lost 0.65 ns between the global route and the finished chip.
On the worst path (``u_cpl.total_count[3]`` to
``u_chan_b.u_sched.die_state[1]``) the data path took 0.41 ns less once
extracted, but the capture clock arrived 1.49 ns earlier and the launch
clock only 0.48 ns earlier. The clock nets extract at 0.77 to 0.80 times
their global-route estimate at the median, with or without the Metal5
value, so the clock
latencies of the route stage's view are long and uneven.

4 Before and after
==================

The two finished databases come from different trees and constraints, so
the table compares them as an indication only.

=======================================  ==================  ==================
Figure                                   Run R22 finished    Trial finished
=======================================  ==================  ==================
Core slew misses                         0                   0
Core capacitance misses                  3                   0
Setup at slow                            -0.912 ns, 101      -0.988 ns, 72
Hold, worst mode and corner              -2.463 ns, 141      -0.454 ns, 77
Antenna nets                             1                   0
ECO rounds run, final database           2, ``9_eco_1``      3, ``9_eco_2``
ECO figures kept                         setup -0.090 ns,    setup -0.303 ns,
                                         hold -1.619 ns      hold met
ECO wall time on 2 threads               about 75 min        67 min
=======================================  ==================  ==================

5 Not checked
=============

Neither final database went to GDS, views or sign-off, so the ECO's
figures were not compared with sign-off's on these databases. The
remaining setup misses of the trial stand on the clock latencies above,
and the route stage's repairs do not yet see them. The trial's global
route would not have passed the detailed-route gate, whose bars were set
on the platform's estimates.

.. ---------------------------------------------------------------------
.. R27_balance_trials.rst : clock balance trials on run R26's database
.. ---------------------------------------------------------------------

==========================================
Run R27, clock balance trials
==========================================

The clock balance on the routed chip was developed on copies of run R26's
finished database (``8_finish.odb``, commit fd35e29), with the stage's
sessions started by hand in a scratch folder, each on the thread counts of
``make signoff`` in run R26 (8 for extraction and repair, 2 for each corner's
measurement). The trials decided the correction rules that the closing run
uses. None of their databases was signed off.

1 Starting point
================

Measured by the balance stage itself on run R26's finished database, with
the platform's standard-cell Liberty (section 4 of the run record), the port
registers spread as follows.

=======  ==========  ==========  =================================================
Corner   Spread ns   Limit ns    Earliest and latest
=======  ==========  ==========  =================================================
slow     0.370       0.150       channel B ``dq_capture[1]`` -0.370, spare RAM
                                 ``addr_q[5]`` +0.229
typ      0.255       0.150       channel B ``dq_capture[1]`` -0.255
fast     0.196       0.150       channel B ``dq_capture[1]`` -0.196
=======  ==========  ==========  =================================================

Of 162 balance points, 85 were more than 80 ps off at slow: 39 early, among
them the eight channel B DQ capture inverters and the bank port address
leaves, and 46 late, among them the bank 4 and 6 write gates and the bank 5
to 8 read and write enables. Bank 5's macro clock led its port registers by
1.530 ns.

2 First rules
=============

The first rules corrected each group by its slow-corner deviation: delay
buffers (``sg13g2_buf_2``) ahead of the balance point, and, for a late
group, the removal of the nearest single-load buffer above the point, tap
or repeater. Round 1 took the spread to 0.155, 0.163 and 0.160 ns with 78
buffers added and 46 taken out. A second round, which also sized leaf
drivers up where nothing could be taken out, made slow worse (0.168 ns) and
took func setup at slow to -0.060 ns. With the shift chosen over all three
corners (section 3) and the same kinds of change, round 1 read 0.161, 0.171
and 0.166 ns and round 2 0.217, 0.165 and 0.133 ns, so the loop kept
round 1.

The cause is the reroute of long branch nets. A delay buffer ahead of the
point changes the pins of the branch net above it, so the whole branch
loses its wires and is routed again. The bank 4 write gate's branch from
its repeater, 500 um from end to end, had been routed at 1,086 um in run
R26, at 518 um after round 1 and at 1,138 um after round 2. Its wire went
from 0.034 to 0.127 ns with a 0.29 ns edge, and the group moved 0.30 ns
where 0.107 ns was intended. Taking out a repeater at the far end of a
branch leaves the tree net driving the branch's wire: bank 8's ``ren_q``
moved 0.27 ns at slow and 0.13 ns at fast. The incremental route also ran
without the route stages' layer settings.

3 Rules of the closing run
==========================

- Delay buffers (``sg13g2_buf_4``) go behind the point's own cell and drive
  all of its loads, so the branch above keeps its route.
- Only a tap, lengthening buffer or delay buffer within 30 um of the point
  is taken out; a repeater at the far end stays.
- A group is moved by the shift that leaves its largest deviation over the
  three corners smallest, with the shift scaled from slow to the others as
  the port register mean scales, because a long-wire group can be early at
  slow and late at fast.
- The incremental route keeps the route stages' layers and reserves.

With these rules the trial ran the stage's loop as ``make`` runs it.

=======  ============  ========  ========  ========  ========  ========  ========  =============
Round    Database      Slow ns   Typ ns    Fast ns   Offsets   Setup     Hold      Result
=======  ============  ========  ========  ========  ========  ========  ========  =============
0        8_finish      0.370     0.255     0.196     1.013 to  +0.007    -0.067    start
                                                     1.530
1        8_balance_1   0.161     0.171     0.166     1.153 to  -0.000    -0.068    improved
                                                     1.341
2        8_balance_2   0.085     0.082     0.092     1.150 to  -0.001    -0.068    passed
                                                     1.341
=======  ============  ========  ========  ========  ========  ========  ========  =============

Setup is func at slow and hold func at fast, on the balance stage's own
sessions. Round 1 added 59 delay buffers and took out 45 taps. Round 2 added
7 and sized 9 leaf drivers up. The ECO then ran from ``8_balance_2`` by the
same scripts and ended clean after one round (setup +0.106 ns, hold
+0.031 ns, 112 hold delay cells and one clock buffer). The views' corner
sessions on its final database gave a clock report that passes: 0.085,
0.080 and 0.091 ns, and macro offsets of 1.151 to 1.341 ns at slow.

4 Agreement with the clock report
=================================

The views' corner sessions, run on ``8_balance_2.odb`` in a folder of their
own, wrote arrival files that match the balance stage's round 2 files at
every one of the 1,606 clock sinks within 0.1 ps at all three corners. The
check is now ``make clock-agreement`` (``scripts/clock_agreement.py``).

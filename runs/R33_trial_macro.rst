.. ---------------------------------------------------------------------
.. R33_trial_macro.rst : late bank 9 macro clock, feed cut in the balance
.. ---------------------------------------------------------------------

==========================================
Run R33, trial of the macro feed cut
==========================================

On run R33 the clock pins of bank 9's SRAM arrived only 0.700 ns ahead of
its port registers at slow once routed, against the window of 0.8 to
1.5 ns (specification, section 5.3) and the tree stage's estimate of
1.310 ns. The balance stage found no move for it:

.. code-block:: text

   macro  u_core.g_bank[9].u_port.u_sram.u_macro ... none, no single-load buffer above within the branch bar

The trial ran the balance stage on a copy of run R33's build folder from
its finished database ``8_finish.odb``, with 4 threads for the repair and
extraction sessions and one for each corner's measurement. The recipe's
steps were run by hand in its order, one round at a time.

1 Cause
=======

Bank 9's tap ``clktap_g_bank_9`` stands beside its clock pins in the bank
8 and 9 channel, and its repeater ``clkrep_g_bank_9`` at the H-tree net
of ``clkbuf_1_0_1`` in the bank 2 and 3 channel, 1,053 um lower on the
same column line. The tree stage timed that branch as a straight wire on
Metal4 and Metal5. No layer crosses the bank column, so the router took
the wire west along the bank 2 and 3 channel, up the column's west edge
and back east along the bank 8 and 9 channel on Metal3, at 2,096 um
(Metal2 227 um, Metal3 623 um, Metal4 828 um, Metal5 414 um). The net
holds 0.490 pF, its wire delay is 0.517 ns and the tap sees a 1.008 ns
edge, so the tap alone takes 0.362 ns.

The feeds of every macro on the finished database are listed below at
slow, with the distance between the repeater and the tap, the routed
length of the net between them, and the macro's offset.

=====  ===========  ===========  =====  =======  ========  ========  ========
Bank   Distance     Routed       Ratio  Net      Wire      Tap edge  Offset
       (um)         (um)                (pF)     (ns)      (ns)      (ns)
=====  ===========  ===========  =====  =======  ========  ========  ========
0      348          1,151        3.31   0.200    0.081     0.229     1.059
2      535          535          1.00   0.130    0.043     0.150     1.295
3      503          555          1.10   0.146    0.047     0.165     1.366
4      435          1,225        2.82   0.293    0.179     0.401     1.116
5      405          1,186        2.93   0.280    0.134     0.337     1.004
6      645          655          1.02   0.159    0.046     0.174     1.291
7      585          610          1.04   0.129    0.042     0.149     1.336
8      989          1,774        1.79   0.396    0.280     0.590     1.015
9      1,053        2,096        1.99   0.490    0.517     1.008     0.700
spare  524          730          1.39   0.171    0.067     0.202     1.233
=====  ===========  ===========  =====  =======  ========  ========  ========

Bank 1's tap hangs on the tree net of ``clkbuf_2_0_0`` without a
repeater (0.117 ns of wire, offset 1.121 ns). The feeds that stay in one
channel are routed at their length. Those of banks 0, 4 and 5 cross one
or two macros and are routed mostly on Metal5, up to three times their
length, but they are short. Only banks 8 and 9 span the column from the
bank 2 and 3 channel, and bank 9's, the longest, also ends on Metal3 in
a crowded channel. The bypass was refused because the repeater lies
beyond the branch bar of 552 um from the pins.

2 Fix
=====

The balance stage's macro step now treats a macro under the window whose
tap cannot be taken out by its feeds, the single-load nets on the chain
of buffers above its pins (antenna diodes not counted). For each feed it
offers a cut, a buffer of the feed's load master at the free point
nearest the middle of the routed wire, a row clear of macros and hard
blockages, and a resize of the feed's driver. The move that advances the
pins most is made, if it gains 20 ps and leaves the offset under
1.45 ns. A resize is timed on the kept parasitics. A cut is predicted as
the driver's stage less the feed's wire delay times
1 - (a\ :sup:`2` + b\ :sup:`2`) / L\ :sup:`2`. The cut is placed on the
routed wire, because on the straight line it would stand in the bank 4
and 5 channel and both halves would go round the column again.

The first version predicted the cut with a light-load buffer delay of
0.10 ns (-0.158 ns for bank 9), and the trial below (trial A) ran with
it. The cut measured -0.057 ns at slow: its new buffer took a 0.272 ns
stage, while the driver's stage stayed at 0.229 ns, because the wire's
resistance already shielded the driver from most of the load. The model
now takes the driver's stage as the new buffer's delay, which predicts
-0.030 ns for that cut, so that the resize comes first.
``tests/test_balance_model.py`` holds the routed middle, the cut on a
straight line, a blocked path, the choice and R33's measured cut (five
tests, all of which fail on the stage's earlier model).

3 Trial A
=========

The balance passed in round 2. Its table reads:

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold clk_ant  result
   0      8_finish        0.396    0.314    0.256    0.700    1.366    0.716   -0.112   -0.070       0  start
   1      8_balance_1     0.231    0.178    0.156    0.766    1.342    0.182   -0.141   -0.003       0  kept, from round 0
   2      8_balance_2     0.120    0.102    0.086    0.991    1.339    0.000   -0.147    0.010       0  kept, from round 1
   CLOCK BALANCE PASSED in round 2: 8_balance_2 meets the clock report within the 0.120 ns margin

Bank 9's moves were the cut in round 1 and the resize in round 2:

.. code-block:: text

   split clkrep_g_bank_9_net 0.517 ns wire from clkrep_g_bank_9 by bal_1_63 sg13g2_buf_8 at (865, 1512), 1048 + 1048 um (-0.158 ns)
   resize clkrep_g_bank_9 sg13g2_buf_8 -> sg13g2_buf_16 on clkrep_g_bank_9_net (0.101 ns wire, 0.229 ns stage) (-0.076 ns)

The cut was legalized at (839, 1503), and its halves were routed at
1,110 and 1,138 um. Round 2 rerouted both halves, at 1,029 and 940 um,
so bank 9's pins advanced by 0.248 ns at slow where the resize was
predicted at 0.076 ns. Why the second half, whose pins did not change,
came out 198 um shorter was not found. Bank 9's feed at slow in each
round is given below.

=====================================  ========  ========  ========
Stage at slow (ns)                     Round 0   Round 1   Round 2
=====================================  ========  ========  ========
``clkrep_g_bank_9`` stage              0.229     0.229     0.166
First wire                             0.517     0.101     0.083
``bal_1_63`` stage                     none      0.272     0.233
Second wire                            none      0.198     0.109
``clktap_g_bank_9`` stage              0.362     0.249     0.205
Pin arrival                            2.715     2.658     2.410
=====================================  ========  ========  ========

The macro offsets and the port register spread of each round are given
below. The spread is the largest distance of a port register from the
mean.

=====  ======  ===============  ===============  ===============  ===============
Round  Corner  Bank 9 offset    Every macro      Port spread      Setup / hold
                                                                  (func)
=====  ======  ===============  ===============  ===============  ===============
0      slow    0.700            0.700 to 1.366   0.396            -0.112 / +0.020
0      typ     0.338            0.338 to 0.864   0.314
0      fast    0.161            0.161 to 0.584   0.256            hold -0.070
1      slow    0.767            0.766 to 1.342   0.231            -0.141 / -0.002
1      typ     0.431            0.431 to 0.854   0.178
1      fast    0.257            0.257 to 0.582   0.156            hold -0.003
2      slow    1.012            0.991 to 1.339   0.120            -0.147 / -0.002
2      typ     0.590            0.590 to 0.853   0.102
2      fast    0.368            0.368 to 0.581   0.086            hold +0.010
=====  ======  ===============  ===============  ===============  ===============

4 Not run
=========

Trial A ran with the first model of the cut, and trial B (section 5)
with the model as committed. The ECO, the views, ``make
clock-agreement``, the GDS and sign-off were not run, so the setup miss
of -0.147 ns at slow is the balance stage's figure before the ECO's
repair. The slew at bank 9's clock pins was not checked beyond the
timer's 0.055 ns at the tap's output on the round 2 database.

5 Trial B
=========

Trial B ran the committed script from round 0 of trial A, which it
shares. In round 1 the macro step resized the feed's driver and did not
cut the feed (the cut was predicted at -0.030 ns):

.. code-block:: text

   resize clkrep_g_bank_9 sg13g2_buf_8 -> sg13g2_buf_16 on clkrep_g_bank_9_net (0.517 ns wire, 0.229 ns stage) (-0.116 ns)

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold clk_ant  result
   0      8_finish        0.396    0.314    0.256    0.700    1.366    0.716   -0.112   -0.070       0  start
   1      8_balance_1     0.237    0.173    0.152    0.991    1.341    0.113   -0.136   -0.034       0  kept, from round 0

Bank 9's pins advanced by 0.305 ns at slow, against the 0.116 ns that
the timer gave on the old parasitics. The new master changed the
driver's pins, so the round cleared the feed's wires and routed it
again, this time round the column's east edge at 1,927 um, and most of
the gain came from that route. Its layers and wire delay were not
measured. The offsets after round 1 are given below.

=====  ======  ===============  ===============  ===============  ===============
Round  Corner  Bank 9 offset    Every macro      Port spread      Setup / hold
                                                                  (func)
=====  ======  ===============  ===============  ===============  ===============
1      slow    1.015            0.991 to 1.341   0.237            -0.136 / +0.009
1      typ     0.553            0.553 to 0.852   0.173
1      fast    0.320            0.320 to 0.580   0.152            hold -0.034
=====  ======  ===============  ===============  ===============  ===============

The clock report still failed after round 1 on the port register spread
at every corner (0.237, 0.173 and 0.152 ns against 0.150 ns), and no
longer on the macros. Round 2 of trial B, which made no macro move,
widened the spread and was refused, and the stage was stopped there for
time, so trial B did not reach a passing balance:

.. code-block:: text

   2      8_balance_2     0.240    0.199    0.161    0.971    1.338    0.150   -0.142   -0.027       0  refused, from round 1
   clock balance: repair round 3 follows from 8_balance_1

6 Weaknesses
============

Both trials gained far more from routing the feed again than the moves
were predicted to give: 0.248 ns for a resize predicted at 0.076 ns in
trial A, and 0.305 ns for one predicted at 0.116 ns in trial B. The new
routes were 200 um shorter or took the other edge of the column. The
model times a resize on the old wire and a cut on the old wire's share,
so it cannot foresee that, and a macro whose feed is already short on
Metal4 and Metal5 will gain only the predicted step. The judge measures
no gain for the macro moves, since their rows carry no predicted step.
The cut is placed on the routed wire, but the legalizer may still move
it (about 30 um on trial A).

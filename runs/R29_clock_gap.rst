.. ---------------------------------------------------------------------
.. R29_clock_gap.rst : balance against clock report on run R29
.. ---------------------------------------------------------------------

==========================================
Run R29, clock report against the balance
==========================================

The balance stage of run R29 ended on ``8_balance_2`` with a port register
spread of 0.091 ns at slow, and the clock report on the views of the final
database (``9_eco_1``) read 0.123 ns. Typical and fast agree (0.078 and
0.073 ns in both). This record traces the 32 ps on that run's saved files.
Nothing was rebuilt for it but one trial round, described in section 3.

1 Where the 32 ps are
=====================

The balance's round 2 arrival files and the views' files list the same
1,606 sinks, and both take the mean of the same 1,557 core_clk port
registers. At slow all but 29 sinks agree within 0.5 ps. Those 29 all sit
below clock nets whose extracted capacitance differs between the two
databases, as given below (capacitance at slow, scaled by 1.12 as extracted).

===================================  ==============  ==========================  =======  =======  =======
Net above the sinks                  Capacitance fF  Sinks                       Slow ps  Typ ps   Fast ps
===================================  ==============  ==========================  =======  =======  =======
``clkrep_balance_1_76_net``          125.1 to 85.1   bank 5 ``addr_q[2,3,7]``    -49.1    -34.8    -23.4
``clkrep_balance_3_7_net``           122.2 to 89.6   channel B ``ce_n[0]``       -36.3    -23.3    -14.1
``clkrep_balance_3_21_net``          110.7 to 90.1   bank 2 ``addr_q[4]``        -25.0    -17.2    -11.3
``clkrep_balance_2_14_net``          146.9 to 134.8  channel B ``ale``, ``cle``  -14.1    -8.9     -6.6
``clknet_4_7_0_core_clk_core_regs``  38.5 to 33.3    11 registers                -3.9     -2.5     -1.6
``clkrep_balance_3_29_net``          89.9 to 92.3    bank 5 ``addr_q[0,1,5,6]``  +2.8     +1.9     +1.2
two leaf nets                        within 0.7      7 registers                 under 1  under 1  under 1
===================================  ==============  ==========================  =======  =======  =======

At slow the balance's widest registers were bank 0's ``ren_q`` at
+0.0906 ns and the spare RAM's ``ren_q`` at -0.0904 ns from the mean of
3.0291 ns. Bank 5's ``addr_q[2]``, ``[3]`` and ``[7]`` were at -0.0745 ns,
and moved to -0.1235 ns in the views, which is the 0.123 ns of the clock
report. The mean moved by 0.2 ps. At typical and fast the same registers
stay inside the widest ones, so those corners did not change.

The ``clock_arrivals`` sessions below reproduce both files exactly (no
sink differs), each with one corner loaded:

.. code-block:: text

   8_balance.odb, 8_balance_round2_slow.spef   core_clk  1557  3.029  2.939  3.120  0.091  0.150
   final.odb, sittellon_nb_slow_1p08V_125C     core_clk  1557  3.029  2.905  3.120  0.123  0.150

Along bank 5's path the repeater ``clkrep_balance_1_76`` gets 12 ps
faster on the lighter net, the wire to ``clktap_balance_1_76`` 15 ps
faster, and the tap 21 ps faster on the sharper input edge (0.141 to
0.101 ns).

2 Cause
=======

The ECO changed the two nets. Round 1 of the balance had sized
``clktap_balance_1_76`` and ``clktap_balance_3_7`` from ``sg13g2_buf_8``
down to ``sg13g2_buf_4``, whose input gate area is 0.3146 um2 against
0.7254 um2. Their input nets (about 760 and 650 um, mostly on Metal4) thus
went from ratios of about 118 and 101 to 272 and 233 on Metal4, against the
rule's 200. The balance's route only counted antennas (5 nets after
round 1 and 4 after round 2), and its judge passed round 2. The ECO's
round 0 listed them:

.. code-block:: text

   # antenna check of 8_balance
   antennas	4
   net	clkrep_balance_3_7_net
   net	clkrep_balance_1_76_net
   net	net8581
   net	net8942

Its round 1 put ``ANTENNA_430`` on ``clkrep_balance_1_76_net`` and
``ANTENNA_429`` on ``clkrep_balance_3_7_net``, and both nets were routed
again. Their new routes left the long parallel runs that they had beside
``clkrep_balance_2_14_net`` (16.5 fF of coupling) and
``clkrep_balance_3_21_net`` (25.5 fF), so all four nets lost capacitance,
and the registers below them came early. The ECO touched no other clock
cell on the port register paths.

The measurement was not at fault, as the checks below show.

==============================  =================================================================
Suspect                         Finding
==============================  =================================================================
Extraction                      Same method in both: the balance's round 2 SPEF equals the ECO's
                                round 0 SPEF of the same database, and the ECO's round 1 SPEF
                                equals the views' SPEF, after the date line
Corners in one session          The balance's measurement and the views load one corner each
                                (``read_corner``), and both files were reproduced exactly
Reference                       The mean of the port registers in both
Register set                    The same 1,606 sinks and 1,557 port registers
Rounding                        0.0906 and 0.1235 ns, printed as 0.091 and 0.123 ns
==============================  =================================================================

3 Fix and trial
===============

The balance's route now gives its clock nets their diodes before the
round is measured, with the ECO's own two passes (``repair_routed_antennas``
in ``flow/reroute.tcl``, which both stages call). The extraction session of
each round writes the clock nets over the antenna ratio to
``reports/8_balance_roundN_antennas.tsv``, and ``scripts/balance_rounds.py``
passes no round that has any, so the balance cannot end on a measurement
that the ECO will undo.

Round 2 was run again with these scripts on copies of run R29's round 1
files (``8_balance_1.odb``, its SPEF files and round files), at 2 threads.
It made the same 27 corrections. Its first detailed route left 4 antenna
nets, as in run R29, and the two diode passes gave ``ANTENNA_430`` and
``ANTENNA_429`` to the two clock nets, and diodes to four data nets. The
two clock nets came out at 84.9 and 89.6 fF, as in the ECO. The round's
figures are compared below with run R29's (spread in ns).

==============================  ========  ========  ========  =======  ===========================
Measurement                     Slow      Typical   Fast      clk_ant  Verdict
==============================  ========  ========  ========  =======  ===========================
R29 balance, round 2            0.091     0.078     0.073     2        passed
R29 views of ``9_eco_1``        0.123     0.078     0.073     0        (clock report pass)
Trial, round 2                  0.122     0.078     0.073     0        repair round 3 follows
==============================  ========  ========  ========  =======  ===========================

The trial's round thus reads, before the ECO, what the views read after
it, and the judge goes on to a third round because 0.122 ns is over the
0.120 ns margin. Setup at slow (+0.031 ns) and hold at fast (-0.014 ns)
are as in run R29. Every sink came about 11 ps earlier, because
``clkrep_spi_mux_net``, which feeds the whole core tree, kept its wire but
lost 32 fF of coupling to nets routed again in this round. That shifts the
mean and not the spread.

4 Not run
=========

The third round, the ECO, the views and sign-off were not run on the
trial's database. Run R29 wrote no antenna files for rounds 0 and 1, so
for the judge they were typed from the finish stage's antenna report and
the ECO's round 0 list. A data net that the ECO routes again can still
change a clock net's coupling by a few femtofarads
(``clknet_4_7_0_core_clk_core_regs`` lost 5.2 fF in run R29, and its
registers came 3.9 ps early).

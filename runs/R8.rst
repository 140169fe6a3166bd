.. ---------------------------------------------------------------------
.. R8.rst : corridor middle rows removed
.. ---------------------------------------------------------------------

==========================================
Run R8
==========================================

Run R8 cut the middle rows of every corridor. It also took up the RTL and
constraints of commit 0a45467 (byte lanes written one by one in the
channel, and the read loop split moved), so the netlist and the slack
differ from run R7 as well.

1 Cause
=======

The R7 congestion map put the worst tiles about 30 um inside the west
corridor mouths, at x = 929 um, and a second group at x = 979 um. Those
are the TopMetal1 VDD and VSS straps that cross the corridors. A corridor
held 21 rows, so each strap took 21 via stacks from Metal1 to TopMetal1
there, and every stack blocks Metal3 and Metal5 tracks in its tile:

    ('H', 928.8, 1267.2, capacity 21, usage 23)
    ('H', 979.2, 1908.0, capacity 20, usage 21)

2 Fix
=====

The floorplan keeps only the three rows next to each pin edge of a
corridor, which hold the tie cells, A_DOUT buffers and any hold cells,
and cuts the middle 13 rows at the column's edges (65 rows in all). No
follow-pin, and so no via stack, is left in the middle of a corridor.

3 Results
=========

The figures are given below.

=============================  ===========  ===========
Figure                         Run R7       Run R8
=============================  ===========  ===========
Core                           1,771.20 um  1,771.68 um
Placed cells                   35,996       35,988
Tie cells                      782          781
Repair buffers                 6,819        6,690
Utilization after repair       54.2%        54.2%
Metal3 overflow                55           63
Metal5 overflow                107          68
Overflow after 10 passes       174          144
core_clk WNS at placement      -            -7.69 ns
core_clk WNS at global route   -9.81 ns     -8.85 ns
core_clk TNS at global route   -4,776 ns    -5,632 ns
=============================  ===========  ===========

``make scan-shift`` passed on the R8 database (15 lockup latches). The
overflow left was 1 or 2 a tile at the west mouths of corridors 1, 2 and
3. The west mouth of a corridor carried 163 to 171 nets, the east one 131
to 152, and the difference is the 16 address wires and the strobes.

.. ---------------------------------------------------------------------
.. R9.rst : bank address registers moved to the east corridor ends
.. ---------------------------------------------------------------------

==========================================
Run R9
==========================================

Run R9 moved the bank ports' address registers (``addr_q``) from the west
to the east corridor ends, on the RTL and constraints of run R8.

1 Cause
=======

After run R8 the overflow lay at the west mouths of corridors 1 to 3,
one or two tracks over in tiles of 24. A count of the nets with a pin in
a corridor and another pin beyond a column edge gave 163 to 171 at the
west mouths and 131 to 152 at the east ones. The west end held the
address registers as well as the low halves, while the address pins lie
in the middle of the pin edge, as far from either end.

2 Fix
=====

The floorplan puts ``addr_q`` of both banks of a pair into the east block,
which brings both mouths near 150 wires. The packing allowance of the
blocks went from 10% to 25%, because the first try stopped in the
floorplan with ``port_0_west: no room for ... wdata_low_q[9]``.

3 Results
=========

The figures are given below.

=============================  ===========  ===========
Figure                         Run R8       Run R9
=============================  ===========  ===========
Placed cells                   35,988       36,162
Tie cells                      781          780
Repair buffers                 6,690        6,865
Utilization after repair       54.2%        54.3%
Metal3 overflow                63           21
Metal5 overflow                68           30
Overflow after 10 passes       144          55
core_clk WNS at placement      -7.69 ns     -7.73 ns
core_clk WNS at global route   -8.85 ns     -9.04 ns
core_clk TNS at global route   -5,632 ns    -5,549 ns
=============================  ===========  ===========

The overflow left lay mostly at the east mouths, in the last tile of the
corridor (x = 1,677.6 um). A TopMetal1 strap crosses there at
x = 1,682 um with a via stack at each follow-pin that the corridor keeps,
and the tiles at the macro corners have 0 to 7 tracks.

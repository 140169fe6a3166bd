.. ---------------------------------------------------------------------
.. R7.rst : Metal3 reserve lowered to 40%
.. ---------------------------------------------------------------------

==========================================
Run R7
==========================================

Run R7 routed the placement of run R6 again with a Metal3 reserve of 40%
in place of 50%.

1 Cause
=======

The R6 overflow was horizontal, on Metal3 (78) and Metal5 (128), in the
first 100 um of the west corridor mouths, where every pin escape of the
low halves and the controls turns into the corridor. A tile there has
about 21 horizontal tracks and carried 22 to 24 wires.

2 Fix
=====

The Metal3 adjustment in ``flow/groute.tcl`` is 0.40. The region
adjustment of run R6 would have limited the change to the corridors, but
it does not work in this router.

3 Results
=========

The figures are given below.

=============================  ===========  ===========
Figure                         Run R6       Run R7
=============================  ===========  ===========
Metal3 overflow                78           55
Metal5 overflow                128          107
Overflow after 10 passes       221          174
core_clk WNS at global route   -            -9.81 ns
core_clk TNS at global route   -            -4,776 ns
=============================  ===========  ===========

The congestion map still showed a column of overflowing tiles about 30 um
into each west corridor, at x = 929 um. That is where a TopMetal1 VDD
strap crosses the corridor, with a via stack at each of the corridor's 21
follow-pins.

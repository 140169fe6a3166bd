.. ---------------------------------------------------------------------
.. R24.rst : closing run attempt, stopped at the detailed route's gate
.. ---------------------------------------------------------------------

==========================================
Run R24
==========================================

Run R24 was meant as the closing run: ``DROUTE_SETUP_BAR=-1.0 make signoff
SIGNOFF_FLAGS=--record THREADS=11 BACKEND_THREADS=8 STANDIN_THREADS=4``
from an empty build folder in a checkout of commit 01f2e14. It was the
first full run with the Metal5 capacitance of the estimates and the route
stage's last design repair, and without the 800 um wire cut of run R23.
The setup bar of -1.0 ns was set so that the run would reach sign-off with
the setup that the global route left; the hold bar (-0.15 ns) and the
overflow bar (none) are fixed. The detailed route's gate stopped the run
on hold, so there is no routed database, GDS or sign-off verdict from it.

1 Stages
========

===============  =========  ===================================================
Stage            Time       Result
===============  =========  ===================================================
Synthesis        27 s       as run R23
Placement        3.0 min    core_clk +0.236 ns at slow in func and bist; tag
                            match registers at the rows (7 moved); 206 A_DIN
                            registers to drive 2, worst estimated A_DIN edge
                            0.272 ns
Tree             2.1 min    three sessions (func, shift, capture); func setup
                            -0.081 ns and hold +0.173 ns at slow after the
                            stage's repair
Global route     57 min     setup -4.951 ns before repair, -3.199 ns after the
                            first setup repair (136 endpoints), -0.579 ns at
                            the end; hold -0.450 ns (slow) and -0.387 ns
                            (fast); 21 overflow boxes
Detailed route   gate       214 nets of the overflow boxes routed again,
                            overflow 0; stopped on hold
===============  =========  ===================================================

The detailed route's log ends with the lines below.

.. code-block:: text

   Overflow nets rerouted: 214, overflow now 0
   Before detailed route: overflow 0, setup -0.580 ns, core_clk setup -0.580 ns (func) -0.580 ns (bist) against -1.000 ns, hold -0.387 ns
   Error: detail_route.tcl, 123 global route is not ready for detailed routing

2 Cause: clock nets routed round the bank column
================================================

The worst setup path at the end of the global route, from
``u_chan_a.filling`` to ``u_chan_a.word_next[0]`` (-0.580 ns), was
launched at 4.087 ns and captured at 2.889 ns. Its launch clock passed
``clkbuf_7_91__f_core_clk_core_regs``, whose net was estimated at
0.648 pF, and the leaf driver behind it took 1.077 ns. That net joins leaf
drivers on both sides of the bank column, 1,185 um apart, and its global
route was 2,887 um long.

The database of the tree stage was routed once more without repair (2
threads), and the clock latency at all 6,621 register and latch clock pins
was compared with the tree stage's placement estimate. On that route the
latency rose by 0.275 ns at the median, 1.106 ns at the 99th percentile and
1.145 ns at most. Of the clock nets over 200 um in span, 79 were routed at
over 1.5 times their span. The clock nets may use only Metal4 and Metal5,
Metal4 does not cross the macros, and the route held 15% of both layers in
reserve. The worst net, ``clknet_7_71__leaf_core_clk_core_regs`` (leaf
drivers 1,097 um apart), went up to the core's north edge, along it on
Metal5 for 1,534 um and down again: 3,132 um of route.

The same tree database was routed with other reserves and layers, without
repair, on 2 threads each. Latency rise is over the tree stage's estimate,
at the 6,621 clock pins. None of the routes left overflow.

=====================================  =========  ========  ========  ===========
Route                                  median ns  99th ns   max ns    nets > 1.5x
=====================================  =========  ========  ========  ===========
Clocks Metal4-5, reserve 0.15 on both  0.275      1.106     1.145     79
Clocks Metal2-5, reserve 0.15          0.645      1.910     2.036     (not counted)
Clocks Metal3-5, reserve 0.15          0.457      1.314     1.452     (not counted)
Clocks Metal4-5, Metal5 reserve 0      0.233      0.538     1.259     (not counted)
Clocks Metal4-5, no reserve on either  0.161      0.416     0.917     44
=====================================  =========  ========  ========  ===========

Without the reserve on Metal4 and Metal5, the four worst column-crossing
nets came to 1.00 to 1.57 times their span, and the routed wire on all
layers fell by 9%. Commit 2c6b6ff takes the reserve off both layers in the
route stage and in the detailed route's reroute of overflow boxes. The
nets still routed at over 1.5 times their span include short nets in the
east band on both sides of the spare RAM (``clknet_split_19``, 203 um
apart, 706 um of route) and trunk nets inside the column's corridors.

The hold miss at the fast corner (-0.387 ns) was on the scan input of
``u_chan_a.return_word[39]``, with three more below 0.1 ns. It was not
traced further, since the run with the new reserves replaces it.

3 Not run
=========

The detailed route, the finishing, the ECO, GDS, views, sign-off, the
stand-in, the project's own checks of the final database and the kit's
extra DRC rules did not run.

.. ---------------------------------------------------------------------
.. R23.rst : closing run attempt, stopped at the detailed route
.. ---------------------------------------------------------------------

==========================================
Run R23
==========================================

Run R23 was meant as the closing run: ``DROUTE_SETUP_BAR=-0.6 make signoff
SIGNOFF_FLAGS=--record THREADS=11 BACKEND_THREADS=8 STANDIN_THREADS=4``
from an empty build folder in a checkout of commit 9c2de78. It stopped in
the detailed route with 55 violations, so there is no finished database,
GDS or sign-off verdict from it. Run R21 stays the last signed-off
database.

1 Stages
========

The stage times and results are listed below.

===============  =========  ===================================================
Stage            Time       Result
===============  =========  ===================================================
Synthesis        24 s       as run R22
Placement        2.8 min    core_clk +0.236 ns at slow; tag match +1.69 ns;
                            206 A_DIN registers to drive 2, worst estimated
                            A_DIN edge 0.272 ns
Tree             2.2 min    as trial G5 of run R22; setup -0.145 ns, hold
                            +0.188 ns at slow after the stage's repair
Global route     57 min     1,334 long wires cut at 800 um (2,325 buffers);
                            setup -0.333 ns, hold -0.015 ns (slow) and
                            -0.014 ns (fast); 1,241 overflow boxes
Detailed route   46 min     1,540 nets of the overflow boxes routed again,
                            overflow 0; 55 violations after 40 iterations,
                            stage failed
===============  =========  ===================================================

The detailed route's log ends with the lines below.

.. code-block:: text

   Before detailed route: overflow 0, setup -0.333 ns, core_clk setup -0.333 ns (func) -0.333 ns (bist) against -0.600 ns, hold -0.014 ns
   Detailed-route violations: 55
   Error: detail_route.tcl, 158 detailed route ends with 55 violations

All 55 markers are Metal5 shorts between signal nets and the VDD or VSS
straps, for example ``net4679`` against VDD at (961.24, 864.14) um, in the
bank column and east of it.

2 Cause and fix
===============

The 800 um wire cut was judged on trial G5's global-route estimates alone,
where it took the worst setup path from -0.72 to -0.30 ns, and it had not
been through an incremental route. In the run it added 2,325 buffers and
the incremental routes after it left 1,241 overflow boxes, against none in
G5. Setup improved by only 0.39 ns over G5 and the detailed route could not
clear the crowded Metal5. The cut is taken out of the route stage.

The next full run also takes two changes found while this run was going,
neither of which has been through a full run yet:

- The estimates take Metal5 at 1.97e-4 pF/um, fitted to the kit's
  extraction of the R22 scratch database (43,046 nets), where the
  platform gives 8.57e-5 pF/um. Metal2 to Metal4 agree within 12%. This
  also sets the clock nets' estimate, which now follows Metal4 and Metal5.
- The route stage runs ``repair_design`` once more after its last setup
  repair and reroute. Without it, three ``A_BIST_ADDR`` pins stood over the
  fast corner's 0.38 ns limit (up to 0.444 ns) on trial G3.

3 Not run
=========

The finishing, ECO, GDS, views, sign-off, stand-in, the project's own
checks of the final database and the kit's extra DRC rules did not run.
The ECO in rounds (commit 044c81b) ran only on the scratch database of
trial G3 with the constraints of commit 7e6aaf8: there it stopped after
round 2 without gain, with setup -0.090 ns on 21 endpoints and three scan
entry holds that the later constraints exclude.

.. ---------------------------------------------------------------------
.. R26.rst : the closing run in one call from an empty build folder
.. ---------------------------------------------------------------------

==========================================
Run R26
==========================================

Run R26 is ``make signoff SIGNOFF_FLAGS=--record THREADS=11
BACKEND_THREADS=8 STANDIN_THREADS=4`` from an empty build folder in a
checkout of commit fd35e29, the release commit of release 1.1, without
``DROUTE_SETUP_BAR``. It is the one call from an empty folder at one
commit that run R25, made in three calls, was not. Every stage ran, from
synthesis to the project's own checks, on this machine.

1 Verdict
=========

.. code-block:: text

   Before detailed route: overflow 0, setup 0.113 ns, core_clk setup 0.113 ns (func) 0.113 ns (bist) against 0.050 ns, hold 0.022 ns
   Detailed-route violations: 0
   ECO FAILED: round 2 did not improve on 9_eco_1, which is kept with setup -0.014 ns on 1 endpoint
   SIGNOFF OPEN sittellon_nb (not signed off): 25 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults, record
   CLOCK REPORT FAIL

The four open checks are the 'tool:' rows of ``signoff/pending``. ``make``
exits 1, because the project's clock report fails, as on run R25.

2 Same as run R25
=================

Run R26 repeated run R25 figure for figure, as compared below.

- The global route's first timing (setup -3.606 ns, hold -0.344 ns at
  slow) and the detailed route's gate line are those of run R25.
- The ECO's table (``reports/9_eco.txt``) is identical to run R25's.
- The 20 figures that ``--record`` writes to ``runs/signoff.csv`` are
  identical, among them setup +0.094905 ns, hold +0.050075 ns, 802,515 um2
  of cells and 4.84163e6 um of wire.
- The stand-in's power and drop (core 44.24 mW streaming, clock tree
  22.45 mW, worst drop 0.972% VSS in bank 4's BIST pass), the
  current-density check (three windows pass), the clock report (0.381,
  0.264 and 0.203 ns at slow, typical and fast), scan shift, the
  four-state reset run, the memory BIST on the netlist, the views check,
  the floorplan check (utilization 57.7%) and the 42,999 placed cells.

The records of run R25 (``runs/R25.rst``, ``runs/R25_extra_drc.rst``) and
its pictures therefore stand for run R26 too. The kit's extra DRC rules
ran on run R25's GDS only, and ``signoff run --release`` on run R25's
database only.

3 Stage times
=============

=================  ==========
Stage              Time
=================  ==========
Synthesis          34 s
Placement          3.3 min
Tree               2.3 min (three sessions)
Global route       16.3 min
Detailed route     15.6 min
Finishing          37 s
ECO rounds         repair 64 s and 48 s, route 207 s and 181 s
GDS fills          192 s (metal), 131 s (refill), 8 s (front end)
=================  ==========

The run began at 22:03 and its last check ended at 23:31 UTC, on a
machine that also ran ``.ci/run`` in a fresh clone for 12 minutes during
its global route.

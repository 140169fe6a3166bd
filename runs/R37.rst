.. ---------------------------------------------------------------------
.. R37.rst : the analog pads' transition, measured on a rebuilt layout
.. ---------------------------------------------------------------------

==========================================
Run R37
==========================================

Run R37 rebuilds the hand-off layout to measure the transition at the two
analog supply pads, which sign-off's electrical check does not count. It
is one ``make signoff SIGNOFF_FLAGS=--record`` with the default thread
counts, from an empty build folder in a fresh checkout of commit 1361206,
begun at 09:29 UTC and ended at 11:46 UTC with exit status 0, not stopped,
resumed or helped by hand. Commit 1361206 has the design and flow files of
commit d603465 (run R36); the commits between them change only documents.
Two sessions then read the finished database, as given in section 2.

1 Verdict
=========

The run printed the lines below, the same as run R36.

.. code-block:: text

   Before detailed route: overflow 0, setup 0.059 ns, core_clk setup 0.059 ns (func) 0.059 ns (bist) against 0.050 ns, hold 0.080 ns
   CLOCK BALANCE PASSED in round 3: 8_balance_3 meets the clock report within the 0.120 ns margin
   ECO CLEAN: 9_eco_2 meets every figure after 2 repair rounds
   Port trim route: 0 router markers, 0 antenna nets
   SIGNOFF OPEN sittellon_nb (not signed off): 24 passed; open: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record
   goal streaming core 31.46 mW, limit 33.00: PASS
   goal bist_bank4 core 43.80 mW, limit 46.22: PASS
   CLOCK REPORT PASS

The figures read from this run and compared with run R36 are equal:
setup +0.033 ns, hold +0.032 ns, worst clock slew 127.5 ps, electrical 37
of 37, 44,465 placed cells, 31.46 mW streaming and 43.80 mW in bank 4's
BIST pass. The current density, grid report, power table, timer
comparison, scan shift, scan capture, views and floorplan checks passed.
The run's GDS was not compared with run R36's, whose build folder is gone,
and the kit's extra DRC rules were not run.

2 The analog pads' transition
=============================

The kit's Liberty gives ``sg13g2_IOPadAnalog`` one timing arc, from its
``pad`` pin to itself, with a delay of 1,000 ns and a transition of 200 ns
in every entry of its tables, in every corner's file. The design's SDC
holds every pin to a transition of 4.5 ns (``set_max_transition 4.5
[current_design]``, timing constraints, section 3.3). Sign-off's modes
read ``constraints/signoff/analog_pads.sdc`` beside each mode's SDC, and
that file disables the arc.

A sign-off run on this run's finished database with the same
configuration, but without ``constraints/signoff/analog_pads.sdc`` in the
modes (a copy in the build folder, ``signoff run ... --only electrical``
with its own ``--out``, 54 s), failed the electrical check on the twelve
slew items, and on no other item:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst pad_ana_s0/pad 200 ns (at most 4.5), pad_ana_s1/pad 200 ns (at most 4.5)

with the same text for ``slew/MODE/CORNER`` in each of the modes func,
bist, shift and capture at slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C. Its timing reports give the four pins in each of the
twelve:

======================================  ==========  =========
Pin                                     Transition  Limit
======================================  ==========  =========
``pad_ana_s0/pad``                      200 ns      4.5 ns
``pad_ana_s1/pad``                      200 ns      4.5 ns
``IO_BOND_pad_ana_s0/pad``              150 ns      4.5 ns
``IO_BOND_pad_ana_s1/pad``              150 ns      4.5 ns
======================================  ==========  =========

Capacitance, fanout and the port buffers passed in that run. The same
configuration with the file, as in the run's sign-off, passes 37 of 37.

An OpenROAD session of its own read the finished database at slow with the
func SDC and without the file. ``check_setup -verbose -loops`` reported no
loop, and ``report_disabled_edges`` listed no edge of the analog pads, so
the timer cuts no loop on the arc: the file's only effect is to take the
arc, and with it the four pins' transitions, out of the timer. Reading the
file in the same session removed the four pins from ``report_check_types
-max_slew -violators`` and listed the two arcs as disabled by constraint.

The four pins carry the analog group's supply and no digital signal, and
no change to the design moves the model's 200 ns. The transition limit is
not eased, so the twelve items are a known miss of the chip (README,
release notes 1.7.1, section 3). They are not on the pending list, since
sign-off is not at fault.

.. ---------------------------------------------------------------------
.. R20_extra_drc.rst : the kit's extra DRC rules on run R20's GDS
.. ---------------------------------------------------------------------

==========================================
Run R20, extra DRC rules
==========================================

The sign-off configuration leaves the kit's extra rules out of the full
run, as a release run does over 10,000 cells. They were run once on run
R20's final GDS in a run of their own, so that the GDS handed off has been
through every rule of the kit. A copy of ``signoff/sittellon_nb.toml`` (commit
cd81868) was made in the build folder with ``extra_rules = true`` and its
``[files]`` pointing at run R20's synthesized netlist, final database and
final GDS, and was run with signoff 1.6d as

.. code-block:: text

   signoff run build/drc_extra/sittellon_nb.toml --only drc -j 2 --out build/signoff/drc_extra

It started at 22:34 UTC on a machine shared with flow runs and ended
after 6,748 s with the lines below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6748 s
   SIGNOFF PARTIAL sittellon_nb (not signed off): 1 passed; not run: lock, ...

The deck item reads "ran 863 KLayout rules, density", against 591 in the
full run R20, and the GDS was held to the database as before (0 shapes
missing, 0 cells differing). The verdict is PARTIAL only because
``--only`` left the other checks out.

1 Results
=========

The decks of the run and their markers are listed below. The extra deck
(``sg13g2_maximal.drc``) runs flat on one thread and reported "Number of
DRC errors for maximum rule set: 0" over its 292 rules.

==============================  ===========  ========  ==================================
Deck                            Wall time s  Markers   Rules with markers
==============================  ===========  ========  ==================================
Extra rules (maximal runset)    6,274        0         none
Density                         2,181        0         none
Front end                       423          0         none
Back end                        570          994       Pad.fR_M2 (570), Pad.fR_TM2 (104),
                                                       Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
                                                       Pad.fR_TM1 (80 each)
N-well and buried layer         247          0         none
==============================  ===========  ========  ==================================

The 994 back-end markers are those of the full run R20, where the kit's
bond pad meets its I/O cell inside black boxes, and sign-off notes them
and does not count them. The decks ran two at a time, so the run's wall
time is set by the extra deck. On run R14's GDS the extra rules took 160
of 172 minutes. They took 105 minutes here.

2 Not checked
=============

The decks read the design's top cell only. The eight unreferenced kit fill
cells that run R20's GDS holds beside it (backend document, section 6)
were therefore not read, and the GDS still has to lose them before it is
handed off. The kit's pad, corner, filler and SRAM cells are black boxes
to the decks, as in every run.

.. ---------------------------------------------------------------------
.. R25_extra_drc.rst : the kit's extra DRC rules on run R25's GDS
.. ---------------------------------------------------------------------

==========================================
Run R25, extra DRC rules
==========================================

The sign-off configuration leaves the kit's extra rules out of the full
run. They ran once on run R25's final GDS (``final.gds`` of the second
``make signoff`` call, commit b18c5e6), in a run of their own, as on run
R20. A copy of ``signoff/sittellon_nb.toml`` with ``extra_rules = true``
and no other change was written to ``build/drc_extra/`` and run with
signoff 1.6d from the checkout's root, beside the first sign-off of run
R25 on the same machine:

.. code-block:: text

   signoff run build/drc_extra/sittellon_nb.toml --only drc -j 2 --out build/signoff/drc_extra

It ended after 3,187 s with the lines below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3184 s
           note: not counted: 994 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL sittellon_nb (not signed off): 1 passed; not run: lock, design, ...

The deck item reads "ran 863 KLayout rules, density", and the GDS was held
to the database (0 shapes missing, 0 cells differing). The verdict is
PARTIAL only because ``--only`` left the other checks out.

1 Results
=========

==============================  ========  ==========================================
Deck                            Markers   Rules with markers
==============================  ========  ==========================================
Extra rules (maximal runset)    0         none ("Number of DRC errors for maximum
                                          rule set: 0")
Density                         0         none
Front end                       0         none
Back end                        994       Pad.fR_M2 (570), Pad.fR_TM2 (104),
                                          Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
                                          Pad.fR_TM1 (80 each)
N-well and buried layer         0         none
==============================  ========  ==========================================

The 994 back-end markers are those of runs R20 and R25's full sign-off,
where the kit's bond pad meets its I/O cell inside black boxes; sign-off
notes them and does not count them. The run took 53 minutes here, against
105 minutes on run R20's GDS.

2 Not checked
=============

The insides of the black boxes (the SRAM macros, the bond pads, the I/O
cells and fillers) are not checked by either run, as sign-off's note lists.

.. ---------------------------------------------------------------------
.. R20_grid.rst : supply grid of run R20 at 1.25 times peak power
.. ---------------------------------------------------------------------

==========================================
Run R20, supply grid
==========================================

This record judges the supply grid of run R20 on the stand-in copy of its
final database (``final_noana.odb``), with the scripts of the commit that
adds it. Sign-off's power and IR checks of the streaming window and of the
whole BIST run are run R20's own stand-in runs. The BIST pass of bank 4
(170.0 to 186.5 us of the bench's bist run) was run afterwards on the
same copy with the configuration that ``make standin-bist-bank4`` writes,
four threads, power 232 s and IR 390 s. ``make grid-report`` (3.3 minutes)
and ``make current-density-bist`` read the three sign-off folders. The
drop maps ``R20_drop_*.png`` are generated files, written by
``scripts/drop_map.py`` in ``make grid-report``. The tables and the maps
are described in the backend document, section 10.

1 Cause
=======

Run R20 left the BIST over the streaming peak in the core (61.5 against
57.3 mW) and in the VSS drop (1.34% against 1.30%), against the
specification's statement that streaming is the peak. The grid report
splits the difference by group and instance:

.. code-block:: text

   group                        streaming          bist    bist_bank4
   clock tree                       35.14         35.02         35.09
     behind the gates                0.23          0.19          0.25
   macros                            0.17          6.89         14.01
   core                             57.33         61.48         69.18
     u_core.g_bank[4].u_port.u_sram.u_macro    0.014     0.676     7.035
     u_core.g_bank[0].u_port.u_sram.u_macro    0.019     0.671     0.754

The clock tree and the clock gates draw the same in every window. The
rise is in the macros. Over the whole BIST run it is the BIST data pins of
all eleven macros, and the March accesses are nearly lost to the power
check's state probabilities. In one macro's pass the tested macro draws
7.04 mW and each idle one 0.754 mW, and the core reaches 69.2 mW.

2 Fix
=====

No design change was made. The specification now names the BIST pass of
one macro as the peak of the core, and the grid is judged on all three
windows. The table below compares the figures of the streaming window
with those of the worst window.

=============================  ===============  ====================
Figure                         Streaming        BIST pass of bank 4
=============================  ===============  ====================
Core power                     57.3 mW          69.2 mW
VSS drop at the window         1.295%           1.420%
VSS drop at 1.25 x             1.62%            1.78% (limit 2%)
VDD drop at 1.25 x             1.14%            1.36%
Worst judged current density   21.4% (TopVia2)  29.2% (Metal5 strap)
Follow-pins (not judged)       97.4%            103.5%
=============================  ===============  ====================

``scripts/current_density.py`` passes on all three windows:

.. code-block:: text

   straps             11956 VSS  Metal5        0.933     1.60 um     29.2  (939.56, 460.66) on straps Metal5 (1292.72, 460.66)
   rails             478913 VSS  Metal1        0.455     0.44 um    103.5  (922.49, 430.92) on rails Metal1 (1468.25, 430.92)  (information)
   CURRENT DENSITY PASS

3 Open
======

The Metal1 follow-pin below the west end of bank 0 exceeds 70% of the
LEF limit at 1.25 times in every window, and the limit itself in the
bank 4 pass. The check reads the cut limits per cut, whereas the
specification, section 7.4, reads them per um2 of cut, under which the
Via1 to Via4 stacks would use 421% of the limit. The power check loses
about 1.2 mW of the tested macro's access energy in the bank 4 window.
The BIST passes of the other ten macros, the slow and fast corners and a
dynamic drop analysis were not run.

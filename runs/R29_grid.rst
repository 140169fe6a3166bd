.. ---------------------------------------------------------------------
.. R29_grid.rst : supply grid of run R29 at 1.25 times peak power
.. ---------------------------------------------------------------------

==========================================
Run R29, supply grid
==========================================

This record judges the supply grid of run R29 on the stand-in copy of its
final database (``final_noana.odb``), which carries the ECO's kept round.
``make signoff`` ran sign-off's power and IR checks on the copy in the
streaming window, the whole BIST run and the BIST pass of bank 4, with four
threads each, and ``make current-density``, ``make current-density-bist``
and ``make grid-report`` read the three sign-off folders and passed. The
power table (``runs/R29_power_table.txt``) fails on the streaming core
goal alone. The drop maps ``R29_drop_*.png`` are the grid report's,
copied unchanged.

1 Power by group
================

The grid report's groups of runs R28 and R29 are given below, in mW. The
gates and free registers are those of run R28, so the registers draw as
before, and the clock tree drew 0.41 mW more for the balance's extra
taps and delays.

=========================  =========  =========  =========  =========  =========  =========
Group                      Streaming             BIST                  Bank 4
Run                        R28        R29        R28        R29        R28        R29
=========================  =========  =========  =========  =========  =========  =========
Core logic                 15.67      15.68      12.69      12.67      13.11      13.08
   gated registers         3.76       3.76       2.35       2.34       2.53       2.53
   free registers          8.31       8.31       8.45       8.45       8.63       8.64
   other logic             3.61       3.61       1.89       1.87       1.94       1.92
Clock tree                 19.47      19.88      18.75      19.19      18.75      19.20
   ahead of the gates      17.38      17.83      17.35      17.80      17.35      17.80
   clock gates             0.89       0.89       0.83       0.83       0.83       0.83
   behind the gates        1.20       1.17       0.57       0.57       0.57       0.57
Macros                     0.16       0.16       6.84       6.84       13.93      13.93
Core                       35.30      35.72      38.28      38.70      45.80      46.22
Pads                       130.99     130.99     33.22      33.22      28.91      28.91
Total                      166.30     166.71     71.50      71.93      74.71      75.13
Core at 1.25 x             44.13      44.65      47.85      48.38      57.25      57.77
=========================  =========  =========  =========  =========  =========  =========

The BIST pass of bank 4 stays the peak of the core and streaming the peak
of the chip. The streaming core misses its goal:

.. code-block:: text

   fail core_power_mw: 35.722 (at most 33)
   goal streaming core 35.72 mW, limit 33.00: FAIL
   goal bist_bank4 core 46.22 mW, limit 56.14: PASS

2 Static drop
=============

The grid report's drop table is given below. The limit is 1.6% at the
window's power.

==========  ====  =======  ===========  ===========  ===========  ==================================
Window      Net   Drop mV  % at window  % at 1.25 x  R28, % at    Worst node (grid report), um
                                                     window
==========  ====  =======  ===========  ===========  ===========  ==================================
streaming   VDD   6.22     0.518        0.648        0.527        FILLER_373_2738 (1716.00, 1810.62)
streaming   VSS   7.54     0.629        0.786        0.658        FILLER_105_384 (585.36, 801.36)
bist        VDD   5.59     0.466        0.582        0.481        FILLER_373_2738 (1716.00, 1810.62)
bist        VSS   7.87     0.656        0.820        0.686        FILLER_131_832 (800.40, 899.64)
bist_bank4  VDD   6.70     0.558        0.698        0.538        FILLER_237_1857 (1292.40, 1296.54)
bist_bank4  VSS   8.95     0.746        0.932        0.762        rdata_low_q[23] of bank 4 (786.66, 1209.90)
==========  ====  =======  ===========  ===========  ===========  ==================================

3 Current density
=================

``scripts/current_density.py`` passed in all three windows. The worst
segments are given below in percent of the LEF limit at 1.25 times. The
bar is 70%, and cell pins are given for information only.

===================  ====  =========  =====  =====  ======  ===========
Class                Net   Layer      strm   bist   bank 4  R28, bank 4
                                      %      %      %       %
===================  ====  =========  =====  =====  ======  ===========
Pad connections      VSS   TopMetal1  3.3    3.6    4.4     4.3
Metal5 straps        VSS   Metal5     11.5   12.3   17.7    17.7
TopVia2 vias         VSS   TopVia2    13.0   14.2   17.1    17.0
TopVia1 vias         VSS   TopVia1    7.5    11.3   16.2    16.2
Via1 to Via4 vias    VDD   Via1-4     12.7   12.7   12.8    11.3
Pad landings         VSS   TopVia2    10.3   11.3   13.6    13.5
Follow-pins          VSS   Metal1     51.8   52.1   52.4    54.8
Cell pins            VSS   Metal1     57.0   55.3   59.9    53.7
===================  ====  =========  =====  =====  ======  ===========

The worst follow-pin segment stays on a VSS rail in the corridor between
banks 4 and 5, at (1331.05, 1300.32) um.

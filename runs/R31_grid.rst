.. ---------------------------------------------------------------------
.. R31_grid.rst : supply grid of run R31 at 1.25 times peak power
.. ---------------------------------------------------------------------

==========================================
Run R31, supply grid
==========================================

This record judges the supply grid of run R31 on the stand-in copy of its
final database (``final_noana.odb``), which carries the ECO's round
(``runs/R31.rst``). ``make signoff`` ran sign-off's power and IR checks
on the copy in the streaming window, the whole BIST run and the BIST pass
of bank 4, with four threads each, and ``make current-density``, ``make
current-density-bist`` and ``make grid-report`` read the three sign-off
folders and passed. The drop maps ``R31_drop_*.png`` are the grid
report's, copied unchanged.

1 Power by group
================

The grid report's groups are given below in mW at the typical corner.

======================  ==========  ==========  ==========
Group                   Streaming   BIST        Bank 4
======================  ==========  ==========  ==========
Core logic              13.66       11.10       11.62
  gated registers       4.17        3.77        4.06
  free registers        5.49        5.39        5.51
  other logic           4.00        1.95        2.05
Clock tree              18.85       18.48       18.52
  ahead of the gates    16.30       16.25       16.25
  clock gates           1.13        1.06        1.07
  behind the gates      1.43        1.16        1.20
Macros                  0.16        6.84        13.93
Core                    32.67       36.42       44.07
Pads                    130.97      33.22       28.91
Total                   163.64      69.64       72.98
Core at 1.25 x          40.84       45.52       55.09
======================  ==========  ==========  ==========

2 Static drop
=============

The worst static drop of each rail is given below, at the window's power
and at 1.25 times it, against the 1.6% of the specification (the
report's own column gives the 2.0% of the limits file).

==========  ====  =======  =======  ==========  ======================
Window      Net   mV       %        x1.25 %     Worst node
==========  ====  =======  =======  ==========  ======================
streaming   VDD   5.35     0.445    0.557       (850.06, 1644.79)
streaming   VSS   7.59     0.633    0.791       (760.56, 1005.48)
bist        VDD   5.50     0.458    0.573       (701.52, 532.98)
bist        VSS   8.01     0.668    0.835       (760.56, 1005.48)
bist_bank4  VDD   6.33     0.527    0.659       (1322.84, 971.01)
bist_bank4  VSS   8.93     0.744    0.930       (760.56, 1005.48)
==========  ====  =======  =======  ==========  ======================

3 Current density
=================

At 1.25 times the window's power, the worst judged class in every window
is the Metal1 follow-pins of VDD near (1,375 to 1,383, 1,629) um, at
41.1% (streaming), 42.7% (BIST) and 42.7% (bank 4) of the LEF limit,
against the 70% bar. The cell pins beside them read up to 54.1%, which
the check reports for information only.

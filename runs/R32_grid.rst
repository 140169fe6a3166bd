.. ---------------------------------------------------------------------
.. R32_grid.rst : supply grid of run R32 at 1.25 times peak power
.. ---------------------------------------------------------------------

==========================================
Run R32, supply grid
==========================================

This record judges the supply grid of run R32, the closing run of release
1.4, on the stand-in copy of its final database (``final_noana.odb``),
which carries the ECO's round (``runs/R32.rst``). ``make signoff`` ran
sign-off's power and IR checks on the copy in the streaming window, the
whole BIST run and the BIST pass of bank 4, with four threads each, and
``make current-density``, ``make current-density-bist`` and ``make
grid-report`` read the three sign-off folders and passed. The drop maps
``R32_drop_*.png`` are the grid report's, copied unchanged.

1 Power by group
================

The grid report's groups are given below in mW at the typical corner.

======================  ==========  ==========  ==========
Group                   Streaming   BIST        Bank 4
======================  ==========  ==========  ==========
Core logic              13.65       11.10       11.61
  gated registers       4.17        3.77        4.06
  free registers        5.49        5.39        5.51
  other logic           4.00        1.95        2.04
Clock tree              18.64       18.27       18.31
  ahead of the gates    16.09       16.05       16.05
  clock gates           1.13        1.06        1.07
  behind the gates      1.42        1.16        1.20
Macros                  0.16        6.84        13.93
Core                    32.46       36.21       43.86
Pads                    130.97      33.22       28.91
Total                   163.43      69.43       72.77
Core at 1.25 x          40.57       45.26       54.83
======================  ==========  ==========  ==========

2 Static drop
=============

The worst static drop of each rail is given below, at the window's power
and at 1.25 times it, against the 1.6% of the specification (the
report's own column gives the 2.0% of the limits file).

==========  ====  =======  =======  ==========  ======================
Window      Net   mV       %        x1.25 %     Worst node
==========  ====  =======  =======  ==========  ======================
streaming   VDD   5.52     0.460    0.575       (850.06, 1644.79)
streaming   VSS   7.18     0.598    0.748       (867.12, 1156.68)
bist        VDD   5.46     0.455    0.568       (701.52, 532.98)
bist        VSS   7.56     0.630    0.787       (868.80, 990.36)
bist_bank4  VDD   6.42     0.535    0.669       (1322.84, 971.01)
bist_bank4  VSS   8.64     0.720    0.900       (809.76, 1217.16)
==========  ====  =======  =======  ==========  ======================

The worst VSS nodes moved from (760.56, 1005.48) um on run R31 to fill
cells beside the west edge of the bank column, and every window's VSS
drop fell by 0.02 to 0.04 points.

3 Current density
=================

At 1.25 times the window's power, the worst judged class in every window
is the Metal1 follow-pins of VDD near (1,372 to 1,383, 1,629) um, at
41.1% (streaming), 42.7% (BIST) and 42.7% (bank 4) of the LEF limit,
against the 70% bar. The cell pins beside them read up to 52.8%, which
the check reports for information only.

.. ---------------------------------------------------------------------
.. R30_grid.rst : supply grid of run R30 at 1.25 times peak power
.. ---------------------------------------------------------------------

==========================================
Run R30, supply grid
==========================================

This record judges the supply grid of run R30 on the stand-in copy of its
final database (``final_noana.odb``). The ECO round of run R30 was
dropped, so the copy is the balanced database without the round's hold
buffers (``runs/R30.rst``). ``make signoff`` ran sign-off's power and IR
checks on the copy in the streaming window, the whole BIST run and the
BIST pass of bank 4, with four threads each, and ``make
current-density``, ``make current-density-bist`` and ``make grid-report``
read the three sign-off folders and passed. The drop maps
``R30_drop_*.png`` are the grid report's, copied unchanged.

1 Power by group
================

The grid report's groups are given below in mW at the typical corner.

======================  ==========  ==========  ==========
Group                   Streaming   BIST        Bank 4
======================  ==========  ==========  ==========
Core logic              13.67       11.11       11.61
  gated registers       4.17        3.77        4.06
  free registers        5.50        5.39        5.51
  other logic           4.01        1.95        2.04
Clock tree              18.85       18.50       18.55
  ahead of the gates    16.32       16.28       16.28
  clock gates           1.14        1.07        1.07
  behind the gates      1.40        1.16        1.21
Macros                  0.16        6.84        13.93
Core                    32.69       36.45       44.09
Pads                    130.97      33.22       28.91
Total                   163.66      69.67       73.00
Core at 1.25 x          40.86       45.56       55.11
======================  ==========  ==========  ==========

2 Static drop
=============

The worst static drop of each rail is given below, at the window's power
and at 1.25 times it, against the 1.6% of the specification (the
report's own column gives the 2.0% of the limits file).

==========  ====  =======  =======  ==========  ======================
Window      Net   mV       %        x1.25 %     Worst node
==========  ====  =======  =======  ==========  ======================
streaming   VDD   6.09     0.508    0.635       (858.48, 601.02)
streaming   VSS   7.41     0.618    0.772       (816.00, 990.36)
bist        VDD   6.72     0.560    0.700       (858.48, 601.02)
bist        VSS   7.91     0.659    0.824       (865.44, 990.36)
bist_bank4  VDD   7.04     0.587    0.734       (858.48, 601.02)
bist_bank4  VSS   8.83     0.736    0.920       (865.44, 990.36)
==========  ====  =======  =======  ==========  ======================

3 Current density
=================

At 1.25 times the window's power, the worst judged class in every window
is the Metal1 follow-pins of VDD at (1,375 to 1,383, 1,629) um, at 40.7%
(streaming), 41.7% (BIST) and 41.8% (bank 4) of the LEF limit, against the
70% bar. The cell pins beside them read up to 56.6%, which the check
reports for information only.

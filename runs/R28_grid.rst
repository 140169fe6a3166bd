.. ---------------------------------------------------------------------
.. R28_grid.rst : supply grid of run R28 at 1.25 times peak power
.. ---------------------------------------------------------------------

==========================================
Run R28, supply grid
==========================================

This record judges the supply grid of run R28 on the stand-in copy of its
final database (``final_noana.odb``). The ECO of run R28 ended ``ECO
FAILED`` and kept the balanced database, so the final database carries no
ECO repair (record "Run R28", section 2). ``make signoff`` ran sign-off's
power and IR checks on the copy in three windows, with four threads each:
the streaming window (power 206 s, IR 301 s), the whole BIST run (117 s
and 189 s) and the BIST pass of bank 4 (103 s and 181 s, ``make
standin-bist-bank4``). ``make current-density``, ``make
current-density-bist``, ``make grid-report`` and ``make power-table`` then
read the three sign-off folders. All of them passed except the power
table, which fails on the streaming core goal. The drop maps
``R28_drop_*.png`` are the grid report's, copied unchanged (11 kB each).
The tables and the maps are described in the backend document, section 10.

1 Power by group
================

The clock gates inferred at synthesis and the change enables
(specification, section 8.1) took 8.76 mW off the core in the streaming
window and 10.34 mW in the BIST pass of bank 4. The grid report's groups
of both runs are given below, in mW.

=========================  =========  =========  =========  =========  =========  =========
Group                      Streaming             BIST                  Bank 4
Run                        R27        R28        R27        R28        R27        R28
=========================  =========  =========  =========  =========  =========  =========
Core logic                 21.63      15.67      19.41      12.69      20.00      13.11
   gated registers         1.58       3.76       1.21       2.35       1.35       2.53
   free registers          16.00      8.31       16.29      8.45       16.66      8.63
   other logic             4.05       3.61       1.92       1.89       1.98       1.94
Clock tree                 22.28      19.47      22.19      18.75      22.21      18.75
   ahead of the gates      21.65      17.38      21.61      17.35      21.61      17.35
   clock gates             0.52       0.89       0.50       0.83       0.51       0.83
   behind the gates        0.10       1.20       0.07       0.57       0.09       0.57
Macros                     0.16       0.16       6.84       6.84       13.93      13.93
Core                       44.06      35.30      48.44      38.28      56.14      45.80
Pads                       130.99     130.99     33.23      33.22      28.91      28.91
Total                      175.05     166.30     81.66      71.50      85.05      74.71
Core at 1.25 x             55.08      44.13      60.55      47.85      70.18      57.25
=========================  =========  =========  =========  =========  =========  =========

The BIST pass of bank 4 stays the peak of the core, 10.50 mW above
streaming, because its macros draw 13.93 mW, and streaming stays the peak
of the chip. The macros and the pads draw as on run R27. The streaming
core misses its goal:

.. code-block:: text

   fail core_power_mw: 35.305 (at most 33)
   goal streaming core 35.30 mW, limit 33.00: FAIL
   POWER TABLE FAIL

2 Static drop
=============

The grid report's drop table is given below, with run R27's figure at
1.25 times. The limit is 1.6% at the window's power and 2% at 1.25 times.

==========  ====  =======  ===========  ===========  ===========  ==================================
Window      Net   Drop mV  % at window  % at 1.25 x  R27, % at    Worst node (grid report), um
                                                     1.25 x
==========  ====  =======  ===========  ===========  ===========  ==================================
streaming   VDD   6.33     0.527        0.659        0.996        FILLER_240_2738 (1715.52, 1311.66)
streaming   VSS   7.89     0.658        0.822        1.081        FILLER_187_974 (869.28, 1111.32)
bist        VDD   5.77     0.481        0.601        0.981        FILLER_240_2738 (1715.52, 1311.66)
bist        VSS   8.23     0.686        0.858        1.114        FILLER_187_974 (869.28, 1111.32)
bist_bank4  VDD   6.46     0.538        0.673        0.999        wire8791 (867.32, 1213.83)
bist_bank4  VSS   9.14     0.762        0.952        1.208        FILLER_187_974 (869.28, 1111.32)
==========  ====  =======  ===========  ===========  ===========  ==================================

The drop fell by 21% to 39% against 18% to 21% for the core power, and
every worst node now lies just outside a side halo of the bank column,
beside banks 4 and 5. The ir items of sign-off's three reports
(``report.json``) give the same drops and name an instance on the same
row:

.. code-block:: text

   standin             drop/VSS  0.65775 % (at most 1.6), 7.89 mV at clkrep_balance_8_45 (848.597, 1111.02)
   standin             drop/VDD  0.52733 % (at most 1.6), 6.33 mV at ANTENNA_87 (1727.28, 1311.66)
   standin_bist        drop/VSS  0.68608 % (at most 1.6), 8.23 mV at clkrep_balance_8_45 (848.597, 1111.02)
   standin_bist        drop/VDD  0.48117 % (at most 1.6), 5.77 mV at ANTENNA_87 (1727.28, 1311.66)
   standin_bist_bank4  drop/VSS  0.76183 % (at most 1.6), 9.14 mV at clkrep_balance_8_45 (848.597, 1111.02)
   standin_bist_bank4  drop/VDD  0.53817 % (at most 1.6), 6.46 mV at wire8791 (867.317, 1213.83)

3 Current density
=================

``scripts/current_density.py`` passed in all three windows. The worst
segment of each class of the grid report is given below, in percent of
the LEF limit at 1.25 times, with the current of the bank 4 window and
run R27's figure in that window. The bar is 70%, and the SRAM pins and
cell pins are given for information only.

===================  ====  =========  =====  =====  ======  =======  ===========
Class                Net   Layer      strm   bist   bank 4  bank 4   R27, bank 4
                                      %      %      %       mA       %
===================  ====  =========  =====  =====  ======  =======  ===========
Pad connections      VSS   TopMetal1  3.3    3.6    4.3     19.525   5.2
Core ring            VSS   TopMetal2  3.0    3.3    3.9     12.438   4.6
TopMetal1 straps     VSS   TopMetal1  3.1    3.5    4.2     3.800    5.4
Metal5 straps        VSS   Metal5     11.4   12.3   17.7    0.567    19.5
TopVia2 vias         VSS   TopVia2    12.9   14.1   17.0    1.703    20.4
TopMetal1 via metal  VSS   TopMetal1  0.1    0.1    0.1     0.023    0.1
TopVia1 vias         VSS   TopVia1    7.5    11.3   16.2    1.363    17.9
Metal5 via metal     VDD   Metal5     3.3    3.4    3.4     0.042    3.4
Via4 vias            VDD   Via4       11.2   11.3   11.3    0.181    11.3
Via3 vias            VDD   Via3       11.2   11.3   11.3    0.181    11.3
Via2 vias            VDD   Via2       11.2   11.3   11.3    0.181    11.3
Via1 vias            VDD   Via1       11.2   11.3   11.3    0.181    11.3
Pad landings         VSS   TopVia2    10.2   11.2   13.5    1.354    16.2
Pad cells            VSS   TopMetal1  3.0    3.3    4.0     10.739   4.8
Follow-pins          VSS   Metal1     54.3   54.8   54.8    0.241    47.8 (VDD)
SRAM pins            VSS   Metal4     2.8    4.1    5.9     0.334    6.5
Cell pins            VSS   Metal1     50.9   49.2   53.7    0.099    81.0 (VDD)
===================  ====  =========  =====  =====  ======  =======  ===========

Every class fell with the core power or stayed level, except the
follow-pins, whose worst segment moved from a VDD rail at (788.44,
1682.10) to a VSS rail in the corridor between banks 4 and 5, beside the
core_clk tree's first buffers.
The check's own lines for the bank 4 window:

.. code-block:: text

   Rows read: 555397, currents scaled by 1.25, bar 70% of the LEF limit
   straps             12008 VSS  Metal5        0.567     1.60 um     17.7  (1040.40, 460.66) on straps Metal5 (1292.72, 460.66)
   vias               40192 VSS  TopVia2       1.703      1 cuts     17.0  TopVia2EWNS (1249.25, 2205.79)
   rails             432499 VSS  Metal1        0.241     0.44 um     54.8  (1334.41, 1300.32) on rails Metal1 (1292.64, 1300.32)
   cell pins          54412 VSS  Metal1        0.099     0.18 um     53.7  (2147.93, 1337.62) on Metal1 pin of u_core.u_cpl.g_entry[35].u_gate_main.u_cell  (information)
   CURRENT DENSITY PASS

4 Core power by part
====================

The power table's core power by part is given below in mW, with run R27's
streaming window (``runs/R27_power_table.txt``) as the before column.

==========================  =========  =========  ==========  ==========  ======
Part                        Streaming  BIST       Bank 4      R27,        Change
                                                              streaming
==========================  =========  =========  ==========  ==========  ======
Free registers              8.31       8.45       8.63        16.00       -7.69
Gated registers             3.76       2.35       2.53        1.58        +2.18
Clock tree                  19.47      18.75      18.75       22.28       -2.81
   trunk                    7.93       7.93       7.93        9.64        -1.71
   leaves                   3.20       3.20       3.20        6.00        -2.80
   gate trunk               0.01       0.01       0.02        0.02        -0.01
   gate leaves              0.05       0.05       0.07        0.06        -0.01
   inferred gate trunk      0.39       0.10       0.09        none
   inferred gate leaves     0.73       0.40       0.39        none
   balance taps             4.15       4.15       4.15        3.88        +0.27
   offset taps              0.69       0.69       0.69        0.57        +0.12
   test taps                0.15       0.15       0.15        0.15        +0.00
   clock inverters          0.02       0.02       0.02        0.02        +0.00
   repair buffers           0.07       0.07       0.07        0.22        -0.15
   balance delays           0.36       0.36       0.36        0.41        -0.05
   other clock trees        0.83       0.77       0.77        0.75        +0.08
   RTL clock gates          0.52       0.51       0.51        0.52        +0.00
   inferred clock gates     0.37       0.33       0.32        0.00        +0.37
   ECO clock buffers        none       none       none        0.03
Other logic                 3.61       1.89       1.94        4.05        -0.44
   repair buffers           2.45       1.44       1.42        2.81        -0.36
   synthesis logic          0.99       0.18       0.14        1.10        -0.11
   hold buffers             0.13       0.06       0.06        0.10        +0.03
   macro pin buffers        0.03       0.21       0.32        0.03        +0.00
Macros                      0.16       6.84       13.93       0.16        +0.00
Core                        35.30      38.28      45.80       44.06       -8.76
==========================  =========  =========  ==========  ==========  ======

The scan-out muxes, tie cells, antenna diodes and fill cells draw 0.00 mW
on both runs. The register units whose streaming power changed by 0.1 mW
or more are listed below. Together they account for 7.66 mW of the free
registers' 7.69 mW and for all of the gated registers' rise.

==========================  ==========  ==========  ===========  ===========
Unit                        Free, R27   Free, R28   Gated, R27   Gated, R28
==========================  ==========  ==========  ===========  ===========
u_core.u_cpl                1.90        0.57        0.00         0.43
u_core.u_decode             1.35        0.14        none         0.42
u_core.u_cfg                1.23        0.06        none         0.00
u_core.u_chan_b.u_sched     2.00        0.88        none         0.58
u_core.u_chan_a.u_sched     1.99        0.89        none         0.58
u_core.u_chan_b             1.23        0.77        none         0.08
u_core.u_chan_a             1.22        0.77        none         0.08
u_core.u_mbist              0.56        0.34        none         0.00
u_core                      0.25        0.06        none         0.01
u_core.u_slots              0.42        0.27        none         0.00
u_core.g_queue[*].u_queue   0.22        0.09        0.01         0.01
u_core.u_mbist_cmp          0.13        none        none         0.00
==========================  ==========  ==========  ===========  ===========

The power table's register groups give the clock rates behind the new
gates in the streaming window: 0.02% of the cycles for the 208 gated
registers of ``u_cfg``, 5.3% for the 946 of ``u_cpl``, 10.4% for the 223
of ``u_decode`` and about 51% for the 195 and 197 of the two schedulers.
The power table counts 5,012 of the 6,607 registers behind a gate, against
3,622 of 6,610 on run R27.

5 Not run or open
=================

- The streaming core power is 35.30 mW against the goal of 33.0 mW, and
  the power table and the stand-in's goals check fail on it.
- The final database carries no ECO repair, because the ECO kept the
  balanced database. The grid was not judged on a repaired database of
  this run.
- Why the worst follow-pin's current rose from 0.210 to 0.241 mA while the
  core power fell was not traced.
- The check reads the cut limits per cut, whereas the specification,
  section 7.4, reads them per um2 of cut, under which the Via1 to Via4
  stacks would use 314% of the limit and the TopVia1 arrays 92%.
- The power check loses about 1.3 mW of the tested macro's access energy
  in the bank 4 window and about 2 mW of SRAM energy while streaming.
- The BIST passes of the other ten macros, the slow and fast corners, the
  I/O supplies and a dynamic drop analysis were not run.

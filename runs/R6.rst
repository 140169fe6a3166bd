.. ---------------------------------------------------------------------
.. R6.rst : cells kept out of the corridors, nearest-neighbour tie groups
.. ---------------------------------------------------------------------

==========================================
Run R6
==========================================

Run R6 kept repair's stray cells out of the corridors and grouped the tie
loads by nearest neighbour. It used the same RTL and global placement as
run R5.

1 Cause
=======

After R5, 63 cells that touch no macro pin stood in the corridors near
their mouths. The column clearance had moved them just outside the column
edge, inside the 30 um side halo, which has no rows, and legalization had
then put them in the nearest corridor rows.

2 Fix
=====

The clearance now moves such a cell past the side halo into the side
band. Tie loads are grouped from a seed taken in serpentine order, which
takes its nearest free loads within 60 um.

A Metal3 reserve of 15% inside the corridors alone was tried with
``set_global_routing_region_adjustment``. The router then reported
7,699,150 Metal3 resources, more than the layer has, and the overflow
rose to 754 (Metal3 297), so the region adjustment was dropped.

3 Results
=========

The figures are given below.

=============================  ===========  ===========
Figure                         Run R5       Run R6
=============================  ===========  ===========
Tie cells                      1,264        782
Tie cells with eight loads     190          638
Placed cells                   36,478       35,996
Utilization after repair       54.3%        54.2%
Overflow, region adjustment    -            754
Overflow after 10 passes       246          221
=============================  ===========  ===========

The slack of R6 was not kept.

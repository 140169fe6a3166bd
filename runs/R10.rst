.. ---------------------------------------------------------------------
.. R10.rst : strap offset, halo rows and thirty rip-up passes
.. ---------------------------------------------------------------------

==========================================
Run R10
==========================================

Run R10 moved the TopMetal1 core straps off the corridor mouths, cut the
middle corridor rows through the side halos as well, and gave the global
router thirty rip-up passes in place of ten. It used the RTL and
constraints of run R8 (commit 0a45467, flow on the working tree).

1 Cause
=======

After run R9 the worst tiles were the last one of each east corridor, at
x = 1,677.6 um, where a VDD strap crossed at x = 1,682 um, with a via
stack at every follow-pin that the corridor kept:

    ('H', 1677.6, 1303.2, capacity 0, usage 3)
    ('H', 1677.6, 1224.0, capacity 19, usage 21)

The overflow left was one or two tracks a tile. The placement of run R8
was routed again with thirty passes as a trial, and its overflow fell
from 144 to 11 (Metal3 5, Metal5 6), so the passes were worth having.

2 Fix
=====

The core straps start 37.5 um from the core's west edge in place of
25 um. One strap then lies in each side halo of the bank column (about
6 um west of it and 10 um east of it) and none lies in the first 40 um of
a corridor. The middle corridor rows are cut through the side halos, so
the straps there take via stacks only at the rows next to the pin edges.
The judging stage runs thirty passes.

3 Results
=========

The figures are given below.

=============================  ===========  ===========
Figure                         Run R9       Run R10
=============================  ===========  ===========
Placed cells                   36,162       36,164
Tie cells                      780          778
Repair buffers                 6,865        6,870
Lockup latches                 15           14
Utilization after repair       54.3%        54.3%
Overflow after 10 passes       55           30
Overflow after 30 passes       -            0
core_clk WNS at placement      -7.73 ns     -6.86 ns
core_clk TNS at placement      -4,174 ns    -3,661 ns
core_clk WNS at global route   -9.04 ns     -7.61 ns
core_clk TNS at global route   -5,549 ns    -4,884 ns
=============================  ===========  ===========

The router reached no overflow at its fifteenth pass:

    Metal3          696029        204383           29.36%             0 /  0 /  0
    Metal5          980229        136880           13.96%             0 /  0 /  0
    Total          2850173        624618           21.92%             0 /  0 /  0

``make scan-shift`` passed on this database (14 lockup latches, every
chain shifting in as many cycles as it has flops), and ``make ci-flow``
and ``make floorplan-check`` passed on its placement.

4 Unchecked
===========

The first R10 route stopped after its reports with ``invalid command
name "func"``, because ``flow/groute.tcl`` was edited while it ran, so
that run left no pictures. The thirty-pass route was run again through
``make groute``. The grid was checked for connection by ``make ci-flow``
only. signoff's grid, drop and current-density checks were not run.

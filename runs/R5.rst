.. ---------------------------------------------------------------------
.. R5.rst : scan lockups, shared tie cells, port registers at corridor ends
.. ---------------------------------------------------------------------

==========================================
Run R5
==========================================

Run R5 is the first run at QUEUE_DEPTH 3 (RTL of commit 62ece3e, flow on
the working tree over it). It changed three things against run R4: lockup
latches where a chain steps from a rising-edge to a falling-edge flop,
tie cells shared among up to eight loads, and the bank port registers set
out at their corridor ends before global placement.

1 Cause
=======

In run R4 the scan shift failed, because the 17 falling-edge flops
(``dq_capture[7:0]`` of both channel PHYs and ``u_spi.spi_miso``) sat
mid-chain after rising-edge flops, where a pair shifts as one stage. One
tie cell served each tied pin (5,980 cells). Global route ended with 1,326
overflow, over bank 9, the spare RAM and the corridor mouths, where bank
port registers that the placer had put across a macro from their pins
reached them over the column.

2 Fix
=====

The stitching now walks each clock pin back to its root and counts the
inverters, and puts a lockup latch before a falling-edge flop that follows
a rising-edge one. Placement replaces the single tie cell of synthesis by
one tie cell for each group of up to eight nearby loads. The floorplan
sets every bank port register out in rows at its corridor end (low half
and controls west, high half east) and the spare port registers over the
spare RAM's pin edge, fixed through global placement.

Exclusive fences (odb regions with groups) were tried first for the port
registers. Global placement stopped at once:

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

3 Results
=========

The figures are given below, R4 from its own record.

=============================  ===========  ===========
Figure                         Run R4       Run R5
=============================  ===========  ===========
Core                           1,804.8 um   1,771.2 um
Placed cells                   42,455       36,478
Tie cells                      5,980        1,264
Repair buffers                 7,125        6,819
Utilization after repair       54.2%        54.3%
Overflow after 10 passes       1,326        246
core_clk WNS at global route   -29.0 ns     -9.58 ns
``make scan-shift``            fail         pass
=============================  ===========  ===========

The overflow left was at the corridor mouths, mostly the west ones. The
R4 slack was read before the DQ inputs were set apart, so the two WNS
figures do not compare.

4 Unchecked
===========

The tie groups were cut in strips, so only 190 of the 1,264 tie cells
drove eight loads. Run R6 replaced the grouping.

.. ---------------------------------------------------------------------
.. R13.rst : port register blocks clear of obstacles, chain entries
.. ---------------------------------------------------------------------

==========================================
Run R13
==========================================

Run R13 shaped the two port register blocks that overlapped an obstacle,
and changed the chain stitching so that every chain starts on a
rising-edge core_clk flop and enters no clock group on a falling edge. It
ran on commit c461d3d with the RTL of the working tree, in which a timing
change to seven RTL units was in progress, so its slack belongs to that
RTL and not to this change.

1 Cause
=======

The floorplan centred every block on its corridor and checked only that a
row existed at each height. The new floorplan check, run on the floorplan
database of run R10, found three faults:

    FAIL blocks: 35 fixed cells overlap the keep-out or a hard blockage, such as u_core.g_bank\[0\].u_port.bist_addr_q\[0\]$_DFF_P_
    FAIL blocks: 13 fixed cells overlap the halo of u_core.u_spare.u_sram.u_macro, such as u_core.g_bank\[9\].u_port.wdata_high_q\[27\]$_DFF_P_
    FAIL blocks: 162 fixed cells lie on no row, such as u_core.g_bank\[0\].u_port.addr_q\[0\]$_DFF_P_

The west block of corridor 0 (170.9 um wide) was wider than the 163.9 um
between the keep-out and the column's west halo. The east block of
corridor 4 reached 54 um into the spare RAM's back halo. The east blocks
started at the column's east halo edge, which is off the site grid, so
the first cell of each of their rows stood 0.08 um west of the row.

The stitching ordered the root groups of a band by mean x alone. One chain
(chain 1 in the stitched database of run R10) therefore entered the
spi_sck group first, on ``u_spi.shift_out[26]``, whose path from its DQ
pad kept the 7.5 ns crossing bound in func and missed it by 30.5 ns.
Nothing kept a group from being entered on a falling-edge flop either,
although in run R10 ``u_spi.spi_miso`` followed a rising-edge spi_sck flop
in every case.

2 Fix
=====

``flow/floorplan.tcl`` collects the macros' halos and the keep-out as
obstacles. A block whose corridor mouth is level with one is narrowed to
the space left and made taller, and a block that meets one above or below
the corridor middle ends at it and is widened at the same density. The
blocks' inner edges are put on the site grid. ``scripts/check_floorplan.py``
reads the floorplan database beside the placed one and fails on a fixed
cell over a macro, a halo or the keep-out, or off the rows. Its test
places a bank register in a halo.

``flow/scan_stitch.tcl`` puts the core_clk group first in every band,
enters each group on its nearest rising-edge flop, and ends no chain on a
falling-edge flop or a synchronizer's first stage. It stops with an error
if a chain breaks one of these rules. Lockup latches take GATE_N from the
net on the launching flop's CLK pin, as before, and the floorplan check
now verifies that on the placed database.

3 Results
=========

The flow ran with six threads: ``make place groute ci-flow
floorplan-check``, and ``scripts/scan_shift.py`` on ``4_place.odb``.
The blocks were placed as follows:

    Port cells:  port_0_west   174 in (705.12 525.42 870.72 691.74)
    Port cells:  port_4_east   154 in (1715.52 1844.64 1943.52 1950.48)

The figures are given below against run R10, which had the same
floorplan script and stitching as run R11. The core_clk rows differ
mostly through the RTL and the setup repair of run R11 (-1.63 ns, 727
failing endpoints at global route).

==================================  ===========  ===========
Figure                              Run R10      Run R13
==================================  ===========  ===========
Fixed cells over obstacles          48           0
Fixed cells off the rows            162          0
Chains starting on core_clk         7 of 8       8 of 8
Lockup latches                      14           16
DQ input endpoints at global route  24           16
DQ input WNS at global route        -31.00 ns    -20.04 ns
Scan flops                          6,315        6,401
Placed cells                        36,164       36,585
Tie cells                           778          775
Utilization (floorplan check)       54.3%        54.4%
Overflow after 30 passes            0            0
core_clk WNS at global route        -7.61 ns     -1.35 ns
core_clk TNS at global route        -4,884 ns    -54.7 ns
core_clk failing at global route    2,022        226
==================================  ===========  ===========

The router reached no overflow at its sixteenth pass:

    Metal3          696871        201933           28.98%             0 /  0 /  0
    Metal5          981545        138944           14.16%             0 /  0 /  0
    Total          2852416        625578           21.93%             0 /  0 /  0

The 16 DQ endpoints left are the ``dq_capture`` registers, whose miss comes
from the port entry of the DQ pins (timing constraints, section 3). The
scan inputs are no longer among them. ``make ci-flow`` and ``make
floorplan-check`` passed.

The scan shift simulation passed in 70 s. Every chain shifted in as many
cycles as it has flops, with no mismatch:

    chain   flops  latches  expected  traced  observed  compared  mismatches  unknown  result
    0         800        2       800     800       800        65           0        0  pass
    3         800        5       800     800       800        65           0       62  pass
    7         801        1       801     801       801        64           0        0  pass
    scan_shift: 6401 flops in 8 chains, 70 s
    scan_shift: PASS

The 128 unknown bits after capture are all in the read registers of banks
3 and 4, which the check reports without failing.

4 Unchecked
===========

The databases of run R11 were not rebuilt, so the block and scan faults
were counted on those of run R10. The latches and ``u_spi.spi_miso`` were
simulated with ideal clocks only, so the race of the design review's
finding R32 is not shown either way until the scan shift runs on the
routed netlist with clock-tree delays and signoff checks hold in the
shift mode. The stitching's own rule errors were not seen to fail on a bad
order. The floorplan check's new lockup rule was seen to fail once, on a
copy of the placed database with one latch's GATE_N moved to the
core_clk net. Signoff was not run.

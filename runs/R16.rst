.. ---------------------------------------------------------------------
.. R16.rst : third pass, and the ECO's first complete trials
.. ---------------------------------------------------------------------

==========================================
Run R16
==========================================

Run R16 ran the flow scripts of commit 90e7069 (the grid fix of run R15 and the
finish-stage fixes) from the floorplan to detailed route, on the RTL of
commit 4888c37. Its finish stage and ECO were then run as trials with
later scripts (commits 6174fe6 to 716d31b), outside make, so the run has
no final database of its own. It served to try the ECO before run R17.

1 Stages
========

Placement, the clock trees and the global route came out as in run R15,
to the last figure (-0.656 ns after the tree, -0.508 ns setup and
-0.062 ns hold at global route), since the grid change does not reach the
core rows. The detailed route took 49 minutes on eight threads and ended
with no marker after two rounds of antenna repair.

2 ECO trials
============

The ECO was tried on the finished databases of runs R15 and R16. The
findings and fixes are given below.

============================================  ==============================================
Finding                                       Fix
============================================  ==============================================
The detailed route stopped with DRT-1231 on   The stage reads the pin from the router's log,
``clkbuf_leaf_225_core_clk_core_regs/X``      clears the wires of the nets on that cell and
(R15, and again on R16), a cell that the ECO  routes again. On the stopped R15 database the
had not touched                               second attempt passed the point of the stop
Rerouting the nets of every cell within 3 um  Dropped. Only nets whose pins changed are
of a new one (3,130 nets on R16) gave over    rerouted, and the retry meets DRT-1231
20,000 markers in each pass
Probed endpoint names with bus subscripts     Names are resolved through the timer, with
(``A_DIN[45]`` of an SRAM) were not found     only the instance's brackets escaped
Bank 3's ``bist_ren_q`` clock pin read        A ``sg13g2_buf_8`` halfway along the wire;
155.8 ps at typical, on a 900 um wire from    99 ps at the pin with placement parasitics
the tree net that the port balance chose
============================================  ==============================================

The probes of R16's finished database listed 66 endpoints under 0.03 ns:
the first stages of the host FIFOs' pointer synchronizers in shift and
capture (-0.248 ns at worst), scan inputs at the fast corner, and
``hrx_ready`` in func at fast (-0.05 ns). Before the repair the database
read -1.701 ns of setup at slow (reset recovery), -0.083 ns of hold at
fast, 103 slew and 140 capacitance pins over their limits.

3 Not done
==========

The ECO of run R16 was stopped during its detailed route, because run R17
had reached the same stage with the ring fix. Sign-off did not run on run
R16.

.. ---------------------------------------------------------------------
.. R22_rails.rst : follow-pins below the bank column's west end
.. ---------------------------------------------------------------------

==============================================
Run R22, follow-pins below the bank column
==============================================

Run R21's stand-in IR runs put a VSS follow-pin at (929.67, 408.24) um at
97.8% (streaming), 99.4% (whole BIST run) and 104.3% (bank 4's BIST pass)
of the Metal1 limit at 1.25 times the power. No routed database and no
current files of sign-off's ir check were at hand afterwards, so sign-off's
figures were not measured again. The cause was instead read from OpenROAD's
own grid solver (``analyze_power_grid -enable_em``) on a copy of the flow's
clock-tree database (scripts of commit 7e6aaf8, the floorplan and grid of
run R21), at the slow corner with the default activity and propagated
clocks. The solver's current files were judged with
``scripts/current_density.py``. That model has no routing and no fill, adds
the pads' own power (273 mW in all, against 191.9 mW on run R21), and
assumes 10% input activity, so its percentages lie above sign-off's and
serve for place and comparison only.

1 Cause
=======

The solver finds the worst follow-pin of the chip at the place of run
R21:

.. code-block:: text

   rails             431984 VSS  Metal1        0.655     0.44 um    148.8  (928.73, 408.24) on rails Metal1 (1468.25, 408.24)  (information)

Along that rail the current rises from 0.375 mA at the VSS stack at
x = 838.3 um to 0.524 mA beside the stack at x = 938.3 um. The cells of
the 100 um between add 0.15 mA, and the rest enters the rail at one stack
and leaves it at the other. The strap at x = 938.3 um is the first VSS
strap inside bank 0's halo. It takes 2.1 mA from the Metal5 straps over
bank 0 and carries 3.0 mA into the south ring, toward pad_vss_s0
(x = 838 to 918 um), while the strap at x = 838.3 um lies in the side
band. The rails of the rows below bank 0 join the two, so they carry part
of the column's current. The VDD rails show the same between the straps at
x = 788.3 and 888.3 um, with the worst VDD rail at 104.0% in the edge row
of corridor 0 (y = 638.82 um).

The load of the rows is not the cause. Between x = 838 and 938 um the
rows from the core's south edge up to bank 0 hold 0.03 to 0.16 cells per
um, with no SRAM pin buffers and no port registers, since port_0_west lies
at y = 529 to 692 um. Shared between its two nearest stacks by distance,
the load of any rail's own cells in the core comes to at most 0.094 mA at
a core power of 57.2 mW, in the rows beside the keep-out.

2 Fix
=====

``flow/pdn.tcl`` lays a 1.6 um Metal5 bridge over each of the 13
follow-pins between the core's south edge and bank 0, from the side-band
strap west of bank 0's halo to the first strap inside it, over both via
stacks (floorplan document, section 6.1). The bridges were added to the
same database copy and the solver was run again. The table below gives
the figures of both runs at 1.25 times, in percent of the LEF limit.

===============================  ===========================  ===========================
Figure                           Before                       After
===============================  ===========================  ===========================
Worst VSS follow-pin             148.8, (928.73, 408.24)      62.5, (2115.77, 854.28)
VSS follow-pin at y = 408.24 um  148.8                        53.0
Worst VDD follow-pin             104.0, (872.57, 638.82)      57.5, (887.00, 1621.62)
Worst strap                      34.4, Metal5 over bank 0     42.2, bridge at y = 446.04 um
TopVia1, stacks at x = 938.3 um  11.7                         26.1
Cell pins (information)          156.5                        94.1
Worst static drop, VSS and VDD   31.2 and 42.5 mV             24.5 and 31.7 mV
===============================  ===========================  ===========================

With the bridges the grid builds, pdngen reports no error and
``check_power_grid`` passes on VDD and VSS.

3 Open
======

The figures above are the OpenROAD solver's at the default activity, not
sign-off's at the bench's windows. In that model the check also fails on
the pad landings (117.8% before and 114.6% after), because the solver
feeds the pads' own current into the grid, which sign-off's ir check
leaves out. The bridges have not been routed, filled or checked for DRC,
and the Metal5 tracks they take (floorplan document, section 6.1) have not
been seen in a global route. The follow-pins at the corridor mouths, such
as the VDD rail of corridor 0, have no bridges, because Metal5 there
carries the pin escapes. A full run must measure all follow-pins on the
three windows before the grid_rails row of ``signoff/pending`` closes.

.. ---------------------------------------------------------------------
.. R18.rst : first full make signoff from a clean build folder
.. ---------------------------------------------------------------------

==========================================
Run R18
==========================================

Run R18 is the first run of ``make signoff`` from an empty build folder:
synthesis, every layout stage, the ECO, the GDS and the views, then the
whole sign-off run and the project's own checks. The RTL is that of
commit 4888c37. Synthesis to global route ran on the scripts of commit
e9d9fdc, detailed route, finish, ECO and views on those of commit
29997f7, and the GDS on those of commit 68bef54, each commit landing
before the stage that reads it. Sign-off ran at commit 68bef54.

1 Changes since run R17
=======================

The changes below follow from run R17's reports.

======================================  ==============================================
Change                                  Reason on run R17
======================================  ==============================================
Corner pad without a feed               pad_vss_w0's free span (334 to 347.7 um) lay
(``flow/pdn.tcl``)                      below the end of the rings, so its via landings
                                        stood alone (TM2.a 18, TM2.b 47)
Underpass across the whole VSS ring     underpasses ended 0.1 um short of the ring's
(``flow/pdn.tcl``)                      via stacks (TM1.b 4)
1.0 ns edge limit from global route     the reset mux (``o21ai_1``) drove 140 fF with a
on (``flow/common.tcl``)                2.1 ns edge, and 102 registers missed recovery
                                        by up to 0.468 ns at slow
Hold delay cells at the probed pin      two SRAM A_DIN pins saw 1.5 ns edges from delay
(``flow/eco.tcl``)                      cells at the macro's origin
Die model drives only with CE# low      every final-netlist run failed from random
(``tb/nand_die.sv``)                    seed 2 (see the verification document)
Reroute of the overflow boxes' nets     added on this run, see section 2
(``flow/detail_route.tcl``)
KLayout through ``env`` in the GDS      added on this run, see section 3
recipe (``flow/backend.mk``)
Power, IR and gate-level stand-in in    the three benches do not build with the analog
``make signoff`` (``flow/standin.tcl``) pads joined (tool item, listed)
======================================  ==============================================

2 Stages
========

The stages ran with eight threads. Their figures are given below against
run R17.

==============================  ===============  ===============
Figure                          Run R17          Run R18
==============================  ===============  ===============
Placement stage                 8.4 min          8.8 min
Clock trees, func setup (slow)  -0.656 ns        -0.656 ns
Global route, setup (slow)      -0.516 ns        -0.516 ns
Global route, setup TNS (slow)  -13.6 ns         -2.1 ns
Global route, hold (fast)       -0.101 ns        -0.017 ns
Global-route overflow           0                2 boxes, then 0
Global route stage              26 min           29 min
Detailed route stage            59 min           53 min
Antenna nets after routing      87, 5, 0         65, 1, 0
Router markers at the end       0                0
==============================  ===============  ===============

The first start of the run held every net to 1.0 ns from placement on.
Placement's repair_design then ran for over 20 minutes without printing a
line and was stopped. The same command on run R17's placed database took
110 s and 1,113 buffers, so the stall comes from the unrepaired netlist's
high-fanout nets. Placement and the tree keep the library's limit now. At
global route the limit added 1,057 buffers (+1.3% area) and took the
setup TNS from -13.6 to -2.1 ns.

The global-route stage's last incremental route left two boxes one track
over, and the detailed-route stage stopped at its bar. A fresh global
route of the whole chip in that stage left the same two boxes and took
setup from -0.52 to -1.61 ns, so it was dropped. The stage now releases
the 22 signal nets that the two boxes name and routes them again with 30
congestion iterations, which left no overflow and the timing as it was.

3 ECO
=====

The ECO probed 37 endpoints under 0.03 ns of hold, split one clock wire
(bank 3's ``bist_ren_q``, as on runs R15 to R17), buffered 30 clock-gate
enables, repaired the design (367 slew pins at the 1.0 ns limit, 147
buffers, 245 resized cells), repaired timing (21 resized, 16 pin swaps,
30 hold buffers) and put 37 delay cells beside the probed pins. It
rerouted 1,312 nets and put diodes on 66. Its detailed route stopped once
on DRT-1231 (``_39824_/A1`` and a scan input of channel B), went on after
those cells' nets were cleared and ended with no marker, as did two
rounds of antenna repair. The stage took 57 minutes to route. Its own
figures, on the kit's extraction scaled per corner, are given below.

=====================  ==================  ==================
Figure                 Finished database   Final database
=====================  ==================  ==================
Setup, slow            -0.327 ns           -1.988 ns
Hold, slow             0.173 ns            0.130 ns
Hold, fast             -0.051 ns           0.029 ns
Slew pins over         1,095               77
Capacitance pins over  84                  91
Router markers         0                   0
=====================  ==================  ==================

The slew count of the finished database is taken against the 1.0 ns
limit. The ECO made setup worse by 1.66 ns. A timing report on the final
database shows the cause. The repair sessions read SPEF for the nets
that exist, but a net that a repair creates has no parasitics (EST-0027),
so repair_design judged new buffers by pin loads alone. Its 1.0 ns limit
made it split the reset fan-out of ``fanout2064`` with a ``sg13g2_buf_1``
(``wire10027``), which then drove 368 fF with a 2.3 ns edge. The worst
recovery path (``u_rst_sync_core.stage2`` to channel B's ``poll_timer``)
went from run R17's -0.468 ns to -1.137 ns. On the worst setup path
(``g_bank[4].u_port.rvalid`` to ``u_cpl.ahead_word[13]``, -1.988 ns) a
pin swap on ``_56026_`` rerouted a net of ``_56025_`` (``nand4_1``),
which then carried 158 fF with a 2.8 ns edge.

The first GDS through make stopped at once: ``/usr/bin/time`` took the
leading ``PDK=`` assignment of the KLayout command for the program
(error 127). Run R17's GDS had been made by hand, so make had never run
this recipe. The recipe now starts KLayout through ``env``.

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran ``signoff run`` with every
check on the final database and GDS (eleven cores) and wrote
``runs/signoff.csv``. The verdict was SIGNOFF FAIL: 22 checks passed,
antenna, slack and electrical failed, and gatesim, routing, power and IR
are open on their listed rows. The decks took 63 minutes of the run's 65.

=====================================  ========================  ========================
Item                                   Run R17 final             Run R18 final
=====================================  ========================  ========================
DRC (no extra rules)                   3 of 9 (finished DB)      pass, 3 of 3
LVS                                    pass, 28 of 28            pass, 28 of 28
Antenna                                pass                      1 net (``net10027``, 296)
Reset recovery, slow                   -0.468 ns, 102 over       -1.137 ns, 157 over
Setup, func slow, besides DQ           -0.672 ns, 32 over        -1.988 ns, 90 over
spi_miso output setup, slow            met                       -0.030 ns
DQ capture setup, func slow            -17.23 ns                 -17.23 ns
DQ capture setup, shift slow           -4.95 ns                  -4.96 ns
Hold, every mode and corner            0.048 ns                  0.029 ns
Slew pins over, slow                   20                        12
Clocks                                 pass, 32 of 32            pass, 32 of 32
Power, streaming (stand-in)            184.1 mW                  184.3 mW
IR drop VSS, VDD (stand-in)            1.29%, 0.92%              1.29%, 0.91%
Power, BIST (stand-in)                 94.8 mW (run R14)         94.6 mW
IR drop VSS, VDD, BIST (stand-in)      not run                   1.33%, 1.04%
Gate-level runs (stand-in)             9 of 18 fail (seed 2)     18 of 18 pass
Placed cells, utilization              43,429, 57.7%             44,289, 58.3%
=====================================  ========================  ========================

Lock, design, size, bench, coverage, mutants, equivalence, RTL, structure,
crossings, placement, macros, grid, parasitics, corners, clocks, SDC,
constraints and exceptions passed too. Routing fails only on the listed
port layer. The DRC decks found none of run R17's grid markers (the
corner pad without a feed, the underpasses across the ring) and no fill
off the grid. The decks on run R17's final GDS with the fill raster on
the chip's origin, run beside this run, had shown the same for the fill
and kept the grid markers, which this run's grid removed.

The stand-in stopped inside ``make signoff``: its rule stood above the
include of the flow's settings, so its prerequisite read ``/final.odb``.
After the fix (commit 5d09d73) ``make standin`` ran it on the same final
database and passed power, IR and all 18 gate-level runs, streaming and
BIST.

The project's own checks in the same make run gave the results below.

=======================  ======  ==================================================
Check                    Result  Figure
=======================  ======  ==================================================
Current density          pass    21.4% of the LEF limit at worst (TopVia2 of a VSS
                                 pad feed), stand-in currents at 1.25 x
Scan shift, final DB     pass    8 chains, 6,595 flops
Four-state reset         pass    func and test_mode, final netlist
Floorplan check          fail    60.0% of the core less the keep-out; one bank port
                                 register (``g_bank[9].rdata_high_q[3]``) 83 um
                                 from its corridor end, moved by the ECO
Clock report             fail    core_clk port registers within 1.036 ns of the mean
                                 (plan 0.150 ns); spare SRAM clock 0.709 ns early
                                 (plan 0.8 to 1.5 ns)
=======================  ======  ==================================================

The ECO's incremental global route wrote its congestion report, one box
on ``net4359``, to a file with a garbled name in the project's root
instead of ``reports/9_eco_congestion.rpt``; the detailed route after it
ended with no marker. The file was deleted.

5 Open after this run
=====================

The ECO is the main cause of this run's timing misses. Its repair
sessions must see parasitics for the nets that they create, or must not
create them: an estimate from the incremental global route for changed
nets, no 1.0 ns limit in the ECO, or no pin swaps there. The antenna
net, most slew pins and the moved port register come from the same
repairs. The DQ port entries and the routing layer stand as listed
items.

After the run the ECO was changed to keep the library's slew limit and to
repair setup by resizing alone (commit 821cc8a). Its repair session ran
on a scratch copy of this run's finished database: setup -0.286 ns on the
session's parasitics, 15 buffers from repair_design, 28 hold buffers, 37
delay cells and 271 nets to reroute (1,312 on this run). Its route
session, in the same scratch folder, held 15,505, 15,439 and 15,433
markers after its first three iterations, where this run's ECO route had
2,730 after its first, and it was stopped. The cause was not found, so
this form of the ECO is not yet shown to route, and the next run must
judge it in the build folder. The own clock report needs port registers balanced across banks,
which the tree stage does not do yet. The BIST draws 61.6 mW in the core
against 57.4 mW streaming and drops 1.33% against 1.29%. Every miss of
this run stands in ``signoff/pending`` with its figure.

.. ---------------------------------------------------------------------
.. release_notes.rst : release 1.0 of Sittellon-NB
.. ---------------------------------------------------------------------

=======================
Release notes, v1.0
=======================

1 Release
=========

Release 1.0 hands Sittellon-NB to chip integration as it stands after run
R21. The chip is not signed off. The release commit is the commit tagged
``v1.0``, and the design in it builds by ``make signoff`` from its own
checkout. The RTL is that of commit 4888c37 (QUEUE_DEPTH 3), and the flow
scripts of run R21 are those of commit ffbb014. The commits after ffbb014
change records, pending rows and documents only.

The verdicts behind this release are given below.

==========================================  ============================================
Run                                         Verdict
==========================================  ============================================
``make signoff SIGNOFF_FLAGS=--record``     ``SIGNOFF FAIL``: 22 checks pass; antenna and
(run R21)                                   slack fail; gatesim, routing, power, ir and
                                            electrical stay open on listed rows
``signoff run --release`` on run R21's      ``SIGNOFF FAIL``: 23 checks pass (record
database                                    included); gatesim, routing, antenna, power,
                                            ir, slack and electrical fail, since the
                                            release bars admit no open row
``.ci/run`` in a fresh clone, empty HOME    pass in 20.3 minutes at commit dcd4b2e
==========================================  ============================================

Run R21 ran from the floorplan onwards on the synthesized netlist of run
R18, whose inputs (RTL, ``design.json`` and ``flow/config.mk``) are
unchanged, since the build's stages rerun only when their inputs' content
changes. A ``make signoff`` from an empty build folder at the release
commit was not run for this release. Run R18 did so at commit 68bef54 and
took the same synthesis.

2 What the release contains
===========================

The hand-off views are built by make from the routed database and listed,
with the corner or mode of each, in the integration notes, section 9: GDS
with seal ring and fill, LEF abstract, Liberty and SPEF at the slow,
typical and fast corners, the netlist with and without supply pins, and
the SDC of the func, bist, shift and capture modes. ``make views-check``
reads each of them back.

3 Open items
============

Every item below stands in ``signoff/pending`` with its figure and cause,
and the run record ``runs/R21.rst`` gives the reports.

==================================  ===========================================================
Item                                Figure and cause
==================================  ===========================================================
Setup at slow, func and bist        -0.419 ns on 4 endpoints, the tag match and two completion
                                    clock-gate enables; a ``buf_1`` fanout stage and a
                                    ``nand4_1`` into three wire buffers on the worst path, left
                                    by the ECO, which judged it before its route
Hold, every mode and corner         -0.050 to -0.091 ns on one scan path into
                                    ``g_bank[3].u_port.rdata_low_q[13]``; the ECO's own check
                                    after its route found it and has no second repair round
Antenna                             one net after the ECO (ratio 256 against 200)
SRAM A_DIN slew at slow             4 pins, worst 0.711 against 0.595 ns; these pins lie within
                                    300 um of their port registers and got no pin buffer
DQ pad pin load                     10.29 pF against the pad tables' 10 pF, the board's 10 pF
                                    plus the pad's own input capacitance (limits item)
Clock report                        port registers within 0.415 ns of their mean (plan
                                    0.150 ns); bank 4 and 5 macro clocks 1.595 and 1.585 ns
                                    ahead (plan 0.8 to 1.5 ns)
Follow-pin current                  a VSS Metal1 rail under the bank column's west end at 104%
                                    of the LEF limit at 1.25 times in one macro's BIST pass
Power, IR, final gate-level bench   sign-off's model of the analog pad stops the bench (tool
                                    item); the stand-in copy passes all three
Routing top layer                   the check counts the bond pads' TopMetal2 pins as nets
                                    (tool item); the floorplan check's wire test passes
==================================  ===========================================================

4 Known weaknesses
==================

- The flow's sessions that hold both corners time the read loop with the
  slow corner's setup split and the fast corner's hold split. Repair there
  chases DQ setup at the fast corner and DQ hold at the slow corner that the
  one-corner sign-off does not see.
- The global route's hold repair took 71 minutes on run R21, behind the
  clock-gate tree's leaf buffers, which drive up to 0.34 pF once routed.
- The ECO adds a delay cell for each probe endpoint (197 on run R21), most
  of them on scan-mode paths.
- Three of the four mutant proofs rest on conditions that are measured or
  read, not proved (verification document, section 6).
- The memory BIST check plants one stuck output bit only, in a zero-delay
  simulation with the kit's behavioural SRAM model.

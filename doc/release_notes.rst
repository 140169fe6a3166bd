.. ---------------------------------------------------------------------
.. release_notes.rst : releases of Sittellon-NB
.. ---------------------------------------------------------------------

#############
Release notes
#############

=======================
Release notes, v1.7.1
=======================

1 Release
=========

Release 1.7.1 keeps the RTL of release 1.7. Its route stage reaches the
detailed route's gate from a clean checkout, which the flow of release
1.7 did not, and its bench reads the configuration registers' reset
values. The release is laid out by closing run R36 (``runs/R36.rst``),
one ``make signoff SIGNOFF_FLAGS=--record`` with the default thread
counts from an empty build folder at commit d603465, which ran to the
end without a stop or a step by hand. Sign-off reads ``SIGNOFF OPEN``
with only the four 'tool:' rows of releases 1.2 to 1.7 open. Every bar
of the project is met but one, which sign-off does not count: the
design's 4.5 ns transition limit at the two analog supply pads (section
3).

The verdicts of the release are given below.

==========================================  ============================================
Run                                         Verdict
==========================================  ============================================
Run R36: one call of ``make signoff``       ``SIGNOFF OPEN``: 24 checks pass; gatesim,
from an empty build folder                  routing, power and ir open on 'tool:' rows;
                                            setup +0.033 ns, hold +0.032 ns
Stand-in of run R36                         power, ir, gatesim (24 of 24), bench,
                                            placement and goals pass; core power
                                            31.46 mW against 33.0 mW
Clock report of run R36's views             ``CLOCK REPORT PASS``: 0.109, 0.107 and
                                            0.098 ns; SRAM clock pins 0.952 to
                                            1.294 ns ahead at slow
Project's checks of run R36                 current density (64.2% at worst), grid
                                            report, power table, timer comparison,
                                            scan shift, scan capture, four-state
                                            reset, BIST on the final netlist, cell
                                            origins, views, floorplan: pass
Run R37: the same call from an empty        ``SIGNOFF OPEN`` and the same figures as
build folder at commit 1361206              run R36; exit status 0
Sign-off on run R37 without the analog      electrical fails 12 slew items, 4 pins
pads' arc cut (``--only electrical``)       each (section 3)
The kit's extra DRC rules                   not run
``.ci/run``, fresh clone, empty HOME        pass in 2,484 s at commit d603465 (286
                                            own tests and the detailed route's gate);
                                            over the 20-minute aim (section 3)
==========================================  ============================================

2 Changes since release 1.7
===========================

- The route stage ends with a gate repair (backend document, section 4).
  While core_clk setup at slow, in func and in bist, stays under 0.07 ns
  and still grows, the setup and hold repair and their incremental route
  run again, three rounds at most. The global route of release 1.7 ended
  at -0.004 ns on the enable of ``cgate_46``, below the detailed route's
  0.05 ns bar, and now ends at +0.059 ns.
- ``make route-gate`` runs the detailed route's gate alone on the global
  route, and ``make ci`` runs it last, after the tree and the global
  route.
- The bist and testmode runs read STATUS, BIST_RESULT and CONTROL in
  full as their first access after rst_n, and the testmode run also reads
  the ten timing registers (verification document, section 4). A BIST_DONE
  set by rst_n passed every run of release 1.7 and now fails both.

3 Known misses
==============

The known misses of release 1.7 stand. The twelve bench runs took 49 s
together in run R36's sign-off.

CI misses the requirements' aim of 20 minutes: ``.ci/run`` took 2,484 s at
commit d603465, beside run R36 on the same machine, and 2,095 s at commit
3d8bd58, a documents-only commit, with the machine to itself, and 2,057 s
at commit bbafcba, which changes documents and one comment. The cause is
the detailed route's gate that ``make ci`` now ends with: it needs the
clock tree and the global route with its repair rounds, which took 209 s
and 895 s in the run at 3d8bd58, and the gate itself 44 s. The stages
from synthesis to the gate each need the one before and took 1,390 s in
all, so CI would miss the aim even with the bench and the project's own
tests run beside them.

The bench does not read BIST_CONTROL after rst_n, so no test checks
BACKGROUND's reset value of 0 (interface specification, section 7.2).

The design's transition limit of 4.5 ns (timing constraints, section 3.3)
is missed at the two analog supply pads in every mode and corner. Each
of the twelve items ``sittellon_nb:electrical:slew/MODE/CORNER``, for the
modes func, bist, shift and capture at slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C, has 4 pins over: ``pad_ana_s0/pad`` and
``pad_ana_s1/pad`` at 200 ns, ``IO_BOND_pad_ana_s0/pad`` and
``IO_BOND_pad_ana_s1/pad`` at 150 ns (run R37, section 2). The 200 ns is
the transition of the kit's only Liberty arc of ``sg13g2_IOPadAnalog``,
from its ``pad`` pin to itself, at every corner; the pins carry the
analog group's supply and no digital signal, and no change to the design
moves that figure. Sign-off (signoff 1.6d) passes the electrical check
(37 of 37) because its modes read ``constraints/signoff/analog_pads.sdc``, which
disables that arc and so leaves the four pins with no transition; the
timer cuts no loop there. Without the file, sign-off's electrical check
fails on these twelve items alone. The limit is not eased and the items
are not on the pending list.

=======================
Release notes, v1.7
=======================

1 Release
=========

Release 1.7 mends two RTL defects of release 1.6, the link reset frames
lost after ten releases in a row and a T_RHW written during its own gap
(design review R107 and R108). The release is laid out once, by closing
run R35 (``runs/R35.rst``), one ``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder begun at commit 1a36ba6, resumed at the
detailed route's gate with ``DROUTE_SETUP_BAR=-0.01`` (setup -0.004 ns)
and after the port trim was added to the ECO stage, and completed by a
sign-off run of its own on the GDS of the denser metal fill. The design
and flow files of the release are those of commit f74c134. Sign-off
reads ``SIGNOFF OPEN`` with only the four 'tool:' rows of releases 1.2
to 1.6 open, and every bar of the project is met, the streaming core
power (31.43 mW against 33.0 mW) and the clock report at every corner
included.

The verdicts of the release are given below.

==========================================  ============================================
Run                                         Verdict
==========================================  ============================================
Run R35: one call of ``make signoff``       ``SIGNOFF OPEN``: 24 checks pass; gatesim,
from an empty build folder, resumed         routing, power and ir open on 'tool:' rows;
twice, sign-off run again on the final GDS  setup +0.084 ns, hold +0.030 ns
Stand-in of run R35                         power, ir, gatesim (24 of 24), bench,
                                            placement and goals pass; core power
                                            31.43 mW against 33.0 mW
Clock report of run R35's views             ``CLOCK REPORT PASS``: 0.093, 0.073 and
                                            0.069 ns; SRAM clock pins 0.985 to
                                            1.289 ns ahead at slow
Project's checks of run R35                 current density (64.3% at worst), grid
                                            report, power table, timer comparison,
                                            scan shift, scan capture, four-state
                                            reset, BIST on the final netlist, cell
                                            origins, views, floorplan: pass
The kit's extra DRC rules                   not run on the final GDS; on the GDS of
                                            the fill before it, only the M3Fil.h
                                            window that the full run also found
``.ci/run``, fresh clone, empty HOME        pass in 1,029 s at commit d86612b (286
                                            own tests)
==========================================  ============================================

2 Changes since release 1.6
===========================

- The completion queue's count of owed link reset entries (link_owed) is
  16 bits wide and holds at 65,535, so ten or more releases of LINK_RESET
  in a row while no frame is sent each send their own link reset frame.
  A release made while 65,535 are counted sends no frame and fires
  link_owed_bound (R107, interface specification, section 8.3). The
  count's zero and full states are registered flags, so that no 16-bit
  compare lies on the append path.
- The channel scheduler takes every gap's timing register at the edge
  at which the gap begins, the end of the bus cycle before it. T_RHW is
  registered at every bus cycle end (rhw_gap), and an action after a
  read opens with that copy, so a T_RHW written during its gap applies
  from the next gap. T_WHR and T_ADL are loaded at the end of the bus
  cycle before their gap instead of its start, and the poll timer is
  loaded again from T_WB at the confirm cycle's end. The bus cycle end
  is cycle_ready delayed by two edges, a register. New assertions check
  that an action after a read is chosen only once the read has ended and
  that the registered cycle end agrees with the phy (R108).
- A CE# change that goes with the strobe reads the acting die's T_CS zero
  flag from a registered copy (action_cs_zero), which takes the die index
  out of cycle_ready.
- The ECO stage ends with a port trim (``flow/port_trim.tcl``, backend
  document, section 7.5), which puts two ``sg13g2_buf_2`` ahead of the
  clock pin of ``htx_valid``'s register, so that the hrx_clk port
  registers stay within 0.5 ns of their mean at slow.
- The metal fill places each square size also on rasters shifted by half
  a pitch, which keeps Metal2 above the 25% of MFil.h in every 800 um
  window.
- The interface specification, section 6, gives the edge at which every
  timing register is taken. Sections 8.3 and 11 follow the two mends.
- Synthesis gives a change enable to ``u_core.u_cpl.link_owed``, which
  changes only at a release or an append, as to the queue's other counts.
- The mutant proofs' edits follow the new line numbers of the scheduler
  and the completion queue, and their names the numbers of the release
  1.7 draw.
- New checks: ten releases in a row in the ``linkreset`` run, 10, 12 and
  40 releases in ``make cpl-queue``, a T_RHW lowered and raised during
  its gap and a T_CS of zero on both channels in the ``turnaround`` run,
  and the bus monitor's gap checks against each register as it stood
  when the gap began. The die model judges a T_CS written below its tCS
  against the register.
- The cell origin report counts the port trim's buffers in a class of
  their own.

3 Known misses
==============

- ``make lockstep`` and ``make lockstep-handoff`` compare with release
  1.3, which later releases change on purpose, and stay listed as
  failing.
- The ECO's judge does not count fanout, so a net over the limit starts a
  repair only in a round that has other misses.
- The window of 9 core cycles in which events can leave in either order
  is derived by hand from the completion queue's append priority, and
  the bound is not proved.
- The protocol model queues no link reset frame and holds two completion
  entries, so it checks neither the link reset frame of each release nor
  the limit of 65,535 owed releases.
- The bus monitor accepts either value of a gap register for a gap that
  begins within 200 ns of its write, so the bench does not tell the end
  of a bus cycle from its start for T_WHR, T_ADL and T_WB.
- The port trim holds a fixed list of registers, which a new clock tree
  can leave without purpose or short of one.
- The twelve bench runs took 46.6 s together in run R35's last sign-off,
  over the 40 s that sign-off's guide asks for.

=======================
Release notes, v1.6
=======================

1 Release
=========

Release 1.6 mends two RTL defects of release 1.5, the link reset frame of
a second release and the T_CS of a gap in progress, and takes further
registers off the free clock for the streaming core power that release
1.5 lost (design review R104 to R106). The clock balance carries the
changes of findings R102 and R103. The release is laid out once, by
closing run R34 (``runs/R34.rst``).

Run R34 is one ``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder, begun at commit 0e6a61b, resumed at the detailed route's
gate with ``DROUTE_SETUP_BAR=-0.10`` (one clock gate enable at
-0.092 ns) and resumed from the balanced database after commit 63f2018
made the ECO split a clock net over the fanout limit. The design and flow
files of the release are those of commit 63f2018. Sign-off reads
``SIGNOFF OPEN`` with only the four 'tool:' rows of releases 1.2 to 1.5
open, and every bar of the project is met, the streaming core power
(31.11 mW against 33.0 mW) and the clock report at every corner
included.

The verdicts of the release are given below.

==========================================  ============================================
Run                                         Verdict
==========================================  ============================================
Run R34: one call of ``make signoff``       ``SIGNOFF OPEN``: 24 checks pass; gatesim,
from an empty build folder, resumed         routing, power and ir open on 'tool:' rows;
twice                                       setup +0.048 ns, hold +0.022 ns
Stand-in of run R34                         power, ir, gatesim (24 of 24), bench,
                                            placement and goals pass; core power
                                            31.11 mW against 33.0 mW
Clock report of run R34's views             ``CLOCK REPORT PASS``: 0.091, 0.074 and
                                            0.074 ns; SRAM clock pins 1.000 to
                                            1.276 ns ahead at slow
Project's checks of run R34                 current density (66.8% at worst), grid
                                            report, power table, timer comparison,
                                            scan shift, scan capture, four-state
                                            reset, BIST on the final netlist, cell
                                            origins, views, floorplan: pass
The kit's extra DRC rules on run R34's GDS  pass in 3,582 s, no marker outside the
                                            black boxes
``.ci/run``, fresh clone, empty HOME        pass in 888 s at commit b19cfec (285 own
                                            tests)
==========================================  ============================================

2 Changes since release 1.5
===========================

- Every release of LINK_RESET sends its own link reset frame after every
  frame waiting at that release, also while that of an earlier link reset
  still waits. The completion queue holds two link reset entries and has
  49 entries (R104).
- T_CS is taken for a select gap when CE# changes, so a T_CS written
  later applies from the next CE# change, and a poll of a busy die starts
  at least T_POLL cycles after its previous poll whatever T_CS is written
  between them (R105). A CE# change without a select gap goes with the
  strobe on a registered flag from the scheduler.
- The tag table's busy and slot-valid flags are clocked by one RTL gate,
  and synthesis gives change enables to the slot owner words and to the
  schedulers' T_CS and poll load copies. Free registers fall from 51 to 11
  in ``u_slots``, from 68 to 5 in the tag table and from 68 to 44 in each
  scheduler (R106).
- The interface specification states that events less than 9 core cycles
  apart can leave in either order (section 3.8), and sections 4.6, 8.3
  and 11 follow the two mends.
- The clock balance's judge lets a corner's spread grow within the
  margin of 0.120 ns (R102), and its macro step can cut a late macro's
  long routed clock feed at its middle or resize the feed's driver
  (R103).
- The comment on the route stage's last timing repair states what the
  step does and why.
- The integration notes' scan chain table is generated from the
  stitching's chain listing (``make scan-chains``), and the power table
  counts a gate that timing repair cloned with its original.
- New checks: a second link reset in the ``linkreset`` run, the poll
  interval and the select gap across a lowered T_CS in the
  ``turnaround`` run, the bus monitor's select gap check in every run,
  link resets in a row in ``make cpl-queue`` and model case 26. The
  ``errors`` run fills all 49 completion entries.

3 Known misses
==============

- RE# leads the other channel B port registers by 2.1 ns at slow, so at
  the dies' T_WHR of 10 the gap before RE# is about 80.4 ns at the pin
  against a tWHR of 80 ns (interface specification, section 5.1).
- The four tool items of release 1.4 stay open.
- The worst current density is 66.8% of the LEF limit at 1.25 times,
  against 40.9% on run R33, on one Metal1 rail segment by the trunk's
  central repeaters. Its cause was not traced.
- ``signoff run --release`` fails on run R34 on the four tool items
  only.
- ``make lockstep`` and ``make lockstep-handoff`` compare with release
  1.3, which later releases change on purpose, and stay listed as
  failing. Sign-off's mutant check leaves six survivors, each proved
  equivalent by ``make mutant-proofs``.
- The ECO's judge does not count fanout, so a net over the limit starts a
  repair only in a round that has other misses.
- The window of 9 core cycles in which events can leave in either order
  is derived by hand from the completion queue's append priority. The
  unit test measures 3 cycles at most, and the bound is not proved.
- The protocol model (``make model``, five models, all pass on release
  1.6) queues no link reset frame and holds two completion entries, so
  it does not check the link reset frame of each release.

=======================
Release notes, v1.5
=======================

1 Release
=========

Release 1.5 mends five RTL defects and three hand-off items of release
1.4 (design review R93 to R101) and is laid out once, by closing run R33
(``runs/R33.rst``): one ``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder, begun at commit be215fe and resumed twice at the
detailed route's gate (commit e479184 for the route stage's last repair,
then with ``DROUTE_SETUP_BAR=-0.05``). The design and flow files of the
release are those of commit e479184. Sign-off reads ``SIGNOFF OPEN``
with only the four 'tool:' rows of releases 1.2 to 1.4 open, and every
sign-off check that passed on run R32 passes again. Two of the project's
own bars are missed, the streaming core power (33.32 mW against 33.0 mW)
and the clock report at slow (section 3).

The verdicts of the release are given below.

==========================================  ============================================
Run                                         Verdict
==========================================  ============================================
Run R33: one call of ``make signoff``       ``SIGNOFF OPEN``: 24 checks pass; gatesim,
from an empty build folder, resumed         routing, power and ir open on 'tool:' rows;
twice at the detailed route's gate          ``make`` exits 1 on the project's misses
Stand-in of run R33                         power, ir, gatesim (24 of 24), bench and
                                            placement pass; goals fail on the core
                                            power, 33.32 mW against 33.0 mW
Clock report of run R33's views             ``CLOCK REPORT FAIL`` at slow: 0.162 ns
                                            (limit 0.150 ns), bank 9's SRAM 0.709 ns
                                            ahead (0.8 to 1.5 ns); typical and fast
                                            pass (0.102 and 0.091 ns)
Project's checks of run R33                 current density, grid report, timer
                                            comparison, scan shift, scan capture,
                                            four-state reset, BIST on the final
                                            netlist, cell origins, views, floorplan:
                                            pass; power table: fails on the
                                            streaming goal
The kit's extra DRC rules on run R33's GDS  pass in 4,022 s, no marker outside the
                                            black boxes
``.ci/run``, fresh clone, empty HOME        pass in 833 s at commit 15bf46e (278 own
                                            tests)
==========================================  ============================================

2 Changes since release 1.4
===========================

- The spare RAM arbiter computes its round-robin index unsigned, so
  channels A and B are granted in every simulator and synthesis, and
  every size cast of a signed expression that meets an unsigned value in
  the RTL is unsigned (R93).
- The channel scheduler rotates starts, polls and waiting completions
  from the die served last, and a due poll goes ahead of a waiting
  data-out once per die, so that every die gets its polls and commands
  (R94). Read throughput is 87.43 MB/s against 87.72 MB/s.
- T_RHW counts from the end of the RE# cycle and T_CS from the CE#
  change, side by side, the die stays selected while a program, erase or
  die reset completes, and polls come exactly T_POLL apart on a free bus
  (R95).
- The link reset frame is queued at the release of LINK_RESET, after
  every completion and read page offered by then, and a core reset
  written during a link reset cancels that link reset's frame (R96,
  R97). The reference model follows the same order of steps in one
  CONTROL write.
- One hand-off SDC for each mode and corner (R98).
- ``pad_vss_w0`` and ``pad_iovss_w0`` swap places, so that all ten core
  supply pads feed the core ring (R99).
- The RE# taps are aimed at 1.2 ns from the slow corner's 7.8 ns o_max
  (R100).
- The route stage repairs setup and hold once more after its last design
  repair.
- The interface specification, the specification and the integration
  notes are corrected in place (R101).
- New checks: the runs ``starve``, ``turnaround`` and ``linkreset``, a
  per-die check in ``workload``, the spare RAM grant in Icarus
  (``make spare-arbiter``), a unit test of the completion queue's link
  reset order (``make cpl-queue``), and two new mutant proofs.

3 Known misses
==============

- The streaming core power is 33.32 mW against the 33.0 mW target of the
  power recovery (release 1.4: 32.46 mW). The balance taps and delays
  draw 0.83 mW more and the schedulers' free registers 0.28 mW more.
- The clock report fails at slow: the port register spread is 0.162 ns
  (the balance judge refused a round that reached 0.110 ns; mended by
  commit 33c05a4 after the run) and bank 9's SRAM is 0.709 ns ahead of
  its port registers against 0.8 ns (its routed feed is long; a cut of
  the feed was tried only on a copy of the run's database). Sign-off's
  own timing of the macros passes.
- RE# leads the other channel B port registers by 2.4 ns at slow, so at
  the dies' T_WHR of 10 the gap before RE# is about 80.1 ns at the pin
  against a tWHR of 80 ns (interface specification, section 5.1).
- ``make lockstep`` and ``make lockstep-handoff`` fail against release
  1.3, which release 1.5 changes on purpose. Sign-off's mutant check
  counts survivor 2, which only the completion queue's unit test
  catches.
- The four tool items of release 1.4 stay open.

=======================
Release notes, v1.4
=======================

1 Release
=========

Release 1.4 closes the power recovery with registered clock-gate enables
(specification, sections 7.5 and 8.1) and a clock balance on the routed
chip that is judged at slow, typical and fast (backend document, section
2.6). Its closing run R32 (``runs/R32.rst``) is one ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder with the project's own
bars. The call began at commit fffcc52 and was stopped after its ECO had
kept two slew misses at bank 7's SRAM clock pins, which the balance's
macro step had caused. The fix, commit 57f6ba9, changes only the balance
stage's script, and the same call resumed from the finished database,
which every earlier stage had built with unchanged inputs. It ended
``SIGNOFF OPEN`` with only the four 'tool:' rows of releases 1.2 and 1.3
open, and every check that passed on run R29 passes again. The core power
of the streaming window fell from 35.72 to 32.46 mW, within the 33.0 mW
target, and of the BIST pass of bank 4 from 46.22 to 43.86 mW. The
design and flow files of the release are those of commit 57f6ba9.
Runs R30 and R31, earlier attempts at the same RTL, were not released.

The verdicts of the release are given below.

==========================================  ============================================
Run                                         Verdict
==========================================  ============================================
Run R32: one call of ``make signoff``       ``SIGNOFF OPEN``: 24 checks pass; gatesim,
from an empty build folder, resumed at      routing, power and ir open on 'tool:' rows;
commit 57f6ba9 from the finished database   ``make`` exits 0
Stand-in of run R32                         power, ir, gatesim (18 of 18), bench,
                                            placement and goals pass; core power
                                            32.46 mW against 33.0 mW
Clock report of run R32's views             ``CLOCK REPORT PASS``: 0.089, 0.076 and
                                            0.073 ns at slow, typical and fast (limit
                                            0.150 ns); macros 0.852 to 1.236 ns ahead
Project's checks of run R32                 current density, grid report, power table,
                                            timer comparison, scan shift, scan capture,
                                            four-state reset, BIST on the final
                                            netlist, cell origins, views, floorplan:
                                            pass
``signoff run --release`` on run R32's      ``SIGNOFF FAIL``: 25 checks pass; only the
database                                    four tool items fail, since the release
                                            bars admit no open row (as for releases
                                            1.2 and 1.3)
The kit's extra DRC rules on run R32's GDS  pass in 2,832 s, no marker outside the
                                            black boxes
``.ci/run``, fresh clone, empty HOME        pass in 660 s at commit 57f6ba9 (258 own
                                            tests)
==========================================  ============================================

2 Changes since release 1.3
===========================

- The schedulers' cycle, die and poll registers, the channels' bank write
  and returned words and the completion queue's look-ahead word move
  behind 15 RTL clock gates with registered enables, and the changed
  modules are proved equal to release 1.3 at their ports (run R30).
- The tree stage counts the wire in the gate subtrees' direct-drive check
  and buffers every clock pin more than 150 um from its driver, and the
  host outputs' delay cell mends ``hrx_ready``'s output hold (run R31).
- The balance and the ECO run a full global route after each incremental
  one, and the balance keeps no round whose route left markers (run R31).
- The balance splits each move into a cell part and a wire part with
  their own corner factors, refuses a move across a branch longer than
  552 um (a macro's tap included), hangs a branch on any nearby earlier
  net of its own clock root, keeps a round only if no corner's spread
  grows and the worst shrinks, and starts again from the best round after
  a refused one, for at most six rounds (run R32).

3 Open items
============

==================================  ===========================================================
Item                                Figure and cause
==================================  ===========================================================
Tool items                          as in release 1.2, tried again on run R32 with signoff
                                    1.6d
Power at global route               31.65 mW estimated against the plan's bar of 31.5 mW
==================================  ===========================================================

=======================
Release notes, v1.3
=======================

1 Release
=========

Release 1.3 is the power recovery of release 1.2. It keeps the RTL of
release 1.2 and adds clock gates inferred in synthesis from the RTL's own
load enables, with change enables on idle registers (specification,
sections 7.5 and 8.1). Its closing run R29 (``runs/R29.rst``) is one
``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at
commit fef5823 with the project's own bars. It ended ``SIGNOFF OPEN`` with
only the four 'tool:' rows of release 1.2 open, and every check that
passed on release 1.2's run R27 passes again. The core power of the
streaming window fell from 44.06 to 35.72 mW and of the BIST pass of
bank 4, the core's peak, from 56.14 to 46.22 mW. The 33.0 mW streaming
target was missed after two well-founded attempts, so the stand-in's core
power goal and the power table fail, and the miss stands in
``signoff/pending``. The release is made all the same, because every
other check stands and the power is below release 1.2's. The design and
flow files of the release are those of commit fef5823. Run R28, the first
attempt, ended ``SIGNOFF FAIL`` and was not released.

The verdicts of the release are given below.

==========================================  ============================================
Run                                         Verdict
==========================================  ============================================
Run R29: one call of ``make signoff``       ``SIGNOFF OPEN``: 24 checks pass; gatesim,
from an empty build folder at commit        routing, power and ir open on 'tool:' rows;
fef5823                                     lock passes in the project's checkout;
                                            ``make`` exits 2 on the power goal
Stand-in of run R29                         power, ir, gatesim (18 of 18), bench and
                                            placement pass; the core power goal fails
                                            at 35.722 mW against 33.0 mW
Clock report of run R29's views             ``CLOCK REPORT PASS``: 0.123, 0.078 and
                                            0.073 ns at slow, typical and fast (limit
                                            0.150 ns); macros 1.083 to 1.333 ns ahead
Project's checks of run R29                 current density, grid report, timer
                                            comparison, scan shift, scan capture,
                                            four-state reset, BIST on the final
                                            netlist, cell origins, views, floorplan:
                                            pass; power table: fails on the goal
``signoff run --release`` on run R29's      ``SIGNOFF FAIL``: 25 checks pass; only the
database                                    four tool items fail, since the release
                                            bars admit no open row (as for release 1.2)
The kit's extra DRC rules on run R29's GDS  pass in 3,114 s, no marker outside the
                                            black boxes
Run R28 (commit 5c47beb, route bar 0.0 ns)  ``SIGNOFF FAIL``, not released
``.ci/run``, fresh clone, empty HOME        pass in 561 s at commit da5724a (206 own
                                            tests)
==========================================  ============================================

2 Changes since release 1.2
===========================

- Synthesis runs ORFS's script with two steps of the project's own
  (``flow/synth.tcl``): change enables on 33 registers that take a new
  next value every cycle but nearly never change, and an
  ``sg13g2_slgcp_1`` named ``cgate_N`` for every set of two or more
  rising-edge core_clk registers with one load enable, SCE from scan_en.
  Port, macro, host-link, FIFO, SPI and synchronizer registers, and those
  whose enables come from across the chip, keep a free clock (148 gates
  over 1,376 registers).
- The tree stage stops when a judged port register is behind an inferred
  gate, and moves a trunk buffer that was legalised across the bank column
  from its loads to them. Gate copies per register cluster, a sized trunk
  and sized taps are in the tree script, off by default.
- The global-route stage repairs the scan_en tree with scan_en free of
  case analysis, and detailed routing stops when a pin of it is over
  1.0 ns.
- The routed clock balance damps each move by the gain measured for its
  kind, can size and rehang taps, and goes on past a pass to a margin of
  0.120 ns, for at most four rounds.
- The ECO times its new nets with their wires, repairs the scan_en tree,
  holds nets that exceed the fanout limit only by their antenna diodes,
  and undoes a change that costs setup.
- ``make capture-check`` compares scan capture through the gates with a
  netlist synthesized without them, ``make power-table`` gives the core
  power by register group, tree part and unit with goals for streaming and
  bank 4's BIST pass, and the tree report and the cell origins count the
  inferred gates apart.

3 Open items
============

==================================  ===========================================================
Item                                Figure and cause
==================================  ===========================================================
Streaming core power                35.72 mW against 33.0 mW after two attempts; best trial
                                    31.78 mW estimated at global route, not routed (hold
                                    -0.484 ns at slow with the sized trunk)
Clock report gap                    0.123 ns on the views against the balance's 0.091 ns at
                                    slow, not traced
Tool items                          as in release 1.2
==================================  ===========================================================

=======================
Release notes, v1.2
=======================

1 Release
=========

Release 1.2 hands Sittellon-NB to chip integration as it stands after the
closing run R27 (``runs/R27.rst``). The chip is not signed off: sign-off
ends ``SIGNOFF OPEN``, with every check passed but the four that stay open
on 'tool:' rows, where the ``signoff`` command's own model or rule cannot
serve this padded chip. Every check of the project's own now passes, the
clock report included, and ``make signoff`` exits 0. The closing run was
made at commit c189c42, which holds the flow scripts of this release; the
RTL is that of commit 4888c37 (unchanged since release 1.0). The commits
after c189c42 add the clock agreement check, the pictures' legends and the
count of balance cells by origin, and change records and documents. The
release commit is the one that records this entry.

The verdicts behind this release are given below.

==========================================  ============================================
Run                                         Verdict
==========================================  ============================================
``make signoff SIGNOFF_FLAGS=--record``     ``SIGNOFF OPEN``: 25 checks pass; gatesim,
(run R27, one call from an empty build      routing, power and ir open on 'tool:' rows;
folder at commit c189c42)                   every project check passes, ``make`` exits 0
Clock report of run R27's views             ``CLOCK REPORT PASS``: port registers within
                                            0.085, 0.080 and 0.091 ns of their mean at
                                            slow, typical and fast (limit 0.150 ns);
                                            macro clocks 1.151 to 1.341 ns ahead at slow
ECO against sign-off (run R27)              ``ECO CLEAN`` after one round;
                                            ``TIMER COMPARISON PASS``, the 20 worst
                                            endpoints of every mode and corner within
                                            0.1 ps of sign-off's slack
``make clock-agreement`` on run R27's       ``CLOCK AGREEMENT PASS``: the balance's
build folder (commit 54fe7f3)               arrivals equal the views' at all 1,606 clock
                                            sinks within 0.1 ps
``.ci/run``, fresh clone, empty HOME        pass in 620 s at commit 2bea4be (165 own
                                            tests)
==========================================  ============================================

``signoff run --release`` was not run on run R27's database, and the kit's
extra DRC rules were not run on its GDS; on run R25 they gave ``SIGNOFF
FAIL`` on the four tool items and no marker.

2 Changes since release 1.1
===========================

- Clock balance on the routed chip (``flow/balance.tcl``, ``make
  balance``): the detailed-routed database is measured at slow, typical
  and fast with the clock report's own arrival procedure, and each port
  register group and macro tap outside the window is corrected at its own
  leaf, in rounds, ahead of the ECO. On run R27 two rounds took the port
  register spread from 0.370 to 0.085 ns at slow.
- The ECO's timing sessions, its repair session and the views read the
  platform's standard-cell Liberty, as sign-off does, and time with
  sign-off's analysis settings. The kit's later revision under
  ``libs.ref`` made the ECO read 0.109 ns more pessimistically than
  sign-off on run R26. ``make timer-compare`` holds the two timers together.
- The ECO's incremental routes keep the route stages' layers and reserves.
- The tree report classifies the balance's delay buffers and the ECO's
  clock buffers; the cell origins count the balance's cells apart; the
  layout and cell-origin pictures carry their legends.

3 Open items
============

==================================  ===========================================================
Item                                Figure and cause
==================================  ===========================================================
Power, IR, final gate-level bench   sign-off's model of the analog pad is "assign pad = pad",
                                    and the flattened bench holds "assign n = n" for the two
                                    analog nets, which Verilator refuses (tool item, tried
                                    again on run R27); the stand-in copy without those nets
                                    passes all three (44.06 mW in the core, 0.966% worst drop,
                                    18 of 18)
Routing top layer                   the check counts the bond pads' TopMetal2 pins as nets
                                    above Metal5 (tool item, 62 nets); the floorplan check's
                                    wire test finds no signal wire above Metal5
==================================  ===========================================================

4 Known weaknesses
==================

- The balance's corrections are sized on the timer's view of the unrouted
  change, and the route decides the rest: a rerouted long clock branch can
  move its group by several tenths of a nanosecond. The stage relies on
  its rounds and keeps the best database.
- Hold keeps +0.031 ns at fast in the scan modes, and setup +0.106 ns at
  slow: small margins. The port register spread keeps 59 ps of margin at
  fast.
- The timer comparison takes the 20 worst endpoints of each path group;
  endpoints further down are not compared.
- Three of the four mutant proofs rest on conditions that are measured or
  read, not proved (verification document, section 6).
- The memory BIST check plants one stuck output bit only, in a zero-delay
  simulation with the kit's behavioural SRAM model.
- The power check takes each macro's access energy from independent pin
  states, so the BIST and streaming windows miss part of the macros'
  access power (backend document, section 10.2).

=======================
Release notes, v1.1
=======================

1 Release
=========

Release 1.1 hands Sittellon-NB to chip integration as it stands after the
closing run R25 (``runs/R25.rst``). The chip is not signed off: sign-off
ends ``SIGNOFF OPEN``, with every check passed but the four that stay open
on 'tool:' rows, where the ``signoff`` command's own model or rule cannot
serve this padded chip. The release commit is fd35e29 (tagged ``v1.1`` in
the repository where it was made), which holds the record of run R25. The RTL is that of commit 4888c37
(unchanged since release 1.0), and the flow scripts are those of commit
955c6e3; the commits after it change records and documents only.

The verdicts behind this release are given below.

==========================================  ============================================
Run                                         Verdict
==========================================  ============================================
``make signoff SIGNOFF_FLAGS=--record``     ``SIGNOFF OPEN``: 25 checks pass; gatesim,
(run R25, third call, commit 955c6e3)       routing, power and ir open on 'tool:' rows;
                                            ``make`` itself exits 1, since the
                                            project's clock report fails
``make signoff SIGNOFF_FLAGS=--record``     ``SIGNOFF OPEN``: the same 25 checks pass
(run R26, one call from an empty build      and the same four stay open; every figure
folder at commit fd35e29)                   as on run R25
``signoff run --release`` on run R25's      ``SIGNOFF FAIL``: 26 checks pass (record
database                                    included); gatesim, routing, power and ir
                                            fail, since the release bars admit no open
                                            row
Kit's extra DRC rules on run R25's GDS      no marker (``runs/R25_extra_drc.rst``)
``.ci/run``, fresh clone, empty HOME        pass in 696 s at commit 5e47b1c, whose
                                            scripts and tests are those of the
                                            release commit
==========================================  ============================================

Run R25 is one build folder and three calls of ``make signoff``: from an
empty folder at commit 2c6b6ff, which the detailed route's gate stopped;
again at commit b18c5e6, which went on from the saved global route; and
again at commit 955c6e3, which reran only sign-off and the project's
checks after taking out pending rows that nothing failed under any more.
Run R26 (``runs/R26.rst``) then ran ``make signoff SIGNOFF_FLAGS=--record``
once, from an empty build folder at the release commit fd35e29, and
repeated run R25 figure for figure with the same verdict, ``SIGNOFF
OPEN`` with 25 checks passed.

2 Changes since release 1.0
===========================

- Locked limits: each DQ pin takes a 9.6 pF load, so that with the pad's
  own 0.27 pF it stays inside the pad's 10 pF tables; the project's bist,
  shift and capture entries, the constraints and the integration notes
  follow.
- Tag match registers at the tag rows, a second setup repair on the legal
  placement, and A_DIN drivers chosen by estimated edge.
- Clock tree: leaves built as ``buf_4`` and sized to their load, no dummy
  loads; clock nets routed on Metal4 and Metal5, with no route reserve on
  those layers.
- Global route: the estimates take this chip's Metal5 capacitance, and a
  last design repair; the detailed route starts only with +0.05 ns of
  core_clk setup and repairs slew and capacitance after its own reroute of
  overflow boxes.
- ECO in rounds, each route extracted and timed in every mode and corner
  and checked for antennas, until clean, no gain or three rounds.
- Supply grid: Metal5 bridges over the rails under the bank column; the
  project's current-density check judges the rails at 70%.

3 Open items
============

==================================  ===========================================================
Item                                Figure and cause
==================================  ===========================================================
Power, IR, final gate-level bench   sign-off's model of the analog pad is "assign pad = pad",
                                    and the flattened bench holds "assign n = n" for the two
                                    analog nets, which Verilator refuses (tool item, tried
                                    again on run R25); the stand-in copy without those nets
                                    passes all three (44.24 mW in the core, 0.972% worst drop,
                                    18 of 18)
Routing top layer                   the check counts the bond pads' TopMetal2 pins as nets
                                    above Metal5 (tool item, 62 nets); the floorplan check's
                                    wire test finds no signal wire above Metal5
Clock report (project's own)        port registers from 0.381 ns before to 0.230 ns after their
                                    mean at slow (plan 0.150 ns; channel B DQ capture register
                                    earliest), and bank 5's macro clock 1.543 ns ahead of its
                                    registers (plan 0.8 to 1.5 ns); the tree balances on
                                    placement estimates and the routed clock nets move
                                    arrivals by up to 0.4 ns; sign-off's clock checks pass
==================================  ===========================================================

4 Known weaknesses
==================

- The ECO's own timing reads the worst setup endpoint
  (``u_cpl.ahead_word[15]``) at -0.014 ns, where sign-off reads
  +0.095 ns. The 0.109 ns between them was not traced.
- The tree report (``make tree-report``) stops on a clock buffer that the
  ECO adds, so the tree of the final database is reported before the ECO.
- Hold at sign-off has +0.050 ns at fast, and setup +0.095 ns at slow:
  small margins.
- Three of the four mutant proofs rest on conditions that are measured or
  read, not proved (verification document, section 6).
- The memory BIST check plants one stuck output bit only, in a zero-delay
  simulation with the kit's behavioural SRAM model.
- The power check takes each macro's access energy from independent pin
  states, so the BIST and streaming windows miss part of the macros'
  access power (backend document, section 10.2).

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

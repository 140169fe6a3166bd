.. ---------------------------------------------------------------------
.. R28.rst : closing run of the power recovery
.. ---------------------------------------------------------------------

==========================================
Run R28
==========================================

Run R28 is the closing run of the power recovery (specification, sections
7.5 and 8.1): ``DROUTE_SETUP_BAR=0.0 make signoff SIGNOFF_FLAGS=--record
THREADS=11 BACKEND_THREADS=8 STANDIN_THREADS=4`` from an empty build folder
in a checkout of commit 5c47beb, whose flow scripts are those of commit
2123750. The RTL is that of commit 4888c37, as in release 1.2. Synthesis
inferred 148 clock gates over 1,376 registers and gave 33 idle registers
change enables, and the trunk kept the builder's ``sg13g2_buf_16``. Two
earlier calls of the power recovery, the trials before them and the cause
of each change are recorded in "Run R28, trials of the power recovery".

The run began at 07:05 and ``make signoff`` ended at 08:36 UTC (90 min).
The detailed route's setup bar was set to 0.0 ns for this run, because the
global route's worst core_clk path, on the ordinary D input of channel A's
``die_state[6]``, read +0.021 ns against the project's bar of +0.05 ns on
the call before it.

1 Verdict
=========

.. code-block:: text

   Before detailed route: overflow 0, setup 0.021 ns, core_clk setup 0.021 ns (func) 0.021 ns (bist) against 0.000 ns, hold 0.014 ns
   CLOCK BALANCE ENDED: round 2 did not improve on 8_balance_1, which is kept
   ECO FAILED: round 1 did not improve on 8_balance, which is kept with setup -0.094 ns on 4 endpoints, hold -0.039 ns on 4 endpoints, 18 slew pins, 3 antenna nets
   SIGNOFF FAIL sittellon_nb (not signed off): 20 passed; failed: antenna, slack, clocks, electrical; open: gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record
   CLOCK REPORT FAIL
   TIMER COMPARISON PASS
   POWER TABLE FAIL

The run is not signed off, and it does not close the power recovery. Four
sign-off checks that passed on run R27 fail here (antenna, slack, clocks,
electrical), and so do the project's clock report and the core power goal.
The four 'tool:' rows (gatesim, routing, power, ir) were tried again with
the same fault, and their stand-ins pass. ``make signoff`` exited 1.

==========================  ==============================================================
Check                       Result on run R28
==========================  ==============================================================
slack                       68 of 84; setup -0.094 ns (func and bist, slow) from
                            ``u_slots.own_chan_b[4]`` to ``u_chan_b.return_word[51]``,
                            4 endpoints, 0.3 ns in all; hold -0.039 ns (fast) at a scan
                            input behind ``u_chan_b.word_next[50]``, 3 endpoints; output
                            hold -0.015 ns at ``hrx_ready`` (fast)
electrical                  33 of 37; 18 pins over the slew limit in every mode at slow,
                            on one scan_en branch, worst ``cgate_121/SCE`` 2.715 ns
                            against 2.507 ns
clocks                      28 of 32; clock pin slew 264 ps against 150 ps at typical
                            (``u_chan_b.u_sched.die_state[9]``, 6 pins)
antenna                     3 nets over the ratio, worst 245.9 against 200 on Metal2
                            at a die queue entry register
Clock report (project)      0.152, 0.128 and 0.118 ns at slow, typical and fast
                            (limit 0.150 ns), worst ``g_bank[3].u_port.men_q``; macros
                            1.029 to 1.300 ns ahead at slow
Stand-in goal (project)     core_power_mw 35.305, at most 33.0: fail
==========================  ==============================================================

Every other check passed: design, size, placement, structure, bench (14 of
14, 87.72 MB/s), coverage, mutants, equiv, rtl (the gated netlist proved
against the RTL), crossings, grid, parasitics, corners, constrained,
exceptions, sdc, macros, lvs, drc and goals; the stand-in's power, ir,
gatesim (18 of 18), bench and placement; and of the project's checks the
current density in all three windows, the grid report, the timer
comparison, scan shift through all eight chains (6,595 flops), the
four-state reset run in func and test_mode, the memory BIST over SPI on the
final netlist (clean and fault runs), the cell origins, the views check and
the floorplan check.

2 Causes
========

The clock balance on the routed chip started at 0.286 ns of spread at slow
and reached 0.152 ns in its first round. Its second round moved the late
bank port groups too far (0.201 ns), so the stage kept the first round's
database, 2 ps over the limit at slow. Run R27 took three measurements to
reach 0.085 ns from 0.370 ns.

.. code-block:: text

   round  database     skew_slo skew_typ skew_fst  off_min  off_max   excess    setup     hold  result
   0      8_finish        0.286    0.206    0.158    1.075    1.331    0.199   -0.125   -0.015  start
   1      8_balance_1     0.152    0.128    0.118    1.029    1.300    0.002   -0.094   -0.039  improved
   2      8_balance_2     0.201    0.134    0.101    1.031    1.300    0.051   -0.102   -0.039  not improved

The ECO's single repair round took the completion queue's ``ahead_word``,
run R27's worst setup endpoint at +0.106 ns, to -1.023 ns, so it kept the
unrepaired database, and the final database is the balanced one. Its
setup, hold, slew and antenna misses are those that the ECO repaired on run
R27. Why the round hurt ``ahead_word`` was not traced.

The 18 slew misses lie on one branch of the scan_en buffer tree
(``fanout6003`` to ``fanout6007``), at the scan-enable pins of channel
registers and of three inferred gates, up to 2.7 ns against 2.5 ns. The
ECO's design repair mends such pins in a clean round. The clock-pin slew
miss is on a channel B scheduler register that keeps a free clock.

3 Power
=======

The stand-in power of each window is given below at the typical corner,
from ``make power-table`` against run R27's table (``runs/R28_power_table.txt``,
with the register groups' load and clock rates and the tree's parts).

==========================  ==========  ==========  ==========  ==========
Core power, mW              R27 stream  R28 stream  R28 bist    R28 bank 4
==========================  ==========  ==========  ==========  ==========
Free registers              16.00       8.31        8.45        8.63
Gated registers             1.58        3.76        2.35        2.53
Clock tree                  22.28       19.47       18.75       18.75
  trunk                     9.64        7.93        7.93        7.93
  leaves                    6.00        3.20        3.20        3.20
  inferred gate subtrees    none        1.12        0.50        0.48
  balance and offset taps   4.45        4.84        4.84        4.84
  clock gates               0.52        0.89        0.84        0.83
Other logic                 4.05        3.61        1.89        1.94
Macros                      0.16        0.16        6.84        13.93
Core                        44.06       35.30       38.28       45.80
==========================  ==========  ==========  ==========  ==========

The streaming core power fell by 8.76 mW (19.9%) to 35.30 mW, 2.30 mW over
the 33.0 mW target, and the BIST pass of bank 4, the core's peak, fell from
56.14 to 45.80 mW. Run R27's BIST windows drew 48.44 and 56.14 mW. The
free registers lost 7.69 mW, and the gated ones took 2.18 mW of it back,
their gates being open in about a tenth of the cycles. The tree lost
2.81 mW, mostly in the leaves that now hang behind gates. The lowest
streaming figure of the power recovery was 33.68 mW, on the second call
with the trunk sized to its loads, whose balance and ECO did not close.

What limits the figure: 8.31 mW stay in free registers, 1.29 mW of them in
the bank ports' macro registers and the rest in registers without an
enable in the RTL or whose enables come from across the chip (section 4 of
the trials record), and the tree ahead of the gates still runs its trunk
and taps in every cycle (12.6 mW).

The static drop and current density at this power are in
``runs/R28_grid.rst``. The worst drop is 0.658% VSS in the streaming window
as reported by sign-off's ir on the stand-in.

4 Clock tree and cells
======================

The tree report of the final database (``make tree-report
TREE_ODB=build/sittellon_nb/final.odb`` with the ECO's round-0 slow SPEF,
run after the run at the same commit) counts 2,724 tree cells (49,522 um2),
373 clock gates (225 from the RTL, 148 inferred) and 6,114 sinks. It gives
the inferred gates' subtrees 162 trunk and 458 leaf buffers, and 200
balance taps and 49 balance delays.

The placed cells of the final database by origin are listed below
(``make cell-origin``), and ``runs/R28_origins.png`` draws them with their
legend. The logic lost 1,603 cells against run R27, the enable multiplexers
that the gates replace.

====================  ======  =====  ==========
Origin                Cells   Share  Area um2
====================  ======  =====  ==========
logic                 27,601  66.1%  605,251
scan                  20      0.0%   499
clock gates           257     0.6%   7,927
inferred clock gates  148     0.4%   4,565
ties                  796     1.9%   5,777
design repair         7,667   18.4%  92,500
SRAM pin buffers      1,002   2.4%   12,748
tree                  2,859   6.8%   52,356
clock balance         49      0.1%   711
hold                  829     2.0%   13,537
antenna               521     1.2%   2,836
ECO                   0       0.0%   0
placed cells          41,749  100%   798,708
====================  ======  =====  ==========

The placed-cell count stays under the locked ceiling. Utilization is 57.6%.

5 Stage times
=============

=================  ==========
Stage              Time
=================  ==========
Synthesis          34 s
Placement          2.8 min
Tree               4.4 min (three sessions)
Global route       9.6 min
Detailed route     18.9 min
Finishing          35 s
Clock balance      repair 270 s and 197 s
ECO                repair 48 s, route 366 s (one round)
GDS fills          173 s (metal), 114 s (refill), 7 s (front end)
Sign-off           about 23 min, with the stand-in beside it
=================  ==========

6 Not run or open
=================

- The closing run does not meet the release's condition that every check
  of run R27 stands, so release 1.3 was not made, and release 1.2 stays
  the hand-off.
- The ECO round's damage to ``ahead_word`` was not traced, and no second
  attempt at the balance or the ECO was run on this database.
- The four 'tool:' rows stay open, with their stand-ins passing.

7 Release bars and the kit's extra DRC rules
============================================

``signoff run signoff/sittellon_nb.toml --release -j 6 --out
build/signoff/release`` ran on run R28's database after the run, in 1,572 s,
and ended with the line below. The release bars admit no open row, so the
four tool items count as failures there too.

.. code-block:: text

   SIGNOFF FAIL sittellon_nb (not signed off): 21 passed; failed: gatesim, routing, antenna, power, ir, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The kit's extra rules ran on run R28's final GDS with a copy of
``signoff/sittellon_nb.toml`` that sets ``extra_rules = true``, started as
soon as the GDS was written and beside the run's own sign-off (``signoff
run build/drc_extra/sittellon_nb.toml --only drc -j 2``). They passed in
2,984 s: 863 KLayout rules and density, the GDS held to the database (no
shape missing, no cell differing), and the 994 markers where a bond pad
meets its I/O cell inside black boxes not counted, as on run R25.

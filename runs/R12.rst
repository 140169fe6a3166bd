.. ---------------------------------------------------------------------
.. R12.rst : long core paths cut in the RTL
.. ---------------------------------------------------------------------

==========================================
Run R12
==========================================

Run R12 shortened the core_clk and hrx_clk paths that run R11 left, in
the RTL, and added the removal of rebuffer chains to the placement stage.
The floorplan and scan stitching were those of the working tree, which
another change was editing at the same time. The figures come from the
second flow run of this round. The first is given where it decided
something.

1 Cause
=======

The worst register pairs of run R11 at global route were these:

    -1.631  u_decode.index[0]          ->  u_decode.queue_cmd[1]
    -1.412  u_cpl.build_index[0]       ->  u_cpl.frame_credits[1]
    -1.315  u_slots.own_chan_a[5]      ->  u_chan_a.drain_ready
    -1.253  u_cfg.core_reset_applied   ->  u_chan_a.u_sched.timeout_timer[42]/RESET_B
    -1.191  u_chan_a.u_phy.ce_n[0]     ->  u_chan_a.u_sched.die_code[2]

In u_decode, the header index chose between the byte in flight and the
stored opcode, tag and die bytes, and the chosen tag then indexed the
32 busy bits. The accept result also enabled about 50 command
registers. In u_cpl, the credits of a new frame went through two 48-way
selects on the build pointer in the cycle of the start. The drain count
of an engine waited for the returned valid flag, which came from the
slot owner bits through the crossbar. The core reset was one register
that reached every core flop through twelve cells, seven of them buf_1
(8.16 ns of arrival against 6.90 ns required). The phy read its CE# pad
registers back for the gap compare, which fed cycle_ready.

The three worst of the 14 failing hrx_clk endpoints started at the read
pointer of u_tx_fifo. The path ran through the 32-entry read select to the type
byte of the head entry and on to u_host_tx's start test. One
sg13g2_a22oi_1 of the select drove 0.20 pF with a 2.6 ns slope:

    -1.531  u_tx_fifo.rd_bin[0]  ->  u_host_tx.in_frame

The first flow run of this round repaired placement to -0.620 ns. Its
worst path ended at u_spare.reader_q[0], and a string of 55 single-load
rebuffer cells made up about 5 ns of it. At global route that run also
showed the spare port's request mask (bist_en from u_mbist), the time-out
zero compare and the slot pool's next state as the next worst.

2 Fix
=====

The changes are listed below. None changes a pin of ``sittellon_nb`` or
a latency of the interface specification.

=================  ===================================================
Unit               Change
=================  ===================================================
cmd_decode         Opcode, tag and die flags are decoded as the bytes
                   are stored. The checks read the stored tag and the
                   flags, and the command registers load at every
                   decision.
cpl_queue          frame_credits is read back from the entry while the
                   type byte waits. FRAMES_SENT counts a cycle after
                   the retire.
chan_engine        The engine counts its own drain returns (three
                   cycles after a request or grant), registers the
                   returned word, and offers the program byte from a
                   register.
chan_phy           The gap compare reads a core-side copy of CE#.
chan_sched         The time-out load value and its zero test are
                   registered from the first confirm stage.
nb_core, cfg_regs  Eight copies of core_reset_applied, each driving
                   the reset of one unit group, load from the new
                   u_cfg output core_reset_next.
host_tx            The head entry's byte need is registered.
spare_port         The request mask uses registered BIST terms only.
slot_pool          Read slot events touch slots 0 to 3 only, program
                   slot events slots 4 to 9 only. any_held follows
                   slot_state a cycle late.
=================  ===================================================

``flow/place.tcl`` cuts every run of four or more single-load rebuffer
cells back to its first cell after setup repair. On the first run's
placement it removed 45 cells and took the reader_q path from -0.620 ns
to +3.98 ns. On the second run it found none.

Lint gave no new warning class. SYNCASYNCNET, given once for core_rst_n
before, is now given for each of five copy nets. The testbench passed
its nine runs after every change (read_mbps 87.72), and so did the
four-state reset run and the 35 model tests. Three new assertions were
checked in those runs. Two compare the returned valid flags of the
crossbar and the spare port with the engine's own count while it drains,
and one keeps each slot event within its slot class.

3 Results
=========

The figures are given below, for the func mode at the slow corner. The
bist reports give the same figures in both runs.

=====================================  ===========  ===========
Figure                                 Run R11      Run R12
=====================================  ===========  ===========
Standard cells placed                  36,708       37,370
Utilization after repair               53%          53%
core_clk WNS before repair             -8.58 ns     -5.47 ns
Buffers inserted by repair             214          130
Cells sized by repair                  738          481
core_clk WNS at placement              -1.15 ns     -0.14 ns
core_clk TNS at placement              -170 ns      -0.41 ns
core_clk failing at placement          493          4
hrx_clk WNS at placement               0            0
Overflow after 30 passes               0            0
core_clk WNS at global route           -1.63 ns     -2.55 ns
core_clk TNS at global route           -350 ns      -130 ns
core_clk failing at global route       727          334
hrx_clk WNS at global route            -1.53 ns     0
htx_clk WNS at global route            -0.80 ns     -0.85 ns
Asynchronous bounds at global route    -0.18 ns     0
=====================================  ===========  ===========

The four endpoints still failing at placement are payload registers of
u_decode (-0.139 ns from payload_count[0]).

Global route is worse on one loop. The channel B spare request reaches
u_spare's round-robin choice and its grant returns to the engine in the
same cycle, as the boundary requires. The path has eight cells, but three
of its nets were estimated short at placement and were routed long:

    0.216 pF  1.112 ns slope  rebuffer7051/X (sg13g2_buf_1)
    0.144 pF  2.793 ns slope  _45854_/Y (sg13g2_nor3_1)
    0.148 pF  1.732 ns slope  _45855_/Y (sg13g2_nand2_1)
    -2.554  u_chan_b.spare_req  ->  _59344_/D

The next worst pairs at global route are the spare port's own
arbitration into its address register (-1.35 ns) and u_tx_fifo's
synchronized read pointer into the write side's clock gates (-0.98 ns).

The design, bench, coverage and mutant groups of sign-off were run once
on the final RTL. Their results are given below.

=============================  ===========  ===========
Check                          Run R11      Run R12
=============================  ===========  ===========
Testbench runs passed          9 of 9       9 of 9
read_mbps                      87.72        87.72
Line coverage                  99.68%       99.69%
Branch coverage                98.07%       98.09%
Mutants caught, all            26 of 30     27 of 30
Mutants caught, control        16 of 20     17 of 20
=============================  ===========  ===========

The survivors 2, 12 and 21 (all) and 93 (control) are those of run R11.
The control survivors 109 and 111 are run R11's 108 and 110 under new
numbers: program_claim inverted in the words_held logic of u_chan_a
(``chan_engine.sv``, now line 305) and the build pointer compare
inverted in a credit clock gate enable of u_cpl (``cpl_queue.sv`` line
255). Run R11's survivors 16 and 102 in u_slots are gone with its
rewritten next-state loop. No new survivor was found.

4 Unchecked
===========

The target of -0.375 ns at placement is met in func and bist. The global
route figure is worse than that of run R11, and the spare grant loop was
not changed, because the grant is combinational at the boundary. The
loop needs either a registered grant, which changes the spare port
boundary, or wire repair before global route. htx_clk still misses by
0.85 ns, with no clock tree built. The removal of rebuffer chains acted
only on the first run's placement. The flow ran on the RTL before two
comment edits, in u_decode and nb_core, so synthesis will run again on
the next build. ``make ci-flow``, ``make scan-shift`` and ``make
floorplan-check`` were not run on this database.

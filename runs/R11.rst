.. ---------------------------------------------------------------------
.. R11.rst : setup repair at placement and shorter core paths
.. ---------------------------------------------------------------------

==========================================
Run R11
==========================================

Run R11 added setup repair to the placement stage and shortened the
longest core_clk paths in the RTL. The floorplan, grid and global route
settings are those of run R10.

1 Cause
=======

Placement had no setup repair, so its slack showed logic depth and
unbuffered wires together. Run R10 left 2,022 failing core_clk endpoints
at global route. Its worst register pairs, one per pair, were these:

    -7.605  u_chan_a.u_sched.die_state[2]  ->  u_chan_a.u_sched.die_code[9]
    -7.296  u_chan_a.words_held[0]         ->  u_chan_a.u_sched.poll_timer[8]
    -7.245  u_decode.cpl_valid             ->  u_cpl.errors[15]
    -6.380  u_slots.slot_state[13]         ->  u_chan_b.bank_wdata[11]

A synthesis of chan_engine alone, timed without wires, put the drain path
at 15 gate levels. The phy's CE# and gap compares made cycle_ready, which
then enabled the 128 drain word registers. The 24-bit and 16-bit zero
compares of the time-out and poll timers sat in front of the action
choice and the status evaluation.

A first attempt repaired with scan_en and test_mode free, as the rest of
the stage runs. Its first pass reported -38.7 ns at spi_miso, where the
SPI clock mux lets core_clk reach the SPI flops, and it made no visible
progress in two minutes, so it was stopped.

2 Fix
=====

``flow/place.tcl`` runs ``repair_timing -setup -setup_margin 0.3`` after
``repair_design``, in mission mode, with the wrapper cells held. The DQ
inputs and the host outputs are false paths while it runs and are
restored for the reports. Repair therefore works only on paths that it
can mend.

The RTL changes are listed below. None changes a pin of ``sittellon_nb``.

=================  ===================================================
Unit               Change
=================  ===================================================
chan_engine        A byte taken by the phy is retired one cycle later
                   (``byte_taken``), and ``drain_valid`` is a register.
chan_sched         ``poll_due`` and ``timed_out`` are flags kept beside
                   their timers.
slot_pool          Owner bits per bank and requester are registered
                   from the next slot state.
bank_xbar          Selects on the owner bits in place of slot_state.
cpl_queue          ``hr_slot`` is loaded at frame start, and the ERRORS
                   counts are raised one cycle after their event.
=================  ===================================================

The testbench (nine runs, read_mbps 87.72), the four-state reset run and
the model tests passed after every change, and lint gave no new warning.

3 Results
=========

Repair stopped short of zero slack (RSZ-0062) but took the placed
core_clk WNS from -8.28 ns before repair to -1.15 ns, with 214 buffers
and 875 cells sized up, in about 11 minutes. The figures are given
below, for the func mode at the slow corner. The bist reports give the
same figures.

==================================  ===========  ===========
Figure                              Run R10      Run R11
==================================  ===========  ===========
Placed cells                        36,164       36,709
Utilization after repair            54.3%        53%
Overflow after 30 passes            0            0
core_clk WNS at placement           -6.86 ns     -1.15 ns
core_clk TNS at placement           -3,661 ns    -170 ns
core_clk failing at placement       1,696        493
core_clk WNS at global route        -7.61 ns     -1.63 ns
core_clk TNS at global route        -4,884 ns    -350 ns
core_clk failing at global route    2,022        727
hrx_clk WNS at global route         -0.27 ns     -1.53 ns
htx_clk WNS at global route         -1.29 ns     -0.80 ns
asynchronous bounds at global route -0.57 ns     -0.18 ns
==================================  ===========  ===========

The worst register pairs left at global route are these:

    -1.631  u_decode.index[0]          ->  u_decode.queue_cmd[1]
    -1.412  u_cpl.build_index[0]       ->  u_cpl.frame_credits[1]
    -1.315  u_slots.own_chan_a[5]      ->  u_chan_a.drain_ready
    -1.253  u_cfg.core_reset_applied   ->  u_chan_a.u_sched.timeout_timer[42]/RESET_B
    -1.191  u_chan_a.u_phy.ce_n[0]     ->  u_chan_a.u_sched.die_code[2]

4 Unchecked
===========

The target of -0.375 ns at placement was not reached. The decoder's
index paths, the build pointer's 48-way select into frame_credits, the
bank return into the drain count, and the phy's CE# compare into the
sequencer remain. The die state paths in chan_sched (one-hot state,
registered next-die choice) were not changed. hrx_clk was met at
placement and misses by 1.53 ns at global route. It was not examined.
The repaired placement was not checked for rebuffer chains, although
repair inserted only 214 buffers. ``make ci-flow``, ``make scan-shift``
and ``make floorplan-check`` were not run on this database.

====================================
Sittellon-NB microarchitecture
====================================

1 Structure
===========

``nb_core`` holds two channel engines, eight die queues, ten bank ports and
the spare port behind a bank crossbar, the tag table, slot pool and
completion queue, the host link in its own clock domain, the memory BIST and
the SPI registers. The channel side (chan_engine, chan_sched, chan_phy,
die_queue) and the rest of the core meet only at the ports of section 3.
Types and constants are in ``nb_pkg``, and the names below (``nb_cmd_t``,
``nb_cpl_t``, ``nb_timing_t``, ``slot_state_e``, ``link_byte_t``) refer to it.

The instances are listed below with their estimated cells.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Instance
     - Module
     - Cells and notes
   * - u_chan_a, u_chan_b
     - chan_engine
     - 3,000 each, holding u_sched (chan_sched) and u_phy (chan_phy)
   * - g_queue[0..7].u_queue
     - die_queue
     - 5,000 for eight at QUEUE_DEPTH 4. Dies 0 to 3 on A, 4 to 7 on B
   * - g_bank[0..9].u_port, u_spare, u_xbar
     - bank_port, spare_port, bank_xbar
     - 8,000 together. u_port holds u_sram (sram_256x64) holding u_macro
   * - u_tags, u_slots, u_cpl
     - tag_table, slot_pool, cpl_queue
     - 4,000 together
   * - u_host_rx, u_host_tx, u_decode, u_rx_fifo, u_tx_fifo
     - host_rx, host_tx, cmd_decode, async_fifo
     - 3,000 together
   * - u_mbist, u_mbist_cmp
     - mbist_ctrl, mbist_cmp
     - 1,500 together
   * - u_spi, u_cfg
     - spi_slave, cfg_regs
     - 1,000 together
   * - u_hrx_clk_mux, u_spi_clk_mux, u_htx_clk_buf, u_rst_sync_core,
       u_rst_sync_hrx, clock gates, synchronizers
     - clk_mux, clk_buf, rst_sync, clk_gate, sync_2ff
     - 500 together

The synthesized total is about 29,000 cells, before the fanout-8 buffer
trees and hold repair.

2 Clocks, resets and crossings
==============================

2.1 Clock domains
-----------------

The domains are listed below. hrx_clk and spi_sck pass through u_hrx_clk_mux
and u_spi_clk_mux (A0 functional clock, A1 core_clk, S test_mode), and
u_htx_clk_buf drives the htx_clk output from the muxed hrx_clk.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Domain
     - Modules
   * - core_clk
     - everything not listed below
   * - hrx_clk
     - host_rx, host_tx, the write half of u_rx_fifo, the read half of
       u_tx_fifo
   * - spi_sck
     - spi_slave

2.2 Crossings
-------------

Every crossing is listed below. Each is bounded by set_max_delay of 7.5 ns at
most.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - Direction
     - Method
   * - Receive bytes
     - hrx to core
     - u_rx_fifo, 32 x link_byte_t, Gray pointers through sync_2ff
   * - Transmit bytes
     - core to hrx
     - u_tx_fifo, 32 x link_byte_t, Gray pointers through sync_2ff
   * - frames_sent_gray[3:0]
     - hrx to core
     - Gray count, one sync_2ff per bit, in u_cpl. Count and synchronizers
       are cleared by rst_n alone
   * - link_hold
     - core to hrx
     - level (reject hold or BIST hold, ORed in a register in nb_core),
       sync_2ff in u_host_rx
   * - fifo_released
     - core to hrx
     - level from a u_cfg register, sync_2ff in u_host_rx
   * - link_front_reset
     - core to hrx
     - level, u_sync_hrx_reset (sync_2ff) in nb_core, section 2.3
   * - link_live
     - hrx to core
     - level from a u_host_rx register, sync_2ff in u_cfg, section 2.3
   * - hrx_ready_status
     - hrx to core
     - level, sync_2ff in u_cfg, for STATUS only
   * - SPI request
     - spi to core
     - req_toggle through sync_2ff in u_cfg, with req_write, req_addr and
       req_wdata held in spi_slave until the next request
   * - SPI read data
     - core to spi
     - rd_data held in u_cfg, loaded into the shifter at bit 24, at least
       700 ns after it settles

spi_slave changes its held request no sooner than 16 spi_sck cycles after a
toggle, and u_cfg acts on a toggle within 4 core cycles, so no
acknowledgement is returned.

2.3 Resets
----------

u_rst_sync_core synchronizes rst_n into core_clk as ``sys_rst_n``, and
u_rst_sync_hrx synchronizes it into hrx_clk as ``hrx_sys_rst_n``. Both assert
asynchronously and release on the second edge. In test_mode each rst_sync
output follows rst_n directly and every soft reset term below is forced off.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Net
     - Function and users
   * - sys_rst_n
     - u_cfg, u_spi handshake side in the core, the quiesce logic
   * - core_rst_n
     - sys_rst_n and not core_reset_applied (a u_cfg register), made once
       per unit group from a copy of that register (table below). All other
       core logic
   * - core_rx_rst_n
     - core_rst_n and not link_front_reset. Core (read) half of u_rx_fifo
   * - core_tx_rst_n
     - core_rst_n and not link_back_reset. Core (write) half of u_tx_fifo
   * - hrx_rst_n
     - hrx_sys_rst_n and not link_front_reset synchronized by
       u_sync_hrx_reset and delayed by one hrx_clk register. host_rx,
       host_tx, hrx halves of both FIFOs. The soft term asserts on an hrx_clk
       edge, one edge after the synchronizer output has stopped u_host_tx
   * - spi reset
     - rst_n directly for the toggle and held data. spi_cs_n high clears
       the bit counter and shifter

u_cfg orders the soft resets so that no FIFO reader sees a write pointer
jump. link_front_reset is a register set while CORE_RESET or LINK_RESET is
set. It resets the core read half of u_rx_fifo at once and, through
u_sync_hrx_reset, the whole host domain. link_back_reset follows once
link_live, synchronized into the core, shows the host domain in reset, and
only then is the core write half of u_tx_fifo reset. core_reset_applied
likewise waits for both quiesce_ack and for the host domain to be in reset.
Release runs in the opposite order. fifo_released goes high one cycle after
link_front_reset, link_back_reset and core_reset_applied are all low.

core_rst_n is not one net. nb_core holds eight registers
(``g_core_reset[0..7].applied``) that load ``core_reset_next``, the next
state of core_reset_applied from u_cfg, and are cleared by sys_rst_n. Each
copy therefore equals core_reset_applied in every cycle, and each drives the
reset of one group of units, so that no single register spreads its reset
over the whole core. The copies carry the keep attribute so that synthesis
does not merge them. The groups are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Copy
     - Net
     - Units
   * - 0
     - chan_a_rst_n
     - u_chan_a
   * - 1
     - chan_b_rst_n
     - u_chan_b
   * - 2
     - queue_a_rst_n
     - g_queue[0..3]
   * - 3
     - queue_b_rst_n
     - g_queue[4..7]
   * - 4
     - bank_low_rst_n
     - g_bank[0..4]
   * - 5
     - bank_high_rst_n
     - g_bank[5..9], u_spare
   * - 6
     - host_side_rst_n
     - u_decode, u_tags, u_slots, u_cpl, u_xbar, the link_hold register,
       and through core_rx_rst_n and core_tx_rst_n the core halves of both
       FIFOs
   * - 7
     - bist_rst_n
     - u_mbist, u_mbist_cmp

u_decode uses link_front_reset, and u_cpl uses link_back_reset, as a
synchronous clear of their frame state, so their queues and counts stay
under core_rst_n. The frame-sent count in u_host_tx and its synchronizers
and retire count in u_cpl are cleared by rst_n alone, so a frame that ends
on the edge at which the host domain enters reset is still retired.

2.4 Clock gates
---------------

Clock gates are clk_gate wrappers (u_cell, sg13g2_slgcp_1, SCE from scan_en).
They are used on the bank and spare port word registers (one for the write
data and one for the read data of each register group, enabled by a write
and by a read capture, so four per bank port and two in the spare port),
the die queue entries (one per entry, enabled by its write), the completion
queue entries (two per entry, one enabled by the append and one by the
fixing of the credits at the first build), the tag rows (the slot number of
each row, enabled by its bind, and one gate for all busy and slot-valid
flags, enabled by any alloc, free or bind) and the entries of both host
FIFOs (one per entry, enabled by its write).

Synthesis adds further gates from the register enables of the RTL
(specification, section 8.1). Every set of two or more core_clk registers
that share one load enable, outside the channel pad registers, the host
link, the host FIFOs, the bank and spare ports, the SPI shifter and the
synchronizers, gets an ``sg13g2_slgcp_1`` named ``cgate_N`` whose GATE is
that enable and whose SCE is scan_en. The RTL describes these registers
with their enables as before, and the gates appear only in the netlist.

3 Channel side boundary
=======================

3.1 chan_engine
---------------

One engine runs one channel. It has the parameter CHANNEL (0 for A, 1 for
B). Every output is driven from a register unless the table says otherwise.
All ports are in core_clk.

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, rst_n
     - in
     - 1
     - Clock and core_rst_n
   * - timing
     - in
     - nb_timing_t
     - Timing registers, static between SPI writes
   * - queue_head_valid
     - in
     - 4
     - Head of queue d holds a command (die 4 CHANNEL + d)
   * - queue_head
     - in
     - 4 x nb_cmd_t
     - Head command of each queue
   * - queue_pop
     - out
     - 4
     - One-cycle pulse when the head command has finished
   * - bank_req
     - out
     - 1
     - One-cycle pulse per word access
   * - bank_write
     - out
     - 1
     - Write (fill) or read (drain)
   * - bank_slot
     - out
     - slot_t
     - Slot owned by this engine
   * - bank_addr
     - out
     - 8
     - Word 0 to 255
   * - bank_wdata
     - out
     - 64
     - Page bytes 8w to 8w + 7, byte k in bits 8k + 7 to 8k
   * - bank_rvalid, bank_rdata
     - in
     - 1, 64
     - Read word, three cycles after its request
   * - spare_req
     - out
     - 1
     - Held until spare_grant
   * - spare_write, spare_addr, spare_wdata
     - out
     - 1, 8, 32
     - Address 16 slot + j / 4, bytes as for the bank
   * - spare_grant
     - in
     - 1
     - Request taken at the end of this cycle (combinational)
   * - spare_rvalid, spare_rdata
     - in
     - 1, 32
     - Read word, three cycles after the grant
   * - read_slot_free
     - in
     - 2
     - Own read slots free (slots 2 CHANNEL and 2 CHANNEL + 1)
   * - read_take
     - out
     - 1
     - One-cycle pulse at data-out start
   * - read_take_slot, read_take_tag
     - out
     - slot_t, tag_t
     - Slot taken and the tag of the page read
   * - program_claim, program_claim_slot
     - out
     - 1, slot_t
     - Pulse at the start of data-in, slot must be SLOT_PROG_FULL
   * - program_release, program_release_slot
     - out
     - 1, slot_t
     - Pulse that frees a program slot
   * - page_ready_valid, page_ready_slot
     - out
     - 1, slot_t
     - Read page complete in the slot
   * - page_ready_ready
     - in
     - 1
     - Completion queue takes it (combinational)
   * - cpl_valid, cpl
     - out
     - 1, nb_cpl_t
     - Completion of a command other than a successful read
   * - cpl_ready
     - in
     - 1
     - Completion queue takes it (combinational)
   * - quiesce_req
     - in
     - 1
     - Level from u_cfg, CORE_RESET written
   * - quiesce_ack
     - out
     - 1
     - Level, parked at a boundary with CE# high
   * - idle
     - out
     - 1
     - No command active, no die reset or recovery pending
   * - timeout_pulse
     - out
     - 1
     - One cycle per die time-out, for the ERRORS counter
   * - dq_in
     - in
     - 8
     - From the DQ pads, unregistered
   * - dq_out, dq_oe
     - out
     - 8, 1
     - To the DQ pads, from the output pad registers
   * - cle, ale, we_n, re_n, ce_n
     - out
     - 1, 1, 1, 1, 4
     - To the pads, from the output pad registers

The rules at these ports are:

- The head of a queue is the command being run. The engine pops it in the
  cycle after its completion or page hand-off has been taken, and
  queue_head updates the cycle after the pop. The resets that the engine
  sends on its own after a reset or a time-out have no queue entry.
- A fill writes each page word once, in order, and each spare word once. A
  drain may read ahead, but never more than four words outstanding. An
  engine accesses only a slot that it owns, which u_xbar asserts. The
  engine takes a drain word three cycles after its bank request or spare
  grant by its own count, and asserts that bank_rvalid and spare_rvalid
  agree with that count while it drains.
- read_take is made only for a slot whose read_slot_free bit is high in that
  cycle, and never in two consecutive cycles. The tag row is bound in the
  same cycle from the same pulse.
- page_ready_valid is raised in the cycle after the last spare word write is
  granted and held until page_ready_ready. The slot then passes to host
  read, and the engine no longer counts it as held until read_slot_free
  shows it free.
- Every program command produces exactly one program_release: after its
  last data byte has been sent and before its 10h cycle, or when it is
  flushed by a failed recovery before data-in. A program_release and a
  program_claim are never in the same cycle.
- cpl_valid and page_ready_valid hold their values until taken. Completion
  codes from the engine are OK, status FAIL and die time-out.
- When quiesce_req rises, the engine finishes its bus cycle, raises every CE#
  at the next boundary and raises quiesce_ack within 8 cycles. It then
  starts nothing until core_rst_n resets it.

3.2 chan_sched and chan_phy
---------------------------

chan_sched chooses the next bus action and chan_phy runs bus cycles and owns
the pad registers. Their boundary is internal to the engine and is given
here so that both can be tested alone.

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - Port (chan_phy)
     - Dir
     - Width
     - Meaning
   * - cycle_valid
     - in
     - 1
     - Next bus cycle is ready
   * - cycle_kind
     - in
     - 2
     - Command, address, data write, data read
   * - cycle_byte
     - in
     - 8
     - Byte to send
   * - cycle_ce
     - in
     - 4
     - Chip enable, one-hot or zero
   * - cycle_gap
     - in
     - 8
     - Idle core cycles to insert before this cycle, counted from the end
       of the previous bus cycle
   * - cycle_select_gap
     - in
     - 8
     - Idle core cycles between a CE# change and this cycle (T_CS),
       checked only when cycle_ce differs from the chip enable in use
   * - cycle_ready
     - out
     - 1
     - The byte is taken into the output pad register at the end of
       this cycle
   * - read_valid, read_byte
     - out
     - 1, 8
     - Byte retimed from the falling-edge capture register, four rising
       edges after its RE# launch
   * - boundary
     - out
     - 1
     - Cycle in which a new bus cycle may start
   * - boundary_ahead, read_ahead
     - out
     - 1, 1
     - boundary and read_valid of the next cycle, for the scheduler's and
       the engine's registered gate enables

chan_phy launches WE# or RE# low with the byte and raises it two cycles
later. It captures DQ on the falling edge 26.25 ns after the RE# launch and
retimes it on the next rising edge. CE# changes only at a boundary. It takes
a new nonzero cycle_ce in the first boundary cycle in which that cycle is
offered, so that T_CS runs before the strobe falls, or the two change
together when cycle_select_gap is zero. cycle_select_gap is taken into a
register when CE# changes and the select gap is held to that value, so a
T_CS written during a gap applies from the next CE# change. The two gaps
run at the same time, so T_RHW after a read is always counted from the end
of the RE# cycle, also when the die changes. CLE, ALE and dq_oe are cleared
at the first boundary that starts no new bus cycle, which is the end of
their own bus cycle when a gap follows. Every CE# rises at a boundary with cycle_valid low and cycle_ce
zero. The falling-edge capture flops are scan flops on the inverted clock and
are placed last in their chain.

chan_sched chooses a die reset or queued command first, then a due poll,
then a data-out. Data-out follows the order in which polls found the dies
ready. While a data-out waits, each die is polled at most once before it
starts. Commands and polls each rotate from the die that last won its kind,
so a die waits for at most three others. The poll timer is loaded at the 70h
cycle of each poll with T_POLL less T_CS + 2 (the choice, the CE# fall and
T_CS), so that on a free bus the next 70h starts exactly T_POLL cycles after
the previous one. The T_CS subtracted there is kept for the die (poll_cs),
and the select gap of its next poll is the larger of that value and T_CS at
the CE# change. A T_CS lowered between two polls therefore leaves the
interval at T_POLL, and a raised one lengthens it by the rise. The first
poll after a confirm byte uses T_CS alone. A CE# change goes with the
strobe (cycle_select_none) when T_CS is zero and, for a poll, the die's
kept value is zero too. The die's zero flag is read from action_cs_zero, a
copy loaded with the chosen die's flag at the choice and with the new flag
at its confirm or poll command, so that the die index stays out of
cycle_ready. An assertion checks the copy against poll_cs_zero.

Every gap takes its timing register at the edge at which it begins, the
end of the bus cycle before it, which is the edge that leaves phase 1 of
chan_phy. chan_sched marks that cycle with cycle_end, cycle_ready delayed
by two edges, so that the gap compare behind cycle_ready stays off the
loads, and an assertion checks it against boundary_ahead without boundary.
A
command cycle before an RE# cycle sets whr_due, and the last address cycle
of a program sets adl_due, and the flag loads T_WHR or T_ADL into cyc_gap
at that cycle's end. The cycle gate opens for that edge while a flag is
set. The gap after a read begins when the RE# cycle ends, which can come
before the next action is chosen, so chan_sched registers T_RHW at every
bus cycle end (rhw_gap), and an action that follows a read opens with that
copy. An assertion checks that an action after a read is chosen only at a
boundary, once that read has ended. A die's poll timer is loaded with
T_WB + 1 at the confirm start and loaded again at the confirm cycle's end
with T_WB - 1 as it stands then (zero and due for T_WB of 0 or 1), which
gives the same count for an unchanged T_WB. The poll gate stays open while
that reload is pending (wb_pending). T_CS and T_POLL pass through their
registered copies (select_gap, poll_load) and are therefore taken one core
cycle before the CE# change or the 70h.

After a status byte chan_sched keeps cycle_ce while the die's completion is
taken and popped, and an action that it then chooses for the same die keeps
CE# low, with T_RHW counted from the end of the RE# cycle. A die found still
busy is deselected at its status byte. The status turnaround uses at most
one cycle in chan_phy on each side and three in chan_sched, for five in all,
when the completion queue takes the completion in the cycle after the
status byte.

3.3 die_queue
-------------

The die queue has the parameter QUEUE_DEPTH (3 to 6). All ports are in
core_clk.

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, rst_n, scan_en
     - in
     - 1
     - Clock, core_rst_n, clock gate test enable
   * - push, push_cmd
     - in
     - 1, nb_cmd_t
     - One-cycle push from u_decode, never while full
   * - full
     - out
     - 1
     - Registered, QUEUE_DEPTH commands held
   * - count
     - out
     - 3
     - Registered number of commands held
   * - head_valid, head
     - out
     - 1, nb_cmd_t
     - Registered head, valid the cycle after a push to an empty queue
   * - pop
     - in
     - 1
     - One-cycle pulse from the engine, only while head_valid

A push and a pop may come in the same cycle. full reflects the count before
that cycle.

4 Core side
===========

4.1 bank_xbar, bank_port and spare_port
---------------------------------------

u_xbar joins four requesters (host write from u_decode, host read from
u_cpl, channel A and channel B) to the ten bank ports. For bank s it takes
the requester that u_slots names as owner, and it routes read data back to
the owner of the bank that returns it. u_slots decodes the owners from the
next slot state into registers of their own (one bit per bank and
requester), so that no state decode lies between a slot register and the
wide request and return selects. The owners are
SLOT_HOST_WRITE (host write), SLOT_CHAN_A (channel A, fill or drain),
SLOT_CHAN_B (channel B) and SLOT_HOST_READ (host read). SLOT_FREE and
SLOT_PROG_FULL have no owner. A request to a slot that its requester does
not own is dropped, and an assertion in u_xbar fires.

u_xbar holds no registers. A request crosses it in one hop from the
requester's output register to the bank port input register, and a read
word in one hop from the bank port output register to the requester's input
register. Both hops may carry about 2.5 mm of wire. A request in cycle n is
in the bank port input register at the end of n, is taken by the macro at
the end of n + 1, is in the port output register at the end of n + 2 and
reaches the requester as rvalid and rdata in cycle n + 3, which the
requester registers.

The ports of bank_xbar are listed below. All are in core_clk, and every
output is combinational.

.. list-table::
   :header-rows: 1
   :widths: 22 6 20 10 42

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk, rst_n
     - in
     - 1
     - core_clk
     - Clock and core_rst_n, used by the assertions only
   * - own_hw, own_hr, own_ca, own_cb
     - in
     - 10, 10, 10, 10
     - core_clk
     - Bank s owned by host write, host read, channel A or channel B,
       registered in u_slots
   * - hw_req
     - in
     - 1
     - core_clk
     - Host write, one-cycle pulse per word write
   * - hw_slot, hw_addr, hw_wdata
     - in
     - slot_t, 8, 64
     - core_clk
     - Host write slot, word and data
   * - hr_req
     - in
     - 1
     - core_clk
     - Host read, one-cycle pulse per word read
   * - hr_slot, hr_addr
     - in
     - slot_t, 8
     - core_clk
     - Host read slot and word
   * - hr_rvalid, hr_rdata
     - out
     - 1, 64
     - core_clk
     - Host read word, three cycles after hr_req
   * - ca_req, ca_write
     - in
     - 1, 1
     - core_clk
     - Channel A pulse per word access, write (fill) or read (drain)
   * - ca_slot, ca_addr, ca_wdata
     - in
     - slot_t, 8, 64
     - core_clk
     - Channel A slot, word and write data
   * - ca_rvalid, ca_rdata
     - out
     - 1, 64
     - core_clk
     - Channel A read word, three cycles after ca_req
   * - cb_req, cb_write, cb_slot, cb_addr, cb_wdata
     - in
     - 1, 1, slot_t, 8, 64
     - core_clk
     - Channel B, as channel A
   * - cb_rvalid, cb_rdata
     - out
     - 1, 64
     - core_clk
     - Channel B read word
   * - bank_en, bank_write
     - out
     - 10, 10
     - core_clk
     - Access to bank s, and its direction
   * - bank_addr
     - out
     - [9:0][7:0]
     - core_clk
     - Word address per bank
   * - bank_wdata
     - out
     - [9:0][63:0]
     - core_clk
     - Write data per bank, selected by the owner bits alone
   * - bank_rvalid, bank_rdata
     - in
     - 10, [9:0][63:0]
     - core_clk
     - From the bank port output registers

bank_port drives one 256x64 macro through its wrapper u_sram. Every port
except bist_mismatch comes from or goes to a register in the port. The ports
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk, rst_n, scan_en
     - in
     - 1
     - core_clk
     - Clock, core_rst_n and the clock gates' test enable
   * - en, write
     - in
     - 1, 1
     - core_clk
     - Access in this cycle, and its direction
   * - addr, wdata
     - in
     - 8, 64
     - core_clk
     - Word address and write data
   * - rvalid, rdata
     - out
     - 1, 64
     - core_clk
     - Registered read word, in cycle n + 3 for an access in cycle n
   * - bist_en
     - in
     - 1
     - core_clk
     - BIST owns the macro (A_BIST_EN two cycles later)
   * - bist_men, bist_wen, bist_ren
     - in
     - 1, 1, 1
     - core_clk
     - BIST strobes, on the macro pins one cycle later
   * - bist_addr
     - in
     - 8
     - core_clk
     - BIST word address
   * - bist_pattern
     - in
     - 2
     - core_clk
     - Pattern nets: bit 0 drives the even data bits, bit 1 the odd ones.
       Write data for a BIST write, expected data for a BIST read
   * - bist_mismatch
     - out
     - 1
     - core_clk
     - OR of the two halves' registered compare flags, high in cycle n + 4
       for a BIST read in cycle n that differed

The port forces both A_MEN and A_BIST_MEN low in the cycle before and the
cycle after every change of A_BIST_EN on the pins, whatever the strobes ask
for. u_mbist must therefore raise bist_en at least two cycles before the
first BIST strobe, and may drop it in the cycle after the last one. A BIST
read gives no rvalid.

The registers form the two groups below, so that each group can be placed at
the corridor end nearer to its pins (bit 0 at the west end). The control and
address registers belong to the low group.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Group
     - Bits
     - Registers
   * - low
     - 31:0
     - wdata_low_q, rdata_low_q, pattern_low_q, expect_low_q,
       expect_hold_low_q, mismatch_low_q, clock gates u_gate_write_low and
       u_gate_read_low, and the control registers (men_q, wen_q, ren_q,
       addr_q, bist_select_q, bist_pin_q, bist_men_q, bist_wen_q,
       bist_ren_q, bist_addr_q, func_read_q, bist_read_q, rvalid_q,
       compare_q)
   * - high
     - 63:32
     - wdata_high_q, rdata_high_q, pattern_high_q, expect_high_q,
       expect_hold_high_q, mismatch_high_q, clock gates u_gate_write_high
       and u_gate_read_high

The write data registers are clocked through their gates only on a write,
and the read registers only in the cycle that captures A_DOUT. A_DOUT goes
to nothing but the read registers (and the buffer that the layout places
beside each pin). The BIST compare is made on the read registers in the
following cycle.

spare_port drives the 256x32 macro through u_sram with the same registers
and BIST ports as bank_port, with 32-bit data in one group. Four requesters
share it, and a round-robin pointer gives a combinational grant to one
holding request per cycle. Priority starts after the requester granted last,
in the order host write, host read, channel A, channel B, so a holding
request waits at most three cycles. The ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk, rst_n, scan_en
     - in
     - 1
     - core_clk
     - Clock, core_rst_n and the clock gates' test enable
   * - hw_req, hw_addr, hw_wdata
     - in
     - 1, 8, 32
     - core_clk
     - Host write request, held until hw_grant
   * - hw_grant
     - out
     - 1
     - core_clk
     - Combinational, request taken at the end of this cycle
   * - hr_req, hr_addr
     - in
     - 1, 8
     - core_clk
     - Host read request, held until hr_grant
   * - hr_grant, hr_rvalid
     - out
     - 1, 1
     - core_clk
     - Grant (combinational), read word valid three cycles after it
   * - ca_req, ca_write, ca_addr, ca_wdata
     - in
     - 1, 1, 8, 32
     - core_clk
     - Channel A request, held until ca_grant
   * - ca_grant, ca_rvalid
     - out
     - 1, 1
     - core_clk
     - As for host read
   * - cb_req, cb_write, cb_addr, cb_wdata
     - in
     - 1, 1, 8, 32
     - core_clk
     - Channel B request, held until cb_grant
   * - cb_grant, cb_rvalid
     - out
     - 1, 1
     - core_clk
     - As for host read
   * - rdata
     - out
     - 32
     - core_clk
     - Registered read word, shared by the four requesters and valid with
       their own rvalid
   * - bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_pattern
     - in
     - 1, 1, 1, 1, 8, 2
     - core_clk
     - As for bank_port
   * - bist_mismatch
     - out
     - 1
     - core_clk
     - Registered compare flag, as for bank_port

sram_256x64 and sram_256x32 hold the macro as u_macro and pass its pins
through. A_DLY is tied high, and A_BM and A_BIST_BM are held at all ones
because every writer assembles whole words. The ports of sram_256x64 are
listed below. sram_256x32 has the same ports with 32-bit data.

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk, bist_clk
     - in
     - 1, 1
     - core_clk
     - A_CLK and A_BIST_CLK, tapped about 0.8 ns ahead of the port
       registers by the clock tree
   * - men, wen, ren, addr, din
     - in
     - 1, 1, 1, 8, 64
     - clk
     - A_MEN, A_WEN, A_REN, A_ADDR, A_DIN
   * - dout
     - out
     - 64
     - clk
     - A_DOUT
   * - bist_en
     - in
     - 1
     - bist_clk
     - A_BIST_EN
   * - bist_men, bist_wen, bist_ren, bist_addr, bist_din
     - in
     - 1, 1, 1, 8, 64
     - bist_clk
     - A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN

4.2 slot_pool
-------------

u_slots holds slot_state_e for the ten slots and is the only writer of it.

.. list-table::
   :header-rows: 1
   :widths: 30 6 12 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - program_available, program_next
     - out
     - 1, slot_t
     - Registered lowest free program slot
   * - program_take
     - in
     - 1
     - u_decode pulse, the slot on host_write_slot (program_next as u_decode
       saw it at the decision) becomes SLOT_HOST_WRITE
   * - host_write_done, host_write_slot
     - in
     - 1, slot_t
     - Frame ended well, slot becomes SLOT_PROG_FULL
   * - host_write_abort
     - in
     - 1
     - Bad frame or link reset, slot freed with a credit
   * - read_take_a, read_take_b and slots
     - in
     - 1, slot_t
     - From the engines
   * - program_claim_a, program_claim_b and slots
     - in
     - 1, slot_t
     - From the engines
   * - program_release_a, program_release_b and slots
     - in
     - 1, slot_t
     - From the engines, freed with a credit
   * - page_ready_take_a, page_ready_take_b and slots
     - in
     - 1, slot_t
     - Engine handshakes, slot becomes SLOT_HOST_READ
   * - read_release, read_release_slot
     - in
     - 1, slot_t
     - From u_cpl when the read data frame has been sent
   * - slot_state
     - out
     - 10 x slot_state_e
     - Registered, to SPI
   * - own_host_write, own_host_read, own_chan_a, own_chan_b
     - out
     - 10 each
     - Registered owner bits, high where slot_state is SLOT_HOST_WRITE,
       SLOT_HOST_READ, SLOT_CHAN_A or SLOT_CHAN_B, to u_xbar
   * - read_free
     - out
     - 4
     - Registered, bit s for read slot s
   * - credit_return
     - out
     - 2
     - Program slots freed in the previous cycle (0 to 3), registered, to
       u_cpl
   * - any_held
     - out
     - 1
     - Some slot is not free, for BIST entry. Registered from slot_state,
       so it follows a change one cycle later

4.3 tag_table
-------------

u_tags holds per row a busy bit, a slot-valid bit and a slot number. The
busy and slot-valid flags of all rows are clocked by one gate
(u_gate_flags), which opens in the cycles of a tag event (alloc, free,
bind_a or bind_b), and the slot number of a row by a gate of its own that
opens on a bind to that row.

.. list-table::
   :header-rows: 1
   :widths: 30 6 12 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - alloc, alloc_tag
     - in
     - 1, tag_t
     - From u_decode at the header decision, busy next cycle
   * - free, free_tag
     - in
     - 1, tag_t
     - From u_cpl when the tag's frame has been sent, clears busy and
       slot-valid
   * - bind_a, bind_b with tag and slot
     - in
     - 1, tag_t, slot_t
     - From the engines' read_take, sets slot-valid and slot
   * - busy
     - out
     - 32
     - Registered
   * - match_slot
     - in
     - slot_t
     - From a u_cpl register
   * - match_tag, match_hit
     - out
     - tag_t, 1
     - Registered one cycle after match_slot
   * - match_multiple
     - out
     - 1
     - More than one row matched, for the testbench assertion

4.4 cpl_queue
-------------

u_cpl keeps the 49-entry completion queue in event order, builds transmit
frames into u_tx_fifo and retires them on frames_sent_gray. One event is
appended per cycle, in the priority decoder, link reset entry, engine A,
engine B, read page, credit entry. Each entry holds its kind
(cpl_entry_kind_e), tag, a 4-bit field (code or slot) and the credits that
its frame carries, which are fixed when the frame is first built. A read
page is appended two cycles after its hand-off is seen: match_slot is
loaded with the page's slot, and the entry takes match_tag, which stays
right because the row keeps its slot-valid bit until the frame has been
sent.

The fixed priority lets a later event pass an earlier one by a few cycles
(interface specification, section 3.8). A read page waits longest. It is
appended two cycles after its hand-off, and later while the decoder, a
link reset entry or an engine appends. Header decisions are at least three
cycles apart. With the timing registers at the dies' values or above, the
status reads of one channel are more than ten cycles apart, so each engine
offers one new completion at most in that time. Link reset entries are
appended at least three cycles apart, because each waits for a release or
for the frame of an older one to be sent. At most seven appends (three
from the decoder, two link reset entries and one from each engine) can
therefore hold the page, which is appended within nine cycles of its
hand-off, and an event offered up to eight cycles after it can go first. A
failed recovery completes its die's queued commands through the done,
completion and pop states, one every four cycles or more.

A retire pointer, a build pointer and a write pointer walk the queue.
A link reset sets the build pointer back to the retire pointer. Every
release of LINK_RESET owes one link reset entry (link_owed), also while
entries of earlier link resets are still queued. The owed entries are
appended once every engine completion and read page offered at the latest
release has been appended. None is owed when CORE_RESET was written while
LINK_RESET was already set. The queue holds at most two link reset entries
(LINK_ENTRY_MAX, counted in link_entries), and an owed entry beyond them is
appended once the oldest has been sent, so engine completions and read
pages can pass it meanwhile. link_owed counts the releases whose entry is
not yet appended. It is 16 bits wide and holds at 65,535, and a release
made at that count is not counted and gets no entry, which the assertion
link_owed_bound reports. Each release takes two SPI writes of 4.8 us, so
the count is reached only after more than 0.6 s of releases with no
frame sent. Its zero and full states are registered flags
(link_owed_none, link_owed_full) updated with the count, because a 16-bit
compare in front of the link reset append lengthened the append path,
and the assertion link_owed_flags checks them against the count. link_owed changes only at a release or an append, and
synthesis gives it a change enable like the queue's other counts. After
a core reset the queue is empty and the builder sends the core reset
frame before any entry. A credit entry is appended
when credits are waiting and nothing else is left to build. The ERRORS
counts are raised one cycle after the append or time-out pulse that they
count. FRAMES_SENT is raised one cycle after the retire.

.. list-table::
   :header-rows: 1
   :widths: 30 6 12 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - decode_valid, decode_cpl, decode_reject
     - in
     - 1, nb_cpl_t, 1
     - From u_decode, valid/ready
   * - decode_ready
     - out
     - 1
     - Queue not full
   * - cpl_valid_a, cpl_a, cpl_ready_a (and B)
     - in, out
     - 1, nb_cpl_t, 1
     - Engine completions, valid/ready
   * - page_ready_valid_a, slot, page_ready_ready_a (and B)
     - in, out
     - 1, slot_t, 1
     - Read page hand-off, valid/ready
   * - credit_return, decode_credit
     - in
     - 2, 1
     - Credits freed, from u_slots (registered there) and u_decode
   * - sys_rst_n, core_reset, core_reset_applied, link_reset, link_back_reset
     - in
     - 1
     - Reset of the retire count, CORE_RESET, core reset frame due,
       LINK_RESET and the rewind of the builder
   * - timeout_a, timeout_b
     - in
     - 1
     - Engine time-out pulses, for ERRORS
   * - tx_write, tx_data, tx_free
     - out, out, in
     - 1, link_byte_t, 6
     - u_tx_fifo write side, tx_free is its wr_free
   * - host read bank and spare ports
     - out, in
     - section 4.1
     - Page and spare words of the frame being built
   * - match_slot, match_tag, match_hit
     - out, in
     - section 4.3
     - Tag of the read data frame
   * - frames_sent_gray
     - in
     - 4
     - From host_tx, synchronized here
   * - tag_free, tag_free_tag
     - out
     - 1, tag_t
     - Frame of a tagged entry sent
   * - read_release, read_release_slot
     - out
     - 1, slot_t
     - Read data frame sent
   * - credits_sent
     - out
     - 3
     - Credits in frames sent this cycle, to u_decode
   * - reject_hold
     - out
     - 1
     - Registered, 5 or more reject entries held
   * - empty
     - out
     - 1
     - No entry, for BIST entry
   * - credits_unsent, frames_sent, errors
     - out
     - 3, 32, 32
     - CREDITS[6:4], FRAMES_SENT and ERRORS registers

The builder fetches the words of a read data frame one word ahead of the
word being sent and writes one byte per cycle. u_host_tx starts a frame
only when u_tx_fifo holds 16 of its bytes (read data, 81h at the head) or
all of it (4 bytes for 82h, 2 for the others), so a frame never pauses on
the link.

4.5 cmd_decode, host_rx, host_tx and async_fifo
-----------------------------------------------

u_decode reads link_byte_t entries from u_rx_fifo (show-ahead), parses
headers, makes the checks of the completion code table in order, pushes
commands into the die queues (die d on push[d]), takes program slots,
writes payload words to the host write bank port (eight bytes per word) and
spare words to the spare port, and keeps the bridge's copy of the host's
credits (six after core reset, less one per program header with credit, plus
credits_sent). It stalls only at a header decision or a program frame's
last byte, and only while its previous completion has not been taken. It
drives idle high between frames, for BIST entry. Its outputs to the tags,
queues, slots and u_cpl are registered, one cycle after the decision. It
also drives host_credits and frames_received for the CREDITS and
FRAMES_RECEIVED registers.

u_host_rx registers hrx_data and hrx_valid in the input pads' registers,
delays each byte one cycle to mark the last, drops bytes until hrx_valid has
been low for a cycle after reset, and writes u_rx_fifo. It drives hrx_ready
from a register: high when the FIFO has 16 or more free entries, link_hold
is low, fifo_released is high and hrx_rst_n is released. It drives
link_live, a register that is low while hrx_rst_n is asserted.

u_host_tx reads u_tx_fifo and drives htx_data and htx_valid from output
registers, inserts one idle cycle between frames, and advances
frames_sent_gray at the edge that ends each frame's last byte. The count has
its own reset (count_rst_n, hrx_sys_rst_n). Its input stop (the u_sync_hrx_reset
output, low in test_mode) ends reading at once, so htx_valid falls on an
hrx_clk edge before the soft reset clears the unit.

async_fifo has the parameters WIDTH and DEPTH and the ports scan_en, wr_clk,
wr_rst_n, wr_en, wr_data, wr_free (count), rd_clk, rd_rst_n, rd_en, rd_data
(show-ahead), rd_empty and rd_used (count). Each half is cleared by its own
reset. A write to a full FIFO is dropped.

4.6 BIST, SPI and configuration
-------------------------------

u_mbist runs the entry of the interface specification's section 9 and then
March C- on one macro at a time through the macros' BIST ports. It drives
bist_en and the three strobes to the selected macro only, and the address
and the two pattern nets to all eleven ports. Macro m is bank m for m 0 to 9
and the spare RAM for m = 10. It raises bist_en two cycles before the first
strobe to a macro and drops it in the cycle after the last, so that each
port can keep A_MEN low around the A_BIST_EN change (section 4.1). It pulses
macro_done[m] eight cycles after the last read of macro m, when that read's
compare has reached u_mbist_cmp. The ports of mbist_ctrl are listed below.
Every output is registered.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk, rst_n
     - in
     - 1
     - core_clk
     - Clock and core_rst_n
   * - start
     - in
     - 1
     - core_clk
     - One-cycle pulse from u_cfg (START written 1), ignored while busy
   * - background
     - in
     - 1
     - core_clk
     - BACKGROUND from u_cfg (0 checkerboard, 1 solid), taken at start
   * - decode_idle
     - in
     - 1
     - core_clk
     - u_decode is between frames
   * - rx_fifo_empty
     - in
     - 1
     - core_clk
     - Core side of u_rx_fifo is empty (rd_empty)
   * - tx_fifo_empty
     - in
     - 1
     - core_clk
     - Core side of u_tx_fifo holds no entry (wr_free equals its depth)
   * - cpl_empty
     - in
     - 1
     - core_clk
     - u_cpl empty
   * - tag_busy
     - in
     - 32
     - core_clk
     - Busy bit per tag from u_tags
   * - slot_held
     - in
     - 1
     - core_clk
     - any_held from u_slots
   * - engine_idle
     - in
     - 2
     - core_clk
     - idle of u_chan_a (bit 0) and u_chan_b (bit 1)
   * - link_hold
     - out
     - 1
     - core_clk
     - BIST part of link_hold, high from start to the end of the run
   * - busy
     - out
     - 1
     - core_clk
     - BIST_BUSY
   * - finished
     - out
     - 1
     - core_clk
     - BIST_DONE, set at the end of a run and cleared by start
   * - clear
     - out
     - 1
     - core_clk
     - One-cycle pulse at start, clears u_mbist_cmp
   * - macro_done
     - out
     - 11
     - core_clk
     - One-cycle pulse per macro when its last compare is in
   * - bist_en
     - out
     - 11
     - core_clk
     - One-hot or zero, bit m to port m
   * - bist_men, bist_wen, bist_ren
     - out
     - 11, 11, 11
     - core_clk
     - Strobes, bit m to port m
   * - bist_addr, bist_pattern
     - out
     - 8, 2
     - core_clk
     - Shared by all eleven ports

A pass is 10 x 256 operations per macro plus 10 cycles of switching and
draining, 28,270 cycles for the eleven macros after entry. u_mbist_cmp keeps
a sticky FAIL bit and a DONE bit per macro. Its ports are listed below, and
its outputs are registered.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk, rst_n
     - in
     - 1
     - core_clk
     - Clock and core_rst_n
   * - clear
     - in
     - 1
     - core_clk
     - From u_mbist, clears fail and done
   * - macro_done
     - in
     - 11
     - core_clk
     - From u_mbist
   * - bist_mismatch
     - in
     - 11
     - core_clk
     - Bit m from port m (bank m, spare RAM for m = 10)
   * - fail
     - out
     - 11
     - core_clk
     - FAIL per macro for BIST_RESULT
   * - done
     - out
     - 11
     - core_clk
     - DONE per macro for BIST_RESULT

u_mbist and u_mbist_cmp are reset by core_rst_n. The results go to u_cfg,
which keeps them under sys_rst_n, so that DONE still shows the macros that
finished after a core reset has ended a run. nb_core ORs link_hold with
reject_hold from u_cpl before the crossing.

u_spi shifts the frames of the SPI section in the spi_sck domain and holds
req_write, req_addr[7:0] and req_wdata[31:0] with req_toggle. u_cfg
synchronizes the toggle, performs the access, and holds rd_data[31:0]. It
reads addresses 40h and above from the core units through core_read_addr and
core_read_data, and drops them while CORE_IN_RESET is set. It drives
timing (nb_timing_t), wp_n (to the nand_wp_n pad), quiesce_req to both
engines, bist_start and bist_background. It applies the core reset
(core_reset_applied) once both quiesce_ack are high, or at once if
CORE_RESET is set while the engines are already in reset, and in both cases
only once the host domain is seen in reset (section 2.3). It also drives
core_reset_next, the combinational next state of core_reset_applied, for
the reset copies in nb_core. BIST_RESULT and BIST_DONE are held sticky in
u_cfg and cleared by START.

5 Pipelines and latencies
=========================

The latencies that cross a unit boundary are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Path
     - Latency
   * - Bank or spare read, request or grant to data
     - 3 core cycles
   * - Die queue push to head_valid
     - 1 core cycle
   * - Tag match, match_slot to match_tag
     - 1 core cycle
   * - Status byte retimed to next command byte in the output register
     - 5 core cycles at most
   * - RE# launch to read byte retimed
     - 4 core cycles
   * - SPI toggle to register access
     - 4 core cycles at most
   * - Frame sent to tag and credits free in the core
     - 4 core cycles at most
   * - Quiesce request to acknowledge
     - 8 core cycles at most

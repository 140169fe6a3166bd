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
     - Gray count, one sync_2ff per bit, in u_cpl
   * - link_hold
     - core to hrx
     - level (reject hold or BIST hold), sync_2ff in u_host_rx
   * - core_fifo_released
     - core to hrx
     - level, sync_2ff in u_host_rx
   * - hrx soft reset
     - core to hrx
     - level (CORE_RESET applied or LINK_RESET), sync_2ff, section 2.3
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
     - sys_rst_n and not core_reset_applied (a u_cfg register). All other
       core logic
   * - core_fifo_rst_n
     - core_rst_n and not LINK_RESET. Core halves of both FIFOs, frame state
       of u_decode, build pointer of u_cpl
   * - hrx_rst_n
     - hrx_sys_rst_n and not the synchronized soft reset. host_rx, host_tx,
       hrx halves of both FIFOs. The soft term asserts on an hrx_clk edge
   * - spi reset
     - rst_n directly for the toggle and held data. spi_cs_n high clears
       the bit counter and shifter

2.4 Clock gates
---------------

Clock gates are clk_gate wrappers (u_cell, sg13g2_slgcp_1, SCE from scan_en).
They are used on the bank port write data registers (one per bank port,
enabled by a write), the die queue entries and completion queue entries (one
per entry, enabled by its write) and the tag rows (one per row, enabled by
alloc or bind).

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
  engine accesses only a slot that it owns, which u_xbar asserts.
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
     - Idle core cycles to insert before this cycle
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

chan_phy launches WE# or RE# low with the byte and raises it two cycles
later. It captures DQ on the falling edge 26.25 ns after the RE# launch and
retimes it on the next rising edge. CE# changes only with cycle_ready or at
a boundary with cycle_ce zero. The status turnaround uses at most one cycle
in chan_phy on each side and three in chan_sched, for five in all. The
falling-edge capture flops are scan flops on the inverted clock and are
placed last in their chain.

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
u_cpl, channel A and channel B) to the ten bank ports. Each requester has
the port set req, write, slot, addr[7:0], wdata[63:0], rvalid and
rdata[63:0] as in section 3.1 (host write has no read data, host read no
write). u_xbar selects, for bank s, the requester named by slot_state[s]
from u_slots, and routes read data back by the same state. A request in
cycle n is in the bank port input register at the end of n, is written into
the macro at the end of n + 1, is in the port output register at the end of
n + 2 and reaches the requester as rvalid and rdata in cycle n + 3, which the
requester registers.

bank_port has the ports en, write, addr[7:0], wdata[63:0] (in),
rvalid, rdata[63:0] (out, registered), and the BIST ports bist_en,
bist_men, bist_wen, bist_ren, bist_addr[7:0], bist_pattern[1:0] (the two
pattern nets, even and odd bits), bist_compare (in) and bist_mismatch (out,
registered). The macro clock is core_clk, tapped about 0.8 ns ahead of the
port registers by the clock tree. A_DLY is tied high and A_BM held at all
ones. bank_port is one module whose registers are split by bit halves
between the corridor ends in the floorplan.

spare_port has the same macro side with 32-bit data and four requesters
(host write, host read, channel A, channel B), each with req, write,
addr[7:0], wdata[31:0], grant, rvalid and rdata[31:0]. A round-robin pointer
in a register gives a combinational grant to one holding request per cycle.
rvalid comes three cycles after the grant.

sram_256x64 and sram_256x32 wrap the macros and pass their pins through
unchanged.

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
     - u_decode pulse, program_next becomes SLOT_HOST_WRITE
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
     - Registered, to u_xbar and SPI
   * - read_free
     - out
     - 4
     - Registered, bit s for read slot s
   * - credit_return
     - out
     - 2
     - Program slots freed this cycle (0 to 3), to u_cpl
   * - any_held
     - out
     - 1
     - Some slot is not free, for BIST entry

4.3 tag_table
-------------

u_tags holds per row a busy bit, a slot-valid bit and a slot number.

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

u_cpl keeps the 48-entry completion queue in event order, builds transmit
frames into u_tx_fifo and retires them on frames_sent_gray. Each entry holds
its kind (cpl_entry_kind_e), tag, a 4-bit field (code or slot) and the
credits that its frame carries, which are fixed when the frame is first
built. A retire pointer, a build pointer and a write pointer walk the queue.
A link reset sets the build pointer back to the retire pointer, and a core
reset empties the queue and writes a core reset entry.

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
     - Credits freed this cycle
   * - tx_write, tx_data, tx_full
     - out, out, in
     - 1, link_byte_t, 1
     - u_tx_fifo write side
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

The builder fetches the words of a read data frame ahead of the tx FIFO and
writes one byte per cycle. u_host_tx starts a frame only when u_tx_fifo
holds 16 bytes of it or its last byte, so a frame never pauses on the link.

4.5 cmd_decode, host_rx, host_tx and async_fifo
-----------------------------------------------

u_decode reads link_byte_t entries from u_rx_fifo (show-ahead), parses
headers, makes the checks of the completion code table in order, pushes
commands into the die queues (die d on push[d]), takes program slots,
writes payload words to the host write bank port (eight bytes per word) and
spare words to the spare port, and keeps the bridge's copy of the host's
credits (six after core reset, less one per program header with credit, plus
credits_sent). It stalls only at a header and only when decode_ready is low.
It drives idle high between frames, for BIST entry.

u_host_rx registers hrx_data and hrx_valid in the input pads' registers,
delays each byte one cycle to mark the last, drops bytes until hrx_valid has
been low for a cycle after reset, and writes u_rx_fifo. It drives hrx_ready
from a register: high when the FIFO has 16 or more free entries, link_hold
is low, core_fifo_released is high and hrx_rst_n is released.

u_host_tx reads u_tx_fifo and drives htx_data and htx_valid from output
registers, inserts one idle cycle between frames, and advances
frames_sent_gray at the edge that ends each frame's last byte.

async_fifo has the parameters WIDTH and DEPTH and the ports wr_clk,
wr_rst_n, wr_en, wr_data, wr_free (count), rd_clk, rd_rst_n, rd_en, rd_data
(show-ahead), rd_empty. Each half is cleared by its own reset.

4.6 BIST, SPI and configuration
-------------------------------

u_mbist runs the entry of the interface specification's section 9, drives
link_hold, then drives one macro's BIST ports at a time (bist_en and strobes
to that macro only, address and the two pattern nets shared) with
bist_compare two cycles after each read. u_mbist_cmp collects bist_mismatch
from all eleven ports into sticky FAIL bits and sets DONE per macro. Both are
reset by core_rst_n. The results go to u_cfg, which keeps them under
sys_rst_n.

u_spi shifts the frames of the SPI section in the spi_sck domain and holds
req_write, req_addr[7:0] and req_wdata[31:0] with req_toggle. u_cfg
synchronizes the toggle, performs the access, and holds rd_data[31:0]. It
reads addresses 40h and above from the core units through core_read_addr and
core_read_data, and drops them while core_rst_n is asserted. It drives
timing (nb_timing_t), wp_n (to the nand_wp_n pad), quiesce_req to both
engines, bist_start and bist_background. It applies the core reset
(core_reset_applied) once both quiesce_ack are high, or at once if
CORE_RESET is set while the engines are already in reset.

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

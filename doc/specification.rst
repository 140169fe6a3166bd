.. ---------------------------------------------------------------------
.. specification.rst : chip specification, floorplan and clocking
.. ---------------------------------------------------------------------

==========================
Sittellon-NB specification
==========================

1 Design
========

Sittellon-NB is a command-queued bridge between an SSD controller and eight
SLC NAND dies in one package. It is built in IHP SG13G2 as one flat chip,
``sittellon_nb``, with an 80-pad ring around a square core that holds eleven
SRAM macros and about 31,000 placed cells. The core clock is 133.3 MHz
(7.5 ns).

The host sends framed commands and write data on an 8-bit receive link with a
forwarded 100 MHz clock, and receives read pages and completions on an 8-bit
transmit link that carries the same clock back. Commands are queued per die
under 32 host tags. Two channel engines, A and B, each drive an ONFI
asynchronous 8-bit bus with four chip enables. They issue the command, address
and data phases, poll busy dies with Read Status, and start data-out on
whichever die is ready first. Page data is held in slots of on-chip SRAM
between the host link and the channels. Configuration, status, soft resets,
NAND timing and the memory BIST are reached over a SPI port on its own clock.

1.1 Data flow
-------------

A command frame enters through ``u_host_rx`` in the ``hrx_clk`` domain and
crosses to the core in ``u_rx_fifo``. ``u_decode`` checks the tag, the die
number and the queue space, records the tag in ``u_tags`` and writes the
command into the queue of its die (``g_queue[0..7].u_queue``, dies 0 to 3 on
channel A and 4 to 7 on channel B). Program data following the command is
written into a program slot through the bank crossbar ``u_xbar``.

Each channel engine (``u_chan_a``, ``u_chan_b``) takes commands from the
queues of its four dies. ``u_sched`` runs each die's commands in queue order
and chooses among dies by readiness, and ``u_phy`` holds the pad registers,
the strobe phases and the byte-to-word packing. A die that times out is sent
a Reset and polled until ready before its next command, and its queue is
completed with errors if that also times out. Read data is packed into
64-bit words and written into a read slot. The 64 spare bytes of each page go
to the spare RAM behind ``u_spare``.

A slot is one 2,048-byte page held in one of the ten 256x64 macros
(``g_bank[0..9].u_port``), with its spare area in the shared 256x32 macro. A
slot has exactly one owner at a time (host write, channel fill, channel drain
or host read), so the crossbar needs no bank arbitration. The spare RAM is
shared by all owners through a round-robin arbiter. Each engine may hold two
read slots, one filling and one waiting for or leaving on the host link, and
these four slots are kept for reads. The other six slots hold program data
and are metered by credits. The host starts with six program credits.

When a read slot is full, ``u_host_tx`` sends it on the transmit link through
``u_tx_fifo``. The tag of the page is found by matching the slot number
against the valid rows of ``u_tags``. Completions from both engines and from
decode are ordered in ``u_cpl`` and leave in the order in which they occur.

The SPI slave ``u_spi`` runs on ``spi_sck`` and reaches ``u_cfg`` through a
toggle handshake with held data. ``u_mbist`` and ``u_mbist_cmp`` run March C-
on one macro at a time through the macros' own BIST ports.

The frame formats, the register map and the ONFI sequences are given in the
interface specification, sections 3, 7 and 5, and the outcome of requests
that meet on one tag, die or slot in its section 11. The slot, credit, tag
and queue rules are model-checked, and the protocol model document states
what the models cover and leave out.

1.2 Level
---------

There is one level, ``sittellon_nb``. The top module holds the pad ring, the
test-mode pin gates and ``nb_core``. The design is placed and routed flat, so
the IR analysis runs in one piece from the pads to the cells, no abstract view
is needed at a block edge, and the 1.6% IR limit belongs to this one level.
Signoff's own timing of the flat design is the flat timing, and no separate
check across a hierarchy is needed. The limits are those of
``signoff/sittellon_nb.limits.toml``.

2 Pads
======

The ring holds 62 signal pads, five VDD and five VSS core supply pads, three
IOVDD and three IOVSS pads, and the two supply pads of the analog group's
monitor (``sg13g2_IOPadAnalog``, joined to no net of the bridge). The pad
cells used for each interface are listed below.

====================  =====  =====  =========================================
Interface             Side   Pads   Pad cells
====================  =====  =====  =========================================
Host receive          north  10     ``sg13g2_IOPadIn``
Host transmit         north  11     ``sg13g2_IOPadOut16mA``
Channel A             west   16     ``sg13g2_IOPadInOut16mA`` (DQ),
                                    ``sg13g2_IOPadOut16mA``
Channel B             east   16     as channel A
SPI                   south  4      ``sg13g2_IOPadIn``,
                                    ``sg13g2_IOPadOut16mA`` (``spi_miso``)
Clock, reset, test    south  5      ``sg13g2_IOPadIn``,
                                    ``sg13g2_IOPadOut30mA`` (``nand_wp_n``)
====================  =====  =====  =========================================

The host transmit group includes ``hrx_ready``, the link-level flow control
toward the host. ``nand_wp_n`` is one write-protect output that the package
joins to all eight dies. There are no ready/busy pins, because the engines
poll with Read Status.

Every side carries core and I/O supply pads. The first count per side is
given below.

======  ======  =====  =====  ======  ======  ======  =====
Side    Signal  VDD    VSS    IOVDD   IOVSS   Analog  Total
======  ======  =====  =====  ======  ======  ======  =====
North   21      1      1      0       1       0       24
West    16      1      1      1       1       0       20
East    16      1      1      1       1       0       20
South   9       2      2      1       0       2       16
Total   62      5      5      3       3       2       80
======  ======  =====  =====  ======  ======  ======  =====

Board loads are 10 pF on the host link, the channels and SPI, and 20 pF on
``nand_wp_n``. Inputs are driven by ``sg13g2_buf_4`` in the constraints, and
every pad pin with a board load is listed under ``[[timing.macro_pin]]`` in
the sign-off configuration. The pad order itself is written by the floorplan
script.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The four clocks are listed below. They are mutually asynchronous. No clock is
divided on chip.

===========  ==========================  =====================  ===============================
Clock        Source                      Period                 Registers
===========  ==========================  =====================  ===============================
core_clk     pad ``core_clk``, south     7.5 ns (func, bist),   all but the two domains below
                                         50 ns (shift,
                                         capture)
hrx_clk      pad ``hrx_clk``, north      10 ns                  host receive and transmit
htx_clk      generated on port           10 ns                  none (forwarded)
             ``htx_clk`` from hrx_clk
spi_sck      pad ``spi_sck``, south      100 ns                 SPI shifter
===========  ==========================  =====================  ===============================

Host data crosses to and from the core through ``u_rx_fifo`` and
``u_tx_fifo``, asynchronous FIFOs with Gray-coded pointers whose entries carry
a frame-start mark. SPI register accesses cross by a toggle handshake with
held data. Single control bits cross through ``sync_2ff``. Every crossing is
bounded by ``set_max_delay`` of at most 7.5 ns. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps. Setup is signed off at
slow_1p08V_125C with maximum RC, hold at slow_1p08V_125C and fast_1p32V_m40C,
with 5% OCV.

3.2 Resets
----------

``rst_n`` is asserted asynchronously and released through ``u_rst_sync_core``
and ``u_rst_sync_hrx``. It alone resets the SPI handshake, the held SPI data
and ``u_cfg``. The resets and what each clears are listed below.

=====================  ==========================  ============================================
Reset                  Source                      Clears
=====================  ==========================  ============================================
Chip                   ``rst_n`` pad               everything
Core                   CORE_RESET, held while      queues, tags, slots, credits, completion
                       set                         queue, host domain, both halves of both host
                                                   FIFOs
Host link              LINK_RESET, held while      host domain, both halves of both host FIFOs,
                       set                         frame state of decoder and frame builder
SPI frame              ``spi_cs_n`` high           SPI bit counter and shifter only
=====================  ==========================  ============================================

Before a core reset is applied, each engine finishes its bus cycle and raises
CE# at a bus-cycle boundary, and after release every die receives a Reset
command. Only ``rst_n`` can cut a bus cycle. While any logic behind a port is
in reset, that port accepts no transfer, and ``hrx_ready`` stays low until
both FIFO halves are released. Completions and credits stay in the core until
their frame has left, so a host link reset loses neither, and after a core
reset the host and the chip both restart at six credits. A program frame cut
off by a host link reset is aborted with an error completion that frees its
slot and returns its credit. The outcome of each
reset at the ports, in mid-traffic and in the first cycle after release, is
given in the interface specification, section 8.

3.3 Modes
---------

The chip has four modes, each with its own SDC. They are listed below.

=======  ===========  =========  ==============================  ==================================
Mode     test_mode    scan_en    Clocks                          Purpose
=======  ===========  =========  ==============================  ==================================
func     0            0          all, core_clk 7.5 ns            mission
bist     0            0          all, core_clk 7.5 ns            memory BIST at speed, BIST ports
                                                                 of the macros set by case analysis
shift    1            1          core_clk 50 ns                  scan load and unload
capture  1            0          core_clk 50 ns                  scan capture
=======  ===========  =========  ==============================  ==================================

In test_mode the ``hrx_clk`` and ``spi_sck`` domains take ``core_clk``
through ``u_hrx_clk_mux`` and ``u_spi_clk_mux``, and the asynchronous resets
follow ``rst_n`` directly. test_mode also forces every CE#, WE# and RE# high
and ``nand_wp_n`` low at the pads, through gates that depend on the test_mode
pin alone, so the dies neither drive DQ nor see commands during scan.

4 Units
=======

The RTL is hand-written SystemVerilog, one module per file. The units are
listed below with their first cell estimates.

=====================  ======================================  ======================================  ===========
Unit                   Instances                               Function                                Cells
=====================  ======================================  ======================================  ===========
Channel engines        ``u_chan_a``, ``u_chan_b``              ONFI phases, Read Status polling,       2 x 3,000
                       (``u_sched``, ``u_phy``)                ready-first data-out, pad registers
Bank ports, crossbar   ``g_bank[0..9].u_port``,                SRAM wrappers, port registers, owner    8,000
                       ``u_spare``, ``u_xbar``                 select, spare arbiter
Die queues             ``g_queue[0..7].u_queue``               QUEUE_DEPTH commands per die            5,000
Tags and slots         ``u_tags``, ``u_slots``, ``u_cpl``      tag table, slot pool and credits,       4,000
                                                               completion order
Host link              ``u_host_rx``, ``u_host_tx``,           framing, flow control, clock crossing   3,000
                       ``u_decode``, ``u_rx_fifo``,
                       ``u_tx_fifo``
Memory BIST            ``u_mbist``, ``u_mbist_cmp``            March C-, one macro at a time           1,500
SPI                    ``u_spi``, ``u_cfg``                    configuration, status, BIST control,    1,000
                                                               soft resets, NAND timing
Wrappers               clock muxes, clock buffer, reset        library cells behind wrappers           500
                       synchronizers, ``sync_2ff``,
                       ``clk_gate``
=====================  ======================================  ======================================  ===========

The synthesized total is about 29,000 cells, with about 6,000 flops. The
fanout limit of 8 adds buffer trees on the clock, the core reset and scan_en,
about 2,600 cells, and hold repair adds more. All these counts are estimates.

QUEUE_DEPTH is the number of entries in each die queue, legal from 3 to 6.
It is the sizing parameter of the chip and is set to 3 as built. The trial
netlist was synthesized at depth 4, placed and repaired, and placed 42,455
cells (run R4). One step of QUEUE_DEPTH moves about 1,250 cells (a quarter
of the die queue estimate), which puts depth 3 near 42,455 - 1,250 =
41,200 cells. No legal depth reaches 31,000, so the smallest, 3, is the
nearest. The second trial at depth 3 (run R5), which also shared the tie
cells among up to eight loads, placed 36,478 cells. Run R10 places 36,164
cells from 28,495 synthesized ones, of which 778 are tie cells and 6,870
repair buffers. This is above the estimate of 31,000 and within the
ceiling of 62,000.

The planned size is therefore corrected to the routed chip. Run R21's final
database holds 44,514 placed cells: 29,204 logic cells (6,595 of them scan
flops), 257 clock gates, 800 ties, 7,838 design repair buffers (the fanout
limit of 8 and long nets), 1,002 SRAM pin buffers, 3,238 tree cells, 1,351
hold cells, 570 antenna diodes, 23 scan cells and 231 ECO cells
(``make cell-origin``). The logic alone is near the 29,000 of the units
above. The rest serves the kit's limits, the tree and hold, and no cell was
removed or added to reach a size.

5 Memories
==========

5.1 Macros
----------

The macros are listed below with their sizes from the PDK's LEF.

==================================  =================================  =====  ====================  =========
Macro                               Instance                           Count  Size (um)             Area
==================================  =================================  =====  ====================  =========
RM_IHPSG13_1P_256x64_c2_bm_bist     ``g_bank[i].u_port.u_sram``        10     784.48 x 118.78       0.932 mm2
                                    ``.u_macro``
RM_IHPSG13_1P_256x32_c2_bm_bist     ``u_spare.u_sram.u_macro``         1      416.64 x 118.78       0.049 mm2
Total                                                                  11                           0.981 mm2
==================================  =================================  =====  ====================  =========

All signal pins lie on one long edge on Metal2, bit-sliced along it (bit 0 at
the left end, bit 63 at the right, the address in the middle). The supply
pins are vertical Metal4 stripes 2.81 um wide. In a 256x64 macro there are 68
VDD! stripes (64 of them only in the 38.8 um next to the pin edge), 64
VDDARRAY! stripes over the array side and 68 VSS! stripes over the full
height. The macros block Metal1 to Metal4, and Metal5 is free above them.
A_DLY is tied high and the bit masks are held at all ones, because writers
assemble whole words.

5.2 Timing and energy
---------------------

The figures below are read from the PDK's Liberty files. Constraint figures
are given at a clock and data slew of about 0.1 ns, and the table maximum is
given where it matters. The fast SRAM Liberty is characterized at -55 C, not
at the -40 C of the chip's fast corner, and is used as it stands.

=======================================  =============  =============  =============  =============
Figure                                   256x64 slow    256x64 fast    256x32 slow    256x32 fast
=======================================  =============  =============  =============  =============
A_CLK to A_DOUT (ns)                     5.04 to 5.46   1.85 to 2.01   5.02 to 5.44   1.84 to 2.00
A_DIN hold at 0.1 ns (ns)                0.99           0.37           0.85           0.32
A_DIN hold, table maximum (ns)           1.22           0.48           1.08           0.43
A_ADDR hold at 0.1 ns (ns)               0.85           0.34           0.85           0.34
A_DIN setup at 0.1 ns (ns)               -0.88          -0.26          -0.74          -0.21
A_WEN, A_MEN setup, worst (ns)           0.97           0.51           0.97           0.51
=======================================  =============  =============  =============  =============

At the typical corner a 256x64 read costs 49.6 pJ and a write 63.4 pJ, and a
256x32 read 26.0 pJ and a write 33.4 pJ. The Liberty gives no macro leakage.
The maximum load on A_DOUT is 0.064 pF, so each A_DOUT pin drives a buffer
placed beside it.

5.3 Early macro clock
---------------------

The macro clock pins (A_CLK and A_BIST_CLK) are tapped one or two buffer
levels above their port registers, so they see the clock about 0.8 ns earlier
than the registers at the slow corner. The read budget at the slow corner then
becomes

    7.5 + 0.8 - 5.45 (clock to A_DOUT) - 0.27 (5% OCV) - 0.225 (uncertainty)
    - 0.34 (register setup) = 2.0 ns

for the A_DOUT buffer, the wire and the clock skew. Without the early clock
the same sum leaves 1.2 ns.

The same offset covers the A_DIN hold. At the slow corner a port register
launches its data 0.32 ns after its clock edge, which is 1.12 ns after the
macro's edge. Against a hold of 0.99 ns, 50 ps of uncertainty and about
0.06 ns of OCV this leaves about 0.02 ns before any wire delay. At the fast
corner the offset shrinks to about 0.44 ns (the buffer delay ratio is about
0.55), and 0.44 + 0.15 - 0.37 - 0.05 - 0.03 leaves 0.14 ns. The offset is
therefore a minimum of 0.8 ns at the slow corner. The clock tree script
sets it for every macro, and the balance stage on the routed chip holds it
between 0.85 and 1.45 ns at the slow corner on extracted parasitics. The
clock report checks 0.8 to 1.5 ns for every macro. Larger offsets stay safe up to the read hold at the fast
corner (1.85 ns of clock to A_DOUT less 50 ps, about 3 ns at slow) and the
A_MEN and A_WEN setup of 0.97 ns, so the upper limit of 1.5 ns is margin. A
pin that still misses hold is fixed with hold cells in the corridor.

6 Floorplan
===========

6.1 Core size
-------------

The standard-cell area is estimated from about 31,000 cells at an average of
21 um2. The average comes from 6,000 scan flops (``sg13g2_sdfrbpq_1``,
63.5 um2) and 25,000 other cells at about 10.8 um2, which gives 0.651 mm2.
The macros add 0.981 mm2. At 52% utilization over the core less the
300 x 300 um analog keep-out, the core area is

    (0.651 + 0.981) / 0.52 + 0.090 = 3.229 mm2,

a square of about 1,797 um. A standard-cell area of 0.60 to 0.70 mm2 gives a
side of 1,769 to 1,823 um. The outline is set from the synthesized netlist
at the chosen QUEUE_DEPTH, with the same formula and the netlist's own cell
area, and is snapped to whole rows and sites. At QUEUE_DEPTH 3 (run R10) the
netlist has 0.603 mm2 of standard cells, so

    (0.603 + 0.981) / 0.52 + 0.090 = 3.137 mm2,

a side of 1,771.2 um. The netlist of RTL freeze gave 1,783.68 x 1,784.16 um
on the site and row grid, with its lower-left corner at (400.80, 400.68) um
in a 2,585 um square die. That outline is fixed, and the floorplan script
holds it as numbers, so that it no longer follows the netlist's area.

6.2 Die size
------------

Each side of the die adds about 390 um to the core:

* 70 um for the seal ring and its spacing,
* 70 um for the bond pad,
* 180 um for the pad cell,
* 70 um for the core ring and the pad-to-core channel.

The core of 1,771.68 um therefore needs a die of 2,551.7 um.

The north row holds 24 pads of 80 um between its corner cells, with a gap
of at least 1 um beside every pad, because some of the kit's supply pads
break its rules where they abut. With two 180 um corners and 140 um of seal
ring and bond pad at each end, the smallest die that the ring allows is
24 x 80 + 25 + 2 x 180 + 2 x 140 = 2,585 um. The north row therefore sets
the die at 2,585 um, and the core is centred in it. Any spare length on a
side is filled with I/O filler cells.

6.3 Bank column
---------------

The ten 256x64 macros stand in a central column as five facing pairs. The
lower macro of each pair is mirrored so that both pin edges face a shared
corridor, and the backs of neighbouring pairs are 12 um apart. The top of
the column lies 100 um below the core's top edge. The column is 784.48 um
wide and

    10 x 118.78 + 5 x 80 + 4 x 12 = 1,636 um

tall, about 1,635 um once the macros are snapped to the track grid. The side
bands left and right of it are (1,771.68 - 784.48) / 2 = 493.6 um wide each,
or about 464 um after the 30 um side halos.

The corridor height comes from a track count at its mouths. The low half of
each macro's A_DIN and A_DOUT pins is served from the west end and the high
half from the east end, so a mouth carries 2 x 64 data wires, about 32
address and BIST address wires and about 10 strobes and gated clocks, about
170 in all. Metal3 and Metal5 run horizontally at a pitch of 0.42 um, or
2.38 tracks per um each. The global router reserves 40% of Metal3 and 15% of
Metal5, which leaves

    2.38 x (0.60 + 0.85) = 3.4 tracks per um,

so 170 wires need 50 um. The routing tile at each pin edge (7.2 um) is taken
by the pins' own vias, and each pin edge has a 2 um halo, so the corridor
must be at least

    50 + 2 x 7.2 + 2 x 2 = 68.4 um

high. It is set at 80 um between the pin edges.

A corridor keeps only the three rows next to each pin edge, for tie cells,
A_DOUT buffers and hold cells. Its middle 13 rows are removed across the
column and its side halos, because their follow-pins would take a via stack
at every TopMetal1 strap that crosses the corridor, and those stacks block
the Metal3 and Metal5 tracks that the pin escapes need. A soft blockage over
each corridor keeps logic out during global placement.

The port registers sit at the corridor ends in the side bands, and each end
serves the half of the bits whose pins lie nearer to it. The west end holds
the low halves and the controls of both banks of its pair. The east end
holds the high halves and the address registers, because the address pins
lie mid-edge and with them at the west end that mouth carried 32 wires more
than the east one. Each block is set out in rows 160 um tall, centred on
its corridor, and is held fixed through global placement. The
write-source and read-destination selects are made in the side bands, so a
corridor carries at most one write bus and one read bus per bank. Run R10
routes globally with no overflow.

6.4 Regions
-----------

The regions of the core are listed below, with the core's south-west corner as
the origin and the coordinates of run R10.

=================  =====================================  ==================================================
Region             Place                                  Contents
=================  =====================================  ==================================================
Bank column        x 494 to 1,278 um, y 39 to 1,673 um    ten 256x64 macros as five facing pairs, pin edges
                                                          toward the 80 um corridors
Spare RAM          x 1,339 to 1,755 um, y 1,554 to        spare areas of all ten slots, pin edge up toward
                   1,673 um, 60 um east of the column's   the north strip
                   top and level with bank 9
West band          about 494 um wide                      channel A engine beside its pads, queues of dies
                                                          0 to 3, low halves and controls of the bank ports
                                                          at the corridor ends
East band          about 494 um wide                      channel B engine, queues of dies 4 to 7, high
                                                          halves and address registers of the bank ports
                                                          at the corridor ends
North strip        100 um tall, above the column          host link pad registers beside their pads, spare
                                                          port registers over the spare RAM's pin edge
Upper side bands   beside the column's upper end          host logic, tag table, completion queue and slot
                                                          pool
Lower side bands   beside the column's lower end          SPI, ``u_cfg``, BIST controller, and in the
                                                          south-east the clock root and reset synchronizers,
                                                          clear of the keep-out
Analog keep-out    core's south-west corner, 300 x 300    no cells, signal wires or grid metal
                   um, extended out to the pad ring
                   between the two analog supply pads
=================  =====================================  ==================================================

The vertical budget of the core is 100 um of north strip and about 1,635 um
of column, 1,735 um in all, which leaves about 38 um below the column in the
1,772.82 um core. The spare RAM stands beside the column's top rather than
above it, because above the column it would need another 119 um and a 12 um
halo, 1,866 um in all. Beside the column its port registers sit in the north
strip over its own pin edge, next to the host logic that fills most of its
slots.

The host write and read buses reach the side bands along the column's west
and east edges on Metal2 to Metal4. Pad registers sit within about 100 um of
their pads. Macro halos, orientations, bands and the keep-out are set by
queries in the floorplan script and held by the CI floorplan check.

The sketch below shows the core, not to scale.

::

    +--------------------------------------------------------------+
    |  north strip: host link registers, spare port registers      |
    |  upper west band  +-------------------+  [spare RAM]         |
    |  host logic       |  bank 9           |  upper east band     |
    |                   |== corridor 4 =====|  tags, cpl, slots    |
    |                   |  bank 8 (mirrored)|                      |
    |  channel A        |  ...  five pairs  |           channel B  |
    |  dies 0-3 queues  |  bank 1           |     dies 4-7 queues  |
    |  low halves and   |== corridor 0 =====|    high halves and   |
    |  controls of the  |  bank 0 (mirrored)|    addresses of the  |
    |  bank ports       +-------------------+          bank ports  |
    +---------+                                                    |
    | analog  |  SPI, cfg, BIST          clock root, reset sync    |
    | keep-out|                                                    |
    +---------+----------------------------------------------------+

7 Power grid
============

7.1 Structure
-------------

The core ring is on TopMetal2, one ring per net with VDD outside and VSS
inside. It is open where the analog keep-out reaches the pad ring. A VDD pad
joins the VDD ring by a TopMetal2 strap from its TopMetal2 pin. A VSS pad has
only a TopMetal1 bus on its core side, so it is joined by a TopMetal1 strap
from that bus, under the VDD ring, up through a TopVia2 array into the VSS
ring. Inside the core, TopMetal1 straps run vertically from the north side of
the ring to the south side and join the Metal1 follow-pins through via stacks
at every crossing. Over each SRAM, horizontal Metal5 straps cross the Metal4
VDD!, VDDARRAY! and VSS! stripes and join the TopMetal1 straps through TopVia1.
Below the column's west end, Metal5 bridges over the follow-pins join the
via stacks of the side-band strap and the first strap inside bank 0's halo.
The TopMetal1 straps above the keep-out end at its north edge and are fed
from the north alone. The south and west supply pads nearest the keep-out feed the ring
around it, one way each. Signoff feeds the grid at the pads alone, with
``power.sources`` where its pad feed misses the straps.

7.2 Peak power
--------------

Peak power comes with both channels streaming reads and the host link full
duplex, that is six back-to-back program frames arriving while read pages
leave. The workload run has a separate peak window of this kind (interface
specification, section 12). That window is the peak of the chip as a
whole, but not of the core. The pads draw most of the streaming power, and
in the BIST the macros draw more, because the BIST data pins of all eleven
macros toggle and one macro is accessed in every cycle. The power, IR drop
and current density are therefore taken over the streaming window, over
the whole BIST run and over one macro's BIST pass, and the grid is signed
off at the highest of them. The measured figures of run R29 are given
below, in mW, at the typical corner (run R20's were 57.3, 61.5 and 69.2 mW
in the core, before the clock gates of section 8.1).

===================  ===========  ===========  ===========
Window               Core         Pads         Total
===================  ===========  ===========  ===========
Streaming peak       35.7         131.0        166.7
Whole BIST run       38.7         33.2         71.9
BIST pass of bank 4  46.2         28.9         75.1
===================  ===========  ===========  ===========

The BIST pass of one macro is the peak of the core, and the grid carries
1.25 x 46.2 = 57.8 mW in the core (backend document, section 10). It was
designed for run R20's 86.5 mW and keeps that design.

The estimate below is for the typical corner at 1.2 V and 133.3 MHz. It
assumes a data activity of 0.1 transitions per net per cycle, 3,000 ungated
flops plus 10% of the 3,000 gated ones clocked in each cycle, 43 fJ per
clocked flop for its clock pin, its leaf wire and its share of the tree, and
15 fJ per data transition. The SRAM traffic is two channel fills
(2 x 1/24 writes per cycle), host program data at 100 MB/s (0.094 writes per
cycle), host read pages at 100 MB/s (0.094 reads per cycle) and the spare RAM
averaged over a page.

==================  ================================================  ============  =========
Part                Basis                                             Per cycle     Power
==================  ================================================  ============  =========
Clock network       3,300 flops x 43 fJ, 100 clock gates x 50 fJ      147 pJ        19.6 mW
Data logic          30,000 nets x 0.1 x 15 fJ                         45 pJ         6.0 mW
SRAM                0.094 x 49.6 pJ + 0.177 x 63.4 pJ + spare         16.4 pJ       2.2 mW
Leakage             31,000 cells, Liberty                                           0.01 mW
Total                                                                               27.8 mW
==================  ================================================  ============  =========

This is an estimate. The grid was designed for 1.25 x 27.8 = 34.7 mW,
which is 28.9 mA per rail at 1.2 V. The measured core power of the
streaming window on run R29, 35.7 mW, is 28% above the estimate. Its clock
tree draws 19.9 mW against the 19.6 mW estimated for the whole clock
network, and its registers 12.1 mW (section 7.5). The SRAM figure above is the better one, because the
power check loses most of the SRAM access energy at low duty (backend
document, section 10.2).

7.3 IR budget
-------------

The static drop must stay within 2% per rail at 1.25 times peak power. Static
drop is linear in current, so this equals 2% / 1.25 = 1.6% at peak power,
which is the locked ``ir_drop_pct``. At 1.2 V the budget is 24 mV per rail at
the design point, or 19.2 mV at peak. The budget is spent along the worst
path as shown below, with the estimated current density doubled (1.84e-8
A/um2) to cover dense regions.

================================  ===============================================  ==========
Segment                           Model                                            Drop
================================  ===============================================  ==========
Pad strap and TopVia2 array       12 mA through about 0.04 ohm                     0.5 mV
Core ring, 20 um TopMetal2        8 mA drawn evenly over 1,800 um                  5.2 mV
TopMetal1 strap, fed at one end   1,500 um above the keep-out, P / w = 20          8.7 mV
Via stack and Metal1 follow-pin   14 uA per crossing, 21 ohm, 100 um of rail       0.4 mV
Worst path                                                                         14.8 mV
================================  ===============================================  ==========

The worst path uses 62% of the 24 mV budget. At peak power it is 11.8 mV or
0.99%, against the limit of 1.6%.

The strap sizes follow from the strap drop. A strap of pitch P and width w
that is fed at both ends over the core height H drops J P (R/w) H^2 / 8,
and one fed at one end over a length L drops J P (R/w) L^2 / 2, where R is the
sheet resistance of TopMetal1 (0.021 ohm/sq). For H = 1,800 um the first is
0.16 mV x P/w, and for L = 1,500 um the second is 0.43 mV x P/w. With P/w =
20 the one-ended straps above the keep-out drop 8.7 mV and the others 3.1 mV.
The TopMetal1 straps are therefore 5 um wide at a pitch of 100 um for each net,
with VDD and VSS offset by 50 um. The follow-pins (0.44 um of Metal1,
0.31 ohm/um) drop 0.05 mV between two straps 100 um apart, so the pitch is not
set by Metal1.

The ring drop assumes that the worst ring segment carries the share of two
pads (8 mA) over one side while the straps draw it evenly. A ring W um wide
then drops 0.104 / W volts on that segment, which is 5.2 mV for 20 um. The ring is 20 um wide, which
fits in the 70 um pad-to-core allowance with 5 um of spacing and a 5 um core
offset. Signals cross under the ring on Metal2 to Metal5.

7.4 Current density
-------------------

Current density must stay within 70% of the technology LEF's
DCCURRENTDENSITY at 1.25 times peak, in pad connections, ring, straps and
vias. The LEF gives routing layers in mA per um of width and cut layers per
um2 of cut, and a Via1 to Via4 cut is 0.036 um2. The per-area reading is used
for the cuts because it is the stricter one. The limits and the sizes they require are listed below.

===================  ==========  ============  =======================  ==================  ================
Conductor            LEF figure  70% limit     Worst current            Needed              Chosen
===================  ==========  ============  =======================  ==================  ================
TopMetal2 ring       16 mA/um    11.2 mA/um    12 mA                    1.1 um              20 um
TopMetal2 pad strap  16 mA/um    11.2 mA/um    12 mA                    1.1 um              30 um
TopMetal1 strap      15 mA/um    10.5 mA/um    2.8 mA, one end          0.26 um             5 um
Metal5 SRAM strap    2 mA/um     1.4 mA/um     2.0 mA per segment       1.4 um              4 um
TopVia2, 0.81 um2    10 mA/um2   5.7 mA/cut    12 mA at a VSS pad       3 cuts              50 cuts or more
TopVia1, 0.18 um2    1.4 mA/um2  0.17 mA/cut   0.5 mA per crossing      3 cuts              9 cuts or more
Via1 to Via4         0.4 mA/um2  0.010 mA/cut  14 uA per rail crossing  2 cuts              4 cuts per layer
Via4 on SRAM pins    0.4 mA/um2  0.010 mA/cut  7.9 mA per supply group  790 cuts per group  20 per crossing
===================  ==========  ============  =======================  ==================  ================

The Metal5 straps and the Via4 arrays over the SRAMs are sized for the BIST,
in which one macro is accessed in every cycle. That macro draws
(63.4 + 49.6) / 2 pJ x 133.3 MHz = 7.5 mW, or 7.9 mA at 1.25 times. Each
256x64 macro carries two 4 um Metal5 straps over its VDD! stripes, two over
its VDDARRAY! stripes and three for VSS!. With 20 cuts at each pin crossing
this gives at least 2,560 Via4 cuts per supply group. The current density is checked by a project script on
signoff's current files, not by signoff itself, and that script holds the
Metal1 follow-pins to the same 70%.

The grid is set by the IR budget everywhere. The current-density limits need
far less metal than the IR budget gives, except at Via1, where a rail crossing
needs two cuts.

7.5 Power recovery
------------------

Release 1.2 (run R27) draws 44.06 mW in the core in the streaming window,
on the stand-in at the typical corner, against the 27.8 mW estimated in
section 7.2. Of that, 22.28 mW is the clock tree, 21.65 mW of it ahead of
the clock gates, and 16.00 mW is in the 2,900 registers whose clock no gate
switches. Those registers load new data rarely. In the streaming window a
register bit of the channel schedulers, the decoder, the completion queue
or the channel engines takes a new value in 1% to 4% of the cycles, and
the configuration and BIST registers in none. Each of them still costs
about 5.5 uW for its clock pin, and its share of the leaf buffers on top.
The clocking is therefore changed after RTL freeze, for power alone. The
target is at most 33.0 mW of core power in the streaming window, a cut of
25%, with no rise in the BIST pass of bank 4 (56.14 mW on run R27).

The RTL is not changed. The changes lie in synthesis and in the clock
tree script, as listed below with the saving estimated for each from run
R27's stand-in power.

=====================================  ==============================================  ================
Change                                 Where                                           Saving, estimate
=====================================  ==============================================  ================
Clock gates on register enables        synthesis: every set of two or more core_clk    6.5 mW
                                       registers with one load enable (1,376
                                       registers under 148 gates, with the next row)
Change enables on idle registers       synthesis: 33 registers (about 210 bits) that   1.3 mW
                                       take a new next value every cycle get the
                                       enable "next differs from present"
Leaves behind the new gates            clock tree: the gated registers' leaf buffers   1.3 mW
                                       stop with their gate
Trunk sized to its loads               clock tree: tried and not kept (section 8.1)    none
New gates' own clock pins              148 x sg13g2_slgcp_1                            -0.3 mW
Total                                                                                  8.8 mW
=====================================  ==============================================  ================

The register saving assumes that a gate is open in one cycle of ten, from
the registers' measured load rates and the enables' fan-in. The registers
under the new gates drew 8.1 mW on run R27. The change enables were added
after a first trial, on which the gated chip's tree-stage estimate was
33.4 mW and the registers listed in section 8.1 still drew 1.4 mW without
changing in more than 0.1% of the streaming cycles. With them the estimate
at the tree stage is 30.6 mW. The gates were judged on estimates at the
tree stage and again at global route.

The closing run R28 measured the result on the stand-in at the typical
corner, as given below in mW (``runs/R28_power_table.txt``).

====================  ==========  ==========  ==========  ==========
Part                  Streaming,  Streaming,  Bank 4      Bank 4
                      run R27     run R28     BIST, R27   BIST, R28
====================  ==========  ==========  ==========  ==========
Free registers        16.00       8.31        16.66       8.63
Gated registers       1.58        3.76        1.35        2.53
Clock tree            22.28       19.47       22.21       18.75
Other logic           4.05        3.61        1.98        1.94
Macros                0.16        0.16        13.93       13.93
Core                  44.06       35.30       56.14       45.80
====================  ==========  ==========  ==========  ==========

The streaming core power fell by 8.76 mW, 2.30 mW short of the target.
The gates are open in about a tenth of the cycles, which gives back 2.18 mW
in the gated registers, and the trunk kept its sg13g2_buf_16 (section 8.1).
The BIST pass of bank 4 fell by 10.34 mW.

A second attempt gave each inferred gate a clock near its registers, so
that the registers left free on run R28 for their enables could be gated
again, and sized the trunk and taps to their loads. It changed no RTL.
Its plan and the saving estimated for each change at global route, with
OpenSTA on the stage's parasitics and the activity of sign-off's power
check, are given below (``runs/R29_trials.rst``).

=====================================  ==============================================  ================
Change                                 Where                                           Saving, estimate
=====================================  ==============================================  ================
Gate copies                            clock tree: one copy of each inferred gate for  with the next
                                       every cluster of at most 8 registers, at the    row, 1.6 mW
                                       cluster (97 copies of 59 gates)
Freed registers gated again            synthesis: die state, busy action, poll timer,  see above
                                       bank write words, slot owners (cycle_ce and
                                       look-ahead word stay free)
Trunk sized to its loads               clock tree: sg13g2_buf_8 up to 85 fF            1.6 mW
Taps sized down to their loads         clock tree: sg13g2_buf_4 up to 40 fF            within noise
Bank port groups under one gate        dropped in review (design review R69, R70)      none
Total                                                                                  3.2 mW
=====================================  ==============================================  ================

Its best trial estimated 31.78 mW at global route, against 35.02 mW for
run R28 with the same estimator, which puts the final figure near
32.3 mW. It met the detailed route's setup bar (+0.053 ns) but read hold
-0.484 ns at slow on the DQ capture registers, clocked 0.24 ns later by
the sized trunk, and -0.314 ns at fast on a gated decoder register, both
beyond the detailed route's hold bar. The copies also led their
registers by 0.57 ns, not one gate delay, because the builder keeps two
buffer levels below every gate. The attempt was therefore not taken to
the closing run. Run R29 builds run R28's gates and free registers, with
the fixes of run R28's misses, and the copies and sizings stay in the tree
script behind switches that are off (section 8.1). Reaching the target
needs the enables from across the chip registered a cycle early in the
RTL, or the builder kept from building below the copies, and the sized
trunk's later insertion allowed for at the DQ capture registers.

The closing run R29 of release 1.3 measured the chip as built on the
stand-in at the typical corner, as given below in mW
(``runs/R29_power_table.txt``).

====================  ==========  ==========  ==========  ==========  ==========
Part                  Streaming,  Streaming,  Streaming,  Whole BIST  Bank 4
                      run R27     run R28     run R29     run R29     BIST, R29
====================  ==========  ==========  ==========  ==========  ==========
Free registers        16.00       8.31        8.31        8.45        8.64
Gated registers       1.58        3.76        3.76        2.34        2.53
Clock tree            22.28       19.47       19.88       19.19       19.20
Other logic           4.05        3.61        3.61        1.87        1.92
Macros                0.16        0.16        0.16        6.84        13.93
Core                  44.06       35.30       35.72       38.70       46.22
====================  ==========  ==========  ==========  ==========  ==========

The streaming core power is 2.72 mW over the target and 8.34 mW below
release 1.2, and the BIST pass of bank 4 is 9.92 mW below it. The tree
drew 0.41 mW more than on run R28, for the routed balance's extra taps.

A third attempt changes the RTL. The register groups that were left free
because their load enables come from across the chip are clocked by RTL
clock gates, and each gate takes its enable from an open flag, a register
on the free clock that is computed a cycle ahead from its unit's own state
and reset to 1 (microarchitecture document and verification document,
section 5.7). A group keeps its own load condition, so it loads in exactly
the cycles in which it loaded before. Its plan and the saving estimated
for each change at global route are given below (``runs/R30_trials.rst``,
estimator of run R29's trials, which reads 35.11 mW on run R29's own
global route).

=====================================  ==============================================  ================
Change                                 Where                                           Saving, estimate
=====================================  ==============================================  ================
Registered early enables               RTL: the schedulers' cycle, die and poll        3.17 mW
                                       registers, the channels' bank write and
                                       returned words and the completion queue's
                                       look-ahead word, behind 15 RTL gates
Subtrees of the tree script            clock tree: the new gates but the schedulers'   0.07 mW
                                       cycle gates are placed at their registers with
                                       at most one buffer level below them
Subtrees for every gate                dropped, 3.6 mW more in the tree                none
Trunk and taps sized to their loads    dropped, setup -0.276 ns at global route        none
Tag table, BIST sequencer, slot pool   not gated, their loads are decided in the       none
                                       same cycle by other units (design review R73)
Total                                                                                  3.24 mW
=====================================  ==============================================  ================

The configuration taken to the closing run estimated 31.87 mW at global
route, 0.37 mW above the plan's bar of 31.5 mW, with setup at
+0.152 ns, hold within the detailed route's bar at both corners and one
overflow box. No trial with the sized trunk met the setup bar, so the
run was started on it.

The closing run R30 measured the result on the stand-in at the typical
corner, as given below in mW (``runs/R30_power_table.txt``).

====================  ==========  ==========  ==========  ==========  ==========
Part                  Streaming,  Streaming,  Streaming,  Whole BIST  Bank 4
                      run R27     run R29     run R30     run R30     BIST, R30
====================  ==========  ==========  ==========  ==========  ==========
Free registers        16.00       8.31        5.50        5.39        5.51
Gated registers       1.58        3.76        4.17        3.77        4.06
Clock tree            22.28       19.88       18.85       18.50       18.55
Other logic           4.05        3.61        4.01        1.95        2.04
Macros                0.16        0.16        0.16        6.84        13.93
Core                  44.06       35.72       32.69       36.45       44.09
====================  ==========  ==========  ==========  ==========  ==========

The streaming core power meets the target with 0.31 mW to spare, and the
BIST pass of bank 4 is 2.13 mW below run R29. Run R30 is not signed off,
because its ECO round was dropped (``runs/R30.rst``).

Run R31 closes the same RTL with the clock pin slew repaired at the tree
stage (section 8.1) and the reroutes of the clock balance and the ECO
fixed (``runs/R31.rst``). Its trial estimated 31.65 mW at global route,
against 31.83 mW for run R30's configuration with the same estimator
(``make power-estimate``, ``runs/R31_trials.rst``). The stand-in figures
at the typical corner are given below in mW (``runs/R31_power_table.txt``).

====================  ==========  ==========  ==========  ==========  ==========
Part                  Streaming,  Streaming,  Streaming,  Whole BIST  Bank 4
                      run R29     run R30     run R31     run R31     BIST, R31
====================  ==========  ==========  ==========  ==========  ==========
Free registers        8.31        5.50        5.49        5.39        5.51
Gated registers       3.76        4.17        4.17        3.77        4.06
Clock tree            19.88       18.85       18.85       18.48       18.52
Other logic           3.61        4.01        4.00        1.95        2.05
Macros                0.16        0.16        0.16        6.84        13.93
Core                  35.72       32.69       32.67       36.42       44.07
====================  ==========  ==========  ==========  ==========  ==========

The streaming core power meets the target with 0.33 mW to spare, and the
BIST pass of bank 4 is 2.15 mW below run R29. Sign-off reads
``SIGNOFF OPEN`` on run R31 with the four tool rows open, but the
project's clock report misses its 0.150 ns limit at typical and fast on
one bank port register, so release 1.3 stays the hand-off.

Run R32, the closing run of release 1.4, builds the same RTL and tree with
the clock balance on the routed chip judged at slow, typical and fast
(section 8.1, ``runs/R32.rst``). Its stand-in figures at the typical
corner are given below in mW (``runs/R32_power_table.txt``).

====================  ==========  ==========  ==========  ==========  ==========
Part                  Streaming,  Streaming,  Streaming,  Whole BIST  Bank 4
                      run R29     run R31     run R32     run R32     BIST, R32
====================  ==========  ==========  ==========  ==========  ==========
Free registers        8.31        5.49        5.49        5.39        5.51
Gated registers       3.76        4.17        4.17        3.77        4.06
Clock tree            19.88       18.85       18.64       18.27       18.31
Other logic           3.61        4.00        4.00        1.95        2.04
Macros                0.16        0.16        0.16        6.84        13.93
Core                  35.72       32.67       32.46       36.21       43.86
====================  ==========  ==========  ==========  ==========  ==========

The streaming core power meets the target with 0.54 mW to spare, and the
BIST pass of bank 4 is 2.36 mW below run R29. The tree's balance taps draw
6.37 mW against 6.54 mW on run R31, and every other part of the tree is
within 0.03 mW of run R31's. Sign-off reads ``SIGNOFF OPEN`` on run R32
with the four tool rows open, and the project's clock report passes at
all three corners, so release 1.4 is the hand-off.

Run R34, the closing run of release 1.6, lays out the RTL of that release,
with the tag flags gate and the change-enabled registers of section 8.1.
Its streaming core power is 31.11 mW on the stand-in, 1.89 mW under the
target. The free registers draw 5.18 mW and the clock tree 17.89 mW, of which 5.78 mW is the
balance taps and 0.21 mW the balance delays. The whole BIST draws 35.94 mW
and the BIST pass of bank 4 draws 43.60 mW against its limit of 46.22 mW
(``runs/R34_power_table.txt``).


8 Clock trees
=============

``core_clk`` has its root at its south pad, and the clock root and reset
synchronizers sit in the south-east lower band. The IHP fanout limit of 8
binds every tree. The macro clock pins are tapped early as given in
section 5.3. Port registers, meaning the bank port registers and the channel
pad registers, are balanced to within 2% of the period (150 ps) of their mean
arrival at every corner. The clock tree script balances them on placement
estimates. Routed clock wires move arrivals by up to 0.4 ns from those
estimates, so a balance stage measures the routed chip at the slow, typical
and fast corners and corrects each register group and macro tap at its own
leaf, in rounds, before the ECO's hold repair. The clock report then judges
the finished chip's views.

``hrx_clk`` has a short tree over the host logic. ``htx_clk`` leaves through
``u_htx_clk_buf`` (``sg13g2_buf_8``) and an output pad of the same kind as the
transmit data, so that the pad delays cancel. ``spi_sck`` has a small tree
near its pad.

8.1 Clock gates
---------------

Every clock gate is an ``sg13g2_slgcp_1``, a latch on GATE or SCE that is
open while CLK is low, followed by an AND with CLK. SCE is scan_en, and it
passes the latch like GATE, so a change of scan_en while CLK is high cannot
clip a pulse. The RTL's own gates sit behind ``clk_gate`` (microarchitecture
document, section 2.4). Synthesis adds one gate, named ``cgate_N``, for
every set of two or more rising-edge registers on the core_clk net that
share one load enable in the RTL, and the gate's GATE is that enable. The
enable includes every synchronous clear that overrides the load, because
synthesis folds the clear into the register's enable before gating. A gated
register therefore loads in exactly the cycles in which it loaded before,
and only the clock edges that left it unchanged are removed. Registers
behind an RTL gate get no second gate. The netlist is proved equal to the
RTL by sign-off's rtl check, by proof and over random cycles where the proof
is incomplete, and the testbench runs on both netlists in its gatesim check.

The registers of the following units keep a free clock, with their enables
as multiplexers:

- the channel pad registers (``u_phy``), the host link (``u_host_rx``,
  ``u_host_tx``) and the ``nand_wp_n`` register of ``u_cfg``, which are
  port registers that the clock report judges, or lie in the hrx_clk domain,
- the bank and spare ports, whose macro port registers the clock report
  judges and whose word registers are behind the RTL's gates already,
- the host FIFOs, the SPI shifter and every synchronizer and reset stage,
- the BIST sequencer and the slot pool registers whose loads other units
  decide in the same cycle.

The tag table's busy and slot-valid flags each have an enable of their
own, so they are clocked by one RTL gate (``u_gate_flags``) that opens in
the cycles of a tag event.

The schedulers' cycle, die state, busy action and poll timer registers,
the channels' bank write and returned words and the completion queue's
look-ahead word have enables that come from across the chip. Behind
inferred gates those enables kept the first attempt of run R28 below the
detailed route's setup bar (``cgate_104/GATE`` at -0.507 ns with
global-route parasitics). They are therefore clocked by 15 RTL gates whose
enables are open flags registered a cycle ahead (section 7.5). A flag may
open its gate more often than its group loads, never less, which is
proved against release 1.3's RTL at the ports of the changed modules.

A few registers in the RTL take a new next value in every cycle without
an enable, although the value nearly never changes: the slot states and
owner words of ``u_slots``, the die queue counts, the schedulers' timeout
loads, T_CS copies and poll loads,
the completion queue's counters and error flags, the decoder's queue push,
the BIST state, done and fail flags and the configuration's BIST results.
Synthesis gives each of them the enable "next value differs from the
present one" before gating, which changes nothing at its output. The BIST
registers at the macros' BIST pins are left free, because they launch into
the early macro clock.

Synthesis chooses the registers that keep a free clock by instance name. The clock tree stage
stops when a register of a judged port or macro group is behind a
``cgate_N``, which caught the ``nand_wp_n`` register on the first trial.

A gate is a sink of the core_clk tree at its leaf level and is placed near
its registers. The tree builder gives each gate its own subtree (gate trunk
and gate leaves), so that a closed gate stops every buffer behind it. The
builder allows for the subtree's delay only coarsely, so a gated register
can be clocked some tenths of a nanosecond before or after a free register
at the same level. Where the capture clock is the later one, the path loses
that much hold margin, and where the launch clock is later, it loses setup.
Hold repair at the tree stage in the func, shift and capture modes, the
ECO's hold repair in every mode and corner and sign-off's slack check,
including its clock-gating checks at every GATE pin, cover both. An enable
is launched by registers at the same level as the gate, so its path has
about the whole period less the latch setup. A change enable is the
exception, because it is built from the register's own D and so has D's
slack less the compare tree and the latch setup. No timing exception ends at a
GATE pin. In shift mode scan_en opens every gate, and the chains keep their
order, so a step between a free and a gated register in one chain is a
shift path that the hold repair covers. In capture mode a gate follows its
enable, as the RTL's own gates do. Asynchronous resets need no clock edge,
and the enables that synthesis derives from reset values are latched before
the first edge after release.

The tree builder hangs each gate early enough for the two buffer levels
that it builds below it, and the registers behind the new RTL gates then
launched about 0.4 ns after the free registers that they feed. The tree
script therefore builds the subtrees of the RTL gates with registered
enables itself, except the schedulers' cycle gates
(``CTS_GATE_SUBTREE_MATCH`` lists them). Their registers are cut into
clusters of at most 8 within 200 um, a gate drives a close cluster
directly up to 10 fF and through one buffer sized to its load above that,
and a gate whose clusters lie further apart is copied at each one. The
load counts the wire from the spanning length of the net's pins, because
a clock net has no wire estimate before the tree. Without it, 11 gate
copies drove 27 to 51 fF directly on run R30 and their registers' clock
pins read 0.17 to 0.21 ns at typical at global route. The builder then
sees each such gate as a register in a leaf, so that the gate leads its
registers by 0.36 ns on average (0.21 to 0.55 ns). The repair sessions
of the tree and route stages, which hold both corners, leave the DQ
capture registers' hold out, because such a session takes the fast
corner's early input bound of the read loop at slow as well (section 9),
and the balance, the ECO and sign-off time one corner a session.

The trunk, meaning the builder's buffers above the leaves and outside the
gate subtrees, keeps the builder's sg13g2_buf_16. Sized to its loads from
its deepest level up (sg13g2_buf_8 to 85 fF), it drew 3.5 mW less at the
tree stage, but it spread the branches, took 35 more balance taps, and on
the routed chip left bank port gates on long taps late by up to 0.198 ns
at slow after the balance's rounds, which no bypass or larger leaf could
bring in (``runs/R28_trials.rst``). Leaves keep their rule (sg13g2_buf_4
to 40 fF), and the balance and offset taps stay sg13g2_buf_8. The tree
script can copy each inferred gate per cluster of 8 registers, size the
trunk and size the taps down (``CTS_GATE_COPIES``, ``CTS_TRUNK_SIZED`` and
``CTS_TAP_SIZED``), and leaves all three off for the reasons of section
7.5. A builder buffer whose loads all lie across the bank column from it
is moved to their middle, because the builder's branch points that fall
inside the column are legalised to its edge, and on run R28 three such
trunk nets clocked registers 1.2 mm away at 264 ps. The builder also
hangs a lone register straight on the H-tree buffer above its cluster,
and on run R30's tree bank 2's ``ren_q`` hung 962 um from its driver and
read 384.5 ps once routed. Every register, gate or macro clock pin more
than 150 um from its driver therefore gets an sg13g2_buf_2 beside it,
shared with far pins of the same net within 60 um (57 pins behind 49
buffers on run R31). The tree and global route stages report every clock
pin's edge at typical with its driver's distance, and on run R31 none was
over the ECO's 0.135 ns probe at either stage (``runs/R31_trials.rst``),
so the ECO needs no clock buffers for slew. Its only clock buffers on run
R34 are the two that split the root of the tag flags tree, which drove 16
leaf buffers against the fanout limit of 8.

The routed port registers spread further than the tree stage's estimate
(0.364 against 0.161 ns at slow on run R31), mostly because the H-tree's
two level-1 links detour round the bank column (``runs/R31_trials.rst``,
section 5). The balance on the routed chip corrects them, and it judges
each move at slow, typical and fast with separate corner factors for its
cell and wire parts (backend document, section 2.6). On run R31 it hung
bank 5's ``ren_q`` behind an 819 um branch, whose wire part scales less
between corners than the trunk's cells, and the register ended 0.172 and
0.185 ns from the mean at typical and fast. A move across a branch longer
than 552 um is therefore refused, and run R34's balance ended at 0.091,
0.074 and 0.074 ns at slow, typical and fast, with the macros 1.000 to
1.276 ns ahead. The power
grid is still signed off at the highest of the three windows, the BIST
pass of one macro, and keeps its design load of section 7.2.

9 Timing budgets
================

The slow-corner budgets are listed below. Figures marked as estimates depend
on clock insertion or wire delay that only the clock tree and routing runs
give.

==================  ============================================  ==============================================
Path                Budget                                        Arithmetic
==================  ============================================  ==============================================
SRAM read           2.0 ns for A_DOUT buffer, wire and skew       7.5 + 0.8 - 5.45 - 0.27 - 0.225 - 0.34
SRAM input hold     0.02 ns at slow, 0.14 ns at fast, before      0.8 + 0.32 - 0.99 - 0.05 - 0.06 at slow,
                    wire                                          0.44 + 0.15 - 0.37 - 0.05 - 0.03 at fast
Crossbar hop        one register-to-register hop per crossing,    7.5 - 0.225 - 0.33 - 0.34 - 0.3 (OCV) = 6.3
                    up to about 2.5 mm of wire                    ns, of which about 1.5 ns for buffered wire
                                                                  (estimate)
Channel output      12.5 ns from launching edge to pin, three     22.5 - 10 = 12.5, less 0.225, 2.0 insertion
                    cycles against 10 ns                          (estimate), 0.33, 0.3 wire and 4.3 pad at
                                                                  10 pF leaves about 5.3 ns
Channel input       10 ns at the pin, captured on a falling       see the read loop below
                    edge as the read loop requires
Host output         5.5 ns against ``htx_clk`` at its pin         10 - 4.5 = 5.5, the clock and data pads cancel,
                                                                  about 1 ns of clock to output and skew
SPI output          10 ns from the falling launch edge            50 - 40 = 10, less 3.0 uncertainty, about
                                                                  1.5 ns of input pad and tree, 0.33 and 4.3
                                                                  pad leaves about 0.9 ns
Tag match           one 7.5 ns cycle                              6.3 ns after clock to output, setup and
                                                                  uncertainty, for about 2 ns of compare and
                                                                  select (estimate)
Status turnaround   five core cycles (37.5 ns)                    input pad register to output pad register,
                                                                  without contention
==================  ============================================  ==============================================

Every channel output is a three-cycle path from its launching edge. WE# or RE#
falls at the start of a bus cycle and rises two core cycles later, which gives
15 ns low and 7.5 ns high at the registers. DQ, CLE, ALE and CE# change only at
a bus-cycle boundary, the start or the end of a bus cycle. The output pads
and their registers are matched, so the dies' setup and hold follow from the
phase offsets, less the lead of RE# (interface specification, section 5.1)
in every gap that ends in an RE# fall. The pads' edges leave about 7.3 ns
high at the pin at the slow corner. WE# and RE# are low for two core cycles
and high for one, and the falling-edge launch is not used. The testbench
asserts the strobe phases and the boundary rule, which back the three-cycle
exceptions.

Each direction of the read-data loop has its own port constraint, and the
loop from the RE# launch to the read-data capture is bounded as a whole as
well. Let E0 be the core edge that launches RE# low, o the delay from E0 to
RE# at the pin, f the package flight time, d the delay from the DQ pin to the
capture register including clock skew, and t_c the capture edge after E0. The
next RE# fall comes 22.5 ns after E0, and the capture is valid when

    o_max + f + tREA + d_max + uncertainty + setup <= t_c

    22.5 + o_min + tRLOH + d_min >= t_c + uncertainty + hold

where tREA is the die's access time from RE# low and tRLOH its hold of the
previous data after the next RE# fall. The interface specification, section
5.3, takes the die figures, places t_c on the falling edge 26.25 ns after E0
and splits the loop by corner, with o between o_min and o_max and d taking
the rest. Timing sign-off bounds each half separately, with the split of the
corner that it times and extracted parasitics.

The channel pad registers take the clock after the tree's insertion delay,
which counts in o, while the insertion at the capture register is a credit
to d. The split therefore gives o the larger share. RE#'s clock to output,
test-mode gate and pad take most of o_max, more than a balanced leaf's
insertion leaves room for, so the RE# launch registers are clocked ahead of
the other port registers (interface specification, section 5.1).

Crossings are bounded by ``set_max_delay`` as given in section 3.1, and every
timing exception has its written reason in the SDC.

10 Throughput
=============

A channel moves one byte per bus cycle of three core cycles, so a page with
its spare area, 2,112 bytes, takes 6,336 cycles (47.52 us). Two channels give

    2 x 2,112 B / 47.52 us = 88.9 MB/s.

A read page also costs a read command, one status poll, a return to read mode
and their turnaround gaps, about 27 bus cycles at the dies' own timing, so

    2 x 2,112 B / ((2,112 + 27) x 22.5 ns) = 87.8 MB/s.

The die's page read time is hidden behind the data-out of the other dies on
the same channel. The transmit link carries 100 MB/s, which leaves about 11%
for frame headers and completions. The locked goal is ``bench_read_mbps`` of
at least 87 MB/s. It is the FIGURE line ``read_mbps`` of the workload run,
measured over a steady window with both channels streaming and the dies'
own timing set over SPI.

11 Test
=======

11.1 Scan
---------

Full scan uses mux-D scan flops in eight chains. In test_mode, ``cha_dq[i]``
is scan input i and ``chb_dq[i]`` is scan output i, and ``nb_core`` carries
them as ``scan_in[7:0]`` and ``scan_out[7:0]``. Shift runs at 20 MHz. Run
R10 has 6,315 scan flops, 789 or 790 to a chain, so one load takes
790 x 50 ns = 39.5 us.

The chains are stitched after global placement. The scan flops are sorted
by height and cut into eight bands of equal count, and chain i runs through
the i-th band from the bottom, from its scan input on the west side to its
scan output on the east side. Within a band the flops are grouped by clock
root (the ``core_clk`` pad, ``u_hrx_clk_mux`` and ``u_spi_clk_mux``), the
groups run west to east in the order of their mean x, and each group is
ordered by the nearest-neighbour rule of *Optimalizace propojení řetězce
scan po ukončení fyzického návrhu* (scan chain reordering after physical
design), section 3, in slices of 150 um from west to east. This keeps most
scan wires short, which matters here because Metal5 is shared with the
grid. The last flop of a chain reaches its ``chb_dq`` pad through a mux on
test_mode that the stitching adds.

A lockup latch (``sg13g2_dllrq_1``, open while the launching flop's clock is
low) is placed wherever a chain passes to a register that captures on the
same clock edge as the register before it, because the pair would
otherwise shift as one stage. The 17 falling-edge flops are the
``dq_capture`` registers of both channel PHYs and ``u_spi.spi_miso``. The
cases are listed below.

=================================  =================================  =========
From                               To                                 Lockup
=================================  =================================  =========
rising edge                        rising edge, same root             no
rising edge                        falling edge, any root             yes
rising edge                        rising edge, other root            yes
falling edge                       falling edge, other root           yes
falling edge                       rising edge, any root              no
falling edge                       falling edge, same root            no
=================================  =================================  =========

A step from a falling to a rising edge has half a shift period (25 ns)
against the skew between roots, so it needs no latch. Run R10 has 14 lockup
latches. No chain ends on the first stage of a synchronizer, so that stage
drives nothing but its second stage and a nearby scan input and keeps its
resolution time. Clock gates take scan_en on SCE, so the gated registers
shift.

11.2 Memory BIST
----------------

The memory BIST is started over SPI. On entry it lowers ``hrx_ready`` and
waits for the host's longest response to ``hrx_ready`` plus the crossing
delays of the receive path (32 core cycles, interface specification,
section 9), so that a frame legally started just before ``hrx_ready`` fell
has arrived. It then waits for a frame boundary, empty
receive and transmit FIFOs, no busy tag and no held slot. It keeps A_MEN low
for a cycle on each side of every A_BIST_EN change.

March C- runs on one macro at a time through the macro's BIST port. Address
and strobes come from ``u_mbist``, and the data pins are driven from two
pattern nets per macro (solid and checkerboard backgrounds). Read data is
compared in ``u_mbist_cmp`` at the port registers, and pass or fail is
reported per macro over SPI. One pass over all eleven macros takes about
28,600 cycles (0.21 ms). Eleven macros at once would draw about 79 mW, about
three times the streaming peak, which the grid is not sized for.

12 Figures from runs
====================

The following figures are estimates in this document until the runs named
beside them replace them. The trial placement and its global route have
been made, and the floorplan document, section 9, gives their figures.

=============================================  ==========================================  ===============================
Figure                                         Run                                         Status
=============================================  ==========================================  ===============================
Placed cell count, QUEUE_DEPTH                 trial synthesis and placement after repair  36,164 cells at depth 3 (R10)
Core and die outline                           synthesized netlist at RTL freeze           1,771.68 um core, 2,585 um die
                                                                                           (R10), not frozen
Peak power                                     signoff power on the peak window            31.11 mW core (R34 stand-in)
IR drop                                        signoff ir at the peak power                0.546% VDD streaming, 0.646% VSS
                                                                                           BIST of bank 4 (R34 stand-in)
Current density                                project script on signoff's current files   66.8% of the LEF limit at worst
                                                                                           at 1.25 x (R34 stand-in)
BIST power                                     project power run on the BIST workload      35.94 mW core whole run, 43.60 mW
                                                                                           bank 4 pass (R34 stand-in)
Clock insertion, macro clock offset            clock tree run and its script's report      0.091 ns core_clk port register
                                                                                           spread at slow, macros 1.000 to
                                                                                           1.276 ns ahead (R34 views)
Read throughput                                workload run, ``read_mbps``                 87.43 MB/s (R34 bench)
Corridor congestion                            global route at the trial placement         no overflow after 30 passes
                                                                                           (R10)
=============================================  ==========================================  ===============================

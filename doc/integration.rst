.. ---------------------------------------------------------------------
.. integration.rst : notes for chip integration and the package
.. ---------------------------------------------------------------------

=================
Integration notes
=================

1 Chip
======

Sittellon-NB is an 80-pad chip in IHP SG13G2 that bridges an SSD
controller's host link to eight SLC NAND dies on two ONFI asynchronous
channels. It is meant to sit in the same package as the dies. The core runs
from VDD at 1.2 V (1.08 to 1.32 V over the signed-off corners) and the pads
from IOVDD at 3.3 V (3.0 to 3.6 V).

The outline was fixed at RTL freeze and is given below. The floorplan
check (``scripts/check_floorplan.py``) holds every placed and routed
database to it.

============================  ======================================
Item                          Value
============================  ======================================
Die                           2,585 x 2,585 um, origin at (0, 0)
Core                          1,783.68 x 1,784.16 um, lower-left
                              corner at (400.80, 400.68) um
Seal ring                     the kit's ``sealring`` cell, inside the
                              70 um between the die edge and the bond
                              pads
Bond pads                     70 x 70 um, centres 105 um from the die
                              edge
Pad cells                     80 x 180 um, between corner cells of
                              180 x 180 um
============================  ======================================

The hand-off is release 1.7.1, whose views (section 9) are built on its
closing run R36. Its sign-off verdict and its measured power, timing and
clock figures are those of the README's table of targets, and the README
lists every item still open.

2 Pads and supplies
===================

2.1 Sides
---------

Every side carries core and I/O supply pads. The interfaces and supply pads
of each side are listed below.

======  =====================================  ==============  ================  ========
Side    Signal pads                            Core supply     I/O supply        Analog
======  =====================================  ==============  ================  ========
North   host receive (10), host transmit (11)  1 VDD, 1 VSS    1 IOVSS           none
West    channel A (16)                         1 VDD, 1 VSS    1 IOVDD, 1 IOVSS  none
East    channel B (16)                         1 VDD, 1 VSS    1 IOVDD, 1 IOVSS  none
South   SPI (4), clock, reset, test and write  2 VDD, 2 VSS    1 IOVDD           2
        protect (5)
======  =====================================  ==============  ================  ========

2.2 Supplies and bonding
------------------------

The supply pads and what each must be bonded to are listed below. Every
supply pad must be bonded. The core grid is fed from every side, and each
of the ten core supply pads feeds the core ring directly. The VDD and VSS
pads next to the analog keep-out (``pad_vdd_w0``, ``pad_vss_w0``,
``pad_vdd_s0`` and ``pad_vss_s0``) feed the ring around the keep-out from
one side only. The last place of the west row lies below the end of the
core ring's west side, so it holds ``pad_iovss_w0``, which needs no feed.

=========  ========================================  ====================  ==========================
Supply     Pads                                      Cell                  Bond to
=========  ========================================  ====================  ==========================
VDD        ``pad_vdd_n0``, ``pad_vdd_e0``,           ``IOPadVdd``          core supply, 1.2 V
           ``pad_vdd_w0``, ``pad_vdd_s0``,
           ``pad_vdd_s1``
VSS        ``pad_vss_n0``, ``pad_vss_e0``,           ``IOPadVss``          core ground
           ``pad_vss_w0``, ``pad_vss_s0``,
           ``pad_vss_s1``
IOVDD      ``pad_iovdd_w0``, ``pad_iovdd_e0``,       ``IOPadIOVdd``        pad supply, 3.3 V
           ``pad_iovdd_s0``
IOVSS      ``pad_iovss_n0``, ``pad_iovss_w0``,       ``IOPadIOVss``        pad ground
           ``pad_iovss_e0``
Analog     ``pad_ana_s0``, ``pad_ana_s1``            ``IOPadAnalog``       the analog group's monitor
                                                                           supplies (section 7)
=========  ========================================  ====================  ==========================

The four supplies of the pad ring (VDD, VSS, IOVDD and IOVSS) run as
continuous buses through every pad cell, the two analog pads included, and
each is a port with one pin per bond pad. The LEF of section 9 shows the
VDD and VSS pins with five bond pads each and IOVDD and IOVSS with three.

2.3 Pad order
-------------

The pads are numbered along each side from its west corner on the north and
south sides and from its north corner on the west and east sides, as the
floorplan script lists them. Every pad has its bond pad centred on its
outer edge. Cell names are given without their ``sg13g2_`` prefix. The
table below is generated from the database named in its header by
``make pad-order`` (``scripts/pad_order.py``), and the floorplan check holds
every database to the order of the floorplan script, to its bond pads and
to the port or supply of each pad.

.. include:: pad_order.rst

3 Board and package loads
=========================

The pad timing is signed off with the loads listed below. Inputs other than
the DQ pins are driven by the equivalent of ``sg13g2_buf_4``. The DQ pins
are driven by the dies (section 8).

=================  ======================  ======  ===========================================
Interface          Pins                    Load    Output pad
=================  ======================  ======  ===========================================
Host link          ``hrx_*``, ``htx_*``    10 pF   ``IOPadOut16mA``
Channel A DQ       ``cha_dq*``             9.6 pF  ``IOPadInOut16mA``
Channel A control  other ``cha_*``         10 pF   ``IOPadOut16mA``
Channel B          ``chb_*``               as A    as channel A
SPI                ``spi_*``               10 pF   ``IOPadOut16mA``
Write protect      ``nand_wp_n``           20 pF   ``IOPadOut30mA``
=================  ======================  ======  ===========================================

The package must hold each DQ net at 9.6 pF or less and every other channel
pin at 10 pF or less, counting its trace and every die pin on it. The
bidirectional pad's tables end at 10 pF at its pin, and the pad adds its
own 0.27 pF input capacitance there, so 9.6 pF is what the package, board
and dies may add to a DQ net. A larger load is outside the pad data and is
not covered by the sign-off. ``nand_wp_n`` is one output that the package
joins to the write protect of all eight dies. There are no ready/busy pins, because the
bridge polls the dies with Read Status.

The interface timing that the board and the package must meet is listed
below. Each figure is the external delay at the chip's pins.

=================  ==========================================  ======================================
Interface          Delay at the pins                           Reference
=================  ==========================================  ======================================
Host receive       4.5 ns input delay                          ``hrx_clk`` at its pin
Host transmit      4.5 ns output delay                         ``htx_clk`` at its pin
Channels           10 ns input and output delay, tighter on    ``core_clk``, three-cycle paths in the
                   RE# and DQ (section 8)                      22.5 ns bus cycle
SPI                40 ns input and output delay                ``spi_sck``, ``spi_miso`` launched on
                                                               the falling edge
=================  ==========================================  ======================================

4 Clocks
========

The three clock inputs are mutually asynchronous and need no phase
relation. They are listed below.

==========  ===========  ==============  ======================================================
Clock       Frequency    Jitter          Requirement
                         allowance
==========  ===========  ==============  ======================================================
core_clk    133.3 MHz    225 ps          from a pad on the south side, 20 MHz during scan
                         (1.5 ns in
                         scan)
hrx_clk     100 MHz      300 ps          forwarded by the host with the receive data
htx_clk     100 MHz      as hrx_clk      output, ``hrx_clk`` forwarded back with the transmit
                                         data
spi_sck     10 MHz       3 ns            50% duty cycle, because ``spi_miso`` leaves on the
                                         falling edge
==========  ===========  ==============  ======================================================

The jitter allowance is the setup uncertainty of each clock, 3% of its
period, and the jitter of each source must fit within it. Hold is timed
with 50 ps of uncertainty. ``htx_clk`` runs only while ``hrx_clk`` does, so the host must
keep its forwarded clock running whenever it expects transmit data.

5 Reset
=======

``rst_n`` is asserted asynchronously and released through synchronizers in
the core and host domains, so it may rise at any time relative to
``core_clk`` and ``hrx_clk``. The SPI port takes the release without a
synchronizer, so ``spi_cs_n`` must be high and ``spi_sck`` low while
``rst_n`` rises. ``rst_n`` must be held low until both supplies are within
their range and ``core_clk`` runs. The host domain leaves reset only on ``hrx_clk`` edges,
and ``hrx_ready`` stays low until both the core and the host domain are out
of reset, so the host must not start a frame before it sees ``hrx_ready``
high. After release every die receives a Reset command before any host
command. ``rst_n`` is also the only reset of the SPI port and the
configuration registers, and the first SPI access may start with the next
``spi_cs_n`` fall. The soft resets of the core and the host link are
written over SPI, and the outcome of each reset at the ports is given in the
interface specification, section 8. In test_mode every reset follows
``rst_n`` directly, and the tester drives it as an ordinary input.

6 Test access
=============

6.1 Scan
--------

``test_mode`` and ``scan_en`` must be tied low in mission use. With
``test_mode`` high the chip is in scan, and the pins are used as listed
below.

==================  =====================================================
Pins                Use in test_mode
==================  =====================================================
``cha_dq[7:0]``     scan inputs of chains 0 to 7, driven by the tester
``chb_dq[7:0]``     scan outputs of chains 0 to 7, driven by the chip
``scan_en``         high for shift, low for capture
``core_clk``        scan clock, 20 MHz (50 ns) in shift and capture
``rst_n``           reset of every register, driven by the tester
CE#, WE#, RE#       held high on both channels
``nand_wp_n``       held low
==================  =====================================================

The tester drives every input except the clocks between 5 and 10 ns after
each ``core_clk`` edge and strobes every output 10 ns before the next edge.
Chain i runs from ``cha_dq[i]`` to ``chb_dq[i]``. The table below is
generated by ``make scan-chains`` (``scripts/scan_chains.py``) from the
scan stitching's chain listing of the run named in its header. The scan
shift simulation of the sign-off shifts through all eight chains on the
final database, and its result is given in the README's table of targets.

.. include:: scan_chains.rst

The forced pins keep every die deselected and write-protected during scan,
so the dies neither drive DQ nor take commands. Because scan needs the
channel DQ pins, it can run at wafer sort, or in the package only if the
package brings ``cha_dq`` and ``chb_dq`` out.

6.2 Memory BIST and SPI
-----------------------

The memory BIST needs only the SPI pins and runs in the package. The SPI
port is a mode 0 slave (``spi_sck`` idles low, ``spi_mosi`` is sampled on
the rising edge, ``spi_miso`` changes on the falling edge) at up to 10 MHz,
and every frame is sent most significant bit first inside one low period of
``spi_cs_n``. The frames are listed below.

=======  =====  ===================================================================
Frame    Bits   Bytes on ``spi_mosi``
=======  =====  ===================================================================
Write    48     02h, address, data[31:24], data[23:16], data[15:8], data[7:0]
Read     56     03h, address, one dummy byte, then four bytes during which
                ``spi_miso`` carries data[31:0]
=======  =====  ===================================================================

The BIST is entered by writing 1 to START (bit 0 of BIST_CONTROL, address
03h), with BACKGROUND (bit 1) selecting a checkerboard (0) or solid (1)
background. The chip then drives ``hrx_ready`` low, waits until the host
link and both channels are idle, and runs March C- over the ten banks and
the spare RAM, which takes about 28,600 core cycles (0.21 ms at 133.3 MHz).
BIST_BUSY, BIST_DONE and BIST_FAIL are bits 2 to 4 of STATUS (02h), and
BIST_RESULT (04h) holds a FAIL bit per macro in bits 10 to 0 and a DONE bit
per macro in bits 26 to 16. ``hrx_ready`` is released when the run ends.

7 Analog keep-out
=================

The analog group's process monitor and temperature sensor sit in the core's
south-west corner, in a keep-out of 300 x 300 um (x from 400.80 to
700.80 um, y from 400.68 to 700.68 um) that extends out to the pad ring
between the two analog supply pads on the south side (x from 461 to
641 um). The bridge places no cells, signal wires or grid metal there, and
its core ring is open where the keep-out reaches the pad ring. The GDS
carries no-fill markers over the keep-out, so it holds no fill either. The
two analog pads are ``sg13g2_IOPadAnalog`` cells whose ``pad`` and
``padres`` terminals are joined to no net of the bridge, other than each
``pad`` pin to its own bond pad (nets ``pad_ana_s0_bond`` and
``pad_ana_s1_bond``). The pad ring's own supply buses pass through them as
through every pad cell. The monitor's supply therefore comes only through
these two pads, and its quiescent current can be measured apart from the
bridge, which a supply shared with the rest of the chip would prevent (see
*Zvyšovanie účinnosti parametrických testov zmiešaných IO*, section 3.3).
The analog bond pads are not ports of the chip and are not pins of its LEF.
Their positions are in the pad order (section 2.3).

Every SDC of section 9 disables the analog pads' only Liberty arc, from
the ``pad`` pin to itself, so a timer that reads them gives the two pad
pins and their bond pad pins no transition. Without that line they stand
at 200 ns (pad pins) and 150 ns (bond pad pins) against the design's
4.5 ns limit in every mode and corner: a known miss of the chip (release
notes 1.7.1, section 3; run R37).

8 NAND die timing
=================

The channel timing assumes dies with the figures below (interface
specification, section 5). A die that is slower in any of them is outside
the sign-off.

==============================================  ================  ==========================
Die parameter                                   Assumed           Used for
==============================================  ================  ==========================
Access time from RE# low to data (tREA)         16 ns at most     read capture setup
Data held after the next RE# fall (tRLOH)       5 ns at least     read capture hold
Last byte held after RE# rises                  15 ns at least    capture of the last byte
Flight time, RE# pin to die and back to DQ pin  0.5 ns at most    read capture setup
DQ edge at the pin into 10 pF, 10 to 90%        3.5 ns at most    read capture setup
DQ edge at the pin into 10 pF, 10 to 90%        1.6 ns taken as   read capture hold
                                                the fastest
==============================================  ================  ==========================

The 3.5 ns edge is the slowest that the input of the DQ pad
(``IOPadInOut16mA``) is characterized for, and the constraints time the DQ
inputs for setup with it. The dies must drive DQ at least that fast at the
pin with the package's full load on it. Every SDC of section 9 carries
this edge (constraints document, section 3.5).

The read loop is split between the RE# output and the DQ input by corner,
with the output and input delays of the interface specification, section
5.3, and sign-off bounds each half separately.

The write side meets the dies' write timing as listed below (interface
specification, section 5.5), with 7.5 ns steps of ``core_clk``.

=========================  ============  ==========================================
Die requirement            Value         Bus cycle of the bridge
=========================  ============  ==========================================
tWP, WE# low               10 ns         15 ns
tWH, WE# high              7 ns          about 7.3 ns at the pin at the slow corner
tWC, write cycle           20 ns         22.5 ns
tDS, data setup            7 ns          15 ns
tDH, data hold             5 ns          7.5 ns
tCLS, tALS                 10 ns         15 ns
tCLR, tAR                  per die       7.5 x T_WHR ns less the lead of RE#
                                         (interface specification, section 5.1),
                                         more than 70 ns at the dies' own setting
=========================  ============  ==========================================

9 Hand-off views
================

The views are built by make from the routed database (``final.odb``) and
written to ``build/sittellon_nb/``. Each corner and each mode is written in
an OpenROAD session of its own. They are listed below.

==================  ======================================  ======================  ==========================================
View                File                                    Corner or mode          Made by
==================  ======================================  ======================  ==========================================
GDS                 ``final.gds``                           none                    ``make gds``: stream-out of ``final.def``
                                                                                    in KLayout with the kit's seal ring, the
                                                                                    kit's metal fill with a denser refill on
                                                                                    Metal2 to Metal5, and the kit's Activ and
                                                                                    GatPoly fill (backend document, section 6)
LEF                 ``views/sittellon_nb.lef``              none                    ``write_abstract_lef
                                                                                    -bloat_occupied_layers``
Liberty             ``views/sittellon_nb_CORNER.lib``       slow_1p08V_125C,        ``write_timing_model`` in func mode, on
                                                            typ_1p20V_25C,          that corner's SPEF
                                                            fast_1p32V_m40C
Netlist             ``views/sittellon_nb.v``                none                    ``write_verilog`` without filler cells and
                                                                                    the pad ring's fillers, corners and bond
                                                                                    pads
Netlist, supplies   ``views/sittellon_nb_power.v``          none                    ``write_verilog -include_pwr_gnd`` without
                                                                                    filler cells
SPEF                ``views/sittellon_nb_CORNER.spef``      slow (capacitance x     ``extract_parasitics`` with the kit's
                                                            1.12), typ, fast (x     rules, scaled with ``adjust_rc``
                                                            0.88)
SDC                 ``views/sittellon_nb_MODE_CORNER.sdc``  func, bist, shift and   ``write_sdc`` of the mode's SDC and the
                                                            capture, each at        analog pads' arc cut, read at that
                                                            slow_1p08V_125C,        corner, with propagated clocks and lib
                                                            typ_1p20V_25C and       cells named by pattern
                                                            fast_1p32V_m40C
==================  ======================================  ======================  ==========================================

The LEF has one pin for each of the 62 signal ports on its bond pad on
TopMetal2, the four supplies with one pin shape per bond pad, and
obstructions over the die inside 70 um on every layer from Metal1 to
TopMetal2. The obstructions cover the bond pads as well, so the LEF places
the chip and does not serve routing to it. The Liberty models hold every
port and are made in func mode only, with the board loads of section 3.
The netlist without supplies is the one for timing and simulation, and the
netlist with supplies keeps every physical cell of the pad ring for layout
comparison.

Each SDC serves only at its own corner, with that corner's Liberty and
SPEF. The func and bist SDCs carry the read loop's split of that corner
(interface specification, section 5.3), as sign-off times it, and differ
between corners only in the delays below. The shift and capture SDCs are
the same at every corner.

=================  ======================  ======================
Corner             ``cha_re_n``,           ``cha_dq``, ``chb_dq``
                   ``chb_re_n`` output     input delay (ns),
                   delay (ns), min, max    min, max
=================  ======================  ======================
slow_1p08V_125C    -2.5, 14.7              0, 16.8
typ_1p20V_25C      -2.5, 16.5              0, 15.0
fast_1p32V_m40C    -1.5, 17.5              -1.0, 14.0
=================  ======================  ======================

``make views-check`` runs ``scripts/check_views.py`` on the views and the
GDS. It holds the LEF's pins and obstructions, each corner's Liberty and
SPEF, the clocks of each mode's SDC at every corner, the read loop delays
of the func and bist SDCs to the split of their corner, the top cell, the
seal ring and the fill of each layer, and links both netlists in OpenSTA
against the kit's typical libraries, with every SDC read on the timing
netlist. It fails on any GDS top cell other than the chip's own. The GDS
step deletes the instances of the kit's Metal2 to Metal5 fill, which the
denser refill replaces, and removes their cells as well, so that none is
left behind as a top cell.

The LVS and DRC results of the closing run, the IR drop and current-density
results at the peak workload and the BIST simulation on the final netlist
are delivered with these views.

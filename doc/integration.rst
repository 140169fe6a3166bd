.. ---------------------------------------------------------------------
.. integration.rst : notes for chip integration and the package
.. ---------------------------------------------------------------------

=================
Integration notes
=================

1 Chip
======

Sittellon-NB is an 80-pad chip in IHP SG13G2, about 2,580 to 2,600 um square,
that bridges an SSD controller's host link to eight SLC NAND dies on two ONFI
asynchronous channels. It is meant to sit in the same package as the dies. The
core runs from VDD at 1.2 V (1.08 to 1.32 V over the signed-off corners) and
the pads from IOVDD at 3.3 V (3.0 to 3.6 V). The exact outline is fixed at
RTL freeze and given with the hand-off views.

2 Pads and supplies
===================

Every side carries core and I/O supply pads. The interfaces and supply pads of
each side are listed below.

======  =====================================  ==============  ================  ========
Side    Signal pads                            Core supply     I/O supply        Analog
======  =====================================  ==============  ================  ========
North   host receive (10), host transmit (11)  1 VDD, 1 VSS    1 IOVSS           none
West    channel A (16)                         1 VDD, 1 VSS    1 IOVDD, 1 IOVSS  none
East    channel B (16)                         1 VDD, 1 VSS    1 IOVDD, 1 IOVSS  none
South   SPI (4), clock, reset and test (5)     2 VDD, 2 VSS    1 IOVDD           2
======  =====================================  ==============  ================  ========

All five VDD pads and all five VSS pads must be bonded, because the core grid
is fed from every side and the pads next to the analog keep-out feed the core
ring around it one way only. The pad order on each side is the one written by
the floorplan script and delivered with the views.

3 Board and package loads
=========================

The pad timing is signed off with the loads listed below, driven on inputs by
the equivalent of ``sg13g2_buf_4``.

=================  ==========================================  =====  =========================
Interface          Pins                                        Load   Output pad
=================  ==========================================  =====  =========================
Host link          ``hrx_*``, ``htx_*``                        10 pF  ``sg13g2_IOPadOut16mA``
Channel A          ``cha_*``                                   10 pF  ``sg13g2_IOPadInOut16mA``,
                                                                      ``sg13g2_IOPadOut16mA``
Channel B          ``chb_*``                                   10 pF  as channel A
SPI                ``spi_*``                                   10 pF  ``sg13g2_IOPadOut16mA``
Write protect      ``nand_wp_n``                               20 pF  ``sg13g2_IOPadOut30mA``
=================  ==========================================  =====  =========================

The package must hold each channel pin at 10 pF or less, counting its trace
and every die input on it, because the bidirectional pads are characterized
only up to 10 pF. A larger load is outside the pad data and is not covered by
the sign-off. ``nand_wp_n`` is one output that the package joins to the write
protect of all eight dies. There are no ready/busy pins, because the bridge
polls the dies with Read Status.

The interface timing that the board and the package must meet is listed
below. Each figure is the external delay at the chip's pins.

=================  ==========================================  ======================================
Interface          Delay at the pins                           Reference
=================  ==========================================  ======================================
Host receive       4.5 ns input delay                          ``hrx_clk`` at its pin
Host transmit      4.5 ns output delay                         ``htx_clk`` at its pin
Channels           10 ns input and output delay                ``core_clk``, three-cycle paths in the
                                                               22.5 ns bus cycle
SPI                40 ns input and output delay                ``spi_sck``, ``spi_miso`` launched on
                                                               the falling edge
=================  ==========================================  ======================================

4 Analog keep-out
=================

The analog group's process monitor and temperature sensor sit in the core's
south-west corner, in a keep-out of 300 x 300 um that extends out to the pad
ring between the two analog supply pads on the south side. The bridge places
no cells, signal wires or grid metal there, and its core ring is open where
the keep-out reaches the pad ring. The two analog pads are
``sg13g2_IOPadAnalog`` cells whose ``pad`` and ``padres`` terminals are joined
to no net of the bridge, other than each ``pad`` pin to its own bond pad. The pad ring's own supply buses pass through them as
through every pad cell. The monitor's supply therefore comes only through
these two pads, and its quiescent current can be measured apart from the
bridge, which a supply shared with the rest of the chip would prevent (see
*Zvyšovanie účinnosti parametrických testov zmiešaných IO*, section 3.3).

5 Clocks
========

The three clock inputs are mutually asynchronous and need no phase relation.
They are listed below.

==========  ===========  =========================================================
Clock       Frequency    Requirement
==========  ===========  =========================================================
core_clk    133.3 MHz    from a pad on the south side, 20 MHz during scan
hrx_clk     100 MHz      forwarded by the host with the receive data
htx_clk     100 MHz      output, ``hrx_clk`` forwarded back with the transmit data
spi_sck     10 MHz       50% duty cycle, because ``spi_miso`` leaves on the falling
                         edge
==========  ===========  =========================================================

The setup uncertainty of each clock is 3% of its period (225 ps on core_clk,
300 ps on hrx_clk and 3 ns on spi_sck). The jitter of each source must fit
within it. ``htx_clk`` runs only while ``hrx_clk`` does, so the host must keep
its forwarded clock running whenever it expects transmit data.

6 Reset
=======

``rst_n`` is asserted asynchronously and released through synchronizers in
the core and host domains, so it may rise at any time relative to the clocks.
It must be held low until both supplies are within their range and
``core_clk`` runs. The host domain leaves reset only on ``hrx_clk`` edges, and
``hrx_ready`` stays low until both the core and the host domain are out of
reset, so the host must not start a frame before it sees ``hrx_ready`` high.
After release every die receives a Reset command before any host command.
``rst_n`` is also the only reset of the SPI port and the configuration
registers. The soft resets of the core and the host link are written over SPI,
and the outcome of each reset at the ports is given in the interface
specification.

7 Test access
=============

``test_mode`` and ``scan_en`` must be tied low in mission use. With
``test_mode`` high the chip is in scan, and the pins are used as listed below.

==================  =====================================================
Pins                Use in test_mode
==================  =====================================================
``cha_dq[7:0]``     scan inputs of chains 0 to 7, driven by the tester
``chb_dq[7:0]``     scan outputs of chains 0 to 7, driven by the chip
``scan_en``         high for shift, low for capture
``core_clk``        scan clock, 20 MHz (50 ns) in shift and capture
CE#, WE#, RE#       held high on both channels
``nand_wp_n``       held low
==================  =====================================================

The forced pins keep every die deselected and write-protected during scan, so
the dies neither drive DQ nor take commands. Because scan needs the channel DQ
pins, it can run at wafer sort, or in the package only if the package brings
``cha_dq`` and ``chb_dq`` out. The memory BIST needs only the SPI pins and
runs in the package.

8 Hand-off views
================

The Makefile builds the views below from the signed-off routed database.

===============  ======================================================================
View             Content
===============  ======================================================================
GDS              full chip with seal ring and metal fill
LEF              abstract of the chip with its outline and pad pins
Liberty          timing model of the chip at slow_1p08V_125C, typ_1p20V_25C and
                 fast_1p32V_m40C
Netlist          final gate-level Verilog, after any ECO
SPEF             extracted parasitics at maximum, nominal and minimum RC
SDC              one file per mode: func, bist, shift and capture
===============  ======================================================================

The pad order, the IR drop and current-density results at the peak workload,
and the BIST simulation on the final netlist are delivered with these views.

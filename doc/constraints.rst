.. ---------------------------------------------------------------------
.. constraints.rst : timing constraints and sign-off configuration
.. ---------------------------------------------------------------------

===============================
Sittellon-NB timing constraints
===============================

1 Design
========

Sittellon-NB is timed in four modes, each with its own SDC in
``constraints/``. A mode file sets the mode's case analysis and then reads
two shared files: ``environment.tcl`` (drivers, board loads, design limits
and on-chip variation, the same in every mode) and either ``functional.tcl``
(func and bist) or ``test.tcl`` (shift and capture). The flow reads
``constraints/func.sdc``. Sign-off reads all four through
``signoff/sittellon_nb.toml``, which includes the specification's locked
limits.

Every port is timed at its pin, against the clock at its own pad, so the
clock tree's insertion delay counts inside each budget. The SDC names ports
and leaf pins of the flat netlist only.

2 Clocks and modes
==================

2.1 Clocks
----------

The clocks are listed below. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps.

==========  ==================================  ========  =======  ======  ==============
Clock       Source                              Period    Setup    Hold    Modes
                                                (ns)      (ns)     (ns)
==========  ==================================  ========  =======  ======  ==============
core_clk    port ``core_clk``                   7.5       0.225    0.05    func, bist
core_clk    port ``core_clk``                   50.0      1.5      0.05    shift, capture
hrx_clk     port ``hrx_clk``                    10.0      0.3      0.05    func, bist
htx_clk     generated on port ``htx_clk``,      10.0      0.3      0.05    func, bist
            divide by 1 from ``hrx_clk``
spi_sck     port ``spi_sck``                    100.0     3.0      0.05    func, bist
==========  ==================================  ========  =======  ======  ==============

``htx_clk`` is ``hrx_clk`` after ``u_hrx_clk_mux``, ``u_htx_clk_buf`` and an
``sg13g2_IOPadOut16mA``, and its latency at the pin is propagated from the
``hrx_clk`` port. No generated clock is placed on the clock muxes, because
test_mode is held by case analysis in every mode and only one input of each
mux is live. The tree builder therefore sees one clock per mux, and no
clock-group exception is needed.

2.2 Modes
---------

The case analysis of each mode is given below.

=======  ===============  =========  =======  =====================  ==========================
Mode     SDC              test_mode  scan_en  A_BIST_EN (11 macros)  Clocks
=======  ===============  =========  =======  =====================  ==========================
func     ``func.sdc``     0          0        0                      all four, core_clk 7.5 ns
bist     ``bist.sdc``     0          0        1                      all four, core_clk 7.5 ns
shift    ``shift.sdc``    1          1        free                   core_clk 50 ns
capture  ``capture.sdc``  1          0        free                   core_clk 50 ns
=======  ===============  =========  =======  =====================  ==========================

In shift and capture the ``hrx_clk`` and ``spi_sck`` domains run on
``core_clk`` through their clock muxes, so ``hrx_clk``, ``spi_sck`` and
``htx_clk`` are not defined there. The ``htx_clk`` pin then carries
``core_clk`` and is timed as data against the tester strobe.

3 Port budgets
==============

3.1 Functional modes
--------------------

The port delays in func and bist are listed below. The delays are at the pins
against the named clock edge, and a three-cycle path is constrained with
``set_multicycle_path -setup 3`` and ``-hold 2``. The budgets are derived
in the specification, section 9, and the interface specification, section
5.3.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 12 8 24

   * - Ports
     - Clock, edge
     - Input (ns), min, max
     - Output (ns), min, max
     - Cycles
     - Left inside the chip
   * - ``hrx_data*``, ``hrx_valid``
     - hrx_clk, rise
     - 0, 4.5
     -
     - 1
     - 5.5 ns to the register
   * - ``htx_data*``, ``htx_valid``, ``hrx_ready``
     - htx_clk, rise
     -
     - 0, 4.5
     - 1
     - 5.5 ns from the edge
   * - ``cha_dq*``, ``chb_dq*``
     - core_clk, rise
     - -1.0, 15.5
     -
     - 3
     - 2.8 ns to the falling-edge capture
   * - ``cha_dq*``, ``cha_cle``, ``cha_ale``, ``cha_we_n``, ``cha_ce_n*`` and
       the same on channel B
     - core_clk, rise
     -
     - 0, 10
     - 3
     - 12.5 ns from the edge
   * - ``cha_re_n``, ``chb_re_n``
     - core_clk, rise
     -
     - -1.5, 16
     - 3
     - 1.5 to 6.5 ns from the edge
   * - ``nand_wp_n``
     - core_clk, rise
     -
     - 0, 10
     - 3
     - 12.5 ns from the edge
   * - ``spi_mosi``, ``spi_cs_n``
     - spi_sck, fall
     - 0, 40
     -
     - 1
     - 10 ns to the register
   * - ``spi_miso``
     - spi_sck, rise
     -
     - 0, 40
     - 1
     - 10 ns from the falling launch

The read strobes and read data are tighter than the specification's 10 ns
channel budget, because they also bound the loop from the RE# launch (edge
E0) to the capture of the byte on the falling edge E0 + 26.25 ns. With a die
access time of 16 ns, 0.5 ns of flight and RE# at its pin no later than
6.5 ns after E0, the byte is valid at the DQ pin 15.5 ns after the next
rising edge E0 + 7.5 ns. The die holds the byte until 5 ns after the next
RE# fall, at E0 + 22.5 ns plus the RE# delay. The RE# output's hold check
keeps that delay at 1.5 ns or more, which puts the end of the byte at
E0 + 29 ns or later, 1.0 ns before the next byte's reference edge.

``rst_n`` has no clock in func and bist and is bounded instead (section 4).
``test_mode`` and ``scan_en`` are held by case analysis.

Note that ``cha_dq`` and ``chb_dq`` are inout ports, so the input driver of
section 3.3 also carries their 10 pF board load. The timer adds the delay of
``sg13g2_buf_4`` into 10 pF (10.0 ns, with a 12.8 ns edge that slows the pad
input to 10.3 ns) after the input delay at the pin. Before layout the read
capture then misses setup by about 17.5 ns at the slow corner, and the capture
mode's falling-edge path misses by 7.0 ns. The specification's port limits
fix both the driver and the load of these pins.

3.2 Scan modes
--------------

In shift and capture the tester drives every input except the clocks between
5 and 10 ns after each ``core_clk`` edge and strobes every output 10 ns before
the next edge, at the pins. This covers ``rst_n``, which reaches the
flip-flops directly in test_mode, and ``htx_clk``. CE#, WE#, RE# and
``nand_wp_n`` are constant in test_mode and are not timed. The output side of
``cha_dq`` is disabled by test_mode, so only its input side is timed.

3.3 Environment
---------------

The environment below applies in every mode.

========================  ============================================================
Item                      Value
========================  ============================================================
Input driver              ``sg13g2_buf_4`` on every input and inout, clocks included
Board load                10 pF on every output and inout, 20 pF on ``nand_wp_n``
Maximum fanout            8
Maximum transition        4.5 ns for the design. The board nets reach about 3.8 ns at
                          10 pF and 4.2 ns at 20 pF at the slow corner. The cells keep
                          their own Liberty limits (2.5 ns, 1 ns at SRAM pins)
On-chip variation         5% early and late on cell and net delays, 10% on the two
                          ``sg13g2_IOPadAnalog`` pads, whose model is the same in
                          every corner
========================  ============================================================

4 Timing exceptions
===================

Every exception is listed below with its reason and what backs it. The
comments in the SDC repeat the reason beside each command. Signoff's
exceptions check shows that each one matches paths, and its crossings check
verifies the structure behind each bound.

==  =======================================  =======================================  =======================================
#   Exception                                Reason                                   Backing
==  =======================================  =======================================  =======================================
1   ``set_case_analysis`` on ``test_mode``   Selects the mode. It also selects the    Mode definition. The pad ring's test
    and ``scan_en`` (all modes)              clock mux inputs and the reset bypass    gates depend on the ``test_mode`` pin
                                             of ``rst_sync``                          alone
2   ``set_case_analysis`` on every           Selects the macros' functional port      Testbench assertion that A_BIST_EN is
    ``u_macro/A_BIST_EN``, 0 in func and     in func and the BIST port in bist. The   low outside a BIST run and that A_MEN
    1 in bist                                macro Liberty conditions no arc on       is low for a cycle on each side of
                                             A_BIST_EN, so both ports stay timed      every A_BIST_EN change
3   Three-cycle paths to DQ, CLE, ALE,       DQ, CLE, ALE and CE# change only at      Testbench assertions of the boundary
    CE#, WE# and RE# (func, bist)            a bus-cycle boundary. WE# and RE#        rule and of the strobe phases.
                                             fall at its start and rise two cycles    Signoff's port skew check keeps the
                                             later. The dies see only the spacing     pad registers within 2% of the period
                                             of edges at the pins, which the          of their mean arrival
                                             matched pads keep
4   Three-cycle paths from ``cha_dq*``       The byte is valid from 15.5 ns after     Testbench assertion of the capture
    and ``chb_dq*`` (func, bist)             E0 + 7.5 ns and is taken by the          point (the byte retimed four rising
                                             falling-edge register at E0 +            edges after the RE# launch). The die
                                             26.25 ns. Hold stays at the falling      models check tREA and tRLOH
                                             edge before, because the die keeps
                                             the byte until 5 ns after the next
                                             RE# fall
5   Three-cycle path to ``nand_wp_n``        The write-protect register loads only    Proof by construction: its one load
    (func, bist)                             on an SPI write of the control           enable is the SPI write strobe, and
                                             register                                 two requests are at least 16 spi_sck
                                                                                      periods (213 core cycles) apart
6   ``set_max_delay 7.5                      Asynchronous clocks. Gray pointers of    Signoff crossings check of each
    -ignore_clock_latency`` and              both FIFOs, ``frames_sent_gray``,        ``[[crossing]]`` entry. Gray coding
    ``set_false_path -hold`` from            ``link_live`` and ``hrx_ready``, each    and pointer behaviour are tested by
    ``hrx_clk`` to ``core_clk``              into a ``sync_2ff``, and receive FIFO    the testbench's reset and full-duplex
                                             words read behind the write pointer.     runs
                                             The bound keeps pointer skew under one
                                             core period
7   The same from ``core_clk`` to            Gray pointers of both FIFOs,             As 6
    ``hrx_clk``                              ``link_hold``, ``fifo_released`` and
                                             the link soft reset, each into a
                                             ``sync_2ff``, and transmit FIFO words
8   The same from ``spi_sck`` to             SPI request toggle into a                As 6, and the testbench's
    ``core_clk``                             ``sync_2ff`` in ``u_cfg``, with the      back-to-back SPI accesses
                                             request fields held in ``u_spi``
9   The same from ``core_clk`` to            SPI read data, held in ``u_cfg`` and     As 6 (listed as scheme other), and
    ``spi_sck``                              loaded into the shifter at bit 24 at     the testbench's SPI reads
                                             least 700 ns after it settles
10  ``set_max_delay 7.5                      ``rst_n`` is asserted asynchronously     Signoff crossings check (reset
    -ignore_clock_latency`` and              and released through ``rst_sync``. It    scheme). The testbench's reset tests
    ``set_false_path -hold`` from            also clears the SPI toggle and held
    ``rst_n`` (func, bist)                   data while ``spi_sck`` is idle
==  =======================================  =======================================  =======================================

There is no full false path, no clock group and no disabled arc.

5 Sign-off configuration
========================

5.1 Libraries
-------------

The corners are the kit's three. Each takes the standard cells from the kit,
the pad Liberty of the same supply and temperature, and the SRAM Liberty
listed below.

==================  ====================================  =======================================
Corner              Pads                                  SRAMs
==================  ====================================  =======================================
slow_1p08V_125C     ``sg13g2_io_slow_1p08V_3p0V_125C``    ``*_slow_1p08V_125C``
typ_1p20V_25C       ``sg13g2_io_typ_1p2V_3p3V_25C``       ``*_typ_1p20V_25C``
fast_1p32V_m40C     ``sg13g2_io_fast_1p32V_3p6V_m40C``    ``*_fast_1p32V_m55C``
==================  ====================================  =======================================

The kit has no fast SRAM view at -40 C, so the fast corner uses the -55 C
view. Its clock-to-output is faster, which makes hold on the paths from
A_DOUT more pessimistic. SRAM figures at the fast corner are therefore
estimates.

5.2 Other entries
-----------------

Every output pad pin with a board load is listed under
``[[timing.macro_pin]]``, because the pads' Liberty limits (2.1 pF on the
16 mA pads, 2.6 pF on the 30 mA pad, 1.2 ns default slew) lie below the board
loads while their delay tables reach 10 and 30 pF. The scan chains enter and
leave through ``cha_dq`` and ``chb_dq``, so ``[[inserted]]`` lists no port and
holds ``scan_en`` and ``test_mode`` at 0 for the function comparisons.

The ``[[crossing]]`` entries follow the crossings of the microarchitecture,
section 2.2, with the schemes synchroniser (Gray pointers, the
``frames_sent_gray`` count, the level signals and the SPI request toggle),
qualified (FIFO words and the held SPI request) and other (SPI read data).
``rst_n`` has three entries. Into ``u_rst_sync_core`` and ``u_rst_sync_hrx``
it is a reset. Into the SPI domain it clears registers directly, which is
safe because ``spi_sck`` is idle at release. In shift and capture every reset
follows it directly, and the tester drives it as a timed input. The
lockup latches (``scan_lockup_*``) are allowed under ``[[allow]]``. Power is
measured on the workload run between its FIGURE lines ``peak_start_ns`` and
``peak_end_ns``.

6 Checks
========

The constraints are held to the specification by signoff's early run, which
CI makes on the placed database: lock, sdc, constrained and exceptions in
all four modes at the three corners. Its crossings check judges the
``[[crossing]]`` entries on the final netlist, and its structure check the
lockup latches. Slack, clock and electrical checks, and so the port budgets
as met, need the routed database with extracted parasitics and are judged
only in a whole run.


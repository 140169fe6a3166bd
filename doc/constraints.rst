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
mux is live, so no clock-group exception is needed.

The ``htx_clk`` port has no output delay, because it carries the generated
clock itself. The host outputs are timed against ``htx_clk`` at this pin, and
an output delay on it would time the clock as data against itself.
OpenSTA's ``check_setup`` lists the port as an unconstrained endpoint in func
and bist. Signoff's constrained check takes a port that carries a declared
generated clock as that clock and passes it.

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

The case analysis is set on the ``test_mode`` and ``scan_en`` ports. The
constants pass through the input pads (``sg13g2_IOPadIn``, whose ``p2c``
function is ``pad``) and reach the select pins of ``u_hrx_clk_mux.u_cell``
and ``u_spi_clk_mux.u_cell``, so no case analysis is needed on the pads'
``p2c`` pins. The clocks seen at the register clock pins of the placed
database at the slow corner are listed below.

=================  ==========  =========  =========  =======================
Mode               core_clk    hrx_clk    spi_sck    Pins with two clocks
=================  ==========  =========  =========  =======================
func, bist         6,096       416        99         0
shift, capture     6,611       0          0          0
=================  ==========  =========  =========  =======================

Note that OpenSTA's ``check_setup`` still reports 515 register and latch
pins with multiple clocks in func and bist. Its clock network ignores case
analysis: a test netlist of one input pad, one ``sg13g2_mux2_2`` and one
flip-flop gives the same warning with the case analysis on the port, on
``p2c`` or on the mux's S pin, and loses it only when the unused mux arc is
disabled. The count above comes from the timer's own clock arrivals at each
pin. Signoff's early run lists the same clocks at its 6,600 sinks, which
leave out the 11 macros.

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
     - 0, 16.8 (slow); 0, 15.0 (typical); -1.0, 14.0 (fast)
     -
     - 3
     - 1.95, 3.75 and 4.75 ns to the falling-edge capture, plus its clock
       insertion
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
     - -2.5, 14.7 (slow); -2.5, 16.5 (typical); -1.5, 17.5 (fast)
     - 3
     - 2.5 to 7.8, 2.5 to 6.0 and 1.5 to 5.0 ns from the edge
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
channel budget, because together they bound the read capture loop (section
3.4). ``rst_n`` has no clock in func and bist and is bounded instead (section
4). ``test_mode`` and ``scan_en`` are held by case analysis.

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
Input driver              ``sg13g2_buf_4`` on every input, clocks included
DQ input edge             3.5 ns (10 to 90%) for setup and 1.6 ns for hold at
                          ``cha_dq*`` and ``chb_dq*`` (section 3.5)
Board load                9.6 pF on ``cha_dq*`` and ``chb_dq*``, 10 pF on every
                          other output, 20 pF on ``nand_wp_n`` (package rule below)
Maximum fanout            8
Maximum transition        4.5 ns for the design. The board nets reach about 3.8 ns at
                          10 pF and 4.2 ns at 20 pF at the slow corner. The cells keep
                          their own Liberty limits (2.5 ns, 1 ns at SRAM pins)
On-chip variation         5% early and late on cell and net delays, 10% on the two
                          ``sg13g2_IOPadAnalog`` pads, whose model is the same in
                          every corner
========================  ============================================================

The package must hold each DQ net to at most 9.6 pF and every other channel
pin to at most 10 pF. The bidirectional pad's tables end at 10 pF at its
pin, and the pad's own 0.27 pF input capacitance sits on that pin, which
leaves 9.6 pF for the package, board and dies.

The transition limit is missed at the two analog supply pads. The kit's
Liberty gives ``sg13g2_IOPadAnalog`` one arc, from its ``pad`` pin to
itself, with a 200 ns transition at every corner, so ``pad_ana_s0/pad`` and
``pad_ana_s1/pad`` stand at 200 ns and the bond pad pins on their nets at
150 ns, against 4.5 ns, in every mode and corner (run R37, section 2).
Sign-off's modes read ``constraints/signoff/analog_pads.sdc``, which
disables that arc; the timer cuts no loop there, and the line's only
effect is that the timer gives the four pins no transition, so sign-off's
electrical check does not count them. The pins carry the analog group's
supply and no digital signal. The miss is listed in the release notes.

3.4 Read capture loop
---------------------

RE# is launched at the rising edge E0, and the byte it fetches is taken by
the falling-edge register ``dq_capture`` at E0 + 26.25 ns. The interface
specification, section 5.3, bounds the loop at o + d <= 9.3 ns, where o runs
from E0 at the ``core_clk`` port to RE# at its pin and d from the DQ pin to
the capture register, less the capture register's clock insertion. The
launch register's insertion therefore counts in o, while the insertion at
the capture register is a credit in d.

Sign-off bounds the two halves separately, o by the RE# output delay
22.5 - o and d by the DQ input delay o + 0.5 + 16 - 7.5 against the rising
edge E0 + 7.5 ns. The chip's own delays scale with the corner, but the die's
access time and its edge at the DQ pin do not, so a split taken at the slow
corner leaves the faster corners short on the DQ side. On run R20's routed
database, with the 3.5 ns DQ edge of section 3.5 and the old split
(o <= 8.3 ns at every corner), the DQ half missed by 0.16, 0.58 and 0.72 ns
at the slow, typical and fast corners while RE# reached its pin 1.14, 3.84
and 5.1 ns inside its bound. The split is therefore set for each corner, and
the loop bound holds at each.

The hold side is split the same way. RE# reaches its pin no earlier than
o_min, so the die (tRLOH 5 ns) holds each byte until E0 + 22.5 + o_min + 5
or later, which is a DQ minimum input delay of o_min - 2.5 ns against the
next byte's reference edge E0 + 30 ns. At the slow corner a bound of 1.5 ns
left the DQ hold check 0.05 ns short after the tree stage of run R21, while
RE# reached its pin 5.9 ns after the edge on run R20. The specification's
entries hold the DQ minimum input delay at 0 ns or below, which sets o_min
to 2.5 ns at the slow and typical corners.

========  ==========  ==========  ====================  ===================
Corner    o (ns)      o_min (ns)  RE# output (ns),      DQ input (ns),
                                  min, max              min, max
========  ==========  ==========  ====================  ===================
slow      7.8         2.5         -2.5, 14.7            0, 16.8
typical   6.0         2.5         -2.5, 16.5            0, 15.0
fast      5.0         1.5         -1.5, 17.5            -1.0, 14.0
========  ==========  ==========  ====================  ===================

The SDC takes the corner from sign-off's ``SIGNOFF_ROLE`` or, in the flow's
one-corner sessions, from ``FLOW_CORNER_ROLE``. Flow sessions that hold both
corners take the slow corner's o and the fast corner's o_min. The timer
charges the 0.225 ns setup uncertainty to each half and uses the register's
own setup time, so the two halves together are slightly tighter than the
loop bound.

3.5 DQ input edge
-----------------

The dies drive DQ into the same board load (at most 9.6 pF) that the
chip's pads drive, so the constraints give the DQ inputs the edge of such a driver at
the pin rather than a core cell's. The specification's channel entries name
no driver for this reason. The input arc of ``sg13g2_IOPadInOut16mA`` is
characterized for edges up to 3.5 ns (10 to 90%), and the same pad's own
output reaches the edges below into 10 pF.

==========  =======================  ========================
Corner      Rising edge at 10 pF     Falling edge at 10 pF
==========  =======================  ========================
slow        3.76 ns                  3.54 ns
typical     2.45 ns                  2.26 ns
fast        1.73 ns                  1.61 ns
==========  =======================  ========================

Setup takes 3.5 ns, the slowest edge within the pad's characterization and
about the 16 mA driver's own at the slow corner. Hold takes 1.6 ns, its edge
at the fast corner. A die whose edge at the pin is slower than 3.5 ns lies
outside the pad's characterization, and the integration notes require the
dies' DQ edges to stay within it. The scan modes use the same edges for the
tester's drive of ``cha_dq``.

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
2   ``set_case_analysis`` on every           Selects the macros' functional port      RTL assertion in each bank port that no
    ``u_macro/A_BIST_EN``, 0 in func and     in func and the BIST port in bist. The   functional access comes while the BIST
    1 in bist                                macro Liberty conditions no arc on       owns the macro, active in every bench
                                             A_BIST_EN, so both ports stay timed      run. The A_MEN guard is not asserted
3   Three-cycle paths to DQ, CLE, ALE,       DQ, CLE, ALE and CE# change only at      Testbench assertions of the boundary
    CE#, WE# and RE# (func, bist)            a bus-cycle boundary. WE# and RE#        rule and of the strobe phases.
                                             fall at its start and rise two cycles    Signoff's port skew check keeps the
                                             later. The dies see only the spacing     pad registers within 2% of the period
                                             of edges at the pins, which the          of their mean arrival
                                             matched pads keep
4   Three-cycle paths from ``cha_dq*``       The byte is valid from 16.8 ns or less   Testbench assertion of the capture
    and ``chb_dq*`` (func, bist)             after E0 + 7.5 ns (section 3.4) and is   point (the byte retimed four rising
                                             taken by the falling-edge register at    edges after the RE# launch). The die
                                             E0 + 26.25 ns. Hold stays at the         models check tREA and tRLOH
                                             falling edge before, because the die
                                             keeps the byte until 5 ns after the
                                             next RE# fall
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
11  ``set_false_path`` from ``cha_dq*``      ``scan_en`` is 0 by case analysis, so    Case analysis on ``scan_en``
    through the SCD pin on each DQ pad's     every scan mux passes D. The SCD         (exception 1). The scan shift
    net to ``core_clk`` (func, bist)         setup and hold arcs carry no Liberty     simulation covers these pins in
                                             condition, so the case analysis alone    shift (``make scan-shift``)
                                             leaves the paths from the DQ pads to
                                             the first flop of each chain timed
==  =======================================  =======================================  =======================================

Exception 11 is the only full false path, and there is no clock group and
no disabled arc. Its pins are found as the SCD pins on the nets of the
``pad_cha_dq_*/p2c`` pins, because the first flop of each chain is chosen at
stitching and changes with the placement. Before stitching there are none,
and the exception is then left out. It is limited to flops on ``core_clk``,
the clock of the DQ input delay, because every path between clocks must
keep its bound. An entry on another clock stays under its crossing bound
(exception 7 or 9) and fails it, since the DQ input delay alone exceeds
7.5 ns.

In the placed database of run R10 the chains start on seven ``core_clk``
flops and on ``u_spi.shift_out[26]`` (``spi_sck``, chain 0). The figures
before and after exception 11 are given below (func, slow corner, ideal
clocks).

=====================================  ======================  ===================
Quantity                               Without exception 11    With exception 11
=====================================  ======================  ===================
SCD endpoints timed from ``cha_dq*``   8                       1
Worst slack, ``core_clk`` entries      -15.71 ns               not timed
Worst slack, ``u_spi.shift_out[26]``   -30.48 ns (7.5 ns       -30.48 ns
                                       crossing bound)
``dq_capture`` endpoints timed         16                      16
=====================================  ======================  ===================

The bist mode gives the same endpoints. The miss at ``u_spi.shift_out[26]``
remains until no chain starts outside ``core_clk``. If a later stage puts a
buffer between a DQ pad and its first flop, that SCD pin is no longer found
and its path is timed again, so it shows as a miss rather than passing
unnoticed.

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


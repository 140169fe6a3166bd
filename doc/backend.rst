.. ---------------------------------------------------------------------
.. backend.rst : clock trees, routing, finishing and hand-off
.. ---------------------------------------------------------------------

=========================
Sittellon-NB back end
=========================

1 Design
========

The back end takes the placed database of ``sittellon_nb`` (``4_place.odb``)
to the routed, filled and sealed chip and to its hand-off views. Every stage
is an OpenROAD or KLayout session run from ``flow/backend.mk``, reads the
database of the stage before it from ``build/sittellon_nb/`` and writes its
own there. A stage reruns when the content of one of its inputs changes. The
stages are listed below.

=======  ==========================  ==================  ==================================================
Target   Script                      Writes              Work
=======  ==========================  ==================  ==================================================
cts      ``flow/cts.tcl``            ``5_cts.odb``       clock trees, clock taps, port register balance,
                                                         host output delay cells, setup and hold repair
                                                         (func), hold repair (shift, capture), clock
                                                         arrivals
route    ``flow/route.tcl``          ``6_groute.odb``    global route, repair on its parasitics, antenna
                                                         diodes
route    ``flow/detail_route.tcl``   ``7_route.odb``     detailed route, antenna repair
finish   ``flow/finish.tcl``         ``8_finish.odb``    filler cells, supplies, checks
balance  ``flow/balance.tcl``        ``8_balance.odb``   clock balance rounds on the routed chip, each
                                                         measured at every corner
eco      ``flow/eco.tcl``            ``final.odb``,      repair rounds on extracted parasitics, each
                                     ``final.def``       measured in every mode and corner
gds      ``flow/gds.py``             ``final.gds``       stream-out, seal ring, metal and front-end fill
views    ``flow/views.tcl``          ``views/``          LEF, Liberty and SPEF per corner, netlist, SDC per
                                                         mode and corner, final clock report
picture  ``flow/layout_image.py``    ``final.png``       picture of ``final.def``, 800 pixels square, as
                                                         kept in the run records
=======  ==========================  ==================  ==================================================

The sessions run with 6 threads (``BACKEND_THREADS``). The tree stage runs
three times, once for the functional mode and once each for the hold of the
shift and capture modes, because one session holds the SDC of one mode.
The global and the detailed route each have a script and a content stamp
of their own, so a change to the detailed route does not repeat the global
route. The clock balance (section 2.6) and the ECO stage (section 7) run in
sessions of their own.

2 Clock trees
=============

2.1 Trees
---------

``core_clk``, ``hrx_clk`` and ``spi_sck`` each get a tree from their root
net (the ``core_clk`` pad and the two clock muxes). The tree builder's
settings are given below. The leaf cluster and the clock-gate cluster stay
at the IHP fanout limit of 8. Left to itself, the builder groups clock
gates over up to 1.5 mm, and those leaf nets then take about 0.8 ns.

==============================  =====================================
Setting                         Value
==============================  =====================================
Buffers                         ``sg13g2_buf_4``, ``_8``, ``_16``
Root buffer                     ``sg13g2_buf_16``
Sink buffer                     ``sg13g2_buf_4``, sized after the tree
Dummy loads                     none
Leaf cluster                    8 sinks, 60 um across
Clock-gate cluster              8 gates, 100 um across
Distance between buffers        200 um
==============================  =====================================

Left to its defaults, the builder took ``sg13g2_buf_16`` for every buffer
and added dummy loads to the lighter branches, which gave 3,238 tree cells
of 115,267 um2 on run R21. The leaves are now built as ``sg13g2_buf_4`` and
sized to their load once the tree stands. No dummy loads are added, because
only the port registers have a skew target, and taps balance them
(section 2.3).

The builder gives the registers behind a clock gate an H-tree without sink
clustering. The 40 registers of a die-queue entry spread over about 700 um,
so each leaf there drove five registers over about 650 um of wire, 0.11 pF
on placement estimates and up to 0.34 pF once routed on run R21. Their
clocks arrived late, and hold repair behind them took most of that run's
global route. A leaf whose estimated load exceeds 50 fF is therefore split.
Its registers are cut into groups along the longer side of their spread,
and each group gets a copy of the leaf at its middle, as far as the fanout
limit of 8 at the parent allows. Every leaf, and every buffer between a
clock gate and its leaves, then gets the smallest buffer whose edge stays
within 0.15 ns at the slow corner on twice its estimated load. The factor
covers the routed loads, and the edge keeps the register clock pins clear
of the ECO's 135 ps probe at the typical corner (section 7). The limits
below follow from each buffer's output slope in the slow library.

==============================  =====================================
Estimated load                  Buffer
==============================  =====================================
up to 40 fF                     ``sg13g2_buf_4``
40 to 85 fF                     ``sg13g2_buf_8``
over 85 fF                      ``sg13g2_buf_16``
==============================  =====================================

The falling-edge read capture registers of both channels share one clock
inverter in the netlist. Each gets its own copy beside it before the tree is
built, so that the 16 registers are balanced with the rest.

2.2 Loads kept off the trees
----------------------------

Some clock loads must not be balanced with the registers. They are taken off
their nets before the tree is built and hung on taps of the finished tree
afterwards. The loads are listed below.

========================================  ==============================================  =====================
Load                                      Tap                                             Target at slow
========================================  ==============================================  =====================
``A_CLK``, ``A_BIST_CLK`` of each macro   one buffer per macro beside its clock pins      1.15 ns before the
                                                                                          mean of its port
                                                                                          registers
``re_n`` registers of both channels       one buffer each                                 1.2 ns insertion
``A1`` of ``u_hrx_clk_mux`` and           one buffer each, lengthened by buffers in       the mean of the port
``u_spi_clk_mux``                         series where it comes out early                 registers, less the
                                                                                          mux and its tree
``A`` of ``u_htx_clk_buf``                ``u_core.hrx_root``, the mux output             none
clock inverter of ``spi_miso``            ``u_core.spi_root``, the mux output             none
========================================  ==============================================  =====================

A tap is a ``sg13g2_buf_8`` beside the load, driven from the tree net that
gives the latest arrival not past the target. The arrival is the driver's
arrival plus the Elmore delay of the branch on the clock RC and 0.15 ns per
buffer. A branch longer than 300 um gets a second buffer at the tree net, so
that the tree sees one buffer input and not the wire. Where no tree net is
early enough, the earliest one within 1,200 um serves. A tap adds a load to
its tree net, so only tree nets with room for one more load are offered, and
every tree driver stays within the fanout limit of 8. A tap that comes out
earlier than its target by more than half a buffer delay gets
``sg13g2_buf_8`` cells in series beside its pins, one for each 0.15 ns of
the shortfall. The read strobe taps are not lengthened, because their
target is a latest arrival.

The macro offset is aimed at 1.15 ns, the middle of the window of 0.8 to 1.5
ns that the specification allows (specification, section 5.3), because
routing moved the offsets by -0.12 to +0.21 ns from their estimates on run
R20. Before the taps were lengthened, the nearest tree nets left the bank 4
and 5 taps 0.11 and 0.17 ns early, and those two offsets reached 1.595 and
1.585 ns once routed on run R21. The spare RAM stands in the east band, and
its tap starts on that side of the bank column. On run R20 its branch came
from the west band across the column and arrived 0.28 ns later once routed,
which left the spare's offset at 0.685 ns. A macro's port registers are the
registers of its bank port that launch its inputs or capture ``A_DOUT``.

The read strobe must reach its pin within o_max of its launching edge, and
no earlier than o_min (interface specification, section 5.3). The setup
side binds at the slow corner, where o_max is 7.8 ns. The insertion
target of the ``re_n`` registers is derived from it as follows.

=====================================================  ==========
Term at the slow corner                                Value (ns)
=====================================================  ==========
o_max                                                  7.8
Setup uncertainty                                      -0.225
Clock to output of the ``re_n`` register               -0.45
Test-mode gate and its wire to the pad                 -0.6
Pad into the 10 pF board load                          -5.0
Latest insertion                                       1.525
Margin for routing                                     -0.325
Insertion target                                       1.2
=====================================================  ==========

The pad term covers the Liberty's 4.59 ns at 10 pF with the 5% late
derate, and the margin covers the -0.12 to +0.21 ns by which routing moved
the tap offsets from their estimates on run R20. The balanced leaves arrive
near 3 ns, so the ``re_n`` registers are clocked apart from the port
registers, as the specification, section 9, foresees. The tree stage prints
each strobe tap's estimate against its target and warns where it lies past
the latest insertion, since a strobe tap cannot be lengthened the other way.
The hold side does not bind. At the fast corner the path from the register
to the pin takes 1.67 ns on the synthesized netlist with no insertion, which
is already past o_min of 1.5 ns and its 0.05 ns of hold uncertainty.

``htx_clk`` leaves from the root of the ``hrx_clk`` tree, ahead of the
transmit registers. The forwarded clock and the transmit data pass through
pads of the same kind, so the difference of their insertions is the hold
margin of the host outputs, and the 5.5 ns budget leaves room for it. At
the fast corner, however, the rising edge of the ``htx_clk`` pad comes later
than the falling edge of a data pad, and the data would change up to 0.1 ns
ahead of the clock. A ``sg13g2_dlygate4sd3_1`` is therefore placed ahead of
each ``htx_data``, ``htx_valid`` and ``hrx_ready`` pad, beside the cell
that drives the pad, and is kept out of repair. It adds about 0.3 ns at the
fast corner and 0.7 ns at the slow corner, where the outputs keep over
2.5 ns of setup slack. ``hrx_ready`` got its delay cell on run R31, after
it had missed output hold by 0.111 ns at fast on run R30.

The ``spi_miso`` register launches on the falling edge and has half of the
100 ns period for its clock insertion and its pad, which takes 4.5 ns into
the 10 pF board load. Its clock inverter therefore hangs on the mux output.
The floorplan places ``u_spi_clk_mux`` in the rows under the bank column
beside the ``spi_sck`` pad, and the register with its clock inverter beside
the ``spi_miso`` pad. The tree builder moves a mux to the middle of its
sinks, 0.9 mm away on run R21's first tree, so the mux is locked while the
tree is built, and the SPI tree's root buffer is then moved beside it. The
mux drives only that buffer and the inverter, and the buffer drives the
long wire to the SPI logic. On run R20, with the mux among the SPI logic,
the launch saw 1.93 ns of insertion (input pad 0.97 ns into 146 fF, mux
0.59 ns) and spi_miso missed its output setup by 0.011 ns.

The test inputs of the clock muxes can only take trunk nets near the muxes,
since the leaf nets are full. On run R21's first tree the SPI tap came out
0.38 ns early, hold repair in the scan modes then put six delay cells on
SPI-to-core paths, and those paths missed their functional bound of 7.5 ns
by 1.24 ns. A test tap that comes out early by more than a buffer delay is
now lengthened by ``sg13g2_buf_8`` cells in series, which serve the test
clock alone.

2.3 Port register balance
-------------------------

The port registers are the registers on paths to and from the chip's pads
and the bank port registers of each macro. They are balanced together to
within 2% of the period of their mean arrival (150 ps on ``core_clk``).
After the tree is built, the registers behind each leaf driver or clock gate
are compared with the common mean. Where a group lies more than 50 ps off,
its clock gate (for gated registers) or its leaf driver (for free ones)
moves to a tap that makes up the difference. Tap estimates miss by up to a
few tenths of a nanosecond when many points move at once, so the balance is
measured and corrected in up to eight rounds. A balance tap starts on its
load's own side of the bank column, because no layer crosses the column
vertically. The gated high halves of the bank ports otherwise arrive about
0.5 ns after the low halves. The column for this purpose is the ten banks
alone. On run R20 the spare RAM was counted in it, which moved its east
edge to the core's edge, so that the whole east band counted as column and
could take branches from the west band. One such branch carried 0.73 pF and
1.3 ns once routed, and the port registers spread to 1.064 ns from their
mean at the slow corner.

A register's latency is taken on the edge that it samples on. The DQ
capture registers sample on the falling edge of ``core_clk`` through their
own clock inverters, so the rising edge at their clock pins comes from the
source's falling edge, half a period after the rising one. Their latency is
that arrival less half a period. Pad and buffers make the falling edge
about 0.7 ns slower than the rising one, and a balance on the rising edge
would leave these registers that far from the mean.

Placement estimates give every clock wire the platform's one clock RC. Once
routed, long branches ride Metal4 and Metal5, whose resistance is about a
quarter of that figure, and short ones pick up the higher capacitance of
Metal2 and Metal3. On a global route of the tree stage's database (scripts
of commit a537374), the port registers on branches of 900 to 1,300 um
arrived 0.33 ns earlier against the mean than estimated, those on branches
of 300 to 600 um 0.12 ns later, and the spread grew from 0.089 to 0.498 ns.
That is the growth from 0.148 ns at the tree stage to 0.415 ns in the views
that run R21 showed. A balance on the tree stage's own global route was
tried, and its results are given in the record "Run R21, clock trees",
section 3. The balance stage on the routed chip (section 2.6) now corrects
this growth where it arises.

The macro clock taps follow the balance, so that each offset is taken from
the balanced mean of its port registers. The trees carry no wide-spacing
rule. At the corridor mouths the global router gives up such rules one net
at a time, with a full round of congestion iterations after each, and took
over 50 minutes that way.

2.4 Clock report
----------------

``scripts/clock_report.py`` reads the arrival files that the tree stage, the
balance stage and the views write (one per corner), in which a register's
arrival is taken on the edge that it samples on, as in the balance. The
balance stage and the views write them with one procedure
(``flow/clock_arrivals.tcl``). It prints the port register
skew, the registers clocked apart and the macro clock offsets. It fails on a
port register more than 2% of the period from its clock's mean, on a macro
clock pin outside 0.8 to 1.5 ns ahead of its port registers at the slow
corner, on a macro clock pin that is not ahead at another corner, and on any
line or section that it cannot read. ``make cts-clock-report`` judges the
tree stage's file, on placement parasitics, and the views stage judges the
three corners of the finished chip, on extracted parasitics.

2.5 Tree report
---------------

``scripts/tree_report.py`` (``make tree-report``) follows the ``core_clk``
tree from the pad's output and lists its cells by purpose and by level,
with their masters, area and power at the slow corner with every clock
running. It also gives the load of every driver, as pin and estimated wire
capacitance and fanout, and writes one line per tree cell to
``reports/tree_5_cts.tsv``. A builder buffer is a leaf when no other buffer
hangs on it, and it belongs to a gate subtree when a clock gate lies above
it. Taps, dummy loads, clock inverters and repair buffers are known by
their names, and so are the balance stage's delay buffers (``bal_*``) and
the ECO's clock buffers (``eco_*_clock_*``). The report fails on a missing
database, a root without a clock net and a tree cell of no known purpose, and with ``--leaf-limit``
on a leaf over that load. ``TREE_ODB`` names another database, such as
``final.odb``, and ``TREE_SPEF`` a slow-corner SPEF to use in place of the
placement estimates.

2.6 Balance on the routed chip
------------------------------

The balance stage (``make balance``) corrects the port register groups and
the macro clock taps on the detailed-routed database, ahead of the ECO's
hold repair. It runs in rounds, with every step in a session of its own.
Round 0 measures the finished database. Each later round corrects the best
database so far, routes the change and measures the result. A measure is
an extraction, scaled per corner as sign-off scales it, and one session for
each corner that writes the clock report's arrival file
(``reports/8_balance_roundN_clock_CORNER.tsv``) and the functional mode's
worst slacks. ``scripts/balance_rounds.py`` judges each round with the
clock report's own rules at slow, typical and fast. A round is kept only
if no corner's port register spread is wider than on the best round
before it, the worst corner's spread is narrower by at least 1 ps, and the
excess over the report's limits has not grown. A refused round's database
is dropped, and the next round starts again from the best one
(``reports/8_balance_roundN_base.txt``), skipping the groups that the
refused round took further out at some corner than they were, beyond the
80 ps tolerance. The balance is done when the clock report passes at all
three corners (0.150 ns, macros 0.8 to 1.5 ns ahead at slow) with the port
register skew within ``BALANCE_MARGIN`` (0.120 ns) at every corner. It
otherwise ends after two refused rounds in a row or after
``BALANCE_ROUNDS`` repair rounds (6), and then says that it is not done
and at which corners the report fails. The best database becomes
``8_balance.odb``, and its figures are in ``reports/8_balance.txt``.

The limit of four rounds on runs R29 to R31 was set to bound the stage's
time (7 to 20 minutes a round at 4 threads), and the judge then ended at
the limit whatever the report read. More rounds could not have closed
run R31's excess, because its rounds 3 and 4 found no move for bank 5's
``ren_q`` group (``none, no move with enough gain``, aim -0.215 ns). Its
point, the H-tree buffer ``clkbuf_6_13_0``, was shared with other groups,
the repeater above it was already ``sg13g2_buf_16``, and the only rehang
then considered was one tree level up from the branch's head 800 um away.

A group is the port registers behind one balance point, as in section 2.3.
A group is corrected when its largest deviation over the three corners is
over 80 ps. Each move is timed at slow on the round's extracted
parasitics and split into a cell part and a wire part, and each part takes
its own factor at typical and fast, given in the table below. The cell
factors are the delay ratios of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` in
the kit's libraries at a 0.17 ns input edge and half to full rated load
(typical 0.67 to 0.69, fast 0.45 to 0.49 of slow). The wire factors follow
from the extraction's capacitance scaling of 1.12, 1.0 and 0.88 with the
resistance unscaled. The port register mean of run R31 scaled by 0.656
and 0.455, close to the cell factors, since the trunk is mostly cells.

======  ===========  ===========
Corner  Cell factor  Wire factor
======  ===========  ===========
slow    1.00         1.000
typ     0.67         0.893
fast    0.46         0.786
======  ===========  ===========

The wire part of a branch is its own Elmore delay, 0.5 r c L\ :sup:`2` with
the tree stage's figures (2.486 ohm/um and 0.1448 fF/um times 1.12), and
the driver's resistance into the wire counts as cell delay. A branch's
wire part therefore parts from the trunk's scaling by 0.326 of itself at
fast, which reaches 20 ps at a length of 552 um (the branch bar). A move
that would leave a point driven across a longer branch, or size a buffer
whose net reaches further, is not made. On run R31 round 1 bypassed
``clktap_balance_2_94``, which then left ``clkbuf_6_13_0`` driven from
``clkrep_balance_2_94`` 819 um away. Predicted at -0.216 ns, it moved bank
5's ``ren_q`` by -0.002, +0.019 and +0.025 ns at slow, typical and fast,
and round 2's resize of that repeater moved it by -0.061, -0.013 and
+0.007 ns. Both moves are now refused by the bar.

The shift sought for a group is the cell-scaled one that leaves its
largest deviation over the three corners smallest. It sets the direction
of the moves, and each candidate move is then judged on its own predicted
result at the three corners. A move also shifts every other group whose
point lies at or below the cell that it moves, and it is not made if it
would take any corner of any of those groups further out than it was,
beyond the tolerance. Those shifts are carried to the groups that come
later in the round. The moves are listed below.

=========  =====================================================  ===========================================
Move       Edit                                                   Predicted step at slow
=========  =====================================================  ===========================================
delay      one to three buffers on the output side of the         the point cell's delay into one nearby pin,
           point's cell, of that cell's master where it is a      timed after the insertion, all cell
           buffer (``sg13g2_buf_2`` behind a clock gate or
           inverter); behind a cell shared with other groups,
           a ``sg13g2_buf_2`` beside the group's own pins
bypass     the tap, lengthening or delay buffer that drives the   that buffer's stage, from the timer, all
           point alone from within 60 um, taken out, where the    cell
           cell above it lies within the branch bar of the point
resize     the point's cell, the repeater that drives the point   the timer's figure with the new master,
           alone (the last repeater of a tap), or the buffer      whose nets keep their parasitics, all cell
           that a clock gate drives alone, ``sg13g2_buf_2`` to
           ``sg13g2_buf_16``, with no load edge over 0.15 ns
           and no load beyond the branch bar
rehang     a cell of the point's branch, from the point's own     the arrival at the candidate's nearest pin,
           cell up to the first cell on a shared net, moved to    plus the new branch's Elmore delay (its
           another net of the same clock root whose driver is a   wire part scaled as wire) and the side
           buffer, which is not below that cell, within 250 um,   shift, against the cell's arrival now
           under the fanout limit of 8 and with a side shift of
           40 ps at most, one branch a net; the candidate with
           the smallest predicted result is taken, the nearer
           one at an equal result
macro      delay buffers ahead of a macro's clock pins that are   the timer's figure; for a cut, the
           more than 1.45 ns ahead of its port registers,         feed driver's stage less the feed's wire
           aiming at 1.30 ns; for a macro less than 0.85 ns       delay times (1 - (a\ :sup:`2` +
           ahead, its tap taken out where the cell above lies     b\ :sup:`2`) / L\ :sup:`2`) for halves a and
           within the branch bar of its pins, or else one of      b of its routed length L
           its feeds (the single-load nets on the chain of
           buffers above its pins) cut by a buffer of its load's
           master at the middle of its routed wire, or the
           feed's driver sized, whichever advances the pins
           most without passing 1.45 ns
=========  =====================================================  ===========================================

A macro's feed is cut at its routed middle and not on the straight line,
because no layer crosses the bank column. On run R33 the feed of bank 9,
from ``clkrep_g_bank_9`` in the bank 2 and 3 channel to
``clktap_g_bank_9`` 1,053 um away, was routed around the column's west
edge at 2,096 um (0.49 pF), and its 0.517 ns of wire delay and 1.01 ns
edge at the tap left the macro 0.700 ns ahead at slow, where the tree
stage had estimated 1.310 ns. A cut on the straight line would stand in
the bank 4 and 5 channel, and both halves would then go round the column.
The cut is placed on the free point nearest the middle, a row clear of the
macros and hard blockages. Its new buffer adds a stage about as long as
the feed driver's, whose own stage does not shrink, because the wire's
resistance already shields it from most of the load. On the trial of run
R33 the cut gave bank 9's new buffer a 0.272 ns stage against the
driver's 0.229 ns, and advanced the pins by 0.057, 0.087 and 0.091 ns at
slow, typical and fast, where a light-load buffer delay had predicted
0.158 ns at slow. The model, which leaves out the sharper edge at the
load, now predicts 0.030 ns for that cut, so a resize is taken there.

Each step is scaled by the gain that the judge measured for its move over
the rounds so far (the median ratio of measured to predicted step, in
``reports/8_balance_roundN_steps.tsv``), and weighed at both ends of the
measured spread of that ratio. A group takes the move whose result over
the three corners is smallest at either end, if that takes at least 20 ps
off, and may then take further moves of another kind or on another cell.
A move that would carry the group past the mean by more than the spread
allows is thus not taken. Run R28 shows why: its delay buffers were all
``sg13g2_buf_4``, and one behind a ``sg13g2_buf_16`` tree buffer, predicted
at +0.057 ns on a net that had lost its parasitics, drove that buffer's
1,035 um net and moved its group by +0.281 ns, so the round that started
at 0.152 ns ended at 0.201 ns.

A new branch loads its candidate net, so every other sink below that
net comes later by about twice its driver's resistance times the branch's
capacitance (the side shift). On a trial on the database of the second
call of run R28, a branch hung 173 um from a ``sg13g2_buf_8`` tree net
moved the untouched bank 8 read gate below that net from +0.106 to
+0.174 ns.

The first rounds on the two databases of run R28 measured gains of 0.88 to
0.92 for delay buffers, 0.67 to 0.72 for a bypass, 0.95 to 1.00 for a
resize and 0.90 to 1.22 for a rehang. A bypass moves less than the removed
buffer's stage because the point cell then takes the slower edge of the
branch wire.

Delay buffers go on the output side of the point so that the branch wire
above it keeps its route. A rerouted branch can come out twice as long: on
a trial on run R26's database, a delay buffer ahead of the bank 4 write
gate made its 500 um branch be routed again at 1,138 um (518 um before),
and the group moved 0.3 ns where 0.1 ns was intended. For the same reason a
repeater at the far end of a branch is never taken out, since the tree net
would then drive the branch's wire: on that trial the bank 8 port register
behind one moved 0.27 ns at slow and 0.13 ns at fast. Such a branch is
hung on a nearer tap or its repeater is sized instead. The incremental route
keeps the route stages' layers (clock nets on Metal4 and Metal5) and
reserves.

New buffers are placed beside the cell that they follow or at the pins
that they drive, and legalized with every other cell but the resized ones
locked. Only the nets whose pins changed lose their wires, and the change
is routed incrementally and in detail as in the ECO. Each round writes its
moves with their predicted steps to ``reports/8_balance_roundN_changes.tsv``,
each corrected group's registers to ``reports/8_balance_roundN_groups.tsv``,
and the router's markers and antenna count to
``reports/8_balance_roundN_route.txt``.

A resized tap or a new buffer can leave its clock net over the antenna
ratio. The round's route therefore gives such nets diodes and routes them
again, in at most two passes as in the ECO, before the round is measured.
The extraction session of each round checks its database for antennas and
lists the clock nets over the ratio (``reports/8_balance_roundN_antennas.tsv``),
and the judge passes no round that has any, since the ECO would route them
again after the last measurement. On run R29 the balance ended on
two such nets, and the ECO's diodes and new routes took the registers below
them up to 49 ps early, so the views read 0.123 ns at slow where the balance
had read 0.091 ns.

``make clock-agreement`` runs the views' corner sessions on ``8_balance.odb``
in a folder of its own and compares every clock sink's arrival with the
balance stage's last round file (``scripts/clock_agreement.py``). It fails on
a difference over 1 ps, on a sink that one file lists and the other does
not, and on a missing file, so it shows that the balance reads each
register as the clock report does.

3 Timing repair
===============

Repair runs in the tree stage on placement parasitics and in the route
stage on global-route parasitics. Setup is repaired at the slow corner with
a margin of 0.1 ns after the tree and 0.05 ns after global route, and hold
at both corners with 0.08 ns. The shift and capture modes get hold repair
in sessions of their own, each with its own SDC.

Placement and global-route parasitics are estimated from the platform's
resistance and capacitance for each layer. The capacitance is multiplied by
1.12 at the slow corner and by 0.88 at the fast corner, the factors that
sign-off applies to its extracted capacitance, so that repair works on the
parasitics that sign-off will see. At nominal capacitance the routed chip
came out 0.6 ns worse than its global-route estimate.

Metal5 takes this chip's own capacitance in the global-route estimates,
1.97e-4 pF/um against the platform's 8.57e-5 pF/um, which comes from
designs without a Metal5 grid. Here the crossbar funnels onto Metal5
beside the straps. The values below come from a least-squares fit of the
kit's extraction of run R22's finished database (43,046 nets) on each
net's routed length per layer.

==========  ==============  ===============  ===============
Layer       Routed length   Platform pF/um   Extracted pF/um
==========  ==============  ===============  ===============
Metal2      876 mm          1.69e-4          1.50e-4
Metal3      1,630 mm        1.83e-4          1.81e-4
Metal4      1,512 mm        1.66e-4          1.73e-4
Metal5      1,265 mm        0.86e-4          1.97e-4
==========  ==============  ===============  ===============

On the platform's values, run R22's global route read a setup slack of
+0.027 ns at the slow corner and its finished database -0.912 ns once
extracted, and the bank port nets on Metal5 extracted at up to 2.9 times
their estimate. With this chip's Metal5 value the same global route reads
-0.765 ns, the extracted wire capacitance of the nets over 150 fF is
1.01 times the estimate at the median, and the 99th percentile of all
nets falls from 2.48 to 1.27 times. The placement and tree stages estimate
from the placement, not from these layer values.

One group of paths is hidden from repair by an exception that exists in
these sessions only. Sign-off reads the committed SDC and times it in full.
The host outputs (``htx_data*``, ``htx_valid``, ``hrx_ready``) are timed
against the generated ``htx_clk``, whose latency mixes both corners when
the slow and fast libraries share a session, so repair would chase misses
that a one-corner analysis does not show. Placement also leaves the DQ
inputs out of its setup repair, because their margin is the capture
registers' clock insertion, which the tree only provides. Until run R20 the
DQ inputs were left out of every repair, because the channel entries' board
driver model (``sg13g2_buf_4`` into 10 pF) made them miss by about 15 ns
whatever the core did.

Setup repair can string long runs of single-load ``rebuffer`` cells on a
side path: 55 before the spare port's reader register after placement on
run R10, and 48 before ``u_spare.men_q`` after the tree stage's repair on
run R21, which took that path to -1.55 ns. After every setup repair, a run
of four or more is cut back to its first cell, which then drives the load
at the end of the run.

Placement puts a ``sg13g2_buf_4`` beside each of the 672 ``A_DOUT`` pins
(specification, section 5.2) and a ``sg13g2_buf_2`` beside each ``A_DIN``
pin that lies over 300 um from its port register (330 pins on run R21),
just off the pin edge, where the corridors keep their rows. On run R20,
without them, 18 ``A_DOUT`` pins carried up to 74 fF against the macro's
64 fF, and 7 ``A_DIN`` pins, each driven straight by its bank port register,
saw up to 0.660 ns against 0.595 ns at the slow corner.

4 Routing
=========

Signals route on Metal2 to Metal5 and clock nets on Metal4 and Metal5
(section 2). The global router keeps a reserve on the lower layers for
the detailed router, which is slow on this kit when Metal2 and Metal3 are
crowded. The adjustments are given below.

==========  ======================  =====================================
Layer       Placement's judging     Route stage and the detailed route's
            route                   reroute of overflow boxes
==========  ======================  =====================================
Metal2      0.65                    0.65
Metal3      0.40                    0.40
Metal4      0.15                    0
Metal5      0.15                    0
==========  ======================  =====================================

Metal4 and Metal5 keep no reserve in the route stage, because the clock
nets may use no other layer. With 15% held back on both, run R24's global
route sent clock nets that cross the bank column up to the core's edge
and back, up to 2.9 times their span, and the worst setup path at the end
of that stage (-0.580 ns) was launched 1.2 ns late behind such a net. On
run R24's tree database, a plain global route without the reserve cut the
rise of the registers' clock latency over the tree stage's estimate from
1.106 to 0.416 ns at the 99th percentile, with no overflow (run record
R24, section 2). The first global route runs 30 congestion iterations,
which clear the last track or two in a tile at the corridor mouths, and
each incremental route after a repair runs five.

Antenna diodes (``sg13g2_antennanp``) are inserted on the global routes
with a ratio margin of 30%, with congestion allowed. The diodes and the
detours of the reroute after them load some nets again, so the route stage
repairs slew, capacitance and setup once more. The setup repair, the
rebuffer-chain cuts and the legalization and reroute after that round change
nets again, and no stage before the ECO repairs, so ``repair_design`` runs a
last time on the new estimates, followed by one more incremental route. On
run R22's global route, without that last repair, three SRAM
``A_BIST_ADDR`` pins stood over the fast corner's 0.38 ns limit (up to
0.444 ns). The SRAM input pins are held to 0.595 ns at slow, 0.476 ns at
typical and 0.38 ns at fast, and the fast corner binds on their long wires.
Setup and hold are then repaired once more on the rerouted wires.

The stage ends with a gate repair for the detailed route's setup bar
below. The last incremental route gives back part of what the repair
gained, and on this design it leaves the enable of ``cgate_46`` below the
bar. While the core_clk setup slack at slow, in func and in bist, stays
under 0.07 ns and still grows by more than 1 ps a round, the setup and
hold repair and their incremental route are repeated, three rounds at
most. On run R36 the first round takes the global route from -0.004 to
+0.059 ns, where channel B's poll timer paths from ``cyc_ce[3]`` set the
slack, and the second round does not move them.

The global-route stage's repairs hold every net to a 1.0 ns edge,
against the library's 2.5 ns. On run R17 the reset mux after the core
reset synchronizer (an ``o21ai_1``) drove 140 fF with a 2.1 ns edge and
1.85 ns of delay, inside the library's limit, and 102 registers missed
recovery by up to 0.47 ns at the slow corner. The limit is the flow's own
and is not written into the hand-off SDC. Placement keeps the library's
limit, because with 1.0 ns its repair ran for over 20 minutes without an
end (first start of run R18), whereas on run R17's placed database it took 110 s and
1,113 buffers. After detailed route, antennas are repaired for up to three more
rounds, each followed by another detailed route. These repairs insert
diodes only. Even so the repair rewrites the detailed wires of nets that it
visits (found in the ECO, section 7), so each round compares every signal
net's wire with its state before the repair, clears the wires that
changed, and routes them again from a fresh incremental global route.

Detailed routing (``flow/detail_route.tcl``) starts only from a global
route with no overflow, a core_clk setup slack of +0.05 ns or better at the
slow corner in func and in bist, a worst setup slack of -0.6 ns or better
at the slow corner and a hold slack of -0.15 ns or better at the fast
corner, because each detailed route costs a large part of the run. A run
may start below the core_clk bar only by setting ``DROUTE_SETUP_BAR``,
which its record must then give. ``make route-gate`` runs the gate alone
on the global route, and CI runs it. The slacks are read on the corner-scaled
estimates of section 3, and the ECO stage repairs what remains on
extracted wires. The stage stops with an error otherwise and leaves
``6_groute.odb`` for inspection. Where the global-route stage's last
incremental route left overflow (two boxes one track over on run R18, 11
on run R25), the stage first releases the signal nets that the congestion
report names and routes them again with 30 congestion iterations, which
cleared the boxes of both runs. A fresh global route of the whole chip had
left run R18's boxes and cost 1.1 ns of setup. The rerouted nets come back
longer, and on run R25 one of them, a ``buf_2`` on 0.739 pF after the
reroute, made the gate's worst path (-0.647 ns). The stage therefore
repairs slew and capacitance once more after the reroute, with the route
stage's last margins and the flow's 1.0 ns edge, routes that repair
incrementally and counts overflow again; on run R25 that took the gate to
+0.113 ns with no overflow. Hold is judged at the fast corner
alone, because a session with both corners takes the fast corner's early
bound of the read loop (constraints document, section 3.4), so the slow
corner's DQ hold reads about 1 ns short of its own there. The detailed
router runs at most 40 iterations. A detailed
route that ends with violations is written as ``7_route_failed.odb`` and
the stage stops, so that make never takes it for a finished stage.

5 Finishing
===========

Filler cells are ``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1``. The kit's
decap cells break M1.b next to wires and are not used. The stage then
connects every supply pin, checks that every signal net has wires, checks
antennas and the power grid of VDD and VSS, and writes ``8_finish.odb``.

The stage clears every dont_touch mark before it connects the supplies,
because ``global_connect`` skips such cells and left the supply pins of the
host output delay cells on no net. The port nets join each pad to its bond
pad by abutment and are special, so the wire check covers only ordinary
signal nets.

The two analog supply pads (``pad_ana_s0`` and ``pad_ana_s1``) carry no
port of this design. Each pad's ``pad`` pin abuts its bond pad, so the
stage joins the two on a net of their own (``pad_ana_s0_bond``,
``pad_ana_s1_bond``), which LVS needs. Their Liberty model has one timing
arc, from the ``pad`` pin to itself, which sign-off's modes disable in
``constraints/signoff/analog_pads.sdc``. With the arc disabled the timer
gives these pins no transition, so sign-off's electrical check does not
count their 200 ns against the design's 4.5 ns, a known miss (timing
constraints, section 3.3). Sign-off's simulation model of the
pad is ``assign pad = pad``, which makes each of these nets a loop, so its
power, IR and final gate-level benches do not build (signoff 1.6d, runs
R17 finished and final). That item is listed as the tool's in
``signoff/pending``. ``make standin`` (part of ``make signoff``) writes a
copy of ``final.odb`` without the two nets, which carry no digital signal
(``flow/standin.tcl``), and runs those three checks on it, with the
streaming workload and again with the BIST workload. The project's
current-density check reads that run's current files.

6 GDS
=====

The GDS is built in KLayout from ``final.def``, in the steps listed below.

==  ======================================  ==================================================
#   Step                                    Result
==  ======================================  ==================================================
1   stream-out (``gds.py``, stream)         the DEF with the cells' GDS, the router's vias and
                                            the kit's seal ring (``sealring`` of ``SG13_dev``)
                                            around the die
2   keep-out (``gds.py``, keepout)          no-fill markers (datatype 23) on Activ, GatPoly and
                                            every metal over the analog keep-out, read from
                                            the DEF's TopMetal2 obstructions
3   metal fill (kit ``filler.py``)          Metal1 to TopMetal2 fill inside the seal ring
3a  metal refill (``gds.py``, metal_fill)   the kit's Metal2 to Metal5 fill replaced by a
                                            denser one of 3, 2 and 1 um squares
4   blockage (``gds.py``, blockage)         a light layout of the seal ring, the keep-out and
                                            every placed cell outline grown by 1.5 um, and
                                            the seal ring's Activ, GatPoly, Cont, implant
                                            and well shapes grown by 1.5 um
5   front-end fill (kit ``filler.py``)      Activ and GatPoly fill on that light layout
6   merge (``gds.py``, merge)               the fill of step 5 added to the chip of step 3
==  ======================================  ==================================================

The kit's metal fill keeps 1.5 to 2 um between its squares. On run R14 it
left Metal2 to Metal5 under the 25% that MFil.h asks in 13 of the 800 um
windows over the core (Metal2 at 20.0 to 21.5%). Step 3a removes the kit's
Metal2 to Metal5 squares and fills again with 3 um squares, then 2 um and
1 um squares in what is left, 0.6 um apart (MFil.b), 0.42 um from drawn
metal (MFil.c) and 1 um from TRANS, inside the seal ring and off the
no-fill and slit markers, in 100 um tiles that each read the shapes around
them. The raster of every tile starts at the chip's origin, so that each
square lies on the 5 nm grid; on run R17's finished database, rasters
started at each tile's corner left 8,588 squares on Metal3 to Metal5 off
it. After all three sizes, each size is placed again on the rasters
shifted by half its pitch in x, in y and in both, which fill strips that
the first rasters leave between drawn metal. On run R35's layout this
holds Metal2 and Metal3 at 25.19% and 25.16% in the window from (400, 400)
to (1200, 1200) um, the lowest of the core, where 2 um and 1 um squares
on the chip's raster gave Metal2 24.64%.

On run R14 the blockage layout held only the seal ring's outline layer, so
the Activ fill came within 0.42 um of the seal ring's own Activ along the
north edge (AFil.c1, 247) and the GatPoly fill within 1.1 um of it at the
four corners (GFil.d, 4). The seal ring's front-end shapes are now part of
the blockage. A separation check of the fill against the seal ring's
shapes, run on run R14's layouts with KLayout, found 247 and 4 such pairs
before the change and none after it; the decks' verdict is sign-off's.

The kit's Activ and GatPoly fill needs most of an hour and 14 GB on the
whole chip, because it sizes every shape of every cell. On the light layout
it takes seconds. The 1.5 um margin around each cell outline covers the
largest spacing that the fill rules ask from Activ, GatPoly, Cont and NWell
(1.1 um). The layers are those of the kit's map, so pins are on datatype 2
and their labels on datatype 25.

The kit's extra rules are left out of the full sign-off run, as a release
run leaves them out over 10,000 cells. They ran once on run R20's final GDS
in a run of their own (``runs/R20_extra_drc.rst``), from a copy of the
sign-off configuration with ``extra_rules = true`` and ``--only drc``. The
drc check passed (863 KLayout rules against 591 in the full run, 0 markers
counted) in 6,748 s, of which the extra deck took 6,274 s. Its 292 rules
gave no marker, and the only markers of the run were the 994 Pad.fR
markers inside the kit's pad cells that every run shows and sign-off does
not count.

Step 3a deletes the instances of the kit's Metal2 to Metal5 fill cells but
not the cells, so run R20's GDS holds eight unreferenced cells
(``Met2_S_FILL_CELL`` to ``Met5_M_FILL_CELL``, one square each) as top cells
beside ``sittellon_nb``. Sign-off's decks read the design's top cell and
do not see them, but the views check fails the GDS on them, and a GDS for
hand-off must have one top cell. A copy of run R20's GDS with the eight
cells pruned in KLayout passed the views check. The step must prune them
after it deletes their instances, which ``flow/gds.py`` does not yet do.

7 ECO
=====

7.1 Rounds
----------

The ECO stage repairs the balanced database (``8_balance.odb``) in rounds,
with every step in an OpenROAD session of its own. Round 0 measures the
balanced database. Each later round repairs the database of the round
before it, routes the repair in detail and measures the result. The steps
of round N are listed below.

=======  ===================================  =====================================================
Step     Session                              Writes
=======  ===================================  =====================================================
repair   func SDC, slow and fast corners      ``9_eco_N_repaired.odb``, ``reports/9_eco_roundN_repair.txt``
route    no timing                            ``9_eco_N.odb``, ``9_eco_N.def``,
                                              ``reports/9_eco_roundN_route.txt``
extract  no timing                            ``reports/9_eco_roundN_antennas.tsv``,
                                              ``9_eco_roundN_CORNER.spef``
timing   one for each mode and corner, 12     ``reports/9_eco_roundN_MODE_CORNER.tsv``
judge    ``scripts/eco_rounds.py``            ``reports/9_eco.txt``, ``reports/9_eco_rounds.tsv``,
                                              ``reports/9_eco_roundN_misses.tsv``
=======  ===================================  =====================================================

The judge reads six figures of each round, taken over the four modes at the
three corners: the worst setup slack, the worst hold slack, the core pins
over their slew limit, the core pins over their capacitance limit, the nets
that break an antenna rule and the markers left by the round's detailed
route. The loop stops in one of the three ways given below.

==============  ==================================================  ================
Stop            Condition                                           Final database
==============  ==================================================  ================
clean           both slacks at least 0 and the four counts at 0     this round's
no improvement  a figure worse than in the round before, or none    the round before
                better (a slack change under 1 ps counts as none)
limit           ``ECO_ROUNDS`` repair rounds done (3)               this round's
==============  ==================================================  ================

The final database is copied to ``final.odb`` and ``final.def``.
``reports/9_eco.txt`` holds the table of rounds, the misses that the final
database keeps and, as its last line, the verdict, which the stage also
prints: ``ECO CLEAN`` or ``ECO FAILED`` with those misses. The stage ends
without an error in both cases, so that ``make signoff`` goes on to GDS and
sign-off, which then reports the misses. ``reports/9_eco_rounds.tsv`` gives
the figures of every session. A session that fails, or a round file that is
missing, unfinished or holds a line that the judge does not parse, stops
the stage. ``tests/test_eco_rounds.py`` holds the judge to these rules on
the round files in ``tests/cases/eco_rounds/``.

The stage's inputs are the finished database and committed files only. The
repair, route and extraction sessions run on ``BACKEND_THREADS`` threads,
and the timing sessions run ``ECO_TIMING_JOBS`` at a time (3), each on
``ECO_TIMING_THREADS`` threads (2).

7.2 Measure
-----------

The extraction session first checks every net with ``check_antennas`` as
sign-off checks them, by the technology LEF's rules and with no ratio
margin. The check comes before the extraction, because
``extract_parasitics`` drops the router's patches from the database that it
reads. The session then writes a SPEF for each corner, scaled as sign-off
scales it (capacitance times 1.12 at slow, 1.0 at typical and 0.88 at
fast), and saves no database.

Each timing session loads one corner's libraries, the round's database, that
corner's SPEF and one mode's SDC together with sign-off's
``constraints/signoff/analog_pads.sdc``, and times as sign-off does, with
on-chip variation, recovery and removal checks and gated clock checks. It
writes the worst setup and hold slack, the 20 worst setup and hold
endpoints, every setup endpoint that misses, every hold endpoint under
0.03 ns (the probe margin) and every pin over its slew or capacitance limit.

The standard cells' Liberty in these sessions, in the balance stage and in
the views is the platform's (revision 0.1.3), which the flow's other
sessions and sign-off read. Until release 1.1 the single-corner sessions
read the kit's copy under ``libs.ref``, a later revision (0.1.4) with other
pin capacitances and delays. On run R26's final database the judge then read
``u_cpl.ahead_word[15]`` at -0.014 ns in func at slow and printed ECO
FAILED, while sign-off read +0.095 ns. The same session with the platform's
Liberty reads +0.0949 ns on the ECO's own SPEF and on sign-off's, so the
parasitics, derates, pessimism removal and SRAM models were not the cause.
``scripts/timer_compare.py`` (``make timer-compare``, run by ``make
signoff``) compares the final round's 20 worst setup and hold endpoints of
each mode and corner with sign-off's slacks for the same endpoints and
fails on a difference over 10 ps or an endpoint that one timer lists and the
other cannot time. The
pads' outside pins (``pad_*/pad``) carry the board loads, which exceed
their Liberty limits, and sign-off holds them to their tables' range
instead (timing constraints, section 5.2). They are listed apart as board
pins and not judged. Counted with them, the finished database of run R21
read 53 slew and 48 capacitance misses in the ECO's repair session. On run
R22's finished database the same count read 49 and 47, while the timing
sessions found 45 board pins, no core pin over its slew limit and three
driver pins at 0.30 to 0.32 pF against the library's 0.3 pF.

The typical session of func also lists every register clock pin whose slew
exceeds 135 ps, against sign-off's 150 ps. On runs R15 and R16 one bank
port register (``bist_ren_q`` of bank 3), which the tree stage had hung on
a tree net 900 um away for its arrival, read 155 ps on that wire alone.

7.3 Repair
----------

The repair session reads the database of the round before, the func SDC
with the session exception of section 3, and the SPEF of the slow and fast
corners over a placement estimate, so that the nets that the repair
creates or changes are timed with their wire. It repairs where the judge found a setup, hold, slew or
capacitance miss or where a clock pin was listed. Antenna nets and router
markers alone are left to the route session, and the database is then
saved as it is.

Hold in shift and capture, where the clock muxes put both sides of the
clock crossings on core_clk (the synchronizers' first stages of the two
FIFOs, -0.25 ns on run R15's finished database), is mended by delay cells
at the endpoints that the timing sessions listed under the probe margin.
In func and bist the host outputs get delay cells in the same way, because
their forwarded clock mixes corners in a session that loads two
(``hrx_ready``, -0.05 ns at fast on run R15), and so does every other
endpoint that misses hold there. The steps of the repair are listed below
in their order.

=============================  =============================================  ==========================================
Step                           Work                                           Reason
=============================  =============================================  ==========================================
filler                         removed ahead of the placement estimate, and   the antenna repair rewrites wires that
                               every wire's signature (shape and data         the pin comparison does not see
                               counts) recorded
clock wires                    a ``sg13g2_buf_8`` halfway along the wire to   99 ps at such a pin on run R16
                               each listed clock pin
design repair                  ``repair_design`` with 10% margins, with       the resizer skips constant nets and
                               ``scan_en`` and ``test_mode`` released from    counts diodes as loads: 18 scan_en pins
                               case analysis and the nets over the fanout     kept their slew, and 20 nets got
                               limit by their diodes alone held               ``sg13g2_buf_1`` cells over up to 930 um
                                                                              on run R28
gate enables                   a ``sg13g2_buf_8`` beside the driver of each   tx_fifo gate enables at -0.47 ns over
                               clock-gate enable under 0.1 ns of setup, one   149 fF on run R17
                               for each enable over all rounds
setup                          ``repair_timing`` by resizing only             buffering took setup from -0.33 to
                                                                              -1.99 ns on run R18
slow stages                    on paths under 0.05 ns, a stage with an edge   a ``nor3_2`` onto 82 fF and a ``buf_1``
                               over 0.5 ns and a delay over 0.35 ns becomes   onto 184 fF on run R18, which resizing
                               a ``sg13g2_buf_8`` or gets one beside it;      did not mend
                               nets changed above are skipped
hold                           ``repair_timing`` with a 0.05 ns margin
delay cells                    ``sg13g2_dlygate4sd3_1`` at the pin of each    an SRAM's origin lies up to 750 um from
                               listed endpoint, two where the miss is over    its data pins (1.5 ns edges on run R17)
                               0.28 ns
bank port cells                a resized port cell gets its old master back   one went 83 um from its corridor's end
                                                                              on run R18
legalization                   new and resized cells only, the rest locked    a resized cell held in place left 28
                                                                              markers on run R17
setup guard                    an endpoint that misses setup at slow and      ``u_cpl.ahead_word`` went from +0.31 to
                               lost over 0.01 ns loses the new cells on its   -1.02 ns behind a new buffer on run
                               path, and its resized cells get their old      R28, and the round was dropped
                               master, then legalization runs again
global route                   the nets whose pins changed, incrementally
antenna diodes                 on these global routes, with a 30% margin,     a diode on the routed chip costs another
                               every other cell locked                        detailed route
wire check                     every net changed since the repair began,      see below
                               and every wire whose signature changed, is
                               cleared and routed again globally
=============================  =============================================  ==========================================

Each delay cell needs 1.0 ns of setup slack at the slow corner, and an
endpoint gets only as many as its setup can take, whether its hold misses
or not, because on run R18's finished database a delay cell for a probe
slack of 0.011 ns took a ``return_word`` register's setup to -0.474 ns. An
endpoint whose net the hold repair has
already changed gets none either, since a hold buffer then stands ahead of
it, and a later round sees what is left. The cells that a round adds are
named ``eco_N_hold_*``, ``eco_N_clock_*``, ``eco_N_gate_*`` and
``eco_N_stage_*``.

The wire check has two causes. With most nets detail-routed,
``repair_antennas`` reads the chip as detail-routed (GRT-0121) and turns
the global routes of the rerouted nets into wires off the tracks, which
the router then kept as routing: a trial on run R18's finished database
held 15,505 markers through three iterations. The antenna repair also
rewrites the detailed wires of nets that it visits, diodes only or not.
On run R19, 13 nets whose pins had not changed left the repair with other
wires than the finished database's, and one of them (``net669``) came out
of the route open.

7.4 Route
---------

The route session routes the repaired database in detail, at most ten
iterations at a time. On run R17 the router's stubborn-tile search held 28
markers for eleven more iterations of seven minutes each. Where the router
stops on a pin without an access point (DRT-1231, met on a clock leaf
buffer that the ECO had not touched in run R15), the session reads the pin
from the router's log, clears the wires of every net on that pin's cell and
routes again.

Antennas are checked after every detailed route, the last one included,
and repaired with diodes for at most two passes, each followed by another
detailed route. Each pass clears and routes again every wire that its
repair changed. Run R21's route checked only ahead of its second pass, and
the route of that pass left ``net9297`` at a ratio of 255.8 against 200.
The session then fills, connects the supplies and writes
``9_eco_N.odb`` and ``9_eco_N.def``. The markers and antenna nets that
remain are counted in ``reports/9_eco_roundN_route.txt``, and the round's
measure checks the saved database again.

7.5 Port trim
-------------

The clock balance corrects the core_clk port registers only, and sign-off
also holds the port registers of hrx_clk to 0.5 ns about their mean. After
the judge has chosen the final database, ``flow/port_trim.tcl`` puts the
clock buffers that its list gives ahead of single register clock pins,
legalizes them, routes the changed nets as the ECO's route session does
and writes ``final.odb`` and ``final.def`` again. The stage fails on a
pin that is not found and on any router marker or antenna net left. Its
list holds two ``sg13g2_buf_2`` ahead of ``htx_valid``'s register, which
sign-off read 0.537 ns ahead of the hrx_clk port registers' mean at slow
on run R35 before the trim. The trim is part of the ECO stage, so the list
is read on every run, and a later tree can leave it without purpose.

8 Views
=======

The views are written from ``final.odb``, each corner and each mode in an
OpenROAD session of its own, so that no view mixes two corners or two
modes. The LEF, which make takes as the stage's result, is written last,
and a failed session stops the stage. The views are listed below.

==============================================  ======================================
File in ``build/sittellon_nb/views/``           Content
==============================================  ======================================
``sittellon_nb.lef``                            abstract of the chip
``sittellon_nb.v``                              final netlist without filler cells and
                                                the pad ring's fillers, corners and
                                                bond pads
``sittellon_nb_power.v``                        final netlist with supply pins,
                                                without filler cells
``sittellon_nb_CORNER.lib``                     timing model of the chip in the func
                                                mode, one per corner
``sittellon_nb_CORNER.spef``                    extracted parasitics, one per corner
``sittellon_nb_MODE_CORNER.sdc``                the SDC of each mode as read at each
                                                corner, with sign-off's cut of the
                                                analog pads' arc and propagated
                                                clocks, its lib cells named by
                                                pattern
``clock_CORNER.tsv``                            clock arrivals for the clock report
==============================================  ======================================

The kit's extraction rules hold one model. Each corner session scales the
extracted capacitance as sign-off does (1.12 at slow, 0.88 at fast, as in
the ECO) before it writes the SPEF, and its Liberty model and clock
arrivals rest on the scaled parasitics. Up to run R20 the three SPEF files
carried the same parasitics (952.9 pF in all), so the slow and fast models
were made on typical wires. The pad ring's fillers, corners and bond pads
have no timing model, and OpenSTA linked them as black boxes in run R20's
netlist, so the netlist without supplies now leaves them out.

The functional constraints take the read loop's split from the corner that
a session has read, so each mode's SDC is written once for each corner, in
a session that has read that corner alone, and serves at that corner
only. ``write_sdc`` names the session's library in the derate of the
analog pads (``sg13g2_io_slow_1p08V_3p0V_125C/...`` at slow), which
OpenSTA cannot find against another library set, so the session writes
``*/`` in its place.

``make views-check`` (``scripts/check_views.py``) judges the views and the
GDS, as listed below. It fails on any file, section or line that it cannot
read.

==========  ================================================================
View        Held to
==========  ================================================================
Netlists    the same signal ports, the four supplies added in the supply
            netlist, no filler or pad ring cell in the timing netlist, and
            both linked in OpenSTA against the kit's typical libraries (the
            supply netlist may miss only supply pins and pad ring cells)
LEF         a 2,585 um square macro, one pin for each netlist port with one
            70 um bond pad shape on TopMetal2 (five for VDD and VSS, three
            for IOVDD and IOVSS), and obstructions on Metal1 to TopMetal2
Liberty     each corner's library name, voltage and temperature, a pin for
            every port and at least one timing arc
SPEF        each corner's design name, the same nets, and a total
            capacitance of 1.12 and 0.88 times typical at slow and fast,
            within 0.5%
SDC         one file for each mode and corner, with the clocks and
            periods of its mode, propagated, every file read on the timing
            netlist at the typical corner without a warning, and in func
            and bist the RE# output and DQ input delays of its corner's
            read loop split (22.5 - o_max and -o_min at RE#, o_max + 0.5 +
            16 - 7.5 and o_min + 5 - 7.5 at DQ)
GDS         one top cell, the seal ring, and fill on Activ, GatPoly and
            every metal
==========  ================================================================

The check failed on run R20's views as written by that run (the SPEF
scale, the netlist's black boxes and the slow library in each SDC). A views
session on run R20's final database with the views script of commit e2651e8
took 180 s on two threads, and the check passed on its views (1,067.2, 952.9 and 838.5 pF,
44,037 instances in the timing netlist). The clock report on those
arrivals fails as before, at 1.194 ns of core_clk port register spread at
slow (1.064 ns on typical wires) and a spare RAM offset of 0.666 ns
(0.685 ns).

9 Results
=========

9.1 Tree stage
--------------

The tree stage was run on the trial placement at QUEUE_DEPTH 4 (42,436 cells,
before run R5). The functional session of the script as it stands took
7 minutes on 6 threads, and the shift and capture sessions 35 s each. Its
figures, on placement parasitics and with the session exceptions of
section 3, are given below.

=======  =======  =============  ============  ============
Mode     Corner   Setup WNS ns   Setup TNS ns  Hold WNS ns
=======  =======  =============  ============  ============
func     slow     -0.689         -99.2         0.195
func     fast     2.025          0             0.053
shift    slow     -4.387         -64.2         0.195
shift    fast     6.588          0             0.080
capture  slow     -4.387         -64.2         0.195
capture  fast     6.588          0             0.080
=======  =======  =============  ============  ============

The setup misses of shift and capture are the DQ read paths behind the board
driver model alone. In func, about 750 endpoints still miss after repair.
Their paths are 20 to 30 cells deep (for example
``u_chan_b.u_sched.poll_timer`` to ``cyc_byte``, and ``u_decode.current``
to ``queue_cmd``). The repair at global route takes them down to 52
endpoints (section 9.2).

The clock figures of the same run, at the slow corner, are given below.

===============================  ====================  ===========
Figure                           Value                 Limit
===============================  ====================  ===========
core_clk port registers          1,557, mean 3.02 ns
core_clk port register skew      0.160 ns              0.150 ns
hrx_clk port register skew       0.093 ns              0.200 ns
``re_n`` insertion, A and B      1.91 ns, 1.25 ns      1.6 ns
Macro clock offset               0.99 to 1.18 ns       0.8 to 1.5 ns
===============================  ====================  ===========

Before the balance, the port register skew was 0.367 ns and the setup TNS
-327 ns. The balance moved 128 leaf drivers and clock gates in its first
round and 17 in its fifth. The tap of the channel A ``re_n`` register
comes from the earliest tree net within reach and arrives 0.31 ns after its
target. The global route below was made on a tree whose ``re_n`` taps aimed
at 1.2 ns (1.94 ns and 1.14 ns), for an earlier budget of 6.5 ns. On that
tree RE# of channel A met its 8.3 ns by 0.03 ns and channel B by 0.91 ns,
and ``spi_miso`` missed by 0.15 ns.

9.2 Global route
----------------

With five congestion iterations, the global route of the tree stage's
database ends with the overflow given below. Most of it is vertical, on
Metal4 over the upper three pairs of banks and the top macro, where nets
cross the column that no vertical layer crosses.

=======  ========
Layer    Overflow
=======  ========
Metal2   509
Metal3   695
Metal4   3,191
Metal5   584
Total    4,979
=======  ========

The same route of the placed database alone gives 3,679. The trees add
about 850 and the taps about 950. The nets with the most overflow come from
repair buffers of the placement stage that sit in the corridor of one pair
and drive pins of another pair (in one run ``wire11058``, in the corridor at
y = 1,905 um, drove a pin of ``g_bank[7]`` at y = 1,648 um), and from
``A_DOUT`` nets that run from the macro straight to their register in a side
band.

The timing of the stage at its steps is given below. The whole stage took
15 minutes on 6 threads.

==========================  ============  ============  ==========  ============
Global route                Setup WNS ns  Setup TNS ns  Endpoints   Hold WNS ns
==========================  ============  ============  ==========  ============
before repair               -1.889        -515.3        about 1700  -0.273
after repair                -0.360        -1.8          52          0.008
after antennas and reroute  -1.226        -60.0
after a last repair         -0.649        -3.0                      0.014
==========================  ============  ============  ==========  ============

Antenna repair found 268 violations and inserted 616 diodes and 140
jumpers, after which none remained. The diodes and the detours of the
reroute after them cost up to 0.9 ns on a few nets (an ``and2_1`` in
``u_cpl`` came to drive 0.44 pF), so the stage repairs once more after the
antennas. Each reroute of the congested nets takes some of that back. The
last report of the router holds 4,904 overflow boxes. Detailed routing was
not started from this route, because overflow remains and the setup slack
is below the bar of section 4.

10 Supply grid at 1.25 times peak power
=======================================

The supply grid of the floorplan document, section 6, is judged on the
stand-in copy of the final database (section 5), at the typical corner.
``make grid-report`` (``tests/power/power.mk``) makes the tables and the
drop maps of this section from the stand-in runs' sign-off folders with
``scripts/grid_report.py`` and ``scripts/drop_map.py``, and ``make
power-table`` (``scripts/power_table.py``) splits the core power by part.
``make signoff`` runs both on every full run. The figures of the
subsections are those of run R29, the closing run of release 1.3, and are
recorded in ``runs/R29_grid.rst`` and ``runs/R29_power_table.txt``. The
ECO of run R29 ended ``ECO CLEAN`` and kept its first round
(``9_eco_1``), so its final database and the stand-in copy carry the
ECO's repair (``runs/R29.rst``). Release 1.4's closing run R32 and run
R31 are given in the table below and in ``runs/R31_grid.rst`` and
``runs/R32_grid.rst``. Both kept their ECO round, so their stand-in
copies carry the round's repair, as run R29's does. The subsections were
not renewed from either.

The main figures of runs R29, R31 and R32 are compared below.

=====================================  ==================  ==================  ==================
Figure (stand-in, typical corner)      Run R29             Run R31             Run R32
=====================================  ==================  ==================  ==================
Core power: streaming, BIST, bank 4    35.72, 38.70,       32.67, 36.42,       32.46, 36.21,
                                       46.22 mW            44.07 mW            43.86 mW
Core power at 1.25 times, bank 4       57.77 mW            55.09 mW            54.83 mW
Clock tree power, streaming            19.88 mW (17.83     18.85 mW (16.30     18.64 mW (16.09
                                       ahead of gates)     ahead of gates)     ahead of gates)
Worst static drop at window power      0.746% VSS,         0.744% VSS,         0.720% VSS,
                                       bank 4's BIST pass  bank 4's BIST pass  bank 4's BIST pass
Worst static drop at 1.25 times        0.932%              0.930%              0.900%
Worst judged current density, 1.25 x   52.4% (Metal1       42.7% (Metal1       42.7% (Metal1
                                       rails, VSS)         rails, VDD)         rails, VDD)
=====================================  ==================  ==================  ==================

Run R27, release 1.2, drew 44.06, 48.44 and 56.14 mW in the three windows,
with 22.28 mW in the tree, and its worst drop was 0.966% (1.208% at 1.25
times) with 48.2% of the current limit (``runs/R27.rst``).

The clock gates inferred at synthesis and the change enables
(specification, section 8.1) cut the core power of run R29 against run
R27 by 8.34 mW in the streaming window and by 9.92 mW in the BIST pass of
bank 4 (section 10.2). That pass is still the peak of the core. The
static drop fell by 23% to 41% in every window and on both rails, against
18% to 20% for the core power. Against run R28 the core drew 0.42 mW
more in every window, mostly in the clock balance's extra taps and
delays. The worst drop at 1.25 times still fell from 0.952% to 0.932%,
and the worst nodes moved (section 10.3). The worst judged current density fell from 54.8% to
52.4% of the LEF limit, on the same VSS follow-pin in the corridor
between banks 4 and 5 (section 10.4).

Release 1.6 stops three more groups of registers that ran on a free
clock, as listed below with the free registers of each unit in synthesis
before and after.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Registers
     - Clocking
     - Free registers
   * - ``u_tags``: busy and slot-valid flags of every row
     - RTL gate ``u_gate_flags``, open on alloc, free, bind_a or bind_b
     - 68 to 5
   * - ``u_slots``: ``own_chan_a``, ``own_chan_b``, ``own_host_read``,
       ``own_host_write``
     - change enable, inferred gate
     - 51 to 11
   * - ``u_sched`` of each channel: ``select_gap``, ``poll_load``,
       ``poll_load_zero``
     - change enable, inferred gate
     - 68 to 44 each

10.1 Workload windows
---------------------

The grid is judged on three windows of the bench's runs, listed below. The
first is the streaming peak, and the other two are windows of the BIST
run.

==========  =============  ======================  ============================================
Window      Bench run      Window, us              Activity
==========  =============  ======================  ============================================
streaming   test=workload  235.0 to 362.1 (127.1)  six back-to-back program frames while both
                                                   channels stream reads (``peak_start_ns`` to
                                                   ``peak_end_ns``)
bist        test=bist      18.2 to 303.5 (285.3)   the whole BIST run (``bist_start_ns`` to
                                                   ``bist_end_ns``)
bist_bank4  test=bist      170.0 to 186.5 (16.5)   March C- on bank 4 alone
==========  =============  ======================  ============================================

Averaged over the whole BIST run, the accesses of the macro under test
are spread over all eleven macros and largely lost (section 10.2), so the
BIST is also judged over one macro's pass. A pass takes 2,570 cycles
(19.3 us), the passes run in macro order, and the last ends just before
``bist_end_ns``, which puts bank 4's pass at about 168.5 to 187.8 us. The
power check confirms the window on run R29: bank 4 draws 6.96 mW in it and
every other bank 0.754 mW. Bank 4 is one of the two banks nearest the
middle of the core (y = 1,109 to 1,228 um, the middle at 1,293 um). The
passes of the other ten macros were not run as windows of their own.
``make standin-bist-bank4`` runs this window on the stand-in copy.

10.2 Power by group
-------------------

The power check's own groups are given below in mW, for each window of
run R29, with the streaming and bank 4 windows of runs R27 and R28 beside
them. The registers and the clock tree are split at the clock gates by
``scripts/grid_report.py``, and its instance sums agree with the power
check's groups to within 0.05 mW.

==========================  =========  =========  =========  =========  =========  =========  =========
Group                       Streaming  Streaming  Streaming  BIST       Bank 4     Bank 4     Bank 4
Run                         R27        R28        R29        R29        R27        R28        R29
==========================  =========  =========  =========  =========  =========  =========  =========
Core logic                  21.63      15.67      15.68      12.67      20.00      13.11      13.08
   gated registers          1.58       3.76       3.76       2.34       1.35       2.53       2.53
   free registers           16.00      8.31       8.31       8.45       16.66      8.63       8.64
   other logic              4.05       3.61       3.61       1.87       1.98       1.94       1.92
Clock tree                  22.28      19.47      19.88      19.19      22.21      18.75      19.20
   ahead of the gates       21.65      17.38      17.83      17.80      21.61      17.35      17.80
   clock gates              0.52       0.89       0.89       0.83       0.51       0.83       0.83
   behind the gates         0.10       1.20       1.17       0.57       0.09       0.57       0.57
Macros                      0.16       0.16       0.16       6.84       13.93      13.93      13.93
Core                        44.06      35.30      35.72      38.70      56.14      45.80      46.22
Pads                        130.99     130.99     130.99     33.22      28.91      28.91      28.91
Total                       175.05     166.30     166.71     71.93      85.05      74.71      75.13
Core at 1.25 x              55.08      44.13      44.65      48.38      70.18      57.25      57.77
==========================  =========  =========  =========  =========  =========  =========  =========

In the streaming window the core drew 8.34 mW less than on run R27. The
free registers drew 7.69 mW less, because many of them now sit behind the
gates inferred at synthesis, which stop their clock in the cycles in which
they hold their value. The change enables give such an enable to idle
registers that had none in the RTL. The power table counts 5,012 of the
6,607 registers behind a gate, against 3,622 of 6,610 on run R27, and the
gated registers drew 2.18 mW more. The gates and registers are those of
run R28, and the registers draw as they did on that run.

In the clock tree, against run R27, the trunk drew 1.78 mW less and the
leaves 2.84 mW less, and the tree as a whole fell by 2.40 mW. The grid
report's split puts 1.17 mW of the tree behind the gates, against
0.10 mW on run R27. Against run R28 the balance's extra taps and delays
cost 0.59 mW and the rest of the tree saved 0.18 mW, so the tree drew
0.41 mW more. The streaming core power is 2.72 mW above the 33.0 mW target
of the specification, section 7.5, and ``make power-table`` fails on it.

The gates are open less often in the BIST windows, where the tree behind
them draws 0.57 mW. The BIST pass of bank 4 fell from 56.14 to 46.22 mW
and remains the peak of the core, 10.50 mW above streaming, because its
macros draw 13.93 mW. The pads draw 130.99 mW while streaming, so
streaming is still the peak of the chip. The macros and pads draw the same
as on runs R27 and R28, to within 0.01 mW.

The macro power of the whole BIST window is almost all in the BIST data
pins. ``u_mbist`` drives its two pattern nets to the A_BIST_DIN pins of all
eleven macros, and the SRAM Liberty charges 0.232 pJ per rising and
0.098 pJ per falling edge on each of those pins whether the macro is
enabled or not. In the bank 4 window the 64 data pins of an idle bank see
4.57e9 edges per second, which gives the 0.754 mW of each idle bank. The
clock pins of an idle macro cost nothing, because the Liberty gives 0 for
A_CLK and A_BIST_CLK with the enables and strobes low.

The power check takes a macro's access energy from the average state of
each enable and strobe pin as if the pins were independent. Over the whole
BIST window a macro's A_BIST_MEN is high 6.7% of the time and each strobe
3.4%, so the product keeps almost none of the March accesses. In the bank 4
window A_BIST_MEN is high throughout, and bank 4 draws 6.20 mW more than an
idle bank. March C- makes five reads and five writes per address, which at
the Liberty's 49.6 and 63.4 pJ gives 7.5 mW, so this window still misses
about 1.3 mW. The streaming window loses the same way: its macros draw
0.16 mW, where the SRAM traffic of the specification, section 7.2, gives
2.2 mW.

Each of the two analog pads draws 8.24 mW in every window, although their
``pad`` pins have no net in the stand-in copy, and ``pad_htx_clk`` draws
12.37 mW, because the forwarded clock runs in every window. The IR check
leaves the pads' own current out.

10.3 Static drop
----------------

The worst static drop of each rail on run R29 is given below, at the
window's power and scaled to 1.25 times it, because a static drop is
linear in current, with run R28's figure at 1.25 times beside it. The
limit is 1.6% at the window's power, which is 2% at 1.25 times. The worst
node is the grid report's.

==========  =====  =======  ===========  ===========  ===========  ====================
Window      Net    Drop mV  % at window  % at 1.25 x  R28, % at    Worst node, um
                                                      1.25 x
==========  =====  =======  ===========  ===========  ===========  ====================
streaming   VDD    6.22     0.518        0.648        0.659        (1716.00, 1810.62)
streaming   VSS    7.54     0.629        0.786        0.822        (585.36, 801.36)
bist        VDD    5.59     0.466        0.582        0.601        (1716.00, 1810.62)
bist        VSS    7.87     0.656        0.820        0.858        (800.40, 899.64)
bist_bank4  VDD    6.70     0.558        0.698        0.673        (1292.40, 1296.54)
bist_bank4  VSS    8.95     0.746        0.932        0.952        (786.66, 1209.90)
==========  =====  =======  ===========  ===========  ===========  ====================

Every window passes on both rails, and the bank 4 window is the worst, at
0.932% on VSS against 2% at 1.25 times. Only the VDD drop of the bank 4
window rose against run R28, from 0.673% to 0.698%. The bank column spans
x = 900.5 to 1,685.0 um, with a halo of 30 um on each side, and bank 4
spans y = 1,109.2 to 1,228.0 um. In the bank 4 window the worst VSS node
is the port register ``rdata_low_q[23]`` of bank 4, 84 um west of the
column's west halo and level with the bank, and the worst VDD node lies
at the core's middle in the corridor between banks 4 and 5, 4 um from the
VDD via stack of section 10.4. The worst VSS nodes of the other two
windows lie farther west of the column, at 285 um while streaming and
70 um over the whole BIST run, and sign-off's own IR check places them at
core_clk tree buffers (``clkbuf_6_3_0_core_clk_core_regs`` and
``clkbuf_4_1_0_core_clk_core_regs``). Their worst VDD node lies just
outside the east halo, 518 um north of the core's middle. On run R28 the
worst VSS node lay at (869.28, 1111.32) in every window, and the worst VDD
node at (1715.52, 1311.66), or (867.32, 1213.83) in bank 4's pass.

The drop maps of run R29 are shown below. Each bin of 20 um shows the
worst node in it, in eight bands up to the limit of 19.2 mV, and each map
carries its legend and marks its worst node.

.. figure:: ../runs/R29_drop_streaming_VDD.png

   VDD, streaming, run R29

.. figure:: ../runs/R29_drop_streaming_VSS.png

   VSS, streaming, run R29

.. figure:: ../runs/R29_drop_bist_VDD.png

   VDD, whole BIST run, run R29

.. figure:: ../runs/R29_drop_bist_VSS.png

   VSS, whole BIST run, run R29

.. figure:: ../runs/R29_drop_bist_bank4_VDD.png

   VDD, BIST of bank 4, run R29

.. figure:: ../runs/R29_drop_bist_bank4_VSS.png

   VSS, BIST of bank 4, run R29

10.4 Current density
--------------------

``scripts/current_density.py`` judges each window's current files at
1.25 times their currents against 70% of the technology LEF's
DCCURRENTDENSITY (``make current-density`` for streaming, ``make
current-density-bist`` for the two BIST windows), and all three pass on
run R29. The worst segment of each class is given below, with its use in
percent of the LEF limit. Straps and vias are split by layer as the grid
report splits them, and the check's pad cells class is given as pad
buses. The place and the current (at 1.25 times) are those of the bank 4
window. The LEF limit is in mA per um of width for wires and is read per
cut for vias, as the check reads it.

===================  =========  ==============================  ======  =======  =====  =====  ======
Class                LEF limit  Worst segment (bank 4)          mA      Width,   strm   bist   bank 4
                                                                        cuts     %      %      %
===================  =========  ==============================  ======  =======  =====  =====  ======
Pad connections      15         TopMetal1 underpass of          19.650  30 um    3.3    3.6    4.4
                                pad_vss_n0
Pad buses            15         TopMetal1 bus of pad_vss_n0     10.805  18 um    3.0    3.3    4.0
Core ring            16         VSS ring, north side            12.464  20 um    3.0    3.3    3.9
TopMetal1 straps     15         VSS strap at x = 938.3 um,      3.810   6 um     3.1    3.6    4.2
                                below bank 0
TopMetal1 via metal  15         TopMetal1 of a VSS ring via on  0.023   1.9 um   0.1    0.1    0.1
                                the east side, y = 1,307.9 um
Metal5 straps        2          VSS strap over bank 0 at        0.567   1.6 um   11.5   12.3   17.7
                                x = 1,040.4 um
Metal5 via metal     2          Metal5 of the VDD stack at      0.047   0.62 um  3.8    3.8    3.8
                                (1288.3, 1296.5) um
Follow-pins          1          VSS rail at y = 1,300.3 um,     0.231   0.44 um  51.8   52.1   52.4
                                x = 1,331.1 um
TopVia2              10         ring end of the north VSS       1.713   1 cut    13.0   14.2   17.1
                                underpass
Pad landings         10         TopVia2 on pad_vss_n0's bus     1.363   1 cut    10.3   11.3   13.6
TopVia1              1.4        over bank 0, x = 1,038.3 um     1.363   6 cuts   7.5    11.3   16.2
Via4                 0.4        VDD stack at (1288.3,           0.204   4 cuts   12.7   12.7   12.8
                                1296.5) um
Via3                 0.4        same stack                      0.204   4 cuts   12.7   12.7   12.8
Via2                 0.4        same stack                      0.204   4 cuts   12.7   12.7   12.8
Via1                 0.4        same stack                      0.204   4 cuts   12.7   12.7   12.8
SRAM pins            2          Metal4 VSS! pin of bank 0       0.334   2.81 um  2.8    4.1    5.9
Cell pins            1          Metal1 pin of a clock gate      0.111   0.18 um  57.0   55.3   59.9
                                of ``u_cpl.g_entry[35]``
===================  =========  ==============================  ======  =======  =====  =====  ======

Every judged class stays below 70% of the LEF limit in every window. The
follow-pins are the highest, at 51.8% to 52.4%, on the VSS rail at
y = 1,300.3 um in the corridor between banks 4 and 5, 38 um east of the
core's middle, and the worst Via1 to Via4 stack stands beside it on VDD.
On run R28 the same rail carried 54.8% at x = 1,334.4 um, and on run R27
the worst rail carried 48.2% at (788.44, 1682.10) on VDD. Why the worst
rail's current rose on run R28 while the core power fell was not traced.
Against run R28 the Via1 to Via4 stack rose from 11.3% to 12.8% in the
bank 4 window and the Metal5 of that stack from 3.4% to 3.8%, and the
other classes moved by 0.1 points at most. Against
run R27 the Metal5 straps fell from 19.5% to 17.7% and TopVia2 from 20.4%
to 17.1%. In the streaming window the worst Metal5 segment is the VSS rail
bridge below bank 0's west end, at (839.56, 446.04) um. The SRAM pins and
cell pins are not judged. Cell pins read up to 59.9% (53.7% on run R28,
81.5% on run R27) for the reason given in the floorplan document,
section 6.4.

The specification, section 7.4, reads the cut figures per um2 of cut
instead. Under that reading the Via1 to Via4 stacks of run R29 (0.036 um2
a cut) use 0.051 mA per cut against 0.0144 mA, 354% of the limit, and the
TopVia1 arrays (0.176 um2 a cut) 92%. TopVia2 (0.81 um2) stays at 21%. The
two readings differ by a factor of 28 on Via1 to Via4, and the check and
the specification disagree on which one applies.

10.5 Basis and omissions
------------------------

The figures rest on the following:

- the stand-in copy of run R29's final database without the two analog
  pad nets, because sign-off's power and IR benches do not build on the
  final database itself (section 5);
- a final database that carries the ECO's one kept round (``9_eco_1``),
  which cleared the four hold endpoints and the antenna violations of the
  balanced database with 10 cells (``runs/R29.rst``);
- the typical corner alone, with the kit's typical SRAM and pad Liberty
  models, so the macro and pad figures are estimates;
- activity from runs without cell delays, so glitch power is left out;
- the power check's state-probability model of the SRAM access energy,
  which loses about 2 mW in the streaming window and 1.3 mW in the
  bank 4 window (section 10.2).

Scaled by its core power, the bank 4 window with the missing 1.3 mW would
drop about 0.77% on VSS at its power, 0.96% at 1.25 times. This is an
estimate and was not run.

The following were not run: a dynamic or vector-based drop analysis, the
BIST passes of the other ten macros as windows of their own, the slow and
fast corners, and the I/O supplies (IOVDD and IOVSS), which the IR check
does not analyse. The reading of the cut limits stands open. The
follow-pins, which exceeded 70% of the limit before the Metal5 rail
bridges (floorplan document, section 6.1), stay below it on runs R27, R28
and R29.

.. ---------------------------------------------------------------------
.. design_review.rst : findings against the plan and their cover
.. ---------------------------------------------------------------------

=============
Design review
=============

The plan was worked through with concrete cases for area and pin counts,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Findings R1 to R22 came from the first reading and
are fixed in the specification. Findings R23 to R28 came from a second reading
of the fixed plan and are fixed there as well. Each finding is listed below
with its failing case, its severity, the fix, and the testbench run,
assertion, sign-off check or flow run that covers it. The testbench runs are
workload, resets, errors, order, bist and scan. Nothing in the cover column
has run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Program tag 5 takes slot 3, and slot 3 is freed once the data is in the
       die while tag 5 stays busy through tPROG. Read tag 9 on the other
       channel takes slot 3. When that page leaves, rows 5 and 9 both match
       and the one-hot OR gives tag 13.
     - serious
     - Each tag row has a slot-valid bit, set when a read takes a slot and
       cleared when the slot is freed. Only valid rows are compared.
     - Assertion of at most one matching row in every run. Directed case in
       the order run. The same case in the protocol model. Planned.
   * - R2
     - Four programs to a die that never becomes ready take four slots, time
       out and complete with errors. No release condition fires, the host
       retries, and the slots run out until a core reset.
     - serious
     - A program slot is freed on every exit: data written into the die,
       error completion, time-out, rejection at decode and core reset. A
       rejected program frame takes no slot.
     - errors run with a die that never becomes ready and with eight rejected
       programs, then normal traffic. Protocol model with a stuck die.
       Planned.
   * - R3
     - Six program frames and four read pages hold all ten slots. A seventh
       program frame has no slot although a started frame must be taken in
       full, or an engine finishing a fill finds none. hrx_ready held low for
       the longest frame also blocks short read commands.
     - serious
     - Two read slots are kept per engine. Six program slots are metered by
       credits returned to the host. hrx_ready covers only the link. A
       program without a credit is dropped with an error completion.
     - workload run at full duplex with a slot-occupancy assertion. errors
       run flooding program frames while reads continue. Credit rules in the
       protocol model. Planned.
   * - R4
     - A core reset clears only the core halves of the FIFOs, so the core
       sees stale entries as new and the host half sends stale bytes. After a
       host link reset the core continues a half-received frame, or a page
       tail leaves without a header.
     - serious
     - Either reset clears both halves of both FIFOs and the core's frame
       state. FIFO entries carry a frame-start mark. hrx_ready stays low until
       both halves are released. host_rx drops bytes until hrx_valid has been
       low for a cycle. A page cut by a host link reset is sent again in full.
     - resets run: each domain alone, mid-frame in both directions, and an
       access in the first cycle after each reset ends. Planned.
   * - R5
     - If spi_cs_n resets the request toggle, the core sees a second edge and
       repeats the access. If nothing resets it, it is unknown after rst_n. A
       soft core reset written over SPI clears the core-side edge detector and
       replays itself.
     - serious
     - rst_n alone resets the toggle, the held data, the core side of the
       handshake and ``u_cfg``. spi_cs_n clears only the bit counter and
       shifter. Soft resets hold while their bit is set. A core-in-reset bit
       is readable, and other accesses are dropped while it is set.
     - resets run: back-to-back SPI accesses, a soft reset written and
       released over SPI, an access in the first cycle after it. Four-state
       reset run. Planned.
   * - R6
     - The old BIST start condition (no busy tag) holds for about 120 ns
       after a program frame starts. BIST runs while the frame's data is
       written, the macro ignores functional writes with A_BIST_EN high, and a
       die is programmed with March data.
     - serious
     - BIST entry lowers hrx_ready and waits for a frame boundary, empty
       FIFOs, no busy tag and no held slot. A_MEN is low for a cycle on each
       side of every A_BIST_EN change.
     - bist run requesting BIST during a program frame, checking the page and
       the BIST result. Planned.
   * - R7
     - A soft reset at the end of the first core cycle of a write bus cycle
       raises WE# after 7.5 ns and changes DQ, CLE and ALE on the same edge.
     - serious
     - On a soft reset each engine finishes its bus cycle and raises CE# at a
       boundary first. Only rst_n may cut a bus cycle.
     - resets run with a core reset in mid-traffic and the die models' timing
       checks on. Planned.
   * - R8
     - The channel pad registers are scan flops, so CE# and RE# toggle during
       shift. A selected die drives chb_dq, which carries scan-out, and the
       dies on channel A see random CLE, ALE and WE# with write protect not
       asserted.
     - serious
     - test_mode forces every CE#, WE# and RE# high and nand_wp_n low at the
       pads, independent of any scan flop.
     - scan run checks these pins during shift. Four-state reset run.
       Planned.
   * - R9
     - In the bist mode the host domain runs on hrx_clk, which the bist SDC
       did not define, so its registers are unclocked.
     - serious
     - The bist mode defines all functional clocks and selects the macros'
       BIST ports by case analysis.
     - signoff slack and constrained in the bist mode. Planned.
   * - R10
     - WE# and RE# need a fall and a rise in every 22.5 ns bus cycle. With
       one edge per boundary a page takes 12,672 cycles and two channels give
       44.4 MB/s. With a mid-cycle edge the boundary assertion fires.
     - serious
     - Fixed strobe phases: fall at the start, rise two core cycles later,
       falling-edge launch if the high time misses the dies' minimum. DQ, CLE,
       ALE and CE# change only at a bus-cycle boundary. Channel outputs
       are three-cycle paths. Pads and registers are matched.
     - Assertions of the strobe phases and the boundary rule in every run.
       signoff slack of the channel ports. workload run, ``read_mbps``.
       Planned.
   * - R11
     - The bidirectional DQ pads are characterized only up to 10 pF, so a
       15 pF board load fails the electrical check on all sixteen DQ pins.
       nand_wp_n on a 4 mA pad drives all eight dies.
     - serious
     - Channel board load of 10 pF as a package requirement. nand_wp_n on
       ``sg13g2_IOPadOut30mA`` at 20 pF. Board-loaded pad pins listed under
       ``[[timing.macro_pin]]``.
     - signoff electrical. Planned.
   * - R12
     - March C- on all eleven macros at once takes 595 pJ per cycle, about
       79 mW at 133.3 MHz and three times the streaming peak, so IR drop would
       reach 4.5 to 6% and the straps would pass their current limit.
     - serious
     - BIST runs on one macro at a time, about 28,600 cycles a pass.
     - bist run on the final netlist (signoff gatesim). Project power and IR
       run on the BIST workload. Planned.
   * - R13
     - Metal1 and Metal5 both run horizontally, so a Metal5 strap lands vias
       only on the rail under it and five of every six rails float.
     - serious
     - Vertical TopMetal1 straps join the follow-pins through via stacks.
       Metal5 straps only over the SRAMs, crossing their Metal4 supply pins.
     - Unconnected-supply check of the CI flow run. signoff grid and ir.
       Planned.
   * - R14
     - Six 64-bit buses and two bank ports in a 60 um corridor need about 230
       wires through a cut against 192 usable tracks, at about 70% cell
       density. Metal5 over the macros cannot reach the pins because Metal4
       is blocked there.
     - serious
     - Corridors hold only pin escapes, A_DOUT buffers and hold cells. Port
       registers sit at the corridor ends, each end serving the nearer half of
       the bits. Selects are made in the side bands. Corridor height comes
       from a track count.
     - Global route at the trial placement with no overflow, congestion map
       in the run record. Planned.
   * - R15
     - A_DIN needs 0.99 ns of hold at the slow corner against a scan flop's
       clock to output of 0.33 ns, so 793 pins would need 800 to 1,600 delay
       cells in the corridors.
     - serious
     - Macro clock pins are tapped about 0.8 ns ahead of their port
       registers, set and checked by the clock tree script. This also
       lengthens the read budget.
     - signoff slack (hold) at both corners. Clock tree script's report of
       the macro clock offset. Planned.
   * - R16
     - With outputs changing only at free-running boundaries, the five-cycle
       status turnaround is really three cycles.
     - minor
     - Bus cycles start when their byte is ready. The turnaround is measured
       from the input pad register to the output pad register.
     - Assertion of the five-cycle latency at every phase in the workload
       run. Planned.
   * - R17
     - An error completion for a busy tag could retire that tag.
     - minor
     - A tag-in-use error leaves the tag table unchanged and has its own code.
     - errors run reusing a busy tag and checking both completions. Planned.
   * - R18
     - The throughput goal has little margin at the safe reset timing values.
     - minor
     - The workload sets the dies' own timing over SPI and measures over a
       steady window. The per-page overhead is stated.
     - workload run, ``read_mbps``, and signoff goals. Planned.
   * - R19
     - VSS pads have no TopMetal2 pin on their core side.
     - minor
     - VSS pads are joined through TopVia2 arrays onto the pad's TopMetal1
       bus, counted in the current-density check. ``power.sources`` where the
       pad feed misses the straps.
     - signoff grid and ir. Current-density script. Planned.
   * - R20
     - The placed-cell estimate left out the fanout-8 buffer trees and the
       hold cells.
     - minor
     - QUEUE_DEPTH is chosen from the placed count after repair.
     - Trial placement's cell count in the run record. Planned.
   * - R21
     - spi_miso on a 4 mA pad missed the SPI output budget.
     - minor
     - ``sg13g2_IOPadOut16mA``.
     - signoff slack of spi_miso. Planned.
   * - R22
     - A protocol model with two slots cannot exercise the slot reserve.
     - minor
     - Two dies on different channels, two tags, one program slot and one
       read slot per engine. The protocol model document states what this
       size leaves out.
     - ``make model``. Planned.
   * - R23
     - A program to die 2 times out and completes with an error while the die
       is still busy. The next program to die 2 is issued, the busy die
       ignores its command and data, and the following status poll reads
       ready and pass, so the page is reported good but never written.
     - serious
     - After a time-out the engine sends the die a Reset and polls it until
       ready before its next command. If that also times out, the die's queue
       is completed with errors.
     - errors run with a die model that overruns the time-out once, then a
       program and a read-back to that die. Planned.
   * - R24
     - Each direction of the read loop is checked against its own 12.5 ns,
       but nothing bounds the loop from the RE# launch through the die's
       access time to the read-data capture. At the slow corner the sum can
       pass the fixed capture edge, and at the fast corner the previous byte
       can still be held there.
     - serious
     - The loop's minimum and maximum are derived from the die timing and
       checked at the slow and fast corners with extracted parasitics. If no
       rising edge fits, the data is captured on a falling edge.
     - Project loop check on the extracted design at both corners. Assertion
       of the capture point in every run. Planned.
   * - R25
     - A host link reset clears both FIFOs while completions and credit
       returns are waiting in the transmit FIFO, so they are lost and the
       host's credit count drifts down. A program frame cut off mid-payload
       holds its slot, and the core waits for the rest of it.
     - serious
     - Completions and credits stay in the core until their frame has left,
       and are sent again after release. A cut-off program is aborted with an
       error completion that frees its slot and returns its credit.
     - resets run with a host link reset during completions and during a
       program payload, then a count of credits and slots. Planned.
   * - R26
     - The host legally starts a frame in the last cycle in which it sees
       hrx_ready high. BIST entry lowers hrx_ready and finds the FIFOs empty
       and no tag busy while the first bytes are still crossing, so BIST
       starts and the frame arrives during it.
     - serious
     - BIST entry waits the host's longest response to hrx_ready plus the
       crossing delays before it checks for idle.
     - bist run with a frame started in the last cycle before hrx_ready
       falls. Planned.
   * - R27
     - The sustained read workload sends only read commands on the receive
       link, so the full-duplex peak never occurs in it. Power, IR drop and
       current density measured on it fall short of the grid's design point.
     - serious
     - The workload has a separate peak window with six back-to-back program
       frames while both channels stream. It alone is used for IR drop and
       current density.
     - workload run, peak window. signoff power and ir on that window.
       Current-density script. Planned.
   * - R28
     - A core reset clears the slots while the host still counts two credits
       and four programs in flight. If the chip restarts at six and also
       returns credits for the freed slots, the two sides disagree and a
       program is either dropped or finds no slot.
     - serious
     - Host and chip both restart at six credits after a core reset. Slots
       freed by the reset return no credits.
     - resets run with a core reset during programs, then six programs
       without a credit return. Credit rules in the protocol model. Planned.

Findings R29 to R33 come from a review of the changes made after the trial
placement: 80 um corridors with the spare RAM beside the column, QUEUE_DEPTH
3, the read loop split of 8.3 and 1.0 ns, the fall of CLE, ALE and the DQ
output enable at the end of their bus cycle, and lockup latches for the 17
falling-edge flops. Coordinates are those of the core of run R10, with its
south-west corner as the origin.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R29
     - The east port-register block of corridor 4 is 151 um wide and 160 um
       tall, centred on the corridor (y 1,434 to 1,594 um) and set against
       the column's east halo (x 1,308 to 1,459 um). The spare RAM is level
       with bank 9 (y 1,554 to 1,673 um) and starts 60 um east of the column
       (x 1,338 um). The top 40 um of the block lies on the spare RAM and
       12 um more in its back halo, so a third of the block has no rows. Those
       registers are held on a macro through global placement, and
       legalization must then move them away from the mouth that they
       serve.
     - minor
     - The corridor 4 east block is moved down until its top meets the spare
       RAM's back halo (y 1,542 um), or is cut to 108 um and widened to
       about 224 um at the same density. The floorplan script checks that no
       fixed block overlaps a macro or a halo.
     - CI floorplan check with blocks clear of macros and halos. Planned.
   * - R30
     - The split is signed off as two port constraints, but the d half
       cannot be checked as the pins are modelled. In run R10 the DQ input
       group misses by up to 31.00 ns (24 endpoints, TNS -459.2 ns), because
       the inout DQ pins carry both the buf_4 driver and the 10 pF board
       load, so the timer sees about 10 ns of edge at the pin and 10 ns more
       in the pad against a budget of 1.0 ns. The specification's port
       entries give the same driver and load for every cha and chb pin.
       Eight of the endpoints are first scan flops, timed in func mode from
       the DQ pins.
     - serious
     - The DQ inputs get the die's output edge at 10 pF as their input
       transition in place of the buf_4 driver, and the board load stays on
       the output side. The path from the DQ pins to the first scan flops is
       excluded in func and bist, where scan_en is low, with its reason in
       the SDC. If signoff's port check models the inputs in the same way,
       that miss goes into signoff/pending with its figure and cause.
     - ``constraints/functional.tcl`` takes the paths from the DQ pads to
       the SCD pins of the chains' first ``core_clk`` flops out of func and
       bist (timing constraints, section 4, exception 11). The DQ driver and
       load stay as locked. The signoff early run on the placed database of
       run R10 is PARTIAL, with every exception matching paths. The chain 0
       entry ``u_spi.shift_out[26]`` keeps its crossing bound and misses it
       by 30.48 ns. Project loop check planned.
   * - R31
     - The loop bound assumes equal insertion at the RE# register, which
       launches on the rising edge, and at the capture registers, which take
       the falling edge. The core_clk input pad passes a fall in 0.68 ns and
       a rise in 0.13 ns at the slow corner (0.30 and 0.05 ns at fast, with
       a 0.12 ns edge and 24 fF), and every capture flop adds a clock
       inverter. The falling edge therefore reaches the capture registers
       about 0.6 ns later at slow. A report that compares active edges finds
       all 16 capture registers outside the 150 ps balance, and one that
       compares rising edges hides an offset that takes 0.6 ns off d.
     - minor
     - The clock report compares the falling-edge arrival at each capture
       register with the rising-edge arrival at its RE# register and expects
       the pad's fall-to-rise difference plus the inverter, within 150 ps.
       The loop check uses the measured arrivals. If the RE# port misses
       once the tree is built, the split moves toward o (for example 8.8
       and 0.5 ns).
     - Clock tree run and its script's report. Project loop check at both
       corners. Planned.
   * - R32
     - A chain that enters the spi_sck group at ``u_spi.spi_miso`` comes
       from a rising-edge core_clk flop, so the table puts in a latch that
       opens when core_clk falls. spi_miso takes its bit on the falling edge
       of the spi_sck root, which in test_mode arrives through
       ``u_spi_clk_mux`` and a tree of its own. If that edge lags core_clk by
       more than the latch's GATE_N to Q delay (about 0.15 ns at fast and
       0.35 ns at slow), spi_miso takes the new bit and the pair shifts as
       one stage, leaving the chain one bit short. A falling-to-falling step
       across roots has the same race when GATE_N is taken from the root net
       instead of the launching flop's inverted clock pin. The scan shift
       simulation on the global-route database has ideal clocks and cannot
       show either case.
     - minor
     - No root group is entered on a falling-edge flop. ``u_spi.spi_miso``
       is stitched last in its group, where the step to a rising-edge flop
       needs no latch, and every lockup latch takes GATE_N from the
       launching flop's own clock pin.
     - Scan shift simulation on the routed netlist with clock-tree delays.
       signoff slack (hold) in the shift mode. Planned.
   * - R33
     - The specification still describes the plan from before these
       changes. Section 6.3 derives 60 um corridors holding about 16 rows of
       cells, section 6.4 puts the spare RAM at an upper corner of the
       column, and section 11.1 stitches the falling-edge flops ahead of the
       rising-edge ones with latches only between roots. The interface
       specification, section 4.5, gives QUEUE_DEPTH as 4 as built, so a test
       written from it expects a fourth command to one die to be accepted,
       while the chip rejects it with die queue full.
     - minor
     - These sections follow the floorplan document and the chosen depth:
       80 um corridors with three rows beside each pin edge, the spare RAM
       60 um east of the column's top, the floorplan's lockup table, and
       QUEUE_DEPTH 3 as built.
     - The specification, sections 4, 6.1 to 6.4, 11.1 and 12, and the
       interface specification, section 4.5, follow the floorplan document
       and run R10. CI floorplan check and errors run filling one die queue
       planned.

The following checks gave no finding. With CLE, ALE and the DQ output enable
falling at the end of their cycle, every sequence of the interface
specification, section 5.2, gives the dies 15 ns of tCLS, tALS and tDS,
7.5 ns of tCLH, tALH and tDH, and 75 ns of tCLR and tAR at the dies' T_WHR,
and the output pads' rise and fall differ by about 0.2 ns at 10 pF. At
QUEUE_DEPTH 3 each die's page read is hidden behind the data phases of the
other three dies (about 144 us). The per-page overhead leaves room for one
status poll beyond the 27 bus cycles (87.4 MB/s) but not for two (86.9
MB/s). The spare RAM's farthest client, channel A, is 2.3 to 3.2 mm from the
spare port registers, about 1.9 ns of buffered wire within the 6.3 ns hop.

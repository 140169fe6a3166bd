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
assertion, sign-off check or flow run that covers it, with its result where
it has run.

The testbench runs are workload, resets, errors, timeout, order, flood,
bist, testmode and protocol. All nine pass with the testbench of commit
e37686b on the RTL of commit 0a45467 (Sittellon-NB verification, section
5.1), with the pin assertions of the bench and the assertions written in the
RTL active in each run. Run R11 repeated the nine runs and the four-state
reset run on the RTL of commit c461d3d with the same result. The bench was
later extended with three reset-edge cases in the resets run and a
completion-reserve case in the errors run. All of them pass in sign-off's
bench check on run R27, which passes 14 of 14 and reads 87.72 MB/s against
the goal of 87 MB/s. The protocol model results are those of commit 3fc6bfa.

Runs R18 to R21 and R25 to R28 ran ``make signoff`` with every sign-off
check on the routed database. Run R28, the power recovery's closing run,
ended SIGNOFF FAIL and is described in its own section below; the covers
of R1 to R33 keep run R27's figures, whose design release 1.2 hands over. The closing run is run R27 (``runs/R27.rst``), one
call of ``make signoff`` from an empty build folder at commit c189c42, with
the RTL of commit 4888c37. Its verdict is SIGNOFF OPEN, not signed off,
with 25 checks passed and the gatesim, routing, power and ir checks open on
'tool:' rows. Among the passed checks, slack passes 84 of 84 (worst setup
+0.106 ns at slow, worst hold +0.031 ns at fast), electrical 37 of 37,
antenna 1 of 1, lvs 28 of 28 and drc 3 of 3. The kit's extra DRC rules ran
separately on run R25's GDS with no marker, and were not run on run R27's.
The routing check is open only on its top-layer item, which counts the bond
pads' TopMetal2 pins as nets above Metal5, and the project's floorplan check
on run R27's final database finds no signal wire above Metal5. Sign-off's
model of the analog pad stops the benches of the power, ir and final
gatesim checks. Their figures below come from a stand-in copy of run R27's
final database without the two analog pad nets, on which the gate-level
runs pass 18 of 18. ``make signoff`` on run R27 also ran the four-state
reset run on the final netlist, which passes in func and test_mode, and the
project's clock report, which passes at all three corners. The covers below
give the figures of run R27 where a sign-off check bears on a finding, and
those of earlier runs where no later run measured the finding.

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
     - Each read data frame carries the tag of its read, and the tag table's
       at_most_one_match assertion holds, in every run at commit e37686b. The
       order run gives tag 6 the program slot that tag 5 freed within tPROG
       while two read pages leave, and passes. ``make model`` at commit
       3fc6bfa finds no slot held by two valid rows in any configuration.
       Covered.
   * - R2
     - Four programs to a die that never becomes ready take four slots, time
       out and complete with errors. No release condition fires, the host
       retries, and the slots run out until a core reset.
     - serious
     - A program slot is freed on every exit: data written into the die,
       error completion, time-out, rejection at decode and core reset. A
       rejected program frame takes no slot.
     - The errors run sends eight rejected programs and then normal traffic.
       The timeout run stalls dies 2 and 5, and the recovery Reset of die 5
       stalls as well. Both pass at commit e37686b, and each case ends with
       SLOT_STATE at zero and six credits at the host. Core reset exits are
       taken in the resets run. The protocol model runs with die faults at
       commit 3fc6bfa find no error, including the liveness of completions and
       credits. Covered.
   * - R3
     - Six program frames and four read pages hold all ten slots. A seventh
       program frame has no slot although a started frame must be taken in
       full, or an engine finishing a fill finds none. hrx_ready held low for
       the longest frame also blocks short read commands.
     - serious
     - Two read slots are kept per engine. Six program slots are metered by
       credits returned to the host. hrx_ready covers only the link. A
       program without a credit is dropped with an error completion.
     - The workload run reads SLOT_STATE through the full-duplex peak and
       finds each read slot empty or holding its own channel's page. The flood
       run spends each credit as it returns while reads continue, and the
       errors run drops a program without a credit with an error completion.
       The workload and flood runs also fail if hrx_ready stays low for 100
       cycles. All pass at commit e37686b. The credit invariants hold in
       ``make model`` at commit 3fc6bfa. Covered.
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
     - The resets run resets the core in mid data-out, the host link while a
       read page leaves and a program frame arrives, and rst_n in mid
       data-out, each followed by an access at the first edge after release.
       The cut page is sent again in full. It passes at commit e37686b. A
       frame that the host finished just before a link reset and that was
       still in the receive FIFO is not tested, because the runs keep the host
       idle around the reset.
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
     - The resets run cuts SPI frames after 30, 47, 20 and 40 bits, writes and
       releases a core reset over SPI with CORE_IN_RESET polled and a program
       at the first hrx_ready edge, and makes a SPI write while rst_n is low
       with accesses at once after release. It passes at commit e37686b. The
       four-state reset run passes in func and test_mode at commit d2bb524 and
       again in run R11 (commit c461d3d). Covered.
   * - R6
     - The old BIST start condition (no busy tag) holds for about 120 ns
       after a program frame starts. BIST runs while the frame's data is
       written, the macro ignores functional writes with A_BIST_EN high, and a
       die is programmed with March data.
     - serious
     - BIST entry lowers hrx_ready and waits for a frame boundary, empty
       FIFOs, no busy tag and no held slot. A_MEN is low for a cycle on each
       side of every A_BIST_EN change.
     - The bist run requests BIST 2 us into a program frame. The page reaches
       the die and all eleven macros pass and finish, with the RTL assertions
       against a functional access to a bank or the spare RAM during BIST
       active. It passes at commit e37686b. No run checks that A_MEN is low
       for a cycle on each side of an A_BIST_EN change, because the bench sees
       only the pins.
   * - R7
     - A soft reset at the end of the first core cycle of a write bus cycle
       raises WE# after 7.5 ns and changes DQ, CLE and ALE on the same edge.
     - serious
     - On a soft reset each engine finishes its bus cycle and raises CE# at a
       boundary first. Only rst_n may cut a bus cycle.
     - The resets run resets the core over SPI in mid data-out with two
       programs in flight, with the die models' timing checks and the strobe
       phase assertions on. It passes at commit e37686b. Covered.
   * - R8
     - The channel pad registers are scan flops, so CE# and RE# toggle during
       shift. A selected die drives chb_dq, which carries scan-out, and the
       dies on channel A see random CLE, ALE and WE# with write protect not
       asserted.
     - serious
     - test_mode forces every CE#, WE# and RE# high and nand_wp_n low at the
       pads, independent of any scan flop.
     - ``make scan-shift`` passes on the databases of runs R8 and R10, and
       checks at each strobe that CE#, WE# and RE# are high, nand_wp_n is low
       and cha_dq is not driven. The testmode run raises test_mode during a
       page read and passes at commit e37686b, and the test-mode pin assertion
       is active in all runs. The four-state reset run in test_mode passes at
       commit d2bb524. Covered.
   * - R9
     - In the bist mode the host domain runs on hrx_clk, which the bist SDC
       did not define, so its registers are unclocked.
     - serious
     - The bist mode defines all functional clocks and selects the macros'
       BIST ports by case analysis.
     - The signoff early run on the placed database of run R10, with the
       constraints of commit 6d53ef1, ends PARTIAL with no check failed. Its
       sdc, constrained and exceptions checks therefore pass in bist, where
       hrx_clk reaches 416 register clock pins (timing constraints, section
       2.2). On run R27 the sdc (44 of 44), clocks (32 of 32), constrained
       (33 of 33) and exceptions checks pass, and signoff slack meets setup
       and hold in bist at every corner, as in every other mode (run R21
       missed by 0.419 ns on the tag match and two clock-gate enables, and
       by 0.091 ns on one scan hold path). Covered.
   * - R10
     - WE# and RE# need a fall and a rise in every 22.5 ns bus cycle. With
       one edge per boundary a page takes 12,672 cycles and two channels give
       44.4 MB/s. With a mid-cycle edge the boundary assertion fires.
     - serious
     - Fixed strobe phases: fall at the start, rise two core cycles later,
       falling-edge launch if the high time misses the dies' minimum. DQ, CLE,
       ALE and CE# change only at a bus-cycle boundary. Channel outputs
       are three-cycle paths. Pads and registers are matched.
     - The strobe phase and boundary rule assertions hold in every run at
       commit e37686b, and a core clock edge offset of 1 ns was seen to fail
       them. The workload run gives read_mbps 87.72 against the goal of 87.0.
       On run R27 signoff slack finds no setup or hold miss at the channel
       ports in func or bist at any corner, and sign-off's port skew check
       passes.
   * - R11
     - The bidirectional DQ pads are characterized only up to 10 pF, so a
       15 pF board load fails the electrical check on all sixteen DQ pins.
       nand_wp_n on a 4 mA pad drives all eight dies.
     - serious
     - Channel board load of 10 pF as a package requirement. nand_wp_n on
       ``sg13g2_IOPadOut30mA`` at 20 pF. Board-loaded pad pins listed under
       ``[[timing.macro_pin]]``.
     - The locked limits give each DQ pin 9.6 pF, so that with the pad's own
       0.27 pF it stays inside the pad's 10 pF tables, and the package rule
       is stated in the integration notes (run R21 read 10.29 pF at 10 pF).
       On run R27 signoff electrical passes 37 of 37. No other board-loaded pin is
       over its limit, and the DQ pads no longer fail the slew limit, because
       the DQ inputs now take the die's edge at the pin in place of the
       locked input driver (timing constraints, section 3.5).
   * - R12
     - March C- on all eleven macros at once takes 595 pJ per cycle, about
       79 mW at 133.3 MHz and three times the streaming peak, so IR drop would
       reach 4.5 to 6% and the straps would pass their current limit.
     - serious
     - BIST runs on one macro at a time, about 28,600 cycles a pass.
     - The bist run passes on the RTL at commit e37686b. All eleven macros
       pass, and a core reset during the second run finds some macros done and
       the rest not, as it must when they run in turn. signoff gatesim
       passed the bist run on the finished netlist of run R14 from three
       random starts and all ones. Power and IR on the bist run's window
       (run R14): 94.8 mW against the streaming peak's 184.4 mW, but 61.8
       against 57.5 mW in the core, so the core grid carries 7% more in the
       BIST (IR drop 1.22% against 1.10%, worst current density 20.8% against
       18.9%), within both limits. On the stand-in copy of run R27 the BIST
       draws 81.7 mW over the whole run (48.4 mW in the core) and 85.1 mW in
       bank 4's pass (56.1 mW in the core, the core's peak), against
       175.1 mW streaming (44.1 mW in the core). Bank 4's pass drops 0.966%
       on VSS against the limit of 1.6%, and every class of the
       current-density check, the Metal1 rails included (48.2% at worst),
       stays below 70% of the LEF limit at 1.25 times the power (run R21: a
       rail under the bank column's west end at 104.3%). Covered. Memory
       BIST over SPI (``make bist-netlist``) passes on the final netlist of
       run R27, with all eleven macros through
       2,560 March C- steps each and a planted stuck A_DOUT bit caught and
       reported over SPI.
   * - R13
     - Metal1 and Metal5 both run horizontally, so a Metal5 strap lands vias
       only on the rail under it and five of every six rails float.
     - serious
     - Vertical TopMetal1 straps join the follow-pins through via stacks.
       Metal5 straps only over the SRAMs, crossing their Metal4 supply pins.
     - ``make ci-flow`` found both supply grids connected and no unconnected
       supply pin on the placement of run R10. On run R27 signoff grid passes
       11 of 11. Sign-off's ir check stays open, because its model of the
       analog pad stops the bench. On the stand-in copy of run R27 the static
       drop is 0.865% on VSS and 0.797% on VDD while streaming and 0.966% on
       VSS in bank 4's BIST pass, against the limit of 1.6%.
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
     - Global route of run R10 (RTL of commit 0a45467) ends with no overflow
       after thirty rip-up passes, and run R11 (commit c461d3d) also ends at
       zero. The run records give the router's layer table and the worst
       tiles, but no congestion map.
   * - R15
     - A_DIN needs 0.99 ns of hold at the slow corner against a scan flop's
       clock to output of 0.33 ns, so 793 pins would need 800 to 1,600 delay
       cells in the corridors.
     - serious
     - Macro clock pins are tapped about 0.8 ns ahead of their port
       registers, set by the clock tree script and held by the balance
       stage on the routed chip. This also lengthens the read budget.
     - On run R27 signoff slack meets hold at the A_DIN pins, and every
       other hold, in every mode and at every corner (run R21 missed one
       scan path in bank 3's port by up to 0.091 ns). The clock report of
       run R27's views puts all eleven macro clocks 1.151 to 1.341 ns ahead
       of their port registers at slow, within the window of 0.8 to 1.5 ns,
       and 0.464 to 0.596 ns ahead at fast (run R25: bank 5 at 1.543 ns;
       run R21: banks 4 and 5 at 1.595 and 1.585 ns). The balance stage
       delayed the bank 4 and 5 macro clocks by about 0.2 ns each. Covered.
   * - R16
     - With outputs changing only at free-running boundaries, the five-cycle
       status turnaround is really three cycles.
     - minor
     - Bus cycles start when their byte is ready. The turnaround is measured
       from the input pad register to the output pad register.
     - The status turnaround assertion holds in every run at commit e37686b.
       Its limit of c + 5 cycles never binds at legal die timing, because the
       T_RHW gap of 13 cycles ends later, so no run shows the five-cycle
       latency itself.
   * - R17
     - An error completion for a busy tag could retire that tag.
     - minor
     - A tag-in-use error leaves the tag table unchanged and has its own code.
     - The errors run reuses busy tag 3 and checks both completions. The
       protocol run repeats tag 0 in consecutive frames and tag 1 around its
       completion. Both pass at commit e37686b. Covered.
   * - R18
     - The throughput goal has little margin at the safe reset timing values.
     - minor
     - The workload sets the dies' own timing over SPI and measures over a
       steady window. The per-page overhead is stated.
     - The workload run sets the dies' timing over SPI and gives read_mbps
       87.72 over a 120 us window at commit e37686b, against the goal of 87.0.
       On run R27 signoff goals passes, with the die area of 6,682,225 um2 at
       its goal, and sign-off's bench check reads 87.72 MB/s against 87 MB/s.
       Covered.
   * - R19
     - VSS pads have no TopMetal2 pin on their core side.
     - minor
     - VSS pads are joined through TopVia2 arrays onto the pad's TopMetal1
       bus, counted in the current-density check. ``power.sources`` where the
       pad feed misses the straps.
     - On run R27 signoff grid passes 11 of 11. Sign-off's ir check stays
       open, because its model of the analog pad stops the bench. On the
       stand-in copy of run R27 the project's current-density check passes,
       with the straps, vias, ring and pad connections below 21% and the
       rails below 49% of the LEF limit at 1.25 times the power in every
       window, against its bar of 70%. The static drop is at most 0.966% on
       VSS against the limit of 1.6%.
   * - R20
     - The placed-cell estimate left out the fanout-8 buffer trees and the
       hold cells.
     - minor
     - QUEUE_DEPTH is chosen from the placed count after repair.
     - Run R4 placed 42,455 cells at QUEUE_DEPTH 4, and QUEUE_DEPTH 3 was set
       from it in commit 62ece3e. Runs R5 to R11 place 35,988 to 36,709 cells
       at QUEUE_DEPTH 3, as the table of runs records. Covered.
   * - R21
     - spi_miso on a 4 mA pad missed the SPI output budget.
     - minor
     - ``sg13g2_IOPadOut16mA``.
     - On runs R21, R25 and R27 signoff slack meets the output setup of spi_miso, which run
       R20 missed by 0.011 ns. Covered.
   * - R22
     - A protocol model with two slots cannot exercise the slot reserve.
     - minor
     - Two dies on different channels, two tags, one program slot and one
       read slot per engine. The protocol model document states what this
       size leaves out.
     - ``make model`` at commit 3fc6bfa runs the four protocol configurations
       and the pipeline model at this size and finds no error. The protocol
       model document, section 2, states what the size leaves out. Covered.
   * - R23
     - A program to die 2 times out and completes with an error while the die
       is still busy. The next program to die 2 is issued, the busy die
       ignores its command and data, and the following status poll reads
       ready and pass, so the page is reported good but never written.
     - serious
     - After a time-out the engine sends the die a Reset and polls it until
       ready before its next command. If that also times out, the die's queue
       is completed with errors.
     - The timeout run stalls die 2 past the time-out once and then sends it a
       program and a read-back. Die 5 stalls with its recovery Reset as well,
       so its queue is flushed. The die models fail any command other than 70h
       or FFh while busy. The run passes at commit e37686b. Covered.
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
     - The die models drive the complement of each byte outside its data
       window. All runs pass at commit e37686b, which shows each byte captured
       inside its window, and a window 10.5 ns late was seen to fail. The DQ
       inputs are now timed with the die's edge at the pin (3.5 ns from 10 to
       90% for setup and 1.6 ns for hold) in place of a buf_4 into 10 pF. The
       loop o + d <= 9.3 ns is split by corner, with o at most 7.8, 6.0 and
       5.0 ns and at least 2.5, 2.5 and 1.5 ns at the slow, typical and fast
       corners (timing constraints, section 3.4, and interface
       specification, section 5.3), and sign-off bounds each half. On runs R21, R25 and R27
       both halves are met at every corner in func and bist, and the DQ
       capture registers and the RE# outputs have no setup or hold miss. Run
       R20, with the old driver, missed the DQ capture by 17.26 ns at slow.
       Sign-off's port skew check passes. The project has no separate loop
       check, because the loop bound follows from the two halves that
       sign-off times, as the timing constraints document states.
   * - R25
     - A host link reset clears both FIFOs while completions and credit
       returns are waiting in the transmit FIFO, so they are lost and the
       host's credit count drifts down. A program frame cut off mid-payload
       holds its slot, and the core waits for the rest of it.
     - serious
     - Completions and credits stay in the core until their frame has left,
       and are sent again after release. A cut-off program is aborted with an
       error completion that frees its slot and returns its credit.
     - The resets run resets the host link while a read page leaves and a
       program frame arrives, and the program completes as aborted by reset
       with its credit returned. The protocol run sets LINK_RESET just after a
       completion has left, and resends a program whose header was never
       decided. Both end with SLOT_STATE at zero and six credits at the host,
       and pass at commit e37686b. Two reachable faults of the resend path
       survive as mutants and are not tested. One drops a finished page when
       the link reset entry is appended in the cycle in which the page waits,
       and the other overwrites the credits of completion entry 33 before a
       resend.
   * - R26
     - The host legally starts a frame in the last cycle in which it sees
       hrx_ready high. BIST entry lowers hrx_ready and finds the FIFOs empty
       and no tag busy while the first bytes are still crossing, so BIST
       starts and the frame arrives during it.
     - serious
     - BIST entry waits the host's longest response to hrx_ready plus the
       crossing delays before it checks for idle.
     - The bist run starts a program frame in the fourth hrx_clk cycle after
       hrx_ready falls, the last that the host may use, and its data reaches
       the die before BIST starts. The protocol run starts a read in the first
       cycle in which the host sees hrx_ready low. Both pass at commit
       e37686b, and ``make model`` at commit 3fc6bfa finds no error with BIST
       entry. Covered.
   * - R27
     - The sustained read workload sends only read commands on the receive
       link, so the full-duplex peak never occurs in it. Power, IR drop and
       current density measured on it fall short of the grid's design point.
     - serious
     - The workload has a separate peak window with six back-to-back program
       frames while both channels stream. It alone is used for IR drop and
       current density.
     - The workload run's peak window holds six back-to-back program frames
       over 127 us while reads continue, at commit e37686b. Sign-off's power
       and ir checks stay open, because its model of the analog pad stops
       their bench. On the stand-in copy of run R27 this window draws
       175.1 mW (44.1 mW in the core and 131.0 mW in the pads) and drops
       0.865% on VSS and 0.797% on VDD against the limit of 1.6%. The
       project's current-density check passes in all three windows, the
       Metal1 rails included (48.2% at worst at 1.25 times), against its bar
       of 70%. The two BIST windows are judged as well, and bank 4's pass
       draws more in the core (56.1 mW) than this window. Run R21's rail at
       (929.67, 408.24) um under the bank column's west end, at up to 104.3%,
       is closed by the Metal5 bridges over the rails there. Covered.
   * - R28
     - A core reset clears the slots while the host still counts two credits
       and four programs in flight. If the chip restarts at six and also
       returns credits for the freed slots, the two sides disagree and a
       program is either dropped or finds no slot.
     - serious
     - Host and chip both restart at six credits after a core reset. Slots
       freed by the reset return no credits.
     - The resets run resets the core with two programs in flight, reads
       CREDITS, and sends six programs with no credit returned between, which
       take slots 4 to 9 in order. It passes at commit e37686b, and the
       protocol model's core reset run at commit 3fc6bfa finds no error. The
       host model counts off programs sent between the rise of hrx_ready and
       the core reset frame, which the interface specification leaves open.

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
     - ``flow/floorplan.tcl`` shapes the blocks of corridor 0 west and
       corridor 4 east clear of the keep-out and the spare RAM's halo
       (floorplan document, section 4.2). ``scripts/check_floorplan.py``
       fails on a fixed cell over a macro, a halo or the keep-out, or off
       the rows, and ``tests/test_check_floorplan.py`` shows it failing on a
       register in a halo. Run R13: 1,687 fixed cells clear and on rows,
       floorplan check passed.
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
       bist (timing constraints, section 4, exception 11). The DQ inputs now
       take the die's edge at the pin (3.5 ns for setup and 1.6 ns for hold)
       in place of the buf_4 driver, and the board load stays on the output
       side (timing constraints, section 3.5). Since run R13 every chain
       starts on a ``core_clk`` flop (finding R32), so no chain entry is left
       under a crossing bound. On runs R21, R25 and R27 the exceptions check passes, and
       signoff slack finds no setup or hold miss at the DQ capture registers
       in func or bist at any corner, where run R20 with the old driver
       missed by 17.26 ns at slow.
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
     - Sign-off times both halves of the loop with the clock arrivals at the
       RE# and capture registers, so the later falling edge at the capture
       registers counts in d (timing constraints, section 3.4). With the
       split set for each corner, both halves are met at every corner in func
       and bist on run R27 (finding R24). The clock report of run R27's views
       passes, with the core_clk port registers within 0.085, 0.080 and
       0.091 ns of their mean at slow, typical and fast against the plan's
       0.150 ns (run R25 0.381 ns at slow, run R21 0.415 ns, run R20
       1.064 ns). Channel B's ``dq_capture`` registers, the earliest on run
       R25, got delay buffers behind their clock inverters from the balance
       stage on the routed chip. Covered.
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
     - ``flow/scan_stitch.tcl`` starts every chain on a rising-edge core_clk
       flop, enters no group on a falling edge and ends no chain on one,
       and takes GATE_N from the launching flop's CLK net, which
       ``scripts/check_floorplan.py`` checks. Run R13: all eight chains
       start on core_clk, the DQ input group holds only the 16
       ``dq_capture`` endpoints, scan shift passes with ideal clocks. Scan
       shift on run R27's final database passes on all eight chains with
       6,595 flops, still with ideal clocks. On run R27 signoff slack meets
       hold in the shift mode everywhere, at every lockup latch and at
       ``u_spi.spi_miso`` included (run R21 missed one scan path in bank 3's
       port by up to 0.091 ns).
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
       interface specification, section 4.5, follow the floorplan document and
       run R10. ``make floorplan-check`` passed on the placement of run R10.
       The errors run fills the queue of die 6 at QUEUE_DEPTH 3, read from the
       ID register, and gets three die-queue-full rejections. It passes at
       commit e37686b.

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

Power recovery review
=====================

The clocking plan of the power recovery (specification, sections 7.5, 8
and 8.1) was worked through separately, from the requirements and the plan
alone, with concrete cases for a gate's enable path, scan shift and capture
through the new gates, memory BIST at speed, a reset of one domain in
mid-traffic, hold at the gated subtrees and the port register groups that
the clock report judges. Findings R34 to R52 are listed below. After a
first trial the plan gained change enables on idle registers (section
8.1), and that addition was worked through again in the same way, from
the requirements and the revised plan alone, which gave findings R53 to
R63. The covers name the check that bears on each finding, and the results
of the closing run are in ``runs/R28.rst``. On run R28 the gated netlist
passes sign-off's rtl, equiv and gatesim checks, the four-state reset run,
the memory BIST over SPI and the scan shift, and no judged register is
behind an inferred gate. Sign-off's slack fails (setup -0.094 ns, hold
-0.039 ns) after the ECO's round was dropped, so the covers of R34, R35,
R53 and R59 are not met on that run, and the core power of 35.30 mW
misses the 33.0 mW of R48.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R34
     - A set of nine or more registers under one gate needs buffers behind
       the gate, so the gated registers are clocked a subtree delay, not one
       gate delay, from the free ones, and the plan stated both a leaf-level
       gate and a fixed 0.15 ns lag.
     - serious
     - Section 8.1 states one model. The gate is a sink at leaf level with
       its own subtree, the builder allows for that subtree coarsely, and the
       residual lag of either sign is left to the setup and hold repair and
       sign-off's clock-gating checks.
     - Sign-off slack in every mode and corner, with the clock-gating checks
       at every GATE pin. Tree report of the gate subtrees.
   * - R35
     - The plan said that gated registers gain hold margin. A later capture
       clock loses hold margin, and a later launch loses setup, and gating
       also removes the enable multiplexer from the data path.
     - serious
     - The text is corrected. Hold repair at the tree stage (func, shift,
       capture) and in the ECO (every mode and corner) covers paths into
       gated registers, and setup repair covers paths out of them.
     - Sign-off slack, hold at fast in every mode. Hold cells counted by
       ``make cell-origin``.
   * - R36
     - One enable shared by distant registers gives one gate whose subtree
       spans the core.
     - moderate
     - The tree builder gives each gate's subtree its own clusters and the
       clock tree script splits leaves over 50 fF. The tree report lists the
       inferred gates' subtrees apart.
     - Tree report, clock report at three corners, sign-off slack.
   * - R37
     - A register with a synchronous clear over its load would keep its
       value on a clear in a cycle without a load if GATE were the load
       alone.
     - serious
     - Synthesis folds the clear into the register's enable before gating,
       so GATE is the clear or the load. Section 8.1 says so.
     - Sign-off rtl and equiv checks on the netlist. The resets run on both
       netlists (sign-off gatesim).
   * - R38
     - A falling-edge register gated by a rising-edge gate would see its
       enable half a cycle early.
     - moderate
     - Only rising-edge registers are gated.
     - ``flow/synth.tcl`` infers positive-edge gates only. Sign-off rtl check.
   * - R39
     - An enable from an SRAM output, an input port or an unreset register
       can hold GCLK unknown after reset, and an exception on such a path
       could reach a GATE pin.
     - moderate
     - No timing exception ends at a GATE pin. The four-state reset run is
       made on the gated netlists.
     - Four-state reset run on the synthesized trial netlist and on the
       final netlist. Sign-off exceptions and slack.
   * - R40
     - A free register wired straight to a gated register's scan input can
       miss hold in shift, and one chain mixes free and gated registers.
     - serious
     - Every gate is open in shift. The step between them is an ordinary
       shift path, and hold repair in shift mode covers it. Chains keep one
       clock root, so no lockup latch is needed inside core_clk.
     - Sign-off hold in shift mode at slow and fast. Scan shift through
       every chain on the final netlist.
   * - R41
     - If SCE bypassed the latch, a rise of scan_en while CLK is high would
       give the gated registers an extra edge.
     - minor
     - ``sg13g2_slgcp_1`` is a pre-control gate: SCE passes the latch with
       GATE, so no such edge occurs. Section 8.1 says so.
     - The cell's Liberty (clock_gating_integrated_cell
       latch_posedge_precontrol).
   * - R42
     - In capture, a gated register whose enable is low keeps its shifted
       value, which a model taking the gate for a buffer would mispredict.
     - moderate
     - The project has no pattern generator. Capture through a gate follows
       its enable, as it already did behind the RTL's gates.
     - ``make capture-check`` on the final netlist against the ungated
       synthesized netlist, every chain register compared.
   * - R43
     - BIST registers gated at speed launch late into macro pins clocked
       0.8 to 1.5 ns early, and the BIST pass of bank 4 must be measured.
     - moderate
     - The BIST registers are timed in the bist mode like any other path,
       and the bank 4 window is measured on the closing run.
     - Sign-off slack in bist mode, memory BIST over SPI on the final
       netlist, the bank 4 window's power.
   * - R44
     - Removal at a gated register is checked against a later clock, and a
       reset in one domain can change a GATE near a rising edge.
     - moderate
     - Sign-off's recovery and removal checks include every gated register.
       Every gate and its enable logic are in core_clk, and the resets that
       reach them are released through the core reset synchronizers.
     - Sign-off slack (recovery and removal), crossings.
   * - R45
     - A port register that shares an enable with internal registers, or
       one outside the named units, can land behind a gate and leave its
       group. The ``nand_wp_n`` register of ``u_cfg`` did so on the first
       trial synthesis.
     - serious
     - ``u_cfg.wp_n`` keeps a free clock. The clock tree stage stops when a
       register of a judged group is behind a ``cgate_N``.
     - ``flow/cts.tcl`` check, seen to stop on trial 1's placed netlist
       ("judged registers behind an inferred clock gate:
       u_core.u_cfg.wp_n..."). Clock report at three corners.
   * - R46
     - The plan named no equivalence method for the gated registers.
     - moderate
     - Sign-off's rtl check proves the netlist against the RTL, by proof and
       over random cycles where the proof is incomplete. The RTL is not
       changed, so the bench, coverage and mutants stand.
     - Sign-off rtl, equiv and gatesim checks.
   * - R47
     - Sizing the trunk after the tree was built separates branch delays,
       raises insertion delay and moves the macro offsets.
     - moderate
     - The trunk keeps sg13g2_buf_8 at least (sg13g2_buf_4 raised the port
       registers' insertion from 3.0 to 3.7 ns on a trial), and the sizing
       comes before the tap placement and its balance.
     - The finding held: on the second call of run R28 the routed port
       registers stayed 0.198 ns from their mean at slow after the
       balance's rounds. The trunk sizing was dropped, and the trunk keeps
       the builder's sg13g2_buf_16 (specification, section 8.1).
   * - R48
     - The estimated savings, 10.8 mW, fall short of the 11.06 mW needed
       for 33.0 mW.
     - moderate
     - The closing run measures the saving. The miss, if any, is recorded
       with its cause.
     - Stand-in power with the 33.0 mW goal.
   * - R49
     - Bit change rates are a lower bound on enable rates, and the gates'
       own power and extra leaves are not supported.
     - moderate
     - The power table gives each register group's load rate and power,
       and the tree's parts, before and after.
     - ``make power-table`` on the closing run.
   * - R50
     - The grid must keep the highest window's power, the BIST pass.
     - minor
     - Section 8.1 says that the grid is still signed off at the BIST pass
       of one macro, with its design load unchanged.
     - Stand-in ir on the three windows, ``make current-density``.
   * - R51
     - Registers behind an RTL gate could get a second gate in series.
     - minor
     - Only registers on the core_clk net itself are gated.
     - The trial synthesis put all 160 new gates on ``core_clk_core``.
   * - R52
     - A synthesis change cannot be an ECO on the frozen database, and the
       change adds gates and removes enable multiplexers at a fixed core.
     - minor
     - The change is a new release with a full run from synthesis, and its
       cells and area are reported by origin.
     - ``make signoff`` from an empty build folder, ``make cell-origin``.
   * - R53
     - A change enable is built from D, so the enable's setup at the GATE
       pin is D's own slack less the XOR and OR tree, the latch setup and
       the subtree delay, not the whole period. A late D would be latched
       as no change and the register would miss its one update.
     - serious
     - Sign-off's clock-gating checks time every GATE pin in every mode and
       corner, and the flow's setup repair covers them like any endpoint.
       Registers whose D is a cross-chip path (the channels' returned words)
       were not given change enables.
     - Sign-off slack in func, bist and capture at slow, with the gating
       checks.
   * - R54
     - A register without a reset powers up unknown in a four-state
       simulation, its enable is then unknown, and the gate passes unknown
       edges that keep it unknown.
     - serious
     - Every change-enabled register has an asynchronous reset except the
       schedulers' ``timeout_load``, whose value is used only after a
       confirm cycle. The four-state runs are made on the gated netlists.
     - Four-state reset run on the trial's synthesized netlist (pass) and
       on the final netlist. Memory BIST over SPI on the final netlist.
   * - R55
     - The slot states and owners feed the one-cycle tag match and launch
       a subtree delay later once gated.
     - moderate
     - The tag match keeps its one-cycle budget and sign-off times it with
       the gated launch.
     - Sign-off setup at slow.
   * - R56
     - A single-bit register with a change enable gets no gate under the
       rule of two or more registers, and keeps a useless XOR.
     - moderate
     - Every change-enabled register is a vector of three bits or more
       (``change_enables.txt`` in the synthesis reports lists them), so each
       gets its gate.
     - Synthesis reports, ``make cell-origin``.
   * - R57
     - The tree-stage estimate's cut of 2.8 mW exceeds the 1.4 mW that the
       registers drew, and the enable nets' activity does not exist in the
       RTL simulation.
     - moderate
     - The estimates and the closing run take their activity from the power
       check's own simulation of the gate netlist, in which the enable nets
       exist. The rest of the cut came from the tree (fewer leaves and taps
       ahead of the gates).
     - Stand-in power of the closing run, power table.
   * - R58
     - Registers were chosen on the streaming window alone, and a register
       that changes often would cost more than it saves.
     - moderate
     - The power table gives each register group's load and clock rates in
       all three windows. A register that changes often is taken off the
       list.
     - ``make power-table`` on the closing run.
   * - R59
     - A hold buffer on D ahead of the XOR tap would delay the enable too.
     - minor
     - The gating checks run after every repair.
     - Sign-off slack after the ECO.
   * - R60
     - Removal margin at gated registers shrinks by the subtree delay.
     - minor
     - Sign-off times recovery and removal at every register.
     - Sign-off slack (recovery and removal).
   * - R61
     - Stuck-at-1 faults on the change enables' XOR and OR trees cannot be
       seen by scan.
     - minor
     - The project has no ATPG. Listed as a weakness.
     - Not covered.
   * - R62
     - A name in the list that no longer matches a register would pass
       silently and its gate would vanish.
     - minor
     - Synthesis stops when a listed name drives no register without an
       enable, and writes the count to its reports.
     - ``flow/synth.tcl``, seen to stop on the tag table's names, which
       have per-bit enables.
   * - R63
     - The BIST state could drive a macro BIST pin, where the exclusion of
       the BIST pin registers must win.
     - minor
     - Only the BIST sequencer's state, done and fail registers are on the
       list. The registers at the BIST pins keep a free clock.
     - Sign-off setup and hold in bist mode, memory BIST over SPI on the
       final netlist.

Second power recovery review
============================

The plan of the second attempt at the power target (specification,
section 7.5) was worked through from the requirements and the plan alone,
with concrete cases for a re-gated register against a reset in
mid-traffic, scan shift and capture through cloned gates, a bank port
group under one gate in the clock report, memory BIST at speed, hold at
the gated subtrees and the enables of gates moved near their registers.
Findings R64 to R72 are listed below. The trials that followed are in
``runs/R29_trials.rst`` and the closing run in ``runs/R29.rst``. The
closing run builds run R28's gates and free registers, so the findings
on gate copies and re-gated registers are covers of the trials, not of
the signed-off chip. No RTL was changed, so the reset cases gave no new
finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R64
     - The builder gives every gated clock net an H-tree of two buffer
       levels, even for two sinks, so a copy made before the tree still
       leads its registers by most of the subtree delay.
     - serious
     - Measured on the trials: the copies brought the lead from 0.8 to
       0.57 ns. Collapsing the subtree to one buffer made the gated
       registers early and hold repair gave up (trial t3). The copies stay
       off by default.
     - Trials t1 to t3 in ``runs/R29_trials.rst``. Not met by the
       plan.
   * - R65
     - A copy driving eight register clock pins and cluster wire directly
       would exceed the 150 ps clock pin slew, and sg13g2_slgcp_1 has one
       size.
     - serious
     - The builder keeps a buffer level below each copy, so no copy drives
       register pins. No register clock pin exceeded 150 ps at typical on
       the trials.
     - Tree stage of trials t1 and t2. Sign-off clocks check on the
       closing run (copies off).
   * - R66
     - Enables from across the chip keep too little margin at GATE even
       with the lead at one gate and one buffer delay.
     - serious
     - Each re-gated set was timed at global route. Channel B's cycle_ce
       (-0.806 ns) and the look-ahead word (+0.009 ns) stayed free on trial
       t2, and the closing run keeps run R28's free list. A registered
       early enable in the RTL was not made.
     - Global-route setup, including every GATE pin, on trials t1 and t2.
       Sign-off slack with its clock-gating checks on the closing run.
   * - R67
     - The plan did not say whether the copies' registers are balanced
       against the free registers at their level, which moves setup on
       the bank write word paths and hold in func and shift.
     - moderate
     - The builder balances them coarsely as before (section 8.1), and
       hold repair at the tree stage and in the ECO covers the rest. On
       trial t2 hold at global route read -0.484 ns at slow, not traced
       further.
     - Hold at global route of the trials. Sign-off hold in every mode on
       the closing run (copies off).
   * - R68
     - Copies add pins to enable and scan_en nets after placement's
       repair, over the fanout limit of 8.
     - moderate
     - Design repair runs after the copies, and the global-route stage
       repairs the scan_en tree with scan_en free of case analysis and
       stops detailed routing above 1.0 ns on that tree.
     - Sign-off electrical check. Scan_en line before detailed route in
       ``runs/R29.rst``.
   * - R69
     - One gate at the root of a bank port group leads the group by its
       subtree delay, and its change enable compares about 26 bits that
       arrive over the crossbar's request hop.
     - serious
     - The row was dropped from the plan. Bank port registers keep a free
       clock.
     - Tree-stage stop on a judged register behind an inferred gate.
   * - R70
     - Gating a bank port group would put the BIST pin registers behind a
       gate and contradict the free list of section 8.1.
     - moderate
     - Dropped with R69.
     - As R69.
   * - R71
     - A balance round that moves or resizes a gate shifts its GATE check
       after the last timing repair, and the gate cannot be sized.
     - minor
     - The ECO's setup and hold repair in every mode and corner follows
       the balance, and a round that loses setup is undone by its guard.
     - ECO table in ``runs/R29.rst``. Sign-off slack.
   * - R72
     - Registers of the two netlists of the capture check need not share
       names, and an unmatched register could drop out unnoticed.
     - minor
     - The check matches by instance name, then by the register on the Q
       net, and one unnamed flop by the registers at its D input. Any
       register left unmatched fails the check.
     - ``make capture-check``, seen to fail on a renamed register and on a
       gate tied open. R42 is covered by it.

Third power recovery review
===========================

The third attempt registers the enables from across the chip a cycle early
in the RTL, so that each gate takes its GATE from a register beside it
(``G_open``, named ``cycle_open``, ``die_open``, ``poll_open``,
``word_open``, ``return_open`` and ``ahead_open`` in the RTL). The plan was
worked through from the requirements and the plan alone, and then through
its RTL as it landed, with concrete cases for a registered enable against a
reset of its own domain in mid-traffic and in the first cycle after it
ends, loads that the enable must not miss, scan shift and capture through a
gate fed by a registered enable, memory BIST at speed and hold at the gated
subtrees. Findings R73 to R81 are listed below.

Four checks were written for these cases. ``make lockstep`` runs all nine
runs of the locked testbench with every changed module (``nb_core``,
``cpl_queue`` and both instances of ``chan_engine``, ``chan_sched`` and
``chan_phy``) shadowed by release 1.3's RTL on the same inputs, and
compares every output of the release 1.3 module at both core_clk edges. ``make lockstep-handoff`` runs a unit testbench of
``chan_engine`` beside release 1.3's engine for two cases that the locked
testbench does not reach: a page handed to the completion queue in the
second strobe cycle of an address byte for another die, and a park request
at each of the three strobe phases of a data-out. ``make
formal-phy-ahead`` proves by induction that ``chan_phy``'s look-ahead
outputs equal the next cycle's ``boundary`` and ``read_valid``, and must
refute a copy whose boundary look-ahead ignores a bus cycle starting in the
same cycle. ``make formal-gate-open`` proves by induction, on
``chan_engine`` from reset with free inputs and a reset possible in any
cycle, that every register behind the cycle, die, poll, word and return
gates keeps its value across each edge at which its ``G_open`` was low,
with each gate modelled as passing the clock, and proves the same of the
look-ahead word in ``cpl_queue``. It must refute a copy that clears
``cyc_ce`` behind the cycle gate on a park request, and one whose
look-ahead word gate opens only on a fetch issue. The four pass on the RTL
of commit 840af49, with 432,028 compared cycles in each of the eight
shadowed instances in the resets run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R73
     - The plan computes ``G_open`` from the unit's own state and inputs
       of the cycle before, which cannot see a load caused by another
       unit's registered output. CORE_RESET sets ``quiesce_req`` at an
       edge, and in two data-out cycles of three the scheduler's cycle gate
       is closed in the next cycle. A copy of the RTL that clears
       ``cyc_ce`` behind the gate on the park keeps CE# low
       (``cha_ce_n`` e instead of f), ``quiesce_ack`` never rises and the
       core reset is never applied. The same holds for ``bist_start`` (a
       one-cycle pulse) in ``u_mbist``, the builder's clear on
       ``link_back_reset``, alloc, free and bind in ``u_tags``, the slot
       events in ``u_slots``, and the same-cycle grants ``spare_grant``,
       ``page_ready_ready`` and ``cpl_ready``.
     - serious
     - The park registers (``phase``, ``cyc_valid``) keep the free clock
       and ``cycle_ce`` reads zero while the phase is parked. The die gate
       opens for the whole fill wait and for as long as a page or
       completion waits for its hand-off. The tag table, slot pool and
       BIST sequencer are not gated. Any of them gated later must take a
       look-ahead from the source, which is the source register's next
       value.
     - The resets run of the locked testbench, ``make lockstep`` and
       ``make formal-gate-open`` pass on commit 840af49. The copy fails
       the resets run, ``make lockstep-handoff`` at two of the three
       strobe phases, and the proof at step 18 from reset.
   * - R74
     - The locked testbench cannot tell whether the open terms are there.
       Five copies of the RTL, each without one term, pass all nine runs
       of ``make lockstep`` with no mismatch. Four of the terms look
       redundant on reading (fill wait and ``fill_done`` in the die and
       cycle gates, the idle phase in the poll gates, ``fetch_issue`` in
       the look-ahead word gate), which the gate proof leaves undecided at
       its depth of 6, but without ``page_ready_valid`` in the die gate a page
       taken in the second strobe cycle of another die's address byte is
       missed, the die stays in DIE_XFER and its next read never starts.
       Mutants that drop a term therefore survive, and they do not only
       hold a gate open.
     - serious
     - The term is in the RTL. The invariant that each gated register
       changes only while its gate is open is proved for every gate of
       the engines and the completion queue, because no run of the locked
       testbench reaches the cases. A mutant that drops the term is a
       survivor that the locked testbench cannot catch and that does not
       only hold a gate open, so it is listed with these two checks as its
       cover.
     - ``make lockstep-handoff`` passes on commit 840af49 and fails
       without the term (``ce_n`` f instead of e at 66,090 ns). ``make
       formal-gate-open`` proves all 15 gates, and without the term its
       induction fails.
   * - R75
     - The 15 new gates are RTL gates (``u_gate_cycle``, ``u_gate_die``,
       four ``u_gate_poll`` in each scheduler, ``u_gate_word`` and
       ``u_gate_return`` in each engine, ``u_gate_ahead`` in ``u_cpl``),
       while the gate copies of the tree script and the planned gate
       subtrees select ``cgate_N`` only. These gates then keep the
       builder's two buffer levels and lead their registers by about
       0.57 to 0.8 ns (R64). ``cycle_ce`` and ``cycle_gap`` launch that
       much later into ``ce_match`` and ``cycle_ready``. On run R29, with
       a free clock, the worst setup at slow into ``u_chan_a.u_phy.re_n``
       (a judged pad register) starts at ``u_sched.cycle_ce[0]`` with
       +0.629 ns, and into ``u_chan_b.u_sched.cyc_byte[5]`` (free) at
       ``die_state[9]`` with +0.681 ns, so both go to about -0.17 to
       +0.11 ns. Paths from free registers into the gated ones lose the
       same hold margin, and at fast on run R29, 565 of the 584 D inputs
       of these registers had less than 0.6 ns of hold slack (least
       +0.087 ns).
     - serious
     - The tree script must build the subtrees of the RTL gates in the
       engines and the completion queue as it does those of the inferred
       gates, or the lead must be shown to fit.
     - Trials of ``runs/R30_trials.rst``: with the builder's subtrees
       the die state launched 0.4 ns late and setup at global route read
       -0.337 ns. The tree script now builds the subtrees of 13 of the
       gates (the cycle gates stay with the builder), whose lead is
       0.21 to 0.55 ns, and the closing run's global route met the
       detailed route's setup bar at +0.152 ns with hold within its bar.
   * - R76
     - In a cycle held in reset the phy's look-ahead can be wrong: a bus
       cycle offered during reset leaves ``boundary_ahead`` low while the
       first cycle after release is a boundary.
     - moderate
     - Every ``G_open`` resets to 1 on the reset of its own group, so the
       first cycle after any reset finds every gate open.
     - ``make formal-phy-ahead`` proves the look-ahead whenever the cycle
       before was out of reset, and without that condition it finds the
       case in two steps. ``make formal-gate-open`` lets every reset fall
       in any cycle, the link reset's clear of the frame builder
       included. The resets run under ``make lockstep`` (core reset and
       ``rst_n`` in mid data-out, link reset while a page leaves, each
       with an access in the first cycle after release).
   * - R77
     - ``boundary_ahead`` and ``read_ahead`` are new ports of ``chan_phy``
       and inputs of ``chan_sched``. A proof of either module at its own
       ports either leaves them free and fails, or assumes them and proves
       nothing about the other side.
     - moderate
     - Port equivalence is shown at the ports of ``chan_engine``, which
       are release 1.3's and ``scan_en`` (low outside scan).
     - ``make lockstep`` compares the engines, and the schedulers and
       phys at the ports they share with release 1.3, with no mismatch.
       ``make rtl-equiv`` proves both ``chan_engine`` instances equal to
       release 1.3 at their ports by 8-step induction, reset included
       (verification document, section 5.7).
   * - R78
     - An induction proof against release 1.3 meets states that no reset
       reaches: release 1.3 clears ``cyc_ce`` in the unused phase codes 9
       to 15, the new RTL masks it in SEQ_PARKED only, phy phase 3 gives
       no boundary, and ``return_word`` now loads only on an arrival.
     - moderate
     - The proof takes as strengthening invariants the legal phase codes
       of both modules and equality of ``return_word`` in the cycles that
       use it.
     - ``make rtl-equiv`` closes the induction with these invariants and
       the equality of every register that both versions hold, and proves
       ``chan_engine`` and ``cpl_queue``. An earlier eqy run on ``chan_engine`` against release 1.3, with the
       gates modelled as passing the clock (which R74's proof allows) and
       ``scan_en`` low, proves 827 of its 839 partitions by name and fails
       on exactly the 12 that hold these differences (``cyc_ce`` and the
       ``cycle_ce`` nets, ``return_word``, and ``timeout_load``, which now
       has a reset).
   * - R79
     - In capture a gated register loads only if its ``G_open`` was
       loaded with 1, whatever its own load condition, and ``G_open``
       itself captures its next value on the free clock. The capture
       check's reference netlist keeps every RTL gate and its ``G_open``,
       so the 15 new gates are compared against themselves, and its
       report counts only ``cgate_N``.
     - moderate
     - A wrong open term is covered by the RTL checks of R74 and
       sign-off's rtl and equiv checks of the netlist. The capture check
       turns every RTL gate of its reference into a load enable from the
       gate's latched enable, so the final netlist's RTL gates, their cell
       copies and subtrees are judged as the inferred gates are.
       ``--tie-gate`` takes an RTL gate instance and ties every copy of
       its cell, and the check fails on a tied gate that the capture
       cannot show (open, or no register with D other than Q).
     - On run R30 the tied gates could not show: ``cgate_24`` gates the
       change-enabled ``u_cpl.built_count``, and the old tie code found
       no escaped RTL gate name. On the global-route database of the same
       RTL the check passes on 6,612 registers and fails with
       ``cgate_69`` (22 mismatches), ``u_core.g_queue[0].u_queue.g_entry[0].u_gate``
       (23) and ``u_core.u_chan_a.u_sched.u_gate_die`` (1) tied high
       (verification, section 5.6.1). On run R31's final netlist it
       passes as built and fails with the same three gates tied high
       (22, 23 and 1 mismatches).
   * - R80
     - ``cycle_ce`` now passes a multiplexer on ``phase`` before the
       ``ce_match`` compare, one more level on the path through
       ``cycle_ready``.
     - minor
     - Timed like any path.
     - Setup at global route (+0.152 ns on run R30) and sign-off's
       setup, +0.032 ns at slow on run R30.
   * - R81
     - The plan's estimate of 1.0 to 2.0 mW counts the tag table, the
       BIST sequencer and the slot pool (0.98 mW of free registers on run
       R29), which are not gated because each needs look-ahead ports
       (R73). The 17 ``G_open`` registers and 15 gates add about 0.1 mW of
       clock pins in every window, the BIST pass of bank 4 included.
     - minor
     - The closing run measures the saving by group. The groups gated
       here are idle in the BIST windows.
     - ``make power-table`` on run R30: the free registers of the
       schedulers, engines and completion queue fell from 3.88 to
       1.08 mW, and the RTL gates with their subtrees drew 0.46 mW more
       than on run R29.

The following cases gave no finding on commit 840af49. The schedulers'
``timeout_load`` now has its reset (R54), and no port of either engine
differs from release 1.3 in any run of ``make lockstep``. The four-state
reset run passes on the synthesized netlist in func and test_mode with no
unknown control output, so every new gate's latch settles from its
enable's reset value. In shift mode
scan_en opens every new gate through SCE, and each ``G_open`` is an
ordinary scan flop on the free clock. A command in the first cycle after a
die goes ready is taken only in the idle phase, which opens the cycle, die
and poll gates, because the status wait is counted as idle-ahead. A
completion queue entry read in the cycle after its append sits behind its
own RTL gate with a combinational enable, which this change leaves alone.
The look-ahead word gate opens in every cycle that starts with a fetch
out, and a link reset only keeps it open a cycle longer than needed.
Memory BIST runs with both engines and the completion queue idle, so their
new gates stay closed, and the bist run of ``make lockstep`` has no
mismatch. The enable
of each new gate is a register on the free clock. Where the gate hangs at
the leaf level, that register is clocked a leaf buffer after the gate's
own CLK pin, which adds to the hold margin at GATE, and sign-off's
clock-gating checks time it in every mode.

Closing run review
==================

Run R31 was read for the causes of run R30's clock pin slew and of the
shorts that dropped its ECO round, with the tree stage's new clock pin
report, the balance's and the ECO's round files and trials on copies of
the run's databases. Findings R82 to R86 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R82
     - Before the tree is built a clock net has no wire estimate, so the
       gate subtrees' direct-drive check read pins alone, and 11 RTL gate
       copies drove 27 to 51 fF (0.17 to 0.21 ns at typical at global
       route). The builder also hangs a lone sink straight on the H-tree
       buffer above its cluster, 962 um away for bank 2's ``ren_q``.
     - major
     - The check counts the wire from the pins' spanning length with a
       10 fF bar, and every clock pin over 150 um from its driver gets a
       local ``sg13g2_buf_2``. The tree and global route stages report
       every clock pin's edge at typical.
     - Trials c0 to c2 (``runs/R31_trials.rst``). Run R31: worst clock pin
       0.073 ns at the tree stage and 0.079 ns at global route, none over
       0.135 ns; sign-off's clock pin slew 72.7 ps at worst against 150 ps, with no ECO clock buffer.
   * - R83
     - In a session that reads a routed database the incremental global
       route routes no net, so the balance's and the ECO's detailed
       routes took each changed net on its old guide. A trunk net with
       sinks in two corridors then crossed banks 3 and 4 and kept 47
       shorts against the SRAM grid (49 in run R30's ECO).
     - major
     - A full global route after each incremental one, which routes the
       nets without wires.
     - Trials on a copy of the round's database: 47 markers before, 0
       after. Run R31: every balance round and the ECO round routed with 0
       markers.
   * - R84
     - The balance's judge read no router markers, and kept a round
       whose route left 47 shorts.
     - moderate
     - A round with markers is never kept and never passes.
     - ``tests/test_balance_rounds.py`` (fails on the old judge).
   * - R85
     - The detailed route stage held the SRAM pin nets by name, and a
       bracketed name matched nothing.
     - minor
     - The nets are found from the macros' pins.
     - ``tests/test_macro_nets.py`` (the name match misses two of four
       nets). Run R31 left no overflow, so the hold was not exercised.
   * - R86
     - A balance tap drawn from a tree net 819 um away
       (``clkrep_balance_2_94`` ahead of ``clkbuf_6_13_0``) leaves bank
       5's ``ren_q`` within the limit at slow but 0.171 and 0.184 ns from
       the mean at typical and fast, because the long branch's wire delay
       does not scale with the corners as the trunk's cells do, and the
       balance predicts its moves at slow.
     - major
     - Closed on run R32 (section "Three-corner balance review", R87 to
       R91).
     - Run R31's balance report and clock report; run R32's clock report.

Three-corner balance review
===========================

Run R31's balance rounds and clock report were read against the moves
that each round made, and the fixed balance was run as a trial on a copy
of run R31's finished database (``runs/R32.rst``, section 2) before
closing run R32. The causes of the routed spread were read on run R31's
tree stage, global route and finished databases
(``runs/R31_trials.rst``, section 5). Findings R87 to R92 are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R87
     - The balance predicted each move at slow and scaled it to typical
       and fast by the port register mean's ratio. A bypass of the tap at
       the end of an 819 um branch was predicted at -0.216 ns and moved
       bank 5's ``ren_q`` by -0.002, +0.019 and +0.025 ns at slow,
       typical and fast, and a resize of the repeater ahead of it moved
       it by -0.061, -0.013 and +0.007 ns.
     - major
     - Each move is split into a cell part and a wire part with their own
       corner factors (backend document, section 2.6). A move that
       leaves a point driven across more than 552 um, where the wire part
       parts from the trunk by 20 ps at fast, is not made.
     - ``tests/test_balance_model.py`` (fails without the model).
   * - R88
     - The rehang looked only one tree level up from the head of the
       branch and took the earliest pin, so bank 5's ``ren_q`` group had
       no move in run R31's rounds 3 and 4 (aim -0.215 ns).
     - major
     - Every cell of the branch up to the first shared net may be hung on
       a nearby net of the same clock root that is not below it, and the
       candidate with the smallest predicted three-corner result is
       taken.
     - Trial T1 round 1: ``clkrep_balance_2_94`` hung 104 um away on
       ``clknet_6_44_0``, ``ren_q`` from +0.301, +0.257 and +0.223 to
       +0.036, +0.059 and +0.071 ns.
   * - R89
     - The judge kept a round on less total excess while one corner's
       spread grew (run R31's round 2, fast from 0.238 to 0.244 ns).
     - moderate
     - A round is kept only if no corner's spread grows and the worst
       corner's shrinks. The next round starts again from the best one
       and skips the groups that the refused round took further out.
     - ``tests/test_balance_rounds.py`` (fails on the old judge).
   * - R90
     - At its round limit the judge ended with the same words whether
       or not the clock report passed, and the limit of four rounds was
       set for run time alone.
     - minor
     - The limit is six rounds, two refused rounds in a row also end the
       stage, and an end without the report's pass says "not done" with
       the corners that fail.
     - ``tests/test_balance_rounds.py``, run R31's round 4 figures (fails
       on the old judge).
   * - R91
     - The routed port register spread starts at 0.364 ns at slow on run
       R31 against 0.161 ns estimated at the tree stage, mostly because
       the two level-1 links of the H-tree detour round the bank column
       (1,155 and 814 um against spans of 267 and 269 um) and long tap
       repeaters come out 1.35 to 1.51 times their Steiner length.
     - moderate
     - None in the tree: trial c3, which balanced the tree stage on a
       global route, overflowed (287 boxes) and missed setup by 1.032 ns.
       The routed balance corrects the spread.
     - ``runs/R31_trials.rst``, section 5 (trial c3 not taken).
   * - R92
     - The balance took out the tap of bank 7's SRAM, 0.81 ns ahead of
       its port registers, without looking at the cell above it, and the
       repeater 700 um away then drove both clock pins at 0.673 ns against
       the macro's 0.595 ns limit at slow. The ECO splits register clock
       wires only, so it kept the two misses (run R32's first call).
     - major
     - A macro's tap is taken out only where the cell above lies within
       the branch bar of its pins.
     - Run R32 (resumed call): no slew miss after the ECO.


Release 1.4 interface review
============================

Release 1.4 was checked against the interface specification, the
requirements and IEEE 1800-2017, and its documents were read as a user of
the chip reads them. Findings R93 to R101 come from that reading, and
R102 and R103 from run R33, the closing run of release 1.5
(``runs/R33.rst``). They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R93
     - The spare RAM arbiter's index ``2'(int'(last_q) + step)`` is
       signed (IEEE 1800-2017, section 6.24.1), so channels A and B read
       an index out of range, which is x in a simulator that follows the
       standard, and Icarus never grants them.
     - major
     - The index is computed unsigned. Every size cast of a signed
       expression that meets an unsigned value in the RTL is made
       unsigned as well.
     - ``make spare-arbiter`` (Icarus), ``tests/test_spare_arbiter.py``.
   * - R94
     - The scheduler takes the lowest die first for starts and polls, so
       a busy die of high index beside three reading dies is never polled
       again and its erase neither completes nor times out, and dies 2,
       3, 6 and 7 read no page in the read workload.
     - major
     - Starts, polls and waiting completions rotate from the die served
       last, and a due poll goes ahead of a waiting data-out once per die.
     - Runs ``starve`` and ``workload`` (every die reads a page).
   * - R95
     - After a status read that ends a program, erase or die reset, CE#
       rises and the next command for the same die starts T_RHW after the
       CE# fall (E + 22 where E + 16 is due at T_RHW 13), and polls come
       15 cycles later than T_POLL.
     - moderate
     - T_RHW runs from the end of the RE# cycle and T_CS from the CE#
       change, side by side. The die stays selected while its completion
       is taken. The poll timer counts from the start of the poll.
     - Run ``turnaround``.
   * - R96
     - The link reset frame is queued when the link reset begins, so it
       leaves ahead of frames whose events came during the link reset.
     - moderate
     - The frame is queued at the release, after every completion and
       read page offered by then.
     - Run ``linkreset``.
   * - R97
     - A core reset inside a link reset that outlasts it clears the link
       reset state, and the link reset frame is sent after the core reset
       frame.
     - moderate
     - The order of the two resets is kept outside the queue state until
       LINK_RESET is cleared. The reference model's order of steps in one
       CONTROL write is mended to match.
     - Run ``linkreset``, model cases 21 to 25.
   * - R98
     - The hand-off SDCs carry the slow corner's read loop split at every
       corner.
     - moderate
     - One SDC for each mode and corner (integration notes, section 9).
     - ``scripts/check_views.py`` and its tests.
   * - R99
     - ``pad_vss_w0`` had no feed into the core ring, since its span lay
       beyond the west ring's end.
     - moderate
     - ``pad_vss_w0`` and ``pad_iovss_w0`` swap places, and the grid stage
       stops on a pad that it cannot feed.
     - Grid stage of run R33 (ten feeds), floorplan check.
   * - R100
     - The tree stage aims the RE# taps at 1.6 ns from a superseded 8.3 ns
       budget.
     - minor
     - The target is derived from the slow corner's 7.8 ns in the
       backend document, section 2.2.
     - Sign-off of run R33 (RE# output at slow).
   * - R101
     - The interface specification, the specification and the
       integration notes leave 13 points to guess and state three things
       that the design does not do (RE# lead, read loop budget, frames not
       taken at a second link reset).
     - minor
     - The sentences are corrected in place.
     - Reading of the three documents.
   * - R102
     - The balance judge refused run R33's round 4, which brought the
       port register spread at slow from 0.162 to 0.110 ns, because fast
       grew from 0.091 to 0.097 ns, and round 5 repeated the same moves,
       so the stage ended over the clock report's limit.
     - major
     - A corner may grow as long as it stays within the margin of
       0.120 ns (commit 33c05a4).
     - ``tests/test_balance_rounds.py``, case r33 (fails on the old
       judge). In run R34, where no round met the rule, the clock report
       passes at every corner.
   * - R103
     - Bank 9's SRAM clock pins come out 0.709 ns ahead of their port
       registers at slow on run R33 against 1.310 ns at the tree stage:
       the routed feed from ``clkrep_g_bank_9`` to ``clktap_g_bank_9``
       is 0.500 pF with 0.519 ns of wire delay and a 1.011 ns edge, and
       the balance can only take a macro's tap out, which its branch bar
       refuses.
     - major
     - The balance's macro step offers a cut of such a feed at
       its routed middle or a resize of its driver. On a copy of run
       R33's finished database the first model passed the balance in
       round 2 (bank 9 at 0.991 ns), and the committed model brought bank
       9 to 1.015 ns in round 1 but not the spread to a pass
       (``runs/R33_trial_macro.rst``). On run R34 every SRAM came out
       inside the window from the routed database on (1.000 to 1.276 ns
       at slow), so the step made no move.
     - Clock report of run R33 (fails), of run R34 (passes).

Release 1.5 review
==================

Release 1.5 was checked against the interface specification, the
requirements and the record of run R33. Findings R104 to R106 are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R104
     - Reads on dies 0, 1, 4 and 5 end their data phases during a link
       reset, and after its release a bad frame's completion (82h) is
       queued behind the link reset frame. A second link reset while the
       first read data frame is on the link then gives four read data
       frames, 85h and the 82h after its release, and no link reset frame
       after the 82h, because a release started a link reset entry only
       while none was held (interface specification, section 8.3).
     - major
     - Every release owes a link reset entry of its own, also while an
       earlier one is queued, which is appended after every completion
       and read page offered at that release. The queue holds two link
       reset entries and has 49 entries in all, and a third owed entry is
       appended once the oldest has been sent.
     - Run ``linkreset`` (second link reset), ``make cpl-queue`` (two and
       three releases), model case 26. The run and the unit test fail on
       release 1.5.
   * - R105
     - With T_POLL 3,000 and T_CS 60 lowered to 2 between two polls of a
       busy die, the next 70h starts 2,942 cycles after the previous one,
       because the poll timer was loaded with the earlier T_CS. With T_CS
       250 lowered to 2 inside a poll's select gap, the strobe falls 113
       cycles after CE#, because the phy compared its select count with
       T_CS as it ran (interface specification, sections 5.2 and 11).
     - moderate
     - The phy takes T_CS into a register at the CE# change and holds the
       gap to it. The scheduler keeps for each die the T_CS subtracted
       from its poll timer, and that die's next poll gap is at least as
       long. A CE# change without a select gap goes with the strobe only
       on a registered flag (``cycle_select_none``), so the gap compare
       stays off the path into the RE# register.
     - Run ``turnaround`` (3,000 and 250 cycles, fails on release 1.5),
       the bus monitor's select gap check in every run, ``make
       formal-phy-ahead``.
   * - R106
     - The streaming core power of run R33 is 33.32 mW against the
       33.0 mW target that run R32 met at 32.46 mW. The balance's taps
       and delays draw 0.83 mW more and the schedulers' free registers
       0.28 mW more, and the tag table's busy and slot-valid flags (63
       registers) still run on a free clock.
     - moderate
     - The tag table's flags are clocked by one RTL gate
       (``u_gate_flags``) that opens on a tag event. Synthesis gives
       change enables to the slot owner words of ``u_slots`` and to the
       schedulers' T_CS and poll load copies, so that inferred gates stop
       them. Free registers fall from 51 to 11 in ``u_slots``, from 68 to
       5 in the tag table and from 68 to 44 in each scheduler.
     - Run R34: 31.11 mW on the stand-in, 0.73 mW less in free registers
       and 1.61 mW less in the clock tree than run R33
       (``runs/R34_power_table.txt``).

Release 1.6 review
==================

Release 1.6 was checked against the interface specification in RTL
simulation of link resets in a row and of timing registers written while
a channel runs. Findings R107 and R108 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R107
     - Reads on dies 0, 1, 4 and 5 end their data phases during a link
       reset. Ten releases then follow, each 0.75 to 4.5 us before the
       next link reset, so that every link reset cuts the first read data
       frame and no link reset frame is sent. At the tenth release the
       three-bit count of owed entries (link_owed) wraps from 7 to 0 and
       link_owed_bound fires. With the assertion taken out, the chip
       sends the four read data frames and then three link reset frames
       (85h) after the eleventh release, where eleven are due (interface
       specification, section 8.3). Nine releases give nine.
     - major
     - link_owed is 16 bits wide and holds at 65,535, and a release
       beyond that is not counted and fires link_owed_bound. The
       interface specification, section 8.3, states the limit.
     - Run ``linkreset``: four read data frames and then eleven link
       reset frames, and nine after nine releases. ``make cpl-queue``:
       10, 12 and 40 releases in a row. On release 1.6's RTL the run and
       the unit test stop at link_owed_bound, and without the assertion
       they give 3 frames for 11 releases and 2, 4 and 8 for 10, 12 and
       40. Passes on run R35's RTL.
   * - R108
     - With T_POLL 3,000 and T_RHW 255, a poll finds die 5 busy in the RE#
       cycle that ends at cycle 16,137. T_RHW is written 13 at cycle
       16,180, and an erase to die 6 is decided at cycle 16,198. Its 60h
       WE# cycle starts at cycle 16,210, 73 cycles after the RE# cycle,
       against 16,392 or later, because the scheduler read T_RHW when it
       chose the action and not when the gap began (interface
       specification, sections 5.1 and 6).
     - moderate
     - chan_sched registers T_RHW at every bus cycle end (rhw_gap), and
       an action after a read opens with that copy. An assertion checks
       that such an action is chosen only once the read has ended. T_WHR,
       T_ADL and T_WB, which were taken at the start of the bus cycle
       before their gap, are taken at its end as well. The interface
       specification, sections 6 and 11, gives the edge at which every
       timing register is taken.
     - Run ``turnaround``: T_RHW lowered from 255 to 13 in its gap gives
       the 60h 255 cycles after the RE# cycle (54 on release 1.6), and
       raised from 13 to 200 gives 54 cycles and then 200 in the next gap
       (200 at once on release 1.6). The bus monitor judges every gap
       against its register when the gap began, in every run, and fails
       on copies with T_RHW, T_WHR, T_ADL, T_WB or T_CS halved. Passes on
       run R35's RTL.

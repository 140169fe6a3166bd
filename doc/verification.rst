.. ---------------------------------------------------------------------
.. verification.rst : top-level testbench, runs and results
.. ---------------------------------------------------------------------

=========================
Sittellon-NB verification
=========================

1 Testbench
===========

The testbench ``tb_sittellon_nb`` drives ``sittellon_nb`` at its pins only.
It was written from the interface specification without reading the RTL
below the top module, and it neither overrides a parameter nor refers to any
signal inside ``dut``. Every run builds the same bench and picks its case with
``+test=NAME``. core_clk takes its period from ``+period_ns``, hrx_clk runs at
10 ns and spi_sck at 100 ns during SPI frames. The bench writes no file and
uses no DPI.

The files of the bench are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/tb_sittellon_nb.sv``
     - Top: clocks, reset, the design, eight dies, two bus monitors, the
       level checks of ports in reset and in test_mode, and the runs
   * - ``tb/tb_pkg.sv``
     - Die figures, host state, scoreboard, host command procedures, SPI
       requests and waits
   * - ``tb/nand_die.sv``
     - ONFI die with its own timing checks and data window
   * - ``tb/nand_bus_monitor.sv``
     - Bus-cycle phase assertions of one channel
   * - ``tb/host_link.sv``
     - Host side of the receive and transmit links
   * - ``tb/spi_master.sv``
     - SPI master, mode 0 at 10 MHz
   * - ``tb/bench.mk``
     - Quick Verilator build and runs outside signoff (``make -f
       tb/bench.mk sim``)

The scoreboard and the host procedures are static class methods, because
Verilator inlines module tasks at every call and a bench built that way took
eleven minutes to compile. The die model takes its number on a port, so the
eight dies share one compiled module.

2 Models
========

2.1 Host link
-------------

The host drives hrx_data and hrx_valid 2 ns after the hrx_clk edge and
samples hrx_ready and the transmit link in mid-cycle, which gives the value
of the next rising edge. It starts a frame only at an edge at which it has
sampled hrx_ready high. A frame may instead be given a start offset of 1 to
4 edges after the last high sample, which places it in the host's legal
response time after hrx_ready falls. Frames are separated by one idle cycle,
and hrx_data carries random bytes while hrx_valid is low. A frame sent in
answer to a received one starts at the edge after the edge that took the
last byte, which is the earliest response a registered host can make.

The host keeps its credit count as the interface specification's section on
program credits describes. A program spends a credit when the count is not
zero. A core reset frame sets the count to six less the programs sent since
hrx_ready rose. After a link reset frame, a frame that the reset cut off
without an aborted completion is sent again with its credit restored.

The transmit parser takes a frame as complete when it reaches the length of
its type. A shorter frame is dropped and is a failure unless a reset window
covers it. A longer frame, an unknown type and a credit frame with no
credits are failures.

2.2 Dies
--------

Each die decodes 00h, 30h, 80h, 10h, 60h, D0h, 70h and FFh. It holds the
page contents of the rows that were programmed, returns FFh for an erased
block and a fixed pattern otherwise, in which neighbouring bytes always
differ. Its busy times for read, program, erase and Reset are set per die by
the run. A die can be told to fail its next programs with the FAIL bit, to
stall its next operations until a Reset, and to stall its Resets too. A
program or erase with nand_wp_n low ends with FAIL after 1 us.

The die drives DQ with the byte only from tREA after RE# falls (or tCEA
after CE# falls, if later) plus 0.5 ns of flight, until tRLOH after the next
RE# fall or tRHOH after RE# rises. Outside that window it drives the
complement of the byte and releases DQ 30 ns after RE# rises, so a capture
on the wrong edge reads a wrong byte and the scoreboard fails the page. Each
channel has a pull-up, so an idle bus reads FFh.

The die checks its own cycles against the figures below. The first group
comes from the interface specification. The second group is not given there
and takes the ONFI asynchronous timing mode 5 values of the *Open NAND Flash
Interface Specification* (timing parameters section).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Check
     - Figure
     - Measured at the die
   * - tWP, tWH, tWC
     - 10, 7, 20 ns
     - WE# low, WE# high, WE# period (bus monitor, section 3)
   * - tDS, tDH
     - 7, 5 ns
     - DQ stable before and after WE# rises
   * - tCLS, tALS
     - 10, 10 ns
     - CLE and ALE stable before WE# rises
   * - tCS
     - 20 ns
     - CE# low to WE# rise
   * - tWHR
     - 80 ns
     - WE# rise to RE# fall on the same die
   * - tRHW
     - 100 ns
     - RE# rise to WE# fall on the channel
   * - tADL
     - 70 ns
     - last address WE# rise to first data WE# rise
   * - tWB
     - 100 ns
     - confirm WE# rise to the WE# fall of the next 70h
   * - tREA, tRLOH, tRHOH
     - 16, 5, 15 ns
     - data window, as above
   * - tCLH, tALH, tCH
     - 5, 5, 5 ns
     - CLE, ALE and CE# held after WE# rises
   * - tCLR, tAR
     - 10, 10 ns
     - CLE and ALE low before RE# falls
   * - tCEA
     - 25 ns
     - CE# low to data valid

The die also fails any command other than 70h or FFh while it is busy or
before a poll has seen it ready after its last confirm or Reset, a command
other than FFh as the first one after a bridge reset, data-out before a poll
found the die ready, a read past the page end, a program of other than 2,112
bytes, a column address other than zero, and DQ that differs from what it
drives.

2.3 SPI master
--------------

The master runs mode 0 at 100 ns per bit, with spi_cs_n falling half a period
before the first rising edge. It checks that spi_miso is low while spi_cs_n
is high and in the first 24 bits of a read. A frame can be cut after any
number of bits, and a write can be held before its 48th rising edge so that
a soft reset lands at a chosen moment.

2.4 Scoreboard
--------------

The host predicts at sending the code that the header decision must give,
in the order of the completion code table: bad frame, tag in use, bad die,
no credit, and die queue full when the die holds QUEUE_DEPTH open commands.
Every other command is predicted accepted. Then:

- A read data frame must carry an open read's tag, and its 2,112 bytes must
  equal the page that the die sent for that row.
- A completion must match a predicted rejection, or an open command. OK and
  FAIL need a final status of that kind read from the die after the command
  was sent. A time-out needs a stall on that die after the command was sent,
  or the command queued behind one. Aborted by reset needs a program cut by a
  link reset.
- Program data must reach the die unchanged, for an open program of that row.
- Commands of one die complete in the order they were sent.
- Frames leave in the order of their events. A status or data-out event is
  taken at its RE# fall, with 40 ns of allowance for the internal pipeline,
  and a rejection between its header end and 400 ns later.
- The host's credits plus the programs that cannot yet have freed their
  slots never exceed six. A time-out flush frees every slot of a die ahead of
  its completions, so programs on a stalled die are left out of that sum.
- At the end of each case the CREDITS register equals the host's count with
  none waiting, TAGS_BUSY, SLOT_STATE and QUEUE_COUNT read zero and the host
  holds six credits. Where no reset has run, ERRORS, FRAMES_SENT and
  FRAMES_RECEIVED equal the host's counts.

3 Assertions at the pins
========================

The pin assertions run in every run. They are judged only after rst_n has
been released, except the checks of ports in reset, which start 40 ns after
rst_n falls. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Assertion
     - Rule
   * - WE# and RE# fall on a core_clk rising edge and rise exactly two core
       cycles later, stay high at least one cycle, and a bus cycle starts no
       earlier than three cycles after the previous one
     - Strobe phases of the bus cycle, which back the three-cycle timing
       exceptions
   * - CE#, CLE, ALE change only on a core_clk rising edge and never one or
       two cycles into a bus cycle. DQ never changes inside a write cycle
     - Boundary rule for the other channel outputs
   * - Exactly one CE# is low at every strobe fall
     - One die per bus cycle
   * - The die's data window, as in section 2.2
     - Read capture point
   * - After a status read that finds a die ready with a page waiting and a
       read slot free, the 00h that starts data-out falls within the later of
       9 cycles (c + 5) and the end of the T_RHW and T_CS gaps, when no other
       bus cycle comes between
     - Status turnaround
   * - In test_mode every CE#, WE# and RE# is high and nand_wp_n is low
     - Test-mode pin forcing
   * - While rst_n is low or CORE_RESET is set, hrx_ready and htx_valid are
       low, CE#, WE#, RE# are high, CLE and ALE are low and DQ is undriven.
       While LINK_RESET is set, hrx_ready and htx_valid are low
     - No port accepts a transfer while the logic behind it is in reset
   * - Each read data frame carries the tag of the read whose page it holds
     - At most one tag row matches a slot

4 Runs
======

The runs are listed below with the rules of the interface specification
(section numbers) and the design review findings that they cover. Die busy
times are short (read 5 us, program 10 us, erase 10 us, Reset 3 us) except
where a run sets its own.

.. list-table::
   :header-rows: 1
   :widths: 12 56 16 16

   * - Run
     - What it does and checks
     - Rules
     - Findings
   * - workload
     - Sets the dies' own gaps and poll interval over SPI. With tR 25 us and
       one read per die, both channels stream. read_mbps is the data bytes on
       both buses over 120 us from the end of the first page on each channel.
       Then six back-to-back program frames spend every credit while reads
       continue, which is the peak window. SLOT_STATE is read throughout the
       peak, and every read slot must hold its own channel's page or none.
       hrx_ready must not stay low for 100 cycles
     - 3.3, 4.2, 5.1, 5.8, 12
     - R3, R10, R16, R18, R27
   * - resets
     - Core reset in mid data-out with two programs in flight, then a
       program at the first hrx_ready edge, CORE_IN_RESET polled, CREDITS read
       and six programs with no credit returned between. Link reset while a
       read page leaves and a program frame arrives, a read and an erase at
       the first edge after release, the cut page resent in full, aborted by
       reset for the program and its credit. SPI frames cut after 30, 47, 20
       and 40 bits. rst_n in mid data-out with a SPI write while it is low
       and accesses at once after release
     - 3.7, 7.1, 7.2, 8
     - R4, R5, R7, R25, R28
   * - errors
     - Tag in use, bad die, four kinds of bad frame. Eight rejected programs
       in a row (bad die, too short, too long) and normal traffic after them.
       A program failing with FAIL, an erase under write protect. A die queue
       filled with erases and two more, plus a program. Six programs held
       behind stalled erases, then a program without credit, which must
       complete before an older read on its own die
     - 3.6, 3.7, 4.4, 4.5, 5.7
     - R2, R3, R17
   * - timeout
     - A program stall on die 2 followed by a program and a read-back of the
       same die. A stall on die 5 whose recovery Reset stalls too, so its
       queue is flushed, then recovery at the next command. A page read that
       stalls on die 3
     - 5.6
     - R2, R23
   * - order
     - Reads on three dies of each channel made ready one page time apart,
       in reverse of their sending order, with queue order checked on die 3.
       A program slot taken again by a second program within tPROG while two
       read pages leave, and a program on a tag that last served a read
     - 3.8, 4.1, 5.2, 11
     - R1
   * - flood
     - Programs on every credit for 150 us, each new credit spent at the
       first edge after its frame, while one read per die continues. Both
       channels must move pages and hrx_ready must not stay low for 100
       cycles
     - 3.3, 3.7
     - R3
   * - bist
     - BIST started 2 us into a program frame. The page must reach the die and
       every macro must pass and finish. Then a program frame started in the
       fourth cycle after hrx_ready falls, whose data must reach the die
       before the run, and a core reset that ends the run
     - 7.2, 9, 11
     - R6, R12, R26
   * - testmode
     - test_mode raised during a page read, with scan data on cha_dq and
       scan_en toggling, then rst_n and normal traffic
     - 10
     - R8
   * - protocol
     - The protocol model's counterexamples (section 4.1)
     - 3.8, 8.3, 9, 11
     - R1, R25, R26

4.1 Protocol cases
------------------

The cases in ``tests/cases/protocol/`` are driven from the pins in the
protocol run, as listed below. Where a case needs two internal events in one
core cycle, the bench can only place them near each other, and the table
says so.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - How the bench drives it
   * - back_to_back_same_tag
     - Two erases on tag 0 in consecutive frames. The second gets tag in use.
       The variant with one credit is covered by the no-credit case of errors
   * - tag_in_use_after_completion
     - The repeat on tag 1 is sent when die 4's final status is read, so its
       header meets the completion of tag 1. Either outcome is accepted, and
       exactly two completions must carry tag 1
   * - tag_reuse_after_completion
     - A read times out on die 4, and tag 1 is sent again at the first legal
       edge after the completion
   * - slot_grant_collision
     - The program header is timed to about when die 0's poll finds it ready.
       The same cycle cannot be forced from the pins
   * - link_reset_lost_frame
     - A program starts in the last legal cycle after hrx_ready falls for a
       link reset, so its header is never decided, and it is resent after the
       link reset frame. The variant (header decided) is in resets
   * - link_reset_frame_left
     - A held SPI write sets LINK_RESET right after the tag-in-use completion
       has left. That completion must not be sent again, and six credits
       must come back. The cut-frame variant is in resets
   * - rejection_overtakes_queue
     - In errors, a program without credit on die 5 completes before the
       older read on die 5
   * - bist_entry_in_flight
     - A read starts in the first cycle in which the host sees hrx_ready low
       after START. It must complete before the run, which a core reset then
       ends

5 Results
=========

The runs below were made with ``make -f tb/bench.mk sim`` on the RTL in
``rtl/`` as it stood at the time of writing, Verilator 5.046, core_clk at
7.5 ns, four runs at a time. Every run fails, so the RTL does not pass the
bench yet. The rows give the failures other than those common to all runs
(section 5.1).

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Run
     - Simulated
     - Wall
     - Failures besides tCLR and the turnaround
   * - workload
     - 383 us
     - 2.4 s
     - none
   * - resets
     - 832 us
     - 4.1 s
     - host holds 5 credits, CREDITS reads 6 (R25)
   * - errors
     - 673 us
     - 2.8 s
     - none
   * - timeout
     - 450 us
     - 3.0 s
     - none
   * - order
     - 534 us
     - 2.3 s
     - none
   * - flood
     - 452 us
     - 2.3 s
     - none
   * - bist
     - 486 us
     - 2.5 s
     - BIST_RESULT not cleared by START
   * - testmode
     - 142 us
     - 0.8 s
     - none
   * - protocol
     - 626 us
     - 3.5 s
     - two bad-frame completions after link resets

The runs take 4.3 ms of simulated time and about 24 s of wall time
together. Under ``signoff run --only design,bench`` the design check passed
and the bench check failed on the tCLR finding in all runs. The workload
printed the figures below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - FIGURE
     - Value
     - Note
   * - read_mbps
     - 87.77
     - goal 87.0, bus limit 88.9
   * - read_start_ns, read_end_ns
     - 115203.2, 235203.2
     -
   * - peak_start_ns, peak_end_ns
     - 235218.4, 362348.4
     - six program frames, 127 us

5.1 Misses in the RTL
---------------------

The misses below are listed with the run, the time and the line the bench
printed. The tests stay as they are until the design is fixed.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Miss
     - Evidence
     - Rule
   * - CLE falls at the same edge as RE#
     - Every run, first at 873.75 ns during the start-up Reset poll:
       ``die 0: tCLR 0.00 ns``. CLE stays high through the T_WHR gap after
       70h and 00h and drops when the RE# cycle starts
     - ONFI tCLR 10 ns. The interface specification lets CLE change only at
       the start of a bus cycle, which forbids the fix, so that rule needs a
       change as well
   * - Data-out command 4 cycles late after a ready status
     - workload at 67218.75 ns: ``die 1: data-out command 20 cycles after
       the status read, limit 16``. RE# falls at 67053.75 ns, CE# rises 6
       cycles later and falls at 7, and 00h follows at 20 cycles, where the
       end of T_RHW (13) allows 16. With the reset T_RHW of 24 it is 31
       against 27
     - Status turnaround, interface specification section 5.4, and the gap
       definition of section 5.1
   * - Credit of an aborted program lost
     - resets: the page of tag 0 is cut at 585 bytes (412252 ns) and sent
       again in full, which is correct. The program on tag 26, cut by the
       same reset, completes at 478852 ns with ``82 1a 07 00``, the link
       reset frame at 478882 ns carries 00, and no later frame returns the
       credit. At 567307 ns CREDITS reads 6 while the host holds 5
     - Section 8.3: aborted by reset returns its credit (R25)
   * - Rest of a frame in progress at link reset release is decoded
     - protocol at 260723.40 ns: completion ``82 18 08 00``, a bad frame with
       tag 24 that the host never sent, after the program frame that spanned
       the link reset. The same at 389183.40 ns with tag 21
     - Section 8.4: the receiver drops bytes until hrx_valid has been low
       for a cycle (R4)
   * - BIST_RESULT not cleared by START
     - bist at 328029.10 ns: BIST_RESULT reads 07FF0000 right after START,
       and still 07FF0000 after a core reset ended the second run
     - Section 7.2, BIST_RESULT cleared by START

5.2 Checks seen to fail
-----------------------

Besides the misses above, which show the tCLR, turnaround, credit and
register checks failing, two faults were put into the bench for one run
each and then removed. A data window 10.5 ns late made the status bytes
read wrong, and the dies failed the commands that followed. A core clock
edge offset of 1 ns made every channel output fail the phase assertions.

6 Open items
============

- Nothing in the bench is judged against a gate-level netlist yet, and the
  mutant and coverage checks of signoff have not been run, because no run
  passes on the RTL.
- The status turnaround limit of c + 5 is never the binding one at legal
  die timing, since T_RHW of 13 cycles ends later. The assertion checks the
  gap end in practice.
- DQ driven by the bridge while a die drives is caught only where the two
  values differ in a way that the simulator's resolution shows.
- After a link reset, a frame that the host finished just before the reset
  and that was still in the receive FIFO is lost without a trace, and the
  interface specification gives the host no way to learn of it. The runs keep
  the host idle around the reset, so this is not tested.
- After rst_n the bench accepts a core reset frame as the first transmit
  frame but does not require it. The interface specification does not say.
- A credit-count reset at the core reset frame is ambiguous when the host
  sends programs between the rise of hrx_ready and that frame. The host model
  counts them off, as section 2.1 says.

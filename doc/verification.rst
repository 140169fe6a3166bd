.. ---------------------------------------------------------------------
.. verification.rst : top-level testbench, runs and results
.. ---------------------------------------------------------------------

=========================
Sittellon-NB verification
=========================

1 Testbench
===========

The testbench ``tb_sittellon_nb`` drives ``sittellon_nb`` at its pins only.
Every check is stated from the interface specification. The RTL below the
top module was read only to see what a surviving mutant changes. The bench
neither overrides a parameter nor refers to any signal inside ``dut``. Every run builds the same bench and picks its case with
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
       level checks of ports in reset and in test_mode, the transmit link
       clock checks, and the runs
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

Reads from the background stream take their tags in turn from a range of
the table, and each run starts the turn at a different tag, so that the
stream does not keep using the lowest free tags.

The host keeps its credit count as the interface specification's section on
program credits describes. A program spends a credit when the count is not
zero. A core reset frame sets the count to six less the programs started
since hrx_ready rose, and less the programs that are still waiting in the
host, which keep the credit they took. After rst_n the count is six and no
core reset frame may arrive. After a link reset frame, a frame that the
reset cut off without an aborted completion is sent again with its credit
restored. Where a run reads FRAMES_RECEIVED during the link reset, the frames
beyond that count are the ones sent again.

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
RE# fall or tRHOH after RE# rises. A die whose CE# is high by tRLOH after
an RE# fall never drives. Outside that window it drives the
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
     - CE# low to WE# rise, or T_CS + 2 core cycles when T_CS is written
       below that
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
rst_n falls. The two checks of the transmit link are also held off in
test_mode, where htx_clk carries core_clk. The assertions are listed below.

The SPI master records each write to a gap register (T_CS, T_WHR, T_RHW,
T_ADL, T_WB) at its 48th rising edge, and rst_n restores the reset values.
A write reaches core_clk through a synchronizer some cycles after that
edge, and the specification gives no figure for that, so for a gap that
begins within 200 ns after the edge either value is accepted. No present
run needs this allowance, and all twelve runs pass with it at zero.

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
       bus cycle comes between. T_RHW and T_CS are taken as they stood when
       their gaps began
     - Status turnaround
   * - Every gap is at least its register as it stood when the gap began:
       T_RHW from the end of an RE# cycle to the next WE# fall, T_WHR from
       the end of a WE# cycle to the next RE# fall, T_ADL from the end of an
       address cycle to a data cycle, T_WB from the end of a confirm cycle
       (30h, 10h, D0h, FFh) to the first 70h of that die, and T_CS from a
       CE# fall to the first strobe
     - A timing register takes effect at the next gap that starts after the
       write (sections 5.1, 6 and 11)
   * - In test_mode every CE#, WE# and RE# is high and nand_wp_n is low
     - Test-mode pin forcing
   * - While rst_n is low or CORE_RESET is set, hrx_ready and htx_valid are
       low, CE#, WE#, RE# are high, CLE and ALE are low and DQ is undriven.
       While LINK_RESET is set, hrx_ready and htx_valid are low
     - No port accepts a transfer while the logic behind it is in reset
   * - Each read data frame carries the tag of the read whose page it holds
     - At most one tag row matches a slot
   * - Every htx_clk edge follows the same edge of hrx_clk within 2.5 ns
     - htx_clk is hrx_clk forwarded, not inverted. The models have no delay,
       so a quarter period is ample
   * - htx_data, htx_valid and hrx_ready change only within 5.5 ns after an
       htx_clk rise
     - The host samples them at the next rise with 4.5 ns of setup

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
       hrx_ready must not stay low for 100 cycles, and every die must read
       at least one page over the run
     - 3.3, 4.2, 5.1, 5.8, 12
     - R3, R10, R16, R18, R27
   * - resets
     - Core reset in mid data-out with two programs in flight, then a
       program at the first hrx_ready edge, CORE_IN_RESET polled, CREDITS read
       and six programs with no credit returned between. Their dies take 80 us
       over the start-up Reset, so the programs fill slots 4 to 9 in order,
       starting on channel B, and SLOT_STATE is read during each frame as in
       flood. Link reset while a
       read page leaves and a program frame arrives, a read and an erase at
       the first edge after release, the cut page resent in full, aborted by
       reset for the program and its credit. Two more link resets, one on
       each channel, whose SPI write ends 4.5 core cycles before the last
       RE# rise of a page, so that the link reset frame is queued as the
       page is handed over. Both pages must still leave. SPI frames cut
       after 30, 47, 20 and 40 bits. rst_n in mid data-out with a SPI write
       while it is low and accesses at once after release. Then the cases
       of section 4.2
     - 3.7, 4.2, 4.3, 7.1, 7.2, 8
     - R4, R5, R7, R25, R28
   * - errors
     - Tag in use, bad die, four kinds of bad frame. Eight rejected programs
       in a row (bad die, too short, too long) and normal traffic after them.
       Then 25 pairs of a 7-byte program and a one-byte bad frame, whose
       completions carry a returned credit and none in turn, through all 49
       entries of the completion queue. 24 one-byte bad frames back to back
       while a read page holds the transmit link, the host taking edges 2
       and 4 after each fall of hrx_ready: the rejections sent and not yet
       answered once the host has stopped may not exceed 13 (completion
       reserve, 4.6). A program failing with FAIL, an
       erase under write protect. A die queue filled with erases and two
       more, plus a program. Six programs held behind stalled erases, then a
       program without credit, which must complete before an older read on
       its own die
     - 3.6, 3.7, 4.4, 4.5, 4.6, 5.7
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
     - Six erases of 100 us, then six programs to dies 0, 4, 1, 5, 2 and 6,
       which take slots 4 to 9 in order because no slot can free before the
       last header. SLOT_STATE is read during each frame: the newest slot is
       in host write, the older ones are full, and from the fifth frame they
       may also be owned by their own channel. Reads on dies 3 and 7 (tags 27
       and 26) go between the third and fourth programs, so that read slots
       fill while every program slot holds its spare bytes. Then programs on
       every credit until 200 us, each new credit spent at the first edge
       after its frame, while one read per die continues. Both channels must
       move pages, at least eight programs must be sent and hrx_ready must
       not stay low for 100 cycles
     - 3.3, 3.7, 4.2, 4.3
     - R3
   * - bist
     - BIST started 2 us into a program frame. The page must reach the die and
       every macro must pass and finish. Then rst_n, with BIST_DONE set
       before it, and the reset values after it as given below. Then a
       program frame started in the fourth cycle after hrx_ready falls,
       whose data must reach the die before the run, and a core reset that
       ends the run. A third START must clear the DONE bits that the cut run
       left, and a core reset ends that run too
     - 7.2, 8.1, 9, 11
     - R6, R12, R26
   * - testmode
     - test_mode raised during a page read, with scan data on cha_dq and
       scan_en toggling. Then rst_n is pulsed with test_mode still high and
       scan_en low: hrx_ready and htx_valid must be low while rst_n is low,
       and hrx_ready must be high 20 core cycles after it rises, because
       every domain runs on core_clk and takes rst_n directly. Then rst_n
       with test_mode low, the reset values as given below, the ten timing
       registers at their reset values, and normal traffic
     - 6, 7.2, 8.1, 10
     - R8
   * - protocol
     - The protocol model's counterexamples (section 4.1)
     - 3.8, 8.3, 9, 11
     - R1, R25, R26
   * - starve
     - Dies' own gaps and T_ERASE_TIMEOUT FFFFFFh. An erase on die 7 (10 us)
       while reads (tR 3 us) are kept two deep on dies 4, 5 and 6. The erase
       must complete within its busy time and two page times. A stalled
       erase on die 7 with T_ERASE_TIMEOUT 2,000 must complete with die
       time-out within that time and two page times, and a further erase
       after the recovery Reset must complete. Over at least six page times
       no die of 4 to 6 may wait four page times for a page
     - 3.5, 5.2, 5.6
     - none
   * - turnaround
     - One active die per channel, T_CS 2 and T_WHR 10. For T_RHW 0, 1, 3, 6,
       7 and 13 an erase on die 1 and a die reset on die 6 are each followed
       by a read or an erase, and a program on die 2 by a die reset. The
       command byte after a status read that finds the erase, die reset or
       program done must start by E + 9 or E + 3 + T_RHW, whichever is
       later, with E the RE# fall of that status read, and a read's data-out
       00h by E + 7 or E + 3 + T_RHW. Then polls of one busy
       die on each channel must be exactly T_POLL apart, for T_POLL 40, 133
       and 700. Then die 0 is kept busy by a long erase under T_POLL 3,000.
       With T_CS 60 lowered to 2 at 653 cycles after a 70h, no two 70h of
       the die may be less than 3,000 cycles apart. With T_CS 250 lowered
       to 2 at 108 cycles after the CE# fall of a poll, that poll's 70h
       must start 250 cycles after the fall. Last, die 5 is polled every
       3,000 cycles through a 200 us erase. T_RHW 255 is lowered to 13
       with its final SPI edge 40 cycles after a status RE# cycle ends,
       while CE# is high, and an erase to die 6 is sent at once. Its 60h
       must start 255 cycles or more after that RE# cycle. T_RHW 13 raised
       to 200 in the same way must leave that gap below 200 cycles, and an
       erase to die 7 sent after the next status read must wait 200
     - 5.1, 5.2, 5.4, 6, 11
     - R105
   * - linkreset
     - Reads on dies 1 and 6 (4 us) and an erase on die 3 (20 us), with
       LINK_RESET set while all three are busy and held until both pages
       and the final status have been read. FRAMES_RECEIVED is read before
       the release. The frames after release must be two read data frames
       and a completion in event order, then the link reset frame. Then, on
       an idle link, CONTROL is written LINK_RESET, both resets,
       LINK_RESET and 0, twice, which must send the core reset frame alone.
       LINK_RESET set with CORE_RESET or during it and cleared in a later
       write must send the core reset frame and then the link reset frame.
       Last, reads on dies 0, 1, 4 and 5 (tags 12 to 15) end their data
       phases during a link reset. After its release a one-byte bad frame
       is queued behind the link reset frame, and a second link reset cuts
       the first read data frame. After the second release the frames must
       be four read data frames, the link reset frame, the completion of
       the bad frame and a second link reset frame, and nothing more.
       Then reads on the same dies end during a held link reset, and the
       link is released and set again ten times, with the SPI write that
       sets it starting 0.75 to 4.5 us after each release, so that every
       link reset cuts the first read data frame.
       FRAMES_RECEIVED is read before every release. After the eleventh
       release the frames must be the four read data frames and then
       eleven link reset frames, and ten pages must have been cut. The same
       case with nine releases must give nine
     - 3.8, 8.3, 11
     - R104

The bist and testmode runs read the registers below as their first SPI
accesses after rst_n rises, once hrx_ready is high at the pin, and compare
all 32 bits with the values given. Every die is then still in its start-up
Reset, which lasts 3 us from its FFh, so both engine idle bits must read 0.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Register
     - Value
     - Fields
   * - STATUS
     - 20h
     - hrx_ready 1. CORE_IN_RESET, LINK_IN_RESET, BIST_BUSY, BIST_DONE,
       BIST_FAIL and both engine idle bits 0
   * - BIST_RESULT
     - 0
     - No macro has failed or finished
   * - CONTROL
     - 0
     - CORE_RESET, LINK_RESET and WP_N 0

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

4.2 Reset-edge cases
--------------------

The resets run ends with the three cases below, which the interface
specification settles in its sections on program credits, the core reset
and the host link reset.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - How the bench drives it and what it checks
   * - rst_n during a core reset
     - rst_n is pulsed 2 us after CORE_RESET is set. CONTROL must read 0,
       and the first frame after rst_n must be the completion of the next
       erase. In every run, a core reset frame after rst_n is a failure
   * - Frame in the receive FIFO at a link reset
     - The SPI edge that sets LINK_RESET is placed 42, 52, 62, 72, 82 and
       92 ns after the start of a 6-byte erase frame, whose last byte is
       taken at 60 ns. The host reads FRAMES_RECEIVED during the reset and
       sends again the frame that the count leaves out. The scoreboard fails
       a frame run twice or never. At least one frame that had fully crossed
       the pins must be left out, and at least one must be taken
   * - Programs at the core reset frame
     - Three core resets, each with one program: at the first edge with
       hrx_ready high (before the core reset frame ends), at the edge after
       that frame and one frame later. CREDITS must equal the host's count
       once the program has started, and both must end at six

4.3 Spare RAM grant in Icarus
-----------------------------

Verilator reads a signed size cast as unsigned where IEEE 1800-2017
(section 6.24.1) keeps it signed, and it never gives x for a select out of
range. ``make spare-arbiter`` therefore simulates spare_port alone in Icarus
(``tests/arbiter/tb_spare_arbiter.sv``) with the kit's spare RAM and clock
gate models, and ``tests/test_spare_arbiter.py`` runs it. Each requester
alone must be granted within four cycles after reset and after a grant to
each of the four requesters. Under full contention from each last grant,
every requester must be granted once in every four cycles. A grant must
never be unknown, unrequested or shared. The check fails when Icarus is
missing, and a copy whose last grant never moves must fail.

4.4 Completion queue around a link reset
----------------------------------------

The bench cannot place an engine completion or a read page hand-off on a
given cycle of the LINK_RESET release, so ``make cpl-queue`` drives
cpl_queue alone in Verilator (``tests/cpl_queue/tb_cpl_queue.sv``), and
``tests/test_cpl_queue.py`` runs it. The testbench models the engines'
completion and page hand-offs (valid held until ready), the decoder, the tag
match one cycle behind match_slot, bank and spare reads returning three
cycles after the request, and the transmit FIFO with a host that reads one
byte per 10 ns hrx_clk cycle. The host starts a frame only at its start
level (16 bytes for 81h, the whole frame otherwise) and counts it in
frames_sent_gray at its last byte. A link reset stops the host first and
raises link_back_reset once that is seen back in core_clk, as u_cfg does.
link_back_reset clears the FIFO, and a frame cut on the host side is
dropped.

Each case starts from rst_n. A read page on channel A, a completion from
each engine and one from the decoder come before LINK_RESET is set, and the
reset cuts the page frame. An aborted program completes from the decoder
during the reset. LINK_RESET is held for 40 cycles. Cycle R is the first
with LINK_RESET low. One completion from each engine and one read page on
channel A or B are then offered at R - 3 to R + 6 each, which gives 1,000
cases per channel. Each case must meet the checks below.

- Every completion and read page offered is taken once and sent once, with
  its code, or its tag and full 2,112-byte payload, and no other frame is
  sent except one link reset frame (85h) with no credits.
- Every tag is freed once, after its frame has been sent, and every read
  slot is released once per page.
- Every event offered at or before R is sent ahead of the link reset frame.
- Frames leave in the order in which their events were offered, within the
  5-cycle allowance that matches the scoreboard's 40 ns. The largest
  overtake seen is 3 cycles, where fixed append priority lets a completion
  pass an earlier one or a waiting read page.
- No FIFO write is made while it is full, and no frame pauses on the link.
- The queue is empty within 30,000 cycles of R.

Two cases of link resets in a row follow the sweep in each process. A read
page on channel A is cut by a link reset, and a completion offered 100
cycles after the release is queued behind the link reset frame. A second
link reset is set 900 cycles after the release and held for 40 cycles,
while the page is sent again and that link reset frame still waits, and
another completion is offered 100 cycles after its release. The second
case adds a third link reset in the same way, with a completion from the
decoder. Each release must give a link reset frame of its own, after every
event offered up to that release. The frame types sent are given below,
with those of release 1.5's cpl_queue, which sends one link reset frame
for two or three releases.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Releases
     - Frames sent
     - Release 1.5
   * - 2
     - 81h 85h 82h 85h 82h
     - 81h 85h 82h 82h
   * - 3
     - 81h 85h 82h 85h 82h 82h 85h
     - 81h 85h 82h 82h 82h

The third release finds two link reset entries in the queue, the most it
holds, so its entry is appended once the oldest has been sent, and the
completion offered after that release goes ahead of its link reset frame
(interface specification, section 8.3).

Three cases of many releases in a row come last. Four read pages (slots
A0, A1, B0 and B1) are offered before LINK_RESET is set. The link is then
released and set again every 340 cycles, each time for 40 cycles, so every
link reset cuts the first page on the link. Both link reset entries stay
behind the pages and every later release is owed. The frames must be the
four pages and then one link reset frame per release, and every link
reset must cut a page. The host's sent count is 4 bits wide, as in
host_tx, so these cases also carry frames_sent_gray past 16 frames. The
frames sent are given below, with those of release 1.6's cpl_queue, whose
3-bit owed count wraps at the tenth release.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Releases
     - Frames sent
     - Release 1.6, link_owed_bound taken out
   * - 10
     - 81h x4, 85h x10
     - 81h x4, 85h x2
   * - 12
     - 81h x4, 85h x12
     - 81h x4, 85h x4
   * - 40
     - 81h x4, 85h x40
     - 81h x4, 85h x8

With link_owed_bound in place, release 1.6 stops at that assertion in the
10-release case. A saturation case (65,535 releases owed) is not run,
because it needs some 4 million cycles, as many as the whole sweep of one
process.

On the RTL of commit adc9532 both processes pass, each with 1,005 of
1,005 cases run, no check failed and a largest overtake of 3 cycles. A
copy with release 1.6's count (link_owed of 3 bits, its zero tests on the
count and no check of the registered flags) must fail with "2 link reset frames
for 10 releases", and the same with 4 for 12 and 8 for 40. A copy with
release 1.5's rule, in which a release starts a link reset
entry only when none is held or owed, fails both cases with "1 link reset
frames for 2 releases" and the same for 3. The earlier draw's survivor
of section 5.3 (page_taken set at the link reset entry's append) fails
with "page A at R+1, completion A at R+0, B at R+0: read page tag
12 (slot 1, offered at R+1) sent 0 times", and the same for page B in slot
3. On the RTL of commit fea8858 that was the only failing case of each
channel. A control copy in which the link reset entry does not wait for
the sources (link_ahead_next tied to zero) failed there in 230 cases per
channel with events offered at or before R sent after the link reset
frame. The check fails when Verilator is missing, and the mutant copy must
fail with the line above.

5 Results
=========

5.1 Runs
--------

The results below are from the bench check of run R34's sign-off
(commit 63f2018, ``signoff run`` with 11 jobs), Verilator 5.046 and
core_clk at 7.5 ns. Every run printed BENCH PASS, and the bench check
passed its 17 items. The runs are listed below with the simulated and
wall times from their logs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Simulated
     - Wall
   * - workload
     - 383 us
     - 1.6 s
   * - resets
     - 1,616 us
     - 6.3 s
   * - errors
     - 786 us
     - 4.3 s
   * - timeout
     - 450 us
     - 2.6 s
   * - order
     - 522 us
     - 2.5 s
   * - flood
     - 458 us
     - 2.7 s
   * - bist
     - 486 us
     - 2.9 s
   * - testmode
     - 142 us
     - 0.7 s
   * - protocol
     - 626 us
     - 2.3 s
   * - starve
     - 695 us
     - 3.5 s
   * - turnaround
     - 1,038 us
     - 3.4 s
   * - linkreset
     - 759 us
     - 2.8 s

The runs take about 8.0 ms of simulated time and 35.5 s of wall time together
in that run, beside ten other jobs, within the 40 s for all runs that
sign-off's guide asks for. Wall times depend on the load of the machine and
compare only within one run. The table was not measured again for release
1.7. In run R35's last sign-off the twelve runs, with the new cases of
the linkreset and turnaround runs, took 46.6 s together, over that 40 s.
With the reset value checks of section 4, the bist run simulates 554 us
and the testmode run 212 us. Built and run with ``make sim`` on four jobs,
the bench took 46.1 and 41.6 s, against 47.3 and 45.7 s for the bench of
commit 516efd7, the two run in turn on one machine. Sign-off's bench,
coverage and mutant checks pass on the new bench on four cores, with the
coverage and mutant counts of sections 5.2 and 5.3. In run R36's sign-off
the twelve runs took 49 s together, over the 40 s.

Four commits changed the bench after the RTL of commit 4888c37. In commit
b3e8261 the boot sequence lowers test_mode 1 ns after rst_n instead of in
the same step. When both fell together, a start from all ones (as in the
gatesim check) showed register values from before the reset on the channel
pins for a moment, and the die models took them for a read cycle. Commit
f3b9d93 makes the bist run print the window of its first BIST, which a power
run of the BIST workload uses. Commit 8ccff36 adds the link resets at page
ends to the resets run and the fill of 48 completion entries to the
errors run (section 4). Commit e466f6a makes a die drive only when CE# is
still low at tRLOH. From random start values (gatesim's second seed) the
chip's CE# and RE# registers of channel A started low and the asynchronous
reset lifted them in the same time step. Two dies took that zero-width
pulse as a read, drove DQ from 5 ns on with CE# high and kept driving until
their first CE# rise, so every run of run R17's final netlist failed with
a channel output or DQ active while rst_n was low. No chip register failed
to reset. With the change, all nine runs of run R17's finished netlist
and the resets run of its final netlist pass from that start, and the RTL
runs and coverage pass as before.

The workload and bist runs printed the figures below.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - FIGURE
     - Value
     - Note
   * - read_mbps
     - 87.43
     - goal 87.0, bus limit 88.9
   * - read_start_ns, read_end_ns
     - 115204.2, 235204.2
     - 120 us window
   * - peak_start_ns, peak_end_ns
     - 235218.4, 362348.4
     - six program frames, 127 us
   * - bist_start_ns, bist_end_ns
     - 18179.1, 303159.1
     - first BIST of the bist run, 285 us

5.2 Coverage
------------

The coverage check of runs R35 and R36 counts the lines and branches of
the RTL that all twelve runs reach together, as given below. Eleven points in
constant functions or in code that constants switch off are not counted.

.. list-table::
   :header-rows: 1
   :widths: 25 30 20 25

   * - Measure
     - Covered
     - Share
     - Bar
   * - Lines
     - 1,751 of 1,756
     - 99.72 %
     - 90 %
   * - Branches
     - 756 of 770
     - 98.18 %
     - 90 %

5.3 Mutants
-----------

The mutant check draws 30 mutants over all modules and 20 in control logic.
The figures below are from sign-off's mutant check on run R35, whose RTL
and bench are those of release 1.7 (631 s on eleven threads). Run R36,
with the bench of release 1.7.1, caught the same counts and left the same
six survivors (1,102 s on eight threads). In the
control draw, mutants 91 and 98 were proved equivalent by the check, and
mutant 108 was set aside without proof by the check's rule for changes to
a RAM's idle pins or unused reads. All three were redrawn. The counts are
given below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Draw
     - Caught
     - Bar
   * - All modules
     - 26 of 30 (86.7 %)
     - 26
   * - Control logic
     - 18 of 20 (90 %)
     - 14

Control mutant 110 (``chan_sched.sv:195``, the poll term of
cycle_select_none inverted in channel B) changes the pins: with T_CS at
zero the strobe follows the CE# fall by a cycle in place of falling with
it. It survived the bench of commit 06259ea in run R35's first sign-off.
The turnaround run's case with T_CS at zero on both channels catches it
("select gap: strobe 1 cycles after CE# fell with T_CS 0", six failures
on a copy with the term inverted), and so does sign-off's mutant check on
the final run. Six mutants survive the bench. None of them changes a
value at the pins, and each has a formal proof in ``model/mutants/``, run with ``python3
model/mutants/prove.py`` (``make mutant-proofs``) outside CI. The script
writes the mutation or control back into a copy of the RTL under
``build/mutants/``, checks that the changed line reads as expected, and
runs SBY (multiclock, core_clk toggled as an input, inputs changing only
after its rising edge, scan_en low, registers starting at zero after a
reset). The clock gate cell takes the same stand-in as the quick bench
build. A proof that times out or ends undecided is a failure. The proofs
were written for earlier draws, in which the same changes had other
numbers, and carry the present numbers.
The proofs are listed below with the condition each rests on, and each
mutant with its line in the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Survivor
     - Proof
     - Conditions and result
   * - 3, ``chan_phy.sv:68``, select_start left without the restart at a
       strobe that changes CE# with no select gap, in channel A
     - ``select_count``: the mutant phy runs beside the frozen chan_engine,
       driven by its scheduler, and every phy output is equal. Such a
       strobe needs cycle_select_none, so the frozen phy holds a gap of
       zero after it. The mutant keeps the count and gap of the CE# change
       before, which had finished, because a gap runs only while the
       command phase waits on the CE# it selected. A gap is left unfinished
       only by the park, and a parked scheduler offers no bus cycle until
       the next reset of both. Seven relations of the frozen scheduler and
       phy are proved alongside (bus cycles offered only from the command
       to the status cycle phase, and past the command phase only on the
       selected CE#, and the zero flags of the select gaps)
     - None on the inputs. PASS (k-induction, 16 steps, 6 s)
   * - 28, ``chan_sched.sv:346``, bit 1 of poll_last cleared at the park of
       channel B's scheduler
     - ``park_hold``: in the frozen chan_sched, a parked scheduler stays
       parked until its next reset and never takes an action. poll_last is
       read only by the poll choice, whose result reaches a register or an
       output only together with take, and the next reset clears poll_last
       in both the frozen module and the mutant
     - None on the inputs. The parameter CHANNEL is left at 0, since it
       only sets the read slot numbers. PASS (k-induction, 8 steps, 1 s)
   * - 12, ``sram_256x64.sv:24``, A_BIST_REN of bank 2 stuck at 1
     - ``bank_capture``: in bank_port with the macro cut out, the read data
       registers load A_DOUT only in the cycle after an edge at which the
       macro pins, as the frozen RTL drives them, make a read (MEN and REN
       high, WEN low, after the A_BIST_EN select). The mutant changes REN
       only in BIST cycles that write or are idle, so at such an edge it
       makes the same read, and it writes the same words
     - None on the inputs. The step from the pins to A_DOUT is read from
       the kit's behavioural SRAM model, not proved. PASS (abc pdr, 1 s)
   * - 18, ``clk_gate.sv:12``, SCE stuck at 1 at the poll timer gate of
       die 3 in channel A
     - ``poll_gate``: in the frozen chan_engine with its scheduler and phy,
       the open flag of die 3's poll gate is high at every rising edge at
       which poll_timer[3] or poll_due[3] would change (a confirm or poll
       command of die 3, or a timer that counts). The mutant clocks both
       registers at every edge, so they take the same values
     - None on the inputs. PASS (k-induction, 16 steps, 2 s)
   * - 94, ``cpl_queue.sv:257``, completion entry 13 loaded whenever the
       write pointer is on it (control)
     - ``cpl_reads``: in the frozen cpl_queue, while write_index is 13, no
       retire reads entry 13, no frame starts on it and no frame header or
       payload fetch reads it, with four pointer relations proved alongside.
       The mutant differs from the frozen module only in entry 13 while
       write_index is 13. tag_free_tag, read_release_slot and hr_slot also
       read it, but nb_core and bank_xbar use them only with tag_free,
       read_release and hr_req
     - The queue never holds 49 entries (completion reserve, measured at
       12 rejections waiting at most in the errors run), and a retire
       comes only for a built frame or during a link reset. PASS
       (k-induction, 12 steps, 3 s). The miter of release 1.5, which takes
       48 entries, ends UNKNOWN on the present RTL
   * - 111, ``chan_engine.sv:370``, program_claim inverted for words_held
       of channel A (control)
     - ``drain_words``: in the frozen chan_engine, with its scheduler and
       phy, words_held is zero whenever draining is low. Seven drain
       bookkeeping relations and eleven relations between the scheduler's
       phase and count and the engine's drain and fill are proved
       alongside. The mutated line gives the frozen next value whenever
       draining is high or words_held is zero
     - None on the inputs. PASS (k-induction, 16 steps, 3 s)

Each proof set-up was seen to fail on a control. Control 3 never takes
the select gap at a CE# change, control 28 leaves the parked phase for idle
at the next edge, control 12 takes read data after any BIST access,
control 18 closes the poll gate while its timer counts, control 94
retires an entry from an empty queue and control 111 resets words_held to
one. All six give FAIL with a trace (control 3 at the phy outputs, in the
base case at step 5). ``prove.py`` also keeps ``tag_row``, the proof of an
earlier draw's mutant (CLK inverted at the clock gate of tag row 28),
which the present RTL no longer draws. It passes and its control fails.
On the present RTL the seven proofs pass and the seven controls fail, in
49 s on one thread.

An earlier draw's survivor, page_taken set in cpl_queue when the link
reset entry is appended, is not in the present draw. It drops a read page
at the append stage in the cycle in which the entry is appended, which the
bench does not reach. The unit test of section 4.4 keeps that mutant as a
case and still fails it, with "read page tag 12 (slot 1, offered at R+1)
sent 0 times" for page A and slot 3 for page B.

5.4 Checks seen to fail
-----------------------

The checks added in commits 19c2b98 and d0a9990 were seen to fail on a bad
input, as listed below. The scratch copies were built under ``build/faults/`` and are not
committed.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Check
     - Bad input
     - Failure seen
   * - No core reset frame after rst_n (every run)
     - cpl_queue with core_frame_due set by rst_n
     - resets run, three times: "core reset frame without a core reset"
   * - Frame in the receive FIFO at a link reset
     - Host that does not send again the frames that FRAMES_RECEIVED
       leaves out
     - resets run: "frame left in the receive FIFO: tag 8 ... never
       completed"
   * - Programs at the core reset frame
     - Host that sets six credits at the core reset frame
     - resets run: "credits with a program at the core reset frame:
       register 40 reads 00000005, expected 00000006"
   * - Completion reserve at the host's slowest response
     - CPL_REJECT_HOLD raised from 5 to 7
     - errors run: "14 rejections waiting after 2 stops of the host"

The checks of the starve, turnaround and linkreset runs, the per-die check
of the workload run and the Icarus grant check fail on the RTL of release
1.4, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Failure seen on release 1.4
   * - Spare RAM grant
     - "channel A alone, after reset: no grant in 4 cycles", and channel B
       is never granted either
   * - workload
     - "workload: die 3 read no page while its reads stayed queued", and
       the same for die 7
   * - starve
     - "erase beside streaming reads: tag 0 on die 7 still open 115210 ns
       after it was sent", the stalled erase not timed out, and "die 6
       waits 458740 ns for a page"
   * - turnaround
     - "die 1, T_RHW 0: command 00 starts at E + 11 after the erase status,
       limit E + 9" (E + 11, 11, 12, 15, 16 and 22 for the six T_RHW
       values), and "die 3: polls 55 cycles apart, T_POLL 40" (148 and 715
       for T_POLL 133 and 700)
   * - linkreset
     - "frames after release are '{'h85, 'h81, 'h81, 'h82}", and "link reset frame
       without a link reset" after the core reset inside a link reset

The cases added for release 1.6 fail on the RTL of release 1.5 and pass
on that of commit be24abb, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Release 1.5
     - Commit be24abb
   * - linkreset, second link reset
     - The frames match up to the completion of the bad frame (82h, tag
       0, code 08h), and no link reset frame follows it
     - The first read data frame (tag 12) is cut after 688 of its 2,114
       bytes. After the second release come four read data frames in full
       (tags 12, 14, 13 and 15, from dies 0, 4, 1 and 5), 85h, the 82h
       and a second 85h, and nothing more
   * - turnaround, T_CS 60 lowered to 2 between two polls (T_POLL 3,000)
     - Polls 2,942 cycles apart
     - 9 intervals, the shortest 3,000 cycles
   * - turnaround, T_CS 250 lowered to 2 in the select gap
     - Strobe 113 cycles after CE# fell
     - Strobe 250 cycles after CE# fell
   * - ``make cpl-queue``, link resets in a row
     - One link reset frame for two or for three releases (section 4.4)
     - Both cases pass

The poll intervals of the turnaround run at T_POLL 40, 133 and 700 stay
exact on commit be24abb.

The cases added for release 1.7 fail on the RTL of release 1.6 (its
cpl_queue and chan_sched) and pass on that of commit adc9532, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Release 1.6
     - Commit adc9532
   * - linkreset, eleven releases in a row
     - link_owed_bound fails at the tenth release (1,096 us) and the run
       stops. With that assertion taken out: "frames after the first
       release are '{'h81, 'h81, 'h81, 'h81, 'h85, 'h85, 'h85}" and "8
       link reset frames missing"
     - Four read data frames and eleven 85h, ten pages cut
   * - linkreset, nine releases in a row
     - Passes (with the assertion taken out)
     - Four read data frames and nine 85h, eight pages cut
   * - turnaround, T_RHW 255 lowered to 13 in its gap
     - 60h 54 cycles after the RE# cycle, and the bus monitor's "T_RHW gap
       of 54 cycles, T_RHW was 255 when it began"
     - 60h 255 cycles after the RE# cycle
   * - turnaround, T_RHW 13 raised to 200 in its gap
     - 60h 200 cycles after the RE# cycle
     - 60h 54 cycles after the RE# cycle, and 200 cycles in the next gap
   * - ``make cpl-queue``, 10, 12 and 40 releases in a row
     - link_owed_bound fails in the 10-release case. Without it, 2, 4 and
       8 link reset frames (section 4.4)
     - All three cases pass

The gap checks of section 3 were seen to fail in the workload and
turnaround runs on copies of chan_sched in which one register is halved
where it is loaded, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register halved
     - First failure seen
   * - T_RHW
     - "channel A: T_RHW gap of 12 cycles, T_RHW was 24 when it began"
   * - T_WHR
     - "channel B: T_WHR gap of 12 cycles, T_WHR was 24 when it began"
   * - T_ADL
     - "channel A: T_ADL gap of 3 cycles, T_ADL was 7 when it began"
   * - T_WB
     - "channel B: T_WB gap of 7 cycles, T_WB was 13 when it began"
   * - T_CS
     - "channel A: strobe 4 cycles after CE# fell with T_CS 8"

The reset value checks of the bist and testmode runs (section 4) were seen
to fail on copies of the RTL with one line of cfg_regs or nb_pkg changed,
built outside the repository, as listed below. The bench of commit 516efd7
passes all twelve runs on the first copy. The simulator starts every
register at 0, so a register that rst_n leaves unchanged is seen only in
the bist run, where the first BIST has set it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bad input
     - Failure seen
   * - BIST_DONE set by rst_n
     - testmode: "STATUS after rst_n that follows test_mode: register 02
       reads 00000028, expected 00000020 under mask ffffffff", and the same
       in the bist run after its rst_n
   * - BIST_DONE kept through rst_n
     - bist: "STATUS after rst_n that follows a BIST run: register 02 reads
       00000028". The testmode run passes
   * - DONE bits of BIST_RESULT kept through rst_n
     - bist: "BIST_RESULT after rst_n that follows a BIST run: register 04
       reads 07ff0000, expected 00000000 under mask ffffffff"
   * - DONE bits of BIST_RESULT kept at START
     - bist: "BIST_RESULT right after a START that follows a cut run:
       register 04 reads 00010000, expected 00000000 under mask 07ff07ff"
   * - T_WB reset value 48
     - testmode: "timing register after rst_n: register 0c reads 00000030,
       expected 00000020 under mask ffffffff"

The mutant proofs were seen to fail through their controls (section 5.3).
The two sections added in commit 8ccff36 were seen to fail in the earlier
signoff run, the resets run on mutant 2 and the errors run on mutant 111.

5.5 Memory BIST on the final netlist
------------------------------------

``make bist-netlist`` runs ``scripts/bist_netlist.py`` on the final netlist
(``build/sittellon_nb/views/sittellon_nb.v``), or on the netlist given as
``BIST_NETLIST``. It simulates ``tests/bist/tb_bist.sv`` in Icarus with the
cell, pad and SRAM models of the scan shift check (scan shift check
document, section 2). Icarus builds the analog pads, so this check runs on the final
netlist itself and needs no stand-in. The script finds the eleven macros in
the netlist by their masters and writes an include with one
``march_monitor`` (``tests/bist/march_monitor.sv``) on the pins of each and
one force for the planted fault. The include, the logs and the compiled
bench go to ``build/bist_netlist/``.

No dies are fitted, so DQ rests on pull-ups and the start-up Resets
end at their first poll. After rst_n it reads STATUS until both engines are
idle, checks register access over SPI, writes START with the checkerboard
background and reads STATUS every 10 us until BIST_DONE is set. It then
reads BIST_RESULT. Each monitor takes every BIST operation at A_BIST_CLK and
compares it with the next step of March C- (interface specification,
section 9) in kind (read or write), word address and write data. It also compares the data
that each read leaves on A_DOUT with the value that the step expects. One
compile serves two runs, which run in parallel. In the fault run A_DOUT[17]
of bank 6 is forced to 1 from the start, so every read of a word whose bit
17 should be 0 differs at the pins.

The script passes the two runs only under the rules below. A run that does
not reach its end, a missing or unparsed line, a macro without a count, a
failed compile or a run past 3,600 s fails the check, and it exits non-zero
on any fault.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Rule
   * - Register access
     - ID reads 534E42h with revision 1. CONTROL reads 4 with nand_wp_n high
       after WP_N is written, and 0 with nand_wp_n low after it is cleared.
       BIST_CONTROL reads 2 after a write of 2. BIST_RESULT reads 0 before
       the first run
   * - Entry
     - Both engine idle bits are set before START. The STATUS read after
       START shows BIST_BUSY, with hrx_ready low. hrx_ready falls once and
       rises once in the run
   * - Steps per macro
     - 2,560 (1,280 reads and 1,280 writes) in elements of 256, 512, 512,
       512, 512 and 256 steps, every step in order with its word address and
       write data. A_BIST_EN rises once
   * - Enable change
     - A_MEN and A_BIST_MEN are low at the A_BIST_CLK edges on both sides of
       every change of A_BIST_EN
   * - Reads at the pins
     - No read differs from March C-, except on bank 6 in the fault run,
       where at least one must
   * - Result over SPI
     - Clean run: STATUS shows BIST_DONE without BIST_BUSY or BIST_FAIL, and
       BIST_RESULT reads 07FF0000h. Fault run: STATUS also shows BIST_FAIL,
       and BIST_RESULT reads 07FF0040h, which sets FAIL for bank 6 alone

The check ran with ``make bist-netlist``, with the script and testbench of
commit 865c4ed, on run R20's final netlist, which the views of commit
6e86a8e wrote from the RTL of commit 4888c37 (SHA-256 of ``sittellon_nb.v``
beginning 6803fc2764b2). Both runs passed. Every macro took the same
count, as given below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 18 18

   * - Macro
     - Width
     - Steps
     - Reads
     - Writes
     - Differing reads, clean
     - Differing reads, fault
   * - Banks 0 to 5, 7 to 9
     - 64
     - 2,560
     - 1,280
     - 1,280
     - 0
     - 0
   * - Bank 6
     - 64
     - 2,560
     - 1,280
     - 1,280
     - 0
     - 640
   * - Spare RAM (10)
     - 32
     - 2,560
     - 1,280
     - 1,280
     - 0
     - 0

In both runs hrx_ready stayed low for 28,302 core cycles, which is the
28,270 cycles of a pass (microarchitecture document, section 4.6) and the
32-cycle entry wait, because the chip was already quiet at START. The first
differing read of the fault run was word 0 of bank 6 (5555555555575555h
against 5555555555555555h). The same script was also run on the netlists
below, with the results and wall times given. The runs other than the first
used commit cc46d10, whose testbench stopped counting hrx_ready at the
BIST_DONE poll. Wall times include a compile of 5 to 8 s and depend on the
load of the machine.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 10 10

   * - Netlist of run R20
     - Background
     - BIST_RESULT, clean
     - BIST_RESULT, fault
     - Bank 6 reads differing
     - Wall
   * - Final (views), ``make bist-netlist``
     - checkerboard
     - 07FF0000h
     - 07FF0040h
     - 640
     - 172 s
   * - Final (views), ``--solid``
     - solid
     - 07FF0000h
     - 07FF0040h
     - 768
     - 150 s
   * - Stand-in (``final_noana.odb``, written by ``write_verilog``)
     - checkerboard
     - 07FF0000h
     - 07FF0040h
     - 640
     - 207 s
   * - Synthesized (``synth.v``)
     - checkerboard
     - 07FF0000h
     - 07FF0040h
     - 640
     - 96 s

The stand-in netlist holds the same cells as the final one, counted by
master, and 83,334 filler cells, which make its run slower. The bench's own
bist run and its other eight runs, each of which writes and reads registers
over SPI, passed on run R20's stand-in final netlist in the gatesim check of
``make standin`` from three random starts and from all ones. The bist run from the first
random start took 40.8 s there.

``tests/test_bist_netlist.py`` shows the check failing on bad inputs. One
case gives no netlist, three edit the synthesized netlist (or the one in
``BIST_NETLIST``) and run the script on it, and six judge transcripts built
in the test, one of them whole. The netlist cases fail, and are not skipped,
when the netlist is missing. At commit 865c4ed all ten cases passed in 186 s
on run R20's synthesized netlist. The bad inputs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Bad input
     - Seen to fail with
   * - No netlist
     - ``no netlist``
   * - The spare RAM's master renamed
     - ``macro 10 is not in the netlist``, before any simulation
   * - Bank 2 with A_MEN tied high, bank 3 with A_BIST_WEN tied low, bank 5
       with A_BIST_DIN tied to zero, clean run only
     - ``macro 2: 2 A_BIST_EN changes with a memory enable high beside
       them``, ``macro 3: 1280 steps (1280 reads, 0 writes)``, ``macro 5: 0
       steps out of order, 1280 with wrong data``, and BIST_RESULT read as
       07FF002Xh, an unparsed line
   * - The FAIL flag of bank 6 (``u_mbist_cmp.fail[6]``) with D tied low,
       fault run only
     - ``BIST_RESULT 07ff0000, expected 07ff0040``, although 640 reads of
       bank 6 differed at the pins
   * - Transcripts built in the test: one step short on bank 4, bank 7's
       count missing, the fault not reported, a cut run, and order, data,
       enable and read faults on bank 9
     - The message of the rule that each one breaks

The check leaves the following unexercised. The planted fault is a stuck
output bit, so it shows March C- reading and comparing, but no fault inside
the array, no coupling fault and no address decoder fault was planted. The
simulation has zero delay and the kit's behavioural SRAM model, so the BIST
at 133.3 MHz rests on the bist mode's timing sign-off. A core reset during a
run and a run requested during traffic are covered only by the bench's
bist run (section 4), not by this check. ``make signoff`` runs the check on
the final netlist, and on run R34 both runs passed.

5.6 Gated netlist
-----------------

Release 1.3 adds clock gates and change enables in synthesis
(specification, section 8.1) and leaves the RTL as it was:
``git diff bbd6c26 -- rtl`` is empty, so the bench, the coverage and the
mutants judge the same RTL as in release 1.2, and no module needs its own
proof against the earlier RTL. The gating exists only in the netlists,
where the checks below judge it.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Check
     - What it shows
     - Where it ran
   * - Sign-off rtl and equiv
     - The netlist equals the RTL, each gated register loading in the
       cycles that its enable gives
     - Closing run R28
   * - Sign-off gatesim (stand-in)
     - The bench's runs pass on both netlists from random and all-ones
       starts
     - Closing run R28
   * - Four-state reset run
     - No control output is unknown after reset with the gates' latches
       starting unknown
     - Synthesized netlists of trials 1 and 3, final netlist of run R28
   * - Memory BIST over SPI
     - March C- on all eleven macros at speed, and the planted fault is
       caught
     - Synthesized netlist of trial 3, final netlist of run R28
   * - Scan shift
     - Every chain shifts with scan_en opening every gate
     - Final database of run R28
   * - Scan capture (section 5.6.1)
     - Every chain register captures through the gates what it captures
       behind an enable multiplexer
     - Final netlists of runs R28 and R29

The checks of the power recovery were each seen to fail on a bad input. The
stand-in's core power goal failed on run R27's figures (core_power_mw
44.064, at most 33). ``make power-table`` failed its 33.0 mW goal on run
R27's build folder. The tree stage stopped on trial 1's placed netlist,
whose ``nand_wp_n`` register was behind an inferred gate ("judged registers
behind an inferred clock gate"). Synthesis stopped when a name on the list
of change enables matched no register without an enable (the tag table's
per-bit enabled busy bits). The BIST netlist test that ties the fail flag
of bank 6 low now finds the flop by its register name, since gating
renamed it, and still sees the fault missed.

5.6.1 Capture through the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make capture-check`` runs ``scripts/capture_check.py`` on the final
netlist (``build/sittellon_nb/views/sittellon_nb.v``) against a second
synthesis of the same RTL without the inferred gates (``make
synth-ungated``, which sets ``SYNTH_CLOCK_GATES=0`` and writes
``build/sittellon_nb_ungated/synth.v``). In that netlist every enable stays
a multiplexer in front of its register, and the registers keep their names.
The testbench ``tests/capture/tb_capture.sv`` runs both netlists in Icarus
with the cell, pad and SRAM models of the scan shift check.

In test_mode the testbench loads every chain from cha_dq with its own random
stream. Each flop of the ungated netlist is made a scan flop whose scan
input is the register of the same name in the final netlist, so one pulse
of the reference's own clock copies the loaded state and a second pulse
captures with the same ports. scan_en falls 10 ns after a falling edge and
rises 10 ns after the next one. Every register therefore sees exactly one
capture edge, and the falling-edge registers (``dq_capture`` of both PHYs
and ``u_spi.spi_miso``) capture after the others, as in the reference, and
are unloaded like them. With the scan shift check's capture cycle they
would capture first, and the last of each group would be overwritten before
the unload. The eleven macro outputs are held at one fixed pattern in both
netlists, and the reference's chb_dq inputs follow its own copy of each
chain's last register, as the final netlist reads back its scan outputs.

Registers are matched by instance name. A flop that synthesis numbered is
matched by the register on its Q, and a flop with neither name by the
registers and pads at its D. The check fails on a chain register without a
match, on any mismatch or unknown value, on a bit that unloads other than
the register held after the capture edge, and when fewer registers are
compared than the chains hold. The results on run R28's final netlist are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Run R28
   * - Chain registers compared
     - 6,595 (6,594 by name, 1 by its D)
   * - Mismatches, unknown values, unload faults
     - 0, 0, 0
   * - Registers changed by the capture edge
     - 949
   * - Inferred gates closed at the capture edge
     - 105 of 148
   * - Registers behind a closed inferred gate, all held
     - 968
   * - Run time on one thread
     - 391 s

On run R29, the closing run of release 1.3, ``make signoff`` ran the check
on its final netlist with the same figures (6,595 registers, 0 mismatches,
105 of 148 inferred gates closed, 968 registers behind them held) in 337 s.

``CAPTURE_TIE_GATE=cgate_121`` ties that gate's enable high in a copy of
the netlist. The check then failed with 11 mismatches, all behind that gate,
for example "MISMATCH u_core.u_chan_a.word_next[24]$_DFFE_PP_ chain 5 unload
645: captured 1, ungated netlist 0, loaded 0, gate cgate_121". The gate's
other 21 registers had a next value equal to the one they held. With one
chain register renamed in a copy of the netlist, the check failed with
"chain register u_core.g_bank[0].u_port.addr_q_moved[0]$_DFF_P_ has no
register of its name in the reference". The register matching and the
comparison are covered by ``tests/test_capture_check.py``. This check closes
design review finding R42 for the gates of run R28. It judges logic alone
with ideal clocks, and capture timing stays with the sign-off capture mode.

The RTL gates stay in the reference synthesis, because its clockgate step
acts on inferred gates alone. Before the run the check turns each of the
reference's 274 RTL gates into a load enable. The registers behind the gate
are clocked from the gate's input clock, and a multiplexer gives each of
them its D where the gate's enable or scan enable is high and its Q
otherwise, which is what the gate's latch passes at the rising edge. The
reference then holds no clock gate, and the final netlist's RTL gates, the
copies that the tree stage made of their cells and the subtrees behind
them are judged as the inferred gates are. The load enable is the gate's
own enable, so a wrong open term in the RTL is not found by this check. That
is left to the proofs of section 5.8 and to sign-off's equiv check.

A gate tied open can only be seen where it is closed at the capture edge
and one of its registers has a D other than its Q. The testbench samples
the D of every chain register of the final netlist 5 ns before the capture
edge, and the check writes each gate with its enable, its registers and
those of them whose D differs from Q to ``capture_gates.txt``. It fails when
no closed gate has such a register. Gates of change-enabled registers can
never be seen, since their enable is that very difference, and tying one
open changes no value. ``CAPTURE_TIE_GATE`` takes ``cgate_N``, an RTL gate
instance (every copy of its cell is tied) or a single cell. The tied gate is
probed on the enable that it had, and the check fails with a message of its
own when that gate is open at the capture edge or has no register that
changes, so a case that cannot show the fault never reads as a pass.

Run R30's tied cases passed for this reason. ``cgate_24`` gates
``u_cpl.built_count``, which has a change enable, and on run R30's
synthesis ``cgate_121`` and ``cgate_38`` gate three and four registers
(``u_decode.index`` and four unnamed ones) rather than the 22 words that
``cgate_121`` gated on run R28, because synthesis numbers the gates afresh.
The check of that time also probed a tied gate on its tied pin, so the
tied gate always read as open. The runs on the global-route database of
the same RTL are listed below (``runs/capture_trials.txt``).

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 14 12

   * - Gate tied high
     - Enable
     - Registers, D other than Q
     - Mismatches
     - Result
   * - None
     -
     -
     - 0 of 6,612
     - PASS
   * - ``cgate_69`` (inferred, ``u_chan_b.word_next``)
     - 0
     - 32, 22
     - 22
     - FAIL
   * - ``u_core.g_queue[0].u_queue.g_entry[0].u_gate`` (RTL)
     - 0
     - 35, 23
     - 23
     - FAIL
   * - ``u_core.u_chan_a.u_sched.u_gate_die`` (RTL, registered enable,
       seven cells)
     - 0
     - 48, 1
     - 1
     - FAIL

On the passing run 92 of the 139 inferred gates, 8 of the 17 RTL gates
with registered enables (the 15 new gates and the two cycle gates) and 232
of the other 257 RTL gates were closed at the capture edge. Of these, 73,
3 and 225 had a register whose D differed from its Q. Every one of the
3,933 registers behind a closed gate held its value.

The same four runs on run R31's final netlist gave the same figures: the
netlist as built passed with 6,612 registers compared and no mismatch
within ``make signoff``, and the three tied copies failed with 22, 23 and
1 mismatches (``runs/R31.rst``, section 7). On run R34's final netlist the
check passed within ``make signoff`` with 6,810 registers compared and no
mismatch in 454 s, and copies with ``cgate_69``,
``u_core.g_queue[0].u_queue.g_entry[0].u_gate`` or
``u_core.u_chan_b.u_sched.u_gate_die`` tied high failed with 13, 17 and 2
mismatches (``runs/R34.rst``, section 6).

5.7 Registered early enables
----------------------------

The third power attempt moves the free register groups whose load enables
come from across the chip behind RTL clock gates (``clk_gate``). Each group
keeps its own load condition, and its gate takes its enable from an open
flag, a register on the free clock that is computed one cycle ahead from
the module's state and inputs and is reset to one. The flag may open the
gate more often than the group loads, never less. The phy gives its next
boundary and read byte a cycle early (``boundary_ahead``, ``read_ahead``)
for the scheduler's and the engine's flags. Synthesis keeps every register
behind an RTL gate free of a second gate. The groups are listed below with
the share of core_clk cycles in which their gate was open in the streaming
window of the workload run (235,018 to 362,148 ns, 16,950 cycles, RTL
simulation).

.. list-table::
   :header-rows: 1
   :widths: 22 36 30 12

   * - Group
     - Registers
     - Open flag from
     - Open
   * - Scheduler cycle (each channel)
     - ``cyc_kind``, ``cyc_ce``, ``cyc_gap`` (14)
     - idle, status-wait and fill-wait phases, a bus cycle end, the next
       boundary
     - 33.9 %
   * - Scheduler dies (each channel)
     - ``die_state``, ``busy_action``, ``die_code``, ``reset_due``,
       ``unsure``, ``flushing`` (52)
     - idle phase, confirm, status byte, page hand-over, dies in done,
       completion, pop or flush
     - 0.6 %
   * - Scheduler poll timer (each die)
     - ``poll_timer``, ``poll_due`` (17)
     - counting, a confirm or poll command of the die
     - 0.02 to 0.9 %
   * - Engine bank write word (each channel)
     - ``word_current`` (64)
     - next read byte while filling, returned word, taken program byte
     - 33 %
   * - Engine returned word (each channel)
     - ``return_word`` (64)
     - return counters one cycle before the arrival
     - 1.8 %
   * - Completion queue look-ahead word
     - ``ahead_word`` (64)
     - next value of ``fetch_busy``
     - 31 %

The scheduler's park no longer clears the cycle registers. CE# is held off
at the scheduler's port (``cycle_ce``) while the phase is parked, which
lasts until the next reset, so the port is as before. ``return_word`` loads
only on an arrival instead of in every cycle, and ``timeout_load`` has a
reset (design review finding R54).

``make rtl-equiv`` runs ``model/equiv/equiv.py``, which takes the modules
of release 1.3 (commit fef5823) from git, renames them and holds each
changed module and its release copy on shared inputs in SBY, with core_clk
toggled as an input, inputs changing only after its rising edge and the
reset low over the first two steps and free after that. Every output is
compared in every cycle. During a reset the outputs are compared in the low
half cycle, because in the formal model a clock edge inside a reset still
loads D for one step. The new scan_en input of the engine is left free,
which opens every gate at once. The module instances are proved whole:
chan_engine with its scheduler and phy, because the flags read the phy's
next boundary. Each group is also checked against its loads: the RTL write
condition never finds its gate closed (look-ahead word, poll timers, bank
write word, returned word), and no register of the group in the release
copy changes in a cycle whose gate was closed (all groups but the returned
word, and for CE# not at the park). The engine proofs are strengthened by
the equality of every register that both copies hold and by the relation
that makes each open flag cover its group's loads, so that induction
closes. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Proof
     - Engine
     - Result
   * - cpl_queue
     - signal correspondence, then PDR
     - PASS, 41 s
   * - chan_engine, CHANNEL 0
     - k-induction, 8 steps, with strengthening
     - PASS, 16 s
   * - chan_engine, CHANNEL 1
     - k-induction, 8 steps, with strengthening
     - PASS, 15 s
   * - Mutant survivor 19 (scan_en stuck at 1 at the poll gate of die 3)
     - as chan_engine, CHANNEL 0
     - PASS, 19 s

Three controls edit a copy of the RTL. With the look-ahead word's gate
closed in the cycle after a fetch is issued, the cpl_queue proof fails with
a trace (step 11, the write condition of ``ahead_word``). With a poll
timer's gate closed while its die counts down, the engine proof fails with
a trace from reset. With the cycle registers' gate closed in the fill wait,
the engine proof is left undecided: the base case does not reach a fill
wait, which comes about 6,400 cycles after reset, and the induction step
fails on the cycle gate's relation. A run that times out or ends undecided
is not a pass. The four proofs and three controls take 2 min 20 s on one
thread.

Sign-off's design, bench, coverage and mutant checks pass on the changed
RTL. The mutant check catches its bars and leaves four survivors. Three are
those of section 5.3 (12, 93, and 108, which is 109 on its moved line). The
fourth, 19, holds the poll timer gate of die 3 in channel A open and is
proved equivalent at the engine's ports above. Synthesis reports "registers
with an enable 2081, kept free 171, behind RTL gates 568, gated 1347, gates
inferred 139, RTL gates 274", and no inferred gate has its clock from an
RTL gate. The capture check, gatesim on the final netlist and sign-off's
equiv and rtl checks need a placed or final netlist and were not run on
this change.

5.8 Checks of the gate enables
------------------------------

The gates whose enables are registered a cycle early (specification,
section 8.1) are checked against release 1.3's RTL (commit fcd9b6c) and by
proof. Each check takes the RTL under test from ``LOCKSTEP_RTL`` or
``FORMAL_RTL``, and each was seen to fail on a copy with one fault. The
checks and their results on the RTL of commit 840af49 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Target
     - What it runs
     - Result
   * - ``make lockstep``
     - The nine runs of the testbench, with every changed module shadowed
       by a copy of release 1.3's module (names prefixed ``r13_``) on the
       same inputs, every release 1.3 output compared at both core_clk
       edges
     - 9 of 9 pass, 8 shadowed instances, no mismatch
   * - ``make lockstep-handoff``
     - ``tests/lockstep/tb_engine_handoff.sv``: one engine beside release
       1.3's, a page hand-off inside another die's address cycle and a park
       request at each strobe phase of a data-out
     - 4 of 4 pass
   * - ``make formal-phy-ahead``
     - Induction on ``chan_phy``: the look-ahead outputs equal the next
       cycle's ``boundary`` and ``read_valid`` after a cycle out of reset
     - proved
   * - ``make formal-gate-open``
     - Induction from reset with free inputs: every register behind the 15
       gates keeps its value across an edge at which its registered enable
       was low
     - proved

Release 1.5 changes the behaviour of chan_sched, chan_phy, chan_engine
and cpl_queue on purpose (specification, section 12), so the two lockstep
checks against release 1.3 no longer apply to its RTL. On commit e479184
``make lockstep`` stops every run at its first mismatches (140 lines a
run, for example ``cycle_ce`` and ``cycle_gap`` of both schedulers at
278 ns, where the gap now counts from the end of the bus cycle and T_CS
runs beside it), and ``make lockstep-handoff`` fails at 55 ns on
``ce_n`` because the rotating die choice serves another die first. Both
stay as they are, as listed misses of release 1.5, with no reference of
release 1.5 in their place. ``make formal-phy-ahead`` and ``make
formal-gate-open`` pass on that commit, each with its bad copy refuted.
``make rtl-equiv`` was not run on release 1.5. On the RTL of commit
be24abb, with the phy's new ``cycle_select_none`` port in the harness
(commit 0e6a61b), ``make formal-phy-ahead`` and ``make formal-gate-open``
pass, each with its bad copy refuted.

In the two proofs the module's own assertions on its environment are left
out, because the inputs are free, and ``formal-gate-open`` models each gate
as passing the clock, so that a register that would change while its gate
is closed fails the proof. The falling-edge DQ capture is taken on the
rising edge there, which changes nothing for a free input.

6 Open items
============

- BIST_CONTROL is not read after rst_n, so no test checks BACKGROUND's
  reset value of 0 (interface specification, section 7.2). The timing
  registers are read after rst_n only in the testmode run, which never
  writes them, so the check holds their reset values but not that rst_n
  restores a written value. That is checked for T_POLL
  alone, in the resets run.
- Sign-off's gatesim check runs this bench on the synthesized netlist
  only, because its model of the analog pad stops the final netlist's
  build. On run R34 all 24 items of that check (both netlists, random and
  all-ones starts) passed on the stand-in copy of the final database without
  the two analog pad nets, so the bench's runs on the final netlist are
  judged on that copy alone. The memory BIST check of section 5.5 runs on the
  final netlist itself, in Icarus.
- Survivor 2 of section 5.3 (page_taken set when the link reset entry is
  appended) is caught only by the unit test of section 4.4, which sign-off's
  mutant check does not run. A bench run that reaches it needs a link reset
  released while both engines offer a completion, with a read page ready in
  the next cycle, an alignment that no run of the bench controls. The unit
  test's engines, FIFO, host and reset sequence are models written from the
  microarchitecture document, not the units themselves.
- Three of the five proofs of section 5.3 rest on conditions that are not
  proved themselves. For survivor 94, the completion reserve was measured
  in one run at one phase of hrx_clk (12 rejections waiting against the 13
  the queue allows), not proved, and the retire condition was not checked
  against host_tx. For survivor 11 the kit model's read and write-through
  were read from its source. For survivor 7, that poll_last reaches a
  register or an output only together with take was read from the RTL.
  The signoff mutant check still counts all five as survivors, and
  ``prove.py`` is not part of CI.
- The tag rows and program slots that the runs reach were not probed with
  this bench. All runs together receive 41 read pages, so not every one of
  the 64 pairs of tag and channel can be bound by a read page.
- The event order window of interface specification section 3.8 (events
  less than 9 core cycles apart may leave in either order) is derived by
  hand from the append priority (microarchitecture document, section 4.4).
  The unit test of section 4.4 measures overtakes of 3 cycles at most and
  the bench's scoreboard allows 40 ns, but the 9-cycle bound is not
  proved.
- The gap checks of the bus monitor accept either value of a gap register
  for a gap that begins within 200 ns after the last SPI edge of its
  write, because the bench does not know the core cycle in which the write
  takes effect. A gap that begins in that window is judged only against
  the smaller value.
- The interface specification, section 6, takes T_WHR, T_ADL and T_WB at
  the end of the bus cycle before their gap. No run places a write within
  the three core cycles of that bus cycle, and such a write lies inside
  the 200 ns allowance, so the bench does not tell the end of that bus
  cycle from its start for these three registers. The formal proof of the
  cycle and poll gates (``make formal-gate-open``) covers the new loads'
  gating only.
- Model case 26 (two link reset releases) passes, but the reference model
  already queued a link reset frame at every release, so the case would
  not have failed on release 1.5, and no copy of the release 1.5 model was
  run. ``make model`` passes on commit 5de5eff with the state counts of
  the protocol model document, section 5 (two threads). The protocol model
  queues no link reset frame and holds two completion entries, so it
  covers neither the second link reset frame nor the limit of two link
  reset entries.
- The status turnaround limit of c + 5 is never the binding one at legal
  die timing, since T_RHW of 13 cycles ends later. The assertion checks the
  gap end in practice.
- DQ driven by the bridge while a die drives is caught only where the two
  values differ in a way that the simulator's resolution shows.
- The window in which a link reset drops a frame from the receive FIFO
  (interface specification, host link reset) was measured in the resets
  run only, with a 6-byte frame and one phase of hrx_clk against core_clk.
- rst_n between the release of CORE_RESET and the sending of the core reset
  frame was not run. Only rst_n while CORE_RESET is set was.
- The core reset frame leaves as hrx_ready rises, so only a program started
  at the first edge with hrx_ready high is counted off at that frame. One
  program per core reset was run, not several.
- Until commit 19c2b98 the host model set its credits at a core reset frame
  without the programs that it had queued but not yet started. No run had
  met that case. The model now keeps their credits.
- The host marks a frame as cut when it is still on the pins at the SPI
  edge that sets LINK_RESET, but the receiver is reset some cycles later, so
  a short frame can still be taken. The mid-frame link resets of the resets
  and protocol runs cut program frames thousands of bytes long, so they are
  not affected. The reset-edge case decides by FRAMES_RECEIVED instead.

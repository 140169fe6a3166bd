==========================================
Sittellon-NB external interface
==========================================

1 Design
========

Sittellon-NB bridges an SSD controller (the host) and eight SLC NAND dies on
two 8-bit ONFI asynchronous channels. The host sends command frames and
program data on a receive link and gets read pages and completions back on a
transmit link. Commands are held per die under 32 host tags, and the two
channel engines run them, poll busy dies with Read Status and move page data
through ten page slots. Configuration, status, soft resets, NAND timing and
the memory BIST are reached over SPI.

The core clock core_clk runs at 133.3 MHz (7.5 ns). All counts of cycles in
this document are core cycles unless another clock is named. Bytes on the
host link and the NAND buses are sent least significant field first where a
field spans several bytes.

2 Ports
=======

The top module ``sittellon_nb`` has the ports below. Every signal pad is an
IHP SG13G2 pad cell, named here without its ``sg13g2_`` prefix.

.. list-table::
   :header-rows: 1
   :widths: 16 6 18 10 50

   * - Port
     - Dir
     - Pad cell
     - Clock
     - Meaning
   * - hrx_clk
     - in
     - IOPadIn
     - (clock)
     - Host link clock, 100 MHz, forwarded by the host
   * - hrx_data[7:0]
     - in
     - IOPadIn
     - hrx_clk
     - Receive frame byte
   * - hrx_valid
     - in
     - IOPadIn
     - hrx_clk
     - Receive byte valid, high for every byte of a frame
   * - hrx_ready
     - out
     - IOPadOut16mA
     - htx_clk
     - Link-level permission for the host to start a frame
   * - htx_clk
     - out
     - IOPadOut16mA
     - (clock)
     - hrx_clk forwarded back with the transmit data
   * - htx_data[7:0]
     - out
     - IOPadOut16mA
     - htx_clk
     - Transmit frame byte
   * - htx_valid
     - out
     - IOPadOut16mA
     - htx_clk
     - Transmit byte valid, high for every byte of a frame
   * - cha_dq[7:0]
     - inout
     - IOPadInOut16mA
     - core_clk
     - Channel A data bus, scan input in test_mode
   * - cha_cle, cha_ale
     - out
     - IOPadOut16mA
     - core_clk
     - Channel A command and address latch enables
   * - cha_we_n, cha_re_n
     - out
     - IOPadOut16mA
     - core_clk
     - Channel A write and read strobes, active low
   * - cha_ce_n[3:0]
     - out
     - IOPadOut16mA
     - core_clk
     - Channel A chip enables, bit i selects die i
   * - chb_dq[7:0]
     - inout
     - IOPadInOut16mA
     - core_clk
     - Channel B data bus, scan output in test_mode
   * - chb_cle, chb_ale
     - out
     - IOPadOut16mA
     - core_clk
     - Channel B command and address latch enables
   * - chb_we_n, chb_re_n
     - out
     - IOPadOut16mA
     - core_clk
     - Channel B write and read strobes, active low
   * - chb_ce_n[3:0]
     - out
     - IOPadOut16mA
     - core_clk
     - Channel B chip enables, bit i selects die 4 + i
   * - spi_sck
     - in
     - IOPadIn
     - (clock)
     - SPI clock, 10 MHz at most
   * - spi_cs_n
     - in
     - IOPadIn
     - spi_sck
     - SPI chip select, active low
   * - spi_mosi
     - in
     - IOPadIn
     - spi_sck
     - SPI data in, sampled on the rising edge
   * - spi_miso
     - out
     - IOPadOut16mA
     - spi_sck
     - SPI data out, launched on the falling edge
   * - core_clk
     - in
     - IOPadIn
     - (clock)
     - Core clock, 133.3 MHz, 20 MHz in scan modes
   * - rst_n
     - in
     - IOPadIn
     - async
     - Chip reset, active low, asserted asynchronously
   * - test_mode
     - in
     - IOPadIn
     - static
     - Scan test mode
   * - scan_en
     - in
     - IOPadIn
     - core_clk
     - Scan shift enable, used only in test_mode
   * - nand_wp_n
     - out
     - IOPadOut30mA
     - core_clk
     - Write protect to all eight dies, active low

The board loads are 10 pF on every signal output and 20 pF on nand_wp_n. The
package must hold each channel pin at 10 pF or less, because the
bidirectional pads are characterized to 10 pF.

3 Host link
===========

3.1 Clocking and timing
-----------------------

The host drives hrx_data and hrx_valid from hrx_clk, and the bridge samples
them on the rising edge of hrx_clk with the data valid from 0 to 4.5 ns after
that edge at the pins. The bridge drives htx_data, htx_valid and hrx_ready
from the same clock and forwards it on htx_clk. The host samples each of
these on the rising edge of htx_clk that follows the one that launched it,
with 4.5 ns of setup and 0 ns of hold at the pins.

3.2 Framing
-----------

A frame is a run of consecutive cycles with valid high, one byte per cycle.
Frames in either direction are separated by at least one cycle with valid
low. A frame in progress never pauses. A transmit frame that is cut off by a
reset ends early, and the host must discard any frame shorter than its type
requires.

3.3 Flow control
----------------

hrx_ready is flow control for the link alone. It is driven low for any of
the following:

- fewer than 16 free entries in the 32-entry receive FIFO,
- the completion reserve (section 4.6),
- any reset of the core or of the host link, until both halves of both host
  FIFOs are out of reset,
- memory BIST entry and the whole BIST run.

The host may start a frame only in a cycle in which it has sampled hrx_ready
high. Its maximum response time is 4 hrx_clk cycles: after it samples
hrx_ready low at edge k it starts no frame at edge k + 4 or later. A frame
that has started is always taken in full, whatever hrx_ready does during it.
hrx_ready never falls because a slot, a die queue or a tag is busy, so a
long program frame never blocks a short read command.

3.4 Receive frames
------------------

The host sends the four frames below. The first byte is the opcode, the
second the tag (0 to 31 in bits 4:0, bits 7:5 zero) and the third the die
number. The row address is the 24-bit ONFI row, sent in three bytes, least
significant first.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 56

   * - Frame
     - Opcode
     - Length
     - Bytes after the opcode
   * - Page read
     - 01h
     - 6
     - tag, die, row[7:0], row[15:8], row[23:16]
   * - Page program
     - 02h
     - 2,118
     - tag, die, row[7:0], row[15:8], row[23:16], then 2,112 payload
       bytes (page bytes 0 to 2,047, then spare bytes 0 to 63)
   * - Block erase
     - 03h
     - 6
     - tag, die, row[7:0], row[15:8], row[23:16]
   * - Die reset
     - 04h
     - 3
     - tag, die

The column address is always zero. The bytes up to and including the row
address form the header, and the bridge decides a frame at the last byte of
its header, or at its end if it ends sooner. A frame whose opcode is
unknown, whose tag byte has bits 7:5 set, or whose length differs from the
table is a bad frame. A frame with an unknown opcode is decided at its sixth
byte, or at its end if it ends sooner. The header of a read, erase or die
reset frame is the whole frame. One that goes on past its table length is
therefore a bad frame and queues nothing.

3.5 Transmit frames
-------------------

The bridge sends the five frames below. The credits byte holds the number of
program credits returned by that frame (0 to 6).

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - Frame
     - Type
     - Length
     - Bytes after the type
   * - Read data
     - 81h
     - 2,114
     - tag, then 2,112 bytes (page bytes 0 to 2,047, spare bytes 0 to 63)
   * - Completion
     - 82h
     - 4
     - tag, code, credits
   * - Credit
     - 83h
     - 2
     - credits
   * - Core reset
     - 84h
     - 2
     - credits, always 06h
   * - Link reset
     - 85h
     - 2
     - credits

A successful page read completes with its read data frame and gets no
completion frame. Every other command, and every rejected frame, gets exactly
one completion frame.

3.6 Completion codes
--------------------

The completion codes are listed below with their causes. A command is
checked at its header in the order of the table, and the first match gives
the code. A rejected frame is not queued and leaves the tag table unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Name
     - Cause and effect
   * - 00h
     - OK
     - The command ran. For a program or erase, the status FAIL bit was clear.
   * - 08h
     - Bad frame
     - Unknown opcode, tag byte above 31 or wrong length. The tag is the
       received tag byte with bits 7:5 cleared, or 0 if the frame ended
       before it. A program frame found too short or too long at its end
       frees its slot, returns its credit and frees its tag.
   * - 01h
     - Tag in use
     - The tag is busy. The command is dropped and the tag keeps its
       command.
   * - 02h
     - Bad die
     - The die byte is above 7.
   * - 04h
     - No credit
     - A program frame arrived while the host held no credit. The payload
       is dropped and no credit is returned.
   * - 03h
     - Die queue full
     - The die already holds QUEUE_DEPTH commands (section 4.5). A program
       frame's payload is dropped and its credit is returned.
   * - 05h
     - Status FAIL
     - A program or erase ended with the FAIL bit set, which includes a die
       held by nand_wp_n low.
   * - 06h
     - Die time-out
     - The die stayed busy past its time-out register, or the command was
       flushed after a failed recovery (section 5.6).
   * - 07h
     - Aborted by reset
     - A program frame was cut off by a host link reset after its header was
       decided (section 8.3).

3.7 Program credits
-------------------

The host starts with six credits after rst_n and after every core reset. It
spends one on every program frame it sends, and must not start a program
frame while its count is zero. The bridge keeps its own copy of the host's
count, and a program frame spends a credit at its header decision if that
copy is not zero. A credit comes back in the credits byte of a
completion, credit or link reset frame when a program slot is freed, or when
a program frame that spent a credit is rejected. A rejection returns only a
credit that was spent. A program frame rejected for bad frame, tag in use or
bad die while the host held no credit returns none. A credit counts as
returned in the bridge when the frame that carries it has been sent (section
3.8). A credit is never returned for a slot freed by a core reset.

After a core reset the bridge's copy is six when hrx_ready rises, and the
host may send program frames before the core reset frame reaches it. Each of
them spends a credit as usual. When the host receives the core reset frame
it sets its count to six less the program frames that it has started since
hrx_ready rose. The credits byte of that frame (06h) is the count at the rise
of hrx_ready. A program frame that the host has prepared but not yet started
when the frame arrives spends its credit from the new count when it starts.
The count is therefore the same whether a program starts just before or just
after the core reset frame arrives. The core reset frame leaves as hrx_ready
rises, so in practice only a program started at the first edge with
hrx_ready high is counted off.

After rst_n the host holds six credits and no core reset frame is sent.

Which frame carries a freed credit, and when a credit frame is made, depend
on timing. Every freed credit is returned in the next completion or link
reset frame built after it is freed, or else in a credit frame, which is sent
at the latest when the transmit link would otherwise be idle. A credit frame
is made only while credits are waiting and carries at least one.

3.8 Ordering
------------

Completion and read data frames leave in the order in which their events
occur. The event is the header decision for a rejected frame, the end of the
data phase for a page read, and the reading of the final status for other
commands. With the timing registers at the dies' values or above (section
6), events less than 9 core cycles apart can leave in either order, because
the completion queue takes one event per cycle in a fixed priority.
The commands that a failed recovery completes together (section 5.6) are
handed to the queue one at a time, at least four core cycles apart, so an
event during that hand-over can also leave ahead of the later ones. The
place of a credit frame is given in section 3.7, and that of the reset
frames in sections 8.2 and 8.3.

Read pages therefore leave in order of die readiness across dies and in
queue order within a die. Each read data frame carries the tag that the tag
match finds for its slot.

A frame has been sent when the hrx_clk edge that ends its last byte has
occurred. Only then is its tag freed, its credits counted as returned and,
for a read data frame, its slot freed. The host may reuse a tag once it has
received that tag's completion or read data frame. A frame that the host
starts in response reaches the core's decision after the tag and credits are
already free there, and the testbench asserts this.

4 Commands, tags and slots
==========================

4.1 Tags
--------

The tag table has 32 rows, one per tag. A row is busy from the header
decision of an accepted command to the sending of its completion or read
data frame. Each row also holds a slot number and a slot-valid bit, which is
set when the row's page read takes a read slot and cleared when that slot is
freed. When a read data frame is built, the slot number is compared with the
slot field of every row whose slot-valid bit is set, and the one matching row
gives the tag. The compare and the one-hot select take one core cycle. At
most one row ever matches, which the testbench asserts.

4.2 Slots
---------

Ten page slots hold 2,048 + 64 bytes each. The page data of slot s is in bank
s (``g_bank[s]``), a 256x64 SRAM, and its spare area is in the 256x32 spare
RAM. The byte mapping is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Byte
     - Memory and word address
     - Bits
   * - Page byte k (0 to 2,047)
     - bank s, word k / 8
     - 8 (k mod 8) + 7 down to 8 (k mod 8)
   * - Spare byte j (0 to 63)
     - spare RAM, word 16 s + j / 4
     - 8 (j mod 4) + 7 down to 8 (j mod 4)

Spare RAM words 160 to 255 are not used. Slots are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slots
     - Use
   * - 0, 1
     - Read slots of channel A
   * - 2, 3
     - Read slots of channel B
   * - 4 to 9
     - Program slots, metered by the six credits

4.3 Ownership
-------------

A slot has exactly one owner at a time: host write, channel fill, channel
drain or host read. A program slot is taken by the lowest free number at the
header decision of an accepted program frame and is owned by host write
until the frame ends. It then waits for its engine, which owns it as channel
drain while it sends the data into the die. A read slot is taken by its
engine when a die's data-out starts, is owned as channel fill until the last
byte, and then as host read until its read data frame has been sent.

4.4 Slot release
----------------

Every path that ends a slot's use frees it. The release conditions are:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Slot
     - Freed when
   * - Program slot
     - the last payload byte has been written into the die (before 10h),
       or a program frame ends bad, or a host link reset cuts off its frame,
       or its command completes with an error before its data phase
       (time-out recovery flush), or a core reset
   * - Read slot
     - its read data frame has been sent, or a core reset

A rejected program frame never takes a slot. A read slot is taken only when
data-out starts, so a read that fails before data-out holds none.

4.5 Die queues
--------------

Each die has a queue of QUEUE_DEPTH commands (3 as built, 3 to 6 legal).
QUEUE_DEPTH changes only the number of commands that a die can hold, and
the ID register reports it. A command enters its queue at the header
decision, or for a program at the end of its frame. Each die runs its
commands in queue order, one at a time. A command leaves its queue when it
completes, which for a page read is the end of its data phase, so the
running command counts toward die queue full and QUEUE_COUNT. As built, a
fourth command to a die that already holds three is rejected with die queue
full (03h).

4.6 Completion reserve
----------------------

The completion queue holds 49 entries: one per busy tag (32), up to 13
rejects, one credit entry, two link reset entries and one spare. The core
reset frame is sent before any entry and takes none. When 5
or more reject entries are waiting, hrx_ready is driven low until fewer
remain. At most 8 further frames can reach the header decision before the
host stops, so the queue never fills and the decision never stalls. The
bridge never stalls a frame inside its payload.

5 NAND channels
===============

5.1 Bus cycle
-------------

Each channel moves one byte per bus cycle of three core cycles (22.5 ns).
WE# or RE# falls at the start of a bus cycle and rises two core cycles later,
giving 15 ns low and 7.5 ns high at the registers. DQ, CLE, ALE and CE#
change only at a bus-cycle boundary, which is the start of a bus cycle or its
end three core cycles after the start. CLE or ALE rises with the byte of a
command or address cycle and returns low at the end of that cycle, and the
bridge stops driving DQ at the end of every WE# cycle. When the next bus
cycle starts at that same boundary, its own values are set instead. Bus
cycles are not free-running: a new one starts when its byte is ready and the
timing registers allow it. Every CE# rises at a boundary between two
actions of its engine (a command up to its confirm byte, a poll or a
data-out), except that an action chosen in the cycle after a status byte for
the same die keeps CE# low.

The output pads and their registers are matched. The RE# launch registers
are clocked ahead of the mean of the core_clk port registers, so that RE#
reaches its pin within the read loop of section 5.3. On the layout of
release 1.7.1 (run R36, clock report of its views) the lead is:

=======  ===========  ===========
Corner   Channel A    Channel B
=======  ===========  ===========
slow     1.574 ns     2.015 ns
typical  1.001 ns     1.320 ns
fast     0.683 ns     0.929 ns
=======  ===========  ===========

Apart from this lead of RE#, the phase offsets at the pins equal those at
the registers within the pad skew.

A gap register gives the number of idle core cycles between the end of one
bus cycle and the start of the next. For a gap of G, a strobe rise is
therefore 7.5 (1 + G) ns before the next strobe fall, and CLE and ALE have
been low for at least 7.5 G ns when it falls. When the next strobe is RE#,
both are shorter at the pins by the lead of RE#, so T_WHR must be set such
that 7.5 (1 + T_WHR) ns less that lead is at least the die's tWHR.

5.2 Sequences
-------------

Each command runs the sequence below on its die. Command bytes have CLE high,
address bytes ALE high, and data bytes neither. The five address cycles are
column 0 (two bytes of 00h) then row[7:0], row[15:8], row[23:16].

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Command
     - Bus sequence
   * - Page read
     - 00h, 5 address, 30h, wait T_WB, poll, then 00h, wait T_WHR and read
       2,112 bytes with RE#
   * - Page program
     - 80h, 5 address, wait T_ADL, write 2,112 bytes with WE#, 10h, wait
       T_WB, poll, check the FAIL bit
   * - Block erase
     - 60h, row[7:0], row[15:8], row[23:16], D0h, wait T_WB, poll, check
       the FAIL bit
   * - Die reset
     - FFh, wait T_WB, poll

A poll is 70h, a gap of T_WHR, one RE# cycle that reads the status byte, and
a gap of T_RHW before the next WE# cycle. The die is ready when status bit 6
is set. A busy die is polled again T_POLL cycles after the start of its
previous poll, or later if the bus is in use. An engine never interrupts the
data phase of a page. While one die is busy, its engine issues commands to
and polls the other dies of its channel. The order of command issue and polls
across dies is free, but data-out starts in the order in which the dies'
polls found them ready, and only when the engine has a free read slot.

A block holds 64 pages (row[5:0] selects the page and row[23:6] the block).
An erase that passes clears all 64 pages of the block that holds its row, and
reads of them then return FFh in every byte.

After rst_n and after every core reset, each engine sends Reset (FFh) to each
of its four dies and polls them before it runs their first queued command.
These resets produce no completion. A time-out of one of them is handled as
in section 5.6.

5.3 Read capture
----------------

The dies are taken to have an access time from RE# low to data of
tREA = 16 ns at most, and to hold the previous data for tRLOH = 5 ns at least
after the next RE# fall. The package flight time from the RE# pin to the die
and back to the DQ pin is taken as 0.5 ns at most.

Let E0 be the rising core edge that launches RE# low, o the delay from E0 to
RE# at the pin, and d the delay from the DQ pin to the capture register
including clock skew. At the DQ pin the byte is valid from o + 0.5 + 16 after
E0 until 22.5 + o + 5 after E0.

The byte is captured on the falling core edge 26.25 ns after E0 (the fourth
falling edge) and retimed at the next rising edge (E0 + 30 ns). The
conditions at that edge are:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Check
     - Condition
     - Bound
   * - Setup
     - o + 0.5 + 16 + d + 0.225 uncertainty + 0.2 setup <= 26.25
     - o + d <= 9.3 ns
   * - Hold
     - 22.5 + o + 5 + d >= 26.25 + 0.05 + 0.1 hold
     - o + d >= -1.1 ns

Both o and d contain the chip's own delays, which scale with its corner,
while the die's tREA, tRLOH and its edge at the DQ pin do not, so the loop
is split between the two halves by corner, with o between o_min and o_max.
Timing sign-off bounds each half separately.

========  ==========  ==========  ====================  ===================
Corner    o_max (ns)  o_min (ns)  cha_re_n, chb_re_n    cha_dq, chb_dq
                                  output delay (ns),    input delay (ns),
                                  min, max              min, max
========  ==========  ==========  ====================  ===================
slow      7.8         2.5         -2.5, 14.7            0, 16.8
typical   6.0         2.5         -2.5, 16.5            0, 15.0
fast      5.0         1.5         -1.5, 17.5            -1.0, 14.0
========  ==========  ==========  ====================  ===================

The RE# output delay is 22.5 - o_max as a three-cycle path, and the DQ input
delay is o_max + 0.5 + 16 - 7.5 against the rising edge E0 + 7.5, captured
on the falling edge 18.75 ns later. The DQ minimum input delay is
o_min + 22.5 + 5 - 30, against the byte's own reference edge E0 + 30. At the slow corner o contains the clock tree's
insertion at the RE# register, clock-to-output, the test-mode gate and a
pad of about 4.8 ns at 10 pF. The same insertion at the capture register is
subtracted in d. The dies must drive DQ with edges of at most 3.5 ns
(10 to 90%) at the pin into 10 pF, the range over which the DQ pad's input is
characterized. The last byte of a page is captured the same way, because the
die holds it for 15 ns after RE# rises.

5.4 Status turnaround
---------------------

Let c be the rising edge at which the status byte is retimed from the input
pad register. When no other die's bus cycle contends and no timing register
gap is still running, the next command byte is in the DQ output register at
edge c + 5 or earlier, and its bus cycle starts there. The testbench asserts
this latency.

5.5 Write data and strobes
--------------------------

Against the dies' write timing (tWP 10 ns, tWH 7 ns, tWC 20 ns, tDS 7 ns, tDH
5 ns, tCLS and tALS 10 ns), the bus cycle gives 15 ns low, about 7.3 ns high
at the pin at the slow corner, 22.5 ns per cycle, 15 ns of setup and 7.5 ns
of hold. WE# and RE# are low for two core cycles and high for one, and the
falling-edge launch of the rising strobe edge is not used.

CLE, ALE and DQ are held for 7.5 ns after the strobe rise. The first RE#
cycle of a poll or a data-out follows its command cycle after a gap of T_WHR,
so CLE and ALE are low for 7.5 T_WHR ns less the lead of RE# (section 5.1)
before RE# falls. That is more than 70 ns at the dies' own setting, which
meets tCLR and tAR.

5.6 Time-outs and recovery
--------------------------

Each command has a time-out register counted from the rising strobe of its
confirm byte (30h, 10h, D0h or FFh). If the first poll at or after its
expiry finds the die busy, the command completes with die time-out and the
die is marked unsure. Before the next command to an unsure die, the engine
sends it Reset and polls it against T_RESET_TIMEOUT. If it becomes ready the mark is
cleared and the command runs. If that reset also times out, every command
then in the die's queue completes with die time-out and frees its slot, and
the mark stays, so the next command repeats the recovery. A command is never
sent to a die that has not been seen ready since its last time-out.

A start-up Reset that times out marks the die unsure in the same way. It
completes nothing of its own, but any command already queued for the die
completes with die time-out as after a failed recovery, and the recovery runs
before the die's next command.

5.7 Write protect
-----------------

nand_wp_n follows bit 2 of the control register, which is 0 after rst_n, so
the dies are write-protected until the host system enables them.

5.8 Throughput
--------------

With both channels streaming, 2,112 bytes per 6,336 cycles give 88.9 MB/s.
Each page also costs about 27 bus cycles at the dies' own timing (read
command and address, one poll, the return to read mode and their gaps),
which leaves 87.8 MB/s. The specification's goal is 87 MB/s on the FIGURE
line read_mbps, measured over a window in which both channels stream reads
and no program traffic runs.

6 NAND timing registers
=======================

The timing registers below are in core cycles. The reset values are safe for
slow dies, and the workload writes the dies' own values before it measures.
The dies' figures are tWHR 80 ns, tRHW 100 ns, tADL 70 ns, tWB 100 ns,
tCS 20 ns, and tCLR and tAR 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 14 14 36

   * - Addr
     - Name
     - Bits
     - Reset
     - Dies
     - Meaning
   * - 08h
     - T_CS
     - 8
     - 8
     - 2
     - Gap from CE# low to the first bus cycle
   * - 09h
     - T_WHR
     - 8
     - 24
     - 10
     - Gap from a WE# cycle to an RE# cycle
   * - 0Ah
     - T_RHW
     - 8
     - 24
     - 13
     - Gap from an RE# cycle to a WE# cycle
   * - 0Bh
     - T_ADL
     - 8
     - 40
     - 7
     - Gap from the last address cycle to the first data cycle
   * - 0Ch
     - T_WB
     - 8
     - 32
     - 13
     - Gap from a confirm byte to the first poll
   * - 0Dh
     - T_POLL
     - 16
     - 1,333
     - 133
     - Interval between polls of one busy die
   * - 0Eh
     - T_READ_TIMEOUT
     - 24
     - 133,334
     - 6,667
     - Time-out after 30h (1 ms, 50 us)
   * - 0Fh
     - T_PROGRAM_TIMEOUT
     - 24
     - 1,333,334
     - 93,334
     - Time-out after 10h (10 ms, 700 us)
   * - 10h
     - T_ERASE_TIMEOUT
     - 24
     - 13,333,334
     - 1,333,334
     - Time-out after D0h (100 ms, 10 ms)
   * - 11h
     - T_RESET_TIMEOUT
     - 24
     - 1,333,334
     - 133,334
     - Time-out after FFh (10 ms, 1 ms)

The die models in the testbench use the same figures and flag any violation.

Each gap, poll interval and time-out uses the value that its register
holds just before the core clock edge given in the table below. A write
lands at the core clock edge at which the register takes its new value. A
write that lands before that edge applies to the gap, and one that lands
at that edge or later applies from the next gap of the same kind, so a
write never changes a gap that has begun.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Register
     - Value taken
     - Counted from
   * - T_CS
     - One core cycle before CE# changes
     - The CE# change
   * - T_WHR
     - When WE# rises at the end of the 70h or 00h cycle before the RE#
       cycle
     - The same edge
   * - T_RHW
     - When RE# rises at the end of the RE# cycle
     - The same edge
   * - T_ADL
     - When WE# rises at the end of the last address cycle
     - The same edge
   * - T_WB
     - When WE# rises at the end of the confirm cycle (30h, 10h, D0h or
       FFh)
     - The same edge
   * - T_POLL
     - One core cycle before WE# falls in the 70h of a poll
     - The start of that 70h
   * - Time-outs
     - One core cycle before WE# rises in the confirm cycle
     - That rise

7 SPI
=====

7.1 Frames
----------

The SPI slave uses mode 0: spi_sck idles low, spi_mosi is sampled on the
rising edge and spi_miso is launched on the falling edge. Every frame is
framed by spi_cs_n low and sent most significant bit first. spi_cs_n must
fall at least half a period before the first rising edge of spi_sck.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Frame
     - Bits
     - Bytes on spi_mosi
   * - Write
     - 48
     - 02h, address, data[31:24], data[23:16], data[15:8], data[7:0]
   * - Read
     - 56
     - 03h, address, one dummy byte, then four bytes that are ignored

For a read, spi_miso carries data[31:0] in bits 25 to 56 of the frame. It is
low in every other bit and while spi_cs_n is high. The write is made after
the 48th rising edge, and the read is requested after the 16th. A frame cut
short by spi_cs_n high is dropped, and bits after the last one are ignored.
Any other command byte is ignored until spi_cs_n rises.

7.2 Register map
----------------

The registers are 32 bits wide. Addresses 00h to 3Fh are in the
configuration registers, which only rst_n resets. Addresses 40h to 7Fh are
read from the core. While the core is in reset, accesses to 40h and above are
dropped: writes have no effect and reads return 0. Unlisted addresses read as
0 and ignore writes, and so do the bits outside the listed fields.

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 68

   * - Addr
     - Name
     - Type
     - Fields
   * - 00h
     - ID
     - RO
     - [31:8] 534E42h, [7:4] revision 1, [3:0] QUEUE_DEPTH
   * - 01h
     - CONTROL
     - RW
     - [0] CORE_RESET, [1] LINK_RESET, [2] WP_N. All 0 after rst_n.
   * - 02h
     - STATUS
     - RO
     - [0] CORE_IN_RESET, [1] LINK_IN_RESET, [2] BIST_BUSY, [3] BIST_DONE,
       [4] BIST_FAIL, [5] hrx_ready as driven, [6] engine A idle,
       [7] engine B idle
   * - 03h
     - BIST_CONTROL
     - RW
     - [0] START (write 1 to start, reads 0), [1] BACKGROUND (0
       checkerboard, 1 solid). All 0 after rst_n.
   * - 04h
     - BIST_RESULT
     - RO
     - [10:0] FAIL per macro, [26:16] DONE per macro. Bit m is bank m for
       m 0 to 9 and the spare RAM for m = 10. Cleared by START. 0 after
       rst_n.
   * - 08h to 11h
     - Timing
     - RW
     - Section 6
   * - 40h
     - CREDITS
     - RO
     - [2:0] credits held by the host, [6:4] credits waiting to be sent
   * - 41h
     - TAGS_BUSY
     - RO
     - [31:0] busy bit per tag
   * - 42h
     - SLOT_STATE
     - RO
     - [3s+2:3s] state of slot s (0 free, 1 host write, 2 program full,
       3 channel A, 4 channel B, 5 host read)
   * - 43h
     - QUEUE_COUNT
     - RO
     - [3d+2:3d] commands queued for die d, the running one included
   * - 44h
     - FRAMES_RECEIVED
     - RO
     - Receive frames decided, wrapping
   * - 45h
     - FRAMES_SENT
     - RO
     - Transmit frames sent, wrapping
   * - 46h
     - ERRORS
     - RO
     - [15:0] completions with a code other than OK, [31:16] time-outs,
       both wrapping

CORE_RESET and LINK_RESET hold their resets for as long as they are set.
CORE_IN_RESET is set from the moment CORE_RESET is written 1 until the core
and both halves of both host FIFOs are out of reset after it is written 0.
LINK_IN_RESET is set while the host domain or a half of a host FIFO is in
reset, from rst_n, CORE_RESET or LINK_RESET. BIST_BUSY is set from the write
of START through the entry sequence and the run (section 9). An engine is
idle when no command or Reset is waiting or in progress on any die of its
channel, the start-up Resets included, and both engine idle bits read 0
during a core reset.

ERRORS[15:0] counts a completion when it is queued. ERRORS[31:16] counts
every time-out at the poll that finds it (section 5.6), including those of
start-up and recovery Resets. Commands flushed after a failed recovery are counted in ERRORS[15:0]
only.

8 Resets
========

8.1 Reset sources
-----------------

Each clock domain can be reset alone, and no port accepts a transfer while
the logic behind it is in reset. The sources and their effects are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Source
     - Effect
   * - rst_n
     - Everything, asserted asynchronously and released through a
       synchronizer in the core and host domains. It is the only reset of
       the configuration registers, the SPI handshake and held data.
   * - CORE_RESET
     - Each engine finishes its bus cycle and raises CE# at a boundary,
       then the core is reset: queues, tags, slots, credits, the completion
       queue, the host domain and both halves of both host FIFOs.
       FRAMES_RECEIVED, FRAMES_SENT and ERRORS are cleared. The
       configuration registers keep their values.
   * - LINK_RESET
     - The host domain and both halves of both host FIFOs are reset, with
       the frame state of the decoder and the frame builder. Queues, tags,
       slots, completions and the counters FRAMES_RECEIVED, FRAMES_SENT and
       ERRORS are kept.
   * - spi_cs_n high
     - Clears the SPI bit counter and shifter only.

8.2 Core reset
--------------

While CORE_RESET is set, hrx_ready and htx_valid are low and the channel
outputs are idle (CE#, WE# and RE# high, CLE and ALE low, DQ not driven). A
transmit frame in progress ends early. After release the engines reset every
die (section 5.2). The first transmit frame is a core reset frame with
credits 06h. The host must treat every command it had outstanding as lost,
free all its tags and set its credit count as section 3.7 gives when it
receives that frame.

Only the release of CORE_RESET makes a core reset frame. rst_n clears
CORE_RESET and every frame waiting, so rst_n during a core reset leaves no
core reset frame to send. The first transmit frame after rst_n is that of
the first event after it.

8.3 Host link reset
-------------------

A host link reset loses no completion and no credit. Each completion, read
data and credit stays in the core until its frame has been sent, and every
frame not yet sent is sent again in full after release, in its original
order. A frame that was in progress on the transmit link ends early and is
sent again, including a read page.

A receive frame cut off by the reset is not run. If it was a program frame
whose header had been decided, it completes with aborted by reset, which
frees its slot, its tag and returns its credit. A frame cut off before its
header was decided leaves no trace. The receiver is reset some core cycles
after the SPI edge that sets LINK_RESET, and a frame is decided some cycles
after its last byte has crossed the pins. A frame that the host finished
shortly before that SPI edge can therefore still be in the receive FIFO and
be dropped, and a frame still on the pins at that edge can be taken. In the
testbench's resets run, a 6-byte frame whose last byte was taken 2 or 12 ns
before the SPI edge was dropped and one taken 22 ns or more before it was
run. The host cannot tell the outcome from its own timing. FRAMES_RECEIVED
stops changing while LINK_RESET is set, and the host must read it before it
starts a frame after the release. The frames that the host sent since rst_n
or the last core reset, not counting those found not taken at an earlier
link reset, beyond that count, in the order sent, were not taken. Their tags
are free and the credits that they spent return to the host's own count.
After release the bridge sends a link reset frame, after every frame
already waiting, read data frames included. Each release sends its own link
reset frame, also while that of an earlier link reset still waits. At most
two link reset frames wait at a time, and a third one waits until the
oldest has been sent, while frames of later events may pass it. The
bridge counts up to 65,535 releases whose link reset frames are not yet
among those two. A release made while 65,535 are counted is not counted
and sends no link reset frame.

A core reset asserted while a link reset is in progress cancels its link
reset frame, and only the core reset frame is sent. The link reset frame is
also not sent if LINK_RESET is cleared before or in the same write as
CORE_RESET. A link reset asserted in the same write as CORE_RESET, or during
a core reset, and cleared in a later write sends its link reset frame after
the core reset frame.

8.4 After a reset ends
----------------------

hrx_ready rises only when both halves of both host FIFOs are out of reset.
The host may start a frame at the first hrx_clk edge at which it samples
hrx_ready high, and that frame is taken in full. The receiver also drops
bytes until it has seen hrx_valid low for one cycle, so a frame already in
progress at release is ignored. spi_cs_n must be high and spi_sck low while
rst_n rises, because the SPI port takes the release without a synchronizer.
The first SPI access after rst_n rises may start with the next spi_cs_n
fall. The first access after a core reset may be written in the frame that
clears CORE_RESET, followed by reads of STATUS until CORE_IN_RESET is 0.

9 Memory BIST
=============

The memory BIST is started by writing START over SPI. Entry runs as follows:

1. hrx_ready is driven low.
2. The BIST waits 32 core cycles, which covers the host's maximum response
   of 4 hrx_clk cycles and the crossings in both directions, so that a frame
   the host legally started is already in the receive FIFO.
3. It waits for a frame boundary at the decoder, empty receive and transmit
   FIFOs, an idle transmitter, no busy tag, no held slot, an empty completion
   queue and both engines idle.
4. For every macro, A_MEN is held low for one cycle on each side of every
   change of A_BIST_EN.

The BIST then runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1
w0, up r0) over all 256 words of one macro at a time: banks 0 to 9, then the
spare RAM. The data 0 is a checkerboard (5555h repeated on even words, AAAAh
on odd words) or all zeros, as BACKGROUND selects, and data 1 is its
complement. A pass over all eleven macros takes about 28,600 cycles (0.21
ms). FAIL and DONE are set per macro in BIST_RESULT, BIST_DONE is set and
hrx_ready is released. A core reset during a run ends it, and DONE shows the
macros that finished. BIST_DONE is set only when a run completes, so it
stays 0 after a run that a core reset ended.

10 Test mode
============

When test_mode is high, the hrx_clk and spi_sck domains are clocked by
core_clk through a clock mux at each domain root, and the asynchronous
resets follow rst_n directly. Every CE#, WE# and RE# is forced high and
nand_wp_n low at the pads, independent of any scan flop. The eight scan
chains take their inputs from cha_dq[i] and drive their outputs on chb_dq[i]
for chain i. scan_en selects shift, and core_clk runs at 20 MHz.

11 Contention
=============

The table below gives the outcome wherever two requests can meet on one
resource.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Outcome
   * - Two frames with one tag
     - The second gets tag in use while the first is busy. The tag is free
       again only after the first one's frame has been sent.
   * - A tag freed and reused
     - The reuse is accepted if its header decision comes after the frame
       was sent (section 3.8).
   * - A program slot reused by a second program while the first one's tag
       is still busy (within tPROG)
     - Both programs keep their tags. Only page reads set a slot-valid bit,
       so a read data frame sent meanwhile matches only its own read's row.
   * - Push and pop on one die queue in one cycle
     - Both happen. A push to a full queue is never made, and a pop in the
       same cycle does not make room for that push.
   * - Two dies of one channel ready together
     - Data-out follows the order of the polls that found them ready.
   * - Both engines and the host on one slot
     - Cannot happen, because a slot has one owner.
   * - Requests to the spare RAM in one cycle
     - Round-robin among host write, host read, channel A and channel B.
       Each waits at most three cycles.
   * - Completion events less than 9 core cycles apart
     - Their frames leave in either order (section 3.8).
   * - Credit freed while a frame carrying credits is in flight
     - It goes in a later completion, link reset or credit frame
       (section 3.7).
   * - BIST start during traffic
     - The entry sequence of section 9 waits for idle. Traffic resumes
       after the run.
   * - BIST start while BIST_BUSY or CORE_IN_RESET
     - Ignored.
   * - Core reset during BIST
     - The run ends and hrx_ready stays low until the reset is released.
   * - Host link reset during BIST
     - The run goes on, and hrx_ready stays low until both the run and the
       link reset have ended.
   * - Core reset and link reset together
     - The core reset wins, and the first frame after release is the core
       reset frame. Whether a link reset frame follows is given in section
       8.3.
   * - Link reset during a program frame
     - Aborted by reset (section 8.3).
   * - SPI access to 40h or above during a core reset
     - Dropped.
   * - Timing register written during a command
     - Each gap takes its register at the edge given in section 6, so a
       write never changes a gap that has begun and applies to every gap
       that begins after it. A poll of a busy die still starts T_POLL
       cycles after its previous poll, or later when T_CS is raised.
   * - CORE_RESET written during a bus cycle
     - The cycle is finished and CE# rises at a boundary before the reset.

12 Workload windows
===================

The workload run of the testbench marks two windows with FIGURE lines, each
a time in ns.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - FIGURE lines
     - Window
   * - read_start_ns, read_end_ns
     - Both channels stream reads, no program traffic. read_mbps is measured
       here.
   * - peak_start_ns, peak_end_ns
     - All six credits are used by back-to-back program frames while both
       channels stream reads, so the host link is busy in both directions.
       Peak power is taken here.

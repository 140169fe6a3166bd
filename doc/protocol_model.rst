==============================
Sittellon-NB protocol model
==============================

1 Design
========

The slot, credit, tag and queue rules of Sittellon-NB are checked with two
Murphi models before the RTL is written. ``model/protocol.m`` is a message
model of the host link, cmd_decode, the tag table, the slot pool, the die
queues, both channel engines, the completion queue and the transmit path.
``model/pipeline.m`` follows the same tables cycle by cycle where they are read
in one cycle and written in a later one. Both are run by ``make model`` with
rumur, each run limited to 300 s and four threads.

In the message model the host sends read, program and erase frames on the
receive link. Every step of the chip is one rule: decode with its checks, the
program payload, the engines issuing commands, the dies answering, read
data-out, the start of a transmit frame, its arrival at the host, and the end
of the frame seen again in the core. A die answers each operation with ready,
status fail (program and erase) or no answer until the time-out. The host link
reset, the core reset and the BIST entry can happen in any state. Any message
that the receiving state does not expect fails an assertion.

2 Size
======

The models are built at the smallest size at which the requests collide: two
dies on different channels, two tags, one program slot and one read slot per
engine. The table below compares it with the chip.

=================================  ==========================  ==============
Quantity                           Chip                        Model
=================================  ==========================  ==============
Tags                               32                          2
Dies                               8, four per channel         2, one per channel
Program slots and credits          6                           2
Read slots per engine              2                           1
Slots in the pool                  10                          4
Die queue depth                    QUEUE_DEPTH, 3 to 6         2
Completion queue entries           to be sized                 2
Host frames toward the core        receive FIFO depth          1
=================================  ==========================  ==============

This size leaves out the following:

- Ready-first data-out among the four dies of one channel, and dies that
  contend for one engine.
- An engine filling one read slot while its other read slot waits for the
  host link. With one read slot an engine waits until its page has left.
- A full die queue. Two tags cannot fill a queue of two entries, so the
  "queue full" rejection is in the model but never reached.
- Several host frames in the receive FIFO at once. The resync count of
  section 6 is therefore a single bit in the model.
- Credit counts above two, and the die number check (a die number over 7).
- Timing. The message model is untimed, so it also contains orders that the
  chip's latencies exclude. NAND times appear only as the order of events.

3 Modelling choices
===================

The choices below were made while writing the models. The ones that
describe the chip are also rules in section 6.

- Die reset frames are modelled as erases. Both take no slot and no credit.
- A program's data is represented by its tag. The slot records the tag of
  the program whose payload was written into it, and the die latches that
  tag at data-in. This checks the same mix-ups as a data value and does not
  double the state space.
- Program slots are a count over one pool of slots, not a fixed set, so a
  slot freed by a program can be taken by a read (the case of finding R1 of
  the design review). The pipeline model grants the lowest free slot. The
  message model lets any free slot be taken.
- A read takes its slot when its die is ready for data-out, not when the
  command is issued.
- The engine starts data-in only after the whole payload is in the slot.
- The die Reset after a time-out is issued when the die's next command is at
  the head of its queue. After a core reset the RTL issues it at once, which
  the model does not tell apart.
- The host sends one frame at a time and waits for the resync frame after a
  link reset. It may repeat a frame on a busy tag and may send a program
  without a credit, in the runs that allow host errors.
- The host sees hrx_ready fall some time after the chip lowers it. This is a
  separate rule, so the host can start one more frame in between.
- Tag and die numbers are scalarsets, so that symmetric states are counted
  once.
- A core reset restarts both sides at two credits, and the slots it frees
  return none.

4 Properties
============

The properties below are checked. Invariants hold in every reached state,
assertions are checked in the rule that makes the change, and a liveness
property holds when a state that satisfies it can be reached from every
reached state.

=========================================================  ==========  ============
Property                                                   Kind        Model
=========================================================  ==========  ============
A slot is granted only when it has no owner                assertion   both
A valid tag row points at a slot owned by that tag         invariant   both
No two valid tag rows hold the same slot                   invariant   both
Tag match finds exactly one row, the read that filled it   assertion   both
Program data in the die is the data of that program        assertion   message
Program slots never exceed the credits                     assertion   both
Read slots per engine never exceed one                     invariant   message
Core credit count plus held program slots is constant      invariant   both
Host, link and core credit counts agree                    invariant   both
Host never holds more credits than program slots           assertion   message
No completion for an idle tag, no page for a non-read      assertion   message
"Tag in use" only for a repeated frame                     assertion   message
Queued commands of one die complete in queue order         assertion   message
No frame, busy tag or held slot while the BIST runs        invariant   message
No state without a successor (stuttering deadlock)         rumur       message
Every command completes                                    liveness    message
Credits return to the host                                 liveness    message
BIST entry ends                                            liveness    message
=========================================================  ==========  ============

The end-to-end credit invariant is skipped after the host has sent a program
without a credit (rule M4). A core reset returns every state to the start,
so the liveness properties would hold trivially in runs that include it.
Those runs check safety only.

5 Results
=========

``protocol.m`` has five switches, and ``make model`` runs it in the four
configurations of the table below together with the pipeline model. Times
are wall-clock with four threads, from the final run of ``make model``.

=====================  ===========  ==========  ==========  ==========  ==========  =========  ===========  =======
Run                    Host errors  Die faults  Link reset  Core reset  BIST entry  States     Rules fired  Time
=====================  ===========  ==========  ==========  ==========  ==========  =========  ===========  =======
protocol_faults        yes          yes         no          no          no          978,808    3,493,524    51 s
protocol_link          yes          no          yes         no          yes         1,519,675  6,318,728    150 s
protocol_link_faults   no           yes         yes         no          yes         201,354    965,290      19 s
protocol_core          no           yes         yes         yes         yes         201,354    1,166,644    4 s
pipeline                                                                            3,767      46,884       below 1 s
=====================  ===========  ==========  ==========  ==========  ==========  =========  ===========  =======

No run found an error. With all five switches on, the model reaches
12,998,769 states (74,726,579 rules fired) in 355 s with three threads and
finds no error. That run is past the 300 s limit, so it was made once by
hand and is not part of ``make model``. Host errors together with the core
reset are checked only in that run, and for safety only.

6 Counterexamples and rules
===========================

Each counterexample below was found by a run of the model as first written
from the plan. The rule that removed it is part of the model now, and each
case is kept as a directed test in ``tests/cases/protocol/``.

====  ========  ============================================================  ====================================
No.   Model     Failing case                                                  Test
====  ========  ============================================================  ====================================
C1    message   A credited program header is still in the receive FIFO        link_reset_lost_frame.txt
                when a link reset clears it. The host has spent the credit
                and waits for a completion that never comes.
C2    message   A completion frame has left in full, and a link reset         link_reset_frame_left.txt
                comes before the end of the frame is seen in the core. The
                frame is sent again and the host counts its credit twice.
C3    message   A frame repeated on a busy tag is decoded after the pass of   tag_in_use_after_completion.txt
                that tag was queued, so "tag in use" arrives after the pass.
C4    message   The tag is freed only when the end of its completion frame    tag_reuse_after_completion.txt
                is seen in the core. The host reuses the tag as soon as it
                has the frame and gets "tag in use".
C5    message   A "no credit" rejection on die 1 arrives before the           rejection_overtakes_queue.txt
                completion of an older command of die 1.
C6    message   The BIST start conditions are met at once after hrx_ready     bist_entry_in_flight.txt
                falls, while the host starts one more frame. The frame
                arrives during the BIST.
P1    pipeline  Decode and channel A each pick the lowest free slot from      slot_grant_collision.txt
                copies of the pool read in different cycles, and both get
                slot 0.
P2    pipeline  Two headers with tag 0 reach decode in consecutive cycles.    back_to_back_same_tag.txt
                The second reads the busy bit before the first writes the
                row, so "tag in use" is missed and the row is written twice.
====  ========  ============================================================  ====================================

C3 and C5 are not faults of the chip. The model's host had assumed an order
that the chip does not give, and the specification must state the order
(rules M6 and M7). The other six were faults of the rules as planned.

The rules below follow from the runs, and the specification must state each
of them. The last column names the counterexample that led to it, where
there is one.

====  ==============================================================================  =====
Rule  Statement                                                                       From
====  ==============================================================================  =====
M1    After a host link reset the first transmit frame is a resync frame. It          C1
      carries the count, modulo 256, of command headers decoded since the last core
      reset. The host voids every frame it sent beyond that count, so their tags
      are free and their credits return to its own count. The host starts no frame
      before the resync frame has arrived.
M2    On a host link reset host_tx stops at a byte boundary, and the core waits for   C2
      the final read pointer to cross before both FIFOs are cleared. A frame whose
      last byte has left is retired. A frame that was cut is sent again in full
      with the same tag and credits.
M3    A credit counts as the host's from the start of the frame that carries it.      none
      A program frame decoded while that count is zero gets "no credit", its
      payload is dropped and no credit is returned. A program that was counted as
      credited and is rejected for a busy tag, a full queue or a die number
      returns its credit.
M4    A program sent without a credit while a credit frame is on the link may be      none
      accepted, and a later credited program then gets "no credit". The counts
      agree again when the slots are freed, which the liveness check confirms.
M5    A tag row, with its slot-valid bit, is freed in the cycle in which its          C4
      completion or page frame is written into the transmit FIFO. The tag found by
      the match at that first start is held in the completion entry for a resend.
      A read slot is freed when the end of its page frame is seen in the core.
M6    "Tag in use" is decided at decode and may arrive before or after the            C3
      completion of the command that holds the tag. A repeat decoded after that
      completion frame has started is a new command.
M7    Rejections complete at decode and may overtake the completions of older         C5
      commands of the same die. Queue order holds for accepted commands.
M8    A program cut by a link reset after its header frees its slot and returns its   none
      credit at once. Its queue entry is marked aborted and completes with
      "aborted" when it reaches the head of its die queue, which keeps the die's
      order and needs no completion queue entry during the reset.
M9    After a die time-out the engine sends Reset and polls before the die's next     none
      command. If that also times out, every queued command whose payload is
      complete ends with a time-out error in queue order and frees its slot, and
      the die is reset again before its next command.
M10   BIST entry lowers hrx_ready and then waits for the host's response time plus    C6
      the crossing before it tests for a frame boundary, empty FIFOs, no busy tag
      and no held slot. The host's response time, the number of hrx_clk cycles in
      which it may still start a frame after hrx_ready falls, must be given.
M11   slot_pool grants at most one slot per cycle, from its own vector, and the slot  P1
      is owned from the grant edge. Decode has priority over channel A, and
      channel A over channel B. A program slot and its row's slot-valid bit are
      freed on the same edge.
M12   Decode compares the tag of a new header with the accepted headers in its        P2
      later stages and treats a match as busy. It also subtracts their programs
      from the credit count.
M13   When the completion queue is full, decode and the engines wait. The model       none
      finds no deadlock with two entries, and the RTL must size the queue.
====  ==============================================================================  =====

7 Pipeline model
================

The pipeline model is a single rule per core clock edge, whose parameters are
the inputs of that cycle: a header (none, a read or program on either tag, or
a repeated read on a busy tag), a read-slot request from each channel, and one
of ten table events. The stages and their timing are given in the table below.

=========================  ==============================================================
Step                       Timing
=========================  ==============================================================
Decode D1                  header registered, tag busy bit and credit count read
Decode D2                  slot granted by slot_pool for an accepted program
Decode D3                  tag row and credit count written, two edges after D1
Read data-out start        slot granted by slot_pool on the channel's request
Read row write             slot-valid bit and slot number written one edge after the grant
Page frame start           32-way compare in one cycle, result registered
Row free after the match   one edge after the compare
Program data-in end        slot freed and slot-valid cleared on the same edge
Page frame end             read slot freed
=========================  ==============================================================

Tag t reads on channel t. Deadlock detection is off, because every cycle has
a successor, and the model carries no liveness property. The plan states no
stall or bypass for these tables, so the first run had none. The grant of M11
and the bypass of M12 are the only ones in the model now.

8 Running
=========

``make model`` builds each run into ``build/model/`` and prints one line per
run with its state count and time. It fails when a model does not build,
finds an error or runs past 300 s. A copy of the model with rule M10 removed
was seen to fail with ``invariant "no traffic during BIST" failed``, and a
limit of 5 s was seen to stop protocol_link with ``past 5 s``.

9 Rules in the specification and the RTL
========================================

The external interface specification was written alongside the models and
closes most of the holes by its own mechanisms. Where it does, its mechanism
is kept. The table below gives, for each rule, the sections of the external
interface specification that state it and the units that implement it.

====  ==========================================  ==================================================
Rule  Specification                               RTL
====  ==========================================  ==================================================
M1    8.3 and 7.2. The host reads                 cmd_decode stops reading at link_front_reset, so
      FRAMES_RECEIVED during the reset, in place  frames_received is frozen. cfg_regs serves 44h
      of a count in the link reset frame (85h)    during a link reset
M2    3.8 and 8.3. A frame is sent at the         host_tx stops at an hrx_clk edge one edge before
      hrx_clk edge that ends its last byte, and   hrx_rst_n asserts. Its frame count and the
      a frame not sent is sent again in full      synchronizers in cpl_queue are cleared by rst_n
                                                  alone. cpl_queue holds the build pointer at the
                                                  retire pointer while link_back_reset is high
M3    3.6 and 3.7. A credit is counted in the     cmd_decode (host_credits, decode_credit)
      bridge once its frame has been sent
M4    3.6 (no credit) and 3.7                     cmd_decode
M5    3.8 and 4.1. Tag and read slot are freed    cpl_queue frees tag and read slot on the same
      when the frame has been sent, and the host  retire. The tag is matched at the page hand-over
      response arrives later (testbench           and held in the entry for a resend
      assertion)
M6    3.6, 3.8 and 11. A repeat decided after     cmd_decode checks the busy bit at the decision
      the frame has been sent is a new command
M7    3.8 (a rejection's event is its header      cpl_queue appends u_decode first. die_queue and
      decision) and 4.5                           the engines keep queue order
M8    3.6 (07h), 4.5 and 8.3. A program enters    cmd_decode completes it with 07h and frees its
      its die queue only at its frame end, so an  slot through host_write_abort
      aborted program holds no queue place
M9    5.6                                         chan_sched (DIE_FLUSH)
M10   3.3 (4 hrx_clk cycles) and 9 (32 core       mbist_ctrl waits BIST_ENTRY_WAIT cycles, then
      cycles, then the idle conditions)           for the registered idle conditions
M11   4.2 and 4.3. Read slots belong to one       slot_pool is the only writer, and the program
      engine, program slots to decode             take uses the slot that cmd_decode latched
M12   not stated, internal                        Header decisions are at least three core cycles
                                                  apart, and the busy bit and queue full are seen
                                                  two cycles after a decision. host_credits is
                                                  written at the decision edge
M13   4.6 (49 entries, hold at 5 rejects)         cpl_queue (CPL_DEPTH, reject_hold, decode_ready)
====  ==========================================  ==================================================

For M1 the specification keeps the link reset frame at two bytes. A host
that has sent more frames since rst_n or the last core reset than
FRAMES_RECEIVED shows treats the rest as never taken, which covers both C1
and a frame cut before its header. For M5 and M6 the tag is freed when its
frame has been sent, not when it starts, so a repeat decided between the two
still gets "tag in use". The directed cases are run in the specification's
form: tag_in_use_after_completion.txt holds its repeat until the pass frame
has been sent, and link_reset_lost_frame.txt reads FRAMES_RECEIVED during the
reset in place of a count in the link reset frame, which follows any frame
already waiting.

For M10 the registers between mbist_ctrl and the first byte of a late frame
in the core were counted from the RTL: link_hold in nb_core, the synchronizer
and hrx_ready in host_rx, three host cycles, the input and hold registers,
and the write pointer synchronizer of the receive FIFO. They add up to about
160 ns, or 22 core cycles, which is inside the wait of 32. This figure was
not simulated.

Two faults of the model's kind were found in the RTL and fixed. In slot_pool
the program take used program_next of the cycle after the decision, so a
lower program slot freed in the decision cycle was taken while cmd_decode
wrote the payload into the slot that it had latched (P1). A unit bench showed
slot 4 owned by host write and the payload aimed at slot 5 before the change,
and slot 5 owned after it. In host_tx the soft reset cleared htx_valid
asynchronously just after an hrx_clk edge. That path runs through the
flop's clear pin and was not checked against the host's sampling edge, so
the host could take a last byte that the frame count never saw (C2).
host_tx now stops on the edge before the reset, and a unit bench showed the
host's frame count and frames_sent_gray agree for a stop on either side of
the last byte.

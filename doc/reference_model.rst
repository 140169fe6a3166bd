.. ---------------------------------------------------------------------
.. reference_model.rst : transaction-level model of the bridge
.. ---------------------------------------------------------------------

==============================
Sittellon-NB reference model
==============================

1 Design
========

The reference model ``model/nb_model.py`` is the executable form of the
interface specification at the level that the host and the dies see. It takes
events in the order in which they occur and produces the transmit frames, the
commands that each die receives and the state that the SPI registers show.
The testbench scoreboard feeds it the events that its monitors observe and
compares the frames that leave the chip with the ones that the model expects.
The model uses the Python standard library only and has no notion of time,
so every event is handled whole before the next one.

The model keeps the page contents of every die, so read data can be
predicted after programs and erases. Dies start erased (every byte FFh), and
a test can preload any page. It raises an error when one of its own
invariants fails or when an event cannot occur in the current state. The
error classes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Error
     - Raised when
   * - ``InvariantError``
     - A slot has two owners, a slot matches two tag rows, a busy tag has no
       command or two, credits leak, or the completion queue passes 49
       entries
   * - ``ProtocolError``
     - An event is impossible in the current state, for example a die event
       for an idle die, a receive frame during a reset or the BIST run, a die
       that passes a program under write protect, or more than 13 rejects
       waiting
   * - ``Mismatch``
     - An observed transmit frame differs from the expected one

2 Events
========

The class ``Bridge(queue_depth=4)`` starts as after rst_n, with a Reset (FFh)
sent to every die. Its event methods are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Method
     - Event
   * - ``receive(data, complete=True)``
     - Bytes of a receive frame. With ``complete`` false the frame stays
       open, so a program frame can be split at its header.
   * - ``receive_more(data, complete=True)``
     - Further bytes of the open frame
   * - ``die_ready(die, fail=None)``
     - A poll found the die ready. ``fail`` is the status FAIL bit, and
       when it is omitted the model sets it from write protect.
   * - ``die_timeout(die)``
     - The time-out of the die's command or reset expired
   * - ``frame_sent(observed=None)``
     - The next transmit frame has been sent. With ``observed`` bytes the
       frame is checked, otherwise the predicted frame is returned.
   * - ``spi_write(addr, value)``
     - A register write, which also makes soft resets, write protect and
       BIST start
   * - ``spi_read(addr)``
     - A register read with the value the chip must return
   * - ``bist_finish(fail_mask=0)``
     - The March C- run has ended
   * - ``chip_reset()``
     - rst_n, which also clears CORE_RESET and every frame waiting, so no
       core reset frame follows it

The builders ``read_frame``, ``program_frame``, ``erase_frame`` and
``die_reset_frame`` make receive frames, and ``pattern(seed)`` makes a page
of test data.

A die event is the status read that finds the die ready, not the moment the
die's busy time ends, because data-out follows the order of those polls. A
frame is sent when its last byte has crossed, as in the interface
specification, section 3.8.

3 Outputs and state
===================

Every frame that has been sent is kept in ``sent`` in order, as a ``Frame``
with its kind, tag, code, credits and data. Each die keeps a log of the
commands it received, given as ``("reset",)``, ``("read", row)``,
``("erase", row)`` and ``("program", row, data)``. Status polls are not
logged. The state that a test can read is listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Name
     - Content
   * - ``host_credits``
     - The bridge's copy of the host's credits
   * - ``credits_waiting``
     - Credits freed and not yet sent
   * - ``busy_tags()``
     - Busy tags in ascending order
   * - ``slot_owner(s)``
     - Owner of slot s, named as in SLOT_STATE
   * - ``queue_tags(die)``
     - Tags in the die's queue, the running command first
   * - ``waiting()``
     - Kinds of the transmit frames not yet sent
   * - ``hrx_ready``
     - The level that resets, BIST and the completion reserve give
   * - ``check_idle()``
     - Raises unless every tag, slot, credit and frame has been returned

4 Choices within the specification
==================================

Where the interface specification leaves an order free, the model takes it
from its events, and a test must take the same order from the chip. The
rules that the model applies are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Subject
     - Rule in the model
   * - Command issue across dies
     - A command is issued as soon as its die is idle, so only the order
       within each die is checked.
   * - Read slot choice
     - The lowest free read slot of the engine is taken.
   * - Credits in a frame
     - A frame carries every credit waiting when it is reported sent. A
       credit frame is queued only when no completion, credit or link reset
       frame is waiting. In observe mode any count up to the credits waiting
       is accepted, and a credit frame may come ahead of its turn.
   * - Queue occupancy
     - A command leaves its die queue when it completes, or at the end of
       its data phase for a read, so the running command counts toward
       QUEUE_DEPTH.
   * - Frame length
     - A read, erase or die reset frame longer than its table length is a
       bad frame and is not queued.
   * - Credits of a rejected program
     - A program frame spends a credit only if the host holds one, and a
       rejection returns only a credit that was spent.
   * - Reset at start-up
     - A die whose start-up Reset times out is marked unsure and handled
       as after a failed recovery.
   * - Page after a failure
     - A program or erase that fails under write protect leaves the page
       unchanged. A FAIL reported by the die, a time-out or a core reset
       during the operation leaves it unknown, and its read data is not
       checked.
   * - Erase block
     - An erase clears 64 pages, from the row rounded down to a multiple of
       64.
   * - Core and link reset together
     - A core reset asserted during a link reset removes the link reset
       frame. A link reset cleared while CORE_RESET is set, or in the write
       that clears it, sends no frame. One cleared in a later write sends its
       frame after the core reset frame. Within one CONTROL write the core
       reset is taken first, then the link reset, its release and the
       release of the core.
   * - Frame left in the receive FIFO by a link reset
     - The receive event is the header decision, so a frame that the link
       reset drops is never given to the model. FRAMES_RECEIVED leaves it
       out, and the host sends it again after the link reset frame.
   * - Programs before the core reset frame
     - Each program decided after the release of CORE_RESET spends from six.
       The core reset frame carries six, and the host counts off the
       programs it started before that frame arrived.
   * - Engine idle bits
     - An engine is idle when every die of its channel is idle with an empty
       queue. Both bits read 0 during a core reset.
   * - ERRORS counter
     - Completions count when they are queued, and time-outs count at every
       expiry, including that of a recovery Reset.

5 What the model leaves out
===========================

The model has no clock, so it does not check latencies, the five-cycle
status turnaround, strobe phases, timing registers, FIFO levels or the host's
response time to hrx_ready. Poll order, T_POLL and the bus cycles of each
phase are not modelled, and the dies' status bytes other than ready and FAIL
are not used. The BIST run itself, the SPI bit level, test mode and scan are
left to the testbench. The spare RAM arbiter is not modelled, because the
order in which it serves its owners is not seen at the ports.

6 Tests
=======

``tests/test_nb_model.py`` runs the directed cases in ``tests/cases/model``
and unit tests of the observe mode, the invariants and every legal
QUEUE_DEPTH. A case is a JSON file with a list of events, checks of the state
along the way and the frames and die commands expected at the end. The cases
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Content
   * - 01_read
     - Page read with its data taken from the die's page
   * - 02_program_then_read
     - Program split at its header, then a read of the same page
   * - 03_tag_in_use
     - Second command on a busy tag, with and without a program credit
   * - 04_bad_die
     - Die numbers above 7, and tag in use checked ahead of the die
   * - 05_bad_frame
     - Every kind of bad frame, the completion reserve, program frames
       short or long at their end
   * - 06_queue_full
     - Full queue for a read and a program, data-out held back by busy read
       slots
   * - 07_no_credit
     - Six programs spend every credit, a seventh is dropped
   * - 08_failed_program
     - FAIL from the die, and write protect
   * - 09_timeout_recovery
     - Time-out with a good recovery, then a failed recovery that flushes
       the queue
   * - 10_die_never_ready
     - Programs to a die that never becomes ready release their slots
   * - 11_rejected_programs
     - Eight rejected programs in a row, then normal traffic
   * - 12_slot_reuse_within_tprog
     - Program slot reused within tPROG, and a read on the other channel
       matched to its own tag only
   * - 13_link_reset
     - Link reset with a read page and completions waiting and a program
       frame cut after its header
   * - 14_core_reset
     - Core reset with credits spent and slots held
   * - 15_bist_entry
     - BIST start with a program frame started just after hrx_ready fell
   * - 16_wrong_expectation
     - Case 01 with a wrong tag and page expected, which the test must
       report as a failure
   * - 17_link_reset_frame_count
     - Read frame cut before its header decision by a link reset, found by
       FRAMES_RECEIVED
   * - 18_link_reset_frame_in_fifo
     - Whole erase frame dropped from the receive FIFO by a link reset,
       found by FRAMES_RECEIVED and sent again
   * - 19_chip_reset_in_core_reset
     - rst_n while CORE_RESET is set, with no core reset frame after it
   * - 20_program_before_core_frame
     - Program decided before the core reset frame is sent, with the
       bridge's copy at five and six credits at the end
   * - 21_link_reset_cleared_with_core
     - CONTROL written 03h then 00h, with the core reset frame only
   * - 22_link_reset_in_core_cleared_with_core
     - CONTROL written 01h, 03h, 00h, with the core reset frame only
   * - 23_core_reset_in_link_reset
     - CONTROL written 02h, 03h, 02h, 00h with a read page waiting, with
       the core reset frame only
   * - 24_link_reset_outlasts_core
     - CONTROL written 03h, 02h, 00h, with the link reset frame after the
       core reset frame
   * - 25_link_reset_twice_around_core
     - CONTROL written 02h, 03h, 01h, 03h, 02h, 00h, with one link reset
       frame after the core reset frame
   * - 26_link_reset_released_twice
     - Four read pages wait through a link reset, a bad frame's completion
       is queued behind the link reset frame, and a second link reset
       sends its own link reset frame after that completion

Run them with ``/usr/bin/python3 -m pytest -q tests``.

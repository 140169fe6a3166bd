# =============================================================================
# nb_model.py    Transaction-level reference model of Sittellon-NB
# =============================================================================

from collections import deque
from dataclasses import dataclass, field

# =============================================================================
# Constants
# =============================================================================

PAGE_BYTES      = 2112
DIE_COUNT       = 8
TAG_COUNT       = 32
SLOT_COUNT      = 10
PROGRAM_SLOTS   = range(4, 10)
READ_SLOTS      = {"A": (0, 1), "B": (2, 3)}
CREDITS         = 6
CPL_ENTRIES     = 49
REJECTS_MAX     = 13
REJECT_HOLD     = 5
PAGES_PER_BLOCK = 64

OP_READ         = 0x01
OP_PROGRAM      = 0x02
OP_ERASE        = 0x03
OP_DIE_RESET    = 0x04

FRAME_LENGTH = {
    OP_READ:      6,
    OP_PROGRAM:   6 + PAGE_BYTES,
    OP_ERASE:     6,
    OP_DIE_RESET: 3,
}
HEADER_LENGTH = {
    OP_READ:      6,
    OP_PROGRAM:   6,
    OP_ERASE:     6,
    OP_DIE_RESET: 3,
}

TX_READ_DATA    = 0x81
TX_COMPLETION   = 0x82
TX_CREDIT       = 0x83
TX_CORE_RESET   = 0x84
TX_LINK_RESET   = 0x85

TX_KIND = {
    TX_READ_DATA:  "read_data",
    TX_COMPLETION: "completion",
    TX_CREDIT:     "credit",
    TX_CORE_RESET: "core_reset",
    TX_LINK_RESET: "link_reset",
}
TX_TYPE = {name: value for value, name in TX_KIND.items()}
CARRIERS = ("completion", "credit", "link_reset")

CODE_OK         = 0x00
CODE_TAG_IN_USE = 0x01
CODE_BAD_DIE    = 0x02
CODE_QUEUE_FULL = 0x03
CODE_NO_CREDIT  = 0x04
CODE_FAIL       = 0x05
CODE_TIMEOUT    = 0x06
CODE_ABORTED    = 0x07
CODE_BAD_FRAME  = 0x08

CODE_NAME = {
    CODE_OK:         "ok",
    CODE_TAG_IN_USE: "tag_in_use",
    CODE_BAD_DIE:    "bad_die",
    CODE_QUEUE_FULL: "queue_full",
    CODE_NO_CREDIT:  "no_credit",
    CODE_FAIL:       "fail",
    CODE_TIMEOUT:    "timeout",
    CODE_ABORTED:    "aborted",
    CODE_BAD_FRAME:  "bad_frame",
}

SLOT_FREE       = 0
SLOT_HOST_WRITE = 1
SLOT_PROGRAM    = 2
SLOT_CHANNEL_A  = 3
SLOT_CHANNEL_B  = 4
SLOT_HOST_READ  = 5

SLOT_NAME = ["free", "host_write", "program_full", "channel_a", "channel_b",
             "host_read"]

REG_ID          = 0x00
REG_CONTROL     = 0x01
REG_STATUS      = 0x02
REG_BIST_CTRL   = 0x03
REG_BIST_RESULT = 0x04
REG_CREDITS     = 0x40
REG_TAGS_BUSY   = 0x41
REG_SLOT_STATE  = 0x42
REG_QUEUE_COUNT = 0x43
REG_FRAMES_RX   = 0x44
REG_FRAMES_TX   = 0x45
REG_ERRORS      = 0x46

TIMING_REGISTERS = {
    0x08: ("T_CS",              8,  8),
    0x09: ("T_WHR",             8,  24),
    0x0A: ("T_RHW",             8,  24),
    0x0B: ("T_ADL",             8,  40),
    0x0C: ("T_WB",              8,  32),
    0x0D: ("T_POLL",            16, 1333),
    0x0E: ("T_READ_TIMEOUT",    24, 133334),
    0x0F: ("T_PROGRAM_TIMEOUT", 24, 1333334),
    0x10: ("T_ERASE_TIMEOUT",   24, 13333334),
    0x11: ("T_RESET_TIMEOUT",   24, 1333334),
}

MACROS = 11
UNKNOWN = None


# =============================================================================
# Errors
# =============================================================================

class ModelError(Exception):
    pass


class InvariantError(ModelError):
    pass


class ProtocolError(ModelError):
    pass


class Mismatch(ModelError):
    pass


# =============================================================================
# Frame builders
# =============================================================================

def pattern(seed):
    return bytes((seed * 37 + i + (i >> 8) * 11) & 0xFF for i in range(PAGE_BYTES))


def fill(value):
    return bytes([value & 0xFF]) * PAGE_BYTES


def row_bytes(row):
    return bytes([row & 0xFF, (row >> 8) & 0xFF, (row >> 16) & 0xFF])


def read_frame(tag, die, row):
    return bytes([OP_READ, tag, die]) + row_bytes(row)


def program_frame(tag, die, row, data):
    if len(data) != PAGE_BYTES:
        raise ValueError("program payload must be %d bytes" % PAGE_BYTES)
    return bytes([OP_PROGRAM, tag, die]) + row_bytes(row) + bytes(data)


def erase_frame(tag, die, row):
    return bytes([OP_ERASE, tag, die]) + row_bytes(row)


def die_reset_frame(tag, die):
    return bytes([OP_DIE_RESET, tag, die])


# =============================================================================
# Transmit frames
# =============================================================================

@dataclass
class Frame:
    kind: str
    tag: int = None
    code: int = None
    credits: int = None
    data: bytes = None

    def to_bytes(self):
        head = bytes([TX_TYPE[self.kind]])
        if self.kind == "read_data":
            if self.data is UNKNOWN:
                raise ModelError("read data of tag %d is not predicted" % self.tag)
            return head + bytes([self.tag]) + self.data
        if self.kind == "completion":
            return head + bytes([self.tag, self.code, self.credits])
        return head + bytes([self.credits])

    def describe(self):
        text = self.kind
        if self.tag is not None:
            text += " tag %d" % self.tag
        if self.code is not None:
            text += " code %s" % CODE_NAME.get(self.code, hex(self.code))
        if self.credits is not None:
            text += " credits %d" % self.credits
        return text


def parse_transmit(raw):
    raw = bytes(raw)
    if not raw or raw[0] not in TX_KIND:
        raise Mismatch("transmit frame with unknown type %r" % raw[:1].hex())
    kind = TX_KIND[raw[0]]
    length = {"read_data": 2 + PAGE_BYTES, "completion": 4}.get(kind, 2)
    if len(raw) != length:
        raise Mismatch("%s frame of %d bytes, expected %d" % (kind, len(raw), length))
    if kind == "read_data":
        return Frame(kind, tag=raw[1], data=raw[2:])
    if kind == "completion":
        return Frame(kind, tag=raw[1], code=raw[2], credits=raw[3])
    return Frame(kind, credits=raw[1])


# =============================================================================
# Internal records
# =============================================================================

@dataclass
class Command:
    kind: str
    tag: int
    die: int
    row: int = 0
    slot: int = None
    data: bytes = None
    protected: bool = False


@dataclass
class Pending:
    kind: str
    tag: int = None
    code: int = None
    slot: int = None
    data: bytes = None
    frees_tag: bool = False
    reject: bool = False


@dataclass
class TagRow:
    busy: bool = False
    slot: int = 0
    slot_valid: bool = False


@dataclass
class Die:
    number: int
    channel: str
    queue: deque = field(default_factory=deque)
    phase: str = "reset"
    reset_kind: str = "init"
    unsure: bool = False
    current: Command = None
    pages: dict = field(default_factory=dict)
    log: list = field(default_factory=list)


@dataclass
class OpenFrame:
    data: bytearray
    decided: bool = False
    command: Command = None


# =============================================================================
# Bridge
# =============================================================================

class Bridge:

    def __init__(self, queue_depth=4):
        if not 3 <= queue_depth <= 6:
            raise ValueError("QUEUE_DEPTH must be 3 to 6")
        self.queue_depth = queue_depth
        self.dies = [Die(d, "A" if d < 4 else "B") for d in range(DIE_COUNT)]
        self.sent = []
        self.chip_reset()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def chip_reset(self):
        self.control = 0
        self.timing = {addr: reset for addr, (_, _, reset) in TIMING_REGISTERS.items()}
        self.background = 0
        self.bist_state = "off"
        self.bist_done = False
        self.bist_fail = 0
        self.bist_done_mask = 0
        self.link_in_reset = False
        self.link_frame_due = False
        self.core_in_reset = False
        self._clear_core()
        self._restart_dies()
        self._advance()

    def _clear_core(self):
        for die in self.dies:
            self._lose_die_operation(die)
            die.queue.clear()
            die.phase = "off"
            die.current = None
            die.unsure = False
        self.tags = [TagRow() for _ in range(TAG_COUNT)]
        self.slots = [SLOT_FREE] * SLOT_COUNT
        self.ready_order = {"A": deque(), "B": deque()}
        self.tx = []
        self.host_credits = CREDITS
        self.credits_waiting = 0
        self.open_frame = None
        self.frames_received = 0
        self.frames_sent = 0
        self.error_count = 0
        self.timeout_count = 0

    def _restart_dies(self):
        for die in self.dies:
            die.log.append(("reset",))
            die.phase = "reset"
            die.reset_kind = "init"

    def _lose_die_operation(self, die):
        command = die.current
        if die.phase != "busy" or command is None:
            return
        if command.kind == "program":
            die.pages[command.row] = UNKNOWN
        elif command.kind == "erase":
            for row in self._block_rows(command.row):
                die.pages[row] = UNKNOWN

    def _assert_core_reset(self):
        self.core_in_reset = True
        self.link_frame_due = False
        if self.bist_state != "off":
            self.bist_state = "off"
            self.bist_done_mask = UNKNOWN
        self._clear_core()

    def _release_core_reset(self):
        self.core_in_reset = False
        self._restart_dies()
        self.tx.append(Pending("core_reset"))

    def _assert_link_reset(self):
        self.link_in_reset = True
        self.link_frame_due = True
        frame = self.open_frame
        self.open_frame = None
        if frame is None or not frame.decided or frame.command is None:
            return
        command = frame.command
        self._queue_completion(command.tag, CODE_ABORTED)
        self._free_slot(command.slot)

    def _release_link_reset(self):
        self.link_in_reset = False

        # No frame while CORE_RESET is set
        if self.link_frame_due and not self.core_in_reset:
            self.tx.append(Pending("link_reset"))
        self.link_frame_due = False

    # -------------------------------------------------------------------------
    # SPI registers
    # -------------------------------------------------------------------------

    def spi_write(self, addr, value):
        if addr >= 0x40:
            return
        if addr == REG_CONTROL:
            self._write_control(value & 0x7)
        elif addr == REG_BIST_CTRL:
            self.background = (value >> 1) & 1
            if value & 1:
                self._start_bist()
        elif addr in TIMING_REGISTERS:
            width = TIMING_REGISTERS[addr][1]
            self.timing[addr] = value & ((1 << width) - 1)
        self._advance()

    def _write_control(self, value):
        old = self.control
        self.control = value
        core_on = value & 1 and not old & 1
        core_off = old & 1 and not value & 1
        link_on = value & 2 and not old & 2
        link_off = old & 2 and not value & 2

        # The link is released before the core, so a link reset cleared in
        # the write that clears CORE_RESET sends no frame.
        if core_on:
            self._assert_core_reset()
        if link_on:
            self._assert_link_reset()
        if link_off:
            self._release_link_reset()
        if core_off:
            self._release_core_reset()

    def spi_read(self, addr):
        if addr >= 0x40 and self.core_in_reset:
            return 0
        if addr == REG_ID:
            return (0x534E42 << 8) | (1 << 4) | self.queue_depth
        if addr == REG_CONTROL:
            return self.control
        if addr == REG_STATUS:
            return self._status()
        if addr == REG_BIST_CTRL:
            return self.background << 1
        if addr == REG_BIST_RESULT:
            done = self.bist_done_mask or 0
            return (done << 16) | self.bist_fail
        if addr in TIMING_REGISTERS:
            return self.timing[addr]
        if addr == REG_CREDITS:
            return self.host_credits | (self.credits_waiting << 4)
        if addr == REG_TAGS_BUSY:
            return sum(1 << tag for tag in self.busy_tags())
        if addr == REG_SLOT_STATE:
            return sum(state << (3 * s) for s, state in enumerate(self.slots))
        if addr == REG_QUEUE_COUNT:
            return sum(len(die.queue) << (3 * die.number) for die in self.dies)
        if addr == REG_FRAMES_RX:
            return self.frames_received & 0xFFFFFFFF
        if addr == REG_FRAMES_TX:
            return self.frames_sent & 0xFFFFFFFF
        if addr == REG_ERRORS:
            return (self.error_count & 0xFFFF) | ((self.timeout_count & 0xFFFF) << 16)
        return 0

    def _status(self):
        bits = [
            self.core_in_reset,
            self.link_in_reset,
            self.bist_state != "off",
            self.bist_done,
            self.bist_fail != 0,
            self.hrx_ready,
            self.engine_idle("A"),
            self.engine_idle("B"),
        ]
        return sum(int(bool(bit)) << n for n, bit in enumerate(bits))

    # -------------------------------------------------------------------------
    # Memory BIST
    # -------------------------------------------------------------------------

    def _start_bist(self):
        if self.bist_state != "off" or self.core_in_reset:
            return
        self.bist_state = "entry"
        self.bist_done = False
        self.bist_fail = 0
        self.bist_done_mask = 0

    def _bist_may_run(self):
        return (self.open_frame is None
                and not self.tx
                and not self.busy_tags()
                and all(state == SLOT_FREE for state in self.slots)
                and self.engine_idle("A")
                and self.engine_idle("B"))

    def bist_finish(self, fail_mask=0):
        if self.bist_state != "run":
            raise ProtocolError("BIST finished while %s" % self.bist_state)
        self.bist_state = "off"
        self.bist_done = True
        self.bist_fail = fail_mask & ((1 << MACROS) - 1)
        self.bist_done_mask = (1 << MACROS) - 1
        self._advance()

    # -------------------------------------------------------------------------
    # Host receive link
    # -------------------------------------------------------------------------

    @property
    def hrx_ready(self):
        return not (self.core_in_reset
                    or self.link_in_reset
                    or self.bist_state != "off"
                    or self.rejects_waiting() >= REJECT_HOLD)

    def receive(self, data, complete=True):
        if self.open_frame is not None:
            raise ProtocolError("frame started before the previous one ended")
        if self.core_in_reset or self.link_in_reset:
            raise ProtocolError("frame offered while the host path is in reset")
        if self.bist_state == "run":
            raise ProtocolError("frame started during the BIST run")
        if not data:
            raise ProtocolError("empty frame")
        self.open_frame = OpenFrame(bytearray(data))
        self._receive_progress(complete)

    def receive_more(self, data, complete=True):
        if self.open_frame is None:
            raise ProtocolError("frame bytes without an open frame")
        self.open_frame.data += bytes(data)
        self._receive_progress(complete)

    def _receive_progress(self, complete):
        frame = self.open_frame
        opcode = frame.data[0]
        header_done = len(frame.data) >= HEADER_LENGTH.get(opcode, 1 << 30)

        # Only a program header is decided before its frame ends, because
        # every other frame ends with its header.
        if not frame.decided and opcode == OP_PROGRAM and header_done:
            self._decide(frame)
        if complete:
            if not frame.decided:
                self._decide(frame)
            self._frame_end(frame)
            self.open_frame = None
        self._advance()

    def _decide(self, frame):
        raw = bytes(frame.data)
        frame.decided = True
        self.frames_received += 1
        opcode = raw[0]
        tag_byte = raw[1] if len(raw) > 1 else None
        tag = tag_byte & 0x1F if tag_byte is not None else 0
        program = opcode == OP_PROGRAM

        # Credit spent by the host
        spent = program and self.host_credits > 0
        if spent:
            self.host_credits -= 1

        # Checks in table order
        if opcode not in FRAME_LENGTH or tag_byte is None or tag_byte > 31:
            code = CODE_BAD_FRAME
        elif len(raw) < HEADER_LENGTH[opcode]:
            code = CODE_BAD_FRAME
        elif not program and len(raw) != FRAME_LENGTH[opcode]:
            code = CODE_BAD_FRAME
        elif self.tags[tag].busy:
            code = CODE_TAG_IN_USE
        elif raw[2] >= DIE_COUNT:
            code = CODE_BAD_DIE
        elif program and not spent:
            code = CODE_NO_CREDIT
        elif len(self.dies[raw[2]].queue) >= self.queue_depth:
            code = CODE_QUEUE_FULL
        else:
            code = CODE_OK

        if code != CODE_OK:
            self.tx.append(Pending("completion", tag=tag, code=code, reject=True))
            self._count_completion(code)
            self._check_completion_queue()
            if spent:
                self._return_credit()
            return

        # Accepted
        die = raw[2]
        row = raw[3] | raw[4] << 8 | raw[5] << 16 if opcode != OP_DIE_RESET else 0
        kind = {OP_READ: "read", OP_PROGRAM: "program", OP_ERASE: "erase",
                OP_DIE_RESET: "reset"}[opcode]
        command = Command(kind, tag, die, row)
        self.tags[tag].busy = True
        if program:
            slot = self._take_program_slot()
            command.slot = slot
            self.tags[tag].slot = slot
            frame.command = command
        else:
            self.dies[die].queue.append(command)

    def _frame_end(self, frame):
        command = frame.command
        if command is None:
            return
        if len(frame.data) != FRAME_LENGTH[OP_PROGRAM]:
            self._queue_completion(command.tag, CODE_BAD_FRAME)
            self._free_slot(command.slot)
            return
        command.data = bytes(frame.data[6:])
        self._set_slot(command.slot, SLOT_HOST_WRITE, SLOT_PROGRAM)
        self.dies[command.die].queue.append(command)

    # -------------------------------------------------------------------------
    # Host transmit link
    # -------------------------------------------------------------------------

    def frame_sent(self, observed=None):
        if self.core_in_reset or self.link_in_reset:
            raise ProtocolError("frame sent while the host path is in reset")
        seen = parse_transmit(observed) if observed is not None else None

        # Credit frame placed early by the bridge
        head = self.tx[0].kind if self.tx else None
        if seen is not None and seen.kind == "credit" and head != "credit":
            if not 1 <= seen.credits <= self.credits_waiting:
                raise Mismatch("credit frame with %d credits, %d waiting"
                               % (seen.credits, self.credits_waiting))
            self._deliver_credits(seen.credits)
            self.frames_sent += 1
            self.sent.append(seen)
            self._advance()
            return seen

        if not self.tx:
            raise ProtocolError("frame sent with nothing waiting")
        entry = self.tx[0]
        expected = self._build(entry)
        if seen is not None:
            self._compare(expected, seen)
            expected.credits = seen.credits
            if expected.data is UNKNOWN:
                expected.data = seen.data
        self.tx.pop(0)

        # Effects of the sent frame
        if expected.kind in CARRIERS:
            self._deliver_credits(expected.credits)
        if entry.frees_tag:
            self.tags[entry.tag].busy = False
        if entry.kind == "read_data":
            self._free_slot(entry.slot)
        self.frames_sent += 1
        self.sent.append(expected)
        self._advance()
        return expected

    def _build(self, entry):
        if entry.kind == "read_data":
            matches = [tag for tag, row in enumerate(self.tags)
                       if row.slot_valid and row.slot == entry.slot]
            if len(matches) != 1:
                raise InvariantError("slot %d matches tags %s" % (entry.slot, matches))
            if matches[0] != entry.tag:
                raise InvariantError("slot %d matches tag %d, filled for tag %d"
                                     % (entry.slot, matches[0], entry.tag))
            return Frame("read_data", tag=matches[0], data=entry.data)
        if entry.kind == "completion":
            return Frame("completion", tag=entry.tag, code=entry.code,
                         credits=self.credits_waiting)
        if entry.kind == "core_reset":
            return Frame("core_reset", credits=CREDITS)
        return Frame(entry.kind, credits=self.credits_waiting)

    def _compare(self, expected, seen):
        problems = []
        for name in ("kind", "tag", "code"):
            if getattr(expected, name) != getattr(seen, name):
                problems.append("%s %r, expected %r"
                                % (name, getattr(seen, name), getattr(expected, name)))
        if expected.kind == "core_reset" and seen.credits != CREDITS:
            problems.append("core reset frame carries %d credits" % seen.credits)
        if expected.kind in CARRIERS and seen.kind == expected.kind:
            if seen.credits > self.credits_waiting:
                problems.append("%d credits, only %d waiting"
                                % (seen.credits, self.credits_waiting))
            if expected.kind == "credit" and seen.credits == 0:
                problems.append("credit frame with no credit")
        if expected.data is not UNKNOWN and seen.data != expected.data:
            first = next(i for i in range(PAGE_BYTES) if seen.data[i] != expected.data[i])
            problems.append("data differs from byte %d" % first)
        if problems:
            raise Mismatch("%s: %s" % (expected.describe(), "; ".join(problems)))

    def _deliver_credits(self, count):
        if count > self.credits_waiting:
            raise InvariantError("frame carries more credits than are waiting")
        self.credits_waiting -= count
        self.host_credits += count
        if self.credits_waiting == 0:
            self.tx = [entry for entry in self.tx if entry.kind != "credit"]
        else:
            self._ensure_carrier()

    def _return_credit(self):
        self.credits_waiting += 1
        self._ensure_carrier()

    def _ensure_carrier(self):
        if not any(entry.kind in CARRIERS for entry in self.tx):
            self.tx.append(Pending("credit"))
            self._check_completion_queue()

    def _queue_completion(self, tag, code):
        self.tx.append(Pending("completion", tag=tag, code=code, frees_tag=True))
        self._count_completion(code)

    def _count_completion(self, code):
        if code != CODE_OK:
            self.error_count += 1

    def rejects_waiting(self):
        return sum(1 for entry in self.tx if entry.reject)

    def _check_completion_queue(self):
        if self.rejects_waiting() > REJECTS_MAX:
            raise ProtocolError("more than %d rejects waiting, host ignored hrx_ready"
                                % REJECTS_MAX)

    # -------------------------------------------------------------------------
    # Slots
    # -------------------------------------------------------------------------

    def _take_program_slot(self):
        for slot in PROGRAM_SLOTS:
            if self.slots[slot] == SLOT_FREE:
                self.slots[slot] = SLOT_HOST_WRITE
                return slot
        raise InvariantError("program accepted with every program slot held")

    def _set_slot(self, slot, old, new):
        if self.slots[slot] != old:
            raise InvariantError("slot %d is %s, expected %s"
                                 % (slot, SLOT_NAME[self.slots[slot]], SLOT_NAME[old]))
        self.slots[slot] = new

    def _free_slot(self, slot):
        if self.slots[slot] == SLOT_FREE:
            raise InvariantError("slot %d freed twice" % slot)
        self.slots[slot] = SLOT_FREE
        for row in self.tags:
            if row.slot_valid and row.slot == slot:
                row.slot_valid = False
        if slot in PROGRAM_SLOTS:
            self._return_credit()

    # -------------------------------------------------------------------------
    # Die events
    # -------------------------------------------------------------------------

    def die_ready(self, number, fail=None):
        die = self._die_for_event(number)
        if die.phase == "reset":
            die.unsure = False
            die.phase = "idle"
        elif die.phase == "busy":
            self._command_ready(die, fail)
        else:
            raise ProtocolError("die %d reported ready while %s" % (number, die.phase))
        self._advance()

    def _command_ready(self, die, fail):
        command = die.current
        if command.kind == "read":
            die.phase = "ready"
            self.ready_order[die.channel].append(die.number)
            return
        if command.kind == "reset":
            self._complete(die, CODE_OK)
            return

        # Write-protected dies must fail every program and erase
        if fail is None:
            fail = command.protected
        if command.protected and not fail:
            raise ProtocolError("die %d passed a %s under write protect"
                                % (die.number, command.kind))
        rows = [command.row] if command.kind == "program" else self._block_rows(command.row)
        if not fail:
            for row in rows:
                die.pages[row] = command.data if command.kind == "program" else fill(0xFF)
        elif not command.protected:
            for row in rows:
                die.pages[row] = UNKNOWN
        self._complete(die, CODE_FAIL if fail else CODE_OK)

    def die_timeout(self, number):
        die = self._die_for_event(number)
        if die.phase == "busy":
            self.timeout_count += 1
            self._lose_die_operation(die)
            die.unsure = True
            self._complete(die, CODE_TIMEOUT)
        elif die.phase == "reset":
            self.timeout_count += 1
            die.unsure = True
            die.phase = "idle"
            while die.queue:
                command = die.queue.popleft()
                self._queue_completion(command.tag, CODE_TIMEOUT)
                if command.slot is not None:
                    self._free_slot(command.slot)
        else:
            raise ProtocolError("die %d timed out while %s" % (number, die.phase))
        self._advance()

    def _die_for_event(self, number):
        if self.core_in_reset:
            raise ProtocolError("die event during a core reset")
        return self.dies[number]

    def _complete(self, die, code):
        command = die.queue.popleft()
        if command is not die.current:
            raise InvariantError("die %d completed a command that is not its head" % die.number)
        die.current = None
        die.phase = "idle"
        self._queue_completion(command.tag, code)

    def _block_rows(self, row):
        first = row - row % PAGES_PER_BLOCK
        return range(first, first + PAGES_PER_BLOCK)

    def preload(self, number, row, data):
        self.dies[number].pages[row] = bytes(data)

    def page(self, number, row):
        return self.dies[number].pages.get(row, fill(0xFF))

    # -------------------------------------------------------------------------
    # Channel engines
    # -------------------------------------------------------------------------

    def engine_idle(self, channel):
        return all(die.phase == "idle" and not die.queue
                   for die in self.dies if die.channel == channel)

    def _advance(self):
        if self.core_in_reset:
            return
        progress = True
        while progress:
            progress = False
            for channel in ("A", "B"):
                while self.ready_order[channel] and self._free_read_slot(channel) is not None:
                    self._data_out(self.dies[self.ready_order[channel].popleft()])
                    progress = True
            for die in self.dies:
                if die.phase == "idle" and die.queue:
                    self._issue(die)
                    progress = True
        if self.bist_state == "entry" and self._bist_may_run():
            self.bist_state = "run"
        self.check_invariants()

    def _free_read_slot(self, channel):
        for slot in READ_SLOTS[channel]:
            if self.slots[slot] == SLOT_FREE:
                return slot
        return None

    def _issue(self, die):
        if die.unsure:
            die.log.append(("reset",))
            die.phase = "reset"
            die.reset_kind = "recovery"
            return
        command = die.queue[0]
        die.current = command
        die.phase = "busy"
        if command.kind == "program":
            command.protected = not self.control & 4
            die.log.append(("program", command.row, command.data))
            self._set_slot(command.slot, SLOT_PROGRAM,
                           SLOT_CHANNEL_A if die.channel == "A" else SLOT_CHANNEL_B)
            self._free_slot(command.slot)
            command.slot = None
        elif command.kind == "erase":
            command.protected = not self.control & 4
            die.log.append(("erase", command.row))
        elif command.kind == "read":
            die.log.append(("read", command.row))
        else:
            die.log.append(("reset",))

    def _data_out(self, die):
        command = die.current
        slot = self._free_read_slot(die.channel)
        self.slots[slot] = SLOT_CHANNEL_A if die.channel == "A" else SLOT_CHANNEL_B
        row = self.tags[command.tag]
        row.slot = slot
        row.slot_valid = True
        data = self.page(die.number, command.row)

        # End of the data phase
        self.slots[slot] = SLOT_HOST_READ
        die.queue.popleft()
        die.current = None
        die.phase = "idle"
        self.tx.append(Pending("read_data", tag=command.tag, slot=slot, data=data,
                               frees_tag=True))

    # -------------------------------------------------------------------------
    # State for tests
    # -------------------------------------------------------------------------

    def busy_tags(self):
        return [tag for tag, row in enumerate(self.tags) if row.busy]

    def slot_owner(self, slot):
        return SLOT_NAME[self.slots[slot]]

    def queue_tags(self, number):
        return [command.tag for command in self.dies[number].queue]

    def die_log(self, number):
        return list(self.dies[number].log)

    def waiting(self):
        return [entry.kind for entry in self.tx]

    # -------------------------------------------------------------------------
    # Invariants
    # -------------------------------------------------------------------------

    def check_invariants(self):
        if self.core_in_reset:
            return

        # One owner per slot
        holders = [[] for _ in range(SLOT_COUNT)]
        frame = self.open_frame
        if frame is not None and frame.command is not None:
            holders[frame.command.slot].append("host write tag %d" % frame.command.tag)
        for die in self.dies:
            for command in die.queue:
                if command.slot is not None:
                    holders[command.slot].append("program tag %d" % command.tag)
        for entry in self.tx:
            if entry.kind == "read_data":
                holders[entry.slot].append("read tag %d" % entry.tag)
        for slot, owners in enumerate(holders):
            if len(owners) > 1:
                raise InvariantError("slot %d has owners %s" % (slot, owners))
            if (len(owners) == 1) != (self.slots[slot] != SLOT_FREE):
                raise InvariantError("slot %d is %s with owners %s"
                                     % (slot, SLOT_NAME[self.slots[slot]], owners))

        # One tag row per slot
        for slot in range(SLOT_COUNT):
            rows = [tag for tag, row in enumerate(self.tags)
                    if row.slot_valid and row.slot == slot]
            if len(rows) > 1:
                raise InvariantError("slot %d matches tags %s" % (slot, rows))
        for tag, row in enumerate(self.tags):
            if row.slot_valid and (not row.busy or row.slot not in range(4)):
                raise InvariantError("tag %d holds slot %d without a read" % (tag, row.slot))

        # One outstanding command per busy tag
        users = [0] * TAG_COUNT
        if frame is not None and frame.command is not None:
            users[frame.command.tag] += 1
        for die in self.dies:
            for command in die.queue:
                users[command.tag] += 1
        for entry in self.tx:
            if entry.frees_tag:
                users[entry.tag] += 1
        for tag, row in enumerate(self.tags):
            if users[tag] != int(row.busy):
                raise InvariantError("tag %d busy %s with %d commands"
                                     % (tag, row.busy, users[tag]))

        # Credits
        held = sum(1 for slot in PROGRAM_SLOTS if self.slots[slot] != SLOT_FREE)
        if self.host_credits + self.credits_waiting + held != CREDITS:
            raise InvariantError("credit leak: host %d, waiting %d, slots held %d"
                                 % (self.host_credits, self.credits_waiting, held))
        if self.credits_waiting and not any(e.kind in CARRIERS for e in self.tx):
            raise InvariantError("credits waiting with no frame to carry them")

        # Queues and completion queue
        for die in self.dies:
            if len(die.queue) > self.queue_depth:
                raise InvariantError("die %d queue holds %d" % (die.number, len(die.queue)))
        entries = sum(1 for entry in self.tx if entry.kind != "read_data")
        if entries > CPL_ENTRIES:
            raise InvariantError("completion queue holds %d entries" % entries)

    def check_idle(self):
        if self.tx or self.credits_waiting or self.busy_tags():
            raise InvariantError("not idle: waiting %s, credits %d, tags %s"
                                 % (self.waiting(), self.credits_waiting, self.busy_tags()))
        if any(state != SLOT_FREE for state in self.slots):
            raise InvariantError("slots still held: %s" % [SLOT_NAME[s] for s in self.slots])

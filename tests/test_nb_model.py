# =============================================================================
# test_nb_model.py    Directed cases for the reference model
# =============================================================================

import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import nb_model as nb  # noqa: E402

CASE_DIR = ROOT / "tests" / "cases" / "model"
CASES = sorted(CASE_DIR.glob("*.json"))


# =============================================================================
# Case runner
# =============================================================================

def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def payload(spec):
    if spec == "unknown":
        return nb.UNKNOWN
    if "pattern" in spec:
        return nb.pattern(spec["pattern"])
    if "fill" in spec:
        return nb.fill(number(spec["fill"]))
    raise ValueError("data spec %r" % spec)


def resize(raw, event):
    if "length" not in event:
        return raw
    length = number(event["length"])
    return (raw + bytes(length))[:length]


def host_frame(event):
    kind = event["do"]
    tag = number(event.get("tag_byte", event.get("tag", 0)))
    die = number(event.get("die", 0))
    row = number(event.get("row", 0))
    if kind == "read":
        raw = nb.read_frame(tag, die, row)
    elif kind == "erase":
        raw = nb.erase_frame(tag, die, row)
    elif kind == "die_reset":
        raw = nb.die_reset_frame(tag, die)
    elif kind == "program":
        raw = nb.program_frame(tag, die, row, payload(event["data"]))
    else:
        raw = bytes.fromhex(event["hex"])
    return resize(raw, event)


def check_state(bridge, expected, where):
    problems = []

    def differ(name, seen, wanted):
        if seen != wanted:
            problems.append("%s: %s is %r, expected %r" % (where, name, seen, wanted))

    for name, wanted in expected.items():
        if name == "do":
            continue
        if name == "host_credits":
            differ(name, bridge.host_credits, wanted)
        elif name == "credits_waiting":
            differ(name, bridge.credits_waiting, wanted)
        elif name == "tags_busy":
            differ(name, bridge.busy_tags(), wanted)
        elif name == "hrx_ready":
            differ(name, bridge.hrx_ready, wanted)
        elif name == "bist":
            differ(name, bridge.bist_state, wanted)
        elif name == "waiting":
            differ(name, bridge.waiting(), wanted)
        elif name == "slots":
            seen = {str(s): bridge.slot_owner(s) for s in range(nb.SLOT_COUNT)
                    if bridge.slot_owner(s) != "free"}
            differ(name, seen, wanted)
        elif name == "queues":
            for die, tags in wanted.items():
                differ("queue of die %s" % die, bridge.queue_tags(int(die)), tags)
        elif name == "registers":
            for addr, value in wanted.items():
                differ("register %s" % addr, bridge.spi_read(number(addr)), number(value))
        else:
            problems.append("%s: unknown check %r" % (where, name))
    return problems


def apply(bridge, event, problems, where):
    kind = event["do"]
    if kind in ("read", "erase", "die_reset", "program", "raw"):
        bridge.receive(host_frame(event), complete=not event.get("open", False))
    elif kind == "more":
        raw = payload(event["data"]) if "data" in event else b""
        bridge.receive_more(resize(raw, event), complete=not event.get("open", False))
    elif kind == "dies_ready":
        for die in bridge.dies:
            if die.phase == "reset":
                bridge.die_ready(die.number)
    elif kind == "ready":
        bridge.die_ready(number(event["die"]), event.get("fail"))
    elif kind == "timeout":
        bridge.die_timeout(number(event["die"]))
    elif kind == "sent":
        for _ in range(event.get("count", 1)):
            bridge.frame_sent()
    elif kind == "spi_write":
        bridge.spi_write(number(event["addr"]), number(event["value"]))
    elif kind == "preload":
        bridge.preload(number(event["die"]), number(event["row"]), payload(event["data"]))
    elif kind == "bist_done":
        bridge.bist_finish(number(event.get("fail_mask", 0)))
    elif kind == "chip_reset":
        bridge.chip_reset()
    elif kind == "idle":
        bridge.check_idle()
    elif kind == "check":
        problems.extend(check_state(bridge, event, where))
    else:
        raise ValueError("%s: unknown event %r" % (where, kind))


def expected_frame(spec):
    code = spec.get("code")
    if isinstance(code, str):
        code = {name: value for value, name in nb.CODE_NAME.items()}[code]
    data = payload(spec["data"]) if "data" in spec else None
    credits = spec.get("credits")
    if spec["type"] == "core_reset":
        credits = nb.CREDITS
    return nb.Frame(spec["type"], tag=spec.get("tag"), code=code, credits=credits, data=data)


def compare_frames(sent, specs):
    problems = []
    if len(sent) != len(specs):
        problems.append("%d frames sent, %d expected" % (len(sent), len(specs)))
    for index, (seen, spec) in enumerate(zip(sent, specs)):
        wanted = expected_frame(spec)
        for name in ("kind", "tag", "code", "credits"):
            if getattr(seen, name) != getattr(wanted, name):
                problems.append("frame %d (%s): %s is %r, expected %r"
                                % (index, seen.describe(), name,
                                   getattr(seen, name), getattr(wanted, name)))
        if seen.kind == "read_data" and seen.data != wanted.data:
            problems.append("frame %d (%s): page data differs" % (index, seen.describe()))
    return problems


def die_command(spec):
    if spec[0] == "program":
        return ("program", number(spec[1]), payload(spec[2]))
    if spec[0] == "reset":
        return ("reset",)
    return (spec[0], number(spec[1]))


def compare_dies(bridge, specs):
    problems = []
    for die in range(nb.DIE_COUNT):
        seen = bridge.die_log(die)
        if str(die) in specs:
            wanted = [die_command(spec) for spec in specs[str(die)]]
        else:
            wanted = [("reset",)] * len(seen)
        if seen != wanted:
            shown = [entry[:2] for entry in seen]
            problems.append("die %d received %s, expected %s"
                            % (die, shown, [entry[:2] for entry in wanted]))
    return problems


def run_case(case):
    bridge = nb.Bridge(case.get("queue_depth", 4))
    problems = []
    for index, event in enumerate(case["events"]):
        where = "event %d (%s)" % (index, event["do"])
        wanted_error = event.get("raises")
        try:
            apply(bridge, event, problems, where)
        except nb.ModelError as error:
            if type(error).__name__ != wanted_error:
                problems.append("%s: %s: %s" % (where, type(error).__name__, error))
                break
        else:
            if wanted_error:
                problems.append("%s: %s was not raised" % (where, wanted_error))
    expect = case["expect"]
    problems += compare_frames(bridge.sent, expect["sent"])
    problems += compare_dies(bridge, expect["dies"])
    return problems


def load(path):
    with open(path) as handle:
        return json.load(handle)


# =============================================================================
# Directed cases
# =============================================================================

@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case = load(path)
    problems = run_case(case)
    if case.get("expect_mismatch"):
        assert problems, "a deliberately wrong expectation passed"
        for text in case["expect_mismatch"]:
            assert any(text in problem for problem in problems), problems
    else:
        assert not problems, "\n".join(problems)


def test_cases_present():
    names = {path.stem for path in CASES}
    assert len(names) >= 15
    assert any(load(path).get("expect_mismatch") for path in CASES)


# =============================================================================
# Scoreboard use
# =============================================================================

def read_traffic(bridge):
    bridge.spi_write(nb.REG_CONTROL, 4)
    for die in range(nb.DIE_COUNT):
        bridge.die_ready(die)
    bridge.preload(1, 7, nb.pattern(2))
    bridge.receive(nb.program_frame(3, 0, 5, nb.pattern(4)))
    bridge.receive(nb.read_frame(9, 1, 7))
    bridge.die_ready(0)
    bridge.die_ready(1)


def test_observed_frames_pass():
    predictor = nb.Bridge()
    read_traffic(predictor)
    frames = [predictor.frame_sent().to_bytes() for _ in range(3)]

    checker = nb.Bridge()
    read_traffic(checker)
    for raw in frames:
        checker.frame_sent(raw)
    checker.check_idle()


@pytest.mark.parametrize("index, offset", [(0, 1), (1, 1), (1, 2), (1, 3), (2, 1), (2, 700)])
def test_observed_frame_error_detected(index, offset):
    predictor = nb.Bridge()
    read_traffic(predictor)
    frames = [predictor.frame_sent().to_bytes() for _ in range(3)]
    wrong = bytearray(frames[index])
    wrong[offset] ^= 0x01

    checker = nb.Bridge()
    read_traffic(checker)
    for raw in frames[:index]:
        checker.frame_sent(raw)
    with pytest.raises(nb.Mismatch):
        checker.frame_sent(bytes(wrong))


def test_observed_credit_frame_may_come_early():
    bridge = nb.Bridge()
    bridge.spi_write(nb.REG_CONTROL, 4)
    for die in range(nb.DIE_COUNT):
        bridge.die_ready(die)
    bridge.receive(nb.read_frame(5, 1, 3))
    bridge.die_ready(1)
    bridge.receive(nb.program_frame(0, 0, 1, nb.pattern(1)))
    assert bridge.waiting() == ["read_data", "credit"]
    with pytest.raises(nb.Mismatch):
        bridge.frame_sent(bytes([nb.TX_CREDIT, 2]))
    bridge.frame_sent(bytes([nb.TX_CREDIT, 1]))
    assert bridge.waiting() == ["read_data"]
    assert bridge.host_credits == 6
    with pytest.raises(nb.Mismatch):
        bridge.frame_sent(bytes([nb.TX_CREDIT, 1]))


# =============================================================================
# Invariant checks
# =============================================================================

def busy_bridge():
    bridge = nb.Bridge()
    bridge.spi_write(nb.REG_CONTROL, 4)
    for die in range(nb.DIE_COUNT):
        bridge.die_ready(die)
    bridge.receive(nb.read_frame(5, 0, 1))
    bridge.receive(nb.read_frame(6, 1, 1))
    bridge.receive(nb.program_frame(7, 4, 1, nb.pattern(1)))
    bridge.receive(nb.program_frame(8, 4, 2, nb.pattern(2)))
    bridge.die_ready(0)
    bridge.die_ready(1)
    bridge.check_invariants()
    return bridge


def test_two_tags_on_one_slot_detected():
    bridge = busy_bridge()
    bridge.tags[6].slot = bridge.tags[5].slot
    with pytest.raises(nb.InvariantError, match="matches tags"):
        bridge.check_invariants()


def test_slot_with_two_owners_detected():
    bridge = busy_bridge()
    queued = bridge.dies[4].queue[1]
    assert queued.slot is not None
    bridge.dies[0].queue.append(nb.Command("program", 9, 0, slot=queued.slot))
    bridge.tags[9].busy = True
    with pytest.raises(nb.InvariantError, match="owners"):
        bridge.check_invariants()


def test_credit_leak_detected():
    bridge = busy_bridge()
    bridge.host_credits += 1
    with pytest.raises(nb.InvariantError, match="credit leak"):
        bridge.check_invariants()


def test_tag_leak_detected():
    bridge = busy_bridge()
    bridge.tags[20].busy = True
    with pytest.raises(nb.InvariantError, match="tag 20"):
        bridge.check_invariants()


# =============================================================================
# Queue depth
# =============================================================================

@pytest.mark.parametrize("depth", [3, 4, 5, 6])
def test_queue_depth(depth):
    bridge = nb.Bridge(queue_depth=depth)
    for die in range(nb.DIE_COUNT):
        bridge.die_ready(die)
    for tag in range(depth + 1):
        bridge.receive(nb.read_frame(tag, 2, tag))
    assert bridge.queue_tags(2) == list(range(depth))
    assert bridge.spi_read(nb.REG_QUEUE_COUNT) == depth << 6
    assert bridge.spi_read(nb.REG_ID) & 0xF == depth
    rejected = bridge.frame_sent()
    assert (rejected.tag, rejected.code) == (depth, nb.CODE_QUEUE_FULL)


# =============================================================================
# Completion reserve
# =============================================================================

def test_reject_overflow_detected():
    bridge = nb.Bridge()
    for tag in range(nb.REJECTS_MAX):
        bridge.receive(nb.read_frame(tag, 9, 0))
    assert not bridge.hrx_ready
    with pytest.raises(nb.ProtocolError, match="hrx_ready"):
        bridge.receive(nb.read_frame(13, 9, 0))

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_report.py : skew, insertion and macro clock offsets
# ----------------------------------------------------------------------------

import argparse
import sys

SKEW_FRACTION = 0.02
OFFSET_RANGE = (0.8, 1.5)
HEADER = ["kind", "clock", "group", "pin", "arrival_ns"]
KINDS = {"port", "offset", "register", "macro"}


class BadInput(Exception):
    pass


def read_arrivals(path):
    corner = None
    periods = {}
    rows = []
    header_seen = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            where = f"{path}:{number}"
            if line.startswith("#"):
                words = line[1:].split()
                if len(words) == 2 and words[0] == "corner":
                    corner = words[1]
                elif len(words) == 3 and words[0] == "period":
                    periods[words[1]] = to_number(words[2], where)
                else:
                    raise BadInput(f"{where}: unknown comment line: {line}")
                continue
            fields = line.split("\t")
            if not header_seen:
                if fields != HEADER:
                    raise BadInput(f"{where}: header must be {' '.join(HEADER)}")
                header_seen = True
                continue
            if len(fields) != len(HEADER):
                raise BadInput(f"{where}: {len(fields)} fields, {len(HEADER)} expected")
            kind, clock, group, pin, value = fields
            if kind not in KINDS:
                raise BadInput(f"{where}: unknown kind {kind}")
            rows.append((kind, clock, group, pin, to_number(value, where)))
    if corner is None:
        raise BadInput(f"{path}: no corner line")
    if not header_seen:
        raise BadInput(f"{path}: no header")
    return corner, periods, rows


def to_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BadInput(f"{where}: not a number: {text}") from None
    if value != value or abs(value) > 1e3:
        raise BadInput(f"{where}: arrival out of range: {text}")
    return value


def mean(values):
    return sum(values) / len(values)


# ============================================================================
# Checks
# ============================================================================

def judge(corner, periods, rows):
    failures = []
    lines = []

    # Port registers are the pad registers and the bank port registers,
    # balanced together on each clock.
    ports = {}
    for kind, clock, _, pin, value in rows:
        if kind in ("port", "register"):
            ports.setdefault(clock, []).append((pin, value))
    if not ports:
        raise BadInput(f"{corner}: no port registers")

    lines.append(f"Port registers at {corner}")
    lines.append(f"  {'clock':10} {'count':>5} {'mean ns':>8} {'min ns':>8} {'max ns':>8} {'skew ns':>8} {'limit ns':>8}")
    for clock in sorted(ports):
        if clock not in periods:
            raise BadInput(f"{corner}: no period for {clock}")
        values = [value for _, value in ports[clock]]
        centre = mean(values)
        worst_pin, worst = max(ports[clock], key=lambda item: abs(item[1] - centre))
        skew = abs(worst - centre)
        limit = SKEW_FRACTION * periods[clock]
        lines.append(f"  {clock:10} {len(values):5d} {centre:8.3f} {min(values):8.3f} "
                     f"{max(values):8.3f} {skew:8.3f} {limit:8.3f}")
        if skew > limit:
            failures.append(f"{corner}: {clock} port register {worst_pin} is {skew:.3f} ns "
                            f"from the mean, limit {limit:.3f} ns")

    offsets = [(clock, pin, value) for kind, clock, _, pin, value in rows if kind == "offset"]
    if offsets:
        lines.append(f"Registers clocked apart for pin timing at {corner}")
        lines.append(f"  {'register':45} {'arrival ns':>10} {'from mean ns':>12}")
        for clock, pin, value in offsets:
            if clock not in ports:
                raise BadInput(f"{corner}: {pin} has no port registers of {clock} to compare with")
            centre = mean([item for _, item in ports[clock]])
            lines.append(f"  {pin:45} {value:10.3f} {value - centre:12.3f}")

    groups = {}
    for kind, _, group, pin, value in rows:
        if kind in ("register", "macro"):
            entry = groups.setdefault(group, {"register": [], "macro": []})
            entry[kind].append((pin, value))
    if not groups:
        raise BadInput(f"{corner}: no macro clock pins")

    slow = "slow" in corner
    lines.append(f"Macro clock pins at {corner}")
    lines.append(f"  {'macro':45} {'registers ns':>12} {'pin ns':>8} {'offset ns':>9}")
    for group in sorted(groups):
        registers = groups[group]["register"]
        pins = groups[group]["macro"]
        if not registers or not pins:
            raise BadInput(f"{corner}: {group} needs both its port registers and its clock pins")
        register_mean = mean([value for _, value in registers])
        for pin, value in pins:
            offset = register_mean - value
            lines.append(f"  {pin:45} {register_mean:12.3f} {value:8.3f} {offset:9.3f}")
            if slow and not OFFSET_RANGE[0] <= offset <= OFFSET_RANGE[1]:
                failures.append(f"{corner}: {pin} is {offset:.3f} ns ahead of its port registers, "
                                f"allowed {OFFSET_RANGE[0]} to {OFFSET_RANGE[1]} ns")
            if not slow and offset <= 0:
                failures.append(f"{corner}: {pin} is not ahead of its port registers ({offset:.3f} ns)")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="clock skew and macro clock offsets")
    parser.add_argument("arrivals", nargs="+", help="arrival file of one corner, as the flow writes it")
    arguments = parser.parse_args()

    failures = []
    for path in arguments.arrivals:
        try:
            corner, periods, rows = read_arrivals(path)
            lines, found = judge(corner, periods, rows)
        except (BadInput, OSError) as problem:
            failures.append(f"bad input: {problem}")
            continue
        print("\n".join(lines))
        failures.extend(found)

    for failure in failures:
        print(f"FAIL {failure}")
    print("CLOCK REPORT FAIL" if failures else "CLOCK REPORT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

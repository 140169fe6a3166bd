#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timer_compare.py : ECO timer slacks against sign-off's timer
# ----------------------------------------------------------------------------

import argparse
import math
import os
import sys

CORNER_FOLDERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SIDES = {"setup": "max", "hold": "min"}
LIMIT_KINDS = {"slew", "capacitance", "board_slew", "board_capacitance"}


class BadInput(Exception):
    pass


def to_number(text, where, line):
    try:
        value = float(text)
    except ValueError:
        raise BadInput(f"{where}: not a number in: {line}") from None
    if math.isnan(value) or math.isinf(value):
        raise BadInput(f"{where}: not a number in: {line}")
    return value


def keep(table, name, slack):
    table[name] = min(table.get(name, math.inf), slack)


# ============================================================================
# ECO sessions
# ============================================================================

def read_session(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path} missing")
    with open(path) as handle:
        lines = handle.read().strip().splitlines()
    if not lines or not lines[-1].startswith("# end"):
        raise BadInput(f"{path} has no '# end' line")

    ranked = {side: {} for side in SIDES}
    listed = {side: {} for side in SIDES}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = line.split("\t")
        kind = fields[0]
        if not all(fields):
            raise BadInput(f"{where}: unparsed line: {line}")
        if kind == "rank" and len(fields) == 4 and fields[1] in SIDES:
            keep(ranked[fields[1]], fields[2], to_number(fields[3], where, line))
        elif kind in SIDES and len(fields) == 3:
            keep(listed[kind], fields[1], to_number(fields[2], where, line))
        elif kind == "worst" and len(fields) == 3 and fields[1] in SIDES:
            to_number(fields[2], where, line)
        elif kind in LIMIT_KINDS and len(fields) == 4:
            to_number(fields[2], where, line)
            to_number(fields[3], where, line)
        else:
            raise BadInput(f"{where}: unparsed line: {line}")

    for side in SIDES:
        if not ranked[side]:
            raise BadInput(f"{path}: no rank {side} lines")
    return ranked, listed


# ============================================================================
# Sign-off sessions
# ============================================================================

def read_signoff(folder):
    if not os.path.isdir(folder):
        raise BadInput(f"{folder}: sign-off timing folder missing")
    path = os.path.join(folder, "sta.tsv")
    if not os.path.isfile(path):
        raise BadInput(f"{path} missing")

    slacks = {delay: {} for delay in SIDES.values()}
    last = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.strip():
                last = line
            if not line.startswith("slack\t"):
                continue
            where = f"{path}:{number}"
            fields = line.split("\t")
            if len(fields) != 7 or fields[1] not in slacks or not fields[5]:
                raise BadInput(f"{where}: unparsed slack line: {line}")
            keep(slacks[fields[1]], fields[5], to_number(fields[4], where, line))

    if last != "end":
        raise BadInput(f"{path} has no end line")
    for delay, table in slacks.items():
        if not table:
            raise BadInput(f"{path}: no {delay} slack lines")
    return slacks


# ============================================================================
# Comparison
# ============================================================================

def worst(table, count):
    return sorted(table, key=lambda name: (table[name], name))[:count]


# Rank lines past the first count still serve as look-ups, so an endpoint
# just outside one timer's list is not taken for a missing one. Both
# timers name an output port by its bare port name (cha_dq[0]), so names
# are matched as they stand.
def compare(ranked, listed, signoff, count):
    rows = []
    missing = []
    for name in dict.fromkeys(worst(ranked, count) + worst(signoff, count)):
        ours = min(ranked.get(name, math.inf), listed.get(name, math.inf))
        theirs = signoff.get(name, math.inf)
        if math.isinf(ours):
            missing.append(f"{name} is among sign-off's {count} worst, the ECO gives no slack")
        elif math.isinf(theirs):
            missing.append(f"{name} is among the ECO's {count} worst, sign-off gives no slack")
        else:
            rows.append((round(abs(ours - theirs), 6), name, ours, theirs))
    return rows, missing


def judge(reports, number, timing, modes, corners, count, tolerance):
    lines = [
        f"ECO round {number} against sign-off, {count} worst endpoints of each timer, "
        f"tolerance {tolerance:.3f} ns",
        "",
        f"{'mode':<8} {'corner':<6} {'side':<5} {'compared':>8} {'largest_ns':>10} "
        f"{'eco_ns':>9} {'signoff_ns':>10}  endpoint",
    ]
    failures = []
    for mode in modes:
        for corner in corners:
            try:
                if corner not in CORNER_FOLDERS:
                    raise BadInput(f"unknown corner {corner}")
                session = os.path.join(reports, f"9_eco_round{number}_{mode}_{corner}.tsv")
                ranked, listed = read_session(session)
                signoff = read_signoff(os.path.join(timing, mode, CORNER_FOLDERS[corner]))
            except (BadInput, OSError) as problem:
                failures.append(f"bad input: {problem}")
                continue

            for side, delay in SIDES.items():
                rows, missing = compare(ranked[side], listed[side], signoff[delay], count)
                where = f"{mode} {corner} {side}"
                if rows:
                    difference, name, ours, theirs = max(rows, key=lambda row: (row[0], row[1]))
                    lines.append(f"{mode:<8} {corner:<6} {side:<5} {len(rows):>8} {difference:>10.4f} "
                                 f"{ours:>9.4f} {theirs:>10.4f}  {name}")
                else:
                    lines.append(f"{mode:<8} {corner:<6} {side:<5} {0:>8} {'-':>10} {'-':>9} {'-':>10}  -")
                for difference, name, ours, theirs in sorted(rows, reverse=True):
                    if difference > tolerance:
                        failures.append(f"{where}: {name} ECO {ours:.4f} ns, sign-off {theirs:.4f} ns, "
                                        f"{difference:.4f} ns apart")
                failures.extend(f"{where}: {text}" for text in missing)

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("TIMER COMPARISON FAIL" if failures else "TIMER COMPARISON PASS")
    return "\n".join(lines) + "\n", not failures


def main():
    parser = argparse.ArgumentParser(description="ECO timer slacks against sign-off's timer")
    parser.add_argument("reports", help="the ECO stage's reports folder")
    parser.add_argument("round", type=int, help="the ECO round to compare")
    parser.add_argument("timing", help="sign-off's timing folder, one folder per mode below it")
    parser.add_argument("--modes", default="func bist shift capture", help="modes, separated by spaces")
    parser.add_argument("--corners", default="slow typ fast", help="corners, separated by spaces")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints taken from each timer")
    parser.add_argument("--tolerance", type=float, default=0.010, help="largest slack difference in ns")
    parser.add_argument("--output", help="file that receives the same text")
    args = parser.parse_args()
    modes = args.modes.split()
    corners = args.corners.split()

    problem = None
    if not modes or not corners or args.round < 0 or args.count < 1 or not args.tolerance >= 0:
        problem = "no modes, no corners, or a bad round, count or tolerance"
    elif not os.path.isdir(args.timing):
        problem = f"{args.timing}: sign-off timing folder missing"
    if problem:
        text, passed = f"FAIL bad input: {problem}\nTIMER COMPARISON FAIL\n", False
    else:
        text, passed = judge(args.reports, args.round, args.timing, modes, corners, args.count, args.tolerance)

    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

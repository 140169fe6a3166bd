#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# balance_rounds.py : judge of the clock balance rounds
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_report  # noqa: E402

CORNERS = ["slow", "typ", "fast"]
GAIN_NS = 0.001
TIMING = re.compile(r"^func (\S+) setup_wns (-?[0-9.]+) hold_wns (-?[0-9.]+)$")


class BadInput(Exception):
    pass


def database(number):
    return "8_finish" if number == 0 else f"8_balance_{number}"


def round_path(reports, number, name):
    return os.path.join(reports, f"8_balance_round{number}_{name}")


# ============================================================================
# One round
# ============================================================================

def excess(corner, periods, rows):
    """Worst port register skew and the total of every excess over the limits."""
    total = 0.0
    worst_skew = 0.0
    ports = {}
    for kind, clock, _, _, value in rows:
        if kind in ("port", "register"):
            ports.setdefault(clock, []).append(value)
    for clock, values in ports.items():
        centre = clock_report.mean(values)
        limit = clock_report.SKEW_FRACTION * periods[clock]
        skew = max(abs(value - centre) for value in values)
        total += max(skew - limit, 0.0)
        if clock == "core_clk":
            worst_skew = skew
    registers = {}
    for kind, _, group, _, value in rows:
        if kind == "register":
            registers.setdefault(group, []).append(value)
    offsets = []
    low, high = clock_report.OFFSET_RANGE
    for kind, _, group, _, value in rows:
        if kind != "macro":
            continue
        offset = clock_report.mean(registers[group]) - value
        offsets.append(offset)
        if "slow" in corner:
            total += max(low - offset, offset - high, 0.0)
        else:
            total += max(-offset, 0.0)
    return worst_skew, min(offsets), max(offsets), total


def read_timing(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path} missing")
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or not lines[-1].startswith("# end"):
        raise BadInput(f"{path} unfinished")
    for line in lines[:-1]:
        found = TIMING.match(line)
        if not found:
            raise BadInput(f"{path}: unparsed line: {line}")
        return float(found.group(2)), float(found.group(3))
    raise BadInput(f"{path}: no timing line")


def read_round(reports, number):
    figures = {"total": 0.0, "failures": []}
    for corner in CORNERS:
        path = round_path(reports, number, f"clock_{corner}.tsv")
        try:
            name, periods, rows = clock_report.read_arrivals(path)
            _, failures = clock_report.judge(name, periods, rows)
        except (clock_report.BadInput, OSError, KeyError) as problem:
            raise BadInput(f"{path}: {problem}") from None
        skew, low, high, total = excess(name, periods, rows)
        setup, hold = read_timing(round_path(reports, number, f"timing_{corner}.txt"))
        figures[corner] = {"skew": skew, "low": low, "high": high, "setup": setup, "hold": hold}
        figures["total"] += total
        figures["failures"].extend(failures)
    return figures


# ============================================================================
# Verdict
# ============================================================================

def row(number, figures, result):
    return (f"{number:<6} {database(number):12} {figures['slow']['skew']:8.3f} {figures['typ']['skew']:8.3f} "
            f"{figures['fast']['skew']:8.3f} {figures['slow']['low']:8.3f} {figures['slow']['high']:8.3f} "
            f"{figures['total']:8.3f} {figures['slow']['setup']:8.3f} {figures['fast']['hold']:8.3f}  {result}")


def main():
    parser = argparse.ArgumentParser(description="verdict on the clock balance rounds")
    parser.add_argument("reports", help="folder of the round files")
    parser.add_argument("round", type=int, help="the round just measured")
    parser.add_argument("--rounds", type=int, default=3, help="repair rounds at most")
    arguments = parser.parse_args()

    try:
        history = [read_round(arguments.reports, number) for number in range(arguments.round + 1)]
    except BadInput as problem:
        print(f"CLOCK BALANCE FAILED: bad input: {problem}")
        return 1

    lines = ["Port register skew and macro offsets on extracted parasitics, in ns. Excess sums every",
             "figure beyond the clock report's limits; setup is func at slow, hold func at fast.",
             "",
             f"{'round':6} {'database':12} {'skew_slo':>8} {'skew_typ':>8} {'skew_fst':>8} {'off_min':>8} "
             f"{'off_max':>8} {'excess':>8} {'setup':>8} {'hold':>8}  result"]
    best = 0
    verdict = None
    for number, figures in enumerate(history):
        if number == 0:
            result = "start"
        elif figures["total"] < history[best]["total"] - GAIN_NS:
            result = "improved"
        else:
            result = "not improved"
        if number > 0 and result == "improved":
            best = number
        lines.append(row(number, figures, result))

    last = arguments.round
    if not history[last]["failures"]:
        verdict = f"done {last}"
        summary = f"CLOCK BALANCE PASSED in round {last}: {database(last)} meets the clock report"
    elif last > 0 and best != last:
        verdict = f"done {best}"
        summary = f"CLOCK BALANCE ENDED: round {last} did not improve on {database(best)}, which is kept"
    elif last >= arguments.rounds:
        verdict = f"done {best}"
        summary = f"CLOCK BALANCE ENDED after {last} repair rounds with {database(best)}"
    else:
        verdict = "repair"
        summary = f"clock balance: repair round {last + 1} follows"

    if verdict != "repair":
        kept = int(verdict.split()[1])
        verdict = database(kept)
        lines.append("")
        lines.append(f"Final database: {database(kept)}")
        for failure in history[kept]["failures"]:
            lines.append(f"  {failure}")
    lines.append("")
    lines.append(summary)
    with open(os.path.join(arguments.reports, "8_balance.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.reports, "8_balance_next.txt"), "w") as handle:
        handle.write(verdict + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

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
MOVES = ("delay", "bypass", "resize", "rehang")
TOLERANCE_NS = 0.08
SMALLEST_STEP_NS = 0.01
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


def read_antennas(path):
    """The clock nets over the antenna ratio in a round's database."""
    if not os.path.isfile(path):
        raise BadInput(f"{path} missing")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[-1] != "# end":
        raise BadInput(f"{path} unfinished")
    count = None
    nets = []
    for line in lines[:-1]:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) == 2 and fields[0] == "antennas" and fields[1].isdigit() and count is None:
            count = int(fields[1])
        elif len(fields) == 2 and fields[0] == "clock":
            nets.append(fields[1])
        else:
            raise BadInput(f"{path}: unparsed line: {line}")
    if count is None:
        raise BadInput(f"{path}: no antennas line")
    if len(nets) > count:
        raise BadInput(f"{path}: {len(nets)} clock nets listed against {count} antenna nets")
    return nets


def read_markers(path):
    """The router markers that a repair round's route left."""
    if not os.path.isfile(path):
        raise BadInput(f"{path} missing")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[-1] != "# end":
        raise BadInput(f"{path} unfinished")
    markers = None
    for line in lines[:-1]:
        fields = line.split("\t")
        if line.startswith("#") or (len(fields) == 2 and fields[0] == "antennas" and fields[1].isdigit()):
            continue
        if len(fields) == 2 and fields[0] == "markers" and fields[1].isdigit() and markers is None:
            markers = int(fields[1])
        else:
            raise BadInput(f"{path}: unparsed line: {line}")
    if markers is None:
        raise BadInput(f"{path}: no markers line")
    return markers


def read_start(reports, number):
    """The round that a repair round starts from, and the points it skips."""
    path = round_path(reports, number, "base.txt")
    if not os.path.isfile(path):
        raise BadInput(f"{path} missing")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[-1] != "# end":
        raise BadInput(f"{path} unfinished")
    base = None
    skipped = []
    for line in lines[:-1]:
        fields = line.split("\t")
        if line.startswith("#"):
            continue
        if len(fields) == 2 and fields[0] == "base" and fields[1].isdigit() and base is None:
            base = int(fields[1])
        elif len(fields) == 2 and fields[0] == "skip":
            skipped.append(fields[1])
        else:
            raise BadInput(f"{path}: unparsed line: {line}")
    if base is None or base >= number:
        raise BadInput(f"{path}: no earlier round named")
    return base, skipped


def write_start(reports, number, base, skipped):
    with open(round_path(reports, number, "base.txt"), "w") as handle:
        handle.write(f"# start of clock balance round {number}\n")
        handle.write(f"base\t{base}\n")
        for point in skipped:
            handle.write(f"skip\t{point}\n")
        handle.write("# end\n")


def read_round(reports, number):
    figures = {"total": 0.0, "failures": []}
    figures["antennas"] = read_antennas(round_path(reports, number, "antennas.tsv"))
    # The finished database is the detailed route's, which keeps none.
    figures["markers"] = read_markers(round_path(reports, number, "route.txt")) if number > 0 else 0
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
# Measured steps
# ============================================================================

def read_table(path, header):
    """Rows of a tab-separated round file with its header and end line."""
    if not os.path.isfile(path):
        raise BadInput(f"{path} missing")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[-1] != "# end":
        raise BadInput(f"{path} unfinished")
    rows = []
    for line in lines[:-1]:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == header:
            continue
        if len(fields) != len(header):
            raise BadInput(f"{path}: unparsed line: {line}")
        rows.append(dict(zip(header, fields)))
    return rows


def deviations(reports, number, corner="slow"):
    path = round_path(reports, number, f"clock_{corner}.tsv")
    try:
        _, _, rows = clock_report.read_arrivals(path)
    except (clock_report.BadInput, OSError) as problem:
        raise BadInput(f"{path}: {problem}") from None
    values = {pin: value for kind, clock, _, pin, value in rows
              if kind in ("port", "register") and clock == "core_clk"}
    centre = clock_report.mean(list(values.values()))
    return {pin: value - centre for pin, value in values.items()}


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def read_moves(reports, number):
    changes = read_table(round_path(reports, number, "changes.tsv"),
                         ["kind", "point", "pins", "slow_ns", "typ_ns", "fast_ns", "move", "step_ns", "action"])
    members = {}
    for entry in read_table(round_path(reports, number, "groups.tsv"), ["point", "pin"]):
        members.setdefault(entry["point"], []).append(entry["pin"])
    return changes, members


def measure_steps(reports, number):
    """Each move of a repair round, predicted against measured at slow."""
    changes, members = read_moves(reports, number)
    base, _ = read_start(reports, number)
    before = deviations(reports, base)
    after = deviations(reports, number)
    steps = []
    for change in changes:
        if change["kind"] != "register" or change["move"] not in MOVES:
            continue
        try:
            predicted = float(change["step_ns"])
        except ValueError:
            raise BadInput(f"round {number}: step of {change['point']} is not a number") from None
        pins = members.get(change["point"])
        if not pins:
            raise BadInput(f"round {number}: no group file entry for {change['point']}")
        missing = [pin for pin in pins if pin not in before or pin not in after]
        if missing:
            raise BadInput(f"round {number}: {missing[0]} has no arrival")
        measured = clock_report.mean([after[pin] - before[pin] for pin in pins])
        steps.append((change["move"], change["point"], predicted, measured))
    return steps


def move_gains(steps):
    """The median ratio of measured to predicted step of every kind of move,
    and the median distance of the ratios from it, relative to it."""
    gains = []
    for move in MOVES:
        ratios = [measured / predicted for kind, _, predicted, measured in steps
                  if kind == move and abs(predicted) >= SMALLEST_STEP_NS]
        if not ratios:
            continue
        ratio = median(ratios)
        spread = median([abs(value - ratio) for value in ratios]) / max(abs(ratio), 0.1)
        gains.append((move, len(ratios), ratio, spread))
    return gains


def write_gains(reports, number, gains):
    with open(round_path(reports, number, "steps.tsv"), "w") as handle:
        handle.write(f"# measured steps of round {number} at slow\n")
        handle.write("move\tchanges\tratio\tspread\n")
        for move, count, ratio, spread in gains:
            handle.write(f"{move}\t{count}\t{ratio:.3f}\t{spread:.3f}\n")
        handle.write("# end\n")


# ============================================================================
# Verdict
# ============================================================================

def row(number, figures, result):
    return (f"{number:<6} {database(number):12} {figures['slow']['skew']:8.3f} {figures['typ']['skew']:8.3f} "
            f"{figures['fast']['skew']:8.3f} {figures['slow']['low']:8.3f} {figures['slow']['high']:8.3f} "
            f"{figures['total']:8.3f} {figures['slow']['setup']:8.3f} {figures['fast']['hold']:8.3f} "
            f"{len(figures['antennas']):7d}  {result}")


def worst_skew(figures):
    return max(figures[corner]["skew"] for corner in CORNERS)


def better(figures, best, margin):
    """No corner's spread wider unless it stays within the margin, the
    worst corner's narrower, and no more excess. On run R31 round 2 was
    kept on less excess with the fast corner's spread grown from 0.238 to
    0.244 ns. On run R33 round 4 was refused for fast growing from 0.091
    to 0.097 ns while slow came from 0.162 to 0.110 ns."""
    if any(figures[corner]["skew"] > max(best[corner]["skew"], margin) + GAIN_NS for corner in CORNERS):
        return False
    return worst_skew(figures) < worst_skew(best) - GAIN_NS and figures["total"] <= best["total"] + GAIN_NS


def worsened(reports, number, base):
    """Points of a refused round whose group some corner took further out
    than it was, beyond the tolerance."""
    changes, members = read_moves(reports, number)
    before = {corner: deviations(reports, base, corner) for corner in CORNERS}
    after = {corner: deviations(reports, number, corner) for corner in CORNERS}
    points = []
    for change in changes:
        if change["kind"] != "register" or change["move"] not in MOVES + ("mixed",):
            continue
        pins = members.get(change["point"])
        if not pins:
            raise BadInput(f"round {number}: no group file entry for {change['point']}")
        for corner in CORNERS:
            missing = [pin for pin in pins if pin not in before[corner] or pin not in after[corner]]
            if missing:
                raise BadInput(f"round {number}: {missing[0]} has no arrival")
            old = abs(clock_report.mean([before[corner][pin] for pin in pins]))
            new = abs(clock_report.mean([after[corner][pin] for pin in pins]))
            if new > max(old, TOLERANCE_NS) + GAIN_NS:
                points.append(change["point"])
                break
    return points


def main():
    parser = argparse.ArgumentParser(description="verdict on the clock balance rounds")
    parser.add_argument("reports", help="folder of the round files")
    parser.add_argument("round", type=int, help="the round just measured")
    parser.add_argument("--rounds", type=int, default=3, help="repair rounds at most")
    parser.add_argument("--margin", type=float, default=0.120,
                        help="port register skew in ns at every corner below which the rounds stop")
    arguments = parser.parse_args()

    try:
        history = [read_round(arguments.reports, number) for number in range(arguments.round + 1)]
        starts = [None] + [read_start(arguments.reports, number) for number in range(1, arguments.round + 1)]
        measured = [measure_steps(arguments.reports, number) for number in range(1, arguments.round + 1)]
    except BadInput as problem:
        print(f"CLOCK BALANCE FAILED: bad input: {problem}")
        return 1
    # The gains pool every round so far, since a late round moves few groups.
    if arguments.round > 0:
        write_gains(arguments.reports, arguments.round, move_gains([step for steps in measured for step in steps]))

    lines = ["Port register skew and macro offsets on extracted parasitics, in ns. Excess sums every",
             "figure beyond the clock report's limits; setup is func at slow, hold func at fast;",
             "clk_ant counts the clock nets over the antenna ratio.",
             "",
             f"{'round':6} {'database':12} {'skew_slo':>8} {'skew_typ':>8} {'skew_fst':>8} {'off_min':>8} "
             f"{'off_max':>8} {'excess':>8} {'setup':>8} {'hold':>8} {'clk_ant':>7}  result"]
    # A round whose route left markers is never kept: on run R31 round 1
    # kept 47 shorts between a trunk net and the grid's via stacks. A
    # refused round's database is dropped, and the next starts again from
    # the best one.
    best = 0
    refused = []
    for number, figures in enumerate(history):
        if number == 0:
            result = "start"
        else:
            base = starts[number][0]
            if figures["markers"]:
                result = f"{figures['markers']} markers, from round {base}"
            elif better(figures, history[best], arguments.margin):
                result = f"kept, from round {base}"
                best = number
            else:
                result = f"refused, from round {base}"
            if best != number:
                refused.append(number)
        lines.append(row(number, figures, result))

    if measured:
        lines.append("")
        lines.append("Moves of each repair round at slow, the measured step against the predicted one.")
        lines.append("")
        lines.append(f"{'round':6} {'move':8} {'changes':>7} {'ratio':>7} {'spread':>7}  largest miss")
        for number, steps in enumerate(measured, 1):
            for move, count, ratio, spread in move_gains(steps):
                misses = [(measured_step - predicted, point) for kind, point, predicted, measured_step in steps
                          if kind == move]
                miss, point = max(misses, key=lambda item: abs(item[0]))
                lines.append(f"{number:<6} {move:8} {count:7d} {ratio:7.2f} {spread:7.2f}  {miss:+.3f} ns at {point}")

    # A clock net over the antenna ratio gets a diode and a new route in
    # the ECO, which moves its sinks after this measurement, so such a
    # round is repaired on. The balance is done only when the clock
    # report passes at all three corners within the margin.
    last = arguments.round
    passed = not history[last]["failures"] and not history[last]["antennas"] and not history[last]["markers"]
    twice = last >= 2 and refused[-2:] == [last - 1, last]
    open_corners = sorted({failure.split(":")[0] for failure in history[best]["failures"]})
    if passed and worst_skew(history[last]) <= arguments.margin:
        kept = last
        summary = (f"CLOCK BALANCE PASSED in round {last}: {database(last)} meets the clock report "
                   f"within the {arguments.margin:.3f} ns margin")
    elif last >= arguments.rounds or twice:
        kept = best
        reason = f"after {last} repair rounds" if last >= arguments.rounds else "after two refused rounds in a row"
        summary = f"CLOCK BALANCE ENDED {reason} with {database(best)}, not done"
        if open_corners:
            summary += f": the clock report fails at {', '.join(open_corners)}"
    else:
        kept = None
        summary = f"clock balance: repair round {last + 1} follows from {database(best)}"
        try:
            skipped = sorted({point for number in refused if starts[number][0] == best
                              for point in worsened(arguments.reports, number, best)})
        except BadInput as problem:
            print(f"CLOCK BALANCE FAILED: bad input: {problem}")
            return 1
        write_start(arguments.reports, last + 1, best, skipped)

    if kept is None:
        verdict = "repair"
    else:
        verdict = database(kept)
        lines.append("")
        lines.append(f"Final database: {database(kept)}, port register skew {worst_skew(history[kept]):.3f} ns "
                     f"at worst against the margin of {arguments.margin:.3f} ns")
        for failure in history[kept]["failures"]:
            lines.append(f"  {failure}")
        for net in history[kept]["antennas"]:
            lines.append(f"  {net} is over the antenna ratio, and its sinks will move in the ECO's route")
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

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_rounds.py : figures and verdict of the ECO rounds
# ----------------------------------------------------------------------------

import argparse
import math
import os
import sys

# A slack that moves by less than this is taken as unchanged.
SLACK_STEP_NS = 0.001
LISTED = 20
FIGURES = ["setup_ns", "hold_ns", "slew", "capacitance", "antennas", "markers"]
TIMING_KINDS = {"setup", "hold"}
LIMIT_KINDS = {"slew", "capacitance", "board_slew", "board_capacitance"}


class BadInput(Exception):
    pass


# ============================================================================
# Round files
# ============================================================================

def data_lines(path):
    if not os.path.exists(path):
        raise BadInput(f"{path} missing")
    with open(path) as handle:
        lines = handle.read().strip().splitlines()
    if not lines or not lines[-1].startswith("# end"):
        raise BadInput(f"{path} unfinished")
    return [line for line in lines if not line.startswith("#")]


def to_number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise BadInput(f"{path}: not a number in: {line}")
    if math.isnan(value):
        raise BadInput(f"{path}: not a number in: {line}")
    return value


def read_session(path):
    worst = {}
    ends = {"setup": {}, "hold": {}}
    pins = {kind: {} for kind in LIMIT_KINDS}
    for line in data_lines(path):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "worst" and len(fields) == 3 and fields[1] in TIMING_KINDS:
            worst[fields[1]] = to_number(fields[2], path, line)
        elif kind in TIMING_KINDS and len(fields) == 3:
            ends[kind][fields[1]] = to_number(fields[2], path, line)
        elif kind == "rank" and len(fields) == 4 and fields[1] in TIMING_KINDS:
            to_number(fields[3], path, line)
        elif kind in LIMIT_KINDS and len(fields) == 4:
            pins[kind][fields[1]] = (to_number(fields[2], path, line), to_number(fields[3], path, line))
        else:
            raise BadInput(f"{path}: unparsed line: {line}")
    for kind in sorted(TIMING_KINDS):
        if kind not in worst:
            raise BadInput(f"{path}: no worst {kind} line")
        if worst[kind] < 0 and min(ends[kind].values(), default=0.0) > worst[kind] + SLACK_STEP_NS:
            raise BadInput(f"{path}: worst {kind} {worst[kind]} ns, but no endpoint listed at it")
    return worst, ends, pins


def read_counts(path, keys):
    counts = {}
    names = []
    for line in data_lines(path):
        fields = line.split("\t")
        if fields[0] in keys and len(fields) == 2 and fields[0] not in counts:
            value = to_number(fields[1], path, line)
            if value < 0 or value != int(value):
                raise BadInput(f"{path}: not a count in: {line}")
            counts[fields[0]] = int(value)
        elif fields[0] == "net" and len(fields) == 2:
            names.append(fields[1])
        else:
            raise BadInput(f"{path}: unparsed line: {line}")
    for key in keys:
        if key not in counts:
            raise BadInput(f"{path}: no {key} line")
    return counts, names


# ============================================================================
# Figures of a round
# ============================================================================

def database(number):
    return "8_balance" if number == 0 else f"9_eco_{number}"


def round_path(reports, number, name):
    return os.path.join(reports, f"9_eco_round{number}_{name}")


def read_round(reports, number, modes, corners):
    figures = {"setup_ns": math.inf, "hold_ns": math.inf}
    misses = {"setup": {}, "hold": {}, "slew": {}, "capacitance": {}}
    board = set()
    sessions = []
    for mode in modes:
        for corner in corners:
            session = f"{mode}/{corner}"
            worst, ends, pins = read_session(round_path(reports, number, f"{mode}_{corner}.tsv"))
            figures["setup_ns"] = min(figures["setup_ns"], worst["setup"])
            figures["hold_ns"] = min(figures["hold_ns"], worst["hold"])
            for kind in TIMING_KINDS:
                for name, slack in ends[kind].items():
                    if slack < 0 and (name not in misses[kind] or slack < misses[kind][name][0]):
                        misses[kind][name] = (slack, session)
            for kind in ("slew", "capacitance"):
                for name, (value, limit) in pins[kind].items():
                    if name not in misses[kind] or value - limit > misses[kind][name][0] - misses[kind][name][1]:
                        misses[kind][name] = (value, limit, session)
            board.update(pins["board_slew"])
            board.update(pins["board_capacitance"])
            sessions.append((mode, corner, worst, ends, pins))
    counts, nets = read_counts(round_path(reports, number, "antennas.tsv"), ["antennas"])
    figures["antennas"] = counts["antennas"]
    misses["antenna"] = nets
    # The detailed-route stage keeps no database with router markers.
    figures["markers"] = 0
    if number > 0:
        route, _ = read_counts(round_path(reports, number, "route.txt"), ["markers", "antennas"])
        figures["markers"] = route["markers"]
    figures["setup_ends"] = len(misses["setup"])
    figures["hold_ends"] = len(misses["hold"])
    figures["slew"] = len(misses["slew"])
    figures["capacitance"] = len(misses["capacitance"])
    figures["board"] = len(board)
    return figures, misses, sessions


def shortfall(figures):
    return [
        max(0.0, -figures["setup_ns"]),
        max(0.0, -figures["hold_ns"]),
        figures["slew"],
        figures["capacitance"],
        figures["antennas"],
        figures["markers"],
    ]


def clean(figures):
    return all(value == 0 for value in shortfall(figures))


# A round improves when no figure is worse than in the round before and
# at least one is better.
def improves(after, before):
    steps = [SLACK_STEP_NS, SLACK_STEP_NS, 0, 0, 0, 0]
    pairs = list(zip(shortfall(after), shortfall(before), steps))
    worse = any(new > old + step for new, old, step in pairs)
    better = any(new < old - step for new, old, step in pairs)
    return better and not worse


# ============================================================================
# Report
# ============================================================================

def slack_text(value):
    return "none" if math.isinf(value) else f"{value:.3f}"


def miss_lines(misses, figures):
    lines = []
    for kind in ("setup", "hold"):
        entries = sorted(misses[kind].items(), key=lambda item: item[1][0])
        for name, (slack, session) in entries[:LISTED]:
            lines.append(f"{kind}\t{name}\t{slack:.4f}\t{session}")
        if len(entries) > LISTED:
            lines.append(f"{kind}\t{len(entries) - LISTED} more endpoints")
    for kind in ("slew", "capacitance"):
        entries = sorted(misses[kind].items(), key=lambda item: item[1][1] - item[1][0])
        for name, (value, limit, session) in entries[:LISTED]:
            lines.append(f"{kind}\t{name}\t{value:.4f}\t{limit:.4f}\t{session}")
        if len(entries) > LISTED:
            lines.append(f"{kind}\t{len(entries) - LISTED} more pins")
    for name in misses["antenna"]:
        lines.append(f"antenna\t{name}")
    if figures["antennas"] and not misses["antenna"]:
        lines.append(f"antenna\t{figures['antennas']} nets")
    if figures["markers"]:
        lines.append(f"markers\t{figures['markers']}")
    return lines


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def summary(figures):
    parts = []
    for kind in ("setup", "hold"):
        if figures[f"{kind}_ns"] < 0:
            parts.append(f"{kind} {figures[f'{kind}_ns']:.3f} ns on {counted(figures[f'{kind}_ends'], 'endpoint')}")
    for key, noun in (("slew", "slew pin"), ("capacitance", "capacitance pin"),
                      ("antennas", "antenna net"), ("markers", "router marker")):
        if figures[key]:
            parts.append(counted(figures[key], noun))
    return ", ".join(parts)


def judge(reports, last, rounds, modes, corners):
    results = []
    for number in range(last + 1):
        figures, misses, sessions = read_round(reports, number, modes, corners)
        results.append((figures, misses, sessions))

    notes = ["start"]
    for number in range(1, last + 1):
        notes.append("improved" if improves(results[number][0], results[number - 1][0]) else "not improved")
    figures = results[last][0]
    if clean(figures):
        final, next_step = last, database(last)
        notes[last] = "clean"
        verdict = f"ECO CLEAN: {database(last)} meets every figure after {counted(last, 'repair round')}"
    elif last > 0 and notes[last] == "not improved":
        final, next_step = last - 1, database(last - 1)
        verdict = (f"ECO FAILED: round {last} did not improve on {database(final)}, which is kept with "
                   f"{summary(results[final][0])}")
    elif last >= rounds:
        final, next_step = last, database(last)
        verdict = f"ECO FAILED: {database(last)} keeps {summary(figures)} after {counted(last, 'repair round')}"
    else:
        final, next_step = None, "repair"
        verdict = f"ECO round {last}: {database(last)} has {summary(figures)}, repair round {last + 1} follows"
    return results, notes, final, next_step, verdict


def write_outputs(reports, results, notes, final, next_step, verdict, modes, corners):
    last = len(results) - 1
    with open(round_path(reports, last, "misses.tsv"), "w") as handle:
        handle.write(f"# misses of {database(last)}\n")
        for line in miss_lines(results[last][1], results[last][0]):
            handle.write(line + "\n")
        handle.write("# end\n")

    with open(os.path.join(reports, "9_eco_rounds.tsv"), "w") as handle:
        handle.write("round\tdatabase\tmode\tcorner\tsetup_ns\tsetup_ends\thold_ns\thold_ends\tslew\tcapacitance\tboard\n")
        for number, (_, _, sessions) in enumerate(results):
            for mode, corner, worst, ends, pins in sessions:
                setup_ends = sum(1 for slack in ends["setup"].values() if slack < 0)
                hold_ends = sum(1 for slack in ends["hold"].values() if slack < 0)
                board = len(set(pins["board_slew"]) | set(pins["board_capacitance"]))
                handle.write(f"{number}\t{database(number)}\t{mode}\t{corner}\t{slack_text(worst['setup'])}\t{setup_ends}\t"
                             f"{slack_text(worst['hold'])}\t{hold_ends}\t{len(pins['slew'])}\t{len(pins['capacitance'])}\t{board}\n")

    lines = [
        f"Modes {', '.join(modes)} at the corners {', '.join(corners)}, one session each on extracted parasitics.",
        "Slacks in ns. Slew and capacitance count core pins; the pads' board pins are counted apart.",
        "",
        f"{'round':<6} {'database':<10} {'setup_ns':>9} {'setup_ends':>10} {'hold_ns':>8} {'hold_ends':>9} "
        f"{'slew':>5} {'cap':>5} {'board':>6} {'antennas':>8} {'markers':>7}  result",
    ]
    for number, (figures, _, _) in enumerate(results):
        lines.append(f"{number:<6} {database(number):<10} {slack_text(figures['setup_ns']):>9} {figures['setup_ends']:>10} "
                     f"{slack_text(figures['hold_ns']):>8} {figures['hold_ends']:>9} {figures['slew']:>5} "
                     f"{figures['capacitance']:>5} {figures['board']:>6} {figures['antennas']:>8} {figures['markers']:>7}  "
                     f"{notes[number]}")
    if final is not None:
        lines.append("")
        lines.append(f"Final database: {database(final)}")
        kept = miss_lines(results[final][1], results[final][0])
        if kept:
            lines.append(f"Misses of {database(final)}:")
            lines.extend("  " + line.replace("\t", "  ") for line in kept)
    lines.append("")
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(reports, "9_eco.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(reports, "9_eco_next.txt"), "w") as handle:
        handle.write(next_step + "\n")
    return text


def main():
    parser = argparse.ArgumentParser(description="figures and verdict of the ECO rounds")
    parser.add_argument("reports", help="the stage's reports folder")
    parser.add_argument("round", type=int, help="the round just measured")
    parser.add_argument("--rounds", type=int, required=True, help="repair rounds at most")
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
    args = parser.parse_args()
    modes = args.modes.split()
    corners = args.corners.split()
    try:
        if not modes or not corners or args.round < 0 or args.rounds < 1:
            raise BadInput("no modes, no corners or no rounds")
        results, notes, final, next_step, verdict = judge(args.reports, args.round, args.rounds, modes, corners)
    except BadInput as error:
        print(f"ECO FAILED: round {args.round} cannot be judged: {error}")
        return 1
    sys.stdout.write(write_outputs(args.reports, results, notes, final, next_step, verdict, modes, corners))
    return 0


if __name__ == "__main__":
    sys.exit(main())

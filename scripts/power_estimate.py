#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_estimate.py : core power from a trial's power report
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

MIN_ACTIVITY = 0.95
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
LABELS = {
    "Clock":         "clock tree",
    "Sequential":    "registers",
    "Combinational": "other logic",
    "Macro":         "macros",
    "Pad":           "pads",
}
SHOWN = ("Clock", "Sequential", "Combinational", "Macro")
PARASITICS = ("global_routing", "placement")
WIRE_RC = ("platform", "flow")

# Sign-off's power check stops at extraction on a database without wires,
# after its simulation has written the activity.
UNROUTED = "extraction found no routed net"

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
PERCENTS = re.compile(rf"^\s+{NUMBER}%\s+{NUMBER}%\s+{NUMBER}%$")
TITLE = re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$")
UNITS = re.compile(r"^\s+Power\s+Power\s+Power\s+Power \(Watts\)$")
RULE = re.compile(r"^-+$")
KEY = re.compile(r"^(database|parasitics|corner|wire_rc|activity)\s+(.+)$")
ACTIVITY = re.compile(r"^(\d+) of (\d+) pins$")


class BadInput(Exception):
    pass


def close(first, second):
    return math.isclose(first, second, rel_tol=1e-4, abs_tol=1e-9)


# ============================================================================
# Power report
# ============================================================================

def parse_report(text, where="report"):
    keys = {}
    rows = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.rstrip()
        if not line or TITLE.match(line) or UNITS.match(line) or RULE.match(line) or PERCENTS.match(line):
            continue
        match = KEY.match(line)
        if match:
            if match.group(1) in keys:
                raise BadInput(f"{where}, line {number}: {match.group(1)} given twice")
            keys[match.group(1)] = match.group(2).strip()
            continue
        match = ROW.match(line)
        if match and (match.group(1) in GROUPS or match.group(1) == "Total"):
            name = match.group(1)
            if name in rows:
                raise BadInput(f"{where}, line {number}: group {name} given twice")
            internal, switching, leakage, total = (float(value) for value in match.groups()[1:])
            if not close(internal + switching + leakage, total):
                raise BadInput(f"{where}, line {number}: {name} parts do not add up to {total}")
            rows[name] = total
            continue
        raise BadInput(f"{where}, line {number}: unparsed line: {line!r}")

    for key in ("database", "parasitics", "corner", "wire_rc", "activity"):
        if key not in keys:
            raise BadInput(f"{where}: no {key} line")
    for name in GROUPS + ("Total",):
        if name not in rows:
            raise BadInput(f"{where}: no {name} row in the power table")
    if keys["corner"] != "typ":
        raise BadInput(f"{where}: corner {keys['corner']}, not typ")
    if keys["parasitics"] not in PARASITICS:
        raise BadInput(f"{where}: unknown parasitics {keys['parasitics']}")
    if keys["wire_rc"] not in WIRE_RC:
        raise BadInput(f"{where}: unknown wire values {keys['wire_rc']}")
    if not close(sum(rows[name] for name in GROUPS), rows["Total"]):
        raise BadInput(f"{where}: groups do not add up to the total {rows['Total']}")

    match = ACTIVITY.match(keys["activity"])
    if not match:
        raise BadInput(f"{where}: unparsed activity: {keys['activity']!r}")
    annotated, pins = int(match.group(1)), int(match.group(2))
    if pins == 0 or annotated > pins:
        raise BadInput(f"{where}: activity on {annotated} of {pins} pins")
    if annotated < MIN_ACTIVITY * pins:
        raise BadInput(f"{where}: activity on {annotated} of {pins} pins, "
                       f"below {100 * MIN_ACTIVITY:.0f}%")

    return {
        "database":   keys["database"],
        "parasitics": keys["parasitics"],
        "wire_rc":    keys["wire_rc"],
        "annotated":  annotated,
        "pins":       pins,
        "groups_mw":  {name: 1e3 * rows[name] for name in GROUPS},
        "total_mw":   1e3 * rows["Total"],
        "core_mw":    1e3 * (rows["Total"] - rows["Pad"]),
    }


# ============================================================================
# Sign-off's activity run
# ============================================================================

def read_text(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    with open(path) as handle:
        return handle.read()


def check_signoff(folder):
    summary = json.loads(read_text(os.path.join(folder, "report.json")))
    power = summary.get("checks", {}).get("power")
    if power is None:
        raise BadInput(f"{folder}: sign-off ran no power check")
    for item in power.get("items", []):
        if item.get("status") == "pass":
            continue
        if item.get("status") == "error" and item.get("text", "").startswith(UNROUTED):
            continue
        raise BadInput(f"{folder}: power item {item.get('name')} {item.get('status')}: {item.get('text')}")

    if not os.path.isfile(os.path.join(folder, "activity", "activity.tcl")):
        raise BadInput(f"{folder}: sign-off wrote no activity/activity.tcl")
    lines = read_text(os.path.join(folder, "activity", "run.log")).splitlines()
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        raise BadInput(f"{folder}: the workload run did not pass")

    command = read_text(os.path.join(folder, "activity", "run.log.cmd"))
    window = {}
    for edge in ("from", "to"):
        match = re.search(rf"\+so_{edge}_ns=({NUMBER})", command)
        if not match:
            raise BadInput(f"{folder}: no {edge} time in the workload's command")
        window[edge] = float(match.group(1))
    workload = re.search(r"\+test=(\S+)", command)
    window["run"] = workload.group(1) if workload else "unknown"
    return window


# ============================================================================
# Summary
# ============================================================================

def summary_lines(estimate, window):
    lines = [
        f"Streaming core power at typical on {estimate['parasitics'].replace('_', ' ')} parasitics, "
        f"{estimate['wire_rc']} wire values",
        f"database   {estimate['database']}",
        f"activity   {estimate['annotated']} of {estimate['pins']} pins "
        f"({100.0 * estimate['annotated'] / estimate['pins']:.2f}%)",
    ]
    if window:
        lines.append(f"window     test={window['run']}, {window['from']:.1f} to {window['to']:.1f} ns")
    lines += ["", f"{'group':<16}{'mW':>10}"]
    for name in SHOWN:
        lines.append(f"{LABELS[name]:<16}{estimate['groups_mw'][name]:>10.3f}")
    lines += [
        f"{'core':<16}{estimate['core_mw']:>10.3f}",
        f"{'pads':<16}{estimate['groups_mw']['Pad']:>10.3f}",
        f"{'total':<16}{estimate['total_mw']:>10.3f}",
        "",
        f"POWER ESTIMATE {estimate['core_mw']:.2f} mW",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Core power of a trial database at typical")
    parser.add_argument("report", help="power report of flow/power_estimate.tcl")
    parser.add_argument("--signoff", help="out folder of sign-off's power run")
    parser.add_argument("--output", help="summary file")
    args = parser.parse_args()

    try:
        window = check_signoff(args.signoff) if args.signoff else None
        estimate = parse_report(read_text(args.report), args.report)
    except (BadInput, ValueError) as error:
        print(f"Error: {error}")
        print("POWER ESTIMATE FAIL")
        return 1

    text = "\n".join(summary_lines(estimate, window)) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

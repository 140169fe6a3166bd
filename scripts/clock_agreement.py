#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_agreement.py : balance arrivals against the views' arrivals
# ----------------------------------------------------------------------------

import argparse
import os
import sys

CORNERS = ["slow", "typ", "fast"]


class BadInput(Exception):
    pass


def read_arrivals(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path} missing")
    arrivals = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or not lines[0].startswith("# corner "):
        raise BadInput(f"{path}: no corner line")
    for line in lines:
        if line.startswith("#") or line.startswith("kind\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise BadInput(f"{path}: unparsed line: {line}")
        try:
            arrivals[fields[3]] = float(fields[4])
        except ValueError:
            raise BadInput(f"{path}: not a number in: {line}") from None
    if not arrivals:
        raise BadInput(f"{path}: no sinks")
    return arrivals


def final_round(reports):
    path = os.path.join(reports, "8_balance_next.txt")
    if not os.path.isfile(path):
        raise BadInput(f"{path} missing")
    with open(path) as handle:
        name = handle.read().strip()
    if name == "8_finish":
        return 0
    if name.startswith("8_balance_") and name[len("8_balance_"):].isdigit():
        return int(name[len("8_balance_"):])
    raise BadInput(f"{path}: no final database, '{name}'")


def main():
    parser = argparse.ArgumentParser(description="balance arrivals against the views' arrivals")
    parser.add_argument("reports", help="the balance stage's reports folder")
    parser.add_argument("views", help="folder of clock_CORNER.tsv written by the views on the same database")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference in ns")
    arguments = parser.parse_args()

    failures = []
    try:
        number = final_round(arguments.reports)
        print(f"Balance round {number} against the views' sessions, tolerance {arguments.tolerance:.3f} ns")
        for corner in CORNERS:
            ours = read_arrivals(os.path.join(arguments.reports, f"8_balance_round{number}_clock_{corner}.tsv"))
            theirs = read_arrivals(os.path.join(arguments.views, f"clock_{corner}.tsv"))
            if ours.keys() != theirs.keys():
                failures.append(f"{corner}: the two files list different sinks")
                continue
            difference, pin = max((abs(ours[pin] - theirs[pin]), pin) for pin in ours)
            over = sum(1 for pin in ours if abs(ours[pin] - theirs[pin]) > arguments.tolerance)
            print(f"  {corner:5} {len(ours):5d} sinks, largest difference {difference:.4f} ns at {pin}, {over} over")
            if over:
                failures.append(f"{corner}: {over} sinks differ by more than {arguments.tolerance:.3f} ns")
    except BadInput as problem:
        failures.append(f"bad input: {problem}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("CLOCK AGREEMENT FAIL" if failures else "CLOCK AGREEMENT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grid_report.py : supply grid figures and drop maps by window
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density  # noqa: E402
from current_density import BadInput  # noqa: E402

NETS = ("VDD", "VSS")
GROUPS = ("core logic", "clock tree", "macros", "pads")
LOGIC_PARTS = ("gated registers", "free registers", "other logic")
CLOCK_PARTS = ("ahead of the gates", "clock gates", "behind the gates")
PARTS = LOGIC_PARTS + CLOCK_PARTS
POWER_SCALE = current_density.POWER_SCALE
DENSITY_BAR = current_density.DENSITY_BAR
IR_LIMIT_PCT = 1.6
GROUP_TOLERANCE_MW = 0.05
DROP_TOLERANCE_PCT = 0.001
BIN = 20.0
TOP_INSTANCES = 5
TOP_CHANGES = 10
PAD_KINDS = {
    "sg13g2_IOPadVdd":    "VDD",
    "sg13g2_IOPadVss":    "VSS",
    "sg13g2_IOPadIOVdd":  "IOVDD",
    "sg13g2_IOPadIOVss":  "IOVSS",
    "sg13g2_IOPadAnalog": "analog",
}

Layout = namedtuple("Layout", "die keepouts pads groups")
Pad = namedtuple("Pad", "name kind rect")
Window = namedtuple("Window", "name folder run start end figures instances ir_items")
Point = namedtuple("Point", "instance layer x y drop")


# ============================================================================
# Layout
# ============================================================================

# Instance groups follow the power check's own: pads and macros by their
# LEF class, the clock tree as every cell whose outputs all drive clock
# nets (buffers, clock gates, clock muxes) or, with no output in use, whose
# inputs are all on clock nets (the tree's dummy loads). Both the clock
# tree and the registers are split at the clock gates, so that gated and
# free branches show apart.
def read_layout_database(path):
    import odb

    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())

    def microns(box):
        return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)

    die = microns(block.getDieArea())
    keepouts = sorted({microns(obstruction.getBBox()) for obstruction in block.getObstructions()})
    pads = []
    groups = {}
    gate_outputs = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        kind = master.getType()
        if kind == "BLOCK":
            groups[name] = "macros"
            continue
        if kind.startswith("PAD") or kind == "COVER":
            groups[name] = "pads"
            if kind.startswith("PAD") and kind != "PAD_SPACER":
                pads.append(Pad(name, PAD_KINDS.get(master.getName(), "signal"), microns(inst.getBBox())))
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None]
        inputs = [iterm.getNet() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        on_clock = outputs if outputs else inputs
        if on_clock and all(net.getSigType() == "CLOCK" for net in on_clock):
            clocked = any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())
            groups[name] = "clock gates" if clocked else "ahead of the gates"
            if clocked:
                gate_outputs += outputs
        else:
            groups[name] = "other logic"

    # Clock cells fed from a clock gate, net by net
    seen = set()
    while gate_outputs:
        net = gate_outputs.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            name = iterm.getInst().getName().replace("\\", "")
            if groups.get(name) == "ahead of the gates":
                groups[name] = "behind the gates"
                gate_outputs += [other.getNet() for other in iterm.getInst().getITerms()
                                 if other.isOutputSignal() and other.getNet() is not None]

    # Registers and latches by their clock pin
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if groups[name] != "other logic":
            continue
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None:
                groups[name] = "gated registers" if iterm.getNet().getName() in seen else "free registers"
    return Layout(die, keepouts, pads, groups)


# The same facts as text, one per line, for runs without a database:
#   die     x0 y0 x1 y1
#   keepout x0 y0 x1 y1
#   pad     NAME KIND x0 y0 x1 y1
#   inst    NAME GROUP...
def read_layout_text(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    die = None
    keepouts, pads, groups = [], [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "die" and len(words) == 5:
                die = current_density.rect_of(words[1:5], where)
            elif words[0] == "keepout" and len(words) == 5:
                keepouts.append(current_density.rect_of(words[1:5], where))
            elif words[0] == "pad" and len(words) == 7:
                pads.append(Pad(words[1], words[2], current_density.rect_of(words[3:7], where)))
            elif words[0] == "inst" and len(words) >= 3:
                group = " ".join(words[2:])
                if group not in GROUPS + PARTS:
                    raise BadInput(f"{where}: no group {group!r}")
                groups[words[1]] = group
            else:
                raise BadInput(f"{where}: not a die, keepout, pad or inst line: {line.strip()}")
    if die is None:
        raise BadInput(f"{path}: no die line")
    return Layout(die, keepouts, pads, groups)


def group_of(part):
    if part in LOGIC_PARTS:
        return "core logic"
    if part in CLOCK_PARTS:
        return "clock tree"
    return part


# ============================================================================
# Power
# ============================================================================

def read_window(name, folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
        checks = report["checks"]
        figures = report["figures"]
        power = checks["power"]
        ir = checks["ir"]
    except (ValueError, KeyError, TypeError) as problem:
        raise BadInput(f"{path}: no power and ir checks ({problem})") from None
    for check, result in (("power", power), ("ir", ir)):
        if result.get("status") != "pass":
            raise BadInput(f"{path}: the {check} check did not pass ({result.get('status')})")
    wanted = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "pad_power_mw")
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise BadInput(f"{path}: no figure {', '.join(missing)}")

    run = None
    for item in power.get("items", []):
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", item.get("text", ""))
        if item.get("name") == "total" and match:
            run = match.group(1)
    start = end = None
    for note in power.get("notes", []):
        match = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if match:
            start, end = float(match.group(1)), float(match.group(2))
    if run is None or start is None:
        raise BadInput(f"{path}: no workload run or window in the power check")
    items = {item.get("name"): item.get("text", "") for item in ir.get("items", [])}
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    return Window(name, folder, run, start, end, figures, instances, items)


def read_instances(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    instances = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, [])
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise BadInput(f"{path}: header {header}")
        column = header.index("total_w")
        for fields in reader:
            where = f"{path}:{reader.line_num}"
            if len(fields) != len(header):
                raise BadInput(f"{where}: {len(fields)} fields, {len(header)} expected")
            instances[fields[0]] = (fields[1], current_density.to_number(fields[column], where) * 1000.0)
    if not instances:
        raise BadInput(f"{path}: no instances")
    return instances


def signoff_groups(window):
    figures = window.figures
    return {
        "core logic": figures["sequential_power_mw"] + figures["combinational_power_mw"],
        "clock tree": figures["clock_power_mw"],
        "macros":     figures["macro_power_mw"],
        "pads":       figures["pad_power_mw"],
    }


# The instance table must add up to the power check's own groups, or the
# grouping above does not match the tool's and the largest instances would
# be listed under the wrong heading.
def instance_groups(window, layout):
    sums = {part: 0.0 for part in GROUPS + PARTS}
    for name, (_, milliwatts) in window.instances.items():
        if name not in layout.groups:
            raise BadInput(f"{window.name}: instance {name} is not in the layout")
        sums[layout.groups[name]] += milliwatts
    for part in PARTS:
        sums[group_of(part)] += sums[part]
    expected = dict(signoff_groups(window))
    expected["other logic"] = window.figures["combinational_power_mw"]
    for group, value in expected.items():
        if abs(sums[group] - value) > GROUP_TOLERANCE_MW:
            raise BadInput(f"{window.name}: instances of {group} add up to {sums[group]:.3f} mW, "
                           f"the power check gives {value:.3f} mW")
    return sums


def power_tables(windows, layout):
    lines = ["Power by group (mW)", ""]
    header = f"{'group':24}" + "".join(f"{window.name:>14}" for window in windows)
    lines += [header, "-" * len(header)]
    sums = [instance_groups(window, layout) for window in windows]
    groups = [signoff_groups(window) for window in windows]
    for group in GROUPS[:3]:
        lines.append(f"{group:24}" + "".join(f"{values[group]:14.2f}" for values in groups))
        for part in PARTS:
            if group_of(part) == group:
                lines.append(f"{'  ' + part:24}" + "".join(f"{values[part]:14.2f}" for values in sums))
    lines.append(f"{'core':24}" + "".join(f"{sum(values[g] for g in GROUPS[:3]):14.2f}" for values in groups))
    lines.append(f"{'pads':24}" + "".join(f"{values['pads']:14.2f}" for values in groups))
    lines.append(f"{'total':24}" + "".join(f"{window.figures['power_mw']:14.2f}" for window in windows))
    lines.append(f"{'at ' + str(POWER_SCALE) + ' x, core':24}"
                 + "".join(f"{POWER_SCALE * sum(values[g] for g in GROUPS[:3]):14.2f}" for values in groups))
    lines.append("")
    for window in windows:
        lines.append(f"{window.name}: run {window.run}, {window.start:.1f} to {window.end:.1f} ns "
                     f"({(window.end - window.start) / 1000.0:.1f} us)")
    lines.append("")

    # Largest instances of each group
    for window in windows:
        lines.append(f"Largest instances, {window.name} (mW)")
        for group in GROUPS:
            members = sorted(((milliwatts, name, cell) for name, (cell, milliwatts) in window.instances.items()
                              if group_of(layout.groups[name]) == group), reverse=True)
            for milliwatts, name, cell in members[:TOP_INSTANCES]:
                lines.append(f"  {group:12} {milliwatts:9.3f}  {name} ({cell})")
        lines.append("")

    # Macros one by one
    macros = sorted(name for name, group in layout.groups.items() if group == "macros")
    lines.append("Macros (mW)")
    for name in macros:
        lines.append(f"  {name:48}" + "".join(f"{window.instances.get(name, ('', 0.0))[1]:10.3f}"
                                              for window in windows))
    lines.append("")

    # Core instances that change most from the first window
    first = windows[0]
    for window in windows[1:]:
        lines.append(f"Largest core changes, {window.name} against {first.name} (mW)")
        changes = []
        for name, (cell, milliwatts) in window.instances.items():
            if group_of(layout.groups[name]) == "pads":
                continue
            before = first.instances.get(name, (cell, 0.0))[1]
            changes.append((abs(milliwatts - before), milliwatts - before, name, cell))
        for _, change, name, cell in sorted(changes, reverse=True)[:TOP_CHANGES]:
            lines.append(f"  {change:+9.3f}  {name} ({cell}, {layout.groups[name]})")
        lines.append("")
    return lines


# ============================================================================
# Static drop
# ============================================================================

def read_supply(folder, net):
    path = os.path.join(folder, "ir", f"{net}.log")
    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                return current_density.to_number(match.group(1), path)
    raise BadInput(f"{path}: no supply voltage line")


def read_drops(folder, net, supply):
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    points = []
    columns = ["Instance", "Layer", "X location", "Y location", "Voltage"]
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        missing = [column for column in columns if column not in header]
        if missing:
            raise BadInput(f"{path}: no column {', '.join(repr(column) for column in missing)}")
        index = [header.index(column) for column in columns]
        for fields in reader:
            where = f"{path}:{reader.line_num}"
            if len(fields) != len(header):
                raise BadInput(f"{where}: {len(fields)} fields, {len(header)} expected")
            instance, layer, x, y, volts = (fields[position].strip() for position in index)
            drop = abs(supply - current_density.to_number(volts, where)) * 1000.0
            points.append(Point(instance, layer, current_density.to_number(x, where),
                                current_density.to_number(y, where), drop))
    if not points:
        raise BadInput(f"{path}: no nodes for {net}")
    return points


def drop_map(window, net, points, layout, nominal, label):
    x0, y0, x1, y1 = layout.die
    columns = int((x1 - x0) // BIN) + 1
    rows = int((y1 - y0) // BIN) + 1
    cells = [None] * (columns * rows)
    for point in points:
        column = min(max(int((point.x - x0) // BIN), 0), columns - 1)
        row = min(max(int((point.y - y0) // BIN), 0), rows - 1)
        key = row * columns + column
        if cells[key] is None or point.drop > cells[key]:
            cells[key] = round(point.drop, 3)
    worst = max(points, key=lambda point: point.drop)
    return {
        "title": f"{net} static drop, {window.name} ({label})",
        "net": net,
        "die": layout.die,
        "keepouts": layout.keepouts,
        "pads": [{"name": pad.name, "kind": pad.kind, "rect": pad.rect} for pad in layout.pads],
        "bin": BIN,
        "columns": columns,
        "rows": rows,
        "drops_mv": cells,
        "limit_mv": nominal * IR_LIMIT_PCT * 10.0,
        "worst": {"instance": worst.instance, "x": worst.x, "y": worst.y, "mv": worst.drop},
    }


def ir_tables(windows, layout, out, label):
    lines = ["Static drop at the window's power and at 1.25 times it", ""]
    header = (f"{'window':12} {'net':4} {'mV':>7} {'%':>7} {'x1.25 %':>8} {'limit':>6}  worst node")
    lines += [header, "-" * len(header)]
    for window in windows:
        supplies = {net: read_supply(window.folder, net) for net in NETS}
        nominal = max(supplies.values())
        if nominal <= 0:
            raise BadInput(f"{window.folder}: no supply above 0 V")
        for net in NETS:
            points = read_drops(window.folder, net, supplies[net])
            worst = max(points, key=lambda point: point.drop)
            percent = worst.drop / (nominal * 10.0)

            # signoff's own worst drop must be the one read here
            match = re.match(r"\s*([\d.]+) %", window.ir_items.get(f"drop/{net}", ""))
            if not match:
                raise BadInput(f"{window.name}: no drop/{net} item in the ir check")
            if abs(float(match.group(1)) - percent) > DROP_TOLERANCE_PCT + 1e-4 * percent:
                raise BadInput(f"{window.name}: {net} drop {percent:.4f}% from the node voltages, "
                               f"the ir check gives {match.group(1)}%")

            lines.append(f"{window.name:12} {net:4} {worst.drop:7.2f} {percent:7.3f} {POWER_SCALE * percent:8.3f} "
                         f"{IR_LIMIT_PCT * POWER_SCALE:5.1f}%  {worst.instance} {worst.layer} "
                         f"({worst.x:.2f}, {worst.y:.2f})")
            path = os.path.join(out, f"drop_{window.name}_{net}.json")
            with open(path, "w") as handle:
                json.dump(drop_map(window, net, points, layout, nominal, label), handle)
    lines.append("")
    return lines


# ============================================================================
# Current density
# ============================================================================

def handoff_class(load):
    if load.group == "straps":
        return f"{load.layer} straps"
    if load.group == "vias" and load.unit == "um":
        return f"{load.layer} via metal"
    if load.group == "vias":
        return f"{load.layer} vias"
    if load.group == "ring":
        return "core ring"
    if load.group == "rails":
        return "follow-pins"
    return load.group


def density_tables(windows, shapes, order, limits):
    judged = dict(current_density.CLASSES)
    height = {name: position for position, (name, _) in enumerate(order)}
    lines, failures = [], []
    for window in windows:
        rows = []
        for net in NETS:
            rows += current_density.read_rows(os.path.join(window.folder, "ir", f"{net}.current.csv"), net)
        loads, unplaced, _ = current_density.judge(rows, *shapes, order, limits)
        for problem in unplaced:
            failures.append(f"{window.name}: {problem}")

        by_class = {}
        for load in loads:
            by_class.setdefault(handoff_class(load), []).append(load)

        def rank(name):
            group = by_class[name][0].group
            position = [entry for entry, _ in current_density.CLASSES].index(group)
            return (position, -height.get(by_class[name][0].layer, 0))

        lines.append(f"Current density at {POWER_SCALE} x, {window.name}, bar {DENSITY_BAR * 100:.0f}% of the LEF limit")
        header = f"{'class':18} {'items':>7} {'net':4} {'layer':10} {'mA':>8} {'width/cuts':>11} {'% limit':>8}  place"
        lines += ["", header, "-" * len(header)]
        for name in sorted(by_class, key=rank):
            members = by_class[name]
            worst = max(members, key=lambda load: load.percent)
            size = f"{worst.size:.2f} um" if worst.unit == "um" else f"{worst.size} cuts"
            note = "" if judged[worst.group] else "  (information)"
            lines.append(f"{name:18} {len(members):7d} {worst.net:4} {worst.layer:10} {worst.current * 1000:8.3f} "
                         f"{size:>11} {worst.percent:8.1f}  {worst.place}{note}")
            if judged[worst.group] and worst.percent > DENSITY_BAR * 100:
                failures.append(f"{window.name}: {name} at {worst.percent:.1f}% of the LEF limit, {worst.place}")
        lines.append("")
    return lines, failures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="supply grid figures and drop maps by window")
    parser.add_argument("--window", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"),
                        help="a window's name and its signoff folder with power and ir; the first is the base")
    parser.add_argument("--odb", help="the database that the windows' runs read")
    parser.add_argument("--layout", help="layout facts as text, in place of the database")
    parser.add_argument("--shapes", help="supply shapes as text, in place of the database")
    parser.add_argument("--lef", default=current_density.TECH_LEF, help="technology LEF")
    parser.add_argument("--label", default="stand-in", help="run label for the map titles")
    parser.add_argument("--out", required=True, help="folder for the tables and map data")
    arguments = parser.parse_args()

    try:
        if not arguments.odb and not (arguments.layout and arguments.shapes):
            raise BadInput("give --odb, or both --layout and --shapes")
        os.makedirs(arguments.out, exist_ok=True)
        order, limits = current_density.read_limits(arguments.lef)
        if arguments.layout:
            layout = read_layout_text(arguments.layout)
            shapes = current_density.read_shapes(arguments.shapes)
        else:
            layout = read_layout_database(arguments.odb)
            shapes = current_density.read_database(arguments.odb)
        windows = [read_window(name, folder) for name, folder in arguments.window]
        lines = power_tables(windows, layout)
        lines += ir_tables(windows, layout, arguments.out, arguments.label)
        density, failures = density_tables(windows, shapes, order, limits)
        lines += density
    except BadInput as problem:
        print(f"FAIL input: {problem}")
        print("GRID REPORT FAIL")
        return 1

    for failure in failures[:20]:
        lines.append(f"FAIL {failure}")
    if len(failures) > 20:
        lines.append(f"FAIL {len(failures) - 20} more")
    lines.append("GRID REPORT " + ("FAIL" if failures else "PASS"))
    with open(os.path.join(arguments.out, "grid_report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

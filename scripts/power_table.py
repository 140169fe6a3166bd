#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_table.py : core power by part, unit and register group
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import types
from collections import namedtuple

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import grid_report  # noqa: E402
from current_density import BadInput, to_number  # noqa: E402

CORE_CLOCK = "core_clk"
TOLERANCE_MW = 0.01
SHOWN = 10

PARENTS = ("free registers", "gated registers", "clock tree", "other logic", "macros")
OTHER_TREES = "other clock trees"
RTL_GATES = "RTL clock gates"
INFERRED_GATES = "inferred clock gates"
GATES = (RTL_GATES, INFERRED_GATES)

# Checks against the grid report
GRID_CHECKS = [
    ("free registers",  "free registers",  None,  ("free registers",)),
    ("gated registers", "gated registers", None,  ("gated registers",)),
    ("clock tree",      "clock tree",      None,  ("ahead of the gates", "clock gates", "behind the gates")),
    ("clock gates",     "clock tree",      GATES, ("clock gates",)),
    ("other logic",     "other logic",     None,  ("other logic",)),
    ("macros",          "macros",          None,  ("macros",)),
]
# Timing repair names a cloned gate clone_N_ followed by its original
RTL_GATE = re.compile(r"^(clone_\d+_)?u_\S*\.u_gate\w*\.u_cell(_\d+)?$")
INFERRED_GATE = re.compile(r"^(clone_\d+_)?cgate_\d+(_\d+)?$")

# Flow and synthesis cells
LOGIC_KINDS = [
    ("synthesis logic",   r"^_\d+_$"),
    ("repair buffers",    r"^((wire|fanout|rebuffer|load_slew|max_cap|max_length|split|buffer)\d+|eco_\d+_(gate|stage|fanout)_\d+)$"),
    ("hold buffers",      r"^(hold\d+|hold_pad_\w+|eco_\d+_hold_\d+)$"),
    ("macro pin buffers", r"^d(in|out)_(g_bank_\d+|u_spare)_\d+$"),
    ("scan-out muxes",    r"^scan_out_mux_\d+$"),
    ("tie cells",         r"^tie_\d+$"),
    ("antenna diodes",    r"^ANTENNA_\d+$"),
    ("fill cells",        r"^FILLER_\d+_\d+$"),
]
REGISTER_KINDS = [
    ("scan lockup latches", r"^scan_lockup_\d+_\d+$"),
    ("unnamed registers",   r"^_\d+_$"),
]

Layout = namedtuple("Layout", "groups tree registers purposes")
Register = namedtuple("Register", "clock outputs nets")
Part = namedtuple("Part", "parent child unit")
Rates = namedtuple("Rates", "period activity")

TABLE_TITLE = "Core power by part (mW)"


# ============================================================================
# Layout
# ============================================================================

def load_tree_report():
    sys.path.insert(0, HERE)
    import tree_report
    return tree_report


def read_layout_database(path, sdc):
    tree_report = load_tree_report()
    layout = grid_report.read_layout_database(path)
    try:
        design, _, _ = tree_report.open_design(path, sdc, None)
        block = design.getBlock()
        if block is None:
            raise BadInput(f"{path} holds no design")
        _, cells, _, _ = tree_report.walk(design, block)
        tree_report.classify(design, cells)
    except tree_report.BadInput as problem:
        raise BadInput(f"clock tree: {problem}") from None
    tree = {cell["inst"].getName().replace("\\", ""): cell["purpose"] for cell in cells}

    # Register pins
    registers = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if layout.groups.get(name) not in ("free registers", "gated registers"):
            continue
        clock = None
        outputs = {}
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if iterm.getMTerm().getSigType() == "CLOCK":
                clock = pin
            elif iterm.isOutputSignal() and iterm.getNet() is not None:
                outputs[pin] = iterm.getNet().getName().replace("\\", "")
        registers[name] = Register(clock, sorted(outputs), [outputs[pin] for pin in sorted(outputs)])
    return Layout(layout.groups, tree, registers, list(tree_report.PURPOSES))


# The same facts as text, one per line, for runs without a database:
#   inst      NAME GROUP...             the grid report's group
#   tree      NAME PURPOSE...           purpose of a core_clk tree cell
#   register  NAME CLOCK [PIN=NET...]   clock pin and connected outputs
def read_layout_text(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    purposes = list(load_tree_report().PURPOSES)
    groups, tree, registers = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "inst" and len(words) >= 3:
                group = " ".join(words[2:])
                if group not in grid_report.GROUPS + grid_report.PARTS:
                    raise BadInput(f"{where}: no group {group!r}")
                groups[words[1]] = group
            elif words[0] == "tree" and len(words) >= 3:
                purpose = " ".join(words[2:])
                if purpose not in purposes:
                    raise BadInput(f"{where}: no tree purpose {purpose!r}")
                tree[words[1]] = purpose
            elif words[0] == "register" and len(words) >= 3:
                outputs = dict(word.split("=", 1) for word in words[3:] if "=" in word)
                if len(outputs) != len(words) - 3:
                    raise BadInput(f"{where}: outputs are not PIN=NET: {line.strip()}")
                registers[words[1]] = Register(words[2], sorted(outputs), [outputs[pin] for pin in sorted(outputs)])
            else:
                raise BadInput(f"{where}: not an inst, tree or register line: {line.strip()}")
    for name in list(tree) + list(registers):
        if name not in groups:
            raise BadInput(f"{path}: {name} has no inst line")
    return Layout(groups, tree, registers, purposes)


# ============================================================================
# Names
# ============================================================================

# A unit is the instance path up to its last u_ scope, with generate
# indices folded to [*]. Generate scopes below the last unit (entries,
# rows) belong to that unit, and a cell wrapper (u_gate.u_cell) to its
# parent.
def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    scopes = parts[:-2] if parts[-1] == "u_cell" else parts[:-1]
    last = max((index for index, scope in enumerate(scopes) if scope.startswith("u_")), default=None)
    if last is None:
        return None
    return ".".join(re.sub(r"\[\d+\]", "[*]", scope) for scope in scopes[:last + 1])


def kind_of(name, kinds):
    for kind, pattern in kinds:
        if re.match(pattern, name):
            return kind
    return None


# Part table row of a core instance, None for pads. A register that
# synthesis renamed (_123_) is placed by the net on its output.
def part_of(name, layout):
    group = layout.groups[name]
    unit = unit_of(name)
    if group == "pads":
        return None
    if name in layout.tree:
        return Part("clock tree", layout.tree[name], unit)
    if group in ("ahead of the gates", "behind the gates"):
        return Part("clock tree", OTHER_TREES, unit)
    if group == "clock gates":
        if RTL_GATE.match(name):
            return Part("clock tree", RTL_GATES, unit)
        if INFERRED_GATE.match(name):
            return Part("clock tree", INFERRED_GATES, unit)
        return Part("clock tree", None, unit)
    if group in ("free registers", "gated registers"):
        register = layout.registers.get(name)
        if unit is None and register is not None and register.nets:
            unit = unit_of(register.nets[0])
        return Part(group, unit or kind_of(name, REGISTER_KINDS), unit)
    if group == "other logic":
        return Part("other logic", kind_of(name, LOGIC_KINDS) or unit, unit)
    return Part(group, group, unit)


# Unit table row and column
def unit_column(part):
    column = {"free registers": "registers", "gated registers": "registers",
              "other logic": "other", "macros": "other"}.get(part.parent, "clock")
    if part.parent == "macros":
        return "macros", column, False
    if part.unit is not None:
        return part.unit, column, True
    if part.parent == "clock tree" and part.child not in GATES:
        return "clock tree", column, False
    return part.child, column, False


# ============================================================================
# Windows
# ============================================================================

def read_period(window):
    path = os.path.join(window.folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    for item in report["checks"]["power"].get("items", []):
        if item.get("name") == f"period/{CORE_CLOCK}":
            match = re.search(rf"runs {CORE_CLOCK} at ([\d.]+) ns", item.get("text", ""))
            if match and float(match.group(1)) > 0:
                return float(match.group(1))
    raise BadInput(f"{path}: no {CORE_CLOCK} period in the power check")


def unescape(text, where):
    def one(match):
        if match.group(1) in "abfnrtvux0123456789":
            raise BadInput(f"{where}: escape \\{match.group(1)} in a pin name")
        return match.group(1)
    return re.sub(r"\\(.)", one, text)


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


# Pin activity as toggles per second, for the wanted pins only. The file
# ends in the loop that applies it, and a file without that loop is cut
# short.
def read_activity(folder, wanted):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    toggles = {}
    applied = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                applied = True
                break
            if not line.strip():
                continue
            where = f"{path}:{number}"
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise BadInput(f"{where}: not an activity line: {line[:120]}")
            pin = unescape(match.group(1), where)
            rate = to_number(match.group(2), where)
            duty = to_number(match.group(3), where)
            if rate < 0 or not 0 <= duty <= 1:
                raise BadInput(f"{where}: activity out of range: {line[:120]}")
            if pin in wanted:
                toggles[pin] = rate
    if not applied:
        raise BadInput(f"{path}: no loop that applies the activity, the file is cut short")
    return toggles


# ============================================================================
# Tables
# ============================================================================

def assign(windows, layout):
    parts = {}
    unassigned = []
    for name, group in sorted(layout.groups.items()):
        part = part_of(name, layout)
        if part is None:
            continue
        if part.child is None:
            unassigned.append(f"{name} ({group})")
        parts[name] = part
    if unassigned:
        raise BadInput(f"{len(unassigned)} core instances belong to no part: {', '.join(unassigned[:SHOWN])}")
    for window in windows:
        missing = [name for name in parts if name not in window.instances]
        if missing:
            raise BadInput(f"{window.name}: {len(missing)} core instances have no power: "
                           f"{', '.join(missing[:SHOWN])}")
    return parts


def part_sums(windows, parts):
    sums = []
    for window in windows:
        values = {}
        for name, (parent, child, _) in parts.items():
            milliwatts = window.instances[name][1]
            values[(parent, None)] = values.get((parent, None), 0.0) + milliwatts
            if parent != "macros":
                values[(parent, child)] = values.get((parent, child), 0.0) + milliwatts
        sums.append(values)
    return sums


# The parts must add up to the grid report's own grouping of the same
# instances, or one part has taken cells of another.
def check_against_grid(windows, layout, sums):
    for window, values in zip(windows, sums):
        grid = grid_report.instance_groups(window, layout)
        for label, parent, rows, grid_parts in GRID_CHECKS:
            if rows is None:
                got = values.get((parent, None), 0.0)
            else:
                got = sum(values.get((parent, row), 0.0) for row in rows)
            expected = sum(grid[part] for part in grid_parts)
            if abs(got - expected) > TOLERANCE_MW:
                raise BadInput(f"{window.name}: the parts of {label} add up to {got:.3f} mW, "
                               f"the grid report's grouping gives {expected:.3f} mW")


def children(parent, sums, layout):
    names = {child for values in sums for (group, child) in values if group == parent and child is not None}
    if parent == "clock tree":
        order = layout.purposes + [OTHER_TREES]
        return [purpose for purpose in order if purpose in names] + list(GATES)
    return sorted(names, key=lambda child: (-sums[0].get((parent, child), 0.0), child))


def format_value(value, width, places=2, sign=""):
    return f"{'-':>{width}}" if value is None else f"{value:{sign}{width}.{places}f}"


def part_table(windows, sums, layout, before):
    # Rows, with those that only the previous output has
    old_rows = before["rows"] if before else {}
    rows = []
    for parent in PARENTS:
        rows.append((parent, None))
        if parent == "macros":
            continue
        names = children(parent, sums, layout)
        names += [child for group, child in old_rows if group == parent and child is not None and child not in names]
        rows += [(parent, child) for child in names]
    rows += [key for key in old_rows if key[0] not in PARENTS + ("core",)]
    width = max([len(parent) if child is None else len(child) + 2 for parent, child in rows] + [24]) + 2

    columns = [window.name for window in windows] + (["before", "change"] if before else [])
    header = f"{'part':{width}}" + "".join(f"{column:>14}" for column in columns)
    lines = [TABLE_TITLE, "", header, "-" * len(header)]
    for parent, child in rows:
        label = parent if child is None else "  " + child
        figures = [values.get((parent, child)) for values in sums]
        if child in GATES:
            figures = [value or 0.0 for value in figures]
        line = f"{label:{width}}" + "".join(format_value(value, 14) for value in figures)
        if before:
            old = old_rows.get((parent, child))
            new = figures[0]
            change = None if old is None or new is None else round(new, 2) - old
            line += format_value(old, 14) + format_value(change, 14, sign="+")
        lines.append(line)
    cores = [sum(values.get((parent, None), 0.0) for parent in PARENTS) for values in sums]
    line = f"{'core':{width}}" + "".join(format_value(core, 14) for core in cores)
    if before:
        old = old_rows.get(("core", None))
        change = None if old is None else round(cores[0], 2) - old
        line += format_value(old, 14) + format_value(change, 14, sign="+")
    lines.append(line)
    lines.append("")
    if before:
        lines.append(f"before: the {windows[0].name} column of {before['path']}")
    for window in windows:
        lines.append(f"{window.name}: run {window.run}, {window.start:.1f} to {window.end:.1f} ns "
                     f"({(window.end - window.start) / 1000.0:.1f} us), {CORE_CLOCK} {window.period:g} ns")
    lines.append("")
    return lines, cores


# Load rate: Q toggles per core_clk cycle, the share of cycles in which
# a bit takes a new value. Clock rate: clock pin pulses per core_clk
# cycle, so a gated group shows how long its gates stay open.
def register_table(windows, parts, layout):
    # Registers by group
    groups = {}
    masters = {}
    unconnected = 0
    for name, (parent, child, _) in parts.items():
        if parent not in ("free registers", "gated registers"):
            continue
        register = layout.registers.get(name)
        if register is None or register.clock is None:
            raise BadInput(f"register {name} has no clock pin in the layout")
        groups.setdefault((child, parent.split()[0]), []).append(name)
        master = windows[0].instances[name][0]
        masters[master] = masters.get(master, 0) + 1
        if not register.outputs:
            unconnected += 1

    # Rates by window
    figures = {}
    for index, window in enumerate(windows):
        frequency = 1.0e9 / window.period
        for key, names in groups.items():
            power = load = clock = 0.0
            loaded = 0
            for name in names:
                register = layout.registers[name]
                power += window.instances[name][1]
                clock_pin = f"{name}.{register.clock}"
                if clock_pin not in window.activity:
                    raise BadInput(f"{window.name}: no activity for {clock_pin}")
                clock += window.activity[clock_pin] / 2.0 / frequency
                if not register.outputs:
                    continue
                output = f"{name}.{register.outputs[0]}"
                if output not in window.activity:
                    raise BadInput(f"{window.name}: no activity for {output}")
                load += window.activity[output] / frequency
                loaded += 1
            figures[(key, index)] = (power, 100.0 * load / loaded if loaded else None,
                                     100.0 * clock / len(names))

    width = max([len(child) for child, _ in groups] + [20]) + 2
    top = " " * (width + 14) + "".join(f"  {window.name:>23}" for window in windows)
    header = f"{'group':{width}}{'gating':>7}{'count':>7}" + f"  {'mW':>8}{'load %':>7}{'clock %':>8}" * len(windows)
    lines = ["Register groups: power, load rate and clock rate per core_clk cycle", "",
             top, header, "-" * len(header)]
    order = sorted(groups, key=lambda key: (-figures[(key, 0)][0], key))
    for key in order:
        line = f"{key[0]:{width}}{key[1]:>7}{len(groups[key]):7d}"
        for index in range(len(windows)):
            power, load, clock = figures[(key, index)]
            line += f"  {power:8.3f}" + format_value(load, 7) + format_value(clock, 8)
        lines.append(line)
    lines.append("")
    used = ", ".join(f"{master.replace('sg13g2_', '')} {count}"
                     for master, count in sorted(masters.items(), key=lambda item: -item[1]))
    lines.append(f"{sum(masters.values())} registers: {used}")
    if unconnected:
        lines.append(f"left out of the load rate, with no connected output: {unconnected}")
    lines.append("")
    return lines


def unit_table(windows, parts):
    columns = ("registers", "clock", "other")
    values = {}
    units = set()
    for name, part in parts.items():
        row, column, is_unit = unit_column(part)
        if is_unit:
            units.add(row)
        for index, window in enumerate(windows):
            key = (row, column, index)
            values[key] = values.get(key, 0.0) + window.instances[name][1]

    def rank(row):
        return (row not in units, -sum(values.get((row, column, 0), 0.0) for column in columns), row)
    rows = sorted({row for row, _, _ in values}, key=rank)
    width = max([len(row) for row in rows] + [20]) + 2
    top = " " * width + "".join(f"  {window.name:>34}" for window in windows)
    header = f"{'unit':{width}}" + f"  {'registers':>10}{'clock':>8}{'other':>8}{'total':>8}" * len(windows)
    lines = ["Units (mW): registers, clock cells and other cells", "", top, header, "-" * len(header)]
    totals = [0.0] * len(windows)
    for row in rows:
        line = f"{row:{width}}"
        for index in range(len(windows)):
            cells = [values.get((row, column, index), 0.0) for column in columns]
            totals[index] += sum(cells)
            line += f"  {cells[0]:10.3f}{cells[1]:8.3f}{cells[2]:8.3f}{sum(cells):8.3f}"
        lines.append(line)
    lines.append(f"{'core':{width}}" + "".join(f"  {'':10}{'':8}{'':8}{total:8.3f}" for total in totals))
    lines.append("")
    return lines, totals


# ============================================================================
# Comparison
# ============================================================================

# Part table of a previous output
def read_before(path, window):
    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if TABLE_TITLE not in lines:
        raise BadInput(f"{path}: no table {TABLE_TITLE!r}")
    start = lines.index(TABLE_TITLE)
    header = lines[start + 2].split() if len(lines) > start + 3 else []
    if not header or header[0] != "part" or set(lines[start + 3]) != {"-"}:
        raise BadInput(f"{path}:{start + 3}: no header and rule below {TABLE_TITLE!r}")
    columns = header[1:]
    if window not in columns:
        raise BadInput(f"{path}: no {window} column in {' '.join(columns)}")
    column = columns.index(window)

    rows = {}
    parent = None
    for number in range(start + 4, len(lines)):
        line = lines[number]
        if not line.strip():
            break
        where = f"{path}:{number + 1}"
        words = line.split()
        if len(words) <= len(columns):
            raise BadInput(f"{where}: not a part row: {line}")
        label = " ".join(words[:-len(columns)])
        cell = words[-len(columns):][column]
        value = None if cell == "-" else to_number(cell, where)
        if line.startswith("  "):
            if parent is None:
                raise BadInput(f"{where}: a part below no group: {line}")
            rows[(parent, label)] = value
        else:
            parent = label
            rows[(parent, None)] = value
    if ("core", None) not in rows:
        raise BadInput(f"{path}: no core row in {TABLE_TITLE!r}")
    return {"path": path, "rows": rows}


# ============================================================================
# Main
# ============================================================================

def pair(text, what):
    name, _, value = text.partition("=")
    if not name or not value or not re.match(r"^\w+$", name):
        raise BadInput(f"{what} {text!r} is not NAME=VALUE")
    return name, value


def build(arguments):
    if not arguments.odb and not arguments.layout:
        raise BadInput("give --odb or --layout")

    # Windows and goals
    windows = []
    for text in arguments.window:
        name, folder = pair(text, "window")
        windows.append(grid_report.read_window(name, folder))
    if len({window.name for window in windows}) != len(windows):
        raise BadInput("two windows share a name")
    goals = []
    for text in arguments.goal_mw or []:
        name, value = pair(text, "goal")
        if name not in [window.name for window in windows]:
            raise BadInput(f"goal {name}: no such window")
        goals.append((name, to_number(value, f"goal {name}")))
    before = read_before(arguments.compare, windows[0].name) if arguments.compare else None

    # Layout and activity
    if arguments.layout:
        layout = read_layout_text(arguments.layout)
    else:
        layout = read_layout_database(arguments.odb, arguments.sdc)
    parts = assign(windows, layout)
    wanted = set()
    for name, register in layout.registers.items():
        wanted.add(f"{name}.{register.clock}")
        wanted.update(f"{name}.{pin}" for pin in register.outputs[:1])
    for index, window in enumerate(windows):
        extra = Rates(read_period(window), read_activity(window.folder, wanted))
        windows[index] = types.SimpleNamespace(**window._asdict(), **extra._asdict())

    # Tables
    sums = part_sums(windows, parts)
    check_against_grid(windows, layout, sums)
    lines, cores = part_table(windows, sums, layout, before)
    lines += register_table(windows, parts, layout)
    units, totals = unit_table(windows, parts)
    for window, core, total in zip(windows, cores, totals):
        if abs(core - total) > TOLERANCE_MW:
            raise BadInput(f"{window.name}: the units add up to {total:.3f} mW, the parts to {core:.3f} mW")
    lines += units

    # Goals
    failed = False
    for name, limit in goals:
        core = cores[[window.name for window in windows].index(name)]
        passed = round(core, 2) <= limit
        failed = failed or not passed
        lines.append(f"goal {name} core {core:.2f} mW, limit {limit:.2f}: {'PASS' if passed else 'FAIL'}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description="core power by part, unit and register group")
    parser.add_argument("--window", action="append", required=True, metavar="NAME=FOLDER",
                        help="a window's signoff folder with power and activity; the first is the base")
    parser.add_argument("--odb", help="the database that the windows' runs read")
    parser.add_argument("--sdc", default=os.path.join(REPO, "constraints", "func.sdc"),
                        help="constraints for the clock tree walk")
    parser.add_argument("--layout", help="layout facts as text, in place of the database")
    parser.add_argument("--goal-mw", action="append", metavar="NAME=VALUE",
                        help="largest core power of a window")
    parser.add_argument("--compare", help="a previous output, shown as the base window's before column")
    parser.add_argument("--output", help="report file, as well as standard output")
    arguments = parser.parse_args()

    try:
        lines, failed = build(arguments)
    except BadInput as problem:
        lines, failed = [f"FAIL input: {problem}"], True
    lines.append("POWER TABLE " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.stdout.flush()

    # The OpenROAD session can crash while it is torn down, as in
    # tree_report.py, so the process ends here.
    os._exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tree_report.py : core_clk tree cells, levels and leaf loads
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT_PIN = ("pad_core_clk", "p2c")

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")

# Purpose of a tree cell by its name, first match wins. The tree
# builder's own buffers (clkbuf_) are told apart by their place in the
# tree instead.
NAME_RULES = [
    ("offset taps", r"^clk(tap|rep)_(g_bank_\d+|u_spare|re_n_[ab])$"),
    ("offset taps", r"^clkpad_(g_bank_\d+|u_spare)_\d+$"),
    ("balance taps", r"^clk(tap|rep)_balance_\d+_\d+$"),
    ("balance taps", r"^clkpad_balance_\d+_\d+_\d+$"),
    ("test taps", r"^clk(tap|rep)_(hrx|spi)_mux$"),
    ("test taps", r"^clkpad_(hrx|spi)_mux_\d+$"),
    ("dummy loads", r"^clkload\d+$"),
    ("clock inverters", r"^_\d+__\d+$"),
    ("balance delays", r"^bal_\d+_\d+$"),
    ("ECO clock buffers", r"^eco_\d+_(clock|fanout)_\d+$"),
    ("repair buffers", r"^(wire|split|fanout|rebuffer|max_cap|max_length|load_slew|buffer|hold)\d+$"),
]
INFERRED_GATE = re.compile(r"^cgate_\d+(_\d+)?$")
PURPOSES = ["trunk", "leaves", "gate trunk", "gate leaves", "inferred gate trunk", "inferred gate leaves",
            "balance taps", "offset taps",
            "test taps", "clock inverters", "delay cells", "dummy loads", "repair buffers",
            "balance delays", "ECO clock buffers"]
LEAF_PURPOSES = ["leaves", "gate leaves", "inferred gate leaves", "balance taps", "offset taps", "test taps",
                 "clock inverters", "repair buffers", "balance delays", "ECO clock buffers", "delay cells"]


class BadInput(Exception):
    pass


# ============================================================================
# Session
# ============================================================================

def open_design(database, sdc, spef):
    if not os.path.isfile(database):
        raise BadInput(f"no database {database}")
    if not os.path.isfile(sdc):
        raise BadInput(f"no constraints {sdc}")
    if spef and not os.path.isfile(spef):
        raise BadInput(f"no parasitics {spef}")
    os.environ.setdefault("FLOW_BUILD", os.path.dirname(os.path.abspath(database)))
    os.environ["FLOW_SDC"] = os.path.abspath(sdc)

    from openroad import Design, Tech, Timing

    # The design keeps no reference to its technology object.
    global technology
    technology = Tech()
    design = Design(technology)
    design.evalTclString(f"source {{{os.path.join(REPO, 'flow', 'common.tcl')}}}")
    design.evalTclString("read_libraries")
    design.evalTclString(f"read_db {{{os.path.abspath(database)}}}")
    design.evalTclString("set_corner_rc")
    design.evalTclString("read_sdc $sdc_file")
    design.evalTclString("set_propagated_clock [all_clocks]")
    if spef:
        design.evalTclString(f"read_spef -corner slow {{{os.path.abspath(spef)}}}")
    else:
        design.evalTclString("estimate_parasitics -placement")
    timing = Timing(design)
    return design, timing, timing.findCorner("slow")


# ============================================================================
# Tree walk
# ============================================================================

def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def is_tree_cell(design, master):
    return (design.isBuffer(master) or design.isInverter(master)
            or DELAY_CELL.match(master.getName()) is not None)


def walk(design, block):
    root_inst = block.findInst(ROOT_PIN[0])
    if root_inst is None:
        raise BadInput(f"no clock root {ROOT_PIN[0]}")
    root_iterm = root_inst.findITerm(ROOT_PIN[1])
    root = root_iterm.getNet() if root_iterm is not None else None
    if root is None or not input_loads(root):
        raise BadInput(f"no clock net on {'/'.join(ROOT_PIN)}")

    cells = []
    gates = []
    sinks = 0
    seen = set()
    queue = [(root, 1, None)]
    while queue:
        net, level, gate = queue.pop(0)
        for iterm in input_loads(net):
            inst = iterm.getInst()
            master = inst.getMaster()
            if inst.getName() in seen:
                raise BadInput(f"{inst.getName()} is reached twice, the tree has a loop")
            if CLOCK_GATE.match(master.getName()):
                seen.add(inst.getName())
                gates.append(inst)
                gated = output_net(inst)
                if gated is not None:
                    queue.append((gated, level + 1, inst.getName()))
                continue
            if not is_tree_cell(design, master):
                sinks += 1
                continue
            seen.add(inst.getName())
            driven = output_net(inst)
            cells.append({"inst": inst, "level": level, "gate": gate, "net": driven})
            if driven is not None and input_loads(driven):
                queue.append((driven, level + 1, gate))
    return root, cells, gates, sinks


def classify(design, cells):
    # A builder buffer is a leaf when no tree cell but a dummy load hangs
    # on its output.
    drivers = {}
    for cell in cells:
        for iterm in input_loads(cell["net"]) if cell["net"] is not None else []:
            drivers[iterm.getInst().getName()] = cell
    feeds_tree = set()
    for cell in cells:
        name = cell["inst"].getName()
        if not re.match(r"^clkload\d+$", name) and name in drivers:
            feeds_tree.add(drivers[name]["inst"].getName())

    unknown = []
    for cell in cells:
        inst = cell["inst"]
        name = inst.getName()
        purpose = None
        for kind, pattern in NAME_RULES:
            if re.match(pattern, name):
                purpose = kind
                break
        if purpose is None and DELAY_CELL.match(inst.getMaster().getName()):
            purpose = "delay cells"
        if purpose is None and (name.startswith("clkbuf_") or re.match(r"^gatebuf_\d+$", name)):
            leaf = name not in feeds_tree
            if cell["gate"] is None:
                purpose = "leaves" if leaf else "trunk"
            else:
                purpose = "gate leaves" if leaf else "gate trunk"
                if INFERRED_GATE.match(cell["gate"]):
                    purpose = "inferred " + purpose
        if purpose is None:
            unknown.append(f"{name} ({inst.getMaster().getName()})")
        cell["purpose"] = purpose
    if unknown:
        shown = ", ".join(unknown[:10])
        raise BadInput(f"{len(unknown)} unclassified tree cells: {shown}")


# ============================================================================
# Figures
# ============================================================================

def area_um2(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def short_master(name):
    return name.replace("sg13g2_", "")


def master_list(insts):
    counts = {}
    for inst in insts:
        name = short_master(inst.getMaster().getName())
        counts[name] = counts.get(name, 0) + 1
    return " ".join(f"{name} {count}" for name, count in sorted(counts.items(), key=lambda item: -item[1]))


def measure_loads(timing, corner, cells):
    from openroad import Timing

    for cell in cells:
        net = cell["net"]
        cell["fanout"] = 0
        cell["pin_ff"] = 0.0
        cell["wire_ff"] = 0.0
        if net is None:
            continue
        loads = input_loads(net)
        pins = sum(timing.getPortCap(iterm, corner, Timing.Max) for iterm in loads)
        total = timing.getNetCap(net, corner, Timing.Max)
        if total != total or total < 0 or total > 1e-9:
            raise BadInput(f"no capacitance on {net.getName()}")
        cell["fanout"] = len(loads)
        cell["pin_ff"] = pins * 1e15
        cell["wire_ff"] = max(total - pins, 0.0) * 1e15
        cell["power_uw"] = timing.dynamicPower(cell["inst"], corner) * 1e6


def report(cells, gates, sinks, dbu, leaf_limit):
    lines = []
    failures = []
    total_area = sum(area_um2(cell["inst"], dbu) for cell in cells)
    lines.append(f"core_clk tree: {len(cells)} cells, {total_area:.0f} um2, "
                 f"{len(gates)} clock gates, {sinks} sinks")
    inferred = sum(1 for gate in gates if INFERRED_GATE.match(gate.getName()))
    lines.append(f"clock gates: {len(gates) - inferred} from the RTL, {inferred} inferred at synthesis")
    lines.append("")

    lines.append("Cells by purpose")
    lines.append(f"  {'purpose':18} {'cells':>6} {'area um2':>10} {'power mW':>9}  masters")
    for purpose in PURPOSES:
        group = [cell for cell in cells if cell["purpose"] == purpose]
        if not group:
            continue
        area = sum(area_um2(cell["inst"], dbu) for cell in group)
        power = sum(cell.get("power_uw", 0.0) for cell in group) / 1e3
        lines.append(f"  {purpose:18} {len(group):6d} {area:10.0f} {power:9.2f}  "
                     f"{master_list([cell['inst'] for cell in group])}")
    ahead = sum(cell.get("power_uw", 0.0) for cell in cells if cell["gate"] is None) / 1e3
    behind = sum(cell.get("power_uw", 0.0) for cell in cells if cell["gate"] is not None) / 1e3
    lines.append(f"  power at slow with every clock running: {ahead:.2f} mW ahead of the gates, "
                 f"{behind:.2f} mW behind them")
    lines.append("")

    lines.append("Cells by level")
    lines.append(f"  {'level':>5} {'cells':>6} {'area um2':>10}  masters")
    for level in sorted({cell["level"] for cell in cells}):
        group = [cell for cell in cells if cell["level"] == level]
        area = sum(area_um2(cell["inst"], dbu) for cell in group)
        lines.append(f"  {level:5d} {len(group):6d} {area:10.0f}  {master_list([cell['inst'] for cell in group])}")
    lines.append("")

    lines.append("Loads of leaf drivers (pin and estimated wire capacitance)")
    lines.append(f"  {'purpose':18} {'count':>6} {'mean fF':>8} {'max fF':>8} {'max fanout':>10}  worst")
    for purpose in LEAF_PURPOSES:
        group = [cell for cell in cells if cell["purpose"] == purpose and cell["net"] is not None]
        if not group:
            continue
        loads = [cell["pin_ff"] + cell["wire_ff"] for cell in group]
        worst = max(group, key=lambda cell: cell["pin_ff"] + cell["wire_ff"])
        lines.append(f"  {purpose:18} {len(group):6d} {sum(loads) / len(loads):8.1f} {max(loads):8.1f} "
                     f"{max(cell['fanout'] for cell in group):10d}  {worst['inst'].getName()}")
        if leaf_limit is not None and purpose in ("leaves", "gate leaves", "inferred gate leaves"):
            for cell in group:
                load = cell["pin_ff"] + cell["wire_ff"]
                if load > leaf_limit:
                    failures.append(f"{cell['inst'].getName()} drives {load:.1f} fF, limit {leaf_limit:.1f} fF")
    return lines, failures


def write_leaves(path, cells, dbu):
    with open(path, "w") as handle:
        handle.write("cell\tmaster\tpurpose\tlevel\tgate\tfanout\tpin_ff\twire_ff\tarea_um2\n")
        for cell in cells:
            inst = cell["inst"]
            handle.write(f"{inst.getName()}\t{inst.getMaster().getName()}\t{cell['purpose']}\t{cell['level']}\t"
                         f"{cell['gate'] or '-'}\t{cell['fanout']}\t{cell['pin_ff']:.2f}\t{cell['wire_ff']:.2f}\t"
                         f"{area_um2(inst, dbu):.2f}\n")


def main():
    parser = argparse.ArgumentParser(description="core_clk tree composition and leaf loads")
    parser.add_argument("database")
    parser.add_argument("--sdc", default=os.path.join(REPO, "constraints", "func.sdc"))
    parser.add_argument("--spef", help="slow-corner parasitics, else placement estimates")
    parser.add_argument("--cells", help="table of every tree cell with its load")
    parser.add_argument("--leaf-limit", type=float, help="largest leaf load in fF")
    parser.add_argument("--output", help="report file, as well as standard output")
    arguments = parser.parse_args()

    try:
        design, timing, corner = open_design(arguments.database, arguments.sdc, arguments.spef)
        block = design.getBlock()
        if block is None:
            raise BadInput(f"{arguments.database} holds no design")
        dbu = block.getDbUnitsPerMicron()
        root, cells, gates, sinks = walk(design, block)
        if not cells:
            raise BadInput(f"{root.getName()} has no tree cells")
        classify(design, cells)
        measure_loads(timing, corner, cells)
        lines, failures = report(cells, gates, sinks, dbu, arguments.leaf_limit)
        if arguments.cells:
            write_leaves(arguments.cells, cells, dbu)
    except BadInput as problem:
        lines, failures = [], [f"bad input: {problem}"]

    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("TREE REPORT FAIL" if failures else "TREE REPORT PASS")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()

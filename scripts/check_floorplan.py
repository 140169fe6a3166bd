# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION_CEILING = 65.0
CORRIDOR_TOLERANCE = 1.0
SPARE_REACH = 100.0
BACK_GAP_RANGE = (10.0, 15.0)
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SRAM_GRID_MARGIN = 5.0
BRIDGE_WIDTH = 1.6
SCAN_CHAINS = 8
BANK_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SPARE_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
LOCKUP_MASTER = "sg13g2_dllrq_1"
PIN_EDGE_UP = {"MX", "R180"}
PORT_REACH = 120.0

# Outline of RTL freeze, in um, sized at 52% of the core less the keep-out
SIZING_UTILIZATION = 0.52
DIE_SIDE = 2585.0
CORE_ORIGIN = (400.80, 400.68)
CORE_SIZE = (1783.68, 1784.16)

PAD_COUNT = 80
BOND_MASTER = "bondpad_70x70"
BOND_PREFIX = "IO_BOND_"
BOND_CENTRE_TOLERANCE = 0.5
ANALOG_MASTER = "sg13g2_IOPadAnalog"
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

failures = []


# Each problem is printed on its own line, starting with FAIL and its
# category, so that a test can look for one kind of failure.
def fail(category, message):
    failures.append((category, message))
    print(f"FAIL {category}: {message}")


# ============================================================================
# Flow settings
# ============================================================================

# The settings are read from the floorplan script itself, so that the check
# and the flow cannot drift apart.
def tcl_settings(path):
    text = open(path).read()
    values = {}
    for name, value in re.findall(r"^set (\w+)\s+([-\d.]+)\s*$", text, re.M):
        values[name] = float(value)
    for name, body in re.findall(r"^set (\w+) \{([^}]*)\}", text, re.M):
        values[name] = body.split()
    return values


# ============================================================================
# Design
# ============================================================================

def load(args):
    if args.design.endswith(".odb"):
        db = odb.dbDatabase.create()
        odb.read_db(db, args.design)
        return db
    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.design)
    return db


def microns(value, dbu):
    return value / dbu


def overlaps(box, rect):
    x0, y0, x1, y1 = rect
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def side_of(box, die):
    centre_x = (box.xMin() + box.xMax()) / 2
    centre_y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": centre_x - die.xMin(),
        "east": die.xMax() - centre_x,
        "south": centre_y - die.yMin(),
        "north": die.yMax() - centre_y,
    }
    return min(distances, key=distances.get)


# ============================================================================
# Checks
# ============================================================================

def check_utilization(block, settings, keepout_area):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        if master.isBlock() or master.isCore():
            area += microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
    free = microns(core.dx(), dbu) * microns(core.dy(), dbu) - keepout_area
    percent = 100.0 * area / free
    floor = 100.0 * SIZING_UTILIZATION
    print(f"utilization: {percent:.1f}% of the core less the keep-out (sized at {floor:.0f}%)")
    if percent < floor - 1.0:
        fail("utilization", f"{percent:.1f}% is below the {floor:.0f}% that sized the core")
    if percent > UTILIZATION_CEILING:
        fail("utilization", f"{percent:.1f}% is above the {UTILIZATION_CEILING:.0f}% ceiling")


def keepout_rects(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    side = round(settings["keepout_side"] * dbu)
    rects = [(core.xMin(), core.yMin(), core.xMin() + side, core.yMin() + side)]
    analog = [block.findInst(name) for name in settings["south_analog_pads"]]
    if all(analog):
        boxes = [inst.getBBox() for inst in analog]
        rects.append((min(b.xMin() for b in boxes), max(b.yMax() for b in boxes),
                      max(b.xMax() for b in boxes), core.yMin()))
    else:
        fail("keep-out", "analog pads not found, so the keep-out channel is unknown")
    area = sum(microns(x1 - x0, dbu) * microns(y1 - y0, dbu) for x0, y0, x1, y1 in rects[:1])
    return rects, area


def check_keepout(block, rects):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isPad() or master.getName().startswith("bondpad"):
            continue
        if any(overlaps(inst.getBBox(), rect) for rect in rects):
            fail("keep-out", f"instance {inst.getName()} ({master.getName()}) lies in the keep-out")
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if any(overlaps(box, rect) for rect in rects):
                    fail("keep-out", f"{net.getName()} grid shape on {layer_name(box)} lies in the keep-out")
                    break
        wire = net.getWire()
        if wire is not None:
            for layer, shape in wire_boxes(wire):
                if any(overlaps(shape, rect) for rect in rects):
                    fail("keep-out", f"signal {net.getName()} is routed through the keep-out on {layer}")
                    break


def layer_name(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        return via.getName() if via else "via"
    return box.getTechLayer().getName()


# Segments and vias of a routed wire as (layer, box) pairs. The path
# iterator reuses its shape object, so each box is copied at once.
def wire_boxes(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    boxes = []
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            boxes.append((layer_name(shape), odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return boxes


# Every layer that a wire touches, read from its encoding, so that points,
# patches and the upper layer of each via count too.
SEGMENT_OPCODES = {odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                   odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT,
                   odb.dbWireDecoder.RECT}


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
        elif opcode in SEGMENT_OPCODES:
            layers.add(decoder.getLayer().getName())
            continue
        else:
            continue
        layers.add(via.getBottomLayer().getName())
        layers.add(via.getTopLayer().getName())


def check_outline(block):
    dbu = block.getDbUnitsPerMicron()
    expected = {
        "die": (0.0, 0.0, DIE_SIDE, DIE_SIDE),
        "core": (CORE_ORIGIN[0], CORE_ORIGIN[1], CORE_ORIGIN[0] + CORE_SIZE[0], CORE_ORIGIN[1] + CORE_SIZE[1]),
    }
    found = {"die": block.getDieArea(), "core": block.getCoreArea()}
    held = True
    for name, (x0, y0, x1, y1) in expected.items():
        box = found[name]
        if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) != tuple(round(value * dbu) for value in (x0, y0, x1, y1)):
            held = False
            fail("outline", f"{name} is {microns(box.dx(), dbu):.2f} x {microns(box.dy(), dbu):.2f} um at "
                            f"({microns(box.xMin(), dbu):.2f}, {microns(box.yMin(), dbu):.2f}), not "
                            f"{x1 - x0:.2f} x {y1 - y0:.2f} um at ({x0:.2f}, {y0:.2f})")
    if held:
        print(f"outline: die {DIE_SIDE:.2f} um square, core {CORE_SIZE[0]:.2f} x {CORE_SIZE[1]:.2f} um "
              f"at ({CORE_ORIGIN[0]:.2f}, {CORE_ORIGIN[1]:.2f})")


# Bus pads carry the bit as a suffix (pad_cha_dq_0 for cha_dq[0]).
def port_of_pad(name):
    base = name[len("pad_"):] if name.startswith("pad_") else name
    match = re.fullmatch(r"(.*)_(\d+)", base)
    return f"{match.group(1)}[{match.group(2)}]" if match else base


def iterm_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


# The bond pad abuts the pad's outer edge and is centred on it.
def check_bond_pad(block, inst, side):
    dbu = block.getDbUnitsPerMicron()
    name = inst.getName()
    bond = block.findInst(BOND_PREFIX + name)
    if bond is None or bond.getMaster().getName() != BOND_MASTER:
        fail("pads", f"{name} has no {BOND_MASTER} named {BOND_PREFIX}{name}")
        return None
    pad = inst.getBBox()
    box = bond.getBBox()
    outer = {
        "north": box.yMin() == pad.yMax(),
        "south": box.yMax() == pad.yMin(),
        "west": box.xMax() == pad.xMin(),
        "east": box.xMin() == pad.xMax(),
    }[side]
    if side in ("north", "south"):
        offset = (box.xMin() + box.xMax()) / 2 - (pad.xMin() + pad.xMax()) / 2
    else:
        offset = (box.yMin() + box.yMax()) / 2 - (pad.yMin() + pad.yMax()) / 2
    if not outer or abs(offset) > BOND_CENTRE_TOLERANCE * dbu:
        fail("pads", f"bond pad of {name} is not centred on the pad's {side} edge")
    return bond


# Supply pads bond to their supply, signal pads to the port of their name
# through one net with the pad pin, and the analog pads to no net of ours.
def check_pad_net(inst, bond):
    name = inst.getName()
    master = inst.getMaster().getName()
    bond_net = iterm_net(bond, "pad")
    if master in SUPPLY_PADS:
        supply = SUPPLY_PADS[master]
        if bond_net is None or bond_net.getName() != supply or not any(
                term.getName() == supply for term in bond_net.getBTerms()):
            fail("pads", f"bond pad of {name} is not on the {supply} port")
        return
    pad_net = iterm_net(inst, "pad")
    if inst.findITerm("pad") is None or (pad_net is None) != (bond_net is None) or (
            pad_net is not None and pad_net.getName() != bond_net.getName()):
        fail("pads", f"{name} and its bond pad are not on one net")
        return
    if master == ANALOG_MASTER:
        if pad_net is not None and (list(pad_net.getBTerms()) or len(list(pad_net.getITerms())) != 2):
            fail("pads", f"analog pad {name} shares its net {pad_net.getName()}")
        return
    port = port_of_pad(name)
    if pad_net is None or not any(term.getName() == port for term in pad_net.getBTerms()):
        fail("pads", f"{name} is not on port {port}")


def check_pads(block, settings):
    die = block.getDieArea()
    rows = {
        "north": settings["north_pads"],
        "west": settings["west_pads"],
        "east": settings["east_pads"],
        "south": settings["south_analog_pads"] + settings["south_pads"],
    }
    listed = set()
    count = 0
    for side, names in rows.items():
        positions = []
        for name in names:
            count += 1
            if name in listed:
                fail("pads", f"{name} is listed twice")
            listed.add(name)
            inst = block.findInst(name)
            if inst is None:
                fail("pads", f"{name} is missing")
                continue
            box = inst.getBBox()
            found = side_of(box, die)
            if found != side:
                fail("pads", f"{name} is on the {found} side, not the {side}")
            positions.append(box.xMin() if side in ("north", "south") else -box.yMin())
            bond = check_bond_pad(block, inst, found)
            if bond is not None:
                check_pad_net(inst, bond)
        if positions != sorted(positions):
            fail("pads", f"{side} pads are not in their listed order")
    if count != PAD_COUNT:
        fail("pads", f"the floorplan script lists {count} pads, not {PAD_COUNT}")
    placed = 0
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_IOPad"):
            placed += 1
            if inst.getName() not in listed:
                fail("pads", f"{inst.getName()} is not in the pad order")
    if placed != PAD_COUNT:
        fail("pads", f"the design has {placed} pads, not {PAD_COUNT}")
    print(f"pads: {len(listed)} listed, {placed} in the design")


def check_macros(block, settings):
    dbu = block.getDbUnitsPerMicron()
    banks = {}
    spare = None
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == BANK_MASTER:
            match = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
            if not match:
                fail("macros", f"no bank index in {inst.getName()}")
                continue
            banks[int(match.group(1))] = inst
        elif master == SPARE_MASTER:
            spare = inst
    if sorted(banks) != list(range(10)) or spare is None:
        fail("macros", f"expected banks 0 to 9 and a spare, found {sorted(banks)} and {spare is not None}")
        return
    columns = {inst.getLocation()[0] for inst in banks.values()}
    if len(columns) != 1:
        fail("macros", "the banks do not share one column")
    for pair in range(5):
        lower, upper = sorted((banks[2 * pair], banks[2 * pair + 1]), key=lambda inst: inst.getBBox().yMin())
        if lower.getOrient() not in PIN_EDGE_UP:
            fail("macros", f"{lower.getName()} is the lower macro of pair {pair} but is {lower.getOrient()}")
        if upper.getOrient() in PIN_EDGE_UP:
            fail("macros", f"{upper.getName()} is the upper macro of pair {pair} but is {upper.getOrient()}")
        corridor = microns(upper.getBBox().yMin() - lower.getBBox().yMax(), dbu)
        if abs(corridor - settings["corridor"]) > CORRIDOR_TOLERANCE:
            fail("macros", f"corridor of pair {pair} is {corridor:.1f} um, not {settings['corridor']:.0f}")
    ordered = sorted(banks.values(), key=lambda inst: inst.getBBox().yMin())
    for below, above in zip(ordered[1::2], ordered[2::2]):
        gap = microns(above.getBBox().yMin() - below.getBBox().yMax(), dbu)
        if not BACK_GAP_RANGE[0] <= gap <= BACK_GAP_RANGE[1]:
            fail("macros", f"backs of {below.getName()} and {above.getName()} are {gap:.1f} um apart")
    if spare.getOrient() not in PIN_EDGE_UP:
        fail("macros", f"the spare RAM is {spare.getOrient()} and its pins do not face the host logic")
    top = max(inst.getBBox().yMax() for inst in banks.values())
    left = min(inst.getBBox().xMin() for inst in banks.values())
    right = max(inst.getBBox().xMax() for inst in banks.values())
    box = spare.getBBox()
    beside = box.xMin() >= right or box.xMax() <= left
    near = min(abs(box.xMin() - right), abs(left - box.xMax())) <= SPARE_REACH * dbu
    if box.yMax() < top - dbu or not (beside and near or box.yMin() >= top):
        fail("macros", "the spare RAM is not at an upper corner of the bank column")
    print(f"macros: 10 banks in one column, spare {spare.getOrient()}")


# Each bank port register sits at an end of its pair's corridor: the
# high half and the address east of the column, the low half and the other
# controls west of it.
def check_port_registers(block):
    dbu = block.getDbUnitsPerMicron()
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == BANK_MASTER:
            match = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
            if match:
                banks[int(match.group(1))] = inst
    if not banks:
        return
    left = min(inst.getBBox().xMin() for inst in banks.values())
    right = max(inst.getBBox().xMax() for inst in banks.values())
    misplaced = []
    count = 0
    for inst in block.getInsts():
        if not inst.getMaster().isCore():
            continue
        match = re.match(r"u_core\.g_bank\\?\[(\d+)\\?\]\.u_port\.(.*)$", inst.getName())
        if not match:
            continue
        index = int(match.group(1))
        pair = [banks.get(2 * (index // 2)), banks.get(2 * (index // 2) + 1)]
        if None in pair:
            fail("ports", f"{inst.getName()} has no bank pair")
            continue
        lower, upper = sorted(pair, key=lambda bank: bank.getBBox().yMin())
        middle = (lower.getBBox().yMax() + upper.getBBox().yMin()) / 2
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        east = re.search(r"_high_q|_high\.|^addr_q", match.group(2)) is not None
        beside = x > right if east else x < left
        count += 1
        if not beside or abs(y - middle) > PORT_REACH * dbu:
            misplaced.append(inst.getName())
    if misplaced:
        fail("ports", f"{len(misplaced)} bank port cells are not at their corridor end, such as {misplaced[0]}")
    print(f"ports: {count} bank port cells at their corridor ends")


# ============================================================================
# Port register blocks
# ============================================================================

# The blocks are fixed only until placement releases them, so they are
# judged on the floorplan database beside the placed one.
def floorplan_block(args, block):
    if not args.design.endswith(".odb"):
        return block
    path = args.blocks or os.path.join(os.path.dirname(os.path.abspath(args.design)), "2_floorplan.odb")
    if os.path.abspath(path) == os.path.abspath(args.design):
        return block
    if not os.path.isfile(path):
        fail("blocks", f"no floorplan database {path}, so the port register blocks are unchecked")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        fail("blocks", f"no block in {path}")
        return None
    return db.getChip().getBlock()


def check_fixed_blocks(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    obstacles = []
    for inst in macros:
        box = inst.getBBox()
        obstacles.append((f"macro {inst.getName()}", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        box = blockage.getBBox()
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        inside = [inst.getName() for inst in macros if rect[0] <= inst.getBBox().xMin()
                  and rect[2] >= inst.getBBox().xMax() and rect[1] <= inst.getBBox().yMin()
                  and rect[3] >= inst.getBBox().yMax()]
        obstacles.append((f"the halo of {inside[0]}" if inside else "the keep-out or a hard blockage", rect))

    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))

    fixed = [inst for inst in block.getInsts() if inst.getMaster().isCore() and inst.isFixed()]
    if not fixed:
        fail("blocks", "no fixed port register cells in the floorplan")
        return
    hits = {}
    off_rows = []
    for inst in fixed:
        box = inst.getBBox()
        for name, rect in obstacles:
            if overlaps(box, rect):
                hits.setdefault(name, []).append(inst.getName())
        if not any(x0 <= box.xMin() and box.xMax() <= x1 for x0, x1 in rows.get(box.yMin(), [])):
            off_rows.append(inst.getName())
    for name, cells in hits.items():
        fail("blocks", f"{len(cells)} fixed cells overlap {name}, such as {cells[0]}")
    if off_rows:
        fail("blocks", f"{len(off_rows)} fixed cells lie on no row, such as {off_rows[0]}")
    if not hits and not off_rows:
        print(f"blocks: {len(fixed)} fixed cells on rows, clear of macros, halos and the keep-out")


# Metal5 outside the SRAMs is allowed only as a rail bridge: a strap no
# wider than BRIDGE_WIDTH along a follow-pin of its own net, centred on it,
# below the bank column.
def is_bridge(box, rails, column_bottom, dbu):
    if box.yMax() > column_bottom or box.yMax() - box.yMin() > round(BRIDGE_WIDTH * dbu):
        return False
    middle = (box.yMin() + box.yMax()) // 2
    return any(abs(middle - rail_middle) <= 1 and x0 <= box.xMin() and box.xMax() <= x1
               for rail_middle, x0, x1 in rails)


def check_layers(block):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    margin = round(SRAM_GRID_MARGIN * dbu)
    srams = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    column_bottom = min((sram.yMin() for sram in srams), default=core.yMin())
    routed = 0
    for net in block.getNets():
        rails = [((box.yMin() + box.yMax()) // 2, box.xMin(), box.xMax())
                 for wire in net.getSWires() for box in wire.getWires()
                 if not box.isVia() and box.getWireShapeType() == "FOLLOWPIN"]
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                kind = box.getWireShapeType()
                if kind == "RING" and layer != "TopMetal2":
                    fail("layers", f"{net.getName()} ring on {layer}")
                elif kind == "FOLLOWPIN" and layer != "Metal1":
                    fail("layers", f"{net.getName()} follow-pin on {layer}")
                elif kind not in ("RING", "FOLLOWPIN"):
                    inside = box.xMin() >= core.xMin() and box.xMax() <= core.xMax() \
                        and box.yMin() >= core.yMin() and box.yMax() <= core.yMax()
                    if layer == "Metal5" and not any(box.xMin() >= sram.xMin() - margin
                                                      and box.xMax() <= sram.xMax() + margin
                                                      and box.yMin() >= sram.yMin() - margin
                                                      and box.yMax() <= sram.yMax() + margin
                                                      for sram in srams) \
                            and not is_bridge(box, rails, column_bottom, dbu):
                        fail("layers", f"{net.getName()} Metal5 strap outside the SRAMs")
                    elif layer == "TopMetal2" and inside:
                        fail("layers", f"{net.getName()} TopMetal2 strap inside the core")
                    elif layer not in ("Metal5", "TopMetal1", "TopMetal2"):
                        fail("layers", f"{net.getName()} strap on {layer}")
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            routed += 1
            above = sorted(wire_layers(wire) - SIGNAL_LAYERS)
            if above:
                fail("layers", f"signal {net.getName()} on {', '.join(above)}")
    if routed:
        print(f"layers: {routed} routed signal and clock nets read")
    else:
        print("layers: no routed signal net, so only the grid is judged")


# ============================================================================
# Scan chains
# ============================================================================

def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


def is_buffer(inst):
    master = inst.getMaster().getName()
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


def buffered_nets(net):
    """Names of net and of every net that buffers drive from it."""
    names = set()
    nets = [net] if net is not None else []
    while nets:
        current = nets.pop()
        if current.getName() in names:
            continue
        names.add(current.getName())
        for iterm in current.getITerms():
            if iterm.isInputSignal() and is_buffer(iterm.getInst()):
                output = pin_net(iterm.getInst(), "X")
                if output is not None:
                    nets.append(output)
    return names


def loads(net, pins):
    """Input pins named in pins that net reaches, directly or through buffers."""
    found = []
    nets = [net]
    visited = set()
    while nets:
        current = nets.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() in pins:
                found.append(iterm)
            elif is_buffer(inst):
                output = pin_net(inst, "X")
                if output is not None:
                    nets.append(output)
    return found


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None]
    if not flops:
        fail("scan", "no scan flops")
        return
    scan_en = buffered_nets(pin_net(block.findInst("pad_scan_en"), "p2c"))
    seen = {}
    for chain in range(SCAN_CHAINS):
        net = pin_net(block.findInst(f"pad_cha_dq_{chain}"), "p2c")
        out_pad = block.findInst(f"pad_chb_dq_{chain}")
        if net is None or out_pad is None:
            fail("scan", f"chain {chain} has no scan-in or scan-out pad")
            continue
        length = 0
        last = None
        ended = False
        while net is not None:
            steps = loads(net, {"SCD"}) + [iterm for iterm in loads(net, {"D"})
                                           if iterm.getInst().getMaster().getName() == LOCKUP_MASTER]
            pad_net = pin_net(out_pad, "c2p")
            steps += [iterm for iterm in loads(net, {"A1"})
                      if pad_net is not None and pin_net(iterm.getInst(), "X") is not None
                      and pin_net(iterm.getInst(), "X").getName() == pad_net.getName()]
            if len(steps) != 1:
                fail("scan", f"chain {chain} forks or breaks after {length} flops on {net.getName()}")
                break
            inst = steps[0].getInst()
            if steps[0].getMTerm().getName() == "A1":
                ended = True
                break
            if inst.getMaster().getName() == LOCKUP_MASTER:
                gate = clock_source(pin_net(inst, "GATE_N"))
                clock = clock_source(pin_net(last, "CLK")) if last is not None else None
                if gate is None or clock is None or gate != clock:
                    fail("scan", f"lockup {inst.getName()} in chain {chain} is not opened by the clock pin "
                                 f"of the flop before it")
            else:
                if inst.getName() in seen:
                    fail("scan", f"{inst.getName()} is on chains {seen[inst.getName()]} and {chain}")
                    break
                seen[inst.getName()] = chain
                enable = pin_net(inst, "SCE")
                if enable is None or enable.getName() not in scan_en:
                    fail("scan", f"{inst.getName()} does not take scan_en")
                length += 1
                last = inst
            net = pin_net(inst, "Q")
        if ended:
            print(f"scan: chain {chain} from cha_dq[{chain}] to chb_dq[{chain}], {length} flops")
            if last is not None and synchronizer_first_stage(last):
                fail("scan", f"chain {chain} ends on a synchronizer's first stage, {last.getName()}")
        elif net is None:
            fail("scan", f"chain {chain} stops after {length} flops")
    missing = [inst.getName() for inst in flops if inst.getName() not in seen]
    if missing:
        fail("scan", f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    lengths = {}
    for chain in seen.values():
        lengths[chain] = lengths.get(chain, 0) + 1
    if lengths and max(lengths.values()) - min(lengths.values()) > 1 + max(lengths.values()) // 100:
        fail("scan", f"chain lengths are unbalanced: {sorted(lengths.values())}")


# The net above a clock pin's tree buffers, and the parity of the
# inverters on the way. After the clock trees a lockup and the flop before
# it sit on different leaves of one tree.
def clock_source(net):
    inverted = False
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if not is_buffer(inst) and not name.startswith("sg13g2_inv_"):
            break
        if name.startswith("sg13g2_inv_"):
            inverted = not inverted
        net = pin_net(inst, "A")
    if net is None:
        return None
    return (net.getName(), inverted)


def synchronizer_first_stage(inst):
    q = pin_net(inst, "Q")
    d = pin_net(inst, "D")
    if q is None:
        return False
    readers = [iterm for iterm in q.getITerms() if iterm.isInputSignal()]
    if len(readers) != 1 or readers[0].getMTerm().getName() != "D":
        return False
    if d is None or d.getBTerms():
        return True
    drivers = [iterm for iterm in d.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        return True
    source = drivers[0].getInst().getMaster()
    return source.getName().startswith("sg13g2_tie") or source.isPad()


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed design against the floorplan and scan targets.")
    parser.add_argument("design", help="placed database (.odb) or DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first (DEF only)")
    parser.add_argument("--floorplan", default=os.path.join(REPO, "flow", "floorplan.tcl"))
    parser.add_argument("--blocks", help="floorplan database for the port register blocks, "
                        "default 2_floorplan.odb beside an .odb design")
    args = parser.parse_args()

    settings = tcl_settings(args.floorplan)
    needed = ["keepout_side", "corridor", "north_pads", "west_pads", "east_pads", "south_analog_pads", "south_pads"]
    absent = [name for name in needed if name not in settings]
    if absent:
        fail("settings", f"not found in {args.floorplan}: {', '.join(absent)}")
        return 1

    db = load(args)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail("design", f"no block in {args.design}")
        return 1

    check_outline(block)
    rects, keepout_area = keepout_rects(block, settings)
    check_utilization(block, settings, keepout_area)
    check_keepout(block, rects)
    check_pads(block, settings)
    check_macros(block, settings)
    check_port_registers(block)
    blocks = floorplan_block(args, block)
    if blocks is not None:
        check_fixed_blocks(blocks)
    check_layers(block)
    check_scan(block)

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} problem(s)")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# current_density.py : supply current density against the LEF limits
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import os
import sys
from collections import namedtuple

NETS = ("VDD", "VSS")
POWER_SCALE = 1.25
DENSITY_BAR = 0.70
TOLERANCE = 0.0015
BUCKET = 10.0
NEAREST_REACH = 640.0
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TECH_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                        "sg13g2_stdcell", "lef", "sg13g2_tech.lef")

# Classes in report order, judged ones first
CLASSES = [
    ("pad connections", True),
    ("ring",            True),
    ("straps",          True),
    ("vias",            True),
    ("pad landings",    True),
    ("pad cells",       True),
    ("rails",           True),
    ("SRAM pins",       False),
    ("cell pins",       False),
]

# Rank of a shape when several hold one segment
WIRE_RANK = 0
VIA_RANK = 1
PIN_RANK = 2

Wire = namedtuple("Wire", "net layer rect shape")
Pin = namedtuple("Pin", "net layer rect inst kind")
Via = namedtuple("Via", "net name lower upper lower_rect upper_rect rect cuts")
Row = namedtuple("Row", "net line layer0 point0 layer1 point1 current")
Shape = namedtuple("Shape", "net layer rect group place rank")
Load = namedtuple("Load", "group net layer current size unit percent place")


class BadInput(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_limits(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path}: no technology LEF")
    order = []
    limits = {}
    layer = None
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and layer is None and len(words) == 2:
                layer = words[1]
                kind = None
            elif words[0] == "END" and layer is not None and words[1:2] == [layer]:
                if kind in ("ROUTING", "CUT"):
                    order.append((layer, kind))
                layer = None
            elif layer is not None and words[0] == "TYPE":
                kind = words[1]
            elif layer is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise BadInput(f"{path}:{number}: DCCURRENTDENSITY of {layer} is not a single average")
                limits[layer] = to_number(words[2], f"{path}:{number}")
    if not order:
        raise BadInput(f"{path}: no routing or cut layers")
    return order, limits


def to_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BadInput(f"{where}: not a number: {text!r}") from None
    if not math.isfinite(value):
        raise BadInput(f"{where}: not a finite number: {text!r}")
    return value


def read_rows(path, net):
    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BadInput(f"{path}: no column {', '.join(repr(column) for column in missing)}")
        index = [header.index(column) for column in COLUMNS]
        for fields in reader:
            where = f"{path}:{reader.line_num}"
            if len(fields) != len(header):
                raise BadInput(f"{where}: {len(fields)} fields, {len(header)} expected")
            layer0, x0, y0, layer1, x1, y1, current = (fields[position].strip() for position in index)
            if not layer0 or not layer1:
                raise BadInput(f"{where}: no layer")
            rows.append(Row(net, reader.line_num,
                            layer0, (to_number(x0, where), to_number(y0, where)),
                            layer1, (to_number(x1, where), to_number(y1, where)),
                            to_number(current, where)))
    if not rows:
        raise BadInput(f"{path}: no rows for {net}")
    return rows


# Shapes as text, one per line, for runs without a database:
#   wire NET LAYER x0 y0 x1 y1 RING|STRIPE|FOLLOWPIN
#   pin  NET INSTANCE MASTER_TYPE LAYER x0 y0 x1 y1
#   via  NET NAME LOWER x0 y0 x1 y1 UPPER x0 y0 x1 y1 CUTS
def read_shapes(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    wires, pins, vias = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "wire" and len(words) == 8:
                wires.append(Wire(words[1], words[2], rect_of(words[3:7], where), words[7]))
            elif words[0] == "pin" and len(words) == 9:
                pins.append(Pin(words[1], words[4], rect_of(words[5:9], where), words[2], words[3]))
            elif words[0] == "via" and len(words) == 14:
                cuts = to_number(words[13], where)
                if cuts != int(cuts) or cuts < 1:
                    raise BadInput(f"{where}: cut count {words[13]}")
                vias.append(make_via(words[1], words[2], words[3], rect_of(words[4:8], where),
                                     words[8], rect_of(words[9:13], where), int(cuts)))
            else:
                raise BadInput(f"{where}: not a wire, pin or via: {line.strip()}")
    return wires, pins, vias


def rect_of(words, where):
    x0, y0, x1, y1 = (to_number(word, where) for word in words)
    if x1 < x0 or y1 < y0:
        raise BadInput(f"{where}: inverted rectangle")
    return (x0, y0, x1, y1)


def make_via(net, name, lower, lower_rect, upper, upper_rect, cuts):
    union = (min(lower_rect[0], upper_rect[0]), min(lower_rect[1], upper_rect[1]),
             max(lower_rect[2], upper_rect[2]), max(lower_rect[3], upper_rect[3]))
    return Via(net, name, lower, upper, lower_rect, upper_rect, union, cuts)


# ============================================================================
# Geometry
# ============================================================================

def inside(rect, outer):
    return (rect[0] >= outer[0] - TOLERANCE and rect[1] >= outer[1] - TOLERANCE
            and rect[2] <= outer[2] + TOLERANCE and rect[3] <= outer[3] + TOLERANCE)


def contains(rect, point):
    return (rect[0] - TOLERANCE <= point[0] <= rect[2] + TOLERANCE
            and rect[1] - TOLERANCE <= point[1] <= rect[3] + TOLERANCE)


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def point_text(point):
    return f"({point[0]:.2f}, {point[1]:.2f})"


class Index:
    def __init__(self, items, rect_of_item):
        self.cells = {}
        for item in items:
            for key in self.keys(rect_of_item(item)):
                self.cells.setdefault(key, []).append(item)

    @staticmethod
    def keys(rect):
        for i in range(math.floor(rect[0] / BUCKET), math.floor(rect[2] / BUCKET) + 1):
            for j in range(math.floor(rect[1] / BUCKET), math.floor(rect[3] / BUCKET) + 1):
                yield (i, j)

    def near(self, rect):
        found = {}
        for key in self.keys(rect):
            for item in self.cells.get(key, ()):
                found[id(item)] = item
        return list(found.values())


def point_box(point, reach=0.0):
    return (point[0] - reach, point[1] - reach, point[0] + reach, point[1] + reach)


# ============================================================================
# Classes
# ============================================================================

# Stripes that leave the outline of the rings are the pad feeds.
def classify(wires, pins, vias):
    rings = [wire.rect for wire in wires if wire.shape == "RING"]
    if not rings:
        raise BadInput("no RING wires on the supply nets")
    outline = (min(rect[0] for rect in rings), min(rect[1] for rect in rings),
               max(rect[2] for rect in rings), max(rect[3] for rect in rings))
    shapes = []
    for wire in wires:
        if wire.shape == "RING":
            group = "ring"
        elif wire.shape == "FOLLOWPIN":
            group = "rails"
        elif wire.shape == "STRIPE":
            group = "straps" if inside(wire.rect, outline) else "pad connections"
        else:
            raise BadInput(f"{wire.net} {wire.layer} wire at {point_text(centre(wire.rect))} "
                           f"has shape type {wire.shape}")
        shapes.append(Shape(wire.net, wire.layer, wire.rect, group,
                            f"{group} {wire.layer} {point_text(centre(wire.rect))}", WIRE_RANK))
    for via in vias:
        for layer, rect in ((via.lower, via.lower_rect), (via.upper, via.upper_rect)):
            shapes.append(Shape(via.net, layer, rect, "vias",
                                f"{layer} of {via.name} {point_text(centre(via.rect))}", VIA_RANK))
    for pin in pins:
        if pin.kind == "BLOCK":
            group = "SRAM pins"
        elif pin.kind.startswith("PAD") or pin.kind.startswith("COVER"):
            group = "pad cells"
        else:
            group = "cell pins"
        shapes.append(Shape(pin.net, pin.layer, pin.rect, group, f"{pin.layer} pin of {pin.inst}", PIN_RANK))
    return shapes


# ============================================================================
# Segments
# ============================================================================

# Rows that are not axis-parallel are taken along their longer side.
def width_across(rect, start, end):
    dx = abs(end[0] - start[0])
    dy = abs(end[1] - start[1])
    if dx > dy + TOLERANCE:
        return rect[3] - rect[1]
    if dy > dx + TOLERANCE:
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


# Part of a segment inside a rectangle, as a span from 0 to 1 along it
def clip(rect, start, end):
    low, high = 0.0, 1.0
    for axis in (0, 1):
        delta = end[axis] - start[axis]
        lower = rect[axis] - TOLERANCE
        upper = rect[axis + 2] + TOLERANCE
        if abs(delta) < 1e-12:
            if not lower <= start[axis] <= upper:
                return None
            continue
        first = (lower - start[axis]) / delta
        second = (upper - start[axis]) / delta
        low = max(low, min(first, second))
        high = min(high, max(first, second))
    return (low, high) if low <= high else None


def covered(spans):
    reach = 0.0
    for (low, high), _ in sorted(spans, key=lambda item: item[0]):
        if low > reach + 1e-9:
            break
        reach = max(reach, high)
    return bool(spans) and reach >= 1.0 - 1e-9


# A segment lies on the narrowest shape that holds both of its ends, grid
# wires before via metal and via metal before pins. A segment over a row
# of abutting shapes (the pad ring's own buses) must be covered by them end
# to end, by shapes of one rank where they suffice, and takes the
# narrowest of them.
def place_segment(row, index):
    start, end = row.point0, row.point1
    box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    candidates = index.near(box)

    def preference(shape):
        return (shape.rank, width_across(shape.rect, start, end))

    whole = [shape for shape in candidates if contains(shape.rect, start) and contains(shape.rect, end)]
    if whole:
        return min(whole, key=preference)

    spans = []
    for shape in candidates:
        span = clip(shape.rect, start, end)
        if span is not None:
            spans.append((span, shape))
    for rank in (WIRE_RANK, VIA_RANK, PIN_RANK, None):
        chosen = [item for item in spans if rank is None or item[1].rank == rank]
        if covered(chosen):
            return min((shape for _, shape in chosen), key=preference)
    return None


def judge_segments(rows, shapes, limits):
    loads, unplaced = [], []
    by_layer = {}
    for shape in shapes:
        by_layer.setdefault((shape.net, shape.layer), []).append(shape)
    indexes = {key: Index(items, lambda shape: shape.rect) for key, items in by_layer.items()}

    for row in rows:
        index = indexes.get((row.net, row.layer0))
        shape = place_segment(row, index) if index else None
        if shape is None:
            unplaced.append(f"{row.net} line {row.line}: {row.layer0} segment {point_text(row.point0)} "
                            f"to {point_text(row.point1)} lies on no supply shape")
            continue
        if row.layer0 not in limits:
            raise BadInput(f"no DCCURRENTDENSITY for {row.layer0}")
        width = width_across(shape.rect, row.point0, row.point1)
        if width <= 0:
            raise BadInput(f"{row.net} line {row.line}: {shape.place} has no width")
        current = POWER_SCALE * abs(row.current)
        percent = 100.0 * current * 1000.0 / (limits[row.layer0] * width)
        loads.append(Load(shape.group, row.net, row.layer0, current, width, "um", percent,
                          f"{point_text(row.point0)} on {shape.place}"))
    return loads, unplaced


# ============================================================================
# Vias
# ============================================================================

def cut_layers(order):
    cuts = {}
    for position in range(1, len(order) - 1):
        below, middle, above = order[position - 1], order[position], order[position + 1]
        if middle[1] == "CUT" and below[1] == "ROUTING" and above[1] == "ROUTING":
            cuts[(below[0], above[0])] = middle[0]
    return cuts


# A row joins every via of its net and layer pair that holds one of its
# nodes. The solver lumps neighbouring cuts onto shared nodes, so a via
# that holds no node joins the row with the nearest node. Each row's
# current is shared over the cuts of its vias, and a via's load is the sum
# of its shares.
def judge_vias(rows, vias, shapes, order, limits):
    cut_of = cut_layers(order)
    height = {name: position for position, (name, _) in enumerate(order)}
    loads, unplaced = [], []
    counts = {"nearest": 0, "idle": 0}

    pad_index = Index([shape for shape in shapes if shape.group == "pad cells"], lambda shape: shape.rect)

    def is_landing(via):
        return any(shape.layer == via.lower and inside(via.lower_rect, shape.rect)
                   for shape in pad_index.near(via.lower_rect))

    by_pair = {}
    for via in vias:
        by_pair.setdefault((via.net, via.lower, via.upper), ([], []))[0].append(via)
    for row in rows:
        if height.get(row.layer0, -1) > height.get(row.layer1, -1):
            row = row._replace(layer0=row.layer1, point0=row.point1, layer1=row.layer0, point1=row.point0)
        by_pair.setdefault((row.net, row.layer0, row.layer1), ([], []))[1].append(row)

    for (net, lower, upper), (pair_vias, pair_rows) in sorted(by_pair.items()):
        if not pair_rows:
            counts["idle"] += len(pair_vias)
            continue
        if (lower, upper) not in cut_of:
            for row in pair_rows:
                unplaced.append(f"{net} line {row.line}: {lower} and {upper} are not adjacent routing layers")
            continue
        cut = cut_of[(lower, upper)]
        if cut not in limits:
            raise BadInput(f"no DCCURRENTDENSITY for {cut}")

        # Vias that hold a node
        via_index = Index(pair_vias, lambda via: via.rect)
        members = {id(row): {} for row in pair_rows}
        held = set()
        for row in pair_rows:
            for point in (row.point0, row.point1):
                for via in via_index.near(point_box(point)):
                    if contains(via.rect, point):
                        members[id(row)][id(via)] = via
                        held.add(id(via))

        # Vias by the nearest node
        nodes = Index([(row, point) for row in pair_rows for point in (row.point0, row.point1)],
                      lambda item: point_box(item[1]))
        for via in pair_vias:
            if id(via) in held:
                continue
            middle = centre(via.rect)
            reach = BUCKET
            near = []
            while not near and reach <= NEAREST_REACH:
                near = nodes.near(point_box(middle, reach))
                reach *= 2
            if not near:
                counts["idle"] += 1
                continue
            row, _ = min(near, key=lambda item: math.dist(item[1], middle))
            members[id(row)][id(via)] = via
            counts["nearest"] += 1

        # Shares of each row
        share = {}
        for row in pair_rows:
            cuts = sum(via.cuts for via in members[id(row)].values())
            if cuts == 0:
                unplaced.append(f"{net} line {row.line}: {lower} to {upper} at {point_text(row.point0)} "
                                "lies on no via of the net")
                continue
            for key, via in members[id(row)].items():
                share[key] = share.get(key, 0.0) + abs(row.current) * via.cuts / cuts

        for via in pair_vias:
            if id(via) not in share:
                continue
            current = POWER_SCALE * share[id(via)]
            percent = 100.0 * current * 1000.0 / (limits[cut] * via.cuts)
            group = "pad landings" if is_landing(via) else "vias"
            loads.append(Load(group, net, cut, current, via.cuts, "cuts", percent,
                              f"{via.name} {point_text(centre(via.rect))}"))
    return loads, unplaced, counts


# ============================================================================
# Judgement
# ============================================================================

def judge(rows, wires, pins, vias, order, limits):
    for net in NETS:
        if not any(row.net == net for row in rows):
            raise BadInput(f"no rows for {net}")
    shapes = classify(wires, pins, vias)
    segments = [row for row in rows if row.layer0 == row.layer1]
    crossings = [row for row in rows if row.layer0 != row.layer1]
    segment_loads, unplaced = judge_segments(segments, shapes, limits)
    via_loads, via_unplaced, counts = judge_vias(crossings, vias, shapes, order, limits)
    return segment_loads + via_loads, unplaced + via_unplaced, counts


def report(loads, unplaced, counts, row_count):
    lines = [
        f"Rows read: {row_count}, currents scaled by {POWER_SCALE}, bar {DENSITY_BAR * 100:.0f}% of the LEF limit",
        f"Vias joined to the row with the nearest node: {counts['nearest']}, vias with no row: {counts['idle']}",
        "",
        f"{'class':16} {'items':>7} {'net':4} {'layer':10} {'mA':>8} {'width/cuts':>11} {'% limit':>8}  place",
    ]
    failures = []
    for group, judged in CLASSES:
        members = [load for load in loads if load.group == group]
        if not members:
            lines.append(f"{group:16} {0:7d}")
            continue
        worst = max(members, key=lambda load: load.percent)
        size = f"{worst.size:.2f} um" if worst.unit == "um" else f"{worst.size} cuts"
        note = "" if judged else "  (information)"
        lines.append(f"{group:16} {len(members):7d} {worst.net:4} {worst.layer:10} {worst.current * 1000:8.3f} "
                     f"{size:>11} {worst.percent:8.1f}  {worst.place}{note}")
        if judged and worst.percent > DENSITY_BAR * 100:
            failures.append(f"FAIL {group}: {worst.percent:.1f}% of the LEF limit, {worst.net} "
                            f"{worst.current * 1000:.3f} mA at {worst.place}")
    for problem in unplaced[:20]:
        failures.append(f"FAIL unplaced: {problem}")
    if len(unplaced) > 20:
        failures.append(f"FAIL unplaced: {len(unplaced) - 20} more rows on no shape or via")
    return lines, failures


# ============================================================================
# Database
# ============================================================================

def read_database(path):
    import odb

    if not os.path.isfile(path):
        raise BadInput(f"{path}: missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())

    def microns(x0, y0, x1, y1):
        return (min(x0, x1) / scale, min(y0, y1) / scale, max(x0, x1) / scale, max(y0, y1) / scale)

    wires, pins, vias = [], [], []
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            raise BadInput(f"{path}: no net {name}")

        # Special wires and their vias
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = microns(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if not box.isVia():
                    wires.append(Wire(name, box.getTechLayer().getName(), rect, box.getWireShapeType()))
                    continue
                via = box.getTechVia() or box.getBlockVia()
                origin_x, origin_y = box.getViaXY()
                metal = {}
                cuts = 0
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer.getType() == "CUT":
                        cuts += 1
                    elif layer.getType() == "ROUTING":
                        metal[layer.getName()] = microns(origin_x + shape.xMin(), origin_y + shape.yMin(),
                                                         origin_x + shape.xMax(), origin_y + shape.yMax())
                if cuts == 0 and box.getBlockVia() is not None and via.hasParams():
                    params = via.getViaParams()
                    cuts = params.getNumCutRows() * params.getNumCutCols()
                if cuts == 0:
                    raise BadInput(f"{path}: via {via.getName()} of {name} at "
                                   f"{point_text(centre(rect))} has no cuts")
                lower = via.getBottomLayer().getName()
                upper = via.getTopLayer().getName()
                vias.append(make_via(name, via.getName(), lower, metal.get(lower, rect),
                                     upper, metal.get(upper, rect), cuts))

        # Cell, pad and macro pins, which the solver meshes as well
        geometry_of = {}
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            mterm = iterm.getMTerm()
            key = (master.getName(), mterm.getName())
            if key not in geometry_of:
                geometry_of[key] = [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                     shape.xMax(), shape.yMax())
                                    for mpin in mterm.getMPins() for shape in mpin.getGeometry()
                                    if shape.getTechLayer() is not None
                                    and shape.getTechLayer().getType() == "ROUTING"]
            transform = inst.getTransform()
            for layer, x0, y0, x1, y1 in geometry_of[key]:
                low = odb.Point(x0, y0)
                high = odb.Point(x1, y1)
                transform.apply(low)
                transform.apply(high)
                pins.append(Pin(name, layer, microns(low.x(), low.y(), high.x(), high.y()),
                                inst.getName().replace("\\", ""), master.getType()))
    return wires, pins, vias


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="supply current density against the LEF limits")
    parser.add_argument("--ir", default="build/signoff/sittellon_nb/ir", help="signoff's ir directory")
    parser.add_argument("--odb", default="build/sittellon_nb/final.odb", help="routed database that signoff read")
    parser.add_argument("--shapes", help="supply shapes as text, in place of the database")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF")
    arguments = parser.parse_args()

    try:
        order, limits = read_limits(arguments.lef)
        rows = []
        for net in NETS:
            rows += read_rows(os.path.join(arguments.ir, f"{net}.current.csv"), net)
        if arguments.shapes:
            wires, pins, vias = read_shapes(arguments.shapes)
        else:
            wires, pins, vias = read_database(arguments.odb)
        loads, unplaced, counts = judge(rows, wires, pins, vias, order, limits)
        lines, failures = report(loads, unplaced, counts, len(rows))
    except BadInput as problem:
        print(f"FAIL input: {problem}")
        print("CURRENT DENSITY FAIL")
        return 1

    print("\n".join(lines))
    for failure in failures:
        print(failure)
    print("CURRENT DENSITY " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

# ----------------------------------------------------------------------------
# gds.py : stream-out, seal ring and fill blockages in KLayout
# ----------------------------------------------------------------------------
#
# klayout -n sg13g2 -zz -r flow/gds.py -rd step=stream   -rd def_file=F -rd output=F
# klayout -n sg13g2 -zz -r flow/gds.py -rd step=keepout  -rd input=F -rd def_file=F -rd output=F
# klayout -n sg13g2 -zz -r flow/gds.py -rd step=blockage -rd input=F -rd output=F
# klayout -n sg13g2 -zz -r flow/gds.py -rd step=metal_fill -rd input=F -rd output=F
# klayout -n sg13g2 -zz -r flow/gds.py -rd step=merge    -rd input=F -rd fill=F -rd output=F
#
# The kit's filler.py runs between these steps: the metal fill on the
# whole chip, and the Activ and GatPoly fill on a blockage layout only,
# because on the whole chip it needs most of an hour and 14 GB.

import os
import re
import sys

import pya

DESIGN = "sittellon_nb"
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

LEFS = [os.path.join(PLATFORM, "lef", name)
        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
LEFS += [os.path.join(KIT, "libs.ref", "sg13g2_sram", "lef", f"{name}.lef") for name in SRAMS]
GDS = [os.path.join(PLATFORM, "gds", name) for name in ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
GDS += [os.path.join(KIT, "libs.ref", "sg13g2_sram", "gds", f"{name}.gds") for name in SRAMS]

# The macros' bit-cell kit holds cells without layout of their own.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

SEAL_LAYER = (39, 0)
ACTIV_NOFILL = (1, 23)
GATPOLY_NOFILL = (5, 23)
METAL_NOFILL = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23), (134, 23)]
FRONT_FILL = [(1, 22), (5, 22)]

# Cell outlines grown by this margin keep the front-end fill clear of
# every Activ, GatPoly, Cont and NWell shape inside them (AFil.c, AFil.d,
# GFil.d and GFil.e need at most 1.1 um).
OUTLINE_MARGIN = 1.5
# Activ, GatPoly, Cont, nSD, pSD, SalBlock, NWell and nBuLay
SEAL_FRONT_LAYERS = {1, 5, 6, 7, 14, 28, 31, 32}


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


def argument(name):
    value = globals().get(name)
    if value is None or callable(value):
        fail(f"missing -rd {name}=...")
    return value


def save(layout, path):
    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(path, options)
    print(f"[INFO] wrote {path}")


# ============================================================================
# Stream-out
# ============================================================================

def stream():
    technology = pya.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = LEFS
    options.lefdef_config.map_file = os.path.join(KIT, "libs.tech", "klayout", "tech", "sg13g2.map")

    layout = pya.Layout()
    layout.read(argument("def_file"), options)
    top = layout.cell(DESIGN)
    if top is None:
        fail(f"no cell {DESIGN} in the DEF")

    # Cells from the LEF views are emptied and read again from their GDS.
    # The router's vias stay, since they exist only here.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in GDS:
        layout.read(path)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(DESIGN).copy_tree(layout.cell(DESIGN))
    top = result.cell(DESIGN)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"[ERROR] cell {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f"[ERROR] orphan cell {cell.name}")
            errors += 1
    if errors:
        fail(f"{errors} cells without layout or parent")

    # Seal ring
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        fail("the kit's SG13_dev library is not loaded (klayout -n sg13g2, KLAYOUT_PATH)")
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
    die = top.bbox().to_dtype(result.dbu)
    width = die.width() - 2 * edge
    height = die.height() - 2 * edge
    seal = result.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
    top.insert(pya.DCellInstArray(seal, pya.DTrans(die.left, die.bottom)))
    print(f"[INFO] seal ring {width:.2f} x {height:.2f} um inside a die of {die.width():.2f} x {die.height():.2f} um")

    save(result, argument("output"))


# ============================================================================
# Analog keep-out
# ============================================================================

# The keep-out is read from the DEF, where every routing layer has an
# obstruction over it. It gets no-fill markers on every fill layer, so
# that no fill of ours lands in the analog group's corner.
def keepout():
    layout = pya.Layout()
    layout.read(argument("input"))
    top = layout.cell(DESIGN)
    units = None
    boxes = []
    pattern = re.compile(r"-\s+LAYER\s+TopMetal2\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(argument("def_file")) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.search(line)
            if match:
                boxes.append([int(value) for value in match.groups()])
    if units is None or not boxes:
        fail("no units or no keep-out obstruction in the DEF")
    scale = 1.0 / units
    for layer in [ACTIV_NOFILL, GATPOLY_NOFILL] + METAL_NOFILL:
        index = layout.layer(*layer)
        for x0, y0, x1, y1 in boxes:
            top.shapes(index).insert(pya.DBox(x0 * scale, y0 * scale, x1 * scale, y1 * scale))
    print(f"[INFO] keep-out: {len(boxes)} boxes")
    save(layout, argument("output"))


# ============================================================================
# Front-end fill blockage
# ============================================================================

# A light layout for the kit's Activ and GatPoly fill: the seal ring, the
# keep-out markers and the outline of every placed cell.
def blockage():
    layout = pya.Layout()
    layout.read(argument("input"))
    top = layout.cell(DESIGN)

    result = pya.Layout()
    result.dbu = layout.dbu
    target = result.create_cell(DESIGN)

    seal = pya.Region(top.begin_shapes_rec(layout.layer(*SEAL_LAYER)))
    target.shapes(result.layer(*SEAL_LAYER)).insert(seal)
    if seal.is_empty():
        fail("no seal ring in the input")

    outlines = pya.Region()
    count = 0
    margin = int(round(OUTLINE_MARGIN / layout.dbu))
    seal_front = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        if "sealring" in name.lower():
            # The seal ring's own Activ, GatPoly, Cont, implants and wells
            # keep the fill away too (AFil.c1 and GFil.d along its edges).
            for info in layout.layer_infos():
                if info.layer in SEAL_FRONT_LAYERS and info.datatype == 0:
                    iterator = pya.RecursiveShapeIterator(layout, instance.cell, layout.layer(info))
                    shapes = pya.Region(iterator).transformed(instance.cplx_trans)
                    seal_front += shapes.count()
                    outlines += shapes.sized(margin)
            continue
        outlines.insert(instance.bbox().enlarged(margin, margin))
        count += 1
    if seal_front == 0:
        fail("no front-end shapes in the seal ring")
    print(f"[INFO] blockage from {seal_front} seal ring shapes")
    for layer in (ACTIV_NOFILL, GATPOLY_NOFILL):
        target.shapes(result.layer(*layer)).insert(outlines)
        target.shapes(result.layer(*layer)).insert(pya.Region(top.begin_shapes_rec(layout.layer(*layer))))
    print(f"[INFO] blockage from {count} cell outlines")
    save(result, argument("output"))


# ============================================================================
# Metal fill
# ============================================================================

# The kit's metal fill keeps 1.5 to 2 um between its squares, which left
# Metal2 to Metal5 under the 25% coverage of MFil.h in 800 um windows
# over the core. Its Metal2 to Metal5 squares are replaced here by a
# denser fill: 3 um squares where room allows, then 2 um and 1 um squares, each
# 0.6 um from the next fill (MFil.b), 0.42 um from drawn metal (MFil.c)
# and 1 um from TRANS, inside the seal ring and off the no-fill and slit
# markers. Metal1 and the top metals keep the kit's fill.
FILL_METALS = [10, 30, 50, 67]
FILL_SPACE = 0.6
FILL_TO_METAL = 0.42
FILL_TO_TRANS = 1.0
FILL_SQUARES = [3.0, 2.0, 1.0]
FILL_TILE = 100.0
TRANS_LAYER = (26, 0)
NO_METAL_FILL = (160, 0)
KIT_FILL_CELL = re.compile(r"Met(\d)_[SM]_FILL_CELL")


# The square sizes are placed on the chip's raster first, and then again
# on rasters shifted by half a pitch, which fill the strips that the first
# rasters leave between drawn metal. On run R35, with 2 um and 1 um squares
# on the chip's raster alone, Metal2 came to 24.64% in the 800 um window
# at (400, 400) um (MFil.h asks 25%). Shifted rasters placed ahead of the
# 1 um squares took room that those squares fill more densely and left
# Metal3 at 24.58% there. With 3 um squares first and the shifted rasters
# last, Metal2 and Metal3 come to 25.19% and 25.16% in that window, the
# lowest of the 200 um steps over the core, and no layer above 51%.
def raster_origins(footprint, shifted):
    if not shifted:
        return [pya.Point(0, 0)]
    half_x = footprint.width() // 2
    half_y = footprint.height() // 2
    return [pya.Point(half_x, 0), pya.Point(0, half_y), pya.Point(half_x, half_y)]


def metal_fill():
    layout = pya.Layout()
    layout.read(argument("input"))
    top = layout.cell(DESIGN)
    dbu = layout.dbu

    def shapes(layer, box=None):
        index = layout.layer(*layer)
        if box is None:
            return pya.Region(top.begin_shapes_rec(index))
        return pya.Region(top.begin_shapes_rec_overlapping(index, box))

    seal = shapes(SEAL_LAYER)
    if seal.is_empty():
        fail("no seal ring in the input")
    inside = seal.holes()

    # The kit's squares on Metal2 to Metal5 go.
    removed = 0
    for instance in list(top.each_inst()):
        match = KIT_FILL_CELL.match(instance.cell.name)
        if match and int(match.group(1)) in (2, 3, 4, 5):
            instance.delete()
            removed += 1
    print(f"[INFO] removed {removed} kit fill instances on Metal2 to Metal5")

    # Their cells would stay behind as extra top cells (eight on run R20).
    for cell in list(layout.top_cells()):
        match = KIT_FILL_CELL.fullmatch(cell.name)
        if match and int(match.group(1)) in (2, 3, 4, 5):
            cell.prune_cell()

    # Each fill cell's footprint carries half the fill spacing all round,
    # so the keep-outs shrink by that half. The raster starts at the
    # chip's origin, so that every square lies on the 5 nm grid: rasters
    # from each tile's own corner left 8,588 squares off it on run R17. The chip is filled in tiles,
    # each reading the shapes around it, since one region for the whole
    # chip took a quarter of an hour a layer.
    halo = int(round(FILL_SPACE / 2 / dbu))
    keep = int(round(FILL_TO_METAL / dbu)) - halo
    keep_trans = int(round(FILL_TO_TRANS / dbu)) - halo
    reach = int(round(2.0 / dbu))
    tile = int(round(FILL_TILE / dbu))
    area = inside.bbox()

    # The fill is built in a layout of its own and joined at the end: a
    # chip cell changed between tiles sorts its instances again for each
    # tile's query.
    fill = pya.Layout()
    fill.dbu = dbu
    fill_top = fill.create_cell("METAL_FILL")
    for number in FILL_METALS:
        index = fill.layer(number, 22)
        cells = []
        for size in FILL_SQUARES:
            side = int(round(size / dbu))
            cell = fill.create_cell(f"M{number}_FILL_{size:.0f}UM")
            cell.shapes(index).insert(pya.Box(0, 0, side, side))
            cells.append((cell, pya.Box(-halo, -halo, side + halo, side + halo)))
        for x in range(area.left, area.right, tile):
            for y in range(area.bottom, area.top, tile):
                box = pya.Box(x, y, min(x + tile, area.right), min(y + tile, area.top))
                near = box.enlarged(reach, reach)
                drawn = shapes((number, 0), near) + shapes((number, 2), near)
                region = ((inside & pya.Region(box)) - drawn.sized(keep)
                          - shapes(TRANS_LAYER, near).sized(keep_trans) - shapes(NO_METAL_FILL, near)
                          - shapes((number, 23), near) - shapes((number, 24), near))
                for shifted in (False, True):
                    for cell, footprint in cells:
                        for origin in raster_origins(footprint, shifted):
                            if region.is_empty():
                                break
                            remaining = pya.Region()
                            fill_top.fill_region(region, cell.cell_index(), footprint, origin, remaining,
                                                 pya.Vector(), None, pya.Box())
                            region = remaining
    counts = {}
    for instance in fill_top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
    for number in FILL_METALS:
        placed = 0
        for size in FILL_SQUARES:
            name = f"M{number}_FILL_{size:.0f}UM"
            placed += counts.get(name, 0)
            print(f"[INFO] layer {number}/22: {counts.get(name, 0)} squares of {size} um")
        if placed == 0:
            fail(f"no fill placed on layer {number}")

    target = layout.create_cell("METAL_FILL")
    target.copy_tree(fill_top)
    top.insert(pya.CellInstArray(target.cell_index(), pya.Trans()))
    save(layout, argument("output"))


# ============================================================================
# Merge
# ============================================================================

def merge():
    layout = pya.Layout()
    layout.read(argument("input"))
    top = layout.cell(DESIGN)
    fill = pya.Layout()
    fill.read(argument("fill"))
    fill_top = fill.cell(DESIGN)
    for layer in FRONT_FILL:
        region = pya.Region(fill_top.begin_shapes_rec(fill.layer(*layer)))
        top.shapes(layout.layer(*layer)).insert(region)
        print(f"[INFO] fill {layer[0]}/{layer[1]}: {region.count()} shapes")
    save(layout, argument("output"))


steps = {"stream": stream, "keepout": keepout, "blockage": blockage, "metal_fill": metal_fill,
         "merge": merge}
step_name = argument("step")
if step_name not in steps:
    fail(f"unknown step {step_name}")
steps[step_name]()

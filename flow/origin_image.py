# ----------------------------------------------------------------------------
# origin_image.py : placed cells coloured by origin
# ----------------------------------------------------------------------------

# The layout picture shows mostly the supply grid, which hides the cells.
# This one draws each placed cell as its box, coloured by the origin that
# scripts/cell_origin.py gives it, with the macros and pads in outline.

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_inst_names = True
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Origins as in scripts/cell_origin.py, with their colours
ORIGINS = [
    ("logic", 0xb0b0b0),
    ("design repair", 0x2060d0),
    ("SRAM pin buffers", 0x10a010),
    ("tree", 0xe02020),
    ("hold", 0xff9900),
    ("clock gates", 0x00c0c0),
    ("other", 0x9040c0),
]
MASTER_RULES = [("clock gates", r"^sg13g2_s?lgcp_\d+$"), ("other", r"^sg13g2_(antennanp|tiehi|tielo)$")]
NAME_RULES = [
    ("other", r"^(eco_|scan_|tie_)"),
    ("tree", r"^(clkbuf_|clkload\d|clktap_|clkrep_|clkpad_|bal_)"),
    ("tree", r"^_\d+__\d+$"),
    ("hold", r"^hold(\d+|_pad_)"),
    ("SRAM pin buffers", r"^d(out|in)_"),
    ("design repair", r"^(fanout|wire|rebuffer|split|load_slew|max_cap|max_length|buffer)\d+$"),
]


def origin(name, master):
    for kind, pattern in MASTER_RULES:
        if re.match(pattern, master):
            return kind
    for kind, pattern in NAME_RULES:
        if re.match(pattern, name):
            return kind
    return "logic"


drawing = pya.Layout()
drawing.dbu = layout.dbu
canvas = drawing.create_cell("origins")
layers = {kind: drawing.layer(1000 + index, 0) for index, (kind, colour) in enumerate(ORIGINS)}
outline = drawing.layer(1100, 0)

counts = {kind: 0 for kind, colour in ORIGINS}
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.bbox()
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    if re.match(r"^(RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner)", master):
        canvas.shapes(outline).insert(pya.Box(box))
        continue
    if not master.startswith("sg13g2_") or master.startswith("sg13g2_Filler"):
        continue
    name = ""
    for key, value in instance.properties().items():
        name = str(value)
    kind = origin(name, master)
    counts[kind] += 1
    canvas.shapes(layers[kind]).insert(pya.Box(box))
print("cells drawn: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))

# Legend below the die, drawn as shapes so that it scales with the picture
legend = drawing.layer(1200, 0)
generator = pya.TextGenerator.default_generator()
die = canvas.bbox()
unit = round(1.0 / drawing.dbu)
swatch = 50 * unit
column = die.width() // 2
for index, (kind, colour) in enumerate(ORIGINS):
    x = die.left + (index % 2) * column
    y = die.bottom - (2 + (index // 2)) * 2 * swatch
    canvas.shapes(layers[kind]).insert(pya.Box(x, y, x + swatch, y + swatch))
    label = generator.text(f"{kind} ({counts[kind]:,})", drawing.dbu, 65.0)
    canvas.shapes(legend).insert(label.moved(x + 3 * swatch // 2, y))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(drawing)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, (kind, colour) in enumerate(ORIGINS):
    node = pya.LayerPropertiesNode()
    node.source = f"{1000 + number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "1200/0@1"
node.fill_color = 0x000000
node.frame_color = 0x000000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "1100/0@1"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
pixels = int(size) if "size" in globals() else 1000
view.save_image(image, pixels, pixels)

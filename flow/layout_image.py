# ----------------------------------------------------------------------------
# layout_image.py : PNG of a DEF through KLayout
# ----------------------------------------------------------------------------

# OpenROAD's save_image writes no file on this machine, with or without a
# display, so the pictures are drawn by KLayout instead.

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()

# Congestion boxes in red
if "markers" in globals():
    cellview = view.active_cellview()
    layout = cellview.layout()
    marker_layer = layout.layer(999, 0)
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    count = 0
    for line in open(markers):
        match = pattern.search(line)
        if match:
            marker = pya.DBox(*[float(value) for value in match.groups()])
            cellview.cell.shapes(marker_layer).insert(marker.to_itype(layout.dbu))
            count += 1
    node = pya.LayerPropertiesNode()
    node.source = "999/0@1"
    node.fill_color = 0xff0000
    node.frame_color = 0xff0000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    print(f"congestion markers: {count}")
# Legend of the routing layers below the die, drawn on the layers
# themselves so that each swatch shows the layer's own colour and pattern
if "box" not in globals():
    cellview = view.active_cellview()
    layout = cellview.layout()
    die = cellview.cell.bbox()
    text_layer = layout.layer(998, 0)
    generator = pya.TextGenerator.default_generator()
    unit = round(1.0 / layout.dbu)
    swatch = 50 * unit
    column = die.width() // 4
    routing = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
               ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
    for index, (name, number) in enumerate(routing):
        x = die.left + (index % 4) * column
        y = die.bottom - (2 + index // 4) * 2 * swatch
        cellview.cell.shapes(layout.layer(number, 0)).insert(pya.Box(x, y, x + swatch, y + swatch))
        label = generator.text(name, layout.dbu, 65.0)
        cellview.cell.shapes(text_layer).insert(label.moved(x + 3 * swatch // 2, y))
    node = pya.LayerPropertiesNode()
    node.source = "998/0@1"
    node.fill_color = 0x000000
    node.frame_color = 0x000000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if "box" in globals():
    view.zoom_box(pya.DBox(*[float(value) for value in box.split()]))
else:
    view.zoom_fit()
pixels = int(size) if "size" in globals() else 1400
view.save_image(image, pixels, pixels)

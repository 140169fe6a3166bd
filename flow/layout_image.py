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
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if "box" in globals():
    view.zoom_box(pya.DBox(*[float(value) for value in box.split()]))
else:
    view.zoom_fit()
pixels = int(size) if "size" in globals() else 1400
view.save_image(image, pixels, pixels)

# ----------------------------------------------------------------------------
# drop_map.py : PNG of a static drop map through KLayout
# ----------------------------------------------------------------------------

# Run as: klayout -zz -rd drop_data=drop_NAME_NET.json -rd image=FILE.png -r drop_map.py
# The map data comes from grid_report.py.

import json
import sys

import pya

BANDS = 8
COLOURS = [0x2c3e9e, 0x2f74c0, 0x33a6b8, 0x4fb96b, 0xa6c83a, 0xf0c419, 0xf08a24, 0xd7301f]
OVER_COLOUR = 0x6a0d0d
PAD_COLOURS = {"VDD": 0xd7301f, "VSS": 0x2c3e9e, "analog": 0x000000}
OTHER_PAD_COLOUR = 0xb0b0b0
TEXT_LAYER = 100
FRAME_LAYER = 101
KEEPOUT_LAYER = 102
WORST_LAYER = 103
PIXELS = 800

with open(drop_data) as handle:
    data = json.load(handle)
for key in ("die", "keepouts", "pads", "bin", "columns", "rows", "drops_mv", "limit_mv", "worst", "title"):
    if key not in data:
        print(f"FAIL map: {drop_data} has no {key}")
        sys.exit(1)
if len(data["drops_mv"]) != data["columns"] * data["rows"]:
    print(f"FAIL map: {drop_data} holds {len(data['drops_mv'])} bins, not {data['columns']} x {data['rows']}")
    sys.exit(1)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("drop_map")
x0, y0, x1, y1 = data["die"]
width = x1 - x0
step = data["limit_mv"] / BANDS
layers = []

# Bins, coloured by band up to the limit
band_layers = [layout.layer(band + 1, 0) for band in range(BANDS + 1)]
size = data["bin"]
for key, drop in enumerate(data["drops_mv"]):
    if drop is None:
        continue
    row, column = divmod(key, data["columns"])
    band = min(int(drop / step), BANDS)
    left = x0 + column * size
    bottom = y0 + row * size
    top.shapes(band_layers[band]).insert(pya.DBox(left, bottom, left + size, bottom + size))
for band in range(BANDS + 1):
    colour = COLOURS[band] if band < BANDS else OVER_COLOUR
    layers.append((band + 1, colour, 0, True))

# Die, keep-out and pads
frame = layout.layer(FRAME_LAYER, 0)
top.shapes(frame).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                    pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 4.0))
layers.append((FRAME_LAYER, 0x000000, 0, True))
keepout = layout.layer(KEEPOUT_LAYER, 0)
for rect in data["keepouts"]:
    top.shapes(keepout).insert(pya.DBox(*rect))
layers.append((KEEPOUT_LAYER, 0x404040, 5, True))
pad_layers = {}
for pad in data["pads"]:
    colour = PAD_COLOURS.get(pad["kind"], OTHER_PAD_COLOUR)
    if colour not in pad_layers:
        pad_layers[colour] = layout.layer(200 + len(pad_layers), 0)
        layers.append((200 + len(pad_layers) - 1, colour, 0, True))
    top.shapes(pad_layers[colour]).insert(pya.DBox(*pad["rect"]))

# Labels and legend
text = layout.layer(TEXT_LAYER, 0)


def label(string, x, y):
    top.shapes(text).insert(pya.DText(string, pya.DTrans(pya.DVector(x, y))))


for rect in data["keepouts"][:1]:
    label("analog keep-out", rect[0] + 10, rect[3] - 60)

worst = data["worst"]
marker = layout.layer(WORST_LAYER, 0)
top.shapes(marker).insert(pya.DBox(worst["x"] - 15, worst["y"] - 15, worst["x"] + 15, worst["y"] + 15))
layers.append((WORST_LAYER, 0x000000, 0, True))
label(f"worst {worst['mv']:.1f} mV", worst["x"] + 20, worst["y"] + 20)

legend_x = x1 + 60
legend_top = y1 - 200
for band in range(BANDS + 1):
    bottom = legend_top - (band + 1) * 110
    box = pya.DBox(legend_x, bottom, legend_x + 90, bottom + 90)
    top.shapes(band_layers[band]).insert(box)
    if band < BANDS:
        label(f"{band * step:.1f} to {(band + 1) * step:.1f} mV", legend_x + 110, bottom + 30)
    else:
        label(f"over {data['limit_mv']:.1f} mV", legend_x + 110, bottom + 30)
label("static drop", legend_x, legend_top + 20)
pad_legend = legend_top - (BANDS + 2) * 110 - 60
for number, (kind, colour) in enumerate(list(PAD_COLOURS.items()) + [("other pads", OTHER_PAD_COLOUR)]):
    bottom = pad_legend - number * 110
    for layer_number, layer_colour, _, _ in layers:
        if layer_colour == colour and layer_number >= 200:
            top.shapes(layout.layer(layer_number, 0)).insert(pya.DBox(legend_x, bottom, legend_x + 90, bottom + 90))
    label(f"{kind} pad" if kind != "other pads" else kind, legend_x + 110, bottom + 30)
bottom = pad_legend - 4 * 110
top.shapes(keepout).insert(pya.DBox(legend_x, bottom, legend_x + 90, bottom + 90))
label("keep-out", legend_x + 110, bottom + 30)
label(data["title"], x0, y1 + 60)

# Drawing
view = pya.LayoutView()
view.show_layout(layout, False)
for number, colour, pattern, filled in layers + [(TEXT_LAYER, 0x000000, 0, True)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern if filled else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(x0 - 40, y0 - 40, x1 + 900, y1 + 160))
height = int(PIXELS * (width + 200) / (width + 940))
view.save_image(image, PIXELS, height)
print(f"drop map {image}")

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "die": 0x000000,
    "blockage": 0xe0a000,
    "tap": 0xb0b0b0,
    "cell": 0x4070c0,
    "flop": 0x20a050,
    "spare": 0xe02020,
    "macro": 0x606060,
    "pin": 0xc000c0,
    "overflow": 0xff0000,
}

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("image")
parser.add_argument("--congestion", help="global route congestion report, drawn over the cells")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(COLORS)}
with open(arguments.boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = db.Box(*(int(value) for value in corners))
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.right, box.bottom),
                                                     db.Point(box.right, box.top), db.Point(box.left, box.top),
                                                     db.Point(box.left, box.bottom)], 200))
        else:
            top.shapes(layers[kind]).insert(box)

# overflowing global-route cells, from the report's boxes in um
if arguments.congestion:
    with open(arguments.congestion) as handle:
        report = handle.read()
    pattern = r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for overflow, *corners in re.findall(pattern, report):
        top.shapes(layers["overflow"]).insert(db.Box(*(round(float(value) / layout.dbu) for value in corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name("placed")
for kind, color in COLORS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(COLORS).index(kind)}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if kind in ("spare", "pin", "macro", "die", "overflow") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(arguments.image, 1600, 900)

"""Picture of the placed layout from layout_dump.py's boxes ($PYTHON_EXE layout_image.py JSON PNG)."""

import json
import sys

import klayout.db as kdb
import klayout.lay as klay

shapes = json.load(open(sys.argv[1]))

# Fill and frame colours by kind, drawn bottom to top
style = [
    ("core", 0xf4f4f4, 0x808080),
    ("blockages", 0xfff0c0, 0xe0c060),
    ("macros", 0x7f9fd0, 0x2050a0),
    ("cells", 0xe07050, 0xe07050),
    ("pins", 0x000000, 0x000000),
]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("xgtc_ds")
layers = {}
for number, (kind, _, _) in enumerate(style, start=1):
    layers[kind] = layout.layer(number, 0, kind)
    for x0, y0, x1, y1 in shapes[kind]:
        # Pins are widened so that they show at 800 px
        grow = 4000 if kind == "pins" else 0
        top.shapes(layers[kind]).insert(kdb.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

view = klay.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for number, (kind, fill, frame) in enumerate(style, start=1):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = shapes["die"][0]
height = int(800 * (die[3] - die[1]) / (die[2] - die[0])) + 10
view.save_image(sys.argv[2], 800, height)
print(f"wrote {sys.argv[2]}")

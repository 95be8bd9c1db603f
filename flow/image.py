# Picture of a placed layout

import json
import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, image_path = sys.argv[1:3]
with open(shapes_path) as handle:
    shapes = json.load(handle)

# Draw each kind on a layer of its own, in a fixed color
colors = {"die": 0x000000, "macro": 0x6060A0, "logic": 0x70B070, "buffer": 0xE0A020, "flop": 0x2060E0,
          "gate": 0xE02020, "tap": 0xB0B0B0, "strap": 0xC080C0, "pin": 0xE02020}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
for number, kind in enumerate(colors):
    layer = layout.layer(number + 1, 0, kind)
    for x0, y0, x1, y1 in shapes[kind]:
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for layer in view.each_layer():
    kind = layer.source_name
    layer.fill_color = colors[kind]
    layer.frame_color = colors[kind]
    layer.dither_pattern = 5 if kind in ("die", "strap") else 0
    layer.width = 1
x0, y0, x1, y1 = shapes["die"][0]
width = 900
view.save_image(image_path, width, int(width * (y1 - y0) / (x1 - x0)))
print(f"image: wrote {image_path}")

# ------------------------------------------------------------------
# picture.py  KLayout drawing of a layout by unit
# ------------------------------------------------------------------

import os
import sys
import pya

boxes_file = "build/flow/picture_boxes.txt"
image_file = os.environ.get("PICTURE_FILE", "doc/images/placed.png")

colours = {
    "die":          0x404040,
    "core":         0x808080,
    "macro":        0xb0b0b0,
    "top":          0xf0f0f0,
    "u_ingest":     0x4e79a7,
    "u_cov":        0xf28e2b,
    "u_smooth_inv": 0xe15759,
    "u_engine":     0x59a14f,
    "u_eesm":       0xedc948,
    "u_output":     0xb07aa1,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for number, name in enumerate(colours, start=1):
    layers[name] = (number, layout.layer(number, 0, name))

with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] not in layers:
            sys.exit(f"picture: unknown group {fields[0]}")
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        shapes = top.shapes(layers[fields[0]][1])
        if fields[0] in ("die", "core"):
            corners = [pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)]
            shapes.insert(pya.DPath(corners, 0.4))
        else:
            shapes.insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[name][0]}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 900, 580)

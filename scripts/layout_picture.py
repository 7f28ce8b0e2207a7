"""Draw the boxes written by flow/picture.tcl as a PNG.

klayout -zz -r scripts/layout_picture.py -rd boxes=X.txt -rd picture=Y.png [-rd width=900]
"""

import pya

styles = {
    "die": (0x000000, 0xffffff, 0),
    "core": (0x808080, 0xffffff, 0),
    "blockage": (0xe0a000, 0xf8e8c0, 2),
    "macro": (0x204080, 0x7090c0, 0),
    "cell": (0x2a7a2a, 0x2a7a2a, 0),
    "flop": (0xb03030, 0xb03030, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, start=1)}
with open(boxes) as stream:
    for line in stream:
        kind, *numbers = line.split()
        x1, y1, x2, y2 = (float(number) for number in numbers)
        top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for number, kind in enumerate(styles, start=1):
    frame, fill, pattern = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("width", "900"))
box = view.box()
view.save_image(picture, pixels, int(pixels * box.height() / box.width()))

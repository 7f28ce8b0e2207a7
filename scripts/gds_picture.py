"""Draw a routed GDS as a PNG, with the kit's layer colours.

klayout -zz -r scripts/gds_picture.py -rd gds=X.gds -rd picture=Y.png [-rd width=900]
"""

import os

import pya

size = int(globals().get("width", "900"))
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(size * box.height() / box.width())
view.save_image(picture, size, height)
print(f"picture: {picture}, {size} x {height} pixels")

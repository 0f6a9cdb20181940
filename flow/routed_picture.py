"""Layout picture of the routed design."""

import os

import pya

build = os.environ["FLOW_BUILD"]
tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

# Show the routing layers and the memories' outlines with the kit's colors
view = pya.LayoutView()
view.load_layout(os.path.join(build, "final.gds"), True)
view.load_layer_props(os.path.join(tech, "sg13g2.lyp"))
view.max_hier()
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
view.set_config("background-color", "#ffffff")
view.zoom_fit()
picture = os.path.join(build, "reports", "final.png")
view.save_image(picture, 1500, 1000)
print(f"picture: {picture}")

# Save a small copy for the README
small = os.path.join(build, "reports", "final_small.png")
view.save_image(small, 750, 500)
print(f"picture: {small}")

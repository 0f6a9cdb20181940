"""Layout picture of the placed design."""

import os
import re

import pya

build = os.environ["FLOW_BUILD"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# Read the placed DEF with the kit's LEF views
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in macros]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
def_path = os.path.join(build, "place.def")
view = pya.LayoutView()
view.load_layout(def_path, options, "")
layout = view.active_cellview().layout()
top = layout.top_cell()

# Draw every placed instance as a box, since the LEF cells carry no outline of their own
sizes = {}
for lef in lef_files:
    with open(lef) as handle:
        master = None
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
with open(def_path) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
cell_layer = layout.layer(200, 0, "cells")
macro_layer = layout.layer(201, 0, "macros")
pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
for master, x, y, orient in pattern.findall(text):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / units
    bottom = int(y) / units
    box = pya.DBox(left, bottom, left + width, bottom + height)
    top.shapes(macro_layer if master.startswith("RM_") else cell_layer).insert(box)
top.flatten(True)
view.max_hier()
view.add_missing_layers()

# Show cells, memories, halos and pins in fixed colors
styles = {
    "cells": (0x808080, 1),
    "macros": (0x3060c0, 2),
    "PLACEMENT_BLK": (0xe08020, 1),
    "Metal3.PIN": (0xd02020, 0),
    "OUTLINE": (0x000000, 1),
}
for layer in view.each_layer():
    name = layer.source.split("@")[0].split(" ")[0]
    style = next((value for key, value in styles.items() if name.startswith(key)), None)
    layer.visible = style is not None
    if style is not None:
        layer.frame_color = style[0]
        layer.fill_color = style[0]
        layer.dither_pattern = style[1]
view.set_config("background-color", "#ffffff")
view.zoom_fit()
picture = os.path.join(build, "reports", "place.png")
view.save_image(picture, 1500, 1000)
print(f"picture: {picture}")

"""GDS of the final layout."""

import os
import re
import sys

import pya

build = os.environ["FLOW_BUILD"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
top_name = "rfi_engine"

# Read the DEF with the kit's technology, layer map and LEF views, all by absolute path
technology = pya.Technology()
technology.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", f"{name}.lef") for name in macros]
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
print(f"gds: read {os.path.join(build, 'final.def')}")

# Empty the LEF abstracts, keeping the vias that the DEF reader made, then read the cells' own GDS
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", f"{name}.gds") for name in macros]
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Copy the design's own tree into a clean layout
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(layout.cell(top_name))

# Fail on a cell without layout, except the memories' empty bit-cell placeholders
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not placeholders.match(cell.name)]
orphans = [cell.name for cell in final.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
for name in empty:
    print(f"gds: cell {name} has no layout")
for name in orphans:
    print(f"gds: cell {name} is an orphan")
if empty or orphans:
    sys.exit(1)

path = os.path.join(build, "final.gds")
final.write(path)
print(f"gds: wrote {path}, {sum(1 for _ in final.each_cell())} cells")

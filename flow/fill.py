"""Metal fill of the final GDS."""

import os
import re
import sys

import pya

build = os.environ["FLOW_BUILD"]
tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
threads = int(os.environ.get("THREADS", "4"))
top_name = "rfi_engine"
source = os.path.join(build, "final.gds")
target = os.path.join(build, os.environ.get("FILL_GDS", "final_fill.gds"))
scratch = os.path.join(build, "fill")

# Kit layers that steer its fill macros
edge_seal = (39, 0)
no_metal_fill = (160, 0)
boundary = (189, 4)
metal1_nofill = (8, 23)
top_metal2_nofill = (134, 23)

# Fill layers, one for each layer that the kit's density rules judge
fill_layers = {"Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22), "Metal5": (67, 22),
               "TopMetal1": (126, 22), "TopMetal2": (134, 22)}
filled = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Space the Metal fill squares at the kit's minimum (MFil.b) in place of the macro's 1.5 and 2.0 um defaults
spacing_um = float(os.environ.get("FILL_SPACING", "0.42"))

# Keep fill 1.5 um inside the outline, half of the TopMetal fill spacing, so a neighbour's fill needs no more
margin_um = 1.5


# Print the reason and stop with a failure. KLayout exits 0 on sys.exit with a message, so give it a number.
def fail(message):
    print(f"fill: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None or [cell.name for cell in layout.top_cells()] != [top_name]:
    fail(f"{source} has no single top cell {top_name}")
die = top.bbox()
print(f"fill: read {source}, {top_name} spans {top.dbbox()}")

# Find the memories and the row cells by their placement boundaries
macros = pya.Region()
cells = pya.Region()
boundary_layer = layout.find_layer(*boundary)
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_") or cell.bbox_per_layer(boundary_layer).empty():
        continue
    outline = pya.Region(cell.bbox_per_layer(boundary_layer)).transformed(instance.cplx_trans)
    if cell.name.startswith("RM_IHPSG13_"):
        macros += outline
    else:
        cells += outline
macros.merge()
cells.merge()
if macros.is_empty() or cells.is_empty():
    fail("found no memory or no row cell")
print(f"fill: {macros.count()} memory outlines, {cells.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of row cells")

# Mark the outline as the kit's seal ring, and the memories, the row cells' Metal1 and TopMetal2 as no-fill areas
steering = pya.Layout()
steering.dbu = layout.dbu
steering.create_cell(top_name).copy_tree(top)
steering_top = steering.cell(top_name)
margin = round(margin_um / layout.dbu)
ring = pya.Region(die.enlarged(10 * margin, 10 * margin)) - pya.Region(die.enlarged(-margin, -margin))
steering_top.shapes(steering.layer(*edge_seal)).insert(ring)
steering_top.shapes(steering.layer(*no_metal_fill)).insert(macros)
steering_top.shapes(steering.layer(*metal1_nofill)).insert(cells)
steering_top.shapes(steering.layer(*top_metal2_nofill)).insert(pya.Region(die))
os.makedirs(scratch, exist_ok=True)
steered = os.path.join(scratch, "steered.gds")
steering.write(steered)
steering = None
print(f"fill: wrote {steered}")

# Run the kit's metal and top-metal fill macros as shipped, each into a layout of its own
for part in ("Metal", "TopMetal"):
    path = os.path.join(tech, "macros", f"sg13g2_filler_{part}.lym")
    shipped = pya.Macro(path)
    output = os.path.join(scratch, f"{part}.gds")
    macro = pya.Macro()
    macro.interpreter = shipped.interpreter
    macro.dsl_interpreter = "drc-dsl"
    text = shipped.text
    if part == "Metal":
        text, count = re.subn(r"('distance_m\d' => )[\d.]+", rf"\g<1>{spacing_um}", text)
        if count != 5:
            fail(f"found {count} of the 5 fill distances in {path}")
    macro.text = f'source("{steered}", "{top_name}")\ntarget("{output}", "{top_name}")\nthreads({threads})\n{text}'
    timer = pya.Timer()
    timer.start()
    macro.run()
    timer.stop()
    print(f"fill: ran {path} in {timer.wall():.0f} s")

    # Take the fill cells in under the block's name, so they cannot clash with the chip's own
    part_layout = pya.Layout()
    part_layout.read(output)
    part_top = part_layout.cell(top_name)
    for cell in part_layout.each_cell():
        if cell.cell_index() != part_top.cell_index():
            cell.name = f"{top_name}_{cell.name}"
    top.copy_tree(part_top)

# Report each layer's fill and stop on fill where none may be
die_area = die.area()
for name, (number, purpose) in fill_layers.items():
    index = layout.find_layer(number, purpose)
    fill = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
    print(f"fill: {name} {fill.count()} shapes, {100 * fill.area() / die_area:.2f}% of the outline")
    if name in filled and fill.is_empty():
        fail(f"no {name} fill")
    if name not in filled and not fill.is_empty():
        fail(f"{fill.count()} {name} fill shapes, where none may be")
    if not (fill & macros).is_empty():
        fail(f"{name} fill over a memory")
    if name == "Metal1" and not (fill & cells).is_empty():
        fail("Metal1 fill inside a row cell")

layout.write(target)
print(f"fill: wrote {target}, {sum(1 for _ in layout.each_cell())} cells")

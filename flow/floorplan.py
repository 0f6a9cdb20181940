"""Floorplan of the RFI weight engine."""

import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_macros  # noqa: E402

tech = Tech()
design = Design(tech)
build = os.environ["FLOW_BUILD"]
design.evalTclString("source flow/load.tcl")
design.readDb(f"{build}/scan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return float(design.evalTclString(f"set ::{name}"))


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def find_macro(path):
    inst = block.findInst(path)
    if inst is None:
        sys.exit(f"floorplan: macro {path} not found")
    return inst


# Measure cell and macro area
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")

# Size the core for the target utilization with room for later growth
utilization = setting("utilization")
growth = setting("cell_growth")
aspect = setting("aspect_ratio")
margin = setting("core_margin")
core_area = (cell_area * (1.0 + growth) + macro_area) / utilization

# Solve (aspect * H - 2m)(H - 2m) = core area for the die height H
quadratic_b = -2.0 * margin * (aspect + 1.0)
quadratic_c = 4.0 * margin**2 - core_area
die_height = (-quadratic_b + math.sqrt(quadratic_b**2 - 4.0 * aspect * quadratic_c)) / (2.0 * aspect)

# Snap the core to whole rows and sites, with equal margins on opposite sides
row_height = 3.78
site_width = 0.48
margin_x = math.ceil(margin / site_width) * site_width
margin_y = math.ceil(margin / row_height) * row_height
core_height = snap(die_height - 2.0 * margin_y, row_height)
core_width = snap(aspect * die_height - 2.0 * margin_x, site_width)
die_width = core_width + 2.0 * margin_x
die_height = core_height + 2.0 * margin_y
print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
print(f"floorplan: planned utilization {100 * (cell_area * (1 + growth) + macro_area) / (core_width * core_height):.1f}%"
      f", now {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%")

design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}}"
    f" -site {design.evalTclString('set ::site')}"
)

# Put tracks on the cells' grid
pitch_x = setting("track_pitch_x")
pitch_y = setting("track_pitch_y")
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch {pitch_x} -y_offset 0 -y_pitch {pitch_y}")
design.evalTclString("make_tracks TopMetal1")

# Read the macro sizes
core_left = margin_x
core_bottom = margin_y
core_right = margin_x + core_width
core_top = margin_y + core_height
two_port = find_macro("u_jacobi/u_ram_a/u_macro").getMaster()
wide = find_macro("u_proj/u_ram_p0/u_macro").getMaster()
narrow = find_macro("u_wproj/u_ram_win/u_macro").getMaster()
two_port_width = two_port.getWidth() / dbu
two_port_height = two_port.getHeight() / dbu
wide_width = wide.getWidth() / dbu
wide_height = wide.getHeight() / dbu
narrow_width = narrow.getWidth() / dbu
narrow_height = narrow.getHeight() / dbu
placements = {}


def place(path, x, y, orient):
    placements[path] = (x, y, orient)


def on_rows(y):
    return snap(y - core_bottom, row_height) + core_bottom


def on_sites(x):
    return snap(x - core_left, site_width) + core_left


# Stack the four lanes in the accumulator column, pins facing each lane's channel, with a gap between stacks
lane_channel = setting("lane_channel")
stack_height = 2.0 * two_port_height + lane_channel
stack_pitch = stack_height + setting("macro_gap")
accum_left = on_sites(core_left + setting("west_strip"))
accum_bottom = on_rows(core_bottom + (core_height - 4.0 * stack_height - 3.0 * setting("macro_gap")) / 2.0)
for lane in range(4):
    stack_bottom = accum_bottom + (3 - lane) * stack_pitch
    place(f"u_accum/u_lane{lane}/u_ram_im/u_macro", accum_left, stack_bottom, "MX")
    place(f"u_accum/u_lane{lane}/u_ram_re/u_macro", accum_left, stack_bottom + two_port_height + lane_channel, "R0")

# Center the Jacobi column, with A over the rotator channel over V
jacobi_channel = setting("jacobi_channel")
jacobi_left = on_sites(die_width / 2.0 - two_port_width / 2.0)
middle = on_rows(core_bottom + core_height / 2.0)
place("u_jacobi/u_ram_a/u_macro", jacobi_left, middle + jacobi_channel / 2.0, "R0")
place("u_jacobi/u_ram_v/u_macro", jacobi_left, middle - jacobi_channel / 2.0 - two_port_height, "MX")

# Face the output buffers across the beamformer channel, with the projector memories above and the input weights below
bf_channel = setting("bf_channel")
wproj_channel = setting("wproj_channel")
east_right = on_sites(core_right - setting("east_gap"))
out1_bottom = middle + bf_channel / 2.0
out0_bottom = middle - bf_channel / 2.0 - two_port_height
p1_bottom = out1_bottom + two_port_height + setting("macro_gap")
p0_bottom = p1_bottom + wide_height + wproj_channel
place("u_wproj/u_ram_out1/u_macro", east_right - two_port_width, out1_bottom, "R0")
place("u_wproj/u_ram_out0/u_macro", east_right - two_port_width, out0_bottom, "MX")
place("u_proj/u_ram_p1/u_macro", east_right - wide_width, p1_bottom, "MX")
place("u_proj/u_ram_p0/u_macro", east_right - wide_width, p0_bottom, "R0")
place("u_wproj/u_ram_win/u_macro", east_right - narrow_width, out0_bottom - narrow_height - setting("macro_gap"), "R0")

# Fix every macro in place
for path, (x, y, orient) in placements.items():
    inst = find_macro(path)
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
unplaced = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() not in placements]
if unplaced:
    sys.exit(f"floorplan: no place for {' '.join(unplaced)}")
failures = check_macros.check(block)
if failures:
    sys.exit("\n".join(failures))
print(f"floorplan: {len(placements)} macros placed")

# Keep cells off the macros and their halos
halo = setting("macro_halo")
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
for path in placements:
    box = find_macro(path).getBBox()
    odb.dbBlockage_create(block, box.xMin() - to_dbu(halo), box.yMin() - to_dbu(halo),
                          box.xMax() + to_dbu(halo), box.yMax() + to_dbu(halo))


# Keep the placer out of each lane channel's east mouth, where the vector, loader and result buses turn.
# Routing overflowed there in two runs, with the channel filled with cells up to the column's edge.
mouth_left = to_dbu(accum_left + two_port_width - setting("mouth_inside"))
mouth_right = to_dbu(accum_left + two_port_width + setting("mouth_outside"))
for lane in range(4):
    below = find_macro(f"u_accum/u_lane{lane}/u_ram_im/u_macro").getBBox()
    above = find_macro(f"u_accum/u_lane{lane}/u_ram_re/u_macro").getBBox()
    mouth = odb.dbBlockage_create(block, mouth_left, below.yMax() + to_dbu(halo), mouth_right, above.yMin() - to_dbu(halo))
    mouth.setSoft()
print(f"floorplan: soft blockages over 4 lane channel mouths")

# Put the stream, clock, reset and scan pins west and the beamformer pins east
west_pins = []
east_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    if name.startswith("bf_") or name in ("scan_in[7]", "scan_out[7]"):
        east_pins.append(name)
    else:
        west_pins.append(name)
west_low = middle - 250.0
west_high = middle + 250.0
east_low = out1_bottom - bf_channel + 10.0
east_high = out1_bottom - 10.0
design.evalTclString(f"set_io_pin_constraint -pin_names {{{' '.join(west_pins)}}} -region left:{west_low:.2f}-{west_high:.2f}")
design.evalTclString(f"set_io_pin_constraint -pin_names {{{' '.join(east_pins)}}} -region right:{east_low:.2f}-{east_high:.2f}")
design.evalTclString(
    f"place_pins -hor_layers {design.evalTclString('set ::pin_layer_horizontal')}"
    f" -ver_layers {design.evalTclString('set ::pin_layer_vertical')} -min_distance 2 -min_distance_in_tracks"
)
print(f"floorplan: {len(west_pins)} pins west, {len(east_pins)} pins east")

design.writeDb(f"{build}/floorplan.odb")

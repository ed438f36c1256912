#!/usr/bin/env python3
# Final GDS with seal ring and fill

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
args = parser.parse_args()

pdk_root = os.environ["PDK_ROOT"]
klayout_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout")

# Fill patterns of the kit's fill rules, in um: shapes and the pitch box
# that each is repeated in. GatPoly bars in alternate rows are shifted by
# half a pitch, as in the kit's own fill.
ACTIV_FILL = ((1, 22), [(0.0, 0.0, 3.4, 3.4)], (5.0, 5.0))
GATPOLY_FILL = ((5, 22), [(0.0, 0.0, 5.0, 1.4), (5.0, 2.5, 10.0, 3.9)], (10.0, 5.0))
METAL_FILL = [((8, 22), (8, 0)), ((10, 22), (10, 0))]
METAL_SHAPE = [(0.0, 0.0, 5.0, 2.0)]
METAL_PITCH = (6.2, 3.2)

# Keep fill this far from every cell, macro and pad outline. It covers
# the rules' distances to Activ, GatPoly, Cont, NWell and PWell blocks
# (1.5 um at most) without looking inside the cells.
KEEP_OUT = 1.5

# Keep metal fill this far from wires
METAL_SPACE = 1.0

# Keep fill this far inside the seal ring
SEAL_MARGIN = 5.0


def step(message):
    print(f"seal_fill_gds: {message}", flush=True)


# Read the DEF with the cells' LEFs and the kit's layer map
# The map puts pins on datatype 2 and their labels on datatype 25, which
# LVS needs to find the ports.
step(f"reading {args.def_file}")
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.map_file = os.path.abspath(args.map)
options.lefdef_config.read_lef_with_def = False
merged = db.Layout()
merged.read(args.def_file, options)
top_index = merged.cell(args.top).cell_index()

# Replace the LEF abstracts by the cells' layouts
# Vias and metal fill made from the DEF stay as they are.
for cell in merged.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
for path in args.gds:
    step(f"reading {path}")
    merged.read(path)

# Copy the design alone into a clean layout
layout = db.Layout()
layout.dbu = merged.dbu
top = layout.create_cell(args.top)
top.copy_tree(merged.cell(args.top))
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    sys.exit(f"seal_fill_gds: cells without layout: {' '.join(empty[:10])}")
orphans = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"seal_fill_gds: cells outside the design: {' '.join(orphans[:10])}")

# Measure the die from the placement boundary
die = db.Region(top.begin_shapes_rec(layout.layer(189, 4))).bbox()
if die.empty():
    die = top.bbox()
die_width = die.width() * layout.dbu
die_height = die.height() * layout.dbu
step(f"die {die_width:.2f} x {die_height:.2f} um")

# Add the kit's seal ring
# The kit's script draws it from its PCell library, which only the
# KLayout application with the kit's technology provides. Its width
# argument runs along y.
with tempfile.TemporaryDirectory() as scratch:
    design = os.path.join(scratch, "design.gds")
    sealed = os.path.join(scratch, "sealed.gds")
    layout.write(design)
    step("adding the seal ring")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_dir)
    subprocess.run(
        ["klayout", "-n", "sg13g2", "-zz",
         "-r", os.path.join(klayout_dir, "tech", "scripts", "sealring.py"),
         "-rd", f"width={die_height}", "-rd", f"height={die_width}",
         "-rd", f"offset_x={die.left * layout.dbu}", "-rd", f"offset_y={die.bottom * layout.dbu}",
         "-rd", f"input={design}", "-rd", f"output={sealed}"],
        check=True, env=environment)
    layout = db.Layout()
    layout.read(sealed)
top = layout.cell(args.top)
dbu = layout.dbu
seal_cells = [instance for instance in top.each_inst() if instance.cell.name.startswith("sealring")]
if len(seal_cells) != 1 or seal_cells[0].bbox() != die:
    sys.exit(f"seal_fill_gds: the seal ring does not match the die {die}")
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))

# Mark where fill may go
# Fill stays inside the seal ring and off every instance outline but the
# seal ring's, grown by the keep-out distance.
micron = int(1 / dbu)
inside = seal.holes().sized(-int(SEAL_MARGIN * micron))
outlines = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sealring"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()
free = inside - outlines.sized(int(KEEP_OUT * micron))
step(f"free area for fill {free.area() * dbu * dbu / 1e6:.3f} mm2")


# Fill a region with a pattern repeated on a grid
def fill(region, layer, shapes, pitch, name):
    cell = layout.create_cell(name)
    for x1, y1, x2, y2 in shapes:
        cell.shapes(layout.layer(*layer)).insert(
            db.Box(int(x1 * micron), int(y1 * micron), int(x2 * micron), int(y2 * micron)))
    pattern = db.Box(0, 0, int(pitch[0] * micron), int(pitch[1] * micron))
    top.fill_region(region, cell.cell_index(), pattern, db.Point(inside.bbox().left, inside.bbox().bottom))
    area = db.Region(top.begin_shapes_rec(layout.layer(*layer))).area() * dbu * dbu
    step(f"{name}: {area / 1e6:.3f} mm2 of fill")


# Fill Activ and GatPoly
fill(free, *ACTIV_FILL, "fill_activ")
fill(free, *GATPOLY_FILL, "fill_gatpoly")

# Fill Metal1 and Metal2 where the routing and metal fill of the
# database leave room. Their wires, vias and fill lie in the top cell,
# its vias and its fill cell, away from the cells' own metal.
own_cells = [cell.cell_index() for cell in layout.each_cell()
             if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_")
             or cell.name.endswith("_DEF_FILL")]
for fill_layer, drawn_layer in METAL_FILL:
    wires = db.Region()
    for layer in (drawn_layer, fill_layer, (drawn_layer[0], 2)):
        shapes = top.begin_shapes_rec(layout.layer(*layer))
        shapes.unselect_all_cells()
        shapes.select_cells(own_cells)
        wires.insert(shapes)
    room = free - wires.sized(int(METAL_SPACE * micron))
    fill(room, fill_layer, METAL_SHAPE, METAL_PITCH, f"fill_metal_{drawn_layer[0]}")

# Write the final GDS
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.out, options)
step(f"wrote {args.out}")

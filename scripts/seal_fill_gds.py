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

# Fill patterns of the kit's fill rules, in um, largest first: shapes as
# (layer, datatype, x1, y1, x2, y2) and the pitch box that each pattern
# is repeated in. Every shape keeps at least half its spacing rule inside
# the box, so patterns of different sizes may abut. Each Activ square lies
# inside a GatPoly square with 0.25 um to spare on every side, which
# keeps the GatPoly end cap over Activ fill (0.18 um) everywhere.
ACTIV_GATPOLY_FILL = [
    ([(1, 22, 0.65, 0.65, 5.05, 5.05), (5, 22, 0.4, 0.4, 5.3, 5.3)], (5.7, 5.7)),
    ([(1, 22, 0.65, 0.65, 3.15, 3.15), (5, 22, 0.4, 0.4, 3.4, 3.4)], (3.8, 3.8)),
    ([(1, 22, 0.65, 0.65, 1.65, 1.65), (5, 22, 0.4, 0.4, 1.9, 1.9)], (2.3, 2.3)),
]
METAL_FILL = [((8, 22), (8, 0)), ((10, 22), (10, 0))]
METAL_SHAPES = [
    ([(0.25, 0.25, 5.25, 1.75)], (5.5, 2.0)),
    ([(0.25, 0.25, 2.25, 1.25)], (2.5, 1.5)),
    ([(0.25, 0.25, 1.25, 1.25)], (1.5, 1.5)),
]

# Keep fill this far from every cell, macro and pad outline. It covers
# the rules' distances to Activ, GatPoly, Cont, NWell and PWell blocks
# (1.5 um at most) without looking inside the cells.
KEEP_OUT = 1.5

# Keep metal fill this far from wires and from the outlines of cells,
# macros and pads, whose metal stays inside them
METAL_SPACE = 0.5

# Let metal fill into the pad ring's filler and corner cells. They hold
# no Metal2 and only supply rails on the other metals, and the ring's
# pads leave Metal2 thin, so metal fill keeps its distance from their
# own metal rather than from their outlines.
RING_FILLERS = ("sg13g2_Filler", "sg13g2_Corner")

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
# Fill stays inside the seal ring and off every cell, macro and pad
# outline, grown by the keep-out distance. Metal fill may come closer
# and may enter the ring fillers. The seal ring, the vias and the metal
# fill of the database are instances too, but no outlines.
micron = int(1 / dbu)
inside = seal.holes().sized(-int(SEAL_MARGIN * micron))
outlines = db.Region()
metal_outlines = db.Region()
ring_cells = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sealring", "VIA_")) or name.endswith("_DEF_FILL"):
        continue
    outlines.insert(instance.bbox())
    if name.startswith(RING_FILLERS):
        ring_cells.add(instance.cell.cell_index())
        ring_cells.update(instance.cell.called_cells())
        continue
    metal_outlines.insert(instance.bbox())
outlines.merge()
metal_outlines.merge()
free = inside - outlines.sized(int(KEEP_OUT * micron))
metal_free = inside - metal_outlines.sized(int(METAL_SPACE * micron))
step(f"free area for fill {free.area() * dbu * dbu / 1e6:.3f} mm2, "
     f"for metal fill {metal_free.area() * dbu * dbu / 1e6:.3f} mm2")


# Fill a region with patterns repeated on a grid
# The largest pattern goes over the whole region and each smaller one
# takes what is left. Every pattern keeps the one origin, because grids
# placed per polygon leave shapes off the 5 nm manufacturing grid.
def fill(region, patterns, name):
    origin = db.Point(inside.bbox().left, inside.bbox().bottom)
    layers = set()
    for size, (shapes, pitch) in enumerate(patterns):
        cell = layout.create_cell(f"{name}_{size}")
        for layer, datatype, x1, y1, x2, y2 in shapes:
            layers.add((layer, datatype))
            cell.shapes(layout.layer(layer, datatype)).insert(
                db.Box(int(x1 * micron), int(y1 * micron), int(x2 * micron), int(y2 * micron)))
        pattern = db.Box(0, 0, int(pitch[0] * micron), int(pitch[1] * micron))
        remaining_parts = db.Region()
        remaining_polygons = db.Region()
        top.fill_region(region, cell.cell_index(), pattern, origin,
                        remaining_parts, db.Vector(0, 0), remaining_polygons)
        region = remaining_parts + remaining_polygons
    for layer in sorted(layers):
        area = db.Region(top.begin_shapes_rec(layout.layer(*layer))).area() * dbu * dbu
        step(f"{name}: {area / 1e6:.3f} mm2 of fill on {layer[0]}/{layer[1]}")


# Fill Activ and GatPoly
fill(free, ACTIV_GATPOLY_FILL, "fill_activ_gatpoly")

# Fill Metal1 and Metal2 where the routing and metal fill of the
# database and the ring fillers' own metal leave room. The wires, vias
# and fill lie in the top cell, its vias and its fill cell.
own_cells = [cell.cell_index() for cell in layout.each_cell()
             if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_")
             or cell.name.endswith("_DEF_FILL")]
own_cells += sorted(ring_cells)
for fill_layer, drawn_layer in METAL_FILL:
    wires = db.Region()
    for layer in (drawn_layer, fill_layer, (drawn_layer[0], 2)):
        shapes = top.begin_shapes_rec(layout.layer(*layer))
        shapes.unselect_all_cells()
        shapes.select_cells(own_cells)
        wires.insert(shapes)
    room = metal_free - wires.sized(int(METAL_SPACE * micron))
    patterns = [([fill_layer + box for box in shapes], pitch) for shapes, pitch in METAL_SHAPES]
    fill(room, patterns, f"fill_metal_{drawn_layer[0]}")

# Write the final GDS
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.out, options)
step(f"wrote {args.out}")

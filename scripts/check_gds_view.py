#!/usr/bin/env python3
# GDS read-back
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"check_gds_view: FAIL: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Read the GDS view back and compare its top cell with the die of the final DEF.")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

# Read the die from the DEF header
with open(args.def_file) as handle:
    header = handle.read(200000)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header)
if not units or not die:
    fail(f"no units or die area in {args.def_file}")
die = [int(value) / int(units.group(1)) for value in die.groups()]

# Read the GDS and find its one top cell
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds}: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"{args.gds}: top cells {tops}, expected {args.top}")
top = layout.cell(args.top)

# Compare its extent with the die
box = top.dbbox()
extent = [box.left, box.bottom, box.right, box.top]
if any(abs(found - expected) > 0.001 for found, expected in zip(extent, die)):
    fail(f"{args.gds}: extent {extent} um, die {die} um")
layers = len([index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()])
print(f"check: {args.gds}: top cell {args.top}, {layout.cells()} cells, {layers} layers, "
      f"extent {box.width():g} x {box.height():g} um, equal to the die", flush=True)

#!/usr/bin/env python3
# Bad inputs for the GDS comparison

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Width of one CoreSite of the standard cells, in um
SITE = 0.48


def step(message):
    print(f"gds-compare-bad-input: {message}", flush=True)


def find_cell(layout, prefix=None, suffix=None):
    for cell in layout.each_cell():
        if (prefix and cell.name.startswith(prefix)) or (suffix and cell.name.endswith(suffix)):
            return cell
    sys.exit(f"gds-compare-bad-input: no cell named {prefix or ''}*{suffix or ''} in the start GDS")


def find_instance(layout, top, master):
    """Return the first instance of master that is not an array, since fill patterns are mostly arrays."""
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name == master and not instance.is_regular_array():
            return instance
    sys.exit(f"gds-compare-bad-input: no single instance of {master} in {top.name}")


def change_shape(layout, cell, layer, change):
    """Replace the first shape on layer whose change alters the cell's own layer; return where it was."""
    index = layout.find_layer(*layer)
    if index is None:
        sys.exit(f"gds-compare-bad-input: no layer {layer[0]}/{layer[1]} in the start GDS")
    shapes = cell.shapes(index)
    before = db.Region(shapes)
    for shape in shapes.each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
        polygon = shape.polygon
        changed = change(polygon)
        after = before - db.Region(polygon) + db.Region(changed)
        if not (after ^ before).is_empty():
            shapes.replace(shape, changed)
            return polygon.bbox().to_dtype(layout.dbu)
    sys.exit(f"gds-compare-bad-input: no shape on {layer[0]}/{layer[1]} of {cell.name} can be changed")


def moved(vector):
    return lambda polygon: polygon.moved(vector)


def shrunk(distance):
    return lambda polygon: db.Region(polygon).sized(-distance)[0]


def micron(layout, value):
    return int(round(value / layout.dbu))


# Bad inputs, each made from the start layout
def activ_shape_moved(layout, top):
    seal = find_cell(layout, prefix="sealring")
    where = change_shape(layout, seal, (1, 0), moved(db.Vector(0, micron(layout, 1.0))))
    return f"Activ shape {where} of {seal.name} moved up by 1 um"


def metal5_shape_moved(layout, top):
    where = change_shape(layout, top, (67, 0), moved(db.Vector(0, micron(layout, 1.0))))
    return f"Metal5 shape {where} of {top.name} moved up by 1 um"


def cell_moved_one_site(layout, top):
    instance = find_instance(layout, top, "sg13g2_nand2_1")
    place = instance.dcplx_trans
    instance.transform(db.Trans(db.Vector(micron(layout, SITE), 0)))
    return f"sg13g2_nand2_1 at {place} moved east by one site of {SITE} um"


def activ_fill_removed(layout, top):
    instance = find_instance(layout, top, "fill_activ_gatpoly_0")
    place = instance.dcplx_trans
    top.erase(instance)
    return f"one Activ and GatPoly fill pattern at {place} removed"


def metal5_fill_changed(layout, top):
    fill = find_cell(layout, suffix="_DEF_FILL")
    where = change_shape(layout, fill, (67, 22), shrunk(micron(layout, 0.1)))
    return f"Metal5 fill shape {where} of {fill.name} shrunk by 0.1 um on every side"


def unnamed_layer_shape(layout, top):
    centre = top.bbox().center()
    size = micron(layout, 1.0)
    top.shapes(layout.layer(250, 0)).insert(db.Box(centre.x, centre.y, centre.x + size, centre.y + size))
    return "1 um square added on 250/0, which the kit does not name"


def pin_label_changed(layout, top):
    index = layout.find_layer(134, 25)
    for shape in top.shapes(index).each(db.Shapes.STexts):
        old = shape.text_string
        shape.text_string = old + "_x"
        return f"TopMetal2 label '{old}' at {shape.text_dtrans} renamed '{old}_x'"
    sys.exit("gds-compare-bad-input: no TopMetal2 label in the start GDS")


# The control, which changes only layers that a metal-only fix may change
def metal_change(layout, top):
    centre = top.bbox().center()
    top.shapes(layout.layer(30, 0)).insert(db.Box(centre.x, centre.y, centre.x + micron(layout, 5.0),
                                                  centre.y + micron(layout, 0.2)))
    via = micron(layout, 0.19)
    top.shapes(layout.layer(29, 0)).insert(db.Box(centre.x, centre.y, centre.x + via, centre.y + via))
    metal3 = change_shape(layout, top, (30, 0), moved(db.Vector(0, micron(layout, 0.5))))
    instance = find_instance(layout, top, "VIA_Via2_YX")
    instance.transform(db.Trans(db.Vector(micron(layout, 0.5), 0)))
    fill = find_cell(layout, suffix="_DEF_FILL")
    change_shape(layout, fill, (10, 22), shrunk(micron(layout, 0.1)))
    top.erase(find_instance(layout, top, "fill_metal_8_1"))
    return (f"Metal3 and Via2 shapes added, Metal3 shape {metal3} and one Via2 via moved, "
            f"one Metal2 fill shape shrunk and one Metal1 fill pattern removed")


# Writers of each case's final GDS
def edited(change):
    """A writer of the start layout with one change."""
    def write(source, path, top):
        layout = source.layout.dup()
        what = change(layout, layout.cell(top))
        layout.write(path, source.options)
        return what
    return write


def no_file(source, path, top):
    if os.path.exists(path):
        os.remove(path)
    return f"no file at {path}"


def truncated(source, path, top):
    size = os.path.getsize(source.path)
    with open(source.path, "rb") as whole, open(path, "wb") as half:
        half.write(whole.read(size // 2))
    return f"the first {size // 2} of {size} bytes of the start GDS"


def row(name, result):
    """A pattern for a line of the check's layer table, from the layer's name and GDS numbers."""
    label, numbers = name.split()
    return rf"^\s+{re.escape(label)}\s+{numbers}\s+(frozen|may differ)\s+{result}\s"


# Cases as name, writer, exit code due and patterns that the output must hold
CASES = [
    ("control_metal_change", edited(metal_change), 0,
     [row("Metal3.drawing 30/0", "differs"), row("Via2.drawing 29/0", "differs"),
      row("Metal2.filler 10/22", "differs"), row("Metal1.filler 8/22", "differs"), r"gds-compare: PASS"]),
    ("activ_shape_moved", edited(activ_shape_moved), 1, [row("Activ.drawing 1/0", "DIFFERS")]),
    ("metal5_shape_moved", edited(metal5_shape_moved), 1, [row("Metal5.drawing 67/0", "DIFFERS")]),
    ("cell_moved_one_site", edited(cell_moved_one_site), 1,
     [r"instance \S+ in coswig moved or changed: sg13g2_nand2_1", row("Activ.drawing 1/0", "DIFFERS")]),
    ("activ_fill_removed", edited(activ_fill_removed), 1,
     [row("Activ.filler 1/22", "DIFFERS"), row("GatPoly.filler 5/22", "DIFFERS")]),
    ("metal5_fill_changed", edited(metal5_fill_changed), 1, [row("Metal5.filler 67/22", "DIFFERS")]),
    ("unnamed_layer_shape", edited(unnamed_layer_shape), 1, [row("unnamed 250/0", "DIFFERS")]),
    ("pin_label_changed", edited(pin_label_changed), 1, [r"text 134/25 '\S+_x'"]),
    ("missing_final_gds", no_file, 2, [r"FAIL: cannot compare: no GDS"]),
    ("truncated_final_gds", truncated, 2, [r"FAIL: cannot compare: cannot read"]),
]


def main():
    parser = argparse.ArgumentParser(description="Run the GDS comparison on bad inputs made from a start GDS.")
    parser.add_argument("--gds", required=True, help="the start GDS that the bad inputs are made from")
    parser.add_argument("--top", default="coswig")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--keep", action="store_true", help="keep the bad GDS files")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    check = os.path.join(PROJECT, "scripts", "gds_compare.py")

    # Read the start layout once
    step(f"reading {args.gds}")
    if not os.path.isfile(args.gds):
        sys.exit(f"gds-compare-bad-input: no GDS {args.gds}")
    source = argparse.Namespace(path=args.gds, layout=db.Layout(), options=db.SaveLayoutOptions())
    source.layout.read(args.gds)
    source.options.write_context_info = False

    results = []
    for name, write, expected, patterns in CASES:
        began = time.time()

        # Write the case's final GDS
        final = os.path.join(args.work, f"{name}.gds")
        step(f"{name}: {write(source, final, args.top)}")

        # Run the check on it
        log = os.path.join(args.work, f"{name}.log")
        command = [sys.executable, check, "--start", args.gds, "--final", final, "--top", args.top,
                   "--threads", str(args.threads), "--work", os.path.join(args.work, name)]
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        output = open(log).read()
        lines = output.splitlines()
        missing = [pattern for pattern in patterns if not re.search(pattern, output, re.M)]
        good = code == expected and not missing
        step(f"{name}: {lines[-1] if lines else '(no output)'}")
        if good:
            step(f"{name}: {'PASS' if expected == 0 else 'FAIL'} as it must (exit {code}, {time.time() - began:.0f} s)")
        else:
            step(f"{name}: MISS, exit {code} where {expected} was due" +
                 (f", no line matches {' or '.join(missing)}" if missing else "") + f", see {log}")
        results.append((name, expected, good))
        if os.path.exists(final) and not args.keep:
            os.remove(final)

    # Judge
    controls = [good for name, expected, good in results if expected == 0]
    bad = [good for name, expected, good in results if expected != 0]
    misses = [name for name, expected, good in results if not good]
    step(f"{controls.count(True)} of {len(controls)} controls passed, {bad.count(True)} of {len(bad)} bad inputs failed")
    if misses:
        step(f"FAIL: missed {', '.join(misses)}")
        return 1
    step("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

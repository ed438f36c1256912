#!/usr/bin/env python3
# GDS comparison of a metal-only release

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Mask layers that a metal-only release may change. Every datatype of
# these layers (pins, labels, fill, blockages) may differ, and every
# other layer, named or not, must be identical.
METAL_ONLY = ("Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3")

START_TIME = time.time()


class CompareError(Exception):
    pass


def step(message):
    print(f"gds-compare: {message}", flush=True)


def read_layer_properties(path):
    """Return {(layer, datatype): name} from the kit's KLayout layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise CompareError(f"no named layers in {path}")
    return names


def read_layer_map(path):
    """Return {(layer, datatype): names} from the kit's stream layer map."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read the layer map {path}: {error}")
    names = collections.defaultdict(set)
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit() or not fields[3].isdigit():
            continue

        # Label rows name their layer in the second column (Metal1/PIN)
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        names[(int(fields[2]), int(fields[3]))].add(name)
    if not names:
        raise CompareError(f"no layers in {path}")
    return names


def classify(layers, properties, layer_map):
    """Return {(layer, datatype): (name, may_differ)}, or raise where the two kit files disagree."""
    families = {name.split(".")[0] for name in properties.values()}
    missing = [name for name in METAL_ONLY if name not in families]
    if missing:
        raise CompareError(f"the layer properties name no {', '.join(missing)}")
    classes = {}
    for key in sorted(layers):
        name = properties.get(key)
        from_properties = name is not None and name.split(".")[0] in METAL_ONLY
        from_map = {family in METAL_ONLY for family in layer_map.get(key, ())}
        if len(from_map) > 1 or (name is not None and from_map and from_map != {from_properties}):
            raise CompareError(f"cannot classify {key[0]}/{key[1]}: the layer properties call it {name}, "
                               f"the layer map {' '.join(sorted(layer_map[key]))}")
        if name is None:
            name = "/".join(sorted(layer_map[key])) if key in layer_map else "unnamed"
        classes[key] = (name, from_properties or from_map == {True})
    return classes


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise CompareError(f"{path} has no cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        raise CompareError(f"{path} has top cells besides {top_name}: {' '.join(others[:10])}")
    return layout


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CompareError(f"layer '{info}' has no GDS layer and datatype")
        keys[(info.layer, info.datatype)] = index
    return keys


def base_cells(layout, frozen_indexes):
    """Names of the cells whose layout, with their children, holds a shape on a frozen layer."""
    carrying = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(layer).is_empty() for layer in frozen_indexes) or \
                any(child in carrying for child in cell.each_child_cell()):
            carrying.add(cell_index)
    return {layout.cell(index).name for index in carrying}


def cell_contents(layout, top_name, base_names, frozen_indexes):
    """Per cell name: the instances of base cells and the texts on frozen layers as counted keys, and
    the instance names that the GDS properties give for each key."""
    top = layout.cell(top_name)
    contents = {}
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(cell_index)
        keys = collections.Counter()
        names = collections.defaultdict(list)
        for instance in cell.each_inst():
            master = layout.cell(instance.cell_index).name
            if master not in base_names:
                continue
            place = str(instance.dcplx_trans)
            if instance.is_regular_array():
                place += f" array {instance.na} x {instance.nb} by {instance.da} and {instance.db}"
            key = ("instance", master, place)
            keys[key] += 1
            if instance.prop_id:
                names[key].append(" ".join(str(value) for _, value in layout.properties(instance.prop_id)))
        for (layer, datatype), index in frozen_indexes.items():
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                keys[("text", f"{layer}/{datatype} '{shape.text_string}'", str(shape.text_dtrans))] += 1
        contents[cell.name] = (keys, names)
    return contents


def compare_cells(start, final, top_name, classes):
    """Return lines that describe each instance or frozen text that differs, cell by cell."""
    frozen = {key for key, (name, may_differ) in classes.items() if not may_differ}
    sides = []
    for layout in (start, final):
        indexes = {key: index for key, index in layer_keys(layout).items() if key in frozen}
        sides.append((layout, indexes, base_cells(layout, indexes.values())))
    base_names = sides[0][2] | sides[1][2]
    start_contents = cell_contents(start, top_name, base_names, sides[0][1])
    final_contents = cell_contents(final, top_name, base_names, sides[1][1])
    step(f"{len(base_names)} cells hold frozen layers; {sum(start_contents[top_name][0].values())} of their "
         f"instances and frozen texts in {top_name} in the start GDS, "
         f"{sum(final_contents[top_name][0].values())} in the final GDS")
    differences = []
    for cell in sorted(set(start_contents) & set(final_contents)):
        (start_keys, start_names), (final_keys, final_names) = start_contents[cell], final_contents[cell]
        removed = start_keys - final_keys
        added = final_keys - start_keys

        # Pair a removed and an added instance of one name as a move
        added_by_name = {name: key for key in added for name in final_names.get(key, ())}
        moved = set()
        for key in sorted(removed):
            for name in start_names.get(key, ()):
                if name in added_by_name:
                    other = added_by_name.pop(name)
                    moved.add((key, name))
                    moved.add((other, name))
                    differences.append(f"instance {name} in {cell} moved or changed: {key[1]} at {key[2]} "
                                       f"in the start GDS, {other[1]} at {other[2]} in the final GDS")
        for label, keys in (("only in the start GDS", removed), ("only in the final GDS", added)):
            for key, count in sorted(keys.items()):
                names = start_names if keys is removed else final_names
                count -= sum(1 for name in names.get(key, ()) if (key, name) in moved)
                if count > 0:
                    kind, what, where = key
                    differences.append(f"{kind} {what} at {where} in {cell} {label}" +
                                       (f" ({count} times)" if count > 1 else ""))
    return differences


# Worker state, inherited over fork so that each worker reads no file
WORK = {}


def xor_layer(key):
    """XOR one layer of the two layouts; return (key, shape count, area in um2, seconds, error)."""
    began = time.time()
    try:
        start, final, top_name, work = WORK["start"], WORK["final"], WORK["top"], WORK["work"]
        if "store" not in WORK:
            WORK["store"] = db.DeepShapeStore()
            WORK["store"].threads = 1
        store = WORK["store"]
        regions = []
        for layout in (start, final):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.cell(top_name).begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * start.dbu * start.dbu
        if count:
            output = db.Layout()
            output.dbu = start.dbu
            cell = output.create_cell(top_name)
            cell.shapes(output.layer(key[0], key[1])).insert(difference)
            output.write(os.path.join(work, f"xor_{key[0]}_{key[1]}.gds"))
        return key, count, area, time.time() - began, None
    except Exception as error:
        return key, 0, 0.0, time.time() - began, f"{type(error).__name__}: {error}"


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer for a metal-only change.")
    parser.add_argument("--start", required=True, help="the GDS of the release that is fixed")
    parser.add_argument("--final", required=True, help="the GDS of the metal-only fix")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4, help="layers compared at once")
    parser.add_argument("--work", required=True, help="folder for the XOR shapes and the report")
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "sg13g2.map"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for old in os.listdir(args.work):
        if old.startswith("xor_") and old.endswith(".gds"):
            os.remove(os.path.join(args.work, old))

    # Read the kit's layer names
    properties = read_layer_properties(args.layer_properties)
    layer_map = read_layer_map(args.layer_map)
    step(f"{len(properties)} layers named in {args.layer_properties}, {len(layer_map)} in {args.layer_map}")

    # Read both layouts
    step(f"reading the start GDS {args.start}")
    start = read_gds(args.start, args.top)
    step(f"reading the final GDS {args.final}")
    final = read_gds(args.final, args.top)
    if abs(start.dbu - final.dbu) > 1e-12:
        raise CompareError(f"database units differ: {start.dbu} and {final.dbu} um")

    # Classify every layer of either layout
    keys = set(layer_keys(start)) | set(layer_keys(final))
    classes = classify(keys, properties, layer_map)
    unnamed = [f"{layer}/{datatype}" for (layer, datatype), (name, _) in sorted(classes.items()) if name == "unnamed"]
    step(f"{len(classes)} layers, {sum(may for _, may in classes.values())} of them may differ")
    if unnamed:
        step(f"layers that the kit does not name, held as frozen: {' '.join(unnamed)}")

    # Compare the instances of cells that hold frozen layers, and frozen texts
    step("comparing cell instances and texts on frozen layers")
    began = time.time()
    cell_differences = compare_cells(start, final, args.top, classes)
    for line in cell_differences[:40]:
        step(f"  {line}")
    if len(cell_differences) > 40:
        step(f"  and {len(cell_differences) - 40} more")
    step(f"{len(cell_differences)} instance or text differences ({time.time() - began:.0f} s)")

    # XOR every layer, largest first, on forked workers
    weight = collections.Counter()
    for layout in (start, final):
        for key, index in layer_keys(layout).items():
            weight[key] += sum(cell.shapes(index).size() for cell in layout.each_cell())
    order = sorted(keys, key=lambda key: -weight[key])
    step(f"XOR of {len(order)} layers on {args.threads} workers")
    WORK.update(start=start, final=final, top=args.top, work=args.work)
    results = {}
    errors = []
    if args.threads > 1:
        pool = concurrent.futures.ProcessPoolExecutor(args.threads, mp_context=multiprocessing.get_context("fork"))
        outcomes = (future.result() for future in
                    concurrent.futures.as_completed([pool.submit(xor_layer, key) for key in order]))
    else:
        pool = None
        outcomes = map(xor_layer, order)
    for key, count, area, seconds, error in outcomes:
        name, may_differ = classes[key]
        if error:
            errors.append(f"{name} {key[0]}/{key[1]}: {error}")
            step(f"layer {name} {key[0]}/{key[1]}: ERROR {error}")
            continue
        results[key] = (count, area)
        state = "same" if count == 0 else f"{count} shapes, {area:.3f} um2 differ"
        step(f"[{len(results) + len(errors)}/{len(order)}] {name} {key[0]}/{key[1]}: {state} ({seconds:.0f} s)")
    if pool:
        pool.shutdown()
    if errors:
        raise CompareError(f"{len(errors)} layers could not be compared: {errors[0]}")

    # Report every layer
    report = []
    failed = []
    for key in sorted(classes):
        name, may_differ = classes[key]
        count, area = results[key]
        rule = "may differ" if may_differ else "frozen"
        if count == 0:
            state = "same"
        elif may_differ:
            state = "differs"
        else:
            state = "DIFFERS"
            failed.append(f"{name} {key[0]}/{key[1]}")
        report.append(f"{name:<24} {key[0]:>3}/{key[1]:<3} {rule:<10} {state:<8} {count:>9} {area:>14.3f}")
    header = f"{'layer':<24} {'gds':>7} {'rule':<10} {'result':<8} {'shapes':>9} {'xor um2':>14}"
    step("per layer, XOR of start and final:")
    for line in [header] + report:
        print(f"  {line}", flush=True)
    with open(os.path.join(args.work, "gds_compare.txt"), "w") as handle:
        handle.write("\n".join([header] + report + [""] + cell_differences) + "\n")

    # Judge
    seconds = time.time() - START_TIME
    step(f"time taken {seconds:.0f} s")
    reasons = []
    if failed:
        more = f" and {len(failed) - 8} more" if len(failed) > 8 else ""
        reasons.append(f"frozen layers differ: {', '.join(failed[:8])}{more}")
    if cell_differences:
        reasons.append(f"instance or frozen text differences: {len(cell_differences)}")
    if reasons:
        step(f"FAIL: {'; '.join(reasons)}")
        return 1
    changed = sum(1 for count, _ in results.values() if count)
    step(f"PASS: {len(classes)} layers compared, {changed} differ, all of them on Metal1 to Metal4 or Via1 to Via3; "
         f"instances and frozen texts identical")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        step(f"time taken {time.time() - START_TIME:.0f} s")
        reason = error if isinstance(error, CompareError) else f"{type(error).__name__}: {error}"
        step(f"FAIL: cannot compare: {reason}")
        sys.exit(2)

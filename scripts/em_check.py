#!/usr/bin/env python3
# Supply current density check
import argparse
import csv
import glob
import os
import re
import sys
import time
from collections import defaultdict

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 50.0
TOLERANCE = 0.01
REACH = 5.0
PIN_REACH = 1.89


def fail(message):
    print(f"em: FAIL: {message}", flush=True)
    sys.exit(1)


def open_text(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")
    return open(path).read()


def read_tech(path):
    """Return the metal and cut layers in order, and each one's current limit."""
    text = open_text(path, "technology LEF")
    layers = []
    limits = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1[ \t]*$", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        rule = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if rule:
            try:
                limits[name] = float(rule.group(1))
            except ValueError:
                fail(f"cannot read the DCCURRENTDENSITY rule of {name} in {path}: '{rule.group(1).strip()}'")
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)(.*?)^END\s+\1[ \t]*$", text, re.M | re.S):
        vias[name] = lef_via_cuts(body, dict(layers))
    return layers, limits, vias


def lef_via_cuts(body, kinds):
    """Return the cut centres of a via drawn as rectangles, and its metal plates, in microns."""
    return via_from_rects(lef_rects(body), kinds)


def lef_rects(body):
    """Return the rectangles of a LEF pin or via with their layers."""
    rects = []
    layer = None
    for word, name, *corners in re.findall(r"\b(LAYER|RECT)\s+(?:MASK\s+\d+\s+)?(\S+)(?:\s+(\S+)\s+(\S+)\s+(\S+))?\s*;", body):
        if word == "LAYER":
            layer = name
        else:
            rects.append((layer, float(name), *(float(value) for value in corners)))
    return rects


def via_from_rects(rects, kinds):
    cuts = defaultdict(list)
    plates = []
    for layer, x0, y0, x1, y1 in rects:
        if kinds.get(layer) == "CUT":
            cuts[layer].append(((x0 + x1) / 2, (y0 + y1) / 2))
        else:
            plates.append((layer, x0, y0, x1, y1))
    return {"cuts": dict(cuts), "plates": plates}


def transform(orient, width, height, x, y):
    """Place a point of a master drawn at the origin, by DEF orientation."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def read_macro_pins(paths):
    """Return each master's size, its pins' rectangles by layer, and whether it is a pad."""
    masters = {}
    for path in paths:
        text = open_text(path, "LEF")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1[ \t]*$", body, re.M | re.S):
                pins[pin] = lef_rects(pin_body)
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), pins, bool(re.search(r"\bCLASS\s+PAD\b", body)))
    return masters


class Layout:
    """Supply wires, vias and macro pins of a DEF, by net and layer."""

    def __init__(self, path, layers, lef_vias, masters):
        text = open_text(path, "DEF")
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        self.kinds = dict(layers)
        self.cut_below = {}
        for index, (name, kind) in enumerate(layers):
            if kind == "CUT" and 0 < index < len(layers) - 1:
                self.cut_below[(layers[index - 1][0], layers[index + 1][0])] = name
        self.vias = dict(lef_vias)
        self.read_vias(text)
        self.rects = defaultdict(lambda: defaultdict(list))
        self.placed_vias = defaultdict(lambda: defaultdict(list))
        self.nets = set()
        components = self.read_components(text, masters)
        self.pads = []
        for master, placed in components.items():
            width, height, _, pad = masters[master]
            for _, x, y, orient in placed:
                if pad:
                    turned = orient in ("W", "E", "FW", "FE")
                    self.pads.append((x, y, x + (height if turned else width), y + (width if turned else height)))
        section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
        if not section:
            fail(f"{path} has no SPECIALNETS section")
        for statement in re.split(r";\s*\n", section.group(1)):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if match:
                self.read_net(match.group(1), match.group(2), components, masters)

    def read_vias(self, text):
        section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
        if not section:
            return
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, body = match.groups()
            rule = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*?"
                             r"\+\s*CUTSPACING\s+(\d+)\s+(\d+).*?\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body, re.S)
            if rule:
                width, height, bottom, cut, top, space_x, space_y = rule.groups()[:7]
                enclosure = [int(value) / self.units for value in rule.groups()[7:]]
                rows, columns = (int(value) for value in re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body).groups())
                origin = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", body)
                offset = re.search(r"\+\s*OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", body)
                if offset and any(int(value) for value in offset.groups()):
                    fail(f"via {name} has an OFFSET, which this check does not read")
                cut_x, cut_y = int(width) / self.units, int(height) / self.units
                pitch_x = cut_x + int(space_x) / self.units
                pitch_y = cut_y + int(space_y) / self.units
                base_x, base_y = ((int(value) / self.units for value in origin.groups()) if origin else (0.0, 0.0))
                half_x = ((columns - 1) * pitch_x + cut_x) / 2
                half_y = ((rows - 1) * pitch_y + cut_y) / 2
                centres = [(base_x + (column - (columns - 1) / 2) * pitch_x, base_y + (row - (rows - 1) / 2) * pitch_y)
                           for row in range(rows) for column in range(columns)]
                plates = [(layer, base_x - half_x - grow_x, base_y - half_y - grow_y, base_x + half_x + grow_x, base_y + half_y + grow_y)
                          for layer, grow_x, grow_y in ((bottom, *enclosure[:2]), (top, *enclosure[2:]))]
                self.vias[name] = {"cuts": {cut: centres}, "plates": plates}
                continue
            rects = [(layer, *(int(value) / self.units for value in corners)) for layer, *corners in
                     re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
            self.vias[name] = via_from_rects(rects, self.kinds)
            if not self.vias[name]["cuts"]:
                fail(f"cannot read the cuts of via {name}")

    def read_components(self, text, masters):
        components = defaultdict(list)
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        for name, master, x, y, orient in re.findall(
                r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section.group(1)):
            if master in masters:
                components[master].append((name.replace("\\", ""), int(x) / self.units, int(y) / self.units, orient))
        return components

    def add_rect(self, net, layer, x0, y0, x1, y1):
        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        for bin_x in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for bin_y in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.rects[(net, layer)][(bin_x, bin_y)].append(box)

    def read_net(self, net, body, components, masters):
        if not re.search(r"\+\s*USE\s+(POWER|GROUND)\b", body):
            return
        self.nets.add(net)

        # Add macro and pad supply pins on this net
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]):
            for master, placed in components.items():
                width, height, pins, _ = masters[master]
                if pin not in pins:
                    continue
                for name, x, y, orient in placed:
                    if instance != "*" and instance != name:
                        continue
                    for layer, x0, y0, x1, y1 in pins[pin]:
                        corner0 = transform(orient, width, height, x0, y0)
                        corner1 = transform(orient, width, height, x1, y1)
                        self.add_rect(net, layer, x + corner0[0], y + corner0[1], x + corner1[0], y + corner1[1])

        # Add the routed wires and vias
        for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", body)[1:]:
            words = re.findall(r"\(|\)|[^\s()]+", path)
            if len(words) < 2:
                continue
            layer, width = words[0], int(words[1]) / self.units
            points = []
            index = 2
            while index < len(words):
                word = words[index]
                if word == "(":
                    x, y = words[index + 1], words[index + 2]
                    x = points[-1][0] if x == "*" else int(x) / self.units
                    y = points[-1][1] if y == "*" else int(y) / self.units
                    points.append((x, y))
                    index = words.index(")", index) + 1
                elif word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON", "VIA"):
                    fail(f"net {net} holds a {words[index + 1]}, which this check does not read")
                elif word == "+":
                    break
                elif word in self.vias:
                    x, y = points[-1]
                    self.placed_vias[net][word].append((x, y))
                    for plate, x0, y0, x1, y1 in self.vias[word]["plates"]:
                        self.add_rect(net, plate, x + x0, y + y0, x + x1, y + y1)
                    index += 1
                else:
                    fail(f"cannot read '{word}' in the routing of net {net}")
            half = width / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                self.add_rect(net, layer, x0 - half, y0 - half, x1 + half, y1 + half)

    def in_pad(self, *points):
        return any(all(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points) for box in self.pads)

    def shapes(self, net, layer, x0, y0, x1, y1):
        bins = self.rects.get((net, layer), {})
        found = set()
        for bin_x in range(int(min(x0, x1) // BIN), int(max(x0, x1) // BIN) + 1):
            for bin_y in range(int(min(y0, y1) // BIN), int(max(y0, y1) // BIN) + 1):
                found.update(bins.get((bin_x, bin_y), ()))
        return found

    def width(self, net, layer, x0, y0, x1, y1):
        """Return the narrowest cross-section along a segment, or None where no shape covers it.

        Where shapes overlap, the widest one counts at that place. The solver
        threads a rail's current through slanted segments between the nodes
        of the cells' pins, which the rail overlaps. Such a segment is judged
        at the widest wire within half a row of it, which is the rail.
        """
        if x0 != x1 and y0 != y1:
            low_x, high_x = sorted((x0, x1))
            low_y, high_y = sorted((y0, y1))
            across = [min(box[2] - box[0], box[3] - box[1]) for box in self.shapes(net, layer, x0, y0, x1, y1)
                      if box[0] - PIN_REACH <= high_x and low_x <= box[2] + PIN_REACH
                      and box[1] - PIN_REACH <= high_y and low_y <= box[3] + PIN_REACH]
            return max(across) if across else None
        horizontal = y0 == y1
        start, end = sorted((x0, x1) if horizontal else (y0, y1))
        level = y0 if horizontal else x0
        pieces = []
        for box in self.shapes(net, layer, x0, y0, x1, y1):
            low, high, side_low, side_high = (box[0], box[2], box[1], box[3]) if horizontal else (box[1], box[3], box[0], box[2])
            if side_low - TOLERANCE <= level <= side_high + TOLERANCE and high >= start - TOLERANCE and low <= end + TOLERANCE:
                pieces.append((low - TOLERANCE, high + TOLERANCE, side_high - side_low))
        if not pieces:
            return None
        cuts = sorted({start, end} | {value for low, high, _ in pieces for value in (low, high) if start < value < end})
        narrowest = None
        for left, right in zip(cuts, cuts[1:]):
            middle = (left + right) / 2
            covering = [width for low, high, width in pieces if low <= middle <= high]
            if not covering:
                return None
            narrowest = max(covering) if narrowest is None else min(narrowest, max(covering))
        if narrowest is None:
            covering = [width for low, high, width in pieces if low <= start <= high]
            narrowest = max(covering) if covering else None
        return narrowest


def share_cuts(layout, net, cut, nodes):
    """Give each via node the cuts of its via that lie nearest to it, and name the node that carries its current.

    The solver places a via's nodes on its own grid, up to a few microns off
    the cut array, so each node is taken to the nearest via within REACH.
    """
    arrays = []
    by_bin = defaultdict(list)
    for name, points in layout.placed_vias[net].items():
        centres = layout.vias[name]["cuts"].get(cut)
        if not centres:
            continue
        for x, y in points:
            cuts = [(x + dx, y + dy) for dx, dy in centres]
            box = (min(c[0] for c in cuts), min(c[1] for c in cuts), max(c[0] for c in cuts), max(c[1] for c in cuts))
            arrays.append((box, cuts))
            for bin_x in range(int((box[0] - REACH) // BIN), int((box[2] + REACH) // BIN) + 1):
                for bin_y in range(int((box[1] - REACH) // BIN), int((box[3] + REACH) // BIN) + 1):
                    by_bin[(bin_x, bin_y)].append(len(arrays) - 1)
    members = defaultdict(list)
    for node in nodes:
        best = None
        for index in by_bin.get((int(node[0] // BIN), int(node[1] // BIN)), ()):
            box = arrays[index][0]
            distance = max(box[0] - node[0], 0, node[0] - box[2]) ** 2 + max(box[1] - node[1], 0, node[1] - box[3]) ** 2
            if distance <= REACH ** 2 and (best is None or distance < best[0]):
                best = (distance, index)
        if best:
            members[best[1]].append(node)
    shares = defaultdict(int)
    owner = {}
    for index, inside in members.items():
        for cx, cy in arrays[index][1]:
            nearest = min(inside, key=lambda node: (node[0] - cx) ** 2 + (node[1] - cy) ** 2)
            shares[nearest] += 1

        # Hand a node that got no cut to the nearest node that did
        holders = [node for node in inside if shares[node]]
        for node in inside:
            owner[node] = node if shares[node] else min(holders, key=lambda other: (other[0] - node[0]) ** 2 + (other[1] - node[1]) ** 2)
    return shares, owner


def main():
    parser = argparse.ArgumentParser(description="Check supply wire and via currents against the technology LEF's DC current density rules.")
    parser.add_argument("--ir", required=True, help="folder of NET.current.csv files from the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the currents were solved on")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro and pad LEFs with supply pins")
    args = parser.parse_args()
    start = time.time()

    # Read the rules and the layout
    layers, limits, lef_vias = read_tech(args.tech_lef)
    print(f"em: {args.tech_lef}: limits " + ", ".join(f"{name} {value:g}" for name, value in limits.items()), flush=True)
    masters = read_macro_pins(args.lef)
    layout = Layout(args.def_file, layers, lef_vias, masters)
    print(f"em: {args.def_file}: supply nets {' '.join(sorted(layout.nets))}, read in {time.time() - start:.0f} s", flush=True)
    files = sorted(glob.glob(os.path.join(args.ir, "*.current.csv")))
    if not files:
        fail(f"no *.current.csv in {args.ir}")

    worst = {}
    faults = []
    for path in files:
        net = os.path.basename(path)[:-len(".current.csv")]
        if net not in layout.nets:
            fail(f"{path}: {net} is no supply net of {args.def_file}")
        with open(path) as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames is None or [name.strip() for name in reader.fieldnames] != COLUMNS:
                fail(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
            reader.fieldnames = COLUMNS
            rows = list(reader)
        if not rows:
            fail(f"{path} holds no segment")

        # Sort segments from vias
        wires = []
        vias = defaultdict(lambda: defaultdict(float))
        order = {name: index for index, (name, _) in enumerate(layers)}
        for number, row in enumerate(rows, 2):
            try:
                x0, y0, x1, y1 = (float(row[key]) for key in (COLUMNS[1], COLUMNS[2], COLUMNS[4], COLUMNS[5]))
                amperes = abs(float(row["Current"]))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot read {list(row.values())}")
            lower, upper = row["Node0 Layer"], row["Node1 Layer"]
            if lower == upper:
                if (x0, y0) != (x1, y1):
                    wires.append((lower, x0, y0, x1, y1, amperes))
                continue
            cut = layout.cut_below.get((lower, upper)) or layout.cut_below.get((upper, lower))
            if cut is None:
                fail(f"{path}:{number}: no cut layer joins {lower} and {upper}")

            # Gather the resistors that meet at one node above the cuts
            top = (x1, y1) if order[upper] > order[lower] else (x0, y0)
            vias[cut][top] += amperes

        # Judge each wire by its width
        unmatched = defaultdict(int)
        pad_metal = defaultdict(int)
        for layer, x0, y0, x1, y1, amperes in wires:
            if layer not in limits:
                fail(f"{path}: layer {layer} has no DCCURRENTDENSITY rule")
            width = layout.width(net, layer, x0, y0, x1, y1)
            if not width and layout.in_pad((x0, y0), (x1, y1)):
                pad_metal[layer] += 1
                continue
            if not width:
                unmatched[layer] += 1
                if unmatched[layer] <= 10:
                    print(f"em: {net} {layer}: no wire holds the segment ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            ratio = 1e3 * amperes / width / limits[layer]
            if ratio > worst.get((net, layer), (-1,))[0]:
                worst[(net, layer)] = (ratio, f"{1e3 * amperes:.4g} mA in {width:g} um at ({x0:g}, {y0:g})")
        print(f"em: {net}: {len(wires)} wire segments judged, read in {time.time() - start:.0f} s", flush=True)

        # Judge each via by its cuts
        for cut, items in vias.items():
            if cut not in limits:
                fail(f"{path}: layer {cut} has no DCCURRENTDENSITY rule")
            shares, owner = share_cuts(layout, net, cut, list(items))
            carried = defaultdict(float)
            for node, amperes in items.items():
                carried[owner.get(node, node)] += amperes
            for node, amperes in carried.items():
                cuts = shares.get(node, 0)
                if cuts == 0:
                    unmatched[cut] += 1
                    if unmatched[cut] <= 10:
                        print(f"em: {net} {cut}: no via cut lies at ({node[0]:g}, {node[1]:g})")
                    continue
                ratio = 1e3 * amperes / cuts / limits[cut]
                if ratio > worst.get((net, cut), (-1,))[0]:
                    worst[(net, cut)] = (ratio, f"{1e3 * amperes:.4g} mA in {cuts} cuts at ({node[0]:g}, {node[1]:g})")
        print(f"em: {net}: {sum(len(items) for items in vias.values())} via nodes judged", flush=True)
        # Leave the pad cells' own metal to the kit
        if pad_metal:
            print(f"em: {net}: not judged, inside pad cells and on none of their pins: "
                  + ", ".join(f"{count} on {layer}" for layer, count in pad_metal.items()), flush=True)
        for layer, count in unmatched.items():
            faults.append(f"{net} {layer}: {count} items match no shape of the layout and cannot be judged")

    # Report the worst item per layer
    order = [name for name, _ in layers]
    print(f"{'net':8} {'layer':10} {'limit':>10} {'worst':>8}  item")
    for (net, layer), (ratio, text) in sorted(worst.items(), key=lambda item: (item[0][0], order.index(item[0][1]))):
        unit = "mA/cut" if dict(layers)[layer] == "CUT" else "mA/um"
        print(f"{net:8} {layer:10} {limits[layer]:>4g} {unit:6} {100 * ratio:7.1f}%  {text}")
        if ratio > 1:
            faults.append(f"{net} {layer} at {100 * ratio:.0f}% of its limit: {text}")
    print(f"em: finished in {time.time() - start:.0f} s", flush=True)
    if faults:
        for fault in faults:
            print(f"em: {fault}")
        fail(f"{len(faults)} faults")
    print(f"em: PASS, every supply wire and via of {len(files)} nets within the technology LEF's limits")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Pinout table from the layout
import argparse
import os
import re
import sys

SIDES = ("west", "south", "east", "north")
PAD_COUNT = 73


def fail(message):
    print(f"pinout: FAIL: {message}", flush=True)
    sys.exit(1)


def read_def(path):
    """Return the die, the pads, the bond pads, the pins and the pad supply nets."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    text = open(path).read().replace("\\", "")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # Pads and bond pads
    pads = {}
    bond_pads = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, master, x, y = match.groups()
        if master.startswith("sg13g2_IOPad"):
            pads[name] = master
        elif name.startswith("IO_BOND_"):
            bond_pads[name] = (int(x) / units, int(y) / units)

    # Pins and the centre of each of their shapes
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";\n"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+", statement)
        if not head:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        shapes = []
        for shape in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", statement):
            layer, x0, y0, x1, y1, x, y = shape.groups()
            size = ((int(x1) - int(x0)) / units, (int(y1) - int(y0)) / units)
            centre = ((int(x) + (int(x0) + int(x1)) / 2) / units, (int(y) + (int(y0) + int(y1)) / 2) / units)
            shapes.append((layer, centre, size))
        if not shapes:
            fail(f"pin {head.group(1)} has no placed shape facing north")
        pins[head.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)

    # Supply nets on the pads' own supply pins
    supplies = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for statement in (section.group(1) if section else "").split(";\n"):
        net = re.search(r"-\s+(\S+)", statement)
        for pin in re.findall(r"\(\s*\*\s+(iovdd|iovss|vdd|vss)\s*\)", statement):
            supplies[pin] = net.group(1)
    for pin in ("iovdd", "iovss", "vdd", "vss"):
        if pin not in supplies:
            fail(f"no supply net on the pads' {pin} pins")
    return die, pads, bond_pads, pins, supplies


def read_list_table(text, heading):
    """Rows of the first list-table under a section heading."""
    section = re.search(rf"^{re.escape(heading)}\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.M | re.S)
    if not section:
        fail(f"no section {heading}")
    table = re.search(r"^\.\. list-table::.*?\n((?:[ \t]+\S.*\n|[ \t]*\n)*)", section.group(1), re.M)
    if not table:
        fail(f"no table in section {heading}")
    rows = []
    for row in re.split(r"^   \* ", table.group(1), flags=re.M)[1:]:
        cells = [" ".join(cell.split()) for cell in re.split(r"^\s*-(?: |$)", row.strip(), flags=re.M)[1:]]
        rows.append(cells)
    if len(rows) < 2:
        fail(f"no table in section {heading}")
    return rows[1:]


def names(cell):
    return [re.sub(r"\[.*\]", "", name) for name in re.findall(r"``([^`]+)``", cell)]


def board_timing(path, ports):
    """The Board timing row that applies to each port."""
    if not os.path.isfile(path):
        fail(f"no interface document {path}")
    text = open(path).read()
    budgets = read_list_table(text, "Board timing")
    clocks = {row[0].replace("``", ""): row[3] for row in read_list_table(text, "Ports") if len(row) > 3}
    timing = {}
    for port in ports:
        base = re.sub(r"\[\d+\]$", "", port)
        rows = [row[0] for row in budgets if base in names(row[0])]
        references = [row[0] for row in budgets if base in names(row[1])]
        if rows:
            timing[port] = "; ".join(rows)
        elif references:
            timing[port] = "reference of " + "; ".join(references)
        else:
            static = [clock for name, clock in clocks.items() if re.sub(r"\[.*\]", "", name) == base]
            if not static or not static[0]:
                fail(f"{port} is in no row of the Board timing table")
            timing[port] = f"none ({static[0]})"
    return timing


def side_of(point, die):
    distances = {"west": point[0] - die[0], "east": die[2] - point[0],
                 "south": point[1] - die[1], "north": die[3] - point[1]}
    return min(distances, key=distances.get)


def ring(die, pads, bond_pads, pins, supplies):
    """Every pad with its bond pad and pin, counter-clockwise from the north end of the west row."""
    centres = {}
    for name, (x, y) in bond_pads.items():
        centres[name] = (x, y)

    # Find the bond pad under each pin shape
    bonded = {}
    for pin, (direction, use, shapes) in pins.items():
        for layer, centre, size in shapes:
            matches = [name for name, (x, y) in bond_pads.items()
                       if abs(x + size[0] / 2 - centre[0]) < 0.001 and abs(y + size[1] / 2 - centre[1]) < 0.001]
            if len(matches) != 1:
                fail(f"pin {pin} shape at {centre} lies on {len(matches)} bond pads")
            if matches[0] in bonded:
                fail(f"bond pad {matches[0]} carries {bonded[matches[0]][0]} and {pin}")
            bonded[matches[0]] = (pin, layer, centre)

    rows = []
    for bond_pad, (pin, layer, centre) in bonded.items():
        pad = bond_pad[len("IO_BOND_"):]
        if pad not in pads:
            fail(f"bond pad {bond_pad} has no pad {pad}")
        direction, use, shapes = pins[pin]
        if use in ("POWER", "GROUND"):
            kind = use.lower()
            core = pin in (supplies["vdd"], supplies["vss"])
            domain = f"{supplies['vdd']} / {supplies['vss']}" if core else f"{supplies['iovdd']} / {supplies['iovss']}"
        else:
            kind = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(direction, direction.lower())
            domain = f"{supplies['iovdd']} / {supplies['iovss']}"
        rows.append({"pad": pad, "cell": pads[pad], "signal": pin, "direction": kind, "domain": domain,
                     "layer": layer, "x": centre[0], "y": centre[1], "side": side_of(centre, die)})
    if len(rows) != PAD_COUNT or len(pads) != PAD_COUNT:
        fail(f"{len(rows)} bonded pads of {len(pads)} pads, expected {PAD_COUNT}")

    # Number the pads around the ring
    order = {"west": lambda row: -row["y"], "south": lambda row: row["x"],
             "east": lambda row: row["y"], "north": lambda row: -row["x"]}
    numbered = []
    for side in SIDES:
        numbered += sorted([row for row in rows if row["side"] == side], key=order[side])
    for number, row in enumerate(numbered, 1):
        row["number"] = number
    return numbered


INTRO = """\
Coswig-DSP pinout
=================

This table is generated by ``scripts/pinout.py`` from the final layout of
run {run}, release {release} (``make pinout``), and ``make pinout-check``
fails when it no longer matches the layout. It lists every one of the
chip's {count} pads in ring order. Pad 1 is the northmost pad of the west
row, and the numbers run counter-clockwise as you look at the die from
above: down the west row, along the south row from west to east, up the
east row and back along the north row from east to west.

The chip is packaged in the 128-lead QFP of the previous part, with each
side's pads bonded to the leads of the same side. The specification gives
no lead number for any pad, so none is listed here. The lead assignment
and the bond diagram are still open.

Every bond pad is 70 um square on TopMetal2, and its centre is given in um
from the die's lower left corner. The die is {width:,g} um wide and
{height:,g} um tall. Every signal pad is driven and received at the I/O
supply, and the ring's supply rails join every pad's supply pins. The last
column names the row of the board timing table in the *Coswig-DSP
interface* (section *Board timing*) that holds the pad's budget. The budgets
of each mode are in the *Coswig-DSP timing constraints* (section *Port
budgets*).
"""


def render(rows, timing, die, run, release):
    lines = [INTRO.format(run=run, release=release, count=len(rows), width=die[2] - die[0], height=die[3] - die[1])]
    for side in SIDES:
        side_rows = [row for row in rows if row["side"] == side]
        signals = sum(1 for row in side_rows if row["direction"] in ("in", "out", "inout"))
        lines.append(f"{side.capitalize()}\n{'-' * len(side)}\n")
        lines.append(f"The {side} row holds {len(side_rows)} pads, {signals} of them signal pads.\n")
        header = ["pad", "cell", "signal", "direction", "supply domain", "x (um)", "y (um)", "board timing row"]
        body = []
        for row in side_rows:
            signal = row["signal"] if row["direction"] in ("power", "ground") else f"``{row['signal']}``"
            body.append([str(row["number"]), f"``{row['cell']}``", signal, row["direction"], row["domain"],
                         f"{row['x']:.1f}", f"{row['y']:.1f}", timing.get(row["signal"], "")])
        widths = [max(len(cells[column]) for cells in [header] + body) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines.append(rule)
        for cells in [header, None] + body:
            if cells is None:
                lines.append(rule)
                continue
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
        lines.append(rule)
        lines.append("")
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pinout table from the layout, or check the committed one against it.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--interface", required=True, help="the interface document, for the board timing rows")
    parser.add_argument("--run", help="the run that made the layout")
    parser.add_argument("--release", help="the release of that layout")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out", help="write the table here")
    group.add_argument("--check", help="compare this committed table with the layout")
    args = parser.parse_args()

    die, pads, bond_pads, pins, supplies = read_def(args.def_file)
    print(f"pinout: {args.def_file}: {len(pads)} pads, {len(bond_pads)} bond pads, {len(pins)} pins", flush=True)
    rows = ring(die, pads, bond_pads, pins, supplies)
    signals = [row["signal"] for row in rows if row["direction"] not in ("power", "ground")]
    timing = board_timing(args.interface, signals)
    for side in SIDES:
        print(f"pinout: {side}: {sum(1 for row in rows if row['side'] == side)} pads", flush=True)

    if args.out:
        if not args.run or not args.release:
            fail("--out needs --run and --release, the run that made the layout and its release")
        with open(args.out, "w") as handle:
            handle.write(render(rows, timing, die, args.run, args.release))
        print(f"pinout: wrote {args.out}", flush=True)
        return

    # Check with the run named in the committed table
    if not os.path.isfile(args.check):
        fail(f"no committed table {args.check}")
    committed = open(args.check).read()
    named = re.search(r"from the final layout of\s+run (\S+),\s+release (\S+) ", committed)
    if not named:
        fail(f"{args.check} names no run and release")
    expected = render(rows, timing, die, named.group(1), named.group(2))
    if committed != expected:
        differing = [f"line {number}: committed '{old}', layout '{new}'" for number, (old, new)
                     in enumerate(zip(committed.splitlines(), expected.splitlines()), 1) if old != new]
        if not differing:
            differing = [f"{len(committed.splitlines())} lines committed, {len(expected.splitlines())} from the layout"]
        fail(f"{args.check} does not match {args.def_file}:\n" + "\n".join(differing[:10]))
    print(f"pinout: {args.check} matches {args.def_file}", flush=True)


if __name__ == "__main__":
    main()

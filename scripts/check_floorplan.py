#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import os
import re
import sys

SIDES = ("west", "east", "north", "south")


def read_def(path):
    """Return die, rows, components, and the pads on each port's net."""
    text = open(path).read().replace("\\", "")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + count_y * max(step_y, 1)) / units))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x) / units, int(y) / units, orient)

    # Pad nets are special nets once the bond pads are placed
    port_pads = {}
    sections = re.findall(r"^(?:SPECIAL)?NETS \d+ ;(.*?)^END (?:SPECIAL)?NETS", text, re.M | re.S)
    for statement in ";".join(sections).split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        ports = [pin for inst, pin in pins if inst == "PIN"]
        pads = [inst for inst, pin in pins if pin == "pad" and not inst.startswith("IO_BOND_")]
        for port in ports:
            port_pads[port] = pads
    return die, rows, components, port_pads


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                sizes[master] = [0.0, 0.0, ""]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master][0:2] = [float(words[1]), float(words[3])]
            elif master and len(words) >= 2 and words[0] == "CLASS":
                sizes[master][2] = words[1]
    return sizes


def read_port_sides(path):
    """Port sides from the Ports table of the interface document."""
    sides = {}
    rows = re.findall(r"\* - ``([a-z_]+)(?:\[\d+:\d+\])?``\n\s+- (?:in|out)\n\s+- (\w+)", open(path).read())
    for port, side in rows:
        sides[port] = side
    return sides


def side_of(x, y, width, height, die):
    centre_x = x + width / 2
    centre_y = y + height / 2
    distances = {
        "west": centre_x - die[0],
        "east": die[2] - centre_x,
        "south": centre_y - die[1],
        "north": die[3] - centre_y,
    }
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--utilization", type=float, nargs=2, default=[45.0, 55.0],
                        help="allowed range of placed utilization, percent")
    parser.add_argument("--halo", type=float, default=6.0, help="least keep-out around a macro, um")
    args = parser.parse_args()

    faults = []
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = read_lef_sizes([
        os.path.join(platform, "sg13g2_stdcell.lef"),
        os.path.join(platform, "sg13g2_io.lef"),
        os.path.join(platform, "bondpad_70x70.lef"),
        os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
        os.path.join(sram, "RM_IHPSG13_1P_512x16_c2_bm_bist.lef"),
    ])

    print(f"reading {args.def_file}")
    die, rows, components, port_pads = read_def(args.def_file)
    # Rows are cut under the macros, so the core spans rows and macros
    boxes = list(rows)
    for master, status, x, y, orient in components.values():
        width, height, kind = sizes.get(master, (0.0, 0.0, ""))
        if kind == "BLOCK":
            boxes.append((x, y, x + width, y + height))
    core = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")

    # Utilization
    # The window applies to the figure with the spare cells.
    cell_area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    macros = {}
    cells = []
    for name, (master, status, x, y, orient) in components.items():
        width, height, kind = sizes.get(master, (0.0, 0.0, ""))
        if kind == "BLOCK":
            macro_area += width * height
            macros[name] = (master, x, y, width, height, orient)
        elif kind == "CORE" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
            cells.append((name, x, y, width, height))
            if re.match(r"spare_\d+_\d+_", name):
                spare_area += width * height
        elif not kind:
            faults.append(f"no LEF size for {master}")
    utilization = 100 * (cell_area + macro_area) / core_area
    without = 100 * (cell_area - spare_area + macro_area) / core_area
    print(f"utilization {utilization:.2f}% with the spares, {without:.2f}% without: cells {cell_area:.0f} um2 "
          f"(spares {spare_area:.0f} um2), macros {macro_area:.0f} um2, core {core_area:.0f} um2")
    low, high = args.utilization
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.2f}% with the spares, outside {low}% to {high}%")

    # Macros
    print(f"checking {len(macros)} macros")
    if len(macros) != 9:
        faults.append(f"{len(macros)} macros, expected 9")
    core_middle = (core[1] + core[3]) / 2
    for name, (master, x, y, width, height, orient) in sorted(macros.items()):
        if orient not in ("N", "FS"):
            faults.append(f"{name} orientation {orient}, only R0 (N) or MX (FS) allowed")
        bank = re.match(r"u_core\.u_fft\.u_buffer\d_bank(\d)\.u_macro$", name)
        if bank:
            expected = "N" if y > core_middle else "FS"
            if orient != expected:
                faults.append(f"{name} orientation {orient}, its stack faces the band with {expected}")
            flush = abs(x - core[0]) < 0.01 if bank.group(1) == "0" else abs(x + width - core[2]) < 0.01
            if not flush:
                faults.append(f"{name} is not flush with the {'west' if bank.group(1) == '0' else 'east'} core edge")
        if x < core[0] - 0.001 or y < core[1] - 0.001 or x + width > core[2] + 0.001 or y + height > core[3] + 0.001:
            faults.append(f"{name} lies outside the core")

    # Keep-outs
    print(f"checking {len(cells)} cells against macro keep-outs of {args.halo} um")
    intruders = 0
    for name, x, y, width, height in cells:
        for macro, (_, mx, my, mwidth, mheight, _) in macros.items():
            if (x < mx + mwidth + args.halo and mx - args.halo < x + width
                    and y < my + mheight + args.halo and my - args.halo < y + height):
                intruders += 1
                if intruders <= 5:
                    faults.append(f"cell {name} inside the keep-out of {macro}")
    if intruders > 5:
        faults.append(f"{intruders} cells inside macro keep-outs in all")

    # Pin sides
    sides = read_port_sides(args.interface)
    print(f"checking the sides of {len(port_pads)} ports against {len(sides)} interface entries")
    if not sides:
        faults.append("no port sides read from the interface document")
    supplies = ("VDD", "VSS", "IOVDD", "IOVSS")
    for port in sides:
        if not any(name.split("[")[0] == port for name in port_pads):
            faults.append(f"port {port} of the interface is not in the layout")
    for port, pads in sorted(port_pads.items()):
        base = port.split("[")[0]
        if base in supplies:
            continue
        if base not in sides:
            faults.append(f"port {port} is not in the interface's port table")
            continue
        if len(pads) != 1 or pads[0] not in components:
            faults.append(f"port {port} has no single pad")
            continue
        master, _, x, y, orient = components[pads[0]]
        width, height, _ = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        side = side_of(x, y, width, height, die)
        if side != sides[base]:
            faults.append(f"port {port} on the {side} side, specified {sides[base]}")

    # Scan chains
    chains = {}
    for line in open(args.chains):
        chain, index, inst, edge = line.split()
        chains.setdefault(int(chain), []).append((inst.replace("\\", ""), edge))
    lengths = [len(chains[c]) for c in sorted(chains)]
    print(f"checking {len(chains)} scan chains of {lengths} flops")
    if len(chains) != 4:
        faults.append(f"{len(chains)} scan chains, expected 4")
    if lengths and max(lengths) > 1.05 * min(lengths):
        faults.append(f"scan chain lengths {lengths} differ by more than 5%")
    for chain, flops in sorted(chains.items()):
        edges = [edge for _, edge in flops]
        if "rise" in edges and "fall" in edges[edges.index("rise"):]:
            faults.append(f"chain {chain} has falling-edge flops after rising-edge ones")
        if ".stage1_q" in flops[-1][0]:
            faults.append(f"chain {chain} ends on a synchronizer's first stage {flops[-1][0]}")
        missing = [inst for inst, _ in flops if inst not in components]
        if missing:
            faults.append(f"chain {chain}: {len(missing)} flops not in the layout, first {missing[0]}")

    # Routing layers
    settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", open(args.config).read(), re.M))
    print(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        faults.append(f"top signal layer {settings.get('MAX_ROUTING_LAYER')}, expected Metal5")
    if settings.get("MIN_ROUTING_LAYER") != "Metal2":
        faults.append(f"bottom signal layer {settings.get('MIN_ROUTING_LAYER')}, expected Metal2")

    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Netlist change of an ECO
import argparse
import json
import os
import re
import subprocess
import sys
import time

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib")
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
SRAM_MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]
STANDARD_CELLS = os.path.join(LIBRARY_DIR, "sg13g2_stdcell_slow_1p08V_125C.lib")
PADS = os.path.join(LIBRARY_DIR, "sg13g2_io_slow_1p08V_3p0V_125C.lib")

# Cells that the patch may not use
# Pads, clock gates, the bus holder and the double-drive flop are barred
# in the ECO rounds too. The patch is combinational, so flops are out.
DONT_USE = ["sg13g2_IOPad*", "sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_*df*",
            "sg13g2_dl*", "sg13g2_antennanp", "sg13g2_fill*", "sg13g2_decap*", "sg13g2_tie*"]


def fail(message):
    print(f"eco-patch: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"eco-patch: {message}", flush=True)


def yosys(script, work, name):
    path = os.path.join(work, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, f"{name}.log")
    start = time.time()
    result = subprocess.run(["yosys", "-q", "-c", path, "-l", log], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        tail = "\n".join(open(log).read().splitlines()[-15:]) if os.path.exists(log) else result.stderr
        fail(f"yosys {name} exited {result.returncode}\n{tail}")
    say(f"yosys {name}: {time.time() - start:.1f} s")


def design_files(path):
    with open(path) as handle:
        design = json.load(handle)
    files = design["files"]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        fail(f"{path} names missing files: {' '.join(missing)}")
    return files


# Flatten one design to word-level logic
# Every flip-flop keeps its RTL name, and macros and kit cells become
# ports.
def flatten(files, module, out, work):
    reads = [f"read_liberty -lib {STANDARD_CELLS}", f"read_liberty -lib {PADS}"]
    reads += [f"read_liberty -lib {os.path.join(SRAM_DIR, macro + '_slow_1p08V_125C.lib')}" for macro in SRAM_MACROS]
    script = "yosys -import\n" + "\n".join(reads) + "\n" + f"""
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top coswig {' '.join(files)}
yosys hierarchy -top coswig
yosys proc
yosys flatten
yosys opt_expr
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt_clean
yosys dffunmap
yosys expose -evert t:RM_IHPSG13* t:sg13g2_*
yosys rename coswig {module}
yosys select {module}
yosys write_rtlil -selected {out}
"""
    yosys(script, work, module)


# Turn each flip-flop into an input (its Q) and an output (its D)
# The ports are named after the register, as BASE.q and BASE.d, so that
# both designs pair them by name.
def evert_registers(path):
    text = open(path).read()
    match = re.search(r"^module \\(\S+)\n(.*?)^end\n", text, re.S | re.M)
    if not match:
        fail(f"no module in {path}")
    body = match.group(2)
    port_numbers = [int(number) for number in re.findall(r"^\s*wire .*?(?:input|output) (\d+) ", body, re.M)]
    next_port = max(port_numbers, default=0) + 1
    registers = {}
    wires = []
    connects = []

    def replace(cell):
        nonlocal next_port
        header = cell.group(1)
        cell_type, cell_name = header.split()[1:3]
        if cell_type not in ("$dff", "$aldff"):
            return cell.group(0)
        connections = dict(re.findall(r"^\s*connect \\(\w+) (.+)$", cell.group(0), re.M))
        width = int(re.search(r"parameter \\WIDTH (\d+)", cell.group(0)).group(1))
        base = cell_name
        for prefix in ("$driver$", "\\"):
            if base.startswith(prefix):
                base = base[len(prefix):]
        base = base.replace(" ", "_")
        if base in registers:
            fail(f"two flip-flops named {base}")
        registers[base] = width
        wires.append(f"  wire width {width} input {next_port} \\{base}.q\n")
        wires.append(f"  wire width {width} output {next_port + 1} \\{base}.d\n")
        next_port += 2
        connects.append(f"  connect {connections['Q']} \\{base}.q\n")
        connects.append(f"  connect \\{base}.d {connections['D']}\n")

        # Keep the asynchronous load as outputs of its own
        # The patch goes in at D alone, so these must not change.
        if cell_type == "$aldff":
            polarity = re.search(r"parameter \\ALOAD_POLARITY (\d+)", cell.group(0)).group(1)
            for suffix, size, value in (("load", 1, connections["ALOAD"]), ("async", width, connections["AD"]),
                                        ("polarity", 1, f"1'{polarity}")):
                wires.append(f"  wire width {size} output {next_port} \\{base}.{suffix}\n")
                connects.append(f"  connect \\{base}.{suffix} {value}\n")
                next_port += 1
        return ""

    body = re.sub(r"^(  cell \S+ \S+)\n.*?^  end\n", replace, body, flags=re.S | re.M)
    text = text[:match.start(2)] + "".join(wires) + body + "".join(connects) + text[match.end(2):]
    with open(path, "w") as handle:
        handle.write(text)
    return registers


def ports(path):
    """Ports of the one module in an RTLIL file: name to (direction, width)."""
    found = {}
    for width, direction, name in re.findall(r"^\s*wire (?:width (\d+) )?(?:upto )?(?:offset -?\d+ )?(input|output) \d+ \\(\S+)$",
                                             open(path).read(), re.M):
        found[name] = (direction, int(width or 1))
    return found


def escaped(name):
    return "\\" + name + " "


# Write the difference of the two designs
# Each output of the difference module is the XOR of one output of the
# frozen design and the same output of the patched one.
def difference_module(old_ports, new_ports, path):
    inputs = sorted(name for name, (direction, _) in new_ports.items() if direction == "input")
    outputs = sorted(name for name, (direction, _) in new_ports.items() if direction == "output")
    for name, (direction, width) in new_ports.items():
        if name not in old_ports:
            fail(f"the patched design adds {direction} {name}, which an ECO of this kind does not handle")
        if old_ports[name] != (direction, width):
            fail(f"{name} changes from {old_ports[name]} to {(direction, width)}")
    for name in old_ports:
        if name not in new_ports:
            fail(f"the patched design removes {name}, which an ECO of this kind does not handle")
    lines = ["module eco_difference ("]
    lines.append(",\n".join(f"  {escaped(name)}" for name in inputs + [f"difference.{name}" for name in outputs]))
    lines.append(");")
    for name in inputs:
        width = new_ports[name][1]
        lines.append(f"  input [{width - 1}:0] {escaped(name)};")
    for name in outputs:
        width = new_ports[name][1]
        lines.append(f"  output [{width - 1}:0] {escaped('difference.' + name)};")
        lines.append(f"  wire [{width - 1}:0] {escaped('old.' + name)};")
        lines.append(f"  wire [{width - 1}:0] {escaped('new.' + name)};")
    for module in ("frozen", "patched"):
        prefix = "old." if module == "frozen" else "new."
        connections = [f".{escaped(name)}({escaped(name)})" for name in inputs]
        connections += [f".{escaped(name)}({escaped(prefix + name)})" for name in outputs]
        lines.append(f"  {module} u_{module} (" + ", ".join(connections) + ");")
    for name in outputs:
        lines.append(f"  assign {escaped('difference.' + name)} = {escaped('old.' + name)} ^ {escaped('new.' + name)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Derive an ECO's netlist change from the frozen and the patched RTL")
    parser.add_argument("--frozen", required=True, help="design JSON of the frozen RTL")
    parser.add_argument("--patched", required=True, help="design JSON of the patched RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Flatten both designs
    frozen_il = os.path.join(args.work, "frozen.il")
    patched_il = os.path.join(args.work, "patched.il")
    flatten(design_files(args.frozen), "frozen", frozen_il, args.work)
    flatten(design_files(args.patched), "patched", patched_il, args.work)
    frozen_registers = evert_registers(frozen_il)
    patched_registers = evert_registers(patched_il)
    say(f"{len(frozen_registers)} registers in the frozen design, {len(patched_registers)} in the patched one")

    # Build and reduce the difference
    old_ports = ports(frozen_il)
    new_ports = ports(patched_il)
    wrapper = os.path.join(args.work, "difference.v")
    outputs = difference_module(old_ports, new_ports, wrapper)
    reduced = os.path.join(args.work, "difference.il")
    yosys(f"""yosys -import
yosys read_rtlil {frozen_il}
yosys read_rtlil {patched_il}
yosys read_verilog {wrapper}
yosys hierarchy -top eco_difference
yosys flatten
yosys setundef -undriven -zero
yosys setundef -zero
yosys opt -full
yosys opt_clean -purge
yosys write_rtlil {reduced}
""", args.work, "difference")

    # Keep the outputs that are not constant zero
    text = open(reduced).read()
    changed = []
    for name in outputs:
        port = "difference." + name
        found = re.search(rf"^\s*connect {re.escape(escaped(port).strip())} (.+)$", text, re.M)
        if found and re.fullmatch(r"(\d+'0+|0|\{ (\d+'0+ )+\})", found.group(1).strip()):
            continue
        changed.append(name)
    if not changed:
        fail("the patched design has the same next-state and output functions as the frozen one")
    for name in changed:
        if not name.endswith(".d") or name[:-2] not in frozen_registers:
            fail(f"{name} changes, and only register inputs are patched here")
        say(f"changed: register {name[:-2]}")

    # Map the difference of the changed registers to kit cells
    keep = " ".join(f"w:{escaped('difference.' + name).strip()}" for name in changed)
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
    patch_json = os.path.join(args.work, "patch_netlist.json")
    yosys(f"""yosys -import
read_liberty -lib {STANDARD_CELLS}
yosys read_rtlil {reduced}
yosys select -set keep {keep}
yosys delete -port o:* @keep %d
yosys opt_clean -purge
yosys techmap
yosys opt -fast
yosys abc -liberty {STANDARD_CELLS} {dont_use}
yosys opt_merge -share_all
yosys opt_clean -purge
yosys stat -liberty {STANDARD_CELLS}
yosys write_verilog -noattr {os.path.join(args.work, 'patch_netlist.v')}
yosys write_json {patch_json}
""", args.work, "map")

    # Describe the patch
    netlist = json.load(open(patch_json))["modules"]["eco_difference"]
    bit_names = {}
    for name, net in netlist["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            bit_names.setdefault(bit, (name, index, len(net["bits"])))
    leaves = []
    targets = []
    for name, port in netlist["ports"].items():
        for index, bit in enumerate(port["bits"]):
            net = f"n{bit}" if isinstance(bit, int) else bit
            if port["direction"] == "input":
                if not isinstance(bit, int):
                    continue
                base = name[:-2] if name.endswith(".q") else name
                kind = "register" if name.endswith(".q") else ("pin" if "." in name else "port")
                leaves.append({"net": net, "kind": kind, "name": base, "bit": index, "width": len(port["bits"])})
            else:
                register = name[len("difference."):-2]
                if bit == "0":
                    continue
                targets.append({"register": register, "bit": index, "width": len(port["bits"]),
                                "difference": net})
    cells = []
    for name, cell in sorted(netlist["cells"].items()):
        connections = {}
        for pin, bits in cell["connections"].items():
            if len(bits) != 1:
                fail(f"cell {name} pin {pin} has {len(bits)} bits")
            bit = bits[0]
            connections[pin] = f"n{bit}" if isinstance(bit, int) else {"0": "low", "1": "high"}.get(bit, "x")
        if "x" in connections.values():
            fail(f"cell {name} has an undefined input")
        cells.append({"master": cell["type"], "pins": connections,
                      "outputs": [pin for pin, direction in cell["port_directions"].items() if direction == "output"]})
    used = {net for cell in cells for net in cell["pins"].values()} | {target["difference"] for target in targets}
    leaves = [leaf for leaf in leaves if leaf["net"] in used]
    description = {"leaves": leaves, "cells": cells, "targets": targets}
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=1, sort_keys=True)
    say(f"{len(targets)} register bits change, {len(cells)} cells, {len(leaves)} leaf signals")
    for target in targets:
        say(f"  {target['register']}[{target['bit']}] of {target['width']}")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()

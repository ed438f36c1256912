#!/usr/bin/env python3
# Bad inputs for the project's own checks
import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time


def run(name, command, env=None, expect=None):
    """Run one check on a bad input; it must fail, and print the expected line where one is given."""
    print(f"bad-inputs: {name}: {' '.join(command)}", flush=True)
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    seconds = time.time() - start
    output = result.stdout + result.stderr
    last = [line for line in output.splitlines() if "FAIL" in line or "fault" in line or (expect and expect in line)][-4:]
    for line in last:
        print(f"  {line}")
    if result.returncode == 0:
        print(f"bad-inputs: {name}: MISS, the check passed on a bad input", flush=True)
        return False
    if expect and expect not in output:
        print(f"bad-inputs: {name}: MISS, the check failed without '{expect}'", flush=True)
        return False
    print(f"bad-inputs: {name}: failed as it must (exit {result.returncode}, {seconds:.0f} s)", flush=True)
    return True


def moved_flop(chains, path):
    """Move the last flop of chain 0 to the end of chain 1, so both lengths are wrong."""
    rows = [line.split() for line in open(chains).read().splitlines() if line.strip()]
    last = max(i for i, row in enumerate(rows) if row[0] == "0")
    moved = rows.pop(last)
    index = sum(1 for row in rows if row[0] == "1")
    rows.append(["1", str(index), moved[2], moved[3]])
    open(path, "w").write("\n".join(" ".join(row) for row in rows) + "\n")


def swapped_flops(chains, path, chain, first, second):
    """Swap two flops of one chain, so lengths and shifted bits stay as they were."""
    rows = [line.split() for line in open(chains).read().splitlines() if line.strip()]
    places = {int(row[1]): number for number, row in enumerate(rows) if row[0] == str(chain)}
    a, b = places[first], places[second]
    rows[a][2], rows[b][2] = rows[b][2], rows[a][2]
    rows[a][3], rows[b][3] = rows[b][3], rows[a][3]
    open(path, "w").write("\n".join(" ".join(row) for row in rows) + "\n")
    print(f"bad-inputs: chain {chain} with {rows[b][2]} at index {first} and {rows[a][2]} at index {second}", flush=True)


def scaled_currents(ir, path, factor):
    """Copy the sign-off run's current files with every current multiplied."""
    os.makedirs(path, exist_ok=True)
    files = [name for name in os.listdir(ir) if name.endswith(".current.csv")]
    if not files:
        sys.exit(f"bad-inputs: no current files in {ir}")
    for name in files:
        with open(os.path.join(ir, name)) as source, open(os.path.join(path, name), "w", newline="") as target:
            reader = csv.DictReader(source)
            writer = csv.DictWriter(target, fieldnames=reader.fieldnames)
            writer.writeheader()
            for row in reader:
                row["Current"] = f"{float(row['Current']) * factor:.4e}"
                writer.writerow(row)


def wide_row(def_file, path):
    """Lengthen the row that ends furthest east by the core's width, so the core doubles."""
    text = open(def_file).read()
    rows = list(re.finditer(r"^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M))
    if not rows:
        sys.exit(f"bad-inputs: no ROW in {def_file}")
    ends = [int(row.group(1)) + int(row.group(2)) * int(row.group(3)) for row in rows]
    width = max(ends) - min(int(row.group(1)) for row in rows)
    row = rows[ends.index(max(ends))]
    count = int(row.group(2)) + width // int(row.group(3))
    text = text[:row.start(2)] + str(count) + text[row.end(2):]
    open(path, "w").write(text)


def swapped_pads(table, path):
    """Swap the signals of two ADC data pads in the pinout table."""
    text = open(table).read()
    if "``adc_data[23]``" not in text or "``adc_data[22]``" not in text:
        sys.exit(f"bad-inputs: no adc_data[22] and adc_data[23] in {table}")
    text = text.replace("``adc_data[23]``", "``swap``").replace("``adc_data[22]``", "``adc_data[23]``")
    open(path, "w").write(text.replace("``swap``", "``adc_data[22]``"))


def spare_cases(odb, work, used=None):
    """Run the spare check on a spare off its supply, on a cluster moved into the trunk strip and, after a fix,
    on a used spare input moved onto another net of the fix."""
    results = []
    faults = [("supply", "is not on VDD"), ("strip", "of the clk trunk")]
    if used:
        faults.append(("used_net", ", listed on "))
    for fault, expect in faults:
        bad_odb = os.path.join(work, f"spares_{fault}.odb")
        environment = dict(os.environ, BAD_ODB_IN=odb, BAD_ODB_OUT=bad_odb, SPARE_FAULT=fault)
        if used:
            environment["SPARES_USED"] = used
        made = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "tests/cases/spare_faults.tcl"],
                              capture_output=True, text=True, env=environment)
        print("\n".join(line for line in made.stdout.splitlines() if line.startswith("spare-faults")), flush=True)
        if made.returncode != 0 or not os.path.isfile(bad_odb):
            sys.exit(f"bad-inputs: could not write {bad_odb}:\n{made.stdout[-2000:]}{made.stderr[-2000:]}")
        environment = dict(os.environ, SPARES_ODB=bad_odb)
        if used:
            environment["SPARES_USED"] = used
        results.append(run(f"spare-check {fault}", ["openroad", "-exit", "-no_init", "-threads", "1",
                                                     "scripts/check_spares.tcl"], environment, expect=expect))
    return results


def main():
    parser = argparse.ArgumentParser(description="Run each of the project's own checks on a bad input.")
    parser.add_argument("--build", required=True, help="the build folder of the final layout")
    parser.add_argument("--ir", help="the sign-off run's IR folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spares-only", metavar="ODB", help="run only the spare check's bad inputs, made from ODB")
    parser.add_argument("--spares-used", metavar="FILE", help="the pins that a fix took from the spares")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if args.spares_only:
        results = spare_cases(args.spares_only, args.work, args.spares_used)
        missed = results.count(False)
        print(f"bad-inputs: {len(results) - missed} of {len(results)} spare checks failed on their bad input")
        sys.exit(1 if missed else 0)
    if not args.ir:
        sys.exit("bad-inputs: --ir is needed for the full set")
    netlist = os.path.join(args.build, "final.v")
    chains = os.path.join(args.build, "scan_chains.txt")
    results = []

    # Shift through a chain file that puts one flop on the wrong chain
    bad_chains = os.path.join(args.work, "scan_chains_moved.txt")
    moved_flop(chains, bad_chains)
    results.append(run("scan-sim", [sys.executable, "scripts/scan_shift_sim.py", "--netlist", netlist,
                                    "--chains", bad_chains, "--work", os.path.join(args.work, "scan"),
                                    "--threads", str(args.threads)]))

    # Shift through a chain file that lists two flops of one chain swapped
    swapped_chains = os.path.join(args.work, "scan_chains_swapped.txt")
    swapped_flops(chains, swapped_chains, 1, 100, 700)
    results.append(run("scan-sim order", [sys.executable, "scripts/scan_shift_sim.py", "--netlist", netlist,
                                          "--chains", swapped_chains, "--work", os.path.join(args.work, "scan_order"),
                                          "--threads", str(args.threads)], expect="reads as index"))

    # Simulate without a reset, so the outputs stay unknown
    results.append(run("xcheck", [sys.executable, "scripts/xcheck_sim.py", "--netlist", netlist,
                                  "--work", os.path.join(args.work, "xcheck"), "--reset-ns", "0"]))

    # Check currents ten times the measured ones
    bad_ir = os.path.join(args.work, "ir")
    shutil.rmtree(bad_ir, ignore_errors=True)
    scaled_currents(args.ir, bad_ir, 10.0)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("512x32", "512x16")]
    results.append(run("em", [sys.executable, "scripts/em_check.py", "--ir", bad_ir,
                              "--def", os.path.join(args.build, "final.def"),
                              "--tech-lef", os.path.join(platform, "sg13g2_tech.lef"), "--lef"] + lefs))

    # Measure a layout whose core was made wider
    bad_def = os.path.join(args.work, "final_long_row.def")
    wide_row(os.path.join(args.build, "final.def"), bad_def)
    results.append(run("utilization", [sys.executable, "scripts/check_floorplan.py", "--def", bad_def,
                                       "--chains", chains, "--config", "flow/config.mk",
                                       "--interface", "doc/interface.rst", "--utilization", "52", "54"]))

    # Check a layout with a TopMetal1 segment on one core net
    bad_odb = os.path.join(args.work, "final_top_metal.odb")
    environment = dict(os.environ, BAD_ODB_IN=os.path.join(args.build, "final.odb"), BAD_ODB_OUT=bad_odb)
    made = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "tests/cases/top_metal_segment.tcl"],
                          capture_output=True, text=True, env=environment)
    print("\n".join(line for line in made.stdout.splitlines() if line.startswith("top-metal-segment")), flush=True)
    if made.returncode != 0 or not os.path.isfile(bad_odb):
        sys.exit(f"bad-inputs: could not write {bad_odb}:\n{made.stdout[-2000:]}{made.stderr[-2000:]}")
    environment = dict(os.environ, LAYERS_ODB=bad_odb, LAYERS_PINOUT="flow/pinout.tcl", LAYERS_TOP="Metal5")
    results.append(run("signal-layers", ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/signal_layers.tcl"],
                       environment, expect="on TopMetal1"))

    # Compare a pinout table with two pads swapped
    bad_table = os.path.join(args.work, "pinout_swapped.rst")
    swapped_pads("doc/pinout.rst", bad_table)
    results.append(run("pinout-check", [sys.executable, "scripts/pinout.py", "--def", os.path.join(args.build, "final.def"),
                                        "--interface", "doc/interface.rst", "--check", bad_table]))

    # Judge a gate whose diode joins only on Metal3
    bad_gds = os.path.join(args.work, "antenna_late_diode.gds")
    made = subprocess.run([sys.executable, "tests/cases/antenna_late_diode.py", "--out", bad_gds],
                          capture_output=True, text=True)
    if made.returncode != 0 or not os.path.isfile(bad_gds):
        sys.exit(f"bad-inputs: could not write {bad_gds}:\n{made.stdout[-2000:]}{made.stderr[-2000:]}")
    results.append(run("antenna-strict", [sys.executable, "scripts/antenna_strict.py", "--gds", bad_gds,
                                          "--top", "antenna_late_diode", "--work", os.path.join(args.work, "antenna")],
                       expect="Ant.b_Metal2"))

    # Read an antenna report whose violations are reworded
    environment = dict(os.environ, BAD_REPORT=os.path.join(args.work, "antenna_report_reworded.txt"))
    results.append(run("antenna-report", ["openroad", "-exit", "-no_init", "-threads", "1",
                                          "tests/cases/antenna_report_reworded.tcl"],
                       environment, expect="FLW-0045"))

    # Check spares off their supply and inside the trunk strip
    results += spare_cases(os.path.join(args.build, "final.odb"), args.work)

    missed = results.count(False)
    print(f"bad-inputs: {len(results) - missed} of {len(results)} checks failed on their bad input")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()

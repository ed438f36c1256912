#!/usr/bin/env python3
# Antenna ratios without credit for late diodes
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# The kit's deck credits any diffusion on a gate's net, even one that only
# a higher metal joins, so a gate that sees a long Metal2 to Metal4 run
# before its driver is connected passes. These edits make a diffusion
# protect only the layers that are made after it is joined, and drop the
# has_diode flag, so every gate is judged by Ant.b's ratio of 200.
EDITS = [
    (r"area(d) > 0.16 ? 1 : 0", "0"),
    (r"{ var =>", '{ "d" => diode, var =>'),
    (r"area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"antenna-strict: FAIL: {message}", flush=True)
    sys.exit(1)


def write_deck(kit_deck, path):
    """Write the stricter copy of the kit's deck, each edit made exactly once."""
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck {kit_deck}")
    text = open(kit_deck).read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"the kit deck has '{old}' {count} times, not once")
        text = text.replace(old, new)
    script_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{script_dir}'", text)
    if count != 1:
        fail(f"the kit deck sets script_dir {count} times, not once")
    open(path, "w").write(text)


def read_markers(report):
    """Return one row per marker: rule, gate box and its largest ratio."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    if root.find("items") is None:
        fail(f"{report} has no items section")
    rows = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if value.startswith(("polygon:", "box:"))), None)
        ratios = []
        for value in values:
            match = re.match(r"\[#(sum_\w+|\w+_ratio)\] float: (\S+)$", value)
            if match:
                ratios.append(float(match.group(2)))
        if not rule or shape is None:
            fail(f"a marker in {report} has no rule or shape: {values[:2]}")
        points = [tuple(float(number) for number in pair.split(","))
                  for pair in re.findall(r"-?[\d.]+,-?[\d.]+", shape)]
        if not points:
            fail(f"cannot read the shape '{shape}' in {report}")
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        rows.append((rule, (min(xs), min(ys), max(xs), max(ys)), max(ratios) if ratios else None))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit-deck", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    log = os.path.join(args.work, "antenna_strict.log")
    write_deck(args.kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    # Run the deck
    print(f"antenna-strict: {os.path.basename(args.gds)}, top cell {args.top}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}",
                                 "-rd", f"topcell={args.top}", "-rd", f"report={report}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0:
        fail(f"klayout stopped with exit {result.returncode} after {seconds:.0f} s, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")
    print(f"antenna-strict: deck ran in {seconds:.0f} s", flush=True)

    # List each gate shape once, with its rules and largest ratio
    gates = {}
    for rule, box, ratio in read_markers(report):
        entry = gates.setdefault(box, [set(), None])
        entry[0].add(rule)
        if ratio is not None:
            entry[1] = ratio if entry[1] is None else max(entry[1], ratio)
    for box, (rules, ratio) in sorted(gates.items(), key=lambda item: -(item[1][1] or 0)):
        ratio_text = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
        print(f"antenna-strict: gate shape at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um, "
              f"{ratio_text}, {', '.join(sorted(rules))}")
    if gates:
        fail(f"{len(gates)} gate shapes over the deck's ratios")
    print("antenna-strict: PASS, no gate over the deck's ratios")


if __name__ == "__main__":
    main()

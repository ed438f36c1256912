#!/usr/bin/env python3
# Sign-off configuration reader
import argparse
import glob
import os
import re
import sys
import tomllib


def fail(message):
    print(f"signoff_config: FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def expand(path):
    def variable(match):
        name = match.group(1)
        if name not in os.environ:
            fail(f"{name} is not set, needed for {path}")
        return os.environ[name]
    return re.sub(r"\$(\w+)", variable, path)


def load(path):
    """Read a configuration and the files it includes."""
    if not os.path.isfile(path):
        fail(f"no configuration {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in load(name).items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            else:
                config.setdefault(key, value)
    return config


def corners(config):
    """Merge the corner tables that share a name."""
    merged = {}
    for table in config.get("corner", []):
        merged.setdefault(table["name"], {}).update(table)
    if not merged:
        fail("no corner")
    return merged


def existing(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")
    return path


def corner_libs(config, name):
    """Standard cells, pads and SRAMs of one corner, in reading order."""
    table = corners(config).get(name)
    if table is None:
        fail(f"no corner {name}")

    # Take the kit's cells by the corner name unless the corner names its own
    platform = expand("$FLOW_HOME/platforms/ihp-sg13g2/lib")
    libs = [expand(path) for path in table.get("lib", [])]
    if not libs:
        libs = [f"{platform}/sg13g2_stdcell_{name}.lib"]
    libs += [expand(path) for path in table.get("extra_lib", [])]

    # Find each SRAM's view of the same process corner
    # The SRAM views are characterized at -55 C for the fast corner, so only
    # the corner's first word (slow, typ, fast) is matched.
    sram = expand("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    process = name.split("_")[0]
    for macro in config.get("macro", []):
        if "lib" in macro:
            libs += [expand(path) for path in glob.glob(expand(macro["lib"]))]
            continue
        found = sorted(glob.glob(f"{sram}/{macro['name']}_{process}_*.lib"))
        if len(found) != 1:
            fail(f"{len(found)} Liberty files of {macro['name']} at {process}")
        libs += found
    return [existing(path, "Liberty file") for path in libs]


def mode_sdc(config, name):
    for table in config.get("mode", []):
        if table["name"] == name:
            return [existing(path, "SDC") for path in table["sdc"]]
    fail(f"no mode {name}")


def main():
    parser = argparse.ArgumentParser(description="Print corner names, mode names, the corner of a role, a corner's Liberty files or a mode's SDC files from a sign-off configuration.")
    parser.add_argument("what", choices=["corners", "modes", "role", "libs", "sdc"])
    parser.add_argument("config")
    parser.add_argument("name", nargs="?")
    args = parser.parse_args()
    config = load(args.config)

    if args.what == "corners":
        print(" ".join(corners(config)))
    elif args.what == "modes":
        print(" ".join(table["name"] for table in config.get("mode", [])))
    elif args.name is None:
        fail(f"{args.what} needs a name")
    elif args.what == "role":
        found = [name for name, table in corners(config).items() if table.get("role") == args.name]
        if len(found) != 1:
            fail(f"{len(found)} corners of role {args.name}")
        print(found[0])
    elif args.what == "libs":
        print(" ".join(corner_libs(config, args.name)))
    else:
        print(" ".join(mode_sdc(config, args.name)))


if __name__ == "__main__":
    main()

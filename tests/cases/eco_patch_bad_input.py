#!/usr/bin/env python3
# Bad input for the ECO's netlist change
# The patched copy in build/eco gets a changed reset value on top of its
# own patches. scripts/eco_patch.py must refuse it, since the ECO puts
# its changes in at register D pins alone.
import json
import os
import shutil
import subprocess
import sys

work = os.path.join("build", "eco_bad_input")
source = os.path.join("build", "eco")
if not os.path.isdir(source):
    sys.exit("eco-patch bad input: FAIL: no build/eco, run make eco-src first")
shutil.rmtree(work, ignore_errors=True)
shutil.copytree(os.path.join(source, "rtl"), os.path.join(work, "rtl"))
print("eco-patch bad input: applying tests/cases/eco_reset_value.patch", flush=True)
subprocess.run(["patch", "-s", "-p1", "-d", work], stdin=open("tests/cases/eco_reset_value.patch"), check=True)

design = json.load(open("eco/design.json"))
design["files"] = [name.replace(source + "/", work + "/") for name in design["files"]]
design_path = os.path.join(work, "design.json")
json.dump(design, open(design_path, "w"), indent=2)

command = ["python3", "scripts/eco_patch.py", "--frozen", "design.json", "--patched", design_path,
           "--work", os.path.join(work, "patch"), "--out", os.path.join(work, "patch.json")]
print("eco-patch bad input: " + " ".join(command), flush=True)
result = subprocess.run(command, capture_output=True, text=True)
output = result.stdout + result.stderr
print("\n".join("  " + line for line in output.splitlines()[-4:]), flush=True)
expected = "u_core.u_range.dropped_byte_q.async changes"
if result.returncode == 0 or expected not in output:
    print(f"eco-patch bad input: MISS, the script did not stop with '{expected}'", flush=True)
    sys.exit(1)
print(f"eco-patch bad input: failed as it must (exit {result.returncode})", flush=True)

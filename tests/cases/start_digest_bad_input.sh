#!/usr/bin/env bash
# Start digest check on a start that differs
# Links a copy of the start build's stage DEFs and final netlist, changes
# one line of its final DEF, and requires the check to stop on it. The
# unchanged copy must pass.
set -uo pipefail
expected=${1:?usage: start_digest_bad_input.sh EXPECTED BUILD_DIR WORK STAGE...}
build=${2:?}
work=${3:?}
shift 3
rm -rf "$work"
mkdir -p "$work/good/digest" "$work/bad/digest"

# Link the start's files
for stage in "$@"; do
  for folder in good bad; do
    if [ -f "$build/$stage.def" ]; then
      ln -s "$(realpath "$build/$stage.def")" "$work/$folder/$stage.def"
    elif [ -f "$build/digest/$stage.def" ]; then
      ln -s "$(realpath "$build/digest/$stage.def")" "$work/$folder/digest/$stage.def"
    else
      echo "start-digest-bad-input: FAIL: no DEF of $stage in $build"
      exit 1
    fi
    ln -sf "$(realpath "$build/$stage.odb")" "$work/$folder/$stage.odb"
  done
done
for folder in good bad; do
  ln -s "$(realpath "$build/final.v")" "$work/$folder/final.v"
done

# Change one component's place in the bad copy's final DEF
rm "$work/bad/final.def"
python3 - "$build/final.def" "$work/bad/final.def" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
match = re.search(r"^(\s*- \S+ \S+ \+ (?:PLACED|FIXED) \( )(\d+)( \d+ \))", text, re.M)
if not match:
    sys.exit("start-digest-bad-input: no placed component in the final DEF")
moved = match.group(1) + str(int(match.group(2)) + 480) + match.group(3)
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
print("start-digest-bad-input: moved " + match.group(0).split()[1] + " by 0.48 um in the changed copy")
PYTHON
[ -f "$work/bad/final.def" ] || { echo "start-digest-bad-input: FAIL: no changed DEF"; exit 1; }

# Run the check on both
echo "start-digest-bad-input: the unchanged start"
scripts/check_start_digest.sh "$expected" "$work/good" "$@" | tail -2
good=${PIPESTATUS[0]}
echo "start-digest-bad-input: the changed start"
scripts/check_start_digest.sh "$expected" "$work/bad" "$@" | grep -v " equal$"
bad=${PIPESTATUS[0]}
if [ "$good" -eq 0 ] && [ "$bad" -ne 0 ]; then
  echo "start-digest-bad-input: PASS: the check passed the start and stopped on the changed one"
  exit 0
fi
echo "start-digest-bad-input: FAIL: unchanged start exit $good, changed start exit $bad"
exit 1

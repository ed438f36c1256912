#!/usr/bin/env bash
# Start digest check
# Compares the md5 sums of a build's stage DEFs and final netlist with a
# committed list, and fails on any difference, a missing stage or an
# unreadable line.
set -euo pipefail
expected=${1:?usage: check_start_digest.sh EXPECTED BUILD_DIR [ODB ...]}
build=${2:?usage: check_start_digest.sh EXPECTED BUILD_DIR [ODB ...]}
shift 2
[ -f "$expected" ] || { echo "start-digest: FAIL: no list $expected"; exit 1; }

# Take the build's sums
actual=$(scripts/stage_digest.sh "$build" "$@") || { echo "$actual"; echo "start-digest: FAIL: no digest of $build"; exit 1; }
echo "$actual" | grep -E '^(host|flags):' || true

# Compare each listed file
status=0
checked=0
while read -r sum name extra; do
  case "$sum" in ''|'#'*) continue ;; esac
  if ! [[ "$sum" =~ ^[0-9a-f]{32}$ ]] || [ -z "$name" ] || [ -n "$extra" ]; then
    echo "start-digest: FAIL: unreadable line in $expected: $sum $name $extra"
    exit 1
  fi
  found=$(echo "$actual" | awk -v name="$name" '$2 == name {print $1}')
  checked=$((checked + 1))
  if [ -z "$found" ]; then
    echo "start-digest: $name: not in the build"
    status=1
  elif [ "$found" != "$sum" ]; then
    echo "start-digest: $name: $found, release has $sum"
    status=1
  else
    echo "start-digest: $name: $found equal"
  fi
done < "$expected"

# Every stage of the build must be listed
listed=$(grep -c -E '^[0-9a-f]{32} ' "$expected" || true)
built=$(echo "$actual" | grep -c -E '^[0-9a-f]{32} ' || true)
if [ "$listed" != "$built" ]; then
  echo "start-digest: the list has $listed files, the build $built"
  status=1
fi
if [ "$checked" -eq 0 ]; then
  echo "start-digest: FAIL: $expected lists nothing"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "start-digest: FAIL: the start differs from the release in $expected"
  exit 1
fi
echo "start-digest: PASS: $checked files equal to $expected"

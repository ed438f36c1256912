#!/usr/bin/env bash
# Stage digests of a build
# Prints the host's processor, then the md5 of every stage's DEF and of
# the final netlists. A stage that keeps only a database gets its DEF
# written first, into the digest folder.
set -euo pipefail
build=${1:?usage: stage_digest.sh BUILD_DIR [ODB ...]}
shift
digest=$build/digest
mkdir -p "$digest"

# Name the host
echo "host: $(grep -m1 'model name' /proc/cpuinfo | cut -d: -f2- | sed 's/^ *//'), $(nproc) cores"
echo "flags: $(grep -m1 '^flags' /proc/cpuinfo | cut -d: -f2- | tr ' ' '\n' | grep -E '^(avx|fma|sse4|bmi)' | sort | tr '\n' ' ')"

# Write the DEF of each database that has none
for stage in "$@"; do
  odb=$build/$stage.odb
  [ -f "$odb" ] || { echo "stage-digest: FAIL: no $odb"; exit 1; }
  if [ ! -f "$build/$stage.def" ]; then
    ODB=$odb DEF=$digest/$stage.def openroad -exit -no_init -threads 1 \
      <(printf 'read_db $::env(ODB)\nwrite_def $::env(DEF)\n') > "$digest/$stage.log" 2>&1 \
      || { echo "stage-digest: FAIL: writing $digest/$stage.def"; exit 1; }
  fi
done

# Print the digests in stage order
for stage in "$@"; do
  def=$build/$stage.def
  [ -f "$def" ] || def=$digest/$stage.def
  echo "$(md5sum < "$def" | cut -d' ' -f1)  $stage.def"
done
for netlist in "$build"/final.v; do
  [ -f "$netlist" ] && echo "$(md5sum < "$netlist" | cut -d' ' -f1)  $(basename "$netlist")"
done

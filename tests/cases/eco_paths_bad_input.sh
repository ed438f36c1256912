#!/usr/bin/env bash
# Path report of the fix on a clock it cannot meet
# Runs the fix's path report in func at the slow corner with clk cut from
# 8.695 ns to 2.0 ns, which it must stop on, in a work folder that links
# the fix's final layout.
set -uo pipefail
build=${1:?usage: eco_paths_bad_input.sh ECO_BUILD WORK}
work=${2:?}
rm -rf "$work"
mkdir -p "$work"
for file in final.odb final_slow.spef spares_used.txt touched_nets.txt; do
  [ -f "$build/$file" ] || { echo "eco-paths-bad-input: FAIL: no $build/$file"; exit 1; }
  ln -s "$(realpath "$build/$file")" "$work/$file"
done

# Cut the clock
sed 's/-period 8.695/-period 2.0/' constraints/coswig_func.sdc > "$work/coswig_func_2ns.sdc"
grep -q -- "-period 2.0" "$work/coswig_func_2ns.sdc" || { echo "eco-paths-bad-input: FAIL: no clk period to cut"; exit 1; }
echo "eco-paths-bad-input: clk cut to 2.0 ns"

# Run the report, which must stop on negative slack
BUILD_DIR=$work FLOW_DIR=flow PROJECT=$(pwd) ECO_MODE=func ECO_CORNER=slow ECO_SDC=$work/coswig_func_2ns.sdc \
  openroad -exit -no_init -threads 1 flow/eco_flag_paths.tcl > "$work/paths.log" 2>&1
status=$?
grep -E "^paths of the fix|FLW-0077" "$work/paths.log" | head -3
if [ $status -ne 0 ] && grep -q "FLW-0077" "$work/paths.log"; then
  echo "eco-paths-bad-input: PASS: the path report stopped on negative slack"
  exit 0
fi
echo "eco-paths-bad-input: FAIL: the path report exited $status without stopping on negative slack"
exit 1

#!/bin/bash
# Runs the partition's bench on the RTL as it stands and on a copy with one change in
# the delay line, and compares every output of the partition at every core clock edge
# of each run. It passes only if each run of the RTL as it stands passes and no output
# differs in any cycle of any run.
#
#   tests/sram_idle_trace.sh BUILD_DIR [CHANGE]
#
# The delay-line SRAMs are the model tests/trace_fakeram_256x64.sv, whose random read
# data do not draw from the bench's generator.
#
# CHANGE names the edit, by default idle_enable: macro 1's registered enable is held
# high, the one change of the surviving control mutant, so that the SRAM is enabled
# and clocked in every cycle after reset. lost_write drops macro 1's writes instead,
# which the outputs show; with it the comparison must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(readlink -m "${1:?usage: tests/sram_idle_trace.sh BUILD_DIR [CHANGE]}")
change=${2:-idle_enable}
cd "$root"

case $change in
  idle_enable)
    old='        ram_ce <= grant_any;'
    new='        ram_ce <= (m == 1) ? 1'"'"'b1 : grant_any;' ;;
  lost_write)
    old='        ram_we <= |grant_write;'
    new='        ram_we <= (m == 1) ? 1'"'"'b0 : |grant_write;' ;;
  *)
    echo "trace: no change named $change"
    exit 1 ;;
esac

# CHANGED COPY
rm -rf "$build"
mkdir -p "$build/changed"
if [ "$(grep -c -x -F -e "$old" rtl/lane_delay.sv)" -ne 1 ]; then
  echo "trace: the line to change is not in rtl/lane_delay.sv exactly once: $old"
  exit 1
fi
OLD="$old" NEW="$new" python3 -c '
import os, sys
text = open("rtl/lane_delay.sv").read()
sys.stdout.write(text.replace(os.environ["OLD"] + "\n", os.environ["NEW"] + "\n"))' > "$build/changed/lane_delay.sv"

# BENCH BUILDS
read -r top period files < <(python3 -c '
import json
design = json.load(open("designs/bfsync_lane.json"))
bench = design["bench"]
print(bench["top"], design["clocks"][0]["period_ns"], " ".join(design["files"] + bench["files"]))')
mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("designs/bfsync_lane.json"))["bench"]["plusargs"]:
    print(entry)')
for version in original changed; do
  mkdir -p "$build/$version"
  list=$files
  if [ "$version" = changed ]; then
    list=${files//rtl\/lane_delay.sv/$build/changed/lane_delay.sv}
  fi
  if ! verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module "$top" -Mdir "$build/$version/obj" tests/trace_fakeram_256x64.sv tb/cells/*.sv $list tests/lane_trace.sv \
       > "$build/$version/build.log" 2>&1; then
    echo "trace: the $version bench did not build, see $build/$version/build.log"
    exit 1
  fi
done

# RUNS
failed=0
for entry in "${runs[@]}"; do
  read -r -a arguments <<< "$entry"
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g; s/+//g')
  for version in original changed; do
    status=0
    timeout 300 "$build/$version/obj/V$top" "${arguments[@]}" "+period_ns=$period" \
      > "$build/$version/$name.log" 2>&1 || status=$?
    grep '^TRACE ' "$build/$version/$name.log" > "$build/$version/$name.trace" || true
    echo "$status" > "$build/$version/$name.status"
  done
  last=$(grep -v -e '^TRACE ' -e '^- ' "$build/original/$name.log" | tail -n 1)
  cycles=$(wc -l < "$build/original/$name.trace")
  if [ "$(cat "$build/original/$name.status")" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "trace: $name FAILED, the RTL as it stands does not pass this run"
    failed=$((failed + 1))
  elif [ "$cycles" -eq 0 ]; then
    echo "trace: $name FAILED, no output was traced"
    failed=$((failed + 1))
  elif cmp -s "$build/original/$name.trace" "$build/changed/$name.trace"; then
    echo "trace: $name same in all $cycles cycles"
  else
    first=$(cmp "$build/original/$name.trace" "$build/changed/$name.trace" | sed -n 's/.* line \([0-9]*\).*/\1/p' || true)
    echo "trace: $name FAILED, the outputs differ first at traced cycle ${first:-?} of $cycles"
    failed=$((failed + 1))
  fi
done

echo "trace: $change, $(( ${#runs[@]} - failed )) of ${#runs[@]} runs with the same outputs"
[ "$failed" -eq 0 ]

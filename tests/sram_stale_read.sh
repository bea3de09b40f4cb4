#!/bin/bash
# Runs the benches of both levels with SRAM models whose read data are valid only in
# the core clock cycle after the read (tests/stale_sram.sv). The benches' own models
# turn read data random only on an edge of the SRAM's clock without a read, and the
# design clocks each SRAM only for an access, so without these models a design that used read data later than the
# cycle after the read would still pass. The check passes only if every run of both
# benches passes.
#
#   tests/sram_stale_read.sh BUILD_DIR [CHANGE]
#
# CHANGE none (the default) runs the RTL as it stands. late_capture runs a copy of
# rtl/lane_delay.sv whose tap registers take the SRAM's read data one cycle late;
# with it the check must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(readlink -m "${1:?usage: tests/sram_stale_read.sh BUILD_DIR [CHANGE]}")
change=${2:-none}
cd "$root"

rm -rf "$build"
mkdir -p "$build"

# CHANGED COPY
delay=rtl/lane_delay.sv
case $change in
  none) ;;
  late_capture)
    old='        .enable  (read_return[c][t] || core_rst),'
    if [ "$(grep -c -x -F -e "$old" rtl/lane_delay.sv)" -ne 1 ]; then
      echo "stale: the line to change is not in rtl/lane_delay.sv exactly once: $old"
      exit 1
    fi
    delay=$build/lane_delay.sv
    OLD="$old" python3 -c '
import os, sys
old = os.environ["OLD"] + "\n"
new = ("        .enable  (return_late || core_rst),\n")
late = ("      logic return_late;\n"
        "      always_ff @(posedge core_clk) return_late <= read_return[c][t];\n\n")
text = open("rtl/lane_delay.sv").read()
gate = text.index("      bfsync_clock_gate u_fetch_gate (")
text = text[:gate] + late + text[gate:]
sys.stdout.write(text.replace(old, new))' > "$delay" ;;
  *)
    echo "stale: no change named $change"
    exit 1 ;;
esac

failed=0
total=0
for design in designs/bfsync_lane.json design.json; do
  read -r level top period files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(design["top"], bench["top"], design["clocks"][0]["period_ns"], " ".join(design["files"] + bench["files"]))' "$design")
  mapfile -t runs < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)' "$design")
  out=$build/$level
  mkdir -p "$out"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups 4 \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module "$top" -Mdir "$out/obj" \
       tests/stale_sram.sv tb/cells/*.sv ${files//rtl\/lane_delay.sv/$delay} > "$out/build.log" 2>&1; then
    echo "stale: the $level bench did not build, see $out/build.log"
    exit 1
  fi
  for entry in "${runs[@]}"; do
    read -r -a arguments <<< "$entry"
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g; s/+//g')
    status=0
    timeout 300 "$out/obj/V$top" +verilator+seed+1 "${arguments[@]}" "+period_ns=$period" \
      > "$out/$name.log" 2>&1 || status=$?
    last=$(grep -v '^- ' "$out/$name.log" | tail -n 1)
    total=$((total + 1))
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] \
       || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$out/$name.log"; then
      echo "stale: $level $name FAILED (exit $status), see $out/$name.log"
      failed=$((failed + 1))
    else
      echo "stale: $level $name passed"
    fi
  done
done

echo "stale: $change, $((total - failed)) of $total runs passed"
[ "$failed" -eq 0 ]

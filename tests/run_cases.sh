#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(readlink -m "${1:?usage: tests/run_cases.sh BUILD_DIR}")
cd "$root"

failed=0
count=0
for level in top lane; do
  case $level in
    top) config=design.json ;;
    lane) config=designs/bfsync_lane.json ;;
  esac

  # BENCH BUILD
  read -r top period files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"], design["clocks"][0]["period_ns"], " ".join(design["files"] + bench["files"]))' "$config")
  mkdir -p "$build/$level"
  if ! verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module "$top" -Mdir "$build/$level/obj" tb/macros/*.sv tb/cells/*.sv $files > "$build/$level/build.log" 2>&1; then
    echo "cases: the $level bench did not build, see $build/$level/build.log"
    exit 1
  fi

  # CASES
  for case_file in tests/cases/$level/*.args; do
    [ -e "$case_file" ] || continue
    name=$level/$(basename "$case_file" .args)
    read -r -a arguments < "$case_file"
    log="$build/$name.log"
    count=$((count + 1))
    status=0
    timeout 300 "$build/$level/obj/V$top" "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' "$log"; then
      echo "cases: $name passed"
    else
      echo "cases: $name FAILED (exit $status, see $log)"
      failed=$((failed + 1))
    fi
  done
done

if [ "$count" -eq 0 ]; then
  echo "cases: no case files in tests/cases"
  exit 1
fi
echo "cases: $((count - failed)) of $count passed"
[ "$failed" -eq 0 ]

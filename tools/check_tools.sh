#!/bin/bash
absent=()
for tool in gatesyn laypnr eqcheck poppy openroad signoff verilator yosys klayout; do
  command -v "$tool" > /dev/null || absent+=("$tool")
done
if (( ${#absent[@]} > 0 )); then
  echo "ci: not on PATH: ${absent[*]}; these come with the machine image and are not installed here" >&2
  exit 1
fi

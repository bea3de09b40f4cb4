#!/usr/bin/env bash
set -euo pipefail

: "${DESIGN:?}" "${STAGE_DIR:?}" "${RTL_FILES:?}" "${NETLIST:?}" "${CLOCKS:?}"
MACRO_LIBS=${MACRO_LIBS:-}
SCAN_OUTPUTS=${SCAN_OUTPUTS:-}
HOLD_LOW=${HOLD_LOW:-}
RESETS_LOW=${RESETS_LOW:-}
RESET_CYCLES=${RESET_CYCLES:-4}
STAGES=${STAGES:-$STAGE_DIR/synth_stages}
EQUIV_THREADS=${EQUIV_THREADS:-4}
EQUIV_BUDGET_S=${EQUIV_BUDGET_S:-600}

# WORKING FOLDER
# eqcheck refuses paths through symbolic links and inputs in its working folder, so
# it runs in the resolved folder with its inputs one level below.
work=$(readlink -f "${EQUIV_DIR:-$STAGE_DIR/equiv}")
rm -rf "$work"
mkdir -p "$work/in"

[[ -f $NETLIST ]] || { echo "equiv: no netlist $NETLIST" >&2; exit 1; }
[[ -f $STAGES/hints.lec ]] || { echo "equiv: no synthesis stages in $STAGES" >&2; exit 1; }

# LIBRARIES
# The same slow corner cells that synthesis read, from the level's settings.
cell_libs=$(DESIGN=$DESIGN tclsh <<'EOF'
source flow/platform.tcl
source flow/settings/$::env(DESIGN).tcl
puts [join [vt_libraries $vt_flavors SS] " "]
EOF
)
libs=()
for lib in $cell_libs $MACRO_LIBS; do
  libs+=("$(readlink -f "$lib")")
done

# REFERENCE
ref_args=()
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for port in $SCAN_OUTPUTS; do
  ref_args+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN" "${ref_args[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST
# The scan outputs are taken off the port list and kept as wires, since the
# reference has them no more.
python3 - "$NETLIST" "$work/in/netlist.v" $SCAN_OUTPUTS <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
start = text.index("(")
end = text.index(");", start)
names = [name.strip() for name in text[start + 1:end].split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"equiv: the netlist has no port {' '.join(missing)}")
header = text[:start + 1] + ",\n    ".join(name for name in names if name not in ports)
body = text[end:]
for port in ports:
    body = re.sub(rf"^(\s*)output(\s.*\b{re.escape(port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
open(target, "w").write(header + body)
EOF

cp -r "$(readlink -f "$STAGES")" "$work/in/stages"

# JOB
quoted() {
  local list=() word
  for word in "$@"; do
    list+=("'$word'")
  done
  local IFS=,
  echo "${list[*]}"
}
constants=()
for port in $HOLD_LOW; do
  constants+=("$port: 0")
done
resets=()
for port in $RESETS_LOW; do
  resets+=("$port: 0")
done
lib_list=$(quoted "${libs[@]}")
clock_list=$(quoted $CLOCKS)
constant_list=$(IFS=,; echo "${constants[*]:-}")
reset_list=$(IFS=,; echo "${resets[*]:-}")
sed -e "s|@TOP@|$DESIGN|g" \
  -e "s|@LIBS@|$lib_list|" \
  -e "s|@CLOCKS@|$clock_list|" \
  -e "s|@CONSTANTS@|$constant_list|" \
  -e "s|@RESETS@|$reset_list|" \
  -e "s|@RESET_CYCLES@|$RESET_CYCLES|" \
  -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
  -e "s|@THREADS@|$EQUIV_THREADS|" \
  tools/equiv.yaml > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass: a real difference can also end with 2, no answer, where the
# search runs out of its budget.
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
tail -5 "$work/run.log"
case $status in
  0) echo "equiv: $DESIGN equivalent" ;;
  1) echo "equiv: $DESIGN NOT equivalent, see $work/run.log" ;;
  2) echo "equiv: $DESIGN undecided, see $work/run.log" ;;
  *) echo "equiv: $DESIGN not checked (eqcheck exit $status), see $work/run.log" ;;
esac
exit $status

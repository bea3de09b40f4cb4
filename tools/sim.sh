#!/bin/bash
# Runs a bench in Poppy, four-state and from X: sim.sh FILES.f TOP [LOG]
# Netlists run with the kit's cell models and their specify blocks off.
set -o pipefail
files=$1
top=$2
log=${3:-/dev/stdout}
poppy sim -f "$files" --top "$top" --seed 1 -nospecify --timescale 1ns/1ps --threads 1 2>&1 | tee "$log"

#!/bin/bash
# Simulator runs of the sign-off checks: tools/poppy_run.sh rtl|gate TOP FILE_LIST LOG [plusargs]
set -uo pipefail

mode=$1
top=$2
list=$3
log=$4
shift 4

options=(--threads "${SIM_THREADS:-4}" --seed "${SIM_SEED:-1}")

# A netlist runs on the kit's cell models without delays, from X.
if [ "$mode" = gate ]; then
  options+=(-nospecify)
fi

mkdir -p "$(dirname "$log")"
"${SIM_EXE:-poppy}" sim "${options[@]}" -f "$list" --top "$top" "$@" > "$log" 2>&1

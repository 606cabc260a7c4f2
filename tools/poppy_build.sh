#!/bin/bash
# Compiled simulation of the probes that run many short cases:
# tools/poppy_build.sh TOP FILE_LIST BUILD_DIR LOG, which leaves BUILD_DIR/TOP, run with the plusargs
set -uo pipefail

top=$1
list=$2
dir=$3
log=$4

rm -rf "$dir"
mkdir -p "$dir" "$(dirname "$log")"
"${SIM_EXE:-poppy}" verilate --binary --timing -Wno-fatal -f "$list" --top-module "$top" \
  --Mdir "$dir" -o "$top" -j "${SIM_THREADS:-4}" > "$log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$dir/$top" ]; then
  echo "tools/poppy_build.sh: no $dir/$top, see $log" >&2
  exit 1
fi

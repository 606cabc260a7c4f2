#!/bin/bash
# Two netlists of one product compared register by register with eqcheck
# usage: tools/release_compare.sh BASE_NETLIST NEW_NETLIST WORK_DIR
set -euo pipefail

base=$(realpath "$1")
new=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
top=${EQUIV_TOP:-hce}

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram_256x128.lib")

# Inputs one folder below the working folder, with no links, as eqcheck wants
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/eqcheck.status"
mkdir -p "$work/in"

# Scan outputs are rewired by the chains, so they leave both designs
for side in base new; do
  TOP=$top perl -0pe 's/(module\s+$ENV{TOP}\s*\([^;]*?),\s*scan_out\b/$1/s; s/\boutput\s+(\[15:0\]\s+)?scan_out;/wire $1scan_out;/' \
    "${!side}" > "$work/in/$side.v"
done

{
  echo "input_paths:"
  echo "  - 'in/base.v'"
  echo "  - 'in/new.v'"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "registers: paired"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "threads: ${COMPARE_THREADS:-8}"
  echo "budget_wall_s: ${COMPARE_WALL_S:-1800}"
  echo "max_reported_differences: 20000"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Any exit status is kept for the summary, which alone judges it.
cd "$work"
status=0
"${EQUIV_EXE:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
echo "$status" > eqcheck.status
echo "eqcheck ended with status $status in $work"

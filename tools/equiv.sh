#!/bin/bash
# Equivalence of an hce, hce_c8 or hce_1g2 netlist against the RTL, with eqcheck
# usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR [RTL files]
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
shift 3
if [ $# -gt 0 ]; then
  rtl=("$@")
else
  rtl=(rtl/hce_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/hce_pkg.sv$'))
fi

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

top=${EQUIV_TOP:-hce}
parameters=()
if [ -n "${NUM_CONTEXTS:-}" ]; then
  parameters=(-G "NUM_CONTEXTS=$NUM_CONTEXTS")
fi

# Inputs one folder below the working folder, with no links, as eqcheck wants
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Scan outputs are rewired by the chains, so they leave both designs
"${SYNTH_EXE:-gatesyn}" ref --top "$top" "${parameters[@]}" --threads "${TOOL_THREADS:-4}" \
  $(printf -- '--lib %s ' "${libs[@]}") \
  --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${rtl[@]}"

# Where the RTL leaves a value open (x), the netlist may take any value there
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "the RTL leaves values open, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"
fi

TOP=$top perl -0pe 's/(module\s+$ENV{TOP}\s*\([^;]*?),\s*scan_out\b/$1/s; s/\boutput\s+(\[15:0\]\s+)?scan_out;/wire $1scan_out;/' \
  "$netlist" > "$work/in/net.v"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${TOOL_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
"${EQUIV_EXE:-eqcheck}" --config job.yaml

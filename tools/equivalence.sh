#!/bin/bash
# Usage: tools/equivalence.sh TOP NETLIST FILE_LIST STAGES_DIR WORK_DIR
# The netlist comes without its scan outputs, and scan_en is held at 0.
set -euo pipefail
top=$1
netlist=$2
file_list=$3
stages=$4
work=$5

# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$work/inputs"
work=$(realpath "$work")
libraries=$PLATFORM_DIR/lib/NLDM
liberty=()
for flavor in LVT RVT SLVT; do
  liberty+=("$libraries/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz"
            "$libraries/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz"
            "$libraries/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz"
            "$libraries/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib"
            "$libraries/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz")
done
for macro in fakeregfile_128x64 fakeram_256x64 fakeram7_256x32; do
  liberty+=("$libraries/$macro.lib")
done

lib_flags=()
for library in "${liberty[@]}"; do
  lib_flags+=(--lib "$library")
done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
  -o "$work/inputs/reference.v" $(cat "$file_list")
cp "$netlist" "$work/inputs/netlist.v"
rm -rf "$work/inputs/stages"
cp -r "$(realpath "$stages")" "$work/inputs/stages"

quoted=$(printf "'%s', " "${liberty[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['inputs/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1200
JOB
cd "$work"
eqcheck --config job.yaml

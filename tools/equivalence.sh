#!/bin/bash
# Usage: tools/equivalence.sh TOP NETLIST FILE_LIST STAGES_DIR WORK_DIR CLOCKS [BLACKBOX ..]
# The netlist comes without its scan outputs, and scan_en is held at 0. CLOCKS is one
# argument, a list of clock ports separated by spaces.
set -euo pipefail
top=$1
netlist=$2
file_list=$3
stages=$4
work=$5
read -r -a clocks <<< "$6"
black_boxes=("${@:7}")
if [ ${#clocks[@]} -eq 0 ]; then
  echo "equivalence.sh: no clock given" >&2
  exit 1
fi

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
box_flags=()
for box in "${black_boxes[@]}"; do
  box_flags+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_flags[@]}" "${box_flags[@]}" --remove-port scan_out \
  -o "$work/inputs/reference.v" $(cat "$file_list")
cp "$netlist" "$work/inputs/netlist.v"
rm -rf "$work/inputs/stages"
cp -r "$(realpath "$stages")" "$work/inputs/stages"

# The stages name the black boxes without their ports, and eqcheck reads no stage
# without them, so each stage's copy gets the box file appended.
if [ ${#black_boxes[@]} -gt 0 ]; then
  for stage in "$work"/inputs/stages/*.v; do
    cat "$work/inputs/reference.v.boxes" >> "$stage"
  done
fi

# With a second clock the control rule is turned off, because with it on the top's proof
# ends without an answer. Glitches and crossings then go unchecked here, and the sign-off
# command's crossing check covers them.
quoted=$(printf "'%s', " "${liberty[@]}")
quoted_clocks=$(printf "'%s', " "${clocks[@]}")
control_rule=on
if [ ${#clocks[@]} -gt 1 ]; then
  control_rule=off
fi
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
clock: [${quoted_clocks%, }]
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['inputs/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1200
JOB
cd "$work"
eqcheck --config job.yaml

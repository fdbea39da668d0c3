#!/bin/bash
# =============================================================================
# equiv.sh
# eqcheck proof of a netlist against the RTL
# =============================================================================

# Usage: equiv.sh TOP NETLIST OUT STAGES CLOCKS [BLACKBOX]
# Scan outputs are taken off the reference and off a copy of the netlist, and
# scan_en and test_mode are held at 0, so the proof covers functional mode.
set -euo pipefail
top=$1
netlist=$2
out=$(realpath -m "$3")
stages=$(realpath "$4")
clocks=$5
blackbox=${6:-}
design=${DESIGN:-designs/$top.json}
lib_dir=$PLATFORM_DIR/lib/NLDM

rm -rf "$out"
mkdir -p "$out/in"

# Libraries as plain files inside the job folder
libs=()
for vt in LVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
    source_lib=$lib_dir/asap7sc7p5t_$group
    plain=$out/in/$(basename "${source_lib%.gz}")
    if [[ $source_lib == *.gz ]]; then gunzip -c "$source_lib" > "$plain"; else cp "$source_lib" "$plain"; fi
    libs+=("in/$(basename "$plain")")
  done
done

# Reference from the RTL
box_options=()
if [ -n "$blackbox" ]; then
  box_options=(--blackbox "$blackbox")
fi
files=$(python3 scripts/design_files.py "$design" files)
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$out/$lib"); done
gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
  --findings "$out/in/findings.txt" -o "$out/in/ref.v" $files > "$out/ref.log" 2>&1

# Netlist copy without the scan outputs
python3 scripts/drop_ports.py "$netlist" "$top" scan_out > "$out/in/net.v"

constants="scan_en: 0, test_mode: 0"
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {$constants}
control_rule: off
hints: ['$stages']
budget_wall_s: 1800
threads: 8
report_json: report.json
log_file: eqcheck.log
JOB

cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "EQUIVALENCE FAIL: eqcheck exit $status (0 proves, 1 differs, 2 undecided, 3 and up refused)"
  exit 1
fi
echo "EQUIVALENCE PASS: $top"

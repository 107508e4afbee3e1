#!/usr/bin/env bash
# usage: equiv.sh TOP WORK_DIR NETLIST STAGES_DIR "LIBERTY_FILES" "MACRO_LIBERTY_FILES" SOURCES...
set -euo pipefail

top=$1
work=$2
netlist=$3
stages=$4
libs=$5
macro_libs=$6
shift 6

# the checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

lib_args=()
for lib in $libs $macro_libs; do
  lib_args+=(--lib "$lib")
done

# the reference loses the scan outputs, which the layout netlist has already lost
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

liberty=$(for lib in $libs $macro_libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.detail.log'
budget_wall_s: 3600
threads: ${THREADS:-4}
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: exit status $status (0 equivalent, 1 not, 2 no answer, 3 to 5 refused or could not run)"
  exit 1
fi

#!/usr/bin/env bash
# Equivalence of a flow netlist against the RTL, with scan shifting held off.
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real work folder with the inputs one folder below.
#   tools/equiv.sh LEVEL NETLIST STAGES WORK CELL_LIB "MACRO_LIBS" "BLACKBOXES" RTL..
set -euo pipefail
level=$1 netlist=$2 stages=$3 work=$4 cell_lib=$5 macro_libs=$6 blackboxes=$7
shift 7

work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

box_flags=()
for box in $blackboxes; do box_flags+=(--blackbox "$box"); done
for lib in $macro_libs; do box_flags+=(--lib "$lib"); done
gatesyn ref --top "$level" --lib "$cell_lib" "${box_flags[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
python3 scripts/flow_strip_ports.py "$netlist" "$level" scan_out > "$work/in/net.v"
cp "$cell_lib" "$work/in/cells.lib"
liberty="'in/cells.lib'"
for lib in $macro_libs; do
    cp "$lib" "$work/in/"
    liberty="$liberty, 'in/$(basename "$lib")'"
done
cp -r "$(realpath "$stages")" "$work/in/stages"

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_bx']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_WALL_S:-1800}
JOB

cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "equivalence exit $status"
exit $status

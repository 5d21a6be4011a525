#!/usr/bin/env bash
# Equivalence of RTL against a release commit's RTL, clock gates read as enables.
#   tools/equiv_rtl.sh LEVEL COMMIT WORK CELL_LIB "MACRO_LIBS" "BLACKBOXES" RTL..
set -euo pipefail
level=$1 commit=$2 work=$3 cell_lib=$4 macro_libs=$5 blackboxes=$6
shift 6

fail() {
    echo "equiv-rtl $level: FAIL, $1"
    exit 1
}
trap 'echo "equiv-rtl $level: FAIL, stopped at line $LINENO"' ERR

work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in" "$work/reference"
start=$(date +%s)

# Reference RTL from the commit, package first
git archive "$commit" rtl | tar -x -C "$work/reference" || fail "no RTL at commit $commit"

# RTL files that the reference takes from elsewhere (EQUIV_REF_FROM_TREE),
# each in place of the commit's file of the same name, where the caller has
# checked what they may differ in
for file in ${EQUIV_REF_FROM_TREE:-}; do
    cp "$file" "$work/reference/rtl/$(basename "$file")" || fail "no $file"
done
reference_files=("$work/reference/rtl/cdu_pkg.sv")
for file in $(find "$work/reference/rtl" -name '*.sv' ! -name cdu_pkg.sv | sort); do
    reference_files+=("$file")
done

# Word-level netlists of both
ref_flags=(--top "$level" --lib "$cell_lib" --remove-port scan_out --threads "${EQUIV_THREADS:-4}")
for lib in $macro_libs; do ref_flags+=(--lib "$lib"); done
for box in $blackboxes; do ref_flags+=(--blackbox "$box"); done
gatesyn ref "${ref_flags[@]}" --findings "$work/in/reference.findings" \
    -o "$work/in/reference.v" "${reference_files[@]}" > "$work/reference.log" 2>&1 \
    || fail "no netlist of the RTL at $commit, see $work/reference.log"
gatesyn ref "${ref_flags[@]}" --findings "$work/in/candidate.findings" \
    -o "$work/in/word.v" "$@" > "$work/candidate.log" 2>&1 \
    || fail "no netlist of the changed RTL, see $work/candidate.log"
for side in reference candidate; do
    if grep -q '^stop' "$work/in/$side.findings"; then
        fail "$side RTL stopped the netlist writer"
    fi
done

# The checker reads only gate cells and no unknowns on the candidate side, so
# the changed RTL is mapped to generic gates with each unknown constant at 0.
# An unknown that the change adds would be proved at that value alone, so the
# changed RTL may hold no more unknown bits than the reference.
unknown_bits() { { grep -oE "[0-9]+'b[01xz]+" "$1" || true; } | tr -cd 'xz' | wc -c; }
reference_unknown=$(unknown_bits "$work/in/reference.v")
candidate_unknown=$(unknown_bits "$work/in/word.v")
echo "equiv-rtl $level: unknown constant bits, reference $reference_unknown, changed $candidate_unknown"
if [ "$candidate_unknown" -gt "$reference_unknown" ]; then
    fail "the changed RTL adds unknown constants"
fi

lower_script="read_liberty -lib $cell_lib"
for lib in $macro_libs; do lower_script+="; read_liberty -lib $lib"; done
if [ -n "$blackboxes" ]; then lower_script+="; read_verilog -lib $work/in/word.v.boxes"; fi
lower_script+="; read_verilog -icells $work/in/word.v; hierarchy -top $level"
lower_script+="; techmap; setundef -zero"
lower_script+="; write_verilog -noattr -noexpr $work/in/candidate.v"
TMPDIR=/tmp yosys -q -l "$work/lower.log" -p "$lower_script" || fail "the changed RTL could not be mapped to gates"

# Job, with both levels' clocks unless EQUIV_CLOCKS lists a unit's own
liberty="'in/cells.lib'"
cp "$cell_lib" "$work/in/cells.lib"
for lib in $macro_libs; do
    cp "$lib" "$work/in/"
    liberty="$liberty, 'in/$(basename "$lib")'"
done

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/word.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberty]
registers: paired
golden_x: free
coarse_cells: true
fine_cells: both
clock_gates: as_enables
clock: [${EQUIV_CLOCKS:-'clk_core', 'clk_bx'}]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1800}
JOB

# Proof
cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -E 'Verdict' eqcheck.out || true

# Registers whose next state differs, from the report
if [ -f report.json ]; then
    python3 - report.json <<'SUMMARY' || true
import json
import sys

report = json.load(open(sys.argv[1]))
paired = report.get("registers", {}).get("paired", 0)
print(f"equiv-rtl: {report.get('verdict')}, {paired} registers paired, wall {report.get('resources', {}).get('wall_s', 0):.1f} s")
diagnosis = report.get("diagnosis") or {}
if diagnosis.get("failing_found"):
    names = [point["candidate"].split(":")[0] for point in diagnosis.get("failing", [])]
    print(f"equiv-rtl: next state differs at {diagnosis['failing_found']} registers, among them {', '.join(names[:4])}")
SUMMARY
fi

if [ "$status" -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then
    fail "checker exit $status after ${seconds} s, see $work/eqcheck.out"
fi
echo "equiv-rtl $level: PASS against $commit in ${seconds} s"

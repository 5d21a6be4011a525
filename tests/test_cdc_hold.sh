#!/usr/bin/env bash
# The held-stage check: the fixed crossing passes, and release 1.2's crossing
# and crossings that lose a part of the fix fail.
#   tests/test_cdc_hold.sh [--netlists]
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/tests/hold
mkdir -p "$out"
status=0

# Faulty crossings
git show 2b6e27b:rtl/cdu_hit_cdc.sv > "$out/release_1_2.sv" || exit 1
mutate() {
  local name=$1 from=$2 to=$3
  sed "s/$from/$to/" rtl/cdu_hit_cdc.sv > "$out/$name.sv"
  if cmp -s rtl/cdu_hit_cdc.sv "$out/$name.sv"; then
    echo "test_cdc_hold: $name left the crossing unchanged"
    status=1
  fi
}
mutate answer_from_clearing '    \.d     (clear_answer),' '    .d     (clearing),'
mutate writes_during_clearing 'assign write = port_valid \&\& !clearing \&\& ' 'assign write = port_valid \&\& '
mutate answer_not_held 'clear_answer <= clearing || (clear_answer \&\& !clear_zero);' 'clear_answer <= clearing;'
mutate request_before_answer_low 'end else if (resynced\[1\] \&\& !acknowledge) begin' 'end else if (resynced[1]) begin'
mutate zero_on_answer 'end else if (clear_zero) begin' 'end else if (clear_answer) begin'

# The cdc run at the testbench's period, and the exact reset windows in
# the run that keeps a period of its own
exact=$(python3 -c 'import json; print("".join(p for p in json.load(open("designs/cdu_top.json"))["bench"]["plusargs"] if "exact_windows" in p))')
[ -n "$exact" ] || { echo "test_cdc_hold: no run of the exact reset windows in designs/cdu_top.json"; exit 1; }

expect() {
  local want=$1 name=$2
  shift 2
  local verdicts
  verdicts=$(tb/hold/run.sh --out "$out/$name" "$@" cdc "$exact" 2>&1 | grep '^hold')
  echo "$verdicts" | sed "s/^/test_cdc_hold: $name: /"
  if [ "$(echo "$verdicts" | grep -c "with [1-9][0-9]* holds")" -ne 2 ]; then
    echo "test_cdc_hold: $name gives no verdict for both runs"
    status=1
  elif { [ $want = pass ] && ! echo "$verdicts" | grep -q "BENCH FAIL"; } \
       || { [ $want = fail ] && echo "$verdicts" | grep -q "BENCH FAIL"; }; then
    echo "test_cdc_hold: $name must $want, as it does"
  else
    echo "test_cdc_hold: $name must $want but does not"
    status=1
  fi
}

expect pass rtl
expect pass rtl_partition1 --part 1
expect pass rtl_partition2 --part 2
expect fail release_1_2 --crossing "$out/release_1_2.sv"
expect fail release_1_2_partition2 --part 2 --crossing "$out/release_1_2.sv"
expect fail answer_from_clearing --crossing "$out/answer_from_clearing.sv"
expect fail writes_during_clearing --part 1 --crossing "$out/writes_during_clearing.sv"
expect fail answer_not_held --crossing "$out/answer_not_held.sv"
expect fail request_before_answer_low --crossing "$out/request_before_answer_low.sv"
expect fail zero_on_answer --crossing "$out/zero_on_answer.sv"
if [ "${1:-}" = --netlists ]; then
  expect pass synthesized --netlist build/flow/cdu_partition/synth/synth.v
  expect pass routed --netlist build/flow/cdu_partition/final.v
fi
exit $status

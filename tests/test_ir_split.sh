#!/usr/bin/env bash
# The IR-drop split on small reports: drops within 3% pass; a sum over it, a
# rail without a figure, a rail on one level only and a run without the ir
# check fail.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/ir_split
status=0

expect() {
  local want=$1 top=$2
  local output
  output=$(scripts/check_ir_split.py --partition $cases/partition.json --top $cases/$top.json 2>&1)
  local code=$?
  local verdict=$(echo "$output" | tail -1)
  if { [ $want = pass ] && [ $code -eq 0 ]; } || { [ $want = fail ] && [ $code -ne 0 ]; }; then
    echo "test_ir_split: $top gives '$verdict', as it must"
  else
    echo "test_ir_split: $top gives '$verdict' but must $want"
    status=1
  fi
}

expect pass top_within
expect fail top_over
expect fail top_unmeasured
expect fail top_one_rail
expect fail top_not_run
exit $status

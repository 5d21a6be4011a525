#!/usr/bin/env bash
# The flat timing check on small two-level cases: a balanced clock passes,
# a late partition clock and a partition net without parasitics fail.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/flat_timing
export TOP_SDC=$cases/top.func.sdc PARTITION_SDC=$cases/partition.sdc
status=0

expect() {
  local want=$1 partition=$2 top=$3
  local name="${partition}+${top}"
  PARTITION_OUT=$cases/$partition TOP_OUT=$cases/$top REPORT_DIR=build/checks/tests/flat_timing/$name \
    tools/flat_timing.sh > build/checks/tests/flat_timing_$name.log 2>&1
  local code=$?
  local verdict=$(tail -1 build/checks/tests/flat_timing_$name.log)
  if { [ $want = pass ] && [ $code -eq 0 ]; } || { [ $want = fail ] && [ $code -ne 0 ]; }; then
    echo "test_flat_timing: $name gives '$verdict', as it must"
  else
    echo "test_flat_timing: $name gives '$verdict' but must $want"
    status=1
  fi
}

mkdir -p build/checks/tests
expect pass partition top_balanced
expect fail partition top_skewed
expect fail partition_unannotated top_balanced
exit $status

#!/usr/bin/env bash
# The four-state reset check: the RTL passes, and a road port whose valid
# flag has no reset fails.
set -uo pipefail
cd "$(dirname "$0")/.."

status=0

expect() {
  local want=$1 name=$2
  shift 2
  local output
  output=$(OUT=build/checks/tests/xcheck_$name tools/xcheck.sh "$@" 2>&1)
  local code=$?
  local verdict=$(echo "$output" | tail -1)
  if { [ $want = pass ] && [ $code -eq 0 ]; } || { [ $want = fail ] && [ $code -ne 0 ]; }; then
    echo "test_xcheck: $name gives '$verdict', as it must"
  else
    echo "test_xcheck: $name gives '$verdict' but must $want"
    status=1
  fi
}

expect pass rtl
expect fail road_valid_without_reset --replace tests/cases/xcheck/cdu_road_port.sv
exit $status

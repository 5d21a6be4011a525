#!/usr/bin/env bash
# The hold-buffer check on small DEFs: one under the limit passes, one over it
# fails (and would pass if fill and decap counted), and two that cannot be
# read fail.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/hold_buffers
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
status=0

expect() {
  local want=$1 name=$2
  local output
  output=$(scripts/check_hold_buffers.py --def $cases/$name.def --lef "$lef" 2>&1)
  local code=$?
  local verdict=$(echo "$output" | tail -1)
  if { [ $want = pass ] && [ $code -eq 0 ]; } || { [ $want = fail ] && [ $code -ne 0 ]; }; then
    echo "test_hold_buffers: $name gives '$verdict', as it must"
  else
    echo "test_hold_buffers: $name gives '$verdict' but must $want"
    status=1
  fi
}

expect pass under_limit
expect fail over_limit
expect fail unknown_master
expect fail short_section
exit $status

#!/usr/bin/env bash
# The top's own power share on small run folders: a share within the bound
# passes; one over it, a table that disagrees with the top's figure, a
# missing block, an unparsed line and a run without the power check fail.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/power_share
status=0

expect() {
  local want=$1 top=$2
  local output
  output=$(scripts/check_power_share.py --top $cases/$top --partition $cases/partition --max-mw 9.7 2>&1)
  local code=$?
  local verdict=$(echo "$output" | tail -1)
  if { [ $want = pass ] && [ $code -eq 0 ]; } || { [ $want = fail ] && [ $code -ne 0 ]; }; then
    echo "test_power_share: $top gives '$verdict', as it must"
  else
    echo "test_power_share: $top gives '$verdict' but must $want"
    status=1
  fi
}

expect pass top_within
expect fail top_over
expect fail top_disagrees
expect fail top_three_blocks
expect fail top_bad_line
expect fail top_not_run
exit $status

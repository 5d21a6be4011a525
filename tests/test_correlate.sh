#!/usr/bin/env bash
# The slack correlation on small tables: three endpoints a corner that sign-off
# also times give their differences; an endpoint that sign-off lacks and a
# table without its hold section fail.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/correlate
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
status=0

expect() {
  local want=$1 name=$2 reason=$3 slow=$4 fast=$5
  local output
  output=$(scripts/correlate_slack.py --level cdu_top --flow $cases --signoff $cases/signoff --count 3 \
    --out "$out/$name" --flow-table slow=$cases/$slow --flow-table fast=$cases/$fast 2>&1)
  local code=$?
  local verdict=$(echo "$output" | tail -1)
  if { [ $want = pass ] && [ $code -eq 0 ]; } || { [ $want = fail ] && [ $code -ne 0 ]; } \
     && echo "$output" | grep -q -- "$reason"; then
    echo "test_correlate: $name gives '$verdict', as it must"
  else
    echo "test_correlate: $name gives '$verdict' but must $want with '$reason'"
    status=1
  fi
}

expect pass matched "12 endpoints matched" flow_slow.tsv flow_fast.tsv
expect fail unmatched "no sign-off slack: fast hold u_part0/scan_in\[10\]" flow_slow.tsv flow_fast_unmatched.tsv
expect fail cut "no min slack section" flow_slow_cut.tsv flow_fast.tsv
exit $status

#!/usr/bin/env bash
# The clock period check: the committed design descriptions agree with the
# clocks file, and a stale description, a missing clock, a clocks file that
# sets the period twice and a bench run at the design's 8.00 ns, whose core
# edge meets the bench's reset, fail.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/clock_period
status=0

expect() {
  local want=$1 name=$2
  shift 2
  local output
  output=$(python3 scripts/clock_period.py --check "$@" 2>&1)
  local code=$?
  local verdict=$(echo "$output" | tail -1)
  if { [ $want = pass ] && [ $code -eq 0 ]; } || { [ $want = fail ] && [ $code -ne 0 ]; }; then
    echo "test_clock_period: $name gives '$verdict', as it must"
  else
    echo "test_clock_period: $name gives '$verdict' but must $want"
    status=1
  fi
}

expect pass committed
expect fail stale --design $cases/stale.json
expect fail twice --sdc $cases/two_lines.sdc
expect fail missing --design $cases/absent.json
expect fail bench --design $cases/bench_at_design_period.json

if [ $status -eq 0 ]; then echo "test_clock_period: PASS"; else echo "test_clock_period: FAIL"; fi
exit $status

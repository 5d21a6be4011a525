#!/usr/bin/env bash
# The floorplan target check on small DEFs: the good partition and top pass;
# the bad partition and the bad top miss several targets, a top of 2.31 : 1
# misses the aspect ratio and a top whose strip starts 44 um above a
# partition misses the channels. The aspect miss listed as an open item
# passes as open, and an open item whose target passes fails.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases
status=0

expect() {
  local want=$1 reason=$2 level=$3 name=$4 settings=$5
  shift 5
  local output
  output=$(scripts/check_targets.py --level $level --def $cases/$name.def --settings $cases/$settings.mk "$@" 2>&1)
  local code=$?
  local verdict=$(echo "$output" | tail -1)
  if { [ $want = pass ] && [ $code -eq 0 ]; } || { [ $want = fail ] && [ $code -ne 0 ]; } \
     && echo "$output" | grep -q -- "$reason"; then
    echo "test_targets: $name gives '$verdict', as it must"
  else
    echo "test_targets: $name gives '$verdict' but must $want with '$reason'"
    status=1
  fi
}

top="--lef $cases/targets_partition.lef"
expect pass "0 targets missed" cdu_partition targets_good targets_good
expect fail "5 targets missed" cdu_partition targets_bad targets_bad
expect fail "FAIL  channels       east edge 39.0 um" cdu_top targets_top_bad targets_top_bad $top
expect pass "0 targets missed" cdu_top targets_top_good targets_top_good $top
expect fail "FAIL  aspect         die 4501.44 x 1950.48 um, 2.308" cdu_top targets_top_aspect_bad targets_top_good $top
expect fail "FAIL  channels       u_part2 to strip 44.1 um" cdu_top targets_top_strip_bad targets_top_good $top
expect pass "OPEN  aspect         die 4501.44 x 1950.48 um, 2.308" cdu_top targets_top_aspect_bad targets_top_good $top \
  --open-items $cases/targets_open_items
expect fail "listed as open, but it passes" cdu_top targets_top_good targets_top_good $top \
  --open-items $cases/targets_open_items_stale
exit $status

#!/usr/bin/env bash
# The spare-cell check on small DEFs against one list: intact spares and a
# spare used by an ECO pass, a floating input and a moved spare fail, and so
# do a DEF that cannot be read and a count of used spares other than expected.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/spares
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
status=0

expect() {
  local want=$1 name=$2
  shift 2
  local output
  output=$(scripts/spare_list.py --def $cases/$name.def --list $cases/list.csv --lef "$lef" "$@" 2>&1)
  local code=$?
  local verdict=$(echo "$output" | tail -1)
  if { [ $want = pass ] && [ $code -eq 0 ]; } || { [ $want = fail ] && [ $code -ne 0 ]; }; then
    echo "test_spares: $name${*:+ $*} gives '$verdict', as it must"
  else
    echo "test_spares: $name${*:+ $*} gives '$verdict' but must $want"
    status=1
  fi
}

expect pass intact
expect pass used
expect fail floating
expect fail moved
expect fail no_nets
expect pass used --expect-used 1
expect fail used --expect-used 0
expect fail intact --expect-used 1
exit $status

#!/usr/bin/env bash
# The scan shift check on a small netlist: stitched as its chain report says
# it passes; a chain that skips a flop and a clock gate that ignores scan_en
# fail.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/scan
export CELL_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export PARTITION_CHAINS=$cases/chains.rpt
status=0

expect() {
  local want=$1 name=$2
  local output
  output=$(PARTITION_NETLIST=$cases/$name.v OUT=build/checks/tests/scan_$name tools/scan_shift.sh cdu_partition 2>&1)
  local code=$?
  local verdict=$(echo "$output" | tail -1)
  if { [ $want = pass ] && [ $code -eq 0 ]; } || { [ $want = fail ] && [ $code -ne 0 ]; }; then
    echo "test_scan_shift: $name gives '$verdict', as it must"
  else
    echo "test_scan_shift: $name gives '$verdict' but must $want"
    echo "$output" | grep MISS
    status=1
  fi
}

expect pass chains_good
expect fail chain_skips_flop
expect fail gate_closed
exit $status

#!/usr/bin/env bash
# The filing and filter runs on release 2.1's RTL, which must fail them: the
# road hold case at the end of filing and the overdue lane case at the end
# of filter. Each fails only on its own side of the RTL, so the run is made
# again with that side's files taken from rtl/.
#   tests/test_fault_cases.sh [COMMIT]
set -uo pipefail
cd "$(dirname "$0")/.."

ref=${1:-786bb67}
out=build/checks/tests/fault_cases
label=test_fault_cases
status=0

files=$(git ls-tree --name-only "$ref" rtl/ 2>/dev/null)
[ -n "$files" ] || { echo "$label: FAIL (no RTL at commit '$ref')"; exit 1; }

# A copy of the work tree whose rtl/ mixes release 2.1's files with the
# named files of rtl/
run_copy() {
  local name=$1 run=$2
  shift 2
  local tree=$out/$name
  rm -rf "$tree"
  mkdir -p "$tree"
  git ls-files -z | grep -zv '^rtl/' | xargs -0 cp --parents -t "$tree"
  mkdir -p "$tree/rtl"
  for file in $files; do
    git show "$ref:$file" > "$tree/$file" || return 1
  done
  for file in "$@"; do
    cp "rtl/$file" "$tree/rtl/$file"
  done
  (cd "$tree" && TB_OUT=build/tb bash tb/sim.sh "$run" 2>&1) | tail -1
}

# Each run must fail on release 2.1's RTL, fail with only the other fault's
# files mended, and pass with its own files mended
expect() {
  local want=$1 name=$2 run=$3
  shift 3
  local line
  line=$(run_copy "$name" "$run" "$@")
  case "$line" in
    *"BENCH PASS"*) verdict=pass ;;
    *"BENCH FAIL"*) verdict=fail ;;
    *) verdict= ;;
  esac
  if [ -z "$verdict" ]; then
    echo "$label: $name gives no verdict ($line)"
    status=1
  elif [ "$verdict" = "$want" ]; then
    echo "$label: $name must $want, as it does"
  else
    echo "$label: $name must $want but does not ($line)"
    status=1
  fi
}

expect fail filing_release_2_1 filing
expect fail filing_lane_mended filing cdu_lane.sv
expect pass filing_road_mended filing cdu_filer.sv cdu_road.sv cdu_top.sv
expect fail filter_release_2_1 filter
expect fail filter_road_mended filter cdu_filer.sv cdu_road.sv cdu_top.sv
expect pass filter_lane_mended filter cdu_lane.sv

if [ $status = 0 ]; then echo "$label: PASS"; else echo "$label: FAIL"; fi
exit $status

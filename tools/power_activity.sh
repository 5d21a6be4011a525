#!/usr/bin/env bash
# Workload activity of the final netlists as SAIF, over the whole run or a window.
#   tools/power_activity.sh --partition FILE --top FILE --out SAIF [--from NS --to NS]
# Both netlists run four-state in Poppy with the kit's cell models and no
# specify delays, inside the locked testbench's workload run. Without a window
# the run must end in BENCH PASS. With one, the run is stopped at --to, so the
# bench gives no verdict, and the SAIF must cover exactly the window.
set -uo pipefail
cd "$(dirname "$0")/.."
# The bench's core period, from the clocks file
period=$(python3 scripts/clock_period.py --bench) || { echo "$period"; exit 1; }

TIME_LIMIT_S=${TIME_LIMIT_S:-3600}
THREADS=${THREADS:-2}

partition=
top=
out=
from=
to=
while [ $# -gt 0 ]; do
  case $1 in
    --partition) partition=${2:-}; shift ;;
    --top) top=${2:-}; shift ;;
    --out) out=${2:-}; shift ;;
    --from) from=${2:-}; shift ;;
    --to) to=${2:-}; shift ;;
    *) echo "power_activity: FAIL (unknown argument $1)"; exit 1 ;;
  esac
  shift
done

fail() { echo "power_activity: FAIL ($*)"; exit 1; }

[ -n "$partition" ] && [ -n "$top" ] && [ -n "$out" ] || fail "--partition, --top and --out are needed"
if [ -n "$from$to" ] && { [ -z "$from" ] || [ -z "$to" ]; }; then fail "--from and --to go together"; fi
grep -qE '^module cdu_partition\b' "$partition" 2>/dev/null || fail "$partition defines no module cdu_partition"
grep -qE '^module cdu_top\b' "$top" 2>/dev/null || fail "$top defines no module cdu_top"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
folder=$(dirname "$out")
mkdir -p "$folder"
files=$out.f
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "-nospecify"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$partition"
  echo "$top"
  echo "tb/cdu_tb.sv"
} > "$files"
for file in $(grep -v '^-' "$files"); do [ -r "$file" ] || fail "$file is missing"; done

# The timescale's precision is 1 ps, and the window's times go in ticks.
window=()
if [ -n "$from" ]; then
  from_ps=$(python3 -c "print(round(float('$from') * 1000))") || fail "--from $from is not a time"
  to_ps=$(python3 -c "print(round(float('$to') * 1000))") || fail "--to $to is not a time"
  [ "$to_ps" -gt "$from_ps" ] || fail "the window ends before it starts"
  window=(--activity-from "$from_ps" -timeout "$to_ps")
fi

rm -f "$out"
log=$out.log
start=$(date +%s)
timeout "$TIME_LIMIT_S" poppy sim -f "$files" --top cdu_tb --threads "$THREADS" --seed 1 \
  --activity "$out" --activity-scope cdu_tb.dut "${window[@]}" \
  +test=workload +period_ns=$period > "$log" 2>&1
code=$?
took=$(( $(date +%s) - start ))
[ $code -eq 124 ] && fail "timed out after $TIME_LIMIT_S s, see $log"
[ -s "$out" ] || fail "no activity written (exit $code), see $log"
grep -q "^(DURATION [0-9]" "$out" || fail "$out has no duration"
duration=$(grep -m1 -oE "^\(DURATION [0-9]+" "$out" | awk '{print $2}')

if [ -z "$from" ]; then
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  [ "$verdict" = "BENCH PASS" ] && [ $code -eq 0 ] || fail "workload run gave '${verdict:-no verdict}' (exit $code), see $log"
  echo "power_activity: PASS (whole workload, $duration ps, BENCH PASS in $took s, $out)"
else
  grep -qE "^BENCH (PASS|FAIL)" "$log" && fail "the bench ended inside the window, see $log"
  [ "$duration" -eq $(( to_ps - from_ps )) ] || fail "$out covers $duration ps, not the window's $(( to_ps - from_ps ))"
  echo "power_activity: PASS (window $from to $to ns, $duration ps, in $took s, $out)"
fi

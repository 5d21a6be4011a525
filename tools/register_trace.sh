#!/usr/bin/env bash
# Value changes of every RTL register over the workload, as VCD.
#   tools/register_trace.sh --out VCD
# The RTL runs four-state in Poppy inside the locked testbench's workload
# run, which must end in BENCH PASS.
set -uo pipefail
cd "$(dirname "$0")/.."
# The bench's core period, from the clocks file
period=$(python3 scripts/clock_period.py --bench) || { echo "$period"; exit 1; }

TIME_LIMIT_S=${TIME_LIMIT_S:-1800}
THREADS=${THREADS:-2}

out=
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=${2:-}; shift ;;
    *) echo "register_trace: FAIL (unknown argument $1)"; exit 1 ;;
  esac
  shift
done

fail() { echo "register_trace: FAIL ($*)"; exit 1; }

[ -n "$out" ] || fail "--out is needed"
mkdir -p "$(dirname "$out")"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$out.f
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "tb/models/sg13g2_slgcp_1.v"
  echo "rtl/cdu_pkg.sv"
  ls rtl/*.sv | grep -v cdu_pkg.sv
  echo "tb/cdu_tb.sv"
} > "$files"
for file in $(grep -v '^-' "$files"); do [ -r "$file" ] || fail "$file is missing"; done

rm -f "$out"
log=$out.log
timeout "$TIME_LIMIT_S" poppy sim -f "$files" --top cdu_tb --threads "$THREADS" --seed 1 \
  -vcd "$out" +vcd_arrays +test=workload +period_ns=$period > "$log" 2>&1
code=$?
[ $code -eq 124 ] && fail "timed out after $TIME_LIMIT_S s, see $log"
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
[ "$verdict" = "BENCH PASS" ] && [ $code -eq 0 ] || fail "workload run gave '${verdict:-no verdict}' (exit $code), see $log"
[ -s "$out" ] || fail "no trace written, see $log"
echo "register_trace: PASS ($out)"

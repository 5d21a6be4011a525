#!/usr/bin/env bash
# Runs the top-level testbench in Poppy, four-state, one run per name
# (default: all). Output goes to build/tb/poppy/.
set -euo pipefail
cd "$(dirname "$0")/.."
# The bench's core period, from the clocks file
period=$(python3 scripts/clock_period.py --bench) || { echo "$period"; exit 1; }

out=build/tb/poppy
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=${*:-workload resets config errors filter clusters filing latency cdc spread}

mkdir -p "$out"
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
} > "$out/files.f"

status=0
for run in $runs; do
  poppy sim -f "$out/files.f" --top cdu_tb --threads 4 +test=$run +period_ns=$period > "$out/$run.log" 2>&1 || true
  last=$(grep -E "^BENCH (PASS|FAIL)" "$out/$run.log" | tail -1)
  printf '%-10s %s\n' "$run" "${last:-no verdict}"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status

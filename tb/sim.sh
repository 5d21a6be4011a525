#!/usr/bin/env bash
# Builds the testbench in Verilator and runs the named runs (default: all).
set -euo pipefail
cd "$(dirname "$0")/.."
# The core clock's functional period, from the clocks file
period=$(python3 scripts/clock_period.py) || { echo "$period"; exit 1; }

out=${TB_OUT:-build/tb/verilator}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=${*:-workload resets config errors filter clusters filing latency cdc spread}

mkdir -p "$out"
verilator --binary --timing -j 8 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module cdu_tb -DFUNCTIONAL --Mdir "$out/obj" -o cdu_tb \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.v \
  rtl/cdu_pkg.sv $(ls rtl/*.sv | grep -v cdu_pkg.sv) tb/cdu_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

status=0
for run in $runs; do
  start=$(date +%s.%N)
  "$out/obj/cdu_tb" +verilator+seed+${SEED:-1} +test=$run +period_ns=$period ${VERBOSE:+\+verbose} > "$out/$run.log" 2>&1 || true
  took=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$out/$run.log" | tail -1)
  printf '%-10s %6.1f s  %s\n' "$run" "$took" "$last"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status

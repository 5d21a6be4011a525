#!/usr/bin/env bash
# Builds the testbench in Verilator and runs the named runs, by default the
# design description's runs as the sign-off command runs them. START sets
# the registers' start state (0 zeros, 1 ones, 2 random with SEED).
set -euo pipefail
cd "$(dirname "$0")/.."
# The core clock's functional period, from the clocks file
period=$(python3 scripts/clock_period.py) || { echo "$period"; exit 1; }

out=${TB_OUT:-build/tb/verilator}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Each run's plusargs, one line each. Like the sign-off command, the core
# period goes last, so a run that names its own period keeps it. A run
# named here takes the testbench's period, since at the design's period a
# core edge can meet the testbench's reset assertion.
if [ $# -gt 0 ]; then
  bench=$(python3 scripts/clock_period.py --bench) || { echo "$bench"; exit 1; }
  runs=$(printf "+test=%s +period_ns=$bench\n" "$@")
else
  runs=$(python3 -c 'import json; print("\n".join(json.load(open("designs/cdu_top.json"))["bench"]["plusargs"]))')
fi

mkdir -p "$out"
verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module cdu_tb -DFUNCTIONAL --Mdir "$out/obj" -o cdu_tb \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.v \
  rtl/cdu_pkg.sv $(ls rtl/*.sv | grep -v cdu_pkg.sv) tb/cdu_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

status=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$out/$(echo "$name" | tr '/=,' '_._').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/cdu_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+${START:-0} $plusargs +period_ns=$period ${VERBOSE:+\+verbose} > "$log" 2>&1 || true
  took=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  printf '%-60s %6.1f s  %s\n' "$name" "$took" "${last:-no verdict}"
  [ "$last" = "BENCH PASS" ] || status=1
done <<< "$runs"
exit $status

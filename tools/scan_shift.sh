#!/usr/bin/env bash
# Scan shift through every chain of one level's netlist, built with poppy
# verilate and cell models that Yosys reads from the restricted Liberty.
#   tools/scan_shift.sh cdu_partition|cdu_top
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?level: cdu_partition or cdu_top}
PARTITION_NETLIST=${PARTITION_NETLIST:-build/flow/cdu_partition/3_place.v}
TOP_NETLIST=${TOP_NETLIST:-build/flow/cdu_top/3_place.v}
PARTITION_CHAINS=${PARTITION_CHAINS:-build/flow/cdu_partition/reports/scan_chains.rpt}
TOP_CHAINS=${TOP_CHAINS:-build/flow/cdu_top/reports/scan_chains.rpt}
CELL_LIB=${CELL_LIB:-build/flow/cells/sg13g2_stdcell_typ_1p20V_25C.lib}
OUT=${OUT:-build/checks/scan/$level}
TIME_LIMIT_S=${TIME_LIMIT_S:-900}

fail() { echo "scan shift $level: FAIL ($*)"; exit 1; }

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
case $level in
  cdu_partition)
    chains=16
    netlists="$PARTITION_NETLIST"
    reports="--report $PARTITION_CHAINS" ;;
  cdu_top)
    chains=72
    netlists="$PARTITION_NETLIST $TOP_NETLIST"
    reports="--report $TOP_CHAINS --report-at 0,16,32,48:$PARTITION_CHAINS" ;;
  *) fail "unknown level" ;;
esac
for file in $netlists $CELL_LIB; do [ -r "$file" ] || fail "$file is missing"; done

# Cell models from the Liberty; it leaves out the clock gate, whose model is the testbench's
mkdir -p "$OUT"
yosys -q -p "read_liberty -ignore_miss_func $CELL_LIB; write_verilog -noattr $OUT/cells.v" \
  > "$OUT/cells.log" 2>&1 || fail "the cell models were not written (see $OUT/cells.log)"

timeout "$TIME_LIMIT_S" poppy verilate --binary --timing -j 8 --timescale 1ns/1ps -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING \
  --top-module scan_shift_tb -DFUNCTIONAL -DDUT=$level -DCHAINS=$chains --Mdir "$OUT/obj" -o scan_shift_tb \
  "$OUT/cells.v" tb/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  $netlists tb/scan/scan_shift_tb.sv > "$OUT/build.log" 2>&1 \
  || fail "the testbench did not build (see $OUT/build.log)"

timeout "$TIME_LIMIT_S" "$OUT/obj/scan_shift_tb" +verilator+seed+1 +verilator+rand+reset+2 > "$OUT/sim.log" 2>&1 \
  || fail "the simulation stopped (see $OUT/sim.log)"

python3 tb/scan/check_chains.py --level $level --log "$OUT/sim.log" --chains $chains $reports

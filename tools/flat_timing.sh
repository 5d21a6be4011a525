#!/usr/bin/env bash
# Flat timing across the hierarchy in laypnr, one session for each corner.
# With --placed it reads the flow's placed netlists without parasitics; any
# netlist or parasitics file can be named in the environment while the levels
# are not yet routed (none for no parasitics).
set -uo pipefail
cd "$(dirname "$0")/.."

PARTITION_OUT=${PARTITION_OUT:-build/signoff-full/cdu_partition}
TOP_OUT=${TOP_OUT:-build/signoff-full/cdu_top}
TOP_SDC=${TOP_SDC:-constraints/cdu_top.func.sdc}
PARTITION_SDC=${PARTITION_SDC:-constraints/cdu_partition.sdc}
REPORT_DIR=${REPORT_DIR:-build/checks/flat_timing}
TIME_LIMIT_S=${TIME_LIMIT_S:-1200}
THREADS=${THREADS:-8}

cells=build/flow/cells
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist"

placed=0
[ "${1:-}" = "--placed" ] && placed=1
if [ $placed = 1 ]; then
  partition_netlist=${PARTITION_NETLIST:-build/flow/cdu_partition/3_place.v}
  top_netlist=${TOP_NETLIST:-build/flow/cdu_top/3_place.v}
else
  partition_netlist=${PARTITION_NETLIST:-$PARTITION_OUT/layout/final.v}
  top_netlist=${TOP_NETLIST:-$TOP_OUT/layout/final.v}
fi

lefs="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $cells/sg13g2_stdcell.lef"
for macro in $macros; do lefs="$lefs $sram/lef/$macro.lef"; done

mkdir -p "$REPORT_DIR"
status=0
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  # The SRAM views have their fast corner at -55 C
  sram_corner=${corner/fast_1p32V_m40C/fast_1p32V_m55C}
  libs=$cells/sg13g2_stdcell_$corner.lib
  for macro in $macros; do libs="$libs $sram/lib/${macro}_$sram_corner.lib"; done
  if [ $placed = 1 ]; then
    partition_spef=${PARTITION_SPEF:-none}
    top_spef=${TOP_SPEF:-none}
  else
    partition_spef=${PARTITION_SPEF:-$PARTITION_OUT/parasitics/$corner.spef}
    top_spef=${TOP_SPEF:-$TOP_OUT/parasitics/$corner.spef}
  fi

  log=$REPORT_DIR/$corner.log
  env FLAT_CORNER=$corner FLAT_TOP=cdu_top FLAT_INSTANCES="u_part0 u_part1 u_part2 u_part3" \
    FLAT_CLOCK=clk_core FLAT_SKEW_LIMIT=0.7 \
    FLAT_LEFS="$lefs" FLAT_LIBS="$libs" \
    FLAT_PARTITION_NETLIST=$partition_netlist FLAT_TOP_NETLIST=$top_netlist \
    FLAT_PARTITION_SPEF=$partition_spef FLAT_TOP_SPEF=$top_spef \
    FLAT_SDC=$TOP_SDC FLAT_PARTITION_SDC=$PARTITION_SDC \
    FLAT_EXCEPTIONS_MARKER="# Hit FIFO crossings" FLAT_REPORT_DIR=$REPORT_DIR \
    timeout "$TIME_LIMIT_S" laypnr -exit -no_splash -no_init -threads "$THREADS" scripts/check_flat_timing.tcl \
    > "$log" 2>&1
  code=$?
  grep -E "^flat timing $corner:" "$log"

  # A constraint that matches nothing, parasitics that name an unknown pin or
  # net, or loads that the two levels' files leave unjoined would all leave
  # paths timed too kindly.
  pattern="\[WARNING STA-[0-9]+\] .*(not found|does nothing|not joined to their drivers)"
  unmatched=$(grep -cE "$pattern" "$log")
  if [ "$unmatched" -gt 0 ]; then
    echo "flat timing $corner: FAIL ($unmatched warnings of unmatched constraints or parasitics)"
    grep -E "$pattern" "$log" | head -5
    status=1
  fi
  if [ $code -ne 0 ] || ! grep -qx "flat timing $corner: PASS" "$log"; then
    [ $code -eq 124 ] && echo "flat timing $corner: FAIL (timed out after $TIME_LIMIT_S s)"
    grep -E "^(\[ERROR|Error)" "$log" | head -5
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "flat timing: PASS"
else
  echo "flat timing: FAIL (see $REPORT_DIR)"
fi
exit $status

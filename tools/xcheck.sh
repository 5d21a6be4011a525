#!/usr/bin/env bash
# Four-state run in Poppy from an unknown start: no control output is unknown
# after reset.
#   tools/xcheck.sh [--netlist] [--replace FILE ...]
# --netlist runs the synthesized netlists of both levels with the kit's cell
# models; each --replace FILE stands in for the RTL file of the same name.
set -uo pipefail
cd "$(dirname "$0")/.."

PARTITION_NETLIST=${PARTITION_NETLIST:-build/flow/cdu_partition/synth/synth.v}
TOP_NETLIST=${TOP_NETLIST:-build/flow/cdu_top/synth/synth.v}
OUT=${OUT:-build/checks/xcheck}
TIME_LIMIT_S=${TIME_LIMIT_S:-600}

netlist=0
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=1 ;;
    --replace) replacements+=("$2"); shift ;;
    *) echo "xcheck: FAIL (unknown argument $1)"; exit 1 ;;
  esac
  shift
done

fail() { echo "xcheck: FAIL ($*)"; exit 1; }

# The core clock's functional period, from the clocks file
period=$(python3 scripts/clock_period.py) || fail "$period"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
mkdir -p "$OUT"
files=$OUT/files.f
{
  echo "-DFUNCTIONAL"
  echo "-DCORE_PERIOD_NS=$period"
  echo "--timescale 1ns/1ps"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  if [ $netlist = 1 ]; then
    echo "-nospecify"
    printf "%s\n" $cells
    echo "$PARTITION_NETLIST"
    echo "$TOP_NETLIST"
  else
    echo "tb/models/sg13g2_slgcp_1.v"
    for file in rtl/cdu_pkg.sv $(ls rtl/*.sv | grep -v cdu_pkg.sv); do
      for replacement in "${replacements[@]}"; do
        [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
      done
      echo "$file"
    done
  fi
  echo "tb/xcheck/cdu_xcheck_tb.sv"
} > "$files"
for file in $(grep -v '^-' "$files"); do [ -r "$file" ] || fail "$file is missing"; done
for replacement in "${replacements[@]}"; do
  grep -qx "$replacement" "$files" || fail "$replacement replaces no RTL file"
done

timeout "$TIME_LIMIT_S" poppy sim -f "$files" --top cdu_xcheck_tb --threads 4 --seed 1 > "$OUT/sim.log" 2>&1
code=$?
grep -E "^XCHECK unknown (in reset|after release)" "$OUT/sim.log"
[ $code -eq 124 ] && fail "timed out after $TIME_LIMIT_S s"
if [ $code -eq 0 ] && grep -q "^XCHECK PASS" "$OUT/sim.log"; then
  grep "^XCHECK PASS" "$OUT/sim.log" | sed 's/^XCHECK PASS: /xcheck: PASS (/; s/$/)/'
  exit 0
fi
summary=$(grep -oE "XCHECK FAIL: .*" "$OUT/sim.log" | head -1)
fail "${summary:-no verdict, see $OUT/sim.log}"

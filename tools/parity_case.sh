#!/usr/bin/env bash
# The odd-parity ECO's parity case on a partition netlist, four-state in Poppy.
#   tools/parity_case.sh --netlist FILE --expect fail|pass
# All four partitions come from FILE with the kit's cell models and no
# specify delays, the top's RTL, testbench and cases from the patched copy.
# The testbench ties scan_en and test_mode low. Exit 0 only when the run
# gives the expected verdict; a run that can't be judged fails either way.
set -uo pipefail
cd "$(dirname "$0")/.."

SRC=${SRC:-build/eco/odd_parity/src}
TIME_LIMIT_S=${TIME_LIMIT_S:-1800}

netlist=
expect=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=${2:-}; shift ;;
    --expect) expect=${2:-}; shift ;;
    *) echo "parity_case: FAIL (unknown argument $1)"; exit 1 ;;
  esac
  shift
done

fail() { echo "parity_case: FAIL ($*)"; exit 1; }

[ -n "$netlist" ] || fail "no --netlist"
case $expect in pass|fail) ;; *) fail "--expect must be pass or fail" ;; esac
[ -r "$netlist" ] || fail "$netlist is missing"
[ -r "$SRC/designs/cdu_top.json" ] || fail "$SRC/designs/cdu_top.json is missing; make eco-source writes the copy"
for file in hits seeds ctrl expect; do
  [ -r "$SRC/tests/cases/parity/$file.hex" ] || fail "$SRC/tests/cases/parity/$file.hex is missing"
done

name=$(echo "$netlist" | sed 's|^build/||; s|/|_|g; s|\.v$||')
OUT=${OUT:-build/eco/odd_parity/checks/parity_case/$name}
mkdir -p "$OUT"

# The netlist stands in for every RTL module that it defines
netlist_modules=$(grep -oE '^[[:space:]]*module[[:space:]]+[A-Za-z_][A-Za-z0-9_$]*' "$netlist" | awk '{print $2}' | sort -u)
echo "$netlist_modules" | grep -qx cdu_partition || fail "$netlist defines no module cdu_partition"
top_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$SRC/designs/cdu_top.json") \
  || fail "$SRC/designs/cdu_top.json can't be read"

rtl=()
for file in $top_files; do
  unit=$(grep -oE '^[[:space:]]*(module|package)[[:space:]]+[A-Za-z_][A-Za-z0-9_$]*' "$file" | awk '{print $2}' | head -1)
  [ -n "$unit" ] || fail "$file defines no module or package"
  echo "$netlist_modules" | grep -qx "$unit" || rtl+=("$file")
done
printf "%s\n" "${rtl[@]}" | grep -qx "$SRC/rtl/cdu_top.sv" || fail "the top's RTL is not among $SRC/designs/cdu_top.json's files"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$OUT/files.f
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "-nospecify"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$netlist"
  printf "%s\n" "${rtl[@]}"
  echo "$SRC/tb/cdu_tb.sv"
} > "$files"
for file in $(grep -v '^-' "$files"); do [ -r "$file" ] || fail "$file is missing"; done

start=$(date +%s)
timeout "$TIME_LIMIT_S" poppy sim -f "$files" --top cdu_tb --threads 4 --seed 1 \
  +test=parity +cases=$SRC/tests/cases +period_ns=8.70 > "$OUT/sim.log" 2>&1
code=$?
took=$(( $(date +%s) - start ))
[ $code -eq 124 ] && fail "timed out after $TIME_LIMIT_S s, see $OUT/sim.log"

verdict=$(grep -E "^BENCH (PASS|FAIL)" "$OUT/sim.log" | tail -1)
errors=$(grep -c ": ERROR " "$OUT/sim.log")
if [ "$verdict" = "BENCH PASS" ] && [ $code -eq 0 ] && [ "$errors" -eq 0 ]; then
  outcome=pass
elif [[ $verdict == "BENCH FAIL"* ]]; then
  outcome=fail
else
  fail "no verdict (exit $code), see $OUT/sim.log"
fi

grep ": ERROR " "$OUT/sim.log" | head -3
summary="$netlist: $verdict in $took s, $OUT/sim.log"
if [ $outcome = "$expect" ]; then
  echo "parity_case: PASS ($summary, as expected)"
  exit 0
fi
fail "$summary, expected BENCH $(echo "$expect" | tr a-z A-Z)"

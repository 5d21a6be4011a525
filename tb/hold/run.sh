#!/usr/bin/env bash
# Builds the testbench with one synchronizer stage held (cdu_hold_tb) and
# runs some of its runs.
#   tb/hold/run.sh [--crossing FILE] [--netlist FILE] [--part N] [--out DIR] RUN ...
# --crossing takes a hit FIFO crossing in place of rtl/cdu_hit_cdc.sv, and
# --netlist a partition netlist in place of the partition's RTL, whose cells
# are modelled from the restricted Liberty. A RUN is a run's name or its
# plusargs ("+test=cdc +cases=DIR +period_ns=8.70"), and the testbench's
# core period goes after them, so a run that names its own period keeps it.
set -uo pipefail
cd "$(dirname "$0")/../.."
# The testbench's core period. At the design's period a core edge can meet
# the testbench's reset assertion, which fails from a random start.
period=$(python3 scripts/clock_period.py --bench) || { echo "$period"; exit 1; }

crossing=rtl/cdu_hit_cdc.sv
netlist=
part=0
out=build/checks/hold/rtl
while [ $# -gt 0 ]; do
  case $1 in
    --crossing) crossing=$2; shift ;;
    --netlist) netlist=$2; shift ;;
    --part) part=$2; shift ;;
    --out) out=$2; shift ;;
    --*) echo "hold: FAIL (unknown argument $1)"; exit 1 ;;
    *) break ;;
  esac
  shift
done
[ $# -gt 0 ] || { echo "hold: FAIL (no run named)"; exit 1; }
CELL_LIB=${CELL_LIB:-build/flow/cells/sg13g2_stdcell_typ_1p20V_25C.lib}

fail() { echo "hold: FAIL ($*)"; exit 1; }

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
within=bench.dut.u_part$part
rtl=$(ls rtl/*.sv | grep -v -e cdu_pkg.sv -e cdu_hit_cdc.sv)

# Names of the held pointer bit, its first stage and the clear answer
if [ -z "$netlist" ]; then
  [ -r "$crossing" ] || fail "$crossing is missing"
  design="$crossing $rtl"
  cells=
  cat > "$out/hold_paths.svh" <<PATHS
\`define HOLD_POINTER $within.u_hit_cdc.write_gray[0]
\`define HOLD_FIRST_STAGE $within.u_hit_cdc.u_sync_write_pointer.stage[0][0]
\`define HOLD_ANSWER $within.u_hit_cdc.u_sync_clear_ack.d
PATHS
else
  for file in "$netlist" "$CELL_LIB"; do [ -r "$file" ] || fail "$file is missing"; done
  design="$netlist $(echo "$rtl" | grep -v cdu_partition.sv)"
  cells=$out/cells.v
  yosys -q -p "read_liberty -ignore_miss_func $CELL_LIB; write_verilog -noattr $cells" > "$out/cells.log" 2>&1 \
    || fail "the cell models were not written (see $out/cells.log)"
  python3 - "$netlist" "$within" > "$out/hold_paths.svh" <<'PARSE' || fail "the synchronizer flops are not in $netlist"
import re, sys
text = open(sys.argv[1]).read()
within = sys.argv[2]
def pin(instance, name):
    match = re.search(re.escape(instance) + r"\$\S*\s*\((.*?)\);", text, re.S)
    return re.search(r"\." + name + r"\((\\\S+ |\w+)\s*\)", match[1])[1].strip()
pointer = pin(r"\u_hit_cdc.u_sync_write_pointer.stage[0][0]", "D")
stage = pin(r"\u_hit_cdc.u_sync_write_pointer.stage[0][0]", "Q")
answer = pin(r"\u_hit_cdc.u_sync_clear_ack.stage[0]", "D")
for key, net in (("POINTER", pointer), ("FIRST_STAGE", stage), ("ANSWER", answer)):
    print(f"`define HOLD_{key} {within}.{net} ")
PARSE
fi

verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-PINMISSING --top-module cdu_hold_tb -DFUNCTIONAL -I"$out" --Mdir "$out/obj" -o cdu_hold_tb \
  $cells "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.v rtl/cdu_pkg.sv $design tb/cdu_tb.sv tb/hold/cdu_hold_tb.sv > "$out/build.log" 2>&1 \
  || fail "the testbench did not build (see $out/build.log)"

status=0
for run in "$@"; do
  case $run in
    +*) plusargs=$run ;;
    *) plusargs=+test=$run ;;
  esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$out/$(echo "$name" | tr '/=,' '_._').log

  # shellcheck disable=SC2086
  "$out/obj/cdu_hold_tb" +verilator+seed+1 +verilator+rand+reset+2 $plusargs +period_ns=$period > "$log" 2>&1
  holds=$(sed -n 's/^HOLD \([0-9]*\) .*/\1/p' "$log")
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  [ -n "$last" ] || fail "$name gives no verdict (see $log)"
  [ "${holds:-0}" -gt 0 ] || fail "$name raised no clear answer, so nothing was held (see $log)"
  echo "hold $name: $last with $holds holds ($log)"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status

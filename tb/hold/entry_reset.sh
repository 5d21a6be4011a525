#!/usr/bin/env bash
# Runs the held-stage case of a BX reset that meets a word in the hit FIFO,
# with every partition's core-side copy of the BX reset held late.
#   tb/hold/entry_reset.sh [--rtl DIR] [--netlist FILE] [--cases DIR] [--out DIR] [--no-hold]
# --rtl takes the folder of the RTL (default rtl), --netlist a partition
# netlist in place of the partition's RTL, whose cells are modelled from the
# restricted Liberty, and --cases the case folder (default
# tests/cases/entry_reset). --no-hold runs the case with nothing held.
set -uo pipefail
cd "$(dirname "$0")/../.."
# The testbench's core period, as for the testbench's own runs
period=$(python3 scripts/clock_period.py --bench) || { echo "$period"; exit 1; }

rtl_dir=rtl
netlist=
cases=tests/cases/entry_reset
out=build/checks/entry_reset/rtl
hold=
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift ;;
    --netlist) netlist=$2; shift ;;
    --cases) cases=$2; shift ;;
    --out) out=$2; shift ;;
    --no-hold) hold=+no_hold ;;
    *) echo "entry_reset: FAIL (unknown argument $1)"; exit 1 ;;
  esac
  shift
done
CELL_LIB=${CELL_LIB:-build/flow/cells/sg13g2_stdcell_typ_1p20V_25C.lib}

fail() { echo "entry_reset: FAIL ($*)"; exit 1; }

[ -r "$rtl_dir/cdu_pkg.sv" ] || fail "$rtl_dir holds no cdu_pkg.sv"
[ -r "$cases/cdc/hits.hex" ] || fail "$cases/cdc holds no case"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rtl=$(ls "$rtl_dir"/*.sv | grep -v /cdu_pkg.sv)

# The copy's output, its reset input, and the word register's valid and
# parity flops of each partition
if [ -z "$netlist" ]; then
  design=$rtl
  cells=
  for part in 0 1 2 3; do
    within=bench.dut.u_part$part.u_hit_cdc
    cat <<PATHS
\`define ENTRY_HELD_$part $within.u_reset_sync_bx_core.held
\`define ENTRY_RESET_$part $within.u_reset_sync_bx_core.rst_in_n
\`define ENTRY_VALID_$part $within.word_valid
\`define ENTRY_PARITY_$part $within.word_parity_ok
PATHS
  done > "$out/entry_paths.svh"
else
  for file in "$netlist" "$CELL_LIB"; do [ -r "$file" ] || fail "$file is missing"; done
  design="$netlist $(echo "$rtl" | grep -v /cdu_partition.sv)"
  cells=$out/cells.v
  yosys -q -p "read_liberty -ignore_miss_func $CELL_LIB; write_verilog -noattr $cells" > "$out/cells.log" 2>&1 \
    || fail "the cell models were not written (see $out/cells.log)"
  python3 - "$netlist" > "$out/entry_paths.svh" <<'PARSE' || fail "the crossing's flops are not in $netlist"
import re, sys
text = open(sys.argv[1]).read()
def pin(instance, name):
    match = re.search(re.escape(instance) + r"\$\S*\s*\((.*?)\);", text, re.S)
    return re.search(r"\." + name + r"\((\\\S+ |\w+)\s*\)", match[1])[1].strip()
nets = {
    "HELD": pin(r"\u_hit_cdc.u_reset_sync_bx_core.held", "Q"),
    "RESET": pin(r"\u_hit_cdc.u_reset_sync_bx_core.held", "RESET_B"),
    "VALID": pin(r"\u_hit_cdc.word_valid", "Q"),
    "PARITY": pin(r"\u_hit_cdc.word_parity_ok", "Q"),
}
for part in range(4):
    for key, net in nets.items():
        print(f"`define ENTRY_{key}_{part} bench.dut.u_part{part}.{net} ")
PARSE
fi

verilator --binary --timing -j 1 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-PINMISSING --top-module cdu_entry_reset_tb -DFUNCTIONAL -I"$out" --Mdir "$out/obj" -o cdu_entry_reset_tb \
  $cells "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.v "$rtl_dir/cdu_pkg.sv" $design tb/cdu_tb.sv tb/hold/cdu_entry_reset_tb.sv > "$out/build.log" 2>&1 \
  || fail "the testbench did not build (see $out/build.log)"

log=$out/entry_reset.log
"$out/obj/cdu_entry_reset_tb" +verilator+seed+1 +verilator+rand+reset+2 +test=cdc +cases="$cases" $hold +period_ns="$period" > "$log" 2>&1
last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
[ -n "$last" ] || fail "no verdict (see $log)"
grep -E "^HOLD|ERROR" "$log"
echo "entry_reset: $last ($log)"
[ "$last" = "BENCH PASS" ]

#!/usr/bin/env bash
# Scope of the FIFO entry ECO: its RTL against release 2.0's
#   scripts/equiv_entries.sh [RTL_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
reference=${ENTRIES_REF:-3d336af}
work=${ENTRIES_WORK:-build/equiv-entries}
label=equiv-entries
status=0
mkdir -p "$work"

files=("$rtl/cdu_pkg.sv")
for file in $(ls "$rtl"/*.sv | sort); do
  [ "$file" = "$rtl/cdu_pkg.sv" ] || files+=("$file")
done

# Text: only the named changes
python3 scripts/check_entry_scope.py --reference "$reference" "$rtl" || status=1

# Both levels with the two changed units as black boxes. The reference takes
# the partition and the bank wrapper's ports from the patched RTL, which the
# text check has just held to the four test_mode connections and the port.
for level in cdu_partition cdu_top; do
  EQUIV_REF_FROM_TREE="$rtl/cdu_partition.sv $rtl/cdu_hist_bank.sv" \
    make --no-print-directory equiv-rtl LEVEL=$level EQUIV_REF="$reference" \
    EQUIV_RTL_BOXES="cdu_hit_cdc cdu_hist_bank" EQUIV_RTL_DIR=$work/$level \
    RTL_FILES="${files[*]}" || status=1
done

# The crossing against release 2.0's with the entries' reset tied inactive
# there, so that only the entries' reset can tell them apart. Four lines
# change: the reset net is declared and tied high, and the entries' flop
# takes it in its sensitivity list and its condition.
tied=$work/reference/cdu_hit_cdc.sv
mkdir -p "$(dirname "$tied")"
git show "$reference:rtl/cdu_hit_cdc.sv" > "$work/reference/release.sv" \
  && sed -e 's/^    always_ff @(posedge clk_entry or negedge rst_bx_n) begin$/    always_ff @(posedge clk_entry or negedge entry_reset_n) begin/' \
    -e 's/^      if (!rst_bx_n) begin$/      if (!entry_reset_n) begin/' \
    -e 's/^    logic \[WORD_BITS-1:0\] stored;$/&\n    logic entry_reset_n;\n    assign entry_reset_n = 1'"'"'b1;/' \
    "$work/reference/release.sv" > "$tied"
changed=$(diff "$work/reference/release.sv" "$tied" | grep -c '^>')
if [ "$changed" != 4 ]; then
  echo "$label: the entries' reset of $reference's crossing could not be tied ($changed lines changed, not 4)"
  status=1
else
  unit_files=()
  for unit in cdu_pkg cdu_clock_gate cdu_sync cdu_reset_sync cdu_hit_cdc; do
    unit_files+=("$rtl/$unit.sv")
  done
  EQUIV_REF_FROM_TREE="$tied" \
    make --no-print-directory equiv-rtl LEVEL=cdu_hit_cdc EQUIV_REF="$reference" \
    EQUIV_RTL_DIR=$work/cdu_hit_cdc RTL_FILES="${unit_files[*]}" || status=1
fi

# The bank wrapper against release 2.0's with the new test_mode port added
# there, unused. The assertion is not part of either netlist, so this shows
# that nothing else of the wrapper moved.
ported=$work/reference/cdu_hist_bank.sv
git show "$reference:rtl/cdu_hist_bank.sv" > "$work/reference/release_bank.sv" \
  && sed 's/^  input  logic        scan_en,$/&\n  input  logic        test_mode,/' "$work/reference/release_bank.sv" > "$ported"
changed=$(diff "$work/reference/release_bank.sv" "$ported" | grep -c '^>')
if [ "$changed" != 1 ]; then
  echo "$label: the test_mode port could not be added to $reference's bank wrapper ($changed lines changed, not 1)"
  status=1
else
  EQUIV_REF_FROM_TREE="$ported" EQUIV_CLOCKS="'clk'" \
    make --no-print-directory equiv-rtl LEVEL=cdu_hist_bank EQUIV_REF="$reference" \
    EQUIV_RTL_DIR=$work/cdu_hist_bank RTL_FILES="$rtl/cdu_pkg.sv $rtl/cdu_clock_gate.sv $rtl/cdu_hist_bank.sv" || status=1
fi

if [ $status = 0 ]; then echo "$label: PASS"; else echo "$label: FAIL"; fi
exit $status

#!/usr/bin/env bash
# The reset spread scan: both levels pass, and faulty designs fail on the
# element that they break.
set -uo pipefail
cd "$(dirname "$0")/../.."

scratch=build/reset_spread/designs
status=0
mkdir -p "$scratch"

expect() {
  local want=$1 name=$2 level=$3 element=$4
  shift 4
  local output
  output=$(python3 tests/crossing/reset_spread.py $level --out build/reset_spread/$name "$@" 2>&1)
  local code=$?
  local verdict=$(echo "$output" | tail -1)
  if [ $want = pass ] && [ $code -eq 0 ]; then
    echo "test_reset_spread: $name gives '$verdict', as it must"
  elif [ $want = fail ] && [ $code -ne 0 ] && echo "$output" | grep -F ": $element (" | grep -qF "; FAIL"; then
    echo "test_reset_spread: $name gives '$verdict' on $element, as it must"
  else
    echo "test_reset_spread: $name gives '$verdict' but must $want${element:+ on $element}"
    status=1
  fi
}

expect pass partition cdu_partition ""
expect pass top cdu_top ""
expect fail road_valid_without_reset cdu_top u_road_port.road_valid --swap tests/cases/xcheck/cdu_road_port.sv

# release 2.2's hit FIFO, whose entries load from the cleared pointer and data register
mkdir -p "$scratch/release-2.2"
if git show 43ee9f9:rtl/cdu_hit_cdc.sv > "$scratch/release-2.2/cdu_hit_cdc.sv"; then
  expect fail release-2.2 cdu_partition "u_hit_cdc.gen_entry[*].u_gate_entry.u_icg" --swap "$scratch/release-2.2/cdu_hit_cdc.sv"
else
  echo "test_reset_spread: release 2.2's hit FIFO not found in the repository"
  status=1
fi

# the entry select taken from the pointer again, one line changed
mkdir -p "$scratch/select-from-pointer"
sed "s/write && write_slot == 3'(i)/write \&\& write_count[2:0] == 3'(i)/" rtl/cdu_hit_cdc.sv \
  > "$scratch/select-from-pointer/cdu_hit_cdc.sv"
if [ "$(diff rtl/cdu_hit_cdc.sv "$scratch/select-from-pointer/cdu_hit_cdc.sv" | grep -c '^>')" = 1 ]; then
  expect fail select-from-pointer cdu_partition "u_hit_cdc.gen_entry[*].u_gate_entry.u_icg" \
    --swap "$scratch/select-from-pointer/cdu_hit_cdc.sv"
else
  echo "test_reset_spread: the select mutant does not change exactly one line of rtl/cdu_hit_cdc.sv"
  status=1
fi
# the data register cleared by the BX reset again
mkdir -p "$scratch/port-data-reset"
perl -0pe 's/  always_ff \@\(posedge clk_port\) begin\n    port_data <= hit_data;\n  end\n/  always_ff \@(posedge clk_port or negedge rst_bx_n) begin\n    if (!rst_bx_n) begin\n      port_data <= '"'"'0;\n    end else begin\n      port_data <= hit_data;\n    end\n  end\n/' \
  rtl/cdu_hit_cdc.sv > "$scratch/port-data-reset/cdu_hit_cdc.sv"
if grep -q 'port_data <= '"'"'0;' "$scratch/port-data-reset/cdu_hit_cdc.sv"; then
  expect fail port-data-reset cdu_partition "u_hit_cdc.gen_entry[*].stored" \
    --swap "$scratch/port-data-reset/cdu_hit_cdc.sv"
else
  echo "test_reset_spread: the data register mutant does not apply to rtl/cdu_hit_cdc.sv"
  status=1
fi

if [ $status = 0 ]; then echo "test_reset_spread: PASS"; else echo "test_reset_spread: FAIL"; fi
exit $status

#!/usr/bin/env bash
# Formal check of the hit FIFO crossing: safety proof, bounded response proofs with their lemmas, and covers
#   check_crossing.sh [RTL] [RUN_NAME] [TASK..]
# With no task named, every task runs, and only then can the check pass.
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl/cdu_hit_cdc.sv}
name=${2:-check}
shift 2 2>/dev/null || shift $#
all_tasks="safety safety_skew stop open read entry delivery burst reach reach_resets"
tasks=${*:-$all_tasks}
run=build/crossing/$name
label=check-crossing

for tool in sby yosys yosys-abc yices-smt2; do
  if ! command -v $tool >/dev/null; then
    echo "$label: FAIL ($tool not found)"
    exit 1
  fi
done
if [ ! -f "$rtl" ]; then
  echo "$label: FAIL ($rtl not found)"
  exit 1
fi

# The bounds were derived for the band of core edges between clk_bx edges
# that the clocks file gives, and for crossing paths bounded to one core
# period. A change of either calls for a new derivation, so it fails here.
band=$(python3 -c '
import math, sys
sys.path.insert(0, "scripts")
from clock_period import read_periods
periods = read_periods("constraints/cdu_clocks.sdc")
ratio = math.ceil(periods["clk_bx"] / periods["clk_core"])
print(ratio - 1, ratio)
') || band="unreadable"
modelled="$(sed -n 's/^ *parameter int FEWEST_CORE_EDGES = \([0-9]*\),$/\1/p' tests/crossing/crossing_check.sv) $(sed -n 's/^ *parameter int MOST_CORE_EDGES = \([0-9]*\),$/\1/p' tests/crossing/crossing_check.sv)"
if [ "$band" != "$modelled" ]; then
  echo "$label: FAIL (the clocks give $band core edges between clk_bx edges, the check models $modelled)"
  exit 1
fi
if ! grep -q '^set core_bound \$core_func_period$' constraints/cdu_clocks.sdc; then
  echo "$label: FAIL (crossing paths are no longer bounded to one core period in constraints/cdu_clocks.sdc)"
  exit 1
fi
# The core side's copy of the BX reset and the path from it to its sample
# flop share one core period, so that the sample takes the assertion at the
# second core edge after the fall.
copy_margin=$(sed -n 's/^set copy_bound \[expr {\$core_bound - \([0-9.]*\)}\]$/\1/p' constraints/cdu_partition.sdc)
sample_bound=$(sed -n 's/^set_max_delay \([0-9.]*\) -from \[get_cells -hierarchical {\*u_hit_cdc\.u_reset_sync_bx_core\.held\*}\] -to \$bx_reset_sample$/\1/p' \
  constraints/cdu_partition.sdc)
if ! grep -q '^set_max_delay \$copy_bound -ignore_clock_latency -from \[get_clocks clk_bx\] -to \$bx_reset_copy$' \
  constraints/cdu_partition.sdc || [ -z "$copy_margin" ] || [ -z "$sample_bound" ] \
  || ! python3 -c "import sys; sys.exit(0 if float('$sample_bound') <= float('$copy_margin') else 1)"; then
  echo "$label: FAIL (the BX reset's route to u_reset_sync_bx_core and the path to its sample are no longer bounded within one core period in constraints/cdu_partition.sdc)"
  exit 1
fi

# The solver job reads its files from one folder, with the models in place of
# the synchronizers, and the RTL under check as cdu_hit_cdc.sv with the BX
# reset of its write side and of its entries on nets of their own.
rm -rf "$run"
mkdir -p "$run"
cp tests/crossing/crossing.sby tests/crossing/tick_map.v tests/crossing/capture_windows.py \
  tests/crossing/crossing_check.sv tests/crossing/crossing_wire.sv tests/crossing/reset_route.sv \
  tests/crossing/cdu_sync.sv tests/crossing/cdu_reset_sync.sv tests/crossing/clock_gate_model.sv "$run/"
cp rtl/cdu_pkg.sv rtl/cdu_clock_gate.sv "$run/"
if ! python3 tests/crossing/reset_routes.py "$rtl" "$run/cdu_hit_cdc.sv" "$run/crossing_design.svh" \
  > "$run/reset_routes.log" 2>&1; then
  echo "$label: FAIL ($(tail -1 "$run/reset_routes.log"))"
  exit 1
fi

# Solver processes at a time, one thread each. CROSSING_JOBS lowers it where
# another run of the check shares the machine.
jobs=${CROSSING_JOBS:-4}
start=$(date +%s)
(cd "$run" && sby -j "$jobs" -f crossing.sby $tasks > sby.log 2>&1)
seconds=$(( $(date +%s) - start ))

# every task must end in PASS: a proof for the properties, all covers for reach
status=0
summary=""
for task in $tasks; do
  verdict=$(grep -o "\[crossing_$task\] DONE ([A-Z]*" "$run/sby.log" | sed 's/.*DONE (//' | tail -1)
  task_seconds=$(grep "\[crossing_$task\] summary: Elapsed clock time" "$run/sby.log" | grep -o '([0-9]*)' | tr -d '()' | tail -1)
  summary="$summary $task ${verdict:-NONE} ${task_seconds:-?} s,"
  if [ "$verdict" != PASS ]; then
    status=1
    failed=$(grep "\[crossing_$task\] summary:.*failed assertion" "$run/sby.log" | sed 's/.*failed assertion //' | head -2 | tr '\n' ' ')
    [ -n "$failed" ] && summary="$summary failed $failed,"
    trace=$(ls "$run/crossing_$task"/engine_*/trace.vcd 2>/dev/null | head -1)
    if [ -n "$trace" ]; then
      python3 tests/crossing/edge_table.py "$trace" > "$run/$task-edges.txt" \
        && summary="$summary edges in $run/$task-edges.txt,"
    fi
  fi
done
summary=${summary%,}

if [ "$tasks" != "$all_tasks" ]; then
  status=1
  summary="$summary, only the tasks named ran"
fi
if [ $status = 0 ]; then
  echo "$label: PASS ($rtl in $seconds s:$summary)"
else
  echo "$label: FAIL ($rtl in $seconds s:$summary)"
fi
exit $status

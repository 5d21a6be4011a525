#!/usr/bin/env bash
# Formal check that no history bank's single port gets two accesses at one edge
#   check_banks.sh [--rtl DIR] [--cdc FILE] [--arrival FILE] [--bank FILE] [--partition FILE] [--name NAME] [TASK..]
# The design's files come from DIR (default rtl), and a file option replaces
# one of them. With no task named, every task runs, and only then can the
# check pass.
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=rtl
cdc= arrival= bank= partition=
name=check
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --cdc) cdc=$2; shift 2 ;;
    --arrival) arrival=$2; shift 2 ;;
    --bank) bank=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    *) break ;;
  esac
done
cdc=${cdc:-$rtl/cdu_hit_cdc.sv}
arrival=${arrival:-$rtl/cdu_arrival.sv}
bank=${bank:-$rtl/cdu_hist_bank.sv}
partition=${partition:-$rtl/cdu_partition.sv}
all_tasks="access ports wait reach"
tasks=${*:-$all_tasks}
run=build/banks/$name
label=check-banks

for tool in sby yosys yosys-abc yices-smt2; do
  if ! command -v $tool >/dev/null; then
    echo "$label: FAIL ($tool not found)"
    exit 1
  fi
done
units="cdu_pkg cdu_clock_gate cdu_sync cdu_reset_sync cdu_lane cdu_retire_merge cdu_cluster cdu_part_regs"
for file in "$cdc" "$arrival" "$bank" "$partition" $(for unit in $units; do echo "$rtl/$unit.sv"; done); do
  if [ ! -f "$file" ]; then
    echo "$label: FAIL ($file not found)"
    exit 1
  fi
done

rm -rf "$run"
mkdir -p "$run"
cp tests/banks/banks.sby tests/banks/banks_check.sv tests/banks/macro_stand_in.sv tests/banks/resolve_map.v "$run/"
cp tests/crossing/tick_map.v tests/crossing/clock_gate_model.sv "$run/"
for unit in $units; do
  cp "$rtl/$unit.sv" "$run/"
done
cp "$partition" "$run/cdu_partition.sv"
cp "$cdc" "$run/cdu_hit_cdc.sv"
cp "$arrival" "$run/cdu_arrival.sv"

# The formal front end has no $onehot0, so the bank's copy spells it out
# as "no bit set below the lowest set bit". Exactly one line may change.
sed 's/\$onehot0(\({[^}]*}\))/((\1 \& (\1 - 1'"'"'b1)) == '"'"'0)/' "$bank" > "$run/cdu_hist_bank.sv"
changed=$(diff "$bank" "$run/cdu_hist_bank.sv" | grep -c '^>')
if [ "$changed" != 1 ] || grep -q '\$onehot0' "$run/cdu_hist_bank.sv"; then
  echo "$label: FAIL (the one_access assertion of $bank is not in the form the check rewrites)"
  exit 1
fi

# one task at a time, since each takes seconds
start=$(date +%s)
(cd "$run" && sby -j 1 --sequential -f banks.sby $tasks > sby.log 2>&1)
seconds=$(( $(date +%s) - start ))

status=0
summary=""
for task in $tasks; do
  verdict=$(grep -o "\[banks_$task\] DONE ([A-Z]*" "$run/sby.log" | sed 's/.*DONE (//' | tail -1)
  task_seconds=$(grep "\[banks_$task\] summary: Elapsed clock time" "$run/sby.log" | grep -o '([0-9]*)' | tr -d '()' | tail -1)
  summary="$summary $task ${verdict:-NONE} ${task_seconds:-?} s,"
  if [ "$verdict" != PASS ]; then
    status=1
    failed=$(grep "\[banks_$task\] summary:.*failed assertion" "$run/sby.log" | sed 's/.*failed assertion //' | head -2 | tr '\n' ' ')
    [ -n "$failed" ] && summary="$summary failed $failed,"
    trace=$(ls "$run/banks_$task"/engine_*/trace.vcd 2>/dev/null | head -1)
    [ -n "$trace" ] && summary="$summary trace $trace,"
  fi
done
summary=${summary%,}

if [ "$tasks" != "$all_tasks" ]; then
  status=1
  summary="$summary, only the tasks named ran"
fi
if [ $status = 0 ]; then
  echo "$label: PASS (in $seconds s:$summary)"
else
  echo "$label: FAIL (in $seconds s:$summary)"
fi
exit $status

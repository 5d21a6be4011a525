#!/usr/bin/env bash
# The hold-buffer classes on small DEFs: one buffer of each kind is put in
# its class, and a hold buffer on an undriven net fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/hold_classes
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
status=0

output=$(python3 scripts/hold_buffer_classes.py --def case=$cases/classes.def --lef "$lef" 2>&1)
code=$?
counts=$(echo "$output" | awk '$1 == "case" && $2 != "cell" { printf "%s%s %s", sep, $2, $(NF - 2); sep = ", " }')
expected="hit 1, scan 3, crossings 2, other 1, all 7"
if [ $code -eq 0 ] && [ "$counts" = "$expected" ]; then
  echo "test_hold_classes: classes gives '$counts', as it must"
else
  echo "test_hold_classes: classes gives '$counts' (exit $code) but must give '$expected'"
  status=1
fi

output=$(python3 scripts/hold_buffer_classes.py --def case=$cases/undriven.def --lef "$lef" 2>&1)
code=$?
if [ $code -ne 0 ] && echo "$output" | grep -q "FAIL"; then
  echo "test_hold_classes: undriven gives '$(echo "$output" | tail -1)', as it must"
else
  echo "test_hold_classes: undriven gives '$(echo "$output" | tail -1)' but must fail"
  status=1
fi
exit $status

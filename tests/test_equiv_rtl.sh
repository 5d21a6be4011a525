#!/usr/bin/env bash
# The RTL equivalence check on the reference RTL with the ring valid bits put
# behind one gate per eight tubes: it passes with update or clear as the
# enable and fails with update alone, which drops the clears.
set -uo pipefail
cd "$(dirname "$0")/.."

reference=${EQUIV_REF:-b5ab9c4}
levels=${LEVELS:-cdu_partition cdu_top}
scratch=build/checks/tests/equiv_rtl
status=0

# Copies of the reference RTL with the change
rm -rf "$scratch"
mkdir -p "$scratch/correct" "$scratch/wrong"
git archive "$reference" rtl | tar -x -C "$scratch/correct" || exit 1
if ! patch -s -p1 -d "$scratch/correct" < tests/cases/equiv_rtl/ring_valid_gate.patch; then
  echo "test_equiv_rtl: the gate change does not apply to $reference"
  exit 1
fi
cp -r "$scratch/correct/rtl" "$scratch/wrong/"
sed -i 's/assign ring_load\[t\] = update || clear;/assign ring_load[t] = update;/' "$scratch/wrong/rtl/cdu_arrival.sv"
if ! grep -q 'assign ring_load\[t\] = update;' "$scratch/wrong/rtl/cdu_arrival.sv"; then
  echo "test_equiv_rtl: the wrong enable was not written"
  exit 1
fi

expect() {
  local want=$1 name=$2 level=$3
  local files="$scratch/$name/rtl/cdu_pkg.sv $(find "$scratch/$name/rtl" -name '*.sv' ! -name cdu_pkg.sv | sort | tr '\n' ' ')"
  local start=$(date +%s)
  local output
  output=$(make --no-print-directory equiv-rtl LEVEL=$level EQUIV_REF=$reference \
    RTL_FILES="$files" EQUIV_RTL_DIR=$scratch/run_${name}_$level 2>&1)
  local code=$?
  local seconds=$(( $(date +%s) - start ))
  local verdict=$(echo "$output" | grep "^equiv-rtl $level:" | tail -1)

  # The wrong enable must fail on the ring valid bits, not on anything else
  local ok=0
  if [ $want = pass ] && [ $code -eq 0 ]; then
    ok=1
  elif [ $want = fail ] && [ $code -ne 0 ] && \
       echo "$output" | grep -qE 'next state differs at [0-9]+ registers, among them .*gen_ring[^ ]*valid'; then
    ok=1
  fi
  if [ $ok = 1 ]; then
    echo "test_equiv_rtl: $name enable at $level gives '$verdict' in $seconds s, as it must"
  else
    echo "$output" | tail -8
    echo "test_equiv_rtl: $name enable at $level gives '$verdict' in $seconds s but must $want"
    status=1
  fi
}

for level in $levels; do
  expect pass correct $level
  expect fail wrong $level
done
exit $status

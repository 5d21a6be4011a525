#!/usr/bin/env bash
# The crossing check on designs that must fail it and on the design that must pass
#   test_crossing.sh [RTL]
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl/cdu_hit_cdc.sv}
scratch=build/crossing/designs
label=test-crossing
status=0
mkdir -p "$scratch"

# one run of the check; a failure must come from a failed assertion with its trace
expect() {
  local name=$1 file=$2 want=$3
  local line
  # a design that must fail runs the safety task alone, which fails in seconds
  if [ $want = FAIL ]; then
    line=$(tests/crossing/check_crossing.sh "$file" "$name" safety | tail -1)
  else
    line=$(tests/crossing/check_crossing.sh "$file" "$name" | tail -1)
  fi
  echo "$label: $name: $line"
  if [ $want = PASS ] && [[ $line == "check-crossing: PASS"* ]]; then
    return 0
  fi
  if [ $want = FAIL ] && [[ $line == "check-crossing: FAIL"* ]] && [[ $line == *"failed assertion"* || $line == *"failed "* ]] \
    && ls build/crossing/$name/*-edges.txt >/dev/null 2>&1; then
    return 0
  fi
  echo "$label: $name must $want"
  status=1
}

# mutant copy of the design under check: one sed edit that must change exactly one line
mutate() {
  local name=$1 edit=$2
  sed "$edit" "$rtl" > "$scratch/$name.sv"
  local changed=$(diff "$rtl" "$scratch/$name.sv" | grep -c '^>')
  if [ "$changed" != 1 ]; then
    echo "$label: mutant $name changes $changed lines of $rtl, not 1"
    status=1
    return 1
  fi
}

# release 1.2's crossing
if git show 2b6e27b:rtl/cdu_hit_cdc.sv > "$scratch/release-1.2.sv"; then
  expect release-1.2 "$scratch/release-1.2.sv" FAIL
else
  echo "$label: release 1.2's crossing not found in the repository"
  status=1
fi

# acknowledge taken from clearing again
if mutate ack-from-clearing 's/^    \.d     (clear_answer),$/    .d     (clearing),/'; then
  expect ack-from-clearing "$scratch/ack-from-clearing.sv" FAIL
fi

# pointer zeroed on the answer instead of two edges after it
if mutate zero-on-answer 's/^    end else if (clear_zero) begin$/    end else if (clear_answer) begin/'; then
  expect zero-on-answer "$scratch/zero-on-answer.sv" FAIL
fi

# answer following clearing alone, so a short one can pass between core edges
if mutate answer-not-held 's/^      clear_answer <= clearing || (clear_answer \&\& !clear_zero);$/      clear_answer <= clearing;/'; then
  expect answer-not-held "$scratch/answer-not-held.sv" FAIL
fi

# reading left open when the answer rises while it is open
if mutate late-answer-ignored 's/^        if (acknowledge_rise) begin$/        if (1'"'"'b0) begin/'; then
  expect late-answer-ignored "$scratch/late-answer-ignored.sv" FAIL
fi

expect design "$rtl" PASS

if [ $status = 0 ]; then echo "$label: PASS"; else echo "$label: FAIL"; fi
exit $status

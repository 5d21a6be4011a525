#!/usr/bin/env bash
# The entry ECO's scope check on copies of the patched RTL with one change too many
#   tests/test_equiv_entries.sh [RTL_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
scratch=build/checks/tests/equiv_entries
label=test-equiv-entries
status=0
rm -rf "$scratch"
mkdir -p "$scratch"

# copy of the RTL with one sed edit in one file, which must change exactly one line
copy() {
  local name=$1 file=$2 edit=$3
  mkdir -p "$scratch/$name"
  cp "$rtl"/*.sv "$scratch/$name/"
  sed -i "$edit" "$scratch/$name/$file"
  local changed=$(diff "$rtl/$file" "$scratch/$name/$file" | grep -c '^>')
  if [ "$changed" != 1 ]; then
    echo "$label: copy $name changes $changed lines of $file, not 1"
    status=1
    return 1
  fi
}

# The whole check must fail, with each named line of its output as given
# (PASS or FAIL).
expect() {
  local name=$1
  shift
  local output
  output=$(ENTRIES_WORK=$scratch/run_$name scripts/equiv_entries.sh "$scratch/$name" 2>&1)
  local ok=1
  [[ $output == *"equiv-entries: FAIL"* ]] || ok=0
  local want
  for want in "$@"; do
    local part=${want%=*} verdict=${want#*=}
    echo "$output" | grep -q "^$part: $verdict" || ok=0
  done
  echo "$output" | grep -E '^(entry-scope|equiv-rtl [a-z_]+|equiv-entries):' | sed "s/^/$label: $name: /"
  if [ $ok = 0 ]; then
    echo "$label: $name must fail with $*"
    status=1
  fi
}

# the pointer zeroed on the answer: a change of function in the boxed crossing
if copy zero-on-answer cdu_hit_cdc.sv 's/^      clear_zero <= clear_answer;$/      clear_zero <= clearing;/'; then
  expect zero-on-answer "entry-scope=FAIL" "equiv-rtl cdu_partition=PASS" "equiv-rtl cdu_top=PASS" \
    "equiv-rtl cdu_hit_cdc=FAIL" "equiv-rtl cdu_hist_bank=PASS"
fi

# event counters counting down: a change of function outside the boxes
if copy counter-down cdu_part_regs.sv "s/^        count <= count + 1'b1;$/        count <= count - 1'b1;/"; then
  expect counter-down "entry-scope=FAIL" "equiv-rtl cdu_partition=FAIL" "equiv-rtl cdu_top=FAIL" \
    "equiv-rtl cdu_hit_cdc=PASS" "equiv-rtl cdu_hist_bank=PASS"
fi

# a comment changed, which no equivalence can see
if copy comment cdu_hit_cdc.sv 's/^  \/\/ BX side: port register$/  \/\/ BX side: hit port register/'; then
  expect comment "entry-scope=FAIL" "equiv-rtl cdu_partition=PASS" "equiv-rtl cdu_top=PASS" \
    "equiv-rtl cdu_hit_cdc=PASS" "equiv-rtl cdu_hist_bank=PASS"
fi

if [ $status = 0 ]; then echo "$label: PASS"; else echo "$label: FAIL"; fi
exit $status

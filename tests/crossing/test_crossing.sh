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

# One run of the check. A design that must fail runs one task alone, and
# that task must fail on an assertion (one of those at ASSERT_LINES of the
# check, where given) and leave its trace.
expect() {
  local name=$1 file=$2 want=$3 task=${4:-safety_block} assert_lines=${5:-}
  local line on_line=0 assert_line
  if [ $want = FAIL ]; then
    line=$(tests/crossing/check_crossing.sh "$file" "$name" $task | tail -1)
  else
    line=$(tests/crossing/check_crossing.sh "$file" "$name" | tail -1)
  fi
  echo "$label: $name: $line"
  if [ $want = PASS ] && [[ $line == "check-crossing: PASS"* ]]; then
    return 0
  fi
  for assert_line in $assert_lines; do
    [[ $line == *"crossing_check.sv:$assert_line."* ]] && on_line=1
  done
  if [ $want = FAIL ] && [[ $line == *" $task FAIL "* ]] && [[ $line == *"failed crossing_check"* ]] \
    && [[ -z $assert_lines || $on_line = 1 ]] \
    && [ -f build/crossing/$name/$task-edges.txt ]; then
    return 0
  fi
  echo "$label: $name must $want${4:+ in task $task}${5:+ on an assertion at line $assert_lines}"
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

# Release 2.0's crossing clears the entries with the BX reset, and a core
# edge between that clear and the copy's assertion delivers a cleared entry,
# a word that was never written. It must fail on property 1's parity
# assertion, not on a stale word.
parity_line=$(grep -n '^      assert (word_parity_ok);$' tests/crossing/crossing_check.sv | cut -d: -f1)
if [ -z "$parity_line" ]; then
  echo "$label: the parity assertion of property 1 not found in the check"
  status=1
elif git show 3d336af:rtl/cdu_hit_cdc.sv > "$scratch/release-2.0.sv"; then
  expect release-2.0 "$scratch/release-2.0.sv" FAIL safety_block "$parity_line"
else
  echo "$label: release 2.0's crossing not found in the repository"
  status=1
fi

# Release 2.1's crossing uses the core side's copy of the BX reset, which
# asserts at any time in the core cycle, directly in the read logic. A
# read-phase core edge in the copy's capture window can set word_valid while
# the word register's clock gate stays closed, so the register's last word is
# presented again, or can load some of the register's bits and not others.
# It must fail on property 1, on a word never written or delivered twice.
word_lines=$(grep -n '^      assert (\(word_parity_ok\|first_written\|!first_delivered\|!second_delivered\));$' \
  tests/crossing/crossing_check.sv | cut -d: -f1 | tr '\n' ' ')
if [ -z "$word_lines" ]; then
  echo "$label: the word assertions of property 1 not found in the check"
  status=1
elif git show 786bb67:rtl/cdu_hit_cdc.sv > "$scratch/release-2.1.sv"; then
  expect release-2.1 "$scratch/release-2.1.sv" FAIL safety_block "$word_lines"
else
  echo "$label: release 2.1's crossing not found in the repository"
  status=1
fi

# Release 2.2's crossing selects an entry from the write pointer, which the
# BX reset clears at scattered times. At a clk_bx edge inside that spread an
# entry that the core side can still read loads a partly cleared port word.
# It must fail in the skew task on property 1.
if [ -z "$word_lines" ]; then
  :
elif git show 43ee9f9:rtl/cdu_hit_cdc.sv > "$scratch/release-2.2.sv"; then
  expect release-2.2 "$scratch/release-2.2.sv" FAIL safety_skew "$word_lines"
else
  echo "$label: release 2.2's crossing not found in the repository"
  status=1
fi

# acknowledge taken from clearing again
if mutate ack-from-clearing 's/^    \.d     (clear_answer),$/    .d     (clearing),/'; then
  expect ack-from-clearing "$scratch/ack-from-clearing.sv" FAIL
fi

# The next two are proved harmless with three or more core edges in every
# clk_bx period (the safety_block task passes), so they fail only in the
# safety task, whose slower core clocks allow two.

# pointer zeroed on the answer instead of two edges after it
if mutate zero-on-answer 's/^    end else if (clear_zero) begin$/    end else if (clear_answer) begin/'; then
  expect zero-on-answer "$scratch/zero-on-answer.sv" FAIL safety
fi

# answer following clearing alone, so a short one can pass between core edges
if mutate answer-not-held 's/^      clear_answer <= clearing || (clear_answer \&\& !clear_zero);$/      clear_answer <= clearing;/'; then
  expect answer-not-held "$scratch/answer-not-held.sv" FAIL safety
fi

# reading left open when the answer rises while it is open
if mutate late-answer-ignored 's/^        if (acknowledge_rise) begin$/        if (1'"'"'b0) begin/'; then
  expect late-answer-ignored "$scratch/late-answer-ignored.sv" FAIL
fi

# Mutants that delay or lose a word, each against the task of property 4
# that must catch it. The read lemma must fail on a read pointer that stays
# put and on a write pointer that shows one word less.
if mutate read-pointer-stuck 's/^        read_count <= read_count + 1'"'"'b1;$/        read_count <= read_count;/'; then
  expect read-pointer-stuck "$scratch/read-pointer-stuck.sv" FAIL read
fi

if mutate pointer-one-behind 's/^      write_gray <= to_gray(write_count + 1'"'"'b1);$/      write_gray <= to_gray(write_count);/'; then
  expect pointer-one-behind "$scratch/pointer-one-behind.sv" FAIL read
fi

# entry 5 never written, for the entry lemma
if mutate entry-five-unwritten 's/^      \.enable      (write \&\& write_slot == 3'"'"'(i)),$/      .enable      (write \&\& write_slot == 3'"'"'(i) \&\& i != 5),/'; then
  expect entry-five-unwritten "$scratch/entry-five-unwritten.sv" FAIL entry
fi

# entry select left as it stands at the clear, so that after a BX reset,
# which clears the pointer but not the select, words go where the read side
# does not look
if mutate select-not-cleared 's/^      write_slot <= '"'"'0;$/      write_slot <= write_slot;/'; then
  expect select-not-cleared "$scratch/select-not-cleared.sv" FAIL entry
fi

# output word not loaded from entry 5, for the delivery task, since the lemmas do not look at the output word
if mutate word-five-unloaded 's/^    \.enable      (read),$/    .enable      (read \&\& read_count[2:0] != 3'"'"'d5),/'; then
  expect word-five-unloaded "$scratch/word-five-unloaded.sv" FAIL delivery
fi

# A sample of two stages lets the read logic see the copy released at the
# third core edge after the BX reset's fall, when the cleared write pointer
# can already have reached it. Property 6 must catch it.
if mutate sample-two-stages '/^  cdu_sync #($/,/u_sample_bx_reset/ s/^    \.STAGES (1)$/    .STAGES (2)/'; then
  expect sample-two-stages "$scratch/sample-two-stages.sv" FAIL stop
fi

expect design "$rtl" PASS

if [ $status = 0 ]; then echo "$label: PASS"; else echo "$label: FAIL"; fi
exit $status

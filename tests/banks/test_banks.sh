#!/usr/bin/env bash
# The bank check on designs that must fail it and on the design that must pass
#   test_banks.sh [DIR]
# The design and the faulty copies are made from the RTL in DIR (default rtl).
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}

scratch=build/banks/designs
label=test-banks
status=0
mkdir -p "$scratch"

# A design that must fail runs the one task named, which must fail on the
# named assertion and leave a trace.
expect_fail() {
  local name=$1 task=$2 assertion=$3
  shift 3
  local line
  line=$(tests/banks/check_banks.sh --rtl "$rtl" --name "$name" "$@" $task | tail -1)
  echo "$label: $name: $line"
  if [[ $line == *" $task FAIL "* ]] && [[ $line == *"failed "*"$assertion"* ]] \
    && ls build/banks/$name/banks_$task/engine_*/trace.vcd >/dev/null 2>&1; then
    return 0
  fi
  echo "$label: $name must fail task $task on $assertion"
  status=1
}

# copy of one design file with one sed edit, which must change exactly one line
mutate() {
  local name=$1 file=$2 edit=$3
  sed "$edit" "$file" > "$scratch/$name.sv"
  local changed=$(diff "$file" "$scratch/$name.sv" | grep -c '^>')
  if [ "$changed" != 1 ]; then
    echo "$label: mutant $name changes $changed lines of $file, not 1"
    status=1
    return 1
  fi
}

# FIFO read without the phase: a word may follow the one before by one cycle
if mutate no-phase "$rtl"/cdu_hit_cdc.sv 's/^  assign read = read_open \&\& bx_running \&\& read_phase \&\& /  assign read = read_open \&\& bx_running \&\& /'; then
  expect_fail no-phase access one_access --cdc "$scratch/no-phase.sv"
fi

# release 1.4's read condition: a word every second cycle at the most, in either phase
if mutate release-1.4-read "$rtl"/cdu_hit_cdc.sv 's/^  assign read = read_open \&\& bx_running \&\& read_phase \&\& /  assign read = read_open \&\& bx_running \&\& !word_valid \&\& /'; then
  expect_fail release-1.4-read access one_access --cdc "$scratch/release-1.4-read.sv"
fi

# read-back that ignores writes
if mutate busy-without-write "$rtl"/cdu_arrival.sv 's/^  assign readback_bank_busy = (arrival \&\& word_layer == readback_target) || bank_write_enable\[readback_target\];$/  assign readback_bank_busy = arrival \&\& word_layer == readback_target;/'; then
  expect_fail busy-without-write access one_access --arrival "$scratch/busy-without-write.sv"
fi

# read-back that ignores arrival reads
if mutate busy-without-arrival "$rtl"/cdu_arrival.sv 's/^  assign readback_bank_busy = (arrival \&\& word_layer == readback_target) || bank_write_enable\[readback_target\];$/  assign readback_bank_busy = bank_write_enable[readback_target];/'; then
  expect_fail busy-without-arrival access one_access --arrival "$scratch/busy-without-arrival.sv"
fi

# read-back at the arrival's address, as with one read address for all banks
if mutate shared-read-address "$rtl"/cdu_hist_bank.sv 's/^  assign addr = write_enable ? write_addr : arrival_read ? arrival_addr : readback_addr;$/  assign addr = write_enable ? write_addr : arrival_addr;/'; then
  expect_fail shared-read-address ports banks_check.sv --bank "$scratch/shared-read-address.sv"
fi

# read-back answered from the bank's port instead of its read register
if mutate answer-from-port "$rtl"/cdu_arrival.sv 's/^  assign readback_data = read_word\[readback_bank\];$/  assign readback_data = bank_read_data[16*readback_bank +: 16];/'; then
  expect_fail answer-from-port ports banks_check.sv --arrival "$scratch/answer-from-port.sv"
fi

# the partition's bank 1 taking the arrival reads of layer 2
if mutate bank-one-crossed "$rtl"/cdu_partition.sv 's/^    \.arrival_read  (bank_arrival_read\[1\]),$/    .arrival_read  (bank_arrival_read[2]),/'; then
  expect_fail bank-one-crossed access one_access --partition "$scratch/bank-one-crossed.sv"
fi

line=$(tests/banks/check_banks.sh --rtl "$rtl" --name design | tail -1)
echo "$label: design: $line"
[[ $line == "check-banks: PASS"* ]] || status=1

if [ $status = 0 ]; then echo "$label: PASS"; else echo "$label: FAIL"; fi
exit $status

#!/usr/bin/env bash
# Properties of clock-gated registers, each proved on the RTL, reached by its
# covers and refuted on a copy of the RTL that carries its mutant.
set -uo pipefail
cd "$(dirname "$0")/../.."

scratch=build/power-props
status=0

if ! command -v sby >/dev/null; then
  echo "test-power-props: sby not found"
  exit 1
fi

# mutant copy: the module with one sed edit, which must change exactly the lines given
mutate() {
  local name=$1 file=$2 lines=$3 edit=$4
  mkdir -p "$scratch/$name"
  sed "$edit" "rtl/$file" > "$scratch/$name/$file"
  local changed=$(diff "rtl/$file" "$scratch/$name/$file" | grep -c '^>')
  if [ "$changed" != "$lines" ]; then
    echo "test-power-props: $name mutant changes $changed lines of rtl/$file, not $lines"
    status=1
    return 1
  fi
}

# one task of a check; want is PASS or FAIL, and a failure must name the assertion
expect() {
  local name=$1 task=$2 want=$3 assertion=${4:-}
  local start=$(date +%s)
  local output
  output=$(cd tests/power/$name && sby -f $name.sby $task -d ../../../$scratch/$name/$task 2>&1)
  local seconds=$(( $(date +%s) - start ))
  local done_line=$(echo "$output" | grep -o 'DONE (.*)' | tail -1)
  local failed=$(echo "$output" | grep -o 'failed assertion [^ ]*' | head -1)
  local ok=0
  if [ $want = PASS ] && echo "$done_line" | grep -q '^DONE (PASS, rc=0)$'; then
    ok=1
  elif [ $want = FAIL ] && echo "$done_line" | grep -q '^DONE (FAIL,' && echo "$failed" | grep -qF "$assertion"; then
    ok=1
  fi
  if [ $ok = 1 ]; then
    echo "test-power-props: $name $task gives '$done_line' ${failed:+($failed) }in $seconds s, as it must"
  else
    echo "$output" | tail -6
    echo "test-power-props: $name $task gives '${done_line:-no verdict}' ${failed:+($failed) }in $seconds s but must $want"
    status=1
  fi
}

# partner_q[11] stuck at 1 in entry 11's partner-time gate enable
if mutate lane_partner_time cdu_lane.sv 1 \
  's/\.enable      (!partner \&\& (own_entry_partner || partner_q\[e\])),/.enable      (!partner \&\& (own_entry_partner || (e == 11 ? 1'"'"'b1 : partner_q[e]))),/'; then
  expect lane_partner_time rtl PASS
  expect lane_partner_time reach PASS
  expect lane_partner_time mutant FAIL 'gen_entry[11].partner_time_held'
fi

# road buffer entry 2 never reset
if mutate road_port_beat cdu_road_port.sv 3 \
  '/always_ff @(posedge entry_clk or negedge rst_n) begin/i\    if (i == 2) begin : g_no_reset\n      always_ff @(posedge entry_clk) beat <= {beat_first, beat_data};\n    end else'; then
  expect road_port_beat rtl PASS
  expect road_port_beat reach PASS
  expect road_port_beat mutant FAIL 'g_entry[2].beat_held'
fi

if [ $status = 0 ]; then echo "test-power-props: PASS"; else echo "test-power-props: FAIL"; fi
exit $status

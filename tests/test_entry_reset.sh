#!/usr/bin/env bash
# The held-stage case of a BX reset that meets a word in the hit FIFO:
# release 2.0's RTL and routed partition must fail it through a cleared
# entry, and release 2.1's RTL and partition netlist must pass it.
#   tests/test_entry_reset.sh --rtl DIR --netlist FILE --ref-commit COMMIT --ref-netlist FILE [--cases DIR]
#   tests/test_entry_reset.sh --rtl-only --rtl DIR --ref-commit COMMIT [--cases DIR]
# --rtl-only leaves out both netlists, for a checkout without layouts.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
netlist=
ref_commit=
ref_netlist=
cases=tests/cases/entry_reset
rtl_only=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift ;;
    --netlist) netlist=$2; shift ;;
    --ref-commit) ref_commit=$2; shift ;;
    --ref-netlist) ref_netlist=$2; shift ;;
    --cases) cases=$2; shift ;;
    --rtl-only) rtl_only=1 ;;
    *) echo "test_entry_reset: FAIL (unknown argument $1)"; exit 1 ;;
  esac
  shift
done

if [ $rtl_only = 1 ]; then
  [ -z "$netlist$ref_netlist" ] || { echo "test_entry_reset: FAIL (--rtl-only takes no netlist)"; exit 1; }
  netlist=none ref_netlist=none
fi
for value in "$rtl" "$netlist" "$ref_commit" "$ref_netlist" "$cases"; do
  [ -n "$value" ] || { echo "test_entry_reset: FAIL (--rtl, --netlist, --ref-commit, --ref-netlist and --cases are needed)"; exit 1; }
done

out=build/checks/tests/entry_reset
mkdir -p "$out"
status=0

# Release 2.0's RTL from its commit
ref_rtl=$out/release_2_0_rtl
rm -rf "$ref_rtl"
mkdir -p "$ref_rtl"
files=$(git ls-tree --name-only "$ref_commit" rtl/ 2>/dev/null)
[ -n "$files" ] || { echo "test_entry_reset: FAIL (no RTL at commit '$ref_commit')"; exit 1; }
for file in $files; do
  git show "$ref_commit:$file" > "$ref_rtl/$(basename "$file")" || exit 1
done

# Each design must pass or fail, and in every partition the core edge
# inside the hold must read a word, with good parity for a pass and bad
# parity (a cleared entry) for a fail. Unheld, release 2.0's RTL drops the
# word and the case fails, which shows that the case rests on the hold. The
# RTL in rtl/ samples the copy one core edge later and reads the word with
# or without the hold.
expect() {
  local want=$1 name=$2
  shift 2
  local result verdict bad
  result=$(tb/hold/entry_reset.sh --cases "$cases" --out "$out/$name" "$@" 2>&1)
  echo "$result" | grep -E "^(HOLDS|entry_reset)" | sed "s/^/test_entry_reset: $name: /"
  verdict=$(echo "$result" | sed -n 's/^entry_reset: \(BENCH PASS\|BENCH FAIL\).*/\1/p')
  case $want in
    pass) bad=0 ;;
    fail) bad=1 ;;
    *) bad= ;;
  esac
  if [ -z "$verdict" ]; then
    echo "test_entry_reset: $name gives no verdict"
    status=1
  elif [ -n "$bad" ] && [ "$(echo "$result" | grep -c "^HOLDS partition [0-3]: 1 holds .* 1 words read inside, $bad with bad parity")" -ne 4 ]; then
    echo "test_entry_reset: $name must read one word with $([ "$bad" = 0 ] && echo good || echo bad) parity in each partition's hold, and does not"
    status=1
  elif { [ "$want" = pass ] && [ "$verdict" = "BENCH PASS" ]; } || { [ "$want" != pass ] && [ "$verdict" = "BENCH FAIL" ]; }; then
    echo "test_entry_reset: $name must $([ "$want" = pass ] && echo pass || echo fail), as it does"
  else
    echo "test_entry_reset: $name must $([ "$want" = pass ] && echo pass || echo fail) but does not"
    status=1
  fi
}

expect fail release_2_0_rtl --rtl "$ref_rtl"
[ $rtl_only = 1 ] || expect fail release_2_0_netlist --rtl "$ref_rtl" --netlist "$ref_netlist"
expect pass rtl --rtl "$rtl"
[ $rtl_only = 1 ] || expect pass netlist --rtl "$rtl" --netlist "$netlist"
expect unheld release_2_0_rtl_unheld --rtl "$ref_rtl" --no-hold
[ $rtl_only = 0 ] || echo "test_entry_reset: the netlist runs were left out (--rtl-only)"
exit $status

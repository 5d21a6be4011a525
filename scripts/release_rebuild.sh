#!/usr/bin/env bash
# Rebuild a release from its own commit, in a clone and build folder of its own.
#   scripts/release_rebuild.sh COMMIT FOLDER NUM_THREADS "TARGET [VAR=VALUE].." ..
# Each quoted argument after the thread count is one make call in the clone.
# The clone has no lock folder beside it, as a fresh checkout of the release
# would not, so the sign-off runs judge the commit against its own files and
# the record checks against its own run table.
set -uo pipefail
commit=$1 folder=$2 threads=$3
shift 3
[ $# -gt 0 ] || { echo "release_rebuild: FAIL (no target given)"; exit 1; }

root=$(git rev-parse --show-toplevel) || { echo "release_rebuild: FAIL (not in a git work tree)"; exit 1; }
git -C "$root" cat-file -e "$commit^{commit}" 2>/dev/null || { echo "release_rebuild: FAIL (no commit $commit)"; exit 1; }

rm -rf "$folder"
mkdir -p "$folder/logs"
folder=$(realpath "$folder")
tree=$folder/tree
git clone --quiet --no-hardlinks "$root" "$tree" || { echo "release_rebuild: FAIL (clone)"; exit 1; }
git -C "$tree" checkout --quiet --detach "$commit" || { echo "release_rebuild: FAIL (checkout of $commit)"; exit 1; }
if [ -e "$folder/shared" ]; then
    echo "release_rebuild: FAIL (a shared folder lies beside the clone)"; exit 1
fi

summary=$folder/summary.txt
echo "commit $(git -C "$tree" rev-parse HEAD) threads $threads" > "$summary"
status=0
step=0
for call in "$@"; do
    step=$((step + 1))
    log=$folder/logs/$step.log
    start=$(date +%s)
    # shellcheck disable=SC2086
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$tree" $call NUM_THREADS="$threads" > "$log" 2>&1
    result=$?
    echo "make $call: exit $result in $(( $(date +%s) - start )) s ($log)" | tee -a "$summary"
    grep -h "SIGNOFF \(PASS\|FAIL\|OPEN\|ERROR\)\|record" "$log" | sed 's/^/  /' | tee -a "$summary"
    [ $result -eq 0 ] || status=1
done

if [ $status -eq 0 ]; then
    echo "release_rebuild: PASS ($commit, every call exited 0)" | tee -a "$summary"
else
    echo "release_rebuild: FAIL ($commit, see $summary)" | tee -a "$summary"
fi
exit $status

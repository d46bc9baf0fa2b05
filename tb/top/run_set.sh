#!/usr/bin/env bash
# Run every case of one set of tests/cases/cases.tsv side by side; known misses may fail.
#   tb/top/run_set.sh smoke|full [JOBS]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
set_name=${1:?set name}
jobs=${2:-6}
out=${TB_BUILD:-build/tb}/sets/$set_name
mkdir -p "$out"

# only the smoke set may shorten the drain time-out
if [ "$set_name" != smoke ]; then
    export TB_DRAIN_TIMEOUT_BITS=${TB_DRAIN_TIMEOUT_BITS:-none}
fi

bash tb/top/run_case.sh --build || { echo "run_set: testbench build failed"; exit 1; }

cases=$(awk -F'\t' -v s="$set_name" 'NR > 1 && $2 == s {print $1}' tests/cases/cases.tsv)
[ -n "$cases" ] || { echo "run_set: no cases in set $set_name"; exit 1; }
misses=$(awk -F'\t' 'NR > 1 && !/^#/ {print $1}' tests/cases/known_misses.tsv)

for name in $cases; do
    echo "bash tb/top/run_case.sh tests/cases/$name.case > $out/$name.log 2>&1; echo \$? > $out/$name.status"
done | xargs -P "$jobs" -I{} bash -c "{}"

passed=0; failed=0; missed=0
for name in $cases; do
    status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
    known=no
    echo "$misses" | grep -qx "$name" && known=yes
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        [ $known = yes ] && echo "PASS  $name (listed as a known miss: remove it from the list)" || echo "PASS  $name"
    elif [ $known = yes ]; then
        missed=$((missed + 1))
        echo "MISS  $name (known miss: $(awk -F'\t' -v n="$name" '$1 == n {print $2}' tests/cases/known_misses.tsv))"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (exit $status), last lines of $out/$name.log:"
        tail -n 8 "$out/$name.log" | sed 's/^/      /'
    fi
done
echo "known misses that failed as listed: $missed"
echo "$passed passed, $failed failed"
[ $failed = 0 ]

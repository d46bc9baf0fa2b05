#!/bin/bash
# Every result of a release from the committed files. Place and route runs beside the
# simulations, because it takes longer than all of them together.
set -uo pipefail
cd "$(dirname "$0")/.."
log=build/release
mkdir -p $log
rm -f $log/summary.txt
export TMPDIR=/tmp

make synth || exit 1

make full > $log/full.log 2>&1 &
full=$!

status=0
for target in test sim-full reset-plants gate-smoke fourstate model flash-image; do
    start=$(date +%s)
    make $target > $log/$target.log 2>&1
    result=$?
    echo "$target: exit $result, $(( $(date +%s) - start )) s" | tee -a $log/summary.txt
    [ $result = 0 ] || status=1
done

wait $full
result=$?
echo "full: exit $result" | tee -a $log/summary.txt
[ $result = 0 ] || status=1
tail -n 40 build/full/summary.md 2>/dev/null || { echo "release: no place-and-route summary"; status=1; }

[ $status = 0 ] && echo "release: every step passed" || echo "release: FAIL"
exit $status

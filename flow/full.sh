#!/bin/bash
# Full-size synthesis, place and route on the committed seed and three others, with every sign-off check.
# usage: flow/full.sh [SEED]   (the committed seed, 1 unless given, runs first; the next three follow)
set -uo pipefail
cd "$(dirname "$0")/.."
seed=${1:-1}
seeds="$seed $((seed + 1)) $((seed + 2)) $((seed + 3))"
out=build/full
mkdir -p $out
rm -f $out/status_* $out/summary.md
export TMPDIR=/tmp

make synth || exit 1
cp build/synth/nic_top.json $out/nic_top.json

# Every step leaves its exit code in status_STEP_sSEED, and pnr_report.py decides at the end.
step() {
    local name=$1
    shift
    "$@"
    echo $? > $out/status_$name
}

# Place and route, one core per seed
for s in $seeds; do
    step pnr_s$s nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/nic_top.json \
        --lpf constraints/nic.lpf --placer static --seed $s \
        --pre-place flow/floorplan.py \
        --report $out/report_s$s.json --detailed-timing-report --sdf $out/routed_s$s.sdf \
        --write $out/routed_s$s.json --textcfg $out/nic_top_s$s.config \
        --log $out/pnr_s$s.log --quiet &
done
wait

# Crossings, hold and setup on the routed netlist of every seed
# The second hold run and the setup check charge each clock's allowance; they report the goal, not the rule.
for s in $seeds; do
    step crossing_s$s python3 flow/crossing_report.py $out/routed_s$s.json $out/routed_s$s.sdf \
        $out/report_s$s.json > $out/crossing_s$s.md 2>&1 &
    step hold_s$s python3 flow/hold_check.py $out/routed_s$s.sdf > $out/hold_s$s.md 2>&1 &
    step hold_allowance_s$s python3 flow/hold_check.py --allowances constraints/clock_allowances.tsv \
        $out/routed_s$s.sdf > $out/hold_allowance_s$s.md 2>&1 &
    wait
    step setup_s$s python3 flow/setup_check.py --show 20 $out/routed_s$s.sdf > $out/setup_s$s.md 2>&1 &
    step copies_s$s python3 flow/reset_copies.py $out/routed_s$s.json $out/routed_s$s.sdf \
        > $out/copies_s$s.md 2>&1 &
    wait
done

# Bitstream and placement picture of the committed seed
step pack_s$seed ecppack --compress --bootaddr 0x400000 $out/nic_top_s$seed.config $out/nic_top.bit
step png_s$seed python3 flow/placement_png.py $out/routed_s$seed.json $out/placement_s$seed.png

python3 flow/pnr_report.py $out $seeds

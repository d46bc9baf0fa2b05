#!/bin/sh
# Out-of-context synthesis and place-and-route of one unit on the LFE5U-85F-8BG381.
# usage: flow/ooc.sh TOP OUTDIR FREQ_MHZ SEED FILE...
set -eu
top=$1; out=$2; freq=$3; seed=$4; shift 4
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" -p "read_slang flow/ecp5_blackbox.sv $* --top $top; hierarchy -top $top; script flow/synth_map.ys; write_json $out/$top.json; stat"

# Timing failure must not stop the report, so the exit code is kept and returned after the summary.
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/$top.json" --freq "$freq" --seed "$seed" --placer static \
    --report "$out/report.json" --log "$out/pnr.log" --quiet || status=$?

grep -E "Max frequency for clock|Info: Device utilisation|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" "$out/pnr.log" | tail -n 12
exit $status

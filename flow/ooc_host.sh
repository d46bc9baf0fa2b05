#!/bin/sh
# Pinned place-and-route of host_if inside flow/host_wrap.sv on the host bus sites of the image.
# usage: flow/ooc_host.sh OUTDIR FREQ_MHZ SEED
set -eu
out=$1; freq=$2; seed=$3
mkdir -p "$out"
export TMPDIR=/tmp

# The bus registers are IDDRX1F and ODDRX1F cells, which nextpnr places only on constrained
# pins, so the wrapper's pins keep their sites from the image's LPF.
grep -E '"(ref_clk_25|sys_rst_n|host_clk|host_rst_n|hb_[a-z]+(\[[0-9]+\])?|phy_int_n\[[0-9]\]|led_n\[[0-9]\]|phy_rst_n\[[0-9]\])"' \
    constraints/nic.lpf | sed "s/^FREQUENCY PORT \"host_clk\" .*/FREQUENCY PORT \"host_clk\" $freq MHZ;/" > "$out/host_wrap.lpf"
grep -q "FREQUENCY PORT \"host_clk\" $freq MHZ" "$out/host_wrap.lpf"

yosys -q -l "$out/synth.log" -p "read_slang flow/ecp5_blackbox.sv rtl/common/*.sv rtl/host/*.sv rtl/port/port_skid.sv rtl/top/clocks.sv \
    rtl/top/resets.sv flow/host_wrap.sv --top host_wrap; hierarchy -top host_wrap; script flow/synth_map.ys; write_json $out/host_wrap.json; stat"

# Timing failure must not stop the report, so the exit code is kept and returned after the summary.
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/host_wrap.json" --lpf "$out/host_wrap.lpf" \
    --seed "$seed" --placer static --threads 1 --report "$out/report.json" --log "$out/pnr.log" --quiet || status=$?

grep -E "Max frequency for clock|TRELLIS_COMB|TRELLIS_FF|DP16KD" "$out/pnr.log" | tail -n 8
exit $status

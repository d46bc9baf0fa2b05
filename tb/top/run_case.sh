#!/usr/bin/env bash
# Run one case: model, top-level testbench, comparison, receiver
#
#   tb/top/run_case.sh tests/cases/NAME.case
#   tb/top/run_case.sh --build          build the testbench only
#
# TB_RTL_FILES replaces the RTL file list (space separated), TB_FORCE_NETS=none
# leaves out the forced reset nets and the reset checks, TB_BUILD moves the build folder
# (default build/tb), TB_WALL_LIMIT sets the wall-clock limit of the simulation in
# seconds, TB_PLANTS=1 builds the planted faults in, TB_SIM_ARGS adds plusargs,
# TB_COVERAGE=1 builds with line coverage, TB_VERILATOR_FLAGS adds build flags and
# TB_DRAIN_TIMEOUT_BITS sets the drain time-out of an RTL build (16 unless none, which keeps
# the image's own, in build/tb/obj-default).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}

# build, reused while no source changes content
build=${TB_BUILD:-build/tb}
obj=$build/obj
[ "${TB_DRAIN_TIMEOUT_BITS:-16}" = none ] && obj=$build/obj-default
mkdir -p "$build"

tb_files="tb/models/ecp5_prims.sv tb/top/tb_bb_probe.sv tb/top/tb_rgmii_phy.sv tb/top/tb_mdio_phy.sv
          tb/top/tb_spi_flash.sv tb/top/tb_handshake_watch.sv tb/top/tb_reset_checks.sv tb/top/tb_reset_checks_plants.sv tb/top/tb_reset_tree_checks.sv
          tb/top/tb_store_wait.sv tb/top/tb_direct_checks.sv tb/top/tb_bound_checks.sv tb/top/tb_port_rules.sv tb/top/tb_register_resets.sv tb/top/tb_stopped_clock.sv
          tb/top/tb_receive_cut.sv tb/top/tb_store_aim.sv tb/top/tb_exchange_order.sv tb/top/tb_irq_check.sv tb/top/tb_ecc_preload.sv tb/top/tb_top.sv"
if [ -n "${TB_RTL_FILES:-}" ]; then
    rtl_files=$TB_RTL_FILES
else
    rtl_files=$(for dir in rtl/common rtl/ctx rtl/crypto rtl/port rtl/mac rtl/host rtl/top; do
                    ls "$dir"/*.sv 2>/dev/null
                done | sort | awk '/_pkg\.sv$/ {print; next} {rest = rest $0 "\n"} END {printf "%s", rest}')
fi
if ! echo "$rtl_files" | xargs -r grep -l "^ *module  *nic_top\b" >/dev/null 2>&1; then
    echo "run_case: no module nic_top among the RTL files" >&2
    exit 1
fi

verilator_flags=(--binary --timing -j 2 -CFLAGS -O1 --timescale 1ns/1ps --top-module tb_top
                 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD
                 -o Vtb_top)

# line coverage for the coverage run, extra flags for the gate-level run
if [ -n "${TB_COVERAGE:-}" ]; then
    verilator_flags+=(--coverage-line)
fi
if [ -n "${TB_VERILATOR_FLAGS:-}" ]; then
    read -r -a extra_flags <<< "$TB_VERILATOR_FLAGS"
    verilator_flags+=("${extra_flags[@]}")
fi

# reset request nets of nic_top that the events without a pin force high, the PLL lock
# nets the lock-loss events force low, and the reset nets the reset checks watch
# (the bus interface's reset is taken at host_rst_n and its synchronizer, ahead of the
# copies, because the promises checked against it are made at the pins)
if [ "${TB_FORCE_NETS:-}" != none ]; then
    verilator_flags+=(+define+TB_CORE_RESET=tb_top.dut.core_reset_request
                      +define+TB_MGMT_RESET=tb_top.dut.mgmt_reset_request
                      +define+TB_TX_RESET=tb_top.dut.tx_reset_request
                      +define+TB_RX_RESET=tb_top.dut.rx_reset_request
                      +define+TB_CORE_LOCK=tb_top.dut.core_locked
                      +define+TB_HOST_LOCK=tb_top.dut.host_locked
                      +define+TB_RESET_CHECKS
                      +define+TB_HOST_RESET_STATE='(!tb_top.host_rst_n||tb_top.dut.reset_tree.host_synced)'
                      +define+TB_CORE_RESET_STATE=tb_top.dut.core_rst
                      +define+TB_TX_RESET_STATE=tb_top.dut.port_tx_rst
                      +define+TB_RX_RESET_STATE=tb_top.dut.rx_rst
                      +define+TB_MGMT_RESET_STATE=tb_top.dut.mgmt_rst)
fi

# the shorter drain time-out that the specification allows the testbench, for RTL builds only
if [ -z "${TB_RTL_FILES:-}" ] && [ "${TB_DRAIN_TIMEOUT_BITS:-16}" != none ]; then
    verilator_flags+=(+define+TB_DRAIN_TIMEOUT_BITS=${TB_DRAIN_TIMEOUT_BITS:-16})
fi

# planted faults for the reset checks, chosen at run time with +plant=NAME
if [ -n "${TB_PLANTS:-}" ]; then
    verilator_flags+=(+define+TB_PLANTS)
fi

digest=$( { verilator --version; echo "${verilator_flags[*]}"; echo $tb_files $rtl_files
            cat $tb_files $rtl_files; } | sha256sum | cut -d' ' -f1)

(
    flock 9
    if [ -x "$obj/Vtb_top" ] && [ "$(cat "$obj/source.sha256" 2>/dev/null)" = "$digest" ]; then
        exit 0
    fi
    # build beside the old binary and swap, so running cases keep theirs
    rm -rf "$obj.new" "$obj.old"
    echo "run_case: building the testbench"
    if ! verilator "${verilator_flags[@]}" -Mdir "$obj.new" $tb_files $rtl_files > "$build/build.log" 2>&1; then
        tail -n 30 "$build/build.log" >&2
        exit 1
    fi
    echo "$digest" > "$obj.new/source.sha256"
    [ -d "$obj" ] && mv "$obj" "$obj.old"
    mv "$obj.new" "$obj"
    rm -rf "$obj.old"
) 9> "$build/build.lock" || { echo "run_case: testbench build failed, see $build/build.log" >&2; exit 1; }

if [ "${1:-}" = "--build" ]; then
    exit 0
fi

# case
if [ $# -ne 1 ] || [ ! -f "$1" ]; then
    echo "usage: tb/top/run_case.sh CASE_FILE | --build" >&2
    exit 2
fi
case_file=$1
name=$(basename "$case_file" .case)
out=$build/cases/$name
rm -rf "$out"
mkdir -p "$out"
status=0

step() {
    echo "run_case: $name: $1 $2"
}

# reference model
if PYTHONPATH=model python3 -m nicmodel "$case_file" --out "$out" > "$out/model.log" 2>&1 &&
   [ -f "$out/$name.stim" ] && [ -f "$out/$name.exp" ]; then
    step model pass
else
    step model "FAIL (see $out/model.log)"
    exit 1
fi

# testbench
start=$(date +%s.%N)
timeout "${TB_WALL_LIMIT:-1800}" "$obj/Vtb_top" +stim="$out/$name.stim" +cap="$out/$name.cap" ${TB_SIM_ARGS:-} \
    +verilator+coverage+file+"$out/coverage.dat" > "$out/sim.log" 2>&1
sim_status=$?
stop=$(date +%s.%N)
simulated=$(sed -n 's/^\(end of case\|timeout\) at \([0-9.]*\) us.*/\2/p' "$out/sim.log" | tail -n 1)
if [ -n "$simulated" ]; then
    awk -v us="$simulated" -v a="$start" -v b="$stop" -v name="$name" \
        'BEGIN { printf "run_case: %s: %.1f us simulated in %.1f s, %.1f us/s\n", name, us, b - a, us / (b - a) }'
fi
if [ "${TB_FORCE_NETS:-}" = none ]; then
    step "reset checks" "not run (TB_FORCE_NETS=none)"
fi
if [ $sim_status -eq 0 ] && [ -f "$out/$name.cap" ]; then
    step testbench pass
else
    step testbench "FAIL, exit $sim_status (see $out/sim.log)"
    status=1
fi
[ -f "$out/$name.cap" ] || exit 1

# outcomes of configuration writes racing an OPEN, taken from the capture
if [ -s "$out/$name.races" ]; then
    if PYTHONPATH=model python3 -m nicmodel "$case_file" --out "$out" --outcomes "$out/$name.cap" \
           > "$out/outcomes.log" 2>&1; then
        step outcomes "pass ($(sed -n 's/^nicmodel: //p' "$out/outcomes.log" | tail -n 1))"
    else
        step outcomes "FAIL (see $out/outcomes.log)"
        rm -f "$out/$name.exp"
        status=1
    fi
fi

# comparison
if [ ! -f model/compare.py ]; then
    step compare "FAIL (model/compare.py missing)"
    status=1
elif python3 model/compare.py "$out/$name.exp" "$out/$name.cap" > "$out/compare.log" 2>&1; then
    step compare pass
else
    step compare "FAIL (see $out/compare.log)"
    status=1
fi

# receiver
if [ ! -d receiver ]; then
    step receiver "FAIL (receiver/ missing)"
    status=1
elif PYTHONPATH=receiver python3 -m receiver "$case_file" "$out/$name.cap" > "$out/receiver.log" 2>&1; then
    step receiver pass
else
    step receiver "FAIL (see $out/receiver.log)"
    status=1
fi

exit $status

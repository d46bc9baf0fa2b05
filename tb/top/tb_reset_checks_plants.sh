#!/usr/bin/env bash
# Plants each fault of tb_reset_checks_plants.sv and checks that its reset, wait, window or bound check fires
#   tb/top/tb_reset_checks_plants.sh [PLANT ...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TB_BUILD=${TB_BUILD:-build/tb-plants}
export TB_PLANTS=1

# plant, case that resets the logic under it, text the check must print
table="fifo_write     smoke_reset_host  lane[0].staging.reset_check: FIFO write accepted
fifo_read      smoke_reset_host  lane[0].staging.reset_check: FIFO read accepted
handshake      smoke_reset_host  inject_crossing.reset_check: handshake word taken
handshake_deliver smoke_reset_core inject_crossing.reset_check: handshake word delivered
handshake_twice smoke_reset_host  lane[0].frames_crossing.delivery_check: word delivered twice
four_phase     smoke_reset_host  mdio_side[0].command_crossing.reset_check: four-phase word taken
four_phase_deliver smoke_reset_mgmt flash_command_crossing.reset_check: four-phase word delivered
four_phase_twice smoke_mdio_registers mdio_side[0].command_crossing.delivery_check: word delivered twice
segment_write  smoke_reset_host  lane[0].back_end.buffer.reset_check: segment buffer write
segment_read   smoke_reset_host  lane[0].back_end.buffer.reset_check: segment buffer read
receive_write  smoke_reset_rx    lane[0].receive.fifo.reset_check: receive FIFO took a byte
receive_read   smoke_reset_rx    lane[0].receive.fifo.reset_check: receive FIFO beat sent up
ready          smoke_reset_host  reset check: hb_ready high while the bus interface is in reset
ready_early    smoke_reset_host  reset check: hb_ready fell without a bus interface reset or a parity error
credit_early   smoke_reset_host  before hb_ready rose after a bus interface reset
pulse_no_fall  smoke_host_reset_pulses pulse check: hb_ready did not fall after host_rst_n was low for 24.0 ns
copy_synchronous smoke_credit_after_reset host_central_copy.copy_check: reset copy still low
copy_stopped_clock smoke_clock_loss_first domain[3].rx_copy.copy_check: reset copy still low
transmit       smoke_reset_host  F 0 reset check: TX_EN high
context        smoke_link_flap   context_shadow: connection 2 changed
staging_overrun smoke_retransmit_mid_16k staging check: beat written into a full staging RAM
store_wait     smoke_mixed_ports store wait: tb_top.dut.context_store.store_wait: port 0 not granted after 23 cycles
aim_wrong_stage smoke_handshake_frames aimed reset: the tx reset for frames
aim_wrong_stage_core smoke_handshake_mac aimed reset: the core reset for mac
reset_unheld   smoke_handshake_inject handshake reset: the core reset found inject 0 idle and no word crossed
gate_open      smoke_drop_gate_burst gate check: tb_top.dut.host_interface.parser.gate_watch: burst header of port 0 taken
config_while_open cx_config_write_racing_close config order: tb_top.dut.context_store.config_order: write of connection 6 word 4 applied while word 9 says state 1
tag_hidden     cx_drop_at_tag_delays F 0 window check: drop 1 of port 0 missed its window
ledger_late    smoke_link_flap   F - ledger hold: port 2 commit held by the ledger's late push
loss_late      smoke_mismatch_drops_record_end F - loss handover: port 0 loss_pending low in the cycle after a report of lost records
loss_ignored   smoke_mismatch_drops_record_end F - loss handover: port 0 segmenter took a run with 1 lost records not yet reported
word7_cont     smoke_acks        F - word 7 check: port 0 word 7 of connection 1 written for a descriptor of kind 2
notice_generation smoke_acks     F - notice check: port 0 notice of descriptor
release_early  smoke_straddle_commit_held F - release order: port 2 commit releasing data entries
records_lost_zero smoke_mismatch_drops_record_end F 0 record late: port 0 record 1 lost
drain_stuck    smoke_mixed_ports F - drain bound: port 0 cut by the time-out
command_pileup smoke_mdio_registers F - command flight: tb_top.dut.management_block.mdio_flight_0: 4 commands in flight
result_tag_wrong smoke_mdio_registers F - command flight: tb_top.dut.management_block.mdio_flight_0: result tag 3 for command 1
window_overrun smoke_retransmit_windows F - window hold: tb_top.dut.lane[0].transmit.packer.window_hold: record at the packer
register_value smoke_register_resets register check: IRQ_ENABLE read 0000000000000010, expected 0000000000000000
drain_timeouts_soc smoke_register_resets register check: DRAIN_TIMEOUTS read 0000000000000000, expected 0000000000000001
poll_losses_mgmt smoke_register_resets register check: POLL_LOSSES read 0000000000000000, expected 0000000000010000
ecc_count_tx   smoke_register_resets register check: ECC_COUNT read 0000000000000000, expected 0000000100000001
limit_stuck smoke_register_resets key update bound: port 1 record_limit
irq_cause_meet smoke_irq_cause_meets register check: IRQ_CAUSE bits 0010 cleared by a write in the cycle of their new cause
stopped_copy_rx smoke_clock_loss_first stopped clock check: tb_top.dut.lane[3].receive.fifo.stopped_clock_check: rx_rst
stopped_gate_rx smoke_clock_loss_first stopped clock check: tb_top.dut.lane[3].receive.fifo.stopped_clock_ready: up_ready
stopped_copy_pll smoke_pll_loss_core stopped clock check: tb_top.dut.host_interface.lane[0].staging.stopped_clock_check: wr_rst
cut_uncounted smoke_rx_reset_on_bus receive cut check: 0 receive resets met a frame message on the bus, the case needs 2
store_lock_long smoke_store_wait_bound store wait: tb_top.dut.context_store.store_wait: port 0 not granted after 23 cycles, the bound is 22
store_aim_off  smoke_store_wait_bound store aim: tb_top.dut.context_store.store_aim: aim 0, the wait started with the scrubber's timer at 1, aimed at 0
store_aim_early smoke_store_wait_bound store aim: tb_top.dut.context_store.store_aim: aim 1, port 0 waited 30 cycles, aimed at 31
irq_never      smoke_ecc_count_saturation irq check: tb_top.dut.host_interface.registers.irq_check: hb_irq is 0"

# lines that any check prints when it fires
checks="reset check\|context check\|staging check\|store wait:.*not granted\|aimed reset: .*not\|handshake reset: .*\(idle\|only in\)\|window check\|F - gate check\|F - config order\|F - \(ledger hold\|drain bound\|command flight\|window hold\|loss handover\|word 7 check\|notice check\|release order\)\|register check: .*, expected\|register check: .* was zero before\|stopped clock check: .*, not \|stopped clock check: .*never\|receive cut check: .*needs\|F - store aim\|irq check: tb\|F - key update bound\|pulse check: \|F [0-3] record late"

# plants that are no fault, so the case must pass with every check quiet
quiet="staging_full   smoke_retransmit_mid_16k"

bash tb/top/run_case.sh --build || { echo "plants: testbench build failed"; exit 1; }
out=$TB_BUILD/plants
mkdir -p "$out"
failures=0

# Without a plant no check may fire, or a firing proves nothing. Named plants need only
# their own cases.
for name in $(echo "$table" | awk -v chosen=" $* " 'chosen == "  " || index(chosen, " " $1 " ") {print $2}' | sort -u); do
    TB_SIM_ARGS= bash tb/top/run_case.sh "tests/cases/$name.case" > "$out/$name.base.log" 2>&1
    cp "$TB_BUILD/cases/$name/sim.log" "$out/$name.base.sim.log" 2>/dev/null
    if [ ! -f "$out/$name.base.sim.log" ]; then
        echo "baseline $name: FAIL, no simulation log"
        failures=$((failures + 1))
    elif grep -q "$checks" "$out/$name.base.sim.log"; then
        echo "baseline $name: FAIL, a check fires without a plant"
        grep "$checks" "$out/$name.base.sim.log" | head -n 3 | sed 's/^/    /'
        failures=$((failures + 1))
    else
        echo "baseline $name: no check fires"
    fi
done

while read -r plant name text; do
    [ $# -eq 0 ] || echo " $* " | grep -q " $plant " || continue
    TB_SIM_ARGS="+plant=$plant" bash tb/top/run_case.sh "tests/cases/$name.case" > "$out/$plant.log" 2>&1
    cp "$TB_BUILD/cases/$name/sim.log" "$out/$plant.sim.log" 2>/dev/null || : > "$out/$plant.sim.log"
    if grep -qF "$text" "$out/$plant.sim.log"; then
        echo "$plant: caught, $(grep -F "$text" "$out/$plant.sim.log" | head -n 1)"
    else
        echo "$plant: FAIL, '$text' not in $out/$plant.sim.log"
        failures=$((failures + 1))
    fi
done <<< "$table"

while read -r plant name; do
    [ $# -eq 0 ] || echo " $* " | grep -q " $plant " || continue
    TB_SIM_ARGS="+plant=$plant" bash tb/top/run_case.sh "tests/cases/$name.case" > "$out/$plant.log" 2>&1
    status=$?
    cp "$TB_BUILD/cases/$name/sim.log" "$out/$plant.sim.log" 2>/dev/null || : > "$out/$plant.sim.log"
    if [ $status = 0 ] && grep -q "^plant $plant" "$out/$plant.sim.log" \
       && ! grep -q "$checks" "$out/$plant.sim.log"; then
        echo "$plant: passes quietly, $(grep "^$plant:" "$out/$plant.sim.log" | head -n 1)"
    else
        echo "$plant: FAIL, the case did not pass quietly (status $status), see $out/$plant.sim.log"
        failures=$((failures + 1))
    fi
done <<< "$quiet"

echo "$failures failures"
[ $failures = 0 ]

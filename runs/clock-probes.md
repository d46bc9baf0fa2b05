# Probes behind the clock and reset plan, and the cases of the meeting requests

These runs give the clock and reset plan and the interface document's table of meeting requests the figures they quote. All ran on 2026-12-21 with yosys 0.69, nextpnr-ecp5 0.11.1 and Verilator 5.046. The RTL is that of 1a1776d throughout; the branch commits named below change only the testbench, cases and documents.

## PLL sites

The probe is `clocks` from `rtl/top/clocks.sv` with a 24-bit counter on each of its four outputs and the lock outputs folded into two of the LED pins. The LPF puts `ref_clk_25` on P3, `host_clk` on A19 and `led_n[3:0]` on C4, B4, A3 and B3 with the I/O standards of `constraints/nic.lpf`.

    module pll_probe (input logic ref_clk_25, input logic host_clk, output logic [3:0] led_n);
      logic tx_clk, core_clk, mgmt_clk, host_clock, core_locked, host_locked;
      clocks clocks (.ref_clk_25, .host_clk_pin(host_clk), .tx_clk, .core_clk, .mgmt_clk,
                     .host_clk(host_clock), .core_locked, .host_locked);
      logic [23:0] tx_count, core_count, mgmt_count, host_count;
      always_ff @(posedge tx_clk)     tx_count   <= tx_count + 1'b1;
      always_ff @(posedge core_clk)   core_count <= core_count + 1'b1;
      always_ff @(posedge mgmt_clk)   mgmt_count <= mgmt_count + 1'b1;
      always_ff @(posedge host_clock) host_count <= host_count + 1'b1;
      assign led_n = {tx_count[23] ^ core_locked, core_count[23], mgmt_count[23], host_count[23] ^ host_locked};
    endmodule

    yosys -p "read_slang flow/ecp5_blackbox.sv rtl/top/clocks.sv pll_probe.sv --top pll_probe; hierarchy -top pll_probe; synth_ecp5 -top pll_probe -json pll_probe.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json pll_probe.json --lpf pll_probe.lpf --write pll_placed.json --seed 1

    Info: placed PLL 'clocks.reference_pll' at bel 'X2/Y94/EHXPLL_LL'
    Info: placed PLL 'clocks.host_pll' at bel 'X125/Y4/EHXPLL_UR'

A second run set `LOC` on both cells before writing the JSON (`setattr -set LOC "EHXPLL_UL" t:EHXPLLL n:*reference_pll* %i` and `EHXPLL_LL` on the host PLL). The placed JSON kept both attributes, and nextpnr placed the PLLs at the same two sites as before. nextpnr gave no warning about the attributes.

## Fabric flip-flops next to BB cells

The probe has `host_clk` and `hb_data[7:0]` on their sites of `constraints/nic.lpf` and an input `drive` on the site of `hb_data[8]`. Each line is a `BB` cell whose output feeds a flip-flop and whose input comes from one. One more flip-flop drives all eight tristate controls.

    for (genvar lane = 0; lane < 8; lane++) begin : line
      BB buffer (.I(launched[lane]), .T(!enable), .O(pin_in[lane]), .B(hb_data[lane]));
    end
    always_ff @(posedge host_clk) begin
      sampled  <= pin_in;
      launched <= sampled + 8'd1;
      enable   <= drive;
    end

With the same yosys and nextpnr commands (seed 1) the utilisation report showed

    Info:              IOLOGIC:       0/    224     0%
    Info:             SIOLOGIC:       0/    141     0%

so no register was moved into the I/O logic. The host interface's own cells do pack there: the pinned host_if runs of `runs/ooc-host-if.md` placed 78 I/O logic cells.

The enables of the real interface are one register per line in `rtl/host/host_bus_io.sv`. A synthesis of that module alone (`read_slang flow/ecp5_blackbox.sv rtl/host/host_bus_io.sv --top host_bus_io; synth_ecp5 -top host_bus_io; stat`) kept 74 IDDRX1F, 76 ODDRX1F, one LUT4 and one TRELLIS_FF, so the 72 enable copies merge into one flip-flop. The full image was not checked for this.

## Host bus turnaround

At commit 92b51fb the testbench reports, under `+trace`, the host clock cycle in which the first host bus `BB` cell turns its driver on and the cycle of the first `hb_ivalid` beat, both counted from the edge at which `hb_grant` rises. `+grant=N` sets the grant latency.

    TB_SIM_ARGS="+trace +grant=N" bash tb/top/run_case.sh tests/cases/smoke_raw_and_registers.case

| Grant latency | Grants | Image drives | First beat | Case |
|---|---|---|---|---|
| 0 | 19 | cycle 5 | cycle 6 | pass |
| 1 | 19 | cycle 5 | cycle 6 | pass |
| 3 | 19 | cycle 5 | cycle 6 | pass |
| 40 | 15 | cycle 5 | cycle 6 | pass |

Every grant of every run gave the same two cycles. The cycle in which `IDDRX1F` presents the grant (2) is not measured.

## Cases of the meeting requests

`smoke_config_during_run` passes at f9c08b5 (113 us simulated). Its configuration writes to connection 1 while that connection's read is queued and running complete with CONFIG_REFUSED, as do the writes to words 8 and 12 of the closed connection 3, the read of IRQ_ENABLE sent right before its write returns 0 and the one right after returns 0xff3. With a copy of `rtl/ctx/ctx_store.sv` whose `config_accept` leaves out the check of the state in word 9 (given through `TB_RTL_FILES`), the same case fails twice:

    configuration completions: item 22 (expected line 55, capture line 36): beat 0 (status): 9001002e00000000, expected 9001002e0d000000
    frames 0: item 13 (expected line 14, capture line 133): first difference at byte 1 (destination MAC): cd, expected ab
    receiver: FAIL, 3 error(s)

The second line comes from the run after the writes, which reloads the context and picks up the new words. The run in progress kept the words it had read at its start.

The case was extended later with a write of IRQ_ENABLE followed at once by its read, which returns the new value, and `smoke_drop_two_causes` was added. In that case port 2 is dropped by CONTROL while idle and its link is lost 20 host cycles later. With `+trace` the port's next zero credit update (the drop report) comes 0.38 us after the link is back, 24.6 us after the CONTROL write, so the two causes made one drop. Both pass at the commit that adds them, and so does the whole smoke set (below).

A copy of `rtl/top/resets.sv` in which a held port leaves its reset once the CONTROL cause alone has gone (`!command_seen[port]` in place of `!wanted`) makes `smoke_drop_two_causes` fail. The port comes back while the link is still down, drops again, and the host, which has already seen the port return, finds the read after the link is back completed with PORT_DOWN:

    descriptor completions 2: item 4 (expected line 22, capture line 60): beat 0 (status): 98010021070005dc, expected 98010021000005dc
    compare: 4 difference(s)

Two cases added at 80d642f fail on the RTL and are listed in `tests/cases/known_misses.tsv`:

- `smoke_flash_words_mgmt_reset` queues two program words, then resets the management domain. FLASH_STATUS still counts two words (0x200), and the write enable that follows, which the interface makes an invalid command, leaves the controller busy (`0000000000000001`, expected `0000000000000004`). The controller waits in its discard state for words that the reset has removed from the queue.
- `smoke_mgmt_reset_mdc_phases` resets the management domain ten times, 5 host cycles further into the MDC period each time. Three of the ten resets land in a high phase and the MDIO PHY models report `MDC high for 20.0 ns`, `60.0 ns` and `100.0 ns` on both sides.

## A descriptor right behind a drop write

This run used a testbench copy outside the repository. In that copy a CONTROL drop write in a `reg` line does not make the host hold the port's messages, so the next descriptor follows the write's data beat in the next cycle. With connection 1 open and drained on port 0, the control stream sent the drop of port 0, an OPEN of connection 2 and a CLOSE of connection 1:

    [5.120 us] down 4 3000001000000004
    [5.128 us] down 4 0000000000000001
    [5.136 us] down 4 1002003400000000
    [5.168 us] down 4 1001003500000000
    [5.912 us] up 9002002400010000
    [6.808 us] up 9001002507000000

The OPEN, whose header came one cycle after the data beat, was taken by the port and applied (status 0, descriptor sequence number 1). The CLOSE, four cycles later, was refused at the gate (PORT_DOWN, sequence number 0). The interface table gives this outcome. No committed case covers it, because the repository's testbench holds a port's messages from the drop write on and the reference model has no prediction for a message there.

## Smoke set and coverage

`TB_BUILD=build/sim bash tb/top/run_set.sh smoke 3` at 3bdae0f gave 67 passed, 0 failed and the two known misses above, of 69 cases. At da7080a, before `smoke_drop_two_causes` and the extension of `smoke_config_during_run`, the coverage build (`TB_COVERAGE=1 TB_BUILD=build/cov bash tb/top/run_set.sh smoke 3`, then `make coverage`) passed 66 cases with the same two misses and covered 96.3 % of the RTL's lines (2,967 of 3,080), as before the new cases. `make lint` passed at da7080a and `make pytest` (341 tests) at fab2092, which changes only documents.

## Not run

The probes ran on seed 1 only. No probe checked timing, and the full image was not placed and routed for this record.

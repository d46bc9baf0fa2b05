# Pinned place-and-route of host_if

The host interface keeps every bus register in an IDDRX1F or ODDRX1F cell, and nextpnr places those cells only on pins that the LPF constrains. An out-of-context run of host_if therefore stops in packing, so we time it in a small pinned wrapper instead. The wrapper holds host_if together with the image's own clocks and reset tree (both PLLs, so the host clock comes from PLL UR as in the image) and puts the host clock, the other 79 host bus pins, the 25 MHz reference and the board reset on the sites of constraints/nic.lpf. The core, transmit and receive sides are stand-ins: a 32-bit LFSR in the core domain drives the ready and valid inputs, counters stand in for the frame counters and the four receive streams, and every output is folded by XOR into eight pins (the led_n and phy_rst_n sites of nic.lpf). The wrapper and its LPF are build-area files (build/fixhost/ooc/host_wrap.sv and host_wrap.lpf) and are not in the repository.

Every run used yosys 0.69 and nextpnr-ecp5 0.11.1 on 2026-12-21:

    yosys -p "read_slang [-D MONITORS] flow/ecp5_blackbox.sv RTL/common/*.sv RTL/host/*.sv RTL/top/clocks.sv RTL/top/resets.sv host_wrap.sv --top host_wrap; synth_ecp5 -top host_wrap -json host_wrap.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json host_wrap.json --lpf host_wrap.lpf --placer static --seed SEED --threads 1 --report report.json

Seeds 1 and 2 ran side by side and seed 3 after them. The "before" runs used a copy of rtl/ taken from commit dfeb2d6. The "after" runs used the working tree with this change uncommitted, where the SHA-256 of `cat rtl/host/*.sv rtl/common/*.sv` begins b035e9ec7510d953. The wrapper connects the two new status inputs of host_if only in the after and trial runs (`-D MONITORS`). The figures quoted are nextpnr's routed maximum frequencies. Every run exited with status 0, except a first trial run on seed 1, which was stopped from outside the flow (exit 143) and was run again.

## Causes and fixes

An earlier pinned run against an older pin plan was reported at 118.5 MHz, with the register address decode and the FIFO full check as its worst paths. Its wrapper and log were not kept, so the table compares our own runs only. On the current pin plan the unchanged RTL met 125 MHz on all three seeds. Seed 1 was limited by the upstream arbiter's start decision (the chosen source's registered offer, a 14-way select, then `start`, `active` and the enable of `beats_sent`), and seeds 2 and 3 by the full check of a descriptor queue inside async_fifo:

    Info: Max frequency for clock '$glbnet$host_clock': 132.56 MHz (PASS at 125.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source host_interface.upstream.chosen_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  7.54 Source host_interface.upstream.beats_sent_TRELLIS_FF_Q_5.CE
    Info: 1.65 ns logic, 5.89 ns routing

We made four changes in rtl/host, none of which adds a cycle to a register access, so the read and write order and the configuration-write stamp behave exactly as before.

- The targets of a register write are decoded from the header address, which the parser now exports as `message_address`, into registers that are ready when the payload beat arrives. A context write is then one AND of two registers.
- The stamp of a descriptor that follows a context write by one cycle took `cfg_accepted + 1` through an adder behind the configuration FIFO's ready. The count plus one is now kept in a register and selected by a multiplexer.
- The credit decisions (`credit_pending`, `credit_urgent`) are registered per port and cleared in the cycle an update is sent, so the arbiter never offers an update that has already gone.
- The arbiter registers the chosen source's offer a cycle early from the live offers, which gives the same bit as the old select, and registers the source kind and port index with it.

After the change the worst path on every seed is the descriptor queue's full check, from `write_pointer` or `read_seen` through the subtraction and compare, `write_enable` and the pointer increment back to `write_pointer`:

    Info: Max frequency for clock '$glbnet$host_clock': 128.01 MHz (PASS at 125.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source host_interface.lane[1].descriptors.queue.read_seen_TRELLIS_FF_Q_8.Q
    Info:      setup  0.00  7.81 Source host_interface.lane[1].descriptors.queue.write_pointer_TRELLIS_FF_Q_7.M
    Info: 2.52 ns logic, 5.30 ns routing

That path lies wholly inside rtl/common/async_fifo.sv, which this change does not touch, so the after figures move only within seed noise. As a trial we registered `full` in a build-area copy of async_fifo (full when the fill is 2^a, or 2^a - 1 with a write in the same cycle, and forced full outside the run state). With it the wrapper reached 151 to 163 MHz, and the worst paths became the parser's accept and staging write decisions (6.12 to 6.61 ns). The trial copy passed six top-level cases (smoke_n_descriptors_full_fifo, smoke_reset_host, smoke_mixed_ports, smoke_burst_mismatch, smoke_rx_traffic, smoke_reset_rx) but is not part of this change. Its diff is kept in build/fixhost/ooc/async_fifo_registered_full.diff.

| Run | RTL | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Worst path | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| before | commit dfeb2d6 | 132.56 | 129.43 | 128.32 | arbiter start (seed 1), queue full check (seeds 2, 3) | 8,414 | 6,875 |
| after | this change | 128.01 | 129.47 | 134.84 | queue full check, 7.42 to 7.81 ns | 8,541 | 6,771 |
| trial | this change and registered `full` in async_fifo (build area only) | 158.86 | 151.19 | 163.48 | parser accept and staging write, 6.12 to 6.61 ns | 8,547 | 6,757 |

The cell counts include the stand-ins. Every run placed 94 TRELLIS_IO, 2 EHXPLLL, 40 DP16KD and 78 I/O logic cells (IOLOGIC 20, SIOLOGIC 58), which is the 72 data and parity lines plus six control pins, so every host bus register stayed in its I/O cell. The flip-flop count fell because the ECC injection crossing now carries 30 bits instead of 86.

## Not checked

- Hold time. nextpnr-ecp5 reports setup only.
- The crossings. nextpnr lists the paths between the host, core and transmit clocks as unconstrained, and flow/crossing_report.py was not run on these netlists.
- The placement inside the full image. Here the placer can spread host_if along the top edge with nothing else competing for the area, and the stand-ins are far smaller than the four ports, so the full image can still be slower.
- The 118.5 MHz figure of the older run, which we could not reproduce on the current pin plan.
- The trial async_fifo under an overrun with a rewind, where its registered `full` can stay high one cycle longer than the live check.

## The registered full flag taken into the design

The trial change to `async_fifo` above (full flag registered, raised one entry
early when a write is under way) was taken into `rtl/common/async_fifo.sv` in
commit 17d9630, after the six top-level cases above passed with it again
against that tree. Its rewind-after-overrun case is still unchecked.

## Host clock at a third above 125 MHz

Run F of the full image (runs/pnr-full.md) missed the host clock on every
seed, at 108.17 to 114.63 MHz. Its worst paths ran from the upstream
arbiter's start decision into the registered `waiting` flags of the
completion and configuration-completion FIFOs, and on seed 1 from the
register file's drop timer into the parser's accept. Each was three quarters
routing. We cut them in six RTL commits, b823c34 to c30d717, and timed
host_if in the pinned wrapper after each, aiming at 166 MHz on three seeds.

### Wrapper and commands

The wrapper is now in the repository as `flow/host_wrap.sv`, and
`flow/ooc_host.sh` synthesizes and places it. `flow/ooc.sh` can't be used for
host_if, because it runs nextpnr with `--out-of-context` and the bus
registers are I/O cells. The script cuts the wrapper's LPF from
`constraints/nic.lpf` by port name and sets the host clock's `FREQUENCY` to
the target. The committed wrapper differs from the build-area one in a single
place. Its receive stand-in used to form `up_data` and `up_last` from its
beat counter through compares, and at c30d717 that stand-in logic was on the
worst path of seeds 1 and 3. It now shows them from flip-flops and moves them
on with `up_ready`, as the receive FIFO's output queue does.

All runs used yosys 0.69 and nextpnr-ecp5 0.11.1 on 2026-12-21, with the
three seeds of a commit side by side, each in its own folder:

    flow/ooc_host.sh build/ooc_host/sSEED 166 SEED

The step runs used the build-area wrapper with the 125 MHz `FREQUENCY` of
nic.lpf, through the commands at the top of this record on a copy of rtl/
from each commit. On ffc1251 that wrapper gave the same figures to the
hundredth at 125 and at 166 MHz on all three seeds, so the target does not
change these runs.

### Causes and fixes

Completion FIFOs (b823c34). A start popped a completion FIFO in the same
cycle, and the pop ran through the FIFO's read pointer increment into its
registered `waiting` flag. `async_fifo` has a new parameter `READ_REG`, off by
default, which puts a one-entry register behind the LUT RAM. The RAM is read
only into an empty register, so the arbiter's pop reaches that register and
nothing else. An entry follows a pop two cycles later. Every completion and
configuration completion is three beats long, so the arbiter finds the next
entry in place by its next boundary. `rd_valid` is still gated with `rd_open`
and the writer's reset request, so a reset closes it in the same cycle as
before. The four completion FIFOs and `cfg_done` use it, which costs 783
flip-flops (placed TRELLIS_FF of the build-area wrapper from 7,050 to
7,838).

Drop level (5aedb98). `dropping` is now a flip-flop in host_regs, loaded
with `(write to CONTROL with the port's bit) || drop_timer > 1`, which is
exactly `drop_timer != 0` of the next cycle. The parser's gate thus shuts in
the same cycle as before, and the one-cycle-later gate that a plain register
would have cost does not arise. As before, the command's payload beat is at
the parser in cycle P, the register file takes the write in P+1 and the gate
is shut from P+2. A header in P+1, right behind the command with no idle
beat, is therefore still accepted. That was so before this change too. Read
literally, the specification's rule that the host side refuses from the next
burst header on would refuse that header as well. We have not run a case
that sends a burst header right behind the drop command.

Arbiter payload (7e072fc, dad8e95). The boundary loaded `pending_beats`
through the completion select by `chosen`. The payload and length of a fixed
message are now selected a cycle ahead into `chosen_payload` and
`chosen_length`, like the header. On its own this was worse (126.87 and
124.50 MHz on seeds 1 and 2), because the refused-completion flag
`cpl_zero` still came live from the gate into a 128-bit select. It is now
applied when the payload is taken, in the same cycle as the header, so the
boundary only chooses between `chosen_payload` and the credit counts. The
counts stay live, because the count that leaves must be the one recorded as
reported. The chosen source is also kept one-hot, so every pop is one gate
behind the start. The round robin itself is unchanged and every queue still
pops in its own order. Only the timing of an offer moves, because a
completion now reaches the arbiter a cycle after it reaches the FIFO's
output, and the order between sources was free before.

Port gate (3e76260). The parser's `port_accepting` took each port's live
queue state (`wr_open` and `rd_open` of three FIFOs, placed at their RAMs)
into the accept and write decisions. It now uses `open_sent`, `gate_open` and
`dropping` only. `open_sent` is cleared with the queues, and a port's queues
are reset only once its gate has closed (the drop sequence waits for the
closed gate) or together with the host domain, which closes the gate at the
same edge. A simulation check in host_if stops the testbench if a port
accepts while its queues are closed. To see it fire, we broke a copy so that
the gate ignores the sequencer's drop level, the sequencer does not wait for
the closed gate and the credit state is not cleared by a port reset.
smoke_link_loss_mid_record then stopped:

    %Error: host_if.sv:391: Assertion failed in tb_top.dut.host_interface.lane[2]: host_if: port 2 accepts while its queues are closed

The same copy with only the first two faults passed, because the port reset
clears `open_sent` at the same edge as the queues close.

FIFO enables (c30d717). `async_fifo` now forms `read_pointer + 1`,
`write_pointer + 1` and both `waiting` compares ahead of the enables, which
only pick one, so no enable enters a carry chain. This is the same logic.

Two more changes were tried and not kept. Counting the granted beats from
the output stage took the count's enable off the start decision, but the
limit check then added two inputs to the start, and the committed wrapper
gave 159.11, 148.50 and 160.77 MHz against 169.55, 164.10 and 170.10 without
it. Taking the refused-completion flag into a register of its own beside
`chosen_payload`, and clearing the payload at the boundary, took the flag off
the payload select of seed 2's worst path below, but gave 153.47, 147.04 and
154.61 MHz, with the start into `beats_sent` and the winner's header select
as the new worst paths. Such swings of 10 to 15 MHz from a one-register change
show how much of the figure is placement, so a single seed's gain or loss
of a few MHz says little.

### Results

Host clock, routed maximum frequency in MHz. Every run exited with status 0,
or 1 where the host clock missed the 166 MHz target.

| RTL | Wrapper, target | Seed 1 | Seed 2 | Seed 3 | Worst path (seed) |
|---|---|---|---|---|---|
| ffc1251 | build area, 125 | 142.33 | 143.55 | 142.96 | start into `cfg_done.waiting` (1), gate into `completions.waiting` (2), context write into `cfg_writes` write pointer (3) |
| b823c34 | build area, 125 | 140.53 | 142.86 | 151.65 | `chosen` through the payload select (1), drop timer into the parser (2), `rd_open` into `completions.waiting` (3) |
| 5aedb98 | build area, 125 | 144.95 | 138.37 | 149.43 | start into the credit flags (1), FIFO state through `port_accepting` into the parser (2, 3) |
| 7e072fc | build area, 125 | 126.87 | 124.50 | 136.76 | gate through `cpl_zero` into `pending_beats` (1, 2), `rd_open` into `completions.waiting` (3) |
| 3e76260 and the `waiting` half of c30d717 | build area, 125 | 153.63 | 163.37 | 161.50 | context write into `cfg_writes` write pointer (1, 2), staging full flag (3) |
| c30d717 | build area, 166 | 164.91 | 158.13 | 170.24 | stand-in beat into `stage_beat` (1, 3), start into `beats_sent` (2) |
| ffc1251 | committed, 166 | 142.90 | 131.82 | 135.70 | start into `cfg_done.waiting` (1), gate through the refused-completion select into `completions.waiting` (2, 3) |
| c30d717 | committed, 166 | 169.55 | 164.10 | 170.10 | see below |

On ffc1251 the committed wrapper shows the paths of run F, from the start
decision and the refused-completion mode through a FIFO's pop into its
`waiting` flag:

    seed 1  7.00 ns (4.71 routing)  upstream.beats_sent -> start -> cfg_done pop -> read pointer step -> cfg_done.waiting
    seed 2  7.59 ns (5.63 routing)  lane[3].reset_seen -> refused mode -> completions pop -> read pointer step -> lane[3].completions.waiting

At c30d717 with the committed wrapper the placed design has 9,098
TRELLIS_COMB, 8,042 TRELLIS_FF and 40 DP16KD, against 9,262, 7,106 and 40
at ffc1251, stand-ins included. Most of the added flip-flops are the output
registers of the completion FIFOs. Seeds 1 and 3 meet 166 MHz and seed 2
misses it by 0.07 ns:

    seed 1  5.90 ns (4.78 routing)  parser.reg_write -> cfg_writes write enable -> cfg_writes.full
    seed 2  6.09 ns (4.79 routing)  lane[0].gate_open -> cpl_zero -> winner's payload select -> upstream.chosen_payload
    seed 3  5.88 ns (4.57 routing)  upstream.winner -> winner's payload select -> upstream.chosen_payload

The path that stops seed 2 is the refused-completion flag, a decode of the
port gate, into the 128-bit payload select. Moving the flag into a register
of its own did not help (see above). What limits all three seeds is the
arbiter's one-cycle decision: the winner's selects into the chosen
registers, and the start decision with its fan-out to the pops of fourteen
sources (credit flags, receive FIFOs, output registers), each at 5.9 to
6.8 ns in these runs. Cutting it for good takes a pop one cycle after the
start, with the started source masked from the offers for that cycle, which
we have not built.

### Tests

Each RTL commit was run before it was made with `make lint` and the cases
below, on a copy of the tree, and every case passed all four steps.

| Commit | Cases |
|---|---|
| b823c34 | smoke_mixed_ports, smoke_config_refused, smoke_reset_host, smoke_rx_traffic, smoke_ecc, smoke_drop_mid_record |
| 5aedb98 | smoke_drop_mid_record, smoke_drop_mid_burst, smoke_drop_context, smoke_drop_first, cx_drop_after_commit, cx_drop_after_commit_delays, cx_drop_at_tag_delays, cx_drop_with_read_in_flight, cx_stale_burst_after_drop, smoke_link_flap, smoke_mixed_ports |
| 7e072fc | smoke_mixed_ports, smoke_rx_traffic, smoke_raw_and_registers, smoke_config_refused, smoke_drop_first, smoke_reset_host, smoke_mdio_registers, smoke_flash_update, smoke_n_descriptors_full_fifo |
| dad8e95, 3e76260 | the first twelve cases below, on both commits together with the `waiting` half of c30d717 |
| c30d717 | smoke_mixed_ports, smoke_rx_traffic, smoke_raw_and_registers, smoke_config_refused, smoke_drop_first, smoke_reset_host, smoke_drop_mid_burst, smoke_link_flap, smoke_reset_core, smoke_n_descriptors_full_fifo, cx_stale_burst_after_drop, smoke_pll_loss_host, smoke_straddle |

At fc52ed5, whose RTL differs from c30d717 in comments only, `make lint`
passes and `TB_BUILD=build/sim bash tb/top/run_set.sh smoke 2` passes 64 of
the 65 cases, with smoke_reset_mgmt_first failing as listed. The same set at
c30d717, before the miss was listed, gave the same 64 passes and that one
failure.

smoke_reset_mgmt_first fails from b823c34 on. The flash status read after
its second management reset returns the aborted bit (0x8) where the model
expects zero. Commit ffc1251 passes the case as committed, but fails it in
the same way when that reset is moved 4, 8 or 12 ns later (the `wait 2750`
in front of it made 2754, 2758 and 2762), so the case passed on its exact
timing, and the output register only moves that timing by a few host
cycles. It is listed in tests/cases/known_misses.tsv. Reading the RTL, the
flash controller sends one aborted result after every management reset, and
host_regs ends whatever command is busy with the first result it gets. When
the host's FLASH_COMMAND start lands before that result has crossed, the new
command is reported aborted. We have not confirmed this in a waveform, nor
decided whether the model or the RTL should change.

At the same RTL `make reset-plants` catches all 13 planted faults, its five
baseline cases fire no check and `staging_full` passes quietly.

Five long cases ran at fc52ed5 and pass all four steps, every port at
100.00 % of line rate: full_4k_reads, full_rx_1g, full_rx_1g_host_stall,
full_rx_1g_grant_limit and full_retransmit_mix. full_rx_1g_grant_limit ends
with 46,348 upstream beats in 482 grants.

### Not checked

- The full image. Place and route takes about 70 minutes a seed at 85 % fill
  and was not run, so whether run F's host clock paths close in the image is
  not known. The wrapper's stand-ins are far smaller than the four ports.
- Hold on more than one netlist. We ran seed 1 of c30d717 again with
  `--sdf` and `--write` added to the nextpnr command of `flow/ooc_host.sh`
  (169.55 MHz again), and `flow/hold_check.py` on its SDF found no
  violation in 22,921 endpoints.
- The crossing report beyond one netlist. `flow/crossing_report.py` on the
  same routed netlist finds the gray buses and synchronizers of the four
  completion FIFOs and `cfg_done` and passes each. It fails on 26 other
  groups, all of them stand-ins of the wrapper (the management results
  driven straight from the management clock into host_regs, and the folds
  and the drained flags that cross domains without synchronizers), so it
  says nothing about those crossings in the image.
- The other four long cases, `make units`, `make pytest` and `make mutants`.
- The drop gate's timing for a header directly behind the drop command, see
  above.

## host_if with every change merged, 81c5ebd

`flow/ooc_host.sh OUT 166 SEED` on commit 81c5ebd, which also holds the
drain time-out, the tagged MDIO and flash commands and the parser's own
drop gate, gave 168.21, 172.15 and 161.34 MHz on seeds 1 to 3. Seed 3 misses
166 MHz on the arbiter's `active` flag into its `remaining` count (6.20 ns,
4.89 ns routing), the arbiter's one-cycle decision named above.

## host_if at the release, 7c1f87d

With a two-entry register slice on each receive stream, `flow/ooc_host.sh
OUT 166 SEED` gave 156.69, 157.90 and 154.94 MHz on seeds 1 to 3. Seed 1's
worst path is the arbiter's bus state into the clock enable of a slice's
output register (6.38 ns, 5.09 ns routing), and seeds 2 and 3 run from the
arbiter's winner into its payload register (6.33 and 6.45 ns). The wrapper
stands in for the ports with flip-flops, so the paths into the receive
FIFOs that the slices cut in the image do not appear here, and the slices'
own enable is new. The full image is in `runs/pnr-full.md`, run I.


## host_if at bb4a431 and 0ca342d

The refused queue's empty flag became a register and the receive FIFO's
ready no longer waits for the FIFO's own read reset. `flow/ooc_host.sh OUT
166 SEED` gave 158.23, 154.44 and 150.90 MHz on seeds 1 to 3, the same on
both commits (the host interface did not change between them). The worst
paths are the credit counts into the update age counter's enable (6.32 and
6.63 ns on seeds 1 and 3) and the completion FIFO's write valid into its
full flag (6.60 ns on seed 2). The wrapper's figure stays short of the
166 MHz aimed at; the full image is in `runs/pnr-full.md`, runs J and K.

## host_if at 5752636: credit hold and equality compares

Two changes reached host_if after the release. Commit 49076ac holds every
credit update from a bus interface reset until `hb_ready` has risen
(`credit_hold`, one flip-flop for all four ports), and commit 5752636 forms
the "counts have moved" term of the update age counter's enable and of
`credit_pending` from two equality compares instead of two 16-bit
subtractions. The subtractions stay for the urgency thresholds, which end in
a register of their own.

`flow/ooc_host.sh OUT 166 SEED`, yosys 0.69 and nextpnr-ecp5 0.11.1, three
seeds side by side for each commit. Before is f0611b1, whose RTL is that of
0ca342d, and it gave the figures of the section above to the hundredth.
Every run exited with status 1, because the host clock misses the 166 MHz
aimed at.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Worst host clock path |
|---|---|---|---|---|
| f0611b1 | 158.23 | 154.44 | 150.90 | `stage_count` through the subtraction into `age` CE (seeds 1 and 3, 6.32 and 6.63 ns), arbiter start into `stage_beat` reset (seed 2, 6.47 ns) |
| 5752636 | 156.76 | 153.19 | 154.82 | arbiter start into `stage_beat` reset (seed 1, 6.38 ns) and into a receive slice's output enable (seeds 2 and 3, 6.53 and 6.46 ns) |

Before, seeds 1 and 3 ran from a staging count through two carry chains (the
subtraction and the threshold) and three LUT and mux levels into the age
counter's enable:

    seed 3  6.63 ns (4.20 routing)  lane[0].stage_count -> stage_moved carry chains -> lane[0].age CE

After the change no credit path is among the worst on any seed. Every seed is
now limited by the arbiter's one-cycle start decision, which an earlier
section of this record names as the limit of this wrapper:

    seed 2  6.53 ns (5.23 routing)  upstream.bus_state -> chosen_go -> stream_start -> padding
                                    -> receive_slice[0] reset -> slice out_data CE

The figures moved by -1.5, -1.3 and +3.9 MHz, within what one change of
placement does here. The placed wrapper has 8,937 TRELLIS_COMB and 7,199
TRELLIS_FF against 8,854 and 7,198 before, stand-ins included.

The completion FIFO's full flag named in the README is a core clock path
(the FIFO's write side), 6.60 ns on seed 2 before and 6.63 ns after, 1.12 ns
of it logic, against the core clock's 10.67 ns. It was left as it is,
because its cause is the route from the wrapper's stand-in to the FIFO in
`async_fifo`, which many units share, and it has 38 % to spare.

Not checked here: the crossing report and hold on these netlists, and the
full image, for which see `runs/ooc-rx-fifo.md`.

## The parser's control flag and the upstream's receive port, 4df690b

Run L missed the host clock on seeds 2 and 4 of the full image inside
host_if (`runs/pnr-full.md`): the parser's message address through the
24-bit compare with the CONTROL address into the closing flags' reset, and
the upstream's bus state into the beat count's enable. Commit 4df690b
decides at the header whether a register write targets CONTROL
(`control_write`), and keeps the receive port of the stream under way in a
register instead of subtracting from the source number. `flow/ooc_host.sh
OUT 166 SEED` ran on clean worktrees of e739dc8 and 4df690b, three seeds
each side by side (2026-12-22, build folders under /var/cache/ooc-before
and /var/cache/ooc-after).

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|
| e739dc8 | 157.28 | 163.40 | 159.77 |
| 4df690b | 163.93 | 157.16 | 155.79 |

Out of context the change moves nothing beyond what one change of placement
does (mean 160.15 before, 158.96 after). Neither of run L's two paths was
among the worst here before, because the wrapper keeps host_if compact. The
worst paths after are still the arbiter's start decision:

    seed 1  6.10 ns (4.80 routing)  upstream.bus_state -> stream_start
                                    -> receive_slice[1] pop -> slice out_data CE
    seed 3  6.42 ns (5.02 routing)  lane[1].reset_seen -> winner_header
                                    -> read_queue output -> chosen_payload LSR

Both leave 1.6 to 1.9 ns at 125 MHz, most of it routing. The full image
(run M) is the test of the change.

## The arbiter's start from flags, b6219e9

At 4df690b (and at 8f383ce, whose host RTL is the same) the worst path of
seeds 1 and 2 ran from `bus_state` through the start decision into the
receive slice's pop, whose enable reaches all 65 data registers of that
port's slice. Two changes in `host_upstream` cut it, and a third in
`host_regs` came from run N of the full image.

- The send state has a flag of its own (`sending`, loaded with the same
  condition that moves `bus_state` to SEND), so the boundary is
  `sending && !active` and the launch one LUT of four flip-flops
  (`sending`, `active`, the beat count's top bit, `chosen_go`). The beat
  count saturates at 256, so its top bit alone says whether beats are left.
- Each receive pop is formed per port from the launch, the port's bit of
  the one-hot `chosen_select`, its own `up_valid` and a one-hot copy of the
  port under way (`rx_port_select`), instead of the 4:1 select of `up_valid`
  by `rx_index` and a decode of `rx_port`. The two are the same function,
  because `chosen_select` and `rx_index` are loaded from the same winner.
- The FLASH_DATA word reaches the word queue in the management block a
  cycle after its register write, through `flash_word_valid` and
  `flash_word` registers in `host_regs`. In run N the parser's `reg_write`
  ran across the die into the queue's LUT RAM write enable, the worst host
  clock path of the committed seed (0.34 ns of slack). Register writes come
  at most every other cycle, so the word count has moved before the next
  write is checked against it. The wrapper has no management block, so this
  change does not show in the figures below.

A first version (302948a) kept the boundary itself in a register, set from
the next cycle's state and `active`. Its input then joined the live offers
(through `stop`) and the receive header's length select (through `active`)
into one cone, and that cone became the worst path of seed 3. b6219e9
replaced it with the flag above. A trial on top of 302948a, not kept, also
registered the winner one-hot and formed `chosen_go` as an AND-OR of the
live offers with it. Seed 1 gave 136.80 MHz, with the worst path from
`rx_port` through `padding` into `pending_beats` (7.31 ns, 6.00 routing),
so seeds 2 and 3 were stopped before they finished.

`flow/ooc_host.sh build/ooc_host/sSEED 166 SEED` on exported trees of each
commit, Yosys 0.69 and nextpnr-0.11.1, 2026-12-22. Seeds of one commit ran
side by side, except for b6219e9, where seeds 1 and 2 ran one after the
other beside seed 3. Every run exited with status 1 where the host clock
missed 166 MHz and 0 where it met it.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 8f383ce (before) | 163.93 | 157.16 | 155.79 | 8,917 | 7,204 |
| 302948a (boundary register) | 153.00 | 163.51 | 153.61 | 9,007 | 7,210 |
| b6219e9 (send flag) | 159.69 | 169.98 | 157.04 | 8,934 | 7,209 |

The cell counts are those of seed 1 and include the wrapper's stand-ins.
The before figures equal those of 4df690b above to the hundredth. The
worst host clock path of each seed, cell by cell (LUTs that synthesis named
after nearby nets are shortened to their prefix):

| Commit | Seed | Path |
|---|---|---|
| 8f383ce | 1 | 6.10 ns (4.81 routing): `bus_state` -> LUT -> `chosen_go` LUT -> `stream_start` LUT -> `receive_slice[1]` pop LUT -> reset LUT -> `out_data` CE |
| 8f383ce | 2 | 6.36 ns (5.07 routing): `bus_state` -> LUT -> `chosen_go` LUT -> `stream_start` LUT -> 2 LUTs -> `padding` CE |
| 8f383ce | 3 | 6.42 ns (5.02 routing): `lane[1].reset_seen` -> refused-completion LUT -> 2 LUTs of the winner's payload select -> LUT -> `chosen_payload` LSR |
| 302948a | 1 | 6.54 ns (5.13 routing): `lane[0].staging.writer_state` -> 3 LUTs of the queues' open state -> LUT -> `lane[0].age` LSR |
| 302948a | 2 | 6.12 ns (4.62 routing): `winner` -> 6 LUT and mux levels of the live offer select -> `chosen_go` |
| 302948a | 3 | 6.51 ns (5.00 routing): `lane[1].gate_open` -> refused-queue LUT -> `cpl_valid` -> 2 LUTs of `any_offer` -> 2 mux levels -> `boundary` |
| b6219e9 | 1 | 6.26 ns (4.91 routing): `lane[3].reset_seen` -> LUT -> `cpl_valid` (3 LUT and mux levels) -> `any_offer` LUT -> `sending` |
| b6219e9 | 2 | 5.88 ns (4.54 routing): the same path as seed 1 |
| b6219e9 | 3 | 6.37 ns (4.70 routing): `sending` -> launch LUT -> `chosen_go` LUT -> `lane[2]` refused-queue pop (2 LUTs, 3 mux levels) -> `lane[2].refused_empty` |

The start decision through `bus_state` into the receive slices is gone from
every seed. Seed 2 meets 166 MHz, and seeds 1 and 3 miss it by 0.24 and
0.35 ns, so the goal of 166 MHz on three seeds is not reached. What is
left is the arbiter's dependence on live state of the lanes in one cycle.
`any_offer` must be exact, because the bus is released in the cycle after
the last beat, and it comes from each lane's refused-completion select
(`reset_seen`, `gate_open`) in `host_if`. The pop of seed 3 reaches the
lane's refused queue in the same cycle as the start. The lane logic is not
changed here, because its reset terms are being rebuilt with the per-region
reset copies. Cutting the pop for good still takes a pop one cycle after the
start, with the started source masked from the offers for that cycle, and
the credit update's count recorded at the same edge as it leaves, which we
have not built.

Tests of b6219e9 are listed in the next section. Not checked here: hold and
the crossing report on these netlists, and the full image.

### Tests of the changes up to b6219e9

The smoke set ran on b6219e9 with a simulation-only assertion added to
`host_upstream` that `sending` equals `bus_state == SEND` in every cycle
out of reset (`TB_VERILATOR_FLAGS="+define+SENDING_CHECK" bash
tb/top/run_set.sh smoke 2` on a copy of the tree): 105 of 105 cases pass
and the assertion never fired. The same set on the tree of 59cd28e, with
the boundary register of 302948a checked against `bus_state == SEND &&
!active`, also passed 105 of 105. Neither assertion is in the repository, and neither was
seen to fail on a broken copy, so they count as a look, not as a check.
`make fourstate` passes on b6219e9 (no unknown output bit in 5,000 samples
from 20 to 40 us, and the planted unknown is caught with 1,502 unknown
bits).

## Completion offers from registers, 7a24e40

By the merge of the reset tree (8075ee2) none of the three seeds met 166 MHz
any more, and the paths named above had moved. Seed 1 ran from `active`
through the launch into a receive slice's pop, and seeds 2 and 3 from a
queue's open state through `queues_open` into the credit registers' reset.
What b6219e9 left, the lanes' completion offers, was still two or three LUT
levels deep. `cpl_valid` was the refused-queue mode (`!gate_open &&
reset_seen`) choosing between `!refused_empty` and the completion FIFO's
valid, and that valid was itself `staged_valid && rd_open &&
!writer_request_seen`, with `rd_open` a decode of the reader state. So
`any_offer` and `sending` waited on seven
flip-flops per lane before the 14-way OR even began.

Commit 7a24e40 makes these terms registers without changing any cycle.

- Each lane forms the gate's next state (`gate_open_next`,
  `reset_seen_next`) apart, and loads `refused_mode`, `fifo_mode` (its
  complement) and `refused_offer` (`refused_mode && !refused_empty`) from
  it. `cpl_valid` becomes `refused_offer || (fifo_mode && cpl_fifo_valid)`,
  one LUT of four flip-flops.
- The refused queue's pop is `refused_offer && cpl_pop`, and the empty flag
  takes one of two compares formed ahead of it (`empty_if_kept`,
  `empty_if_popped`), so the pop only drives the last mux.
- The staged `async_fifo` drops `rd_open` from `rd_valid`. The output
  register is only loaded while the reader runs and no writer request is
  seen, and the reader only leaves R_RUN after such a request, so `rd_open`
  is high whenever the register is set. This covers the completion FIFOs and
  `cfg_done`, the only staged FIFOs.
- The fixed pops in `host_upstream` are `launch && chosen_select[source]`.
  A fixed source's bit of `chosen_select` already implies `!chosen_is_rx`,
  because both are loaded from the same winner.

The simulation checks each new register against the term it replaces in
every cycle out of reset (`host_if`), and the staged FIFO's register against
`rd_open` (`async_fifo`). No bit of the bus moves, so the interface
document's upstream rules hold as before.

`flow/ooc_host.sh OUT 166 SEED` on exported trees of 8075ee2 and 7a24e40,
Yosys 0.69 and nextpnr-0.11.1, three seeds of one commit side by side,
2026-12-23. Every run of 8075ee2 exited with status 1 and every run of
7a24e40 with status 0.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 8075ee2 (before) | 161.47 | 160.77 | 163.51 | 8,938 | 7,247 |
| 7a24e40 (after) | 171.73 | 168.66 | 172.12 | 8,972 | 7,259 |

The twelve added flip-flops are the three registers of each lane. The worst
host clock path of each seed:

| Commit | Seed | Path |
|---|---|---|
| 8075ee2 | 1 | 6.19 ns (4.89 routing): `upstream.active` -> `sending` LUT -> `padding` LUT -> `receive_slice[1]` pop (PFUMX) -> 2 LUTs -> `out_data` DI |
| 8075ee2 | 2 | 6.22 ns (4.64 routing): `lane[2].staging.writer_state` -> `full` LUT -> 2 LUTs of `queues_open` -> `age` LSR LUT -> `credit_urgent` LSR LUT -> `credit_pending` LSR |
| 8075ee2 | 3 | 6.12 ns (4.53 routing): the same path as seed 2 in lane 0 |
| 7a24e40 | 1 | 5.82 ns (4.24 routing): `upstream.active` -> `sending` LUT -> `chosen_go` LUT -> `stream_start` LUT -> `start` LUT -> `padding` LUT -> `stage_beat` LSR |
| 7a24e40 | 2 | 5.93 ns (4.15 routing): `lane[0].staging.write_pointer` -> 4 CCU2C of the full compare -> LUT -> 2 PFUMX -> `staging.full` |
| 7a24e40 | 3 | 5.81 ns (4.77 routing): bus parity IOL `RXDATA0` -> 3 LUTs -> `parser.byte_error` (3.98 ns of it the pad to the parser) |

Host_if now meets 166 MHz on seeds 1 to 3, with 0.21, 0.09 and 0.22 ns to
spare. The margin of seed 2 is small, and its path is the staging FIFO's
own full compare, which this change did not touch. The credit reset path of
8075ee2's seeds 2 and 3 (`queues_open` into the credit registers' LSR) was
not changed either, and it is no longer the worst on these three
placements.

Two more seeds of each commit, run the same way afterwards, show how thin
this is.

| Commit | Seed 4 (MHz) | Seed 5 (MHz) | Mean of seeds 1 to 5 (MHz) |
|---|---|---|---|
| 8075ee2 (before) | 154.32 | 155.91 | 159.20 |
| 7a24e40 (after) | 170.53 | 151.45 | 166.90 |

Before, seed 5 ran exactly on the path this change removes (6.41 ns,
4.95 routing: `lane[2].reset_seen` -> refused-queue LUT -> `cpl_valid`
PFUMX -> 3 levels of the offer OR -> `bus_state`), and seed 4 from `active`
through the launch and `credit_sent` into the credit registers' LSR
(6.48 ns). After, seed 4 meets 166 MHz, but seed 5 gives 151.45 MHz (6.60 ns,
5.02 routing), on the start decision into the reset of the 64 upstream beat
registers:

    seed 5  `sending` -> launch LUT -> `chosen_go` LUT -> `stream_start` LUT
            -> `start` LUT -> `padding` LUT (next_valid) -> `stage_beat` LSR

That is the path of seed 1 above with longer routes to the far beat
registers (5.02 ns of routing against 4.24). So the goal holds on seeds 1 to 3 only, and the start
decision is still what limits host_if.

### A trial on the beat register, 892f7ae (reverted)

Commit 892f7ae chose the beat from the message state alone (`active`,
`chosen_is_rx`, `streaming`, `padding`) and cleared it a stage later from a
one-bit register of `next_valid` (`stage_kept`), so the start decision
reached one flip-flop instead of the 64 resets. `out_data` and the parity
are the same in every cycle. A bounded check of the two `host_upstream`
versions side by side (a miter with every output compared, `sby` in BMC mode
with yices) found no difference in 22 cycles after reset before it was
stopped at its 600 s limit, and the same miter caught a planted copy that
left `stage_kept` out of the parity within a few cycles. The miter was not
committed. Place and route on seeds 1 to 3:

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|
| 7a24e40 | 171.73 | 168.66 | 172.12 |
| 892f7ae (with `stage_kept`) | 167.73 | 163.59 | 153.56 |

Seed 5 is 151.45 MHz for 7a24e40 and 172.92 MHz for 892f7ae.

Seeds 2 and 3 then missed on lane paths the trial did not touch (6.11 ns
from `lane[3].desc_count` through the threshold subtraction's carry chain
into `credit_urgent`, and 6.51 ns from a descriptor queue's writer state
through `queues_open` into `lane[2].age`'s LSR). Because the trial gave
lower figures on all three seeds, 0d0416b reverted it. Seed 5 of 892f7ae,
run afterwards, gave 172.92 MHz, so the trial does cure seed 5's path. With
it or without it, one seed misses by more than 10 MHz (seed 5 of 7a24e40,
seed 3 of 892f7ae), and the figure of a single seed here moves by as much
as either change. Seed 4 of 892f7ae was not run.

Not checked here: hold and the crossing report on these netlists, and the
full image.

### Tests of 7a24e40 and the receive gate

The smoke set ran on 9bea495, whose RTL is that of the branch's head:
`bash tb/top/run_set.sh smoke 4` passed 116 of 116 cases. The three receive
clock loss cases now make two stopped clock checks each (the receive FIFO
and its ready), and the receive reset cases (`smoke_reset_rx`,
`smoke_reset_rx_1` to `_3`, `smoke_rx_reset_on_bus`) pass. `make lint` is
clean and `make fourstate` passes (no unknown output bit in 5,000 samples,
the planted unknown caught with 1,502 unknown bits).

`make reset-plants` could not build its testbench at 8075ee2, because the
`drain_stuck` plant forced an input port of the reset tree, which Verilator
5.046 refuses. With the force moved to `nic_top`'s `port_drained` net, 40 of
41 plants are caught, `stopped_gate_rx` among them, and the quiet plant
passes. `register_value` is not caught. It is not caught at 8075ee2 with the
same one-line fix either, so it did not come from these changes, and its
cause was not looked into.

The new simulation checks in `host_if` (the refused queue's mode, offer and
FIFO mode against the gate) and in `async_fifo` (the staged register set
only while the reader runs) never fired in the smoke set. Each fired on a
broken copy in `smoke_drop_gate_descriptor`, run by hand on an exported
tree and not committed: with `fifo_mode` loaded from `gate_open_next` alone
the `host_if` check stopped the case at 1.252 us in lane 0, and with
`staged_valid` forced high the `async_fifo` check stopped it at 1.028 us in
`cfg_done`. Mutants M22 and M23 break the refused queue's two empty
compares. `make mutants PYTHON=/usr/bin/python3` on 1f6e445 caught every
row of the table (23 passed, 0 failed), M22 and M23 with
`smoke_drop_gate_descriptor`.

Not run: the full set, `make units` and `make pytest`.

## Key update registers and the wrapper's power resets

The key update change (RECORD_LIMIT, SLOT_SELECT and SLOT_BINDING with
three kinds of handshake crossing, key slot writes through the configuration
FIFOs, the slot bit of ECC_INJECT) was timed with `bash flow/ooc_host.sh
build/host_sSEED 166 SEED`, seeds 1 to 3 side by side, yosys 0.69 and
nextpnr-ecp5 0.11.1, on 2026-12-23. The first runs used commit a1b8a14:

| RTL | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 7a24e40 (recorded above) | 171.73 | 168.66 | 172.12 | | |
| a1b8a14 | 166.36 | 167.76 | 169.61 | 9,064 | 7,349 |

None of the three worst paths touches the new logic (seed 1 the
configuration completions' request into the upstream arbiter, seed 2 a
parity pin into the parser, seed 3 a descriptor queue's writer state into
`refused_offer`). A crossing report on a routed copy of seed 1 then showed
that the wrapper had no `handshake_sync` cell at all. The wrapper left
`host_power_rst`, `core_power_rst` and `tx_power_rst` of host_if
unconnected since the power resets were added, synthesis took the cells'
undriven reset as removable, and the MAC, frame count, ECC and injection
crossings had been missing from every figure in this file since then. The
MDIO and flash widths were also those of before the command tags. Commit
019082e connects the power resets from the wrapper's reset tree and takes
the tagged widths. We then timed the new RTL (019082e) and, for the
before figures, a build-area copy of commit d2d634a (main) with the same
wrapper correction:

    ERROR: Max frequency for clock '$glbnet$host_clock': 161.81 MHz (FAIL at 166.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source host_interface.upstream.sending_TRELLIS_FF_Q.Q
    Info:                          Sink host_interface.upstream.stage_beat_TRELLIS_FF_Q_14.LSR
    Info: 1.58 ns logic, 4.60 ns routing

| RTL, corrected wrapper | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| d2d634a (before) | 151.45 | 157.93 | 149.77 | 9,720 | 8,389 |
| 019082e (after) | 161.81 | 150.60 | 158.10 | 9,950 | 8,838 |

Every one of these six runs misses 166 MHz (exit 1). The worst paths are
the same families before and after: a staging FIFO's writer state into a
lane's `refused_offer` or into the LSR of `credit_pending` or
`credit_urgent`, and the upstream arbiter's `active` or `sending` into the
LSR of `stage_beat`. The new registers add 230 LUTs and 449 flip-flops,
mostly the four record limit crossings, and the three registers enter the
read mux as one term selected a cycle ahead, so no new path appears among
the worst. The change moves the seeds by -7.3 to +10.4 MHz, within the
spread of one seed. The goal of 166 MHz on three seeds is not met at main
either once the handshake cells are in the wrapper. The earlier figures
above, measured without them, overstate host_if.

`flow/crossing_report.py` on the routed seed 1 of 019082e (nextpnr run
again with `--write` and `--sdf`, same JSON and seed, 161.81 MHz) found 178
groups. The four record limit crossings, the slot select and slot binding
crossings and the injection crossing are classified as handshake data with
their request and acknowledgment synchronizers, and all pass (latest
handshake arrival 1.919 ns against 12.048 or 21.332 ns). It exits 1 for 25
unsynchronized groups, all from the wrapper's management stand-ins
(`mgmt_random` straight into the MDIO and flash registers) and its fold
registers, none inside host_if.

Not checked: hold, the full image, seeds beyond 3. The wrapper still
leaves `poll_loss_toggle`, `drain_timeout`, `injected_count` and the reset
tree's `channel_empty` undriven, so those synchronizers are not timed here.

## Queue open flags and the beat clear, 23106c1 and 49e79e3

With the corrected wrapper, main at 9680ba1 gave 159.57, 167.39 and
145.67 MHz on seeds 1 to 3 (`bash flow/ooc_host.sh build/host_sSEED 166
SEED`, three seeds side by side, yosys 0.69 and nextpnr-ecp5 0.11.1,
2026-12-23). Seed 3 ran from a staging FIFO's writer state through the
decode of `queues_open` into the credit registers' reset, and seed 1 from
the arbiter's start decision into the reset of the 64 beat registers:

    seed 3  6.86 ns (5.28 routing)  lane[3].staging.writer_state -> wr_open LUT -> queues_open LUT
            -> clear LUT (with the lane resets) -> age LSR LUT -> credit_urgent LSR
    seed 1  6.27 ns (4.68 routing)  upstream.sending -> launch LUT -> chosen_go LUT -> stream_start LUT
            -> start LUT -> next_valid LUT -> stage_beat LSR

Two changes were made, one per path, each keeping every output the same in
every cycle.

- Queue open flags (23106c1). `wr_open` and `rd_open` of `async_fifo` were
  decodes of the two-bit state registers, and `queues_open` of a lane ANDs
  three of them, two at the staging and descriptor RAMs and one at the
  completion FIFO. Each is now a flip-flop loaded with the decode of the
  state's next value (`!wr_rst && !reader_request_seen && (W_RUN, or
  W_OPENING with no acknowledgment seen)`, and the same for the reader), so
  `queues_open` is one LUT of three registers. The change is in
  rtl/common, because that is where the decode was. A simulation check
  compares each flag with its state in every cycle out of reset. It fired
  in smoke_reset_host on two broken copies, run by hand and not committed:
  with the acknowledgment term left out of `wr_open` it stopped at 1.068 us
  in `lane[0].staging` (`wr_open 1 does not follow the writer state 3`), and
  with `writer_request_seen` left out of `rd_open` at 1.044 us in
  `cfg_done`. A third copy that left `reader_request` out of the reader's
  R_CLEAR term passed the case, because in it the reader never sees the
  writer's request fall while its own request is still set.
- Beat clear (49e79e3). This is the change of 892f7ae again. The beat is
  chosen from the message state alone, and a one-bit register of
  `next_valid` (`stage_kept`) clears `out_data` and the parity a stage
  later, so the start decision reaches one flip-flop instead of the 64
  resets.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 9680ba1 (before) | 159.57 | 167.39 | 145.67 | 9,981 | 8,838 |
| 23106c1 (queue open flags) | 167.90 | 160.88 | 155.98 | 9,994 | 8,866 |
| 49e79e3 (and the beat clear) | 161.42 | 171.94 | 166.03 | 10,029 | 8,867 |

| Commit | Seed | Worst host clock path |
|---|---|---|
| 9680ba1 | 2 | 5.97 ns (4.85 routing): `cfg_done.staged_valid` -> `done_valid` LUT -> 2 LUTs of `any_offer` -> PFUMX -> `sending` |
| 23106c1 | 1 | 5.96 ns (4.55 routing): `credit_index` -> LUT -> `stream_start` -> `start` -> `next_valid` -> `stage_beat` LSR |
| 23106c1 | 2 | 6.22 ns (4.63 routing): `sending` -> launch -> `chosen_go` -> `stream_start` -> `start` -> `next_valid` -> `stage_beat` LSR |
| 23106c1 | 3 | 6.41 ns (4.83 routing): the same path as seed 2 |
| 49e79e3 | 1 | 6.20 ns (4.61 routing): `sending` -> 2 LUTs of the launch -> `credit_sent[3]` -> `lane[3]` clear LUT -> `credit_urgent` LSR LUT -> `credit_pending` LSR |
| 49e79e3 | 2 | 5.82 ns (4.38 routing): `cfg_done.writer_request_seen` -> `done_valid` LUT -> `any_offer` LUTs -> `winner_found` select -> `sending` |
| 49e79e3 | 3 | 6.02 ns (4.89 routing): `winner` -> refused-queue head select -> `winner_header` LUT -> read queue LUT -> PFUMX -> `chosen_payload` |

With the first change the queue state left the worst paths of every seed,
and all three then ran on the beat registers' reset. With the second that
path is gone too. Seeds 2 and 3 meet 166 MHz, seed 3 by 0.001 ns, and seed 1
misses by 0.18 ns (6.20 ns against 6.02 ns) on the credit update's pop,
`credit_sent`, which is the launch decision, into the synchronous clear of
`credit_pending` and `credit_urgent`. So the goal of 166 MHz on three seeds
is still not met, and the start decision, now through the credit clear, is
what limits host_if. That path was not changed here.

Tests on 49e79e3: `make lint` is clean, `bash tb/unit/run.sh host_regs`
passes 36 of 36, and these cases pass all four steps of
`bash tb/top/run_case.sh`: smoke_mixed_ports, smoke_reset_host,
smoke_reset_host_mid_burst, smoke_drop_gate_descriptor,
smoke_drop_gate_burst, smoke_credit_after_reset, smoke_raw_and_registers,
smoke_rx_reset_on_bus, smoke_irq_cause_meets and smoke_register_resets.
`make fourstate` passes (no unknown output bit in 5,000 samples from 20 to
40 us, and the planted unknown is caught with 1,502 unknown bits).

Not checked: the rest of the smoke set, hold, the crossing report on these
netlists, seeds beyond 3 and the full image. The beat clear was shown
equal to the old beat selection by a bounded miter of 22 cycles when it was
first tried (892f7ae), and that was not run again here.

## After the fixes of release 1.3's faults (b859f5c)

The refused queue grew from eight entries a port in LUT RAM to 128 in one
shared EBR, the gate's port-up now waits for the drop report, and the host
side's completion FIFO counts only popped entries. `flow/ooc_host.sh OUT 166
SEED` in the release clone of b859f5c:

| RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 49e79e3 (release 1.3) | 161.42 | 171.94 | 166.03 |
| b859f5c | 155.71 | 160.33 | 169.03 |

Seed 1's worst path is 6.42 ns (4.82 routing): `lane[2].stage_reported` ->
three LUTs of `desc_taken_high` -> the mux tree into `credit_pending`.
Seed 2's is 6.24 ns (4.66 routing): `upstream.sending` -> `chosen_go` ->
`credit_sent` -> `lane[1].age` clear -> `credit_urgent` LSR, the path that
limited seed 1 at release 1.3. Neither runs through the new refused queue.
The goal of 166 MHz on three seeds is missed on seeds 1 and 2, and no fix
was tried in this run. The image's host clock is 125 MHz, with its
allowance target of 130.29 MHz.

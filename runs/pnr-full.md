# Full place and route of nic_top

Each run below placed and routed the whole image on the LFE5U-85F-8BG381 with
nextpnr-ecp5 0.11.1, `--placer static`, the committed LPF and no allow-fail
option. Runs A to I were made on 2026-12-21, runs J and K on 2026-12-22. The netlist of runs A to C came from
`make synth` at 09:57, which is commit fba93fc (S-boxes in EBR) with the port
front end as it stood then, before commit de7a71e. Its fill was 71,018
TRELLIS_COMB (84 %), 45,121 TRELLIS_FF and 180 of 208 DP16KD.

## Run A: no floorplan, seeds 1 and 2

The placer's own estimates were far below every target, and router1 was slow
on the congested result.

    Info: Max frequency for clock '$glbnet$core_clk': 57.63 MHz (FAIL at 93.76 MHz)
    Info: Max frequency for clock '$glbnet$host_clock': 67.22 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$tx_clk': 76.48 MHz (FAIL at 125.00 MHz)

The placer spread each port across the whole die, so its long paths crossed
from one edge to the other. After 1,583 s of routing 234,468 arcs were still
unrouted, and both seeds were stopped. Every unit alone had closed above 110
MHz, so the cause was placement, not logic depth.

## Run B: side floorplan, seed 1, router1

`flow/floorplan.py` keeps ports 0 and 1 on the left half and ports 2 and 3 on
the right half, next to their PHY pins, and leaves the host interface and the
context store free. The same netlist then placed with 522,394 units of wire
instead of 636,707, and router1 finished in 62 minutes.

| Clock | Target MHz | Run A estimate | Run B estimate | Run B routed |
|---|---|---|---|---|
| core_clk | 93.75 | 57.63 | 79.91 | 96.24 |
| host clock | 125 | 67.22 | 89.50 | 109.27 |
| tx_clk | 125 | 76.48 | 105.50 | 120.73 |
| rgmii_rxc[0] | 125 | 84.38 | 129.23 | 142.21 |
| rgmii_rxc[1] | 125 | 90.06 | 134.63 | 144.97 |
| rgmii_rxc[2] | 125 | 89.00 | 122.87 | 133.69 |
| rgmii_rxc[3] | 125 | 62.21 | 156.10 | 146.76 |
| mgmt_clk | 50 | 390.17 | 413.56 | 359.71 |

    ERROR: Max frequency for clock '$glbnet$tx_clk': 120.73 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock '$glbnet$host_clock': 109.27 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$core_clk': 96.24 MHz (PASS at 93.76 MHz)

The worst paths were these.

| Clock | Path | Delay | Routing |
|---|---|---|---|
| core_clk | packer abandon-flag adders into the record completion queue (port 2) | 10.39 ns | 6.86 ns |
| host clock | descriptor queue full compare, write enable, write pointer (port 0) | 9.15 ns | 6.29 ns |
| tx_clk | MAC byte counter compare through the byte select into the FCS (port 0) | 8.28 ns | 5.71 ns |

The host clock path has since been cut by registering the FIFO full flag
(commit 17d9630, runs/ooc-host-if.md). The tx_clk path is still open.
The placement picture of this run, no longer kept, showed port 0 red, port 1
orange, port 2 blue, port 3 green (darker for the cipher, lighter for the
front end, segmenter, MAC and context channels), the host interface grey and
the context store purple.

nextpnr-ecp5 printed no hold analysis in any run, so hold was not checked.

## Run C: side floorplan, seed 2, router2

router2 brought the overuse down to 13,837 wires by its twelfth pass and then
raised it on every pass, to 42,225 at the twenty-fifth, so it was stopped. The
full flow stays on router1.

## Run D: release flow at commit 914acae, seeds 1 to 4 side by side

`bash flow/full.sh 1` on a clean export of commit 914acae (host clock paths
registered, registered FIFO full flag, side floorplan, router1). The netlist
has 71,229 TRELLIS_COMB (85 %), 45,116 TRELLIS_FF, 180 of 208 DP16KD, 152 of
365 I/O, 2 of 4 EHXPLLL and 8 DCCA global buffers. Seed 4 routed first, in
about 65 minutes with four runs sharing the machine.

    Info: Max frequency for clock '$glbnet$tx_clk': 125.28 MHz (PASS at 125.00 MHz)
    ERROR: Max frequency for clock '$glbnet$host_clock': 117.62 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$core_clk': 102.27 MHz (PASS at 93.76 MHz)

| Clock | Target MHz | Run B, seed 1 | Run D, seed 4 |
|---|---|---|---|
| core_clk | 93.75 | 96.24 | 102.27 |
| host clock | 125 | 109.27 | 117.62 (fail) |
| tx_clk | 125 | 120.73 | 125.28 |
| rgmii_rxc[0..3] | 125 | 133.69 to 146.76 | 128.29 to 154.97 |
| mgmt_clk | 50 | 359.71 | 264.90 |

| Clock | Worst path in run D | Delay | Routing |
|---|---|---|---|
| host clock | receive FIFO memory of port 1 into the upstream arbiter's chosen header | 8.50 ns | 3.69 ns |
| core_clk | port 2 builder's data count into the staging FIFO read address in the host interface | 9.78 ns | 7.67 ns |
| tx_clk | port 2 MAC byte counter through the length compare into the FCS | 7.98 ns | 5.41 ns |

The host clock's worst path is now logic in the upstream arbiter, not the
FIFO full flag. The tx_clk path is the one cut in commit 31e6b1c, after this
netlist. The placement picture of this run, no longer kept, was coloured as
above.

The routed crossing report on seed 4 (`python3 flow/crossing_report.py
routed_s4.json routed_s4.sdf report_s4.json`) found 185 groups. Every one is
within its delay bound: 44 gray buses, at most 2.068 ns with at most
1.293 ns of skew against bounds of 8 ns, 115 single-bit synchronizers, at
most 4.869 ns, 10 handshake buses, at most 2.123 ns, and 16 reset crossings,
at most 2.875 ns. It exits 1 on the four port-up synchronizers, whose input
was still the AND of several registers in this netlist; commit 16d672b
registers it.

Seed 1, the committed seed, finished a few minutes later.

    ERROR: Max frequency for clock '$glbnet$rgmii_rxc[2]$TRELLIS_IO_IN': 119.35 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock '$glbnet$tx_clk': 119.37 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock '$glbnet$host_clock': 121.60 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$core_clk': 97.23 MHz (PASS at 93.76 MHz)

Seeds 2 and 3 finished last.

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (93.75) | 97.23 | 92.12 (fail) | 100.76 | 102.27 |
| host clock (125) | 121.60 (fail) | 112.98 (fail) | 113.57 (fail) | 117.62 (fail) |
| tx_clk (125) | 119.37 (fail) | 123.12 (fail) | 124.15 (fail) | 125.28 |
| rgmii_rxc[0] (125) | 136.41 | 130.31 | 139.49 | 138.24 |
| rgmii_rxc[1] (125) | 133.60 | 134.21 | 121.74 (fail) | 132.73 |
| rgmii_rxc[2] (125) | 119.35 (fail) | 124.94 (fail) | 122.10 (fail) | 154.97 |
| rgmii_rxc[3] (125) | 134.55 | 143.27 | 137.63 | 128.29 |
| mgmt_clk (50) | 294.64 | 297.44 | 293.34 | 264.90 |

So no seed meets every clock yet. The core clock is met on three of four
seeds, and the host clock on none: it is the clock to work on next, with
tx_clk and the receive clocks of ports 1 and 2 close behind. `ecppack --compress --bootaddr 0x400000` packed seed 4's
configuration into a 1,850,625-byte bitstream in 4 s, which shows the image
packs; the bitstream is not committed.

The flow script lost the exit codes: `flow/full.sh` ran each nextpnr under
`set -e`, so a run that failed timing ended its subshell before its status
was written, and the summary step found no status files. The subshells now
turn `-e` off.

## Full run of commit d523221 and the long-path changes

`bash flow/full.sh 1` on commit d523221 (TRELLIS_COMB 72,472, 86 %, 176
DP16KD) met no seed either. Its worst paths were the ones cut on this branch
(runs/ooc-long-paths.md): on every seed the host clock ran from a receive
FIFO's EBR output into the upstream arbiter (8.35 to 9.49 ns), tx_clk from the
MAC's byte counter or last byte index into its state register, every receive
clock from the receive FIFO's read pointer decode into its EBR write enable,
and the core clock of seeds 1 and 3 from the builder into the staging FIFO's
EBR read enable.

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (93.75) | 95.09 | 106.56 | 100.75 | 85.48 (fail) |
| host clock (125) | 105.37 (fail) | 105.75 (fail) | 118.51 (fail) | 119.76 (fail) |
| tx_clk (125) | 143.66 | 123.46 (fail) | 124.75 (fail) | 135.39 |
| rgmii_rxc[0..3] (125) | 126.81 to 152.81 | 110.51 (fail) to 139.74 | 127.40 to 133.74 | 129.13 to 136.82 |
| mgmt_clk (50) | 284.09 | 254.26 | 295.77 | 244.02 |

The netlist of commit e568ffc (receive FIFO output queue, registered room
checks, TX MAC line stage, crossing FIFO reads from registers, one receive
select in the arbiter) has 73,605 TRELLIS_COMB (88 %), 44,924 TRELLIS_FF and
176 DP16KD. Seeds 1 and 2 were placed and routed with the same options as
`flow/full.sh`, one after the other on a loaded machine. The placer's estimates
for seed 1 were 138 to 156 MHz for the receive clocks, 94.77 MHz for the host
clock, 93.07 MHz for tx_clk and 68.66 MHz for the core clock. Neither seed had
finished routing when this record was written: seed 1 still had 2,626 arcs to
route after 5,757 s of router1, and seed 2, stopped at that point to free
the core, about 23,800 after 2,972 s. So the
routed figures of this branch are not known yet, and the later commits
(notice queue in block RAM, TX MAC last-byte flag) were not placed at all.

## Run E: every unit in, commit 4285c8f, stopped in routing

With port drop, MDIO, flash, the CTR skip, unheld ACK completions and the
long-path fixes merged, `bash flow/full.sh 1` on commit 4285c8f packed into
77,254 TRELLIS_COMB (92 %), 46,754 TRELLIS_FF and 184 DP16KD. Routing began about
half an hour after the start, and then crawled: after 2,100 to 2,190 s of
router1 every seed still had 65,000 to 73,000 arcs to route, and the rate
was falling. We stopped the run there, because the cause was the fill and
not the logic, and every cut of the size work then under way went into the
next run instead. The run decided that the size cuts come before any further
timing work.

| Seed | Arcs left after | Router time |
|---|---|---|
| 1 | 72,883 | 2,175 s |
| 2 | 68,308 | 2,193 s |
| 3 | 69,627 | 2,111 s |
| 4 | 65,081 | 2,079 s |

The size cuts (one four-byte CRC32C step in the builder, the packer's take
decided from registers, the acknowledgment update queue in block RAM, the
descriptor queue without a hold queue, the staging RAM written from its front
register, credit counts from pointer wraps) brought the same function to
71,211 TRELLIS_COMB (85 %) and 196 DP16KD at commit 554fa9d, which is run F.

## Run F: every unit in after the size cuts, commit 554fa9d

`bash flow/full.sh 1` on commit 554fa9d (seeds 1 to 4 side by side, router1,
side floorplan) packed into 71,211 TRELLIS_COMB (85 %), 46,149 TRELLIS_FF and
196 DP16KD, against 77,254 (92 %) in run E. Routing still took 4,000 to 4,330
s a seed, on a machine that was also running simulations, and the whole run
took about 100 minutes. The flow ran the SDF hold check and the crossing
report on every seed, packed seed 1 into a 1,895,258-byte bitstream and drew
a placement picture, which is no longer kept. `flow/pnr_report.py` ended with "Full flow:
FAIL", because no seed meets every check.

| Clock (target MHz) | d523221 seeds 1 to 4 | Run F seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (93.75) | 95.09, 106.56, 100.75, 85.48 | 101.52 | 101.47 | 103.94 | 102.38 |
| host clock (125) | 105.37 to 119.76, all fail | 109.71 (fail) | 112.87 (fail) | 108.17 (fail) | 114.63 (fail) |
| tx_clk (125) | 143.66, 123.46, 124.75, 135.39 | 155.42 | 158.20 | 156.81 | 166.25 |
| rgmii_rxc[0] (125) | | 139.70 | 141.36 | 145.73 | 133.74 |
| rgmii_rxc[1] (125) | | 152.95 | 151.03 | 126.20 | 142.27 |
| rgmii_rxc[2] (125) | | 133.92 | 130.46 | 141.68 | 144.55 |
| rgmii_rxc[3] (125) | 110.51 (fail) on seed 2, others met | 132.56 | 135.43 | 117.43 (fail) | 120.06 (fail) |
| mgmt_clk (50) | 244.02 to 295.77 | 121.67 | 115.27 | 99.30 | 111.67 |
| Hold, SDF check | 0 violations | 0 of 126,127 endpoints | 0 | 0 | 0 |
| Crossing report | 185 groups, 0 violations | 244 groups, 4 violations | 4 | 4 | 4 |

The core clock is now met on all four seeds and tx_clk with 24 to 33 % to
spare, so the MAC and staging fixes did what they were meant to. Seeds 1 and
2 miss only the host clock. The worst path of each failing clock:

    seed 1 host clock  9.12 ns (7.43 routing)  registers.drop_timer -> parser.accept
    seed 2 host clock  8.86 ns (6.69 routing)  upstream.credit_index -> cfg_done.waiting
    seed 3 host clock  9.25 ns (6.85 routing)  upstream.bus_state -> lane[0].completions.waiting
    seed 4 host clock  8.72 ns (6.59 routing)  lane[1].receive.fifo.up_valid -> cfg_done.waiting
    seed 3 rgmii_rxc[3] 8.52 ns (5.99 routing) receive.fifo.byte_index -> receive.fifo.word_room
    seed 4 rgmii_rxc[3] 8.33 ns (5.84 routing) receive.fifo.byte_index -> receive.fifo.word_room

Three of the four host clock paths end in the registered "entry waiting"
flag of a crossing FIFO on the upstream side, whose next value now depends on
the upstream arbiter's pop, so the arbiter's choice runs across the host
interface into every completion and configuration FIFO. The next fix is a
one-entry output register on those FIFOs, so the arbiter pops a register and
the flag no longer sees its choice. Seed 1's path is the port-drop gate: the
drop timer of the register file through `dropping` and the parser's
`port_accepting` into its accept register; registering `dropping` next to the
parser cuts it. Port 3's receive clock misses where its FIFO's room check
runs 6 ns of routing from the byte index, which is placement of that FIFO
away from its block RAM, and the next step there is a pre-place region for
each port's receive FIFO next to its pins.

The crossing report failed on every seed for one structure, found for the
first time: the four `dropping_sync` synchronizers in the host interface
took `port_dropping`, a decode of the core-clock drop sequencer's two state
bits, so their input could glitch between two drop states. Commit 1a1776d
(after this run) takes `port_dropping` from a register. Every gray bus and
every other synchronizer was within its bound. This run was not repeated
after that fix, so the fix is checked by the smoke set only.

## Run F2: regions for the host interface, receive sides and TX MACs, stopped in placement

Run F left the host clock short on every seed and port 3's receive clock
short on two, with most of each failing path in routing. A placement of the
current RTL with the side halves alone (seed 1, placement only, see below)
shows the spread of run F's picture. The middle 80 % of the host interface's
cells lie in rows 7 to 68 down the centre of the die, and each port's receive
side sits in rows 4 to 27 (port 2 in rows 20 to 52) next to the host
interface, while its receive pins are at rows 47 to 53 on the side edges.

    host_interface    14658 cells  x  45.. 85 (10-90%)  y  7..68  median (63, 33)
    lane[0].receive    1220 cells  x  41.. 60 (10-90%)  y  6..24  median (53, 19)
    lane[3].receive    1216 cells  x  83..101 (10-90%)  y 15..27  median (95, 20)

Commit 4f9a772 gave the host clock's part of the host interface a region
under the top pins, and each port's receive clock part and tx clock part a
small region next to its RGMII pins, inside the halves (the regions and their
sizes are in the floorplan document, Regions next to the pins, tried and
taken out). `bash
flow/full.sh 1` on that commit (RTL of 1a1776d, the same as main's) started
at 20:10. The pre-place script constrained the expected cells, and every seed
reached the static placer's logic legalisation by 20:19. None came out of
it.

    floorplan: host           x  44-118 y  2-16    4583 LUT cells   3437 FF    84 LUT RAM   0 EBR
    floorplan: receive3       x 114-124 y 48-59     439 LUT cells    218 FF     0 LUT RAM   0 EBR
    Info: overlap: COMB=14.5%, FF=4.3%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 73145 cells...

| Run (seed 1 unless noted, nextpnr-ecp5 0.11.1) | Placer | Logic legalisation | Outcome |
|---|---|---|---|
| F2, `flow/full.sh 1` at 4f9a772, seeds 1 to 4 | static | from 20:19 | stopped while still legalising, seeds 3 and 4 at 21:00, seed 2 at 21:10 and seed 1 at 21:52 (93 minutes) |
| F2 regions before the wide mux fix (script of 1ff2de5), placement only | static | 19:48 to 20:09 | stopped, still legalising |
| Halves alone (main's `flow/floorplan.py`), placement only | static | about 1 minute | placed in 9 minutes, refinement 312 s |
| Halves and the host region only, placement only | static | 21:05 to 21:10 | stopped, still legalising |
| Halves and the receive and TX MAC regions only, placement only | static | 21:23 to 21:52 | stopped, still legalising |
| Halves and a loose host region, columns 36 to 96, rows 2 to 45 | static | under a minute | placed in 11 minutes, refinement 423 s |
| F2 regions, placement only | HeAP | | "Unable to find legal placement for cell 'lane[2].receive.fifo.assembled_LUT4_Z_51'" after 6 minutes |
| Halves alone, placement only | HeAP | | placed in 15 minutes (HeAP 351 s, refinement 504 s) |

The placement-only runs used `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--json build/full/nic_top.json --lpf constraints/nic.lpf --placer static
--seed 1 --pre-place SCRIPT --no-route`, with `--placer heap` for the last
two, on the netlist that `flow/full.sh` synthesized. The placer's estimates
after placement, seed 1:

| Clock (target MHz) | Halves, static | Halves, HeAP | Loose host region, static |
|---|---|---|---|
| core_clk (93.75) | 73.05 | 66.45 | 67.21 |
| host clock (125) | 96.65 | 58.46 | 82.21 |
| tx_clk (125) | 122.87 | 128.85 | 83.93 |
| rgmii_rxc[0] to [3] (125) | 146.52, 135.23, 113.39, 139.90 | 118.44, 116.65, 138.72, 141.02 | 126.61, 150.63, 103.35, 85.02 |
| mgmt_clk (50) | 105.92 | 68.13 | 89.97 |

These are estimates before routing, on a later RTL than run F, so they
compare only with each other.

The static placer's global placement does not see regions, so the host
interface and the receive sides land where they did in run F, and the
regions are honoured only when the legaliser places cells one at a time. It
searches outward from each cell's global position. A host cell's region lies
up to 50 rows away and is already full of port logic that the global
placement put there. We think the time goes into rip-ups. After its first
pass the legaliser widens its rip-up radius to the whole die, and from then
on it takes an occupied site only by a small random chance, on a die that is
85 % full. The host region alone was enough to slow it down, and so were
the small port regions alone. A loose host
region that holds most of the host interface's global positions (columns 36
to 96, rows 2 to 45) legalised in under a minute, which fits this reading,
but its placement estimates were worse than with the halves alone on every
clock but port 1's receive clock. HeAP failed to legalise a receive side LUT
into its region, and with the halves alone its estimates of the host and
core clocks are far below the static placer's.

Seeds 3 and 4 were stopped to free two of the four nextpnr slots for the
placement-only runs, and seed 2 for the HeAP runs. `flow/pnr_report.py` ended
with "Full flow: FAIL", every seed with "nextpnr exited with 143". Nothing of
run F2 was routed, so there are no routed clock figures, worst paths,
crossing report, hold check, bitstream or placement picture of it. The fix that
followed is commit 730ccff, which takes the floorplan back to the halves
(the same 96,487 cells constrained). Its placement picture, no longer kept, was the
placement-only run of the halves above, the first picture with a legend and
the regions' outlines. Keeping the host interface and the receive sides near
their pins remains open. It needs either a placer that honours regions
while it spreads, or cells that already sit near their region when the
legaliser runs, and run F's own next fixes (the FIFO output registers and
the registered port-drop gate) do not depend on it.

## Run G: host clock fixes, commit 2e43fcf, seeds 1 to 4

`make release` in a fresh clone of commit 2e43fcf ran `make full` beside the
simulations. The RTL has the one-entry output register on the completion
and configuration FIFOs, the registered drop level, the arbiter's choice a
cycle ahead, the sequencer's one-hot state and registered ledger push, the
queue and retransmit window cuts, the drain time-out and the tagged MDIO and
flash commands. The floorplan is the side halves. It packed into 73,085
TRELLIS_COMB (87 %), 44,308 TRELLIS_FF and 196 DP16KD. Placement took about
six minutes a seed and routing 2,413 to 2,994 s, so the four seeds were done
65 minutes after synthesis, on a machine that was also running the
simulations of the release.

| Clock (target MHz) | Run F seeds 1 / 2 / 3 / 4 | Run G seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (93.75) | 101.52 / 101.47 / 103.94 / 102.38 | 105.24 | 99.52 | 98.81 | 108.78 |
| host clock (125) | 109.71 / 112.87 / 108.17 / 114.63 | 115.75 (fail) | 113.92 (fail) | 127.78 | 117.18 (fail) |
| tx_clk (125) | 155.42 / 158.20 / 156.81 / 166.25 | 165.43 | 155.38 | 149.84 | 160.10 |
| rgmii_rxc[0] (125) | 139.70 / 141.36 / 145.73 / 133.74 | 137.93 | 130.17 | 150.33 | 137.10 |
| rgmii_rxc[1] (125) | 152.95 / 151.03 / 126.20 / 142.27 | 138.93 | 145.20 | 151.10 | 141.18 |
| rgmii_rxc[2] (125) | 133.92 / 130.46 / 141.68 / 144.55 | 133.90 | 144.57 | 137.91 | 155.01 |
| rgmii_rxc[3] (125) | 132.56 / 135.43 / 117.43 / 120.06 | 140.11 | 142.92 | 142.73 | 148.94 |
| mgmt_clk (50) | 121.67 / 115.27 / 99.30 / 111.67 | 127.53 | 133.62 | 128.32 | 134.57 |
| Hold, SDF check | 0 of 126,127 on each | 0 of 122,524 | 0 | 0 | 0 |
| Crossing report | 244 groups, 4 violations on each | 248 groups, 0 violations | 0 | 0 | 0 |

Seed 3 meets every clock, hold and the crossing report, so for the first
time a seed of the complete image closes. Every receive clock now meets on
every seed. The crossing report passes on all four seeds, which confirms
the registered drop level of 1a1776d on routed delays. The committed seed
misses the host clock, so `flow/pnr_report.py` ended with "Full flow:
FAIL".

Seeds 1 and 2 fail on the same path. `open_sent` or `gate_open` of a lane
in `host_if` went through the LUT that formed `port_accepting`, which the
placer put 26 rows below its sources, then back up into the parser's
refused-descriptor and accept logic:

    clk-to-q  0.40  0.40 Source host_interface.lane[1].gate_open_TRELLIS_FF_Q.Q
     routing  1.73  2.12 Net ... (57,16) -> (57,42)
     routing  1.87  4.17 Net host_interface.port_accepting[1] (57,42) -> (66,19)
       setup  0.00  8.64 Source host_interface.parser.accept_TRELLIS_FF_Q.M
    1.68 ns logic, 6.96 ns routing

Commit e2820f2 registers `port_accepting` in `host_if` and has the parser's
drop bits hold the gate shut for the two cycles the register adds. Seed 4
fails on the arbiter's start through the chosen source's pop into port 0's
receive FIFO read queue, on the left side of the die (8.53 ns, 7.06 ns
routing), the fan-out that the host interface's out-of-context record names
as its limit.

The placement picture of seed 1 is not committed, because the release run
below replaces it.

## Run H: registered port gate, commit e2820f2, seeds 1 to 4

`make release` in a fresh clone of commit e2820f2 (the registered port gate
and MDC's start value on top of run G) ran `make full` beside the
simulations. It packed into 72,095 TRELLIS_COMB (86 %), 44,316 TRELLIS_FF
and 196 DP16KD, and every other step of the release passed.

| Clock (target MHz) | Run G seeds 1 / 2 / 3 / 4 | Run H seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (93.75) | 105.24 / 99.52 / 98.81 / 108.78 | 102.98 | 102.43 | 101.11 | 111.19 |
| host clock (125) | 115.75 / 113.92 / 127.78 / 117.18 | 116.33 (fail) | 111.84 (fail) | 124.91 (fail) | 123.55 (fail) |
| tx_clk (125) | 165.43 / 155.38 / 149.84 / 160.10 | 168.55 | 159.41 | 161.24 | 151.29 |
| rgmii_rxc[0] to [3] (125) | 130.17 to 155.01, all met | 127.23 to 153.12 | 129.45 to 141.84 | 124.69 (fail) to 133.74 | 133.37 to 135.37 |
| mgmt_clk (50) | 127.53 to 134.57 | 129.10 | 138.99 | 134.63 | 130.45 |
| Hold, SDF check | 0 of 122,524 on each | 0 of 122,538 | 0 | 0 | 0 |
| Crossing report | 248 groups, 0 violations on each | 248 groups, 0 violations | 0 | 0 | 0 |

The registered gate took the parser's paths out of the worst ones, and
every seed now fails on one path, the arbiter's start of a receive stream
through the receive FIFO's pop into its read queue on the port's side of
the die:

    seed 1  8.60 ns (7.12 routing)  upstream.active -> lane[3].receive.fifo.hold[1] (CE)
    seed 2  8.94 ns (7.65 routing)  upstream.beats_sent -> lane[0].receive.fifo.hold[0] (CE)
    seed 3  8.01 ns (6.53 routing)  upstream.bus_state -> lane[1].receive.fifo.hold[0] (CE)
    seed 4  8.09 ns (6.80 routing)  upstream.chosen_go -> lane[1].receive.fifo.hold[1] (CE)

Seed 3 also misses port 3's receive clock by 0.02 ns, on the receive FIFO's
room check (`handshake.a_rst` to `word_room`, 8.02 ns, 6.26 ns routing).
The bitstream of seed 1 packed (1,901,001 bytes) and `flow/pnr_report.py`
ended with "Full flow: FAIL".

The next fix, in commit 7c1f87d, puts a two-entry register slice on each
receive stream in `host_if`, outside the port's region, so the arbiter's
start reaches only the slice and the FIFO sees a registered ready. The room
check takes its three possible fills from the pointer registers and picks one
by the byte decode afterwards, instead of subtracting after the decode.

## Run I: first release candidate, commit 7c1f87d, seeds 1 to 4

Commit 7c1f87d was first named release 1.0 with this run; it did not meet
the release rule, and release 1.0 is now commit 0ca342d (run K).

`make release` in a fresh clone of commit 7c1f87d (run H with a register
slice on each receive stream and the precomputed room check) ran every
release step, and all but `make full` passed. The image packed into
73,878 TRELLIS_COMB (88 %), 44,844 TRELLIS_FF and 196 DP16KD.
Routing took 2,477 to 3,377 s a seed.

| Clock (target MHz) | Run H seeds 1 / 2 / 3 / 4 | Run I seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (93.75) | 102.98 / 102.43 / 101.11 / 111.19 | 82.25 (fail) | 81.78 (fail) | 102.19 | 76.95 (fail) |
| host clock (125) | 116.33 / 111.84 / 124.91 / 123.55, all fail | 119.52 (fail) | 123.21 (fail) | 130.34 | 134.48 |
| tx_clk (125) | 151.29 to 168.55 | 147.34 | 153.94 | 152.81 | 154.77 |
| rgmii_rxc[0] to [3] (125) | 124.69 (fail) to 153.12 | 155.26 to 178.51 | 156.76 to 172.27 | 143.66 to 178.89 | 143.84 to 186.43 |
| mgmt_clk (50) | 129.10 to 138.99 | 125.66 | 136.28 | 137.55 | 134.92 |
| Hold, SDF check | 0 violations on each | 0 of 123,638 | 0 | 0 | 0 |
| Crossing report | 248 groups, 0 violations on each | 248 groups, 0 violations | 0 | 0 | 0 |

Seed 3 meets every clock, hold and the crossing report again. The register
slices did what they were meant to: no host-clock path runs into a receive
FIFO any more, seeds 3 and 4 meet the host clock with 4 and 8 % to spare,
and the receive clocks gained 20 to 40 MHz on seeds 2 to 4 from the room
check. Seed 2 still misses the host clock on a new path, from a lane's
refused-completion tail into the arbiter's bus state (8.12 ns, 6.32 ns
routing).

The core clock, met on every seed of runs F to H, now misses on seeds 2 and
4 on one path. The PDU builder of port 3 feeds the staging FIFO's read-side
hold register in `host_interface.lane[3]`, which the floorplan leaves free,
and the placer put that register at the host interface, across the die
from the builder:

    seed 4  12.99 ns (11.33 routing)  lane[3].transmit.builder.data_left
            -> host_interface.lane[3].staging.prefetch.hold_data[1]
    seed 2  12.23 ns (10.56 routing)  the same path

The core side of every crossing FIFO in `host_interface.lane[p]` belongs to
its port, so the next fix is to put those cells in the port's half as well.
That was not run.

`flow/pnr_report.py` ended with "Full flow: FAIL". The bitstream of seed 1
packed (1,925,787 bytes), and its placement picture was committed as
`runs/placement-release-1.0-s1.png`, since replaced by run K's.

Seed 1, the committed seed, misses both. Its core path is the same
builder-to-staging path (12.16 ns, 10.49 ns routing), and its host path
runs inside port 3's receive FIFO, from the read side's reset handshake
register into its read queue's enable (8.37 ns, 7.25 ns routing), where the
FIFO's read side sits with the port while its reset comes from the host
side. So the release rule (the committed seed and one other) is not met.
This was the third attempt at the host clock after run F: run G added the
FIFO output registers, the registered drop level and the arbiter's early
choice, run H the registered port gate, and run I the receive stream
slices, each at the cause the run before had shown. The best host clock
figures are 130.34 MHz on seed 3 (every clock met) and 134.48 MHz on seed
4.

### Run I's core path read again

Before run J the routed paths of seeds 1, 2 and 4 were read cell by cell
from `report_s*.json`. Every cell of the failing core path was in the right
half: the builder's registers at y 51 to 60, the compare's last LUT at y 8
to 15 (it drives the staging FIFO's pop), the staging read queue's select at
y 33 to 38 and its hold register at y 9 to 11, next to the staging block
RAM, whose write side is on the host bus at the top edge. So the path did
not leave port 3's half; it ran up and down it twice. Its logic was a 16-bit
`data_left <= 4` compare in five LUT levels in front of the pop. Putting the
host interface's core cells in the port's half would not have shortened it,
so that fix was dropped and the compare became a register (run J).

The two host paths were read the same way. Seed 1's ran from port 3's
receive read reset, whose register the handshake's other side holds near
the port's pins (y 77), into the ready of the receive slice at y 18. Seed
2's ran from the refused queue's tail through its pointer compare into the
completion offer and the arbiter's bus state (six LUT levels).

## Run J: commit bb4a431, seeds 1 to 4

`make release` in a fresh clone of bb4a431: run I with the PDU builder's
`data_left <= 4` kept as a register, the refused queue's empty flag as a
register and the receive FIFO's ready gated by the host reset only. Every
release step but `make full` passed (test, sim-full, reset-plants,
gate-smoke, fourstate, model, flash-image). The image packed into 72,602
TRELLIS_COMB (1,276 fewer than run I), 44,840 TRELLIS_FF and 196 DP16KD.
Routing took 1,964 to 2,397 s a seed.

| Clock (target MHz) | Run I seeds 1 / 2 / 3 / 4 | Run J seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (93.75) | 82.25 / 81.78 / 102.19 / 76.95 | 91.27 (fail) | 88.18 (fail) | 83.98 (fail) | 80.01 (fail) |
| host clock (125) | 119.52 / 123.21 / 130.34 / 134.48 | 135.76 | 133.87 | 124.16 (fail) | 128.12 |
| tx_clk (125) | 147.34 to 154.77 | 146.07 | 161.86 | 163.11 | 157.11 |
| rgmii_rxc[0] to [3] (125) | 143.66 to 186.43 | 153.85 to 176.74 | 166.22 to 177.34 | 131.68 to 173.73 | 121.46 (fail, port 3) to 184.13 |
| mgmt_clk (50) | 125.66 to 137.55 | 123.33 | 134.37 | 131.96 | 133.01 |
| Hold, SDF check | 0 of 123,638 on each | 0 of 123,598 | 0 | 0 | 0 |
| Crossing report | 248 groups, 0 violations on each | 248 groups, 0 violations | 0 | 0 | 0 |

The host clock met on the committed seed for the first time (135.76 MHz),
and on seeds 2 and 4. Seed 3 misses it by 0.07 ns, from port 0's receive
read reset into the receive FIFO's block RAM (8.05 ns, 6.74 routing).

The builder's path is gone, but on every seed the core clock now misses on
one path, the context store's arbiter: from `last_grant` (or the store's
reset) through the round-robin choice, the port channel's ready and the
issue select into `issue_conn` or `issue_word`:

    seed 1  10.96 ns (9.26 routing)  cfg_core_rst -> context_store.issue_word
    seed 2  11.34 ns (9.19 routing)  context_store.last_grant -> issue_conn[7]
    seed 3  11.91 ns (9.75 routing)  context_store.last_grant -> issue_conn[5]
    seed 4  12.50 ns (10.22 routing) context_store.last_grant -> issue_conn[1]

Seven to nine LUT levels, with one LUT of the select placed at y 84 near
the context block RAMs on seeds 3 and 4 (2.9 ns each way). The fix (DR-45)
makes the choice a cycle ahead, so the issue select starts from a register.
Port 3's receive clock on seed 4 missed from the FIFO's byte index into its
block RAM (8.23 ns, 6.78 routing), which met on the other three seeds.

## Run K: release 1.0, commit 0ca342d, seeds 1 to 4

`make release` in a fresh clone of commit 0ca342d (run J with the context
store's grant chosen a cycle ahead, DR-45, and the builder's count stepped
from its registered flag), started 2026-12-22T02:14Z. Every release step
passed, `make full` included: "Seeds meeting every check: 1, 2, 4" and
"Full flow: PASS". The image packed into 71,977 TRELLIS_COMB (86 %), 44,845
TRELLIS_FF, 1,386 TRELLIS_RAMW and 196 of 208 DP16KD. Routing took 1,996 to
2,790 s a seed; the whole release took 63 minutes.

| Clock (target MHz) | Run J seeds 1 / 2 / 3 / 4 | Run K seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (93.75) | 91.27 / 88.18 / 83.98 / 80.01, all fail | 114.06 | 108.60 | 100.13 | 103.22 |
| host clock (125) | 135.76 / 133.87 / 124.16 (fail) / 128.12 | 127.96 | 131.75 | 120.77 (fail) | 132.05 |
| tx_clk (125) | 146.07 to 163.11 | 153.07 | 152.65 | 146.48 | 140.51 |
| rgmii_rxc[0] to [3] (125) | 121.46 (fail) to 184.13 | 152.37 to 177.71 | 152.37 to 163.11 | 144.91 to 180.21 | 164.18 to 175.32 |
| mgmt_clk (50) | 123.33 to 134.37 | 135.87 | 122.25 | 131.68 | 132.93 |
| nextpnr hold | none | none | none | none | none |
| Hold, SDF check | 0 of 123,598 on each | 0 of 123,608 | 0 | 0 | 0 |
| Crossing report | 248 groups, 0 violations on each | 248 groups, 0 violations | 0 | 0 | 0 |

Seeds 1, 2 and 4 meet every clock, hold and the crossing report, so the
release rule (the committed seed and one of three others) is met. Seed 3
misses the host clock by 0.28 ns.

Worst path of each clock on seed 1:

    core_clk   8.77 ns (7.28 routing)  lane[1].transmit.sequencer.taken_header -> lane[1].transmit.job_queue.write_pointer
    host clock 7.82 ns (6.15 routing)  host_interface.upstream.bus_state -> host_interface.lane[3].refused_empty
    tx_clk     6.53 ns (4.02 routing)  lane[0].back_end.buffer.read_pointer -> lane[0].back_end.mac.last_index
    rgmii_rxc  6.56 ns (5.09 routing)  lane[2].receive.mac.byte_data -> lane[2].receive.mac.fcs_checker.state (worst of four)
    mgmt_clk   7.36 ns (5.11 routing)  management_block.flash_controller.byte_total -> management_block.flash_controller.word

The core clock's worst paths are now inside the ports (sequencer and
builder into the job queue or the sequencer's state, 8.77 to 9.99 ns on the
four seeds), with 6 to 18 % to spare. The host clock's are the arbiter's
bus state into the refused queue's new empty flag (seed 1), a completion
FIFO's writer handshake into the arbiter (seed 2), and a receive FIFO's
write-pointer synchronizer into its block RAM (seeds 3 and 4, 8.28 ns with
6.05 routing on seed 3), the last being a host-clock path that stays with
the port's half of the die.

`runs/placement-release-1.0-s1.png` is now seed 1 of this run, with its
legend and the two side regions outlined. The bitstream of seed 1 packed
(1,899,042 bytes).

## Run L: 802.1Q tags and the fault fixes, commit e739dc8, seeds 1 to 4

`make release` in a fresh clone of commit e739dc8 (tags and DSCP in the
sequencer, builder and segmenter, the credit hold after a bus reset, the
receive FIFO's registered waiting flag and its ready gated by a copy of the
host reset by each port, the missed-poll link loss, the flash word wait and
ECC_COUNT from the scrubber), started 2026-12-22T09:55Z. `make full` ran
to the end on all four seeds and failed the release rule: "Seeds meeting
every check: 3" and "Full flow: FAIL". The release steps test and
reset-plants failed too, on `smoke_handshake_mac` (below); sim-full,
gate-smoke, fourstate, model and flash-image passed. The image packed into
73,751 TRELLIS_COMB (88 %), 45,417 TRELLIS_FF, 1,410 TRELLIS_RAMW and 196
DP16KD.

| Clock (target MHz) | Run K seeds 1 / 2 / 3 / 4 | Run L seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (93.75) | 114.06 / 108.60 / 100.13 / 103.22 | 83.39 (fail) | 108.50 | 104.28 | 94.30 |
| host clock (125) | 127.96 / 131.75 / 120.77 (fail) / 132.05 | 133.00 | 120.90 (fail) | 130.33 | 123.08 (fail) |
| tx_clk (125) | 140.51 to 153.07 | 154.94 | 155.91 | 160.13 | 163.80 |
| rgmii_rxc[0] to [3] (125) | 144.91 to 180.21 | 154.58 to 169.29 | 154.89 to 175.01 | 162.00 to 184.03 | 154.92 to 182.48 |
| mgmt_clk (50) | 122.25 to 135.87 | 133.35 | 133.64 | 142.78 | 124.88 |
| nextpnr hold | none | none | none | none | none |
| Hold, SDF check | 0 of 123,608 on each | 0 of 124,886 | 0 | 0 | 0 |
| Crossing report | 248 groups, 0 violations | 252 groups, 0 violations | 0 | 0 | 0 |

Only seed 3 meets every clock, so the rule (the committed seed and one of
the three others) is not met. The four new crossing groups are the
missed-poll loss counts into the host clock.

The committed seed misses the core clock by 1.32 ns on the context store's
arbiter, 11.99 ns from `grant_next` back to itself:

    grant_next -> lane[3].request_channel out_ready -> lane[2] request slice main_valid
        -> last_grant CE -> request -> four LUT levels of the round-robin mask -> grant_next

The choice is made a cycle ahead (DR-45), but the round-robin pointer still
counts the grant of the current cycle, `grant = grant_next & valid`, and the
channels' ready is that grant, so the path runs from the register through
the ports' channels and back into the choice. Run K placed the ports and the
store so that it met (its worst core paths were inside the ports), and the
larger image moved them apart. The fix we expect to work is to take the
round-robin pointer from `grant_next` alone, which is a register, so the
channel's valid leaves the choice. It was not made or run in this session.

The host clock misses of seeds 2 and 4 are inside host_if, from the parser's
message address into a closing flag's reset (seed 2, 8.27 ns) and from the
upstream arbiter's state into its beat count's enable (seed 4, 8.12 ns). No
receive FIFO path is among the worst host paths on any seed: run K seed 3's
write-pointer synchronizer into the block RAM, and the host reset register
into port 1's hold queue that took its place on the branch's own seed 3
(110.64 MHz, `runs/ooc-rx-fifo.md`), are gone. The committed seed has
6.0 % to spare on the host clock (2.4 % in run K).

A placement picture of seed 1 of this run was kept as
`runs/placement-run-L-s1.png` until release 1.1, whose picture replaced it
(the file stays in the history at commit fc27ae3).

## Run M: the arbiter's pointer from the choice, commit 4df690b, seeds 1 to 4

`make release` in a fresh clone of commit 4df690b (run L's RTL with the
context store's round-robin pointer kept in a register of its own that
moves with every choice, the parser's CONTROL flag taken at the header and
the upstream's receive port registered), started 2026-12-22T14:55Z and
ended at 16:22Z. `make full` passed the release rule: "Seeds meeting every
check: 1, 4" and "Full flow: PASS". Routing took 3,396, 3,726, 4,823 and
2,569 s on seeds 1 to 4, longer than run K's because a second release run
(run N, below) shared the machine from 15:57Z. The image packed into 73,174
TRELLIS_COMB (87 %), 45,418 TRELLIS_FF, 1,410 TRELLIS_RAMW and 196 of 208
DP16KD, 577 TRELLIS_COMB fewer than run L.

| Clock (target MHz) | Run K seeds 1 / 2 / 3 / 4 | Run L seeds 1 / 2 / 3 / 4 | Run M seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| core_clk (93.75) | 114.06 / 108.60 / 100.13 / 103.22 | 83.39 (fail) / 108.50 / 104.28 / 94.30 | 105.62 | 96.52 | 103.75 | 111.33 |
| host clock (125) | 127.96 / 131.75 / 120.77 (fail) / 132.05 | 133.00 / 120.90 (fail) / 130.33 / 123.08 (fail) | 130.46 | 124.02 (fail) | 122.73 (fail) | 132.00 |
| tx_clk (125) | 140.51 to 153.07 | 154.94 to 163.80 | 156.86 | 160.59 | 154.46 | 147.38 |
| rgmii_rxc[0] to [3] (125) | 144.91 to 180.21 | 154.58 to 184.03 | 153.23 to 186.01 | 136.78 to 172.09 | 153.82 to 177.84 | 142.47 to 162.71 |
| mgmt_clk (50) | 122.25 to 135.87 | 124.88 to 142.78 | 133.71 | 128.83 | 130.28 | 129.58 |
| nextpnr hold | none | none | none | none | none | none |
| Hold, SDF check | 0 of 123,608 on each | 0 of 124,886 on each | 0 of 124,888 | 0 | 0 | 0 |
| Crossing report | 248 groups, 0 violations | 252 groups, 0 violations | 252 groups, 0 violations | 0 | 0 | 0 |

Seeds 1 and 4 meet every clock, hold and the crossing report, so the
release rule is met. This was the second of the three closure attempts
that the release allows for the 802.1Q and DSCP change.

The arbiter loop of run L is gone from every seed: no core path of any seed
starts or ends in the store's arbiter. The core clock's worst paths are now
a reset register of port 0's completion FIFO into the segment queue's
output enable (seed 1, 9.46 ns with 8.17 routing), the packer's
`ws_valid` into `ws_last` (seed 2), the segmenter's `room` into
`tcp_word_late` (seed 3) and the key expansion into an S-box ROM (seed 4),
all inside the ports or from a reset.

Worst path of each clock on seed 1:

    core_clk   9.46 ns (8.17 routing)  host_interface.lane[0].completions.wr_rst -> lane[0].transmit.segment_queue.pop_data CE
    host clock 7.66 ns (6.28 routing)  host_interface.parser.reg_write -> management_block.flash_words LUT RAM WRE
    tx_clk     6.37 ns (4.03 routing)  lane[3].back_end.buffer.read_pointer -> lane[3].back_end.mac.last_index
    rgmii_rxc  6.53 ns (5.05 routing)  lane[2].receive.mac.first_byte -> lane[2].receive.mac.fcs_checker.state (worst of four)
    mgmt_clk   7.48 ns (4.97 routing)  management_block.flash_controller.opcode -> management_block.flash_controller.filled CE

Run L's two host-clock paths inside host_if (the parser's CONTROL compare
and the upstream's beat count enable) are not among the worst on any seed.
The two seeds that miss the host clock now miss it on a host reset net
routed across the die into logic that uses it as a synchronous input:

    seed 2  8.06 ns (7.02 routing)  host_interface.lane[1].completions.rd_rst -> net port_host_rst[1]
                                    (18,88) -> (61,7), 5.66 ns -> lane[1].age LSR
    seed 3  8.15 ns (7.39 routing)  host_interface.ecc_crossing.dst_rst -> net host_rst
                                    (78,9) -> (53,86), 4.80 ns -> lane[0].mac_crossing.held CE

The registers that drive these nets sit where the placer put their other
loads, and one net reaches both ends of the die. A copy of the host reset
registered next to each port's host-side logic would shorten them, at one
more cycle of reset latency; it was not made, because the release rule is
met and the change would need the reset checks and plants run again.

The other release steps: test passed (smoke set 103 of 104 with
`smoke_handshake_mac` as the listed miss, line coverage 96.7 %, mutants 21
of 21); sim-full passed 14 of 14 with every port at 100.00 % of line rate
in the line-rate cases and the largest store wait 11 cycles against the
bound of 21; gate-smoke, fourstate and flash-image passed. reset-plants
caught all 22 plants but failed its baseline on `smoke_handshake_mac`, which
was fixed in the testbench after this commit (6e3ab89,
`runs/aimed-resets.md`). model failed at once because rumur was not
installed on the machine ("run.sh: rumur not found"); after installing the
Debian package, `make model` in the same clone passed its 18 runs with 0
failures. Run N repeats the release on the commit with those fixes.

## Run N: release 1.1, commit 4bf1080, seeds 1 to 4

`make release` in a fresh clone of commit 4bf1080, started
2026-12-22T15:57Z and ended at 17:52Z. The RTL, the flow and the
constraints are those of run M (4df690b); the commit adds the testbench's
aim fix (DR-61), the receiver's reading of racing writes, retransmits and
OPEN completions (DR-62, `runs/receiver-checks.md`), and run records. Every
release step passed:

    test: exit 0, 756 s
    sim-full: exit 0, 310 s
    reset-plants: exit 0, 231 s
    gate-smoke: exit 0, 1140 s
    fourstate: exit 0, 258 s
    model: exit 0, 987 s
    flash-image: exit 0, 8 s
    full: exit 0
    release: every step passed

Place and route gave run M's figures exactly: `full/summary.md` of the two
runs differs in no line, and the routers' overuse tables agree at every
iteration compared. So the table of run M above is the release's, with
"Seeds meeting every check: 1, 4" and "Full flow: PASS". Routing took
4,306, 4,551, 5,810 and 3,133 s on seeds 1 to 4, slower than run M because
run M's routing and a CI run shared the machine for the first hour. The
bitstream of seed 1 packed into 1,920,186 bytes.

The smoke set passed 104 of 104 with no listed miss, line coverage 96.7 %,
mutants 21 of 21, pytest 561, reset-plants 22 of 22 plants caught with
every baseline quiet, and model 18 runs with 0 failed.

`runs/placement-release-1.1-s1.png` is seed 1 of this run, with the legend
and the two side regions of the release 1.0 picture. Compared with release
1.0, ports 0 and 1 have swapped halves on the left side (port 0 now at the
top), while port 2 above port 3 on the right, the host interface in the
middle column and the store below it are placed as before.

## Run O: the reset tree, commit 55c8cee, seeds 1 to 4

`make full SEED=1` in a fresh clone of commit 55c8cee, started 23:58Z on
2026-12-22 and ended at 01:24Z, with a CI-size test run and other
simulations sharing the machine. The commit holds the reset tree
(51 `reset_copy` cells, one per floorplan region, `runs/reset-tree.md`), the
data registers without reset, the registered flash word and the packer's
emit enable (`runs/run-n-paths.md`), and the first two host_if changes
(`runs/ooc-host-if.md`). It is the first run that reports each clock against
its allowance (clock and reset plan, Clock margins).

Every seed met every clock at its nominal period, hold (nextpnr and the SDF
check, 124,647 endpoints) and the crossing report (252 groups, 0
violations), so the release rule held on all four. The allowance goal held on
seeds 1, 2 and 4. Seed 3 missed it on the host clock by 0.037 ns and on
`rgmii_rxc[0]` by 0.071 ns, with four endpoints below the allowance:

    BELOW host_clock 0.288 ns (allowance 0.325): host_interface.lane[0].descriptors.queue.writer_state_TRELLIS_FF_Q_1 -> host_interface.credit_pending_TRELLIS_FF_Q/LSR (7 cells)
    BELOW rgmii_rxc[0] 0.929 ns (allowance 1.000): reset_tree.domain[0].rx_copy.rst_TRELLIS_FF_Q -> lane[0].receive.fifo.assembly_TRELLIS_FF_Q_49/LSR (4 cells)

Hold with the skew allowance (0.200 ns on every clock) passed on every seed.

| Clock (MHz) | N s1 | N s2 | N s3 | N s4 | O s1 | O s2 | O s3 | O s4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| core_clk (93.75, allowance target 96.77) | 105.62 | 96.52 | 103.75 | 111.33 | 102.94 | 101.79 | 116.86 | 105.36 |
| host clock (125, target 130.29) | 130.46 | 124.02 | 122.73 | 132.00 | 132.89 | 142.07 | 129.67 | 132.42 |
| tx_clk (125, target 129.03) | 156.86 | 160.59 | 154.46 | 147.38 | 136.35 | 155.35 | 153.40 | 144.13 |
| mgmt_clk (50, target 51.15) | 133.71 | 128.83 | 130.28 | 129.58 | 126.86 | 129.22 | 129.79 | 131.20 |
| slowest receive clock (125, target 142.86) | 153.23 | 136.78 | 153.82 | 142.47 | 155.50 | 147.23 | 141.42 | 148.70 |

The host reset nets that failed run N are gone. Run N's `host_rst` drove
1,212 loads with a worst routed delay of 4.35 to 6.05 ns and
`port_host_rst[1]` 27 loads with up to 5.66 ns (seed 2). In run O the host
interface's central copy drives 873 loads (3.66 to 4.58 ns), each lane copy
52 (3.34 to 4.59 ns), and port 1's queue copy 25 loads inside a box of at
most 10 by 12 tiles (2.41 to 3.20 ns). The lane copies still span the die
from row 4 to row 93, because the host interface's lane logic is spread
down the centre column, so their loads are where the placer puts the lane,
not in one region. The worst host path of seeds 1 and 3 is no longer a
reset net but the credit registers' synchronous clear from the lane's
queue state (`writer_state` to `dropping_seen` to the LUT that merges the
lane copy, into `age` and `credit_pending`), 7.53 and 7.71 ns with 5.94 and
6.13 ns of routing. Seed 3's receive miss is port 0's receive copy placed
at (55,76), 27 tiles from the receive FIFO it resets at (28,23) to (6,26).

Fill: 73,472 TRELLIS_COMB (88 %), 45,486 TRELLIS_FF, 196 DP16KD; the copies
and the flush flags add 68 flip-flops to release 1.1's 45,418. Routing took
about 3,500 s on seeds 1 and 3 and longer on 2 and 4 with the machine shared.

Every clock's worst path on every seed, cell by cell, is in
`runs/pnr-paths-O.md` (made by `flow/path_cells.py` from the four
reports).

## Run P: release 1.2, commit b806bb4, seeds 1 to 4

`make release` in a fresh clone of commit b806bb4, started 00:56Z on
2026-12-23 and ended at 02:25Z, with run O's routing sharing the machine for
its first half hour. The commit adds to run O's RTL the last host_if change
(completion offers from registers, `runs/ooc-host-if.md`) and the receive
gate copy that asserts from the receive cause too (DR-92). Two steps failed:

    test: exit 0, 671 s
    sim-full: exit 2, 396 s
    reset-plants: exit 0, 549 s
    gate-smoke: exit 0, 1095 s
    fourstate: exit 0, 229 s
    model: exit 0, 890 s
    flash-image: exit 0, 8 s
    full: exit 2
    release: FAIL

sim-full failed two of the 32 clock-corner cases, `ppm_handshake_flash_hm_rp`
and `_hm_rm`, whose management reset at -100 ppm of the SoC clock meets
stage 4 of the flash result crossing only in the third handshake. They are
listed misses from commit 2718944 on, and `make sim-full` in a fresh clone
of 4e38140 (the same RTL) passed 45 with the 2 listed misses, in 381 s.

`make full` failed only on the crossing report, with the same 8 violations
on every seed:

    VIOLATION reset_tree.domain[0].gate_cause_TRELLIS_FF_LSR (LSR): path from reset_tree.port_cause_TRELLIS_FF_Q (core_clk) into logic of host_clock with no synchronizer or handshake

The receive gate's copy of each port is set by `host_cause || rx_cause[p]`
and loads the OR of the host and receive synchronizers' outputs, so it
releases a host cycle after both of them and asserts from both causes. The
report knew only a reset stage that loads a constant or the previous stage
of its own chain, and took the two causes' registers (the port's drop
register in the core clock, the lost-clock flag in the management clock)
for an unsynchronized path. Commit e981825 teaches it this form, on the
condition that every cause of the copy's reset is a cause of one of the
synchronizers it reads, with a small placed design that passes and a
variant with a cause no synchronizer sees that still fails. The report of
e981825 on run P's four routed netlists gives 260 crossing groups and 0
violations on each, and `flow/pnr_report.py` on run P's results with those
four reports (the other files untouched) gives:

    Seeds meeting every check: 1, 2, 3, 4
    Seeds meeting every check with the allowances: 1, 2, 3, 4
    Allowance goal: met (every seed at every clock's target with its allowance, hold with the skew allowance; reported, not part of the release rule)
    Full flow: PASS (committed seed 1 and one of 2, 3, 4 must meet every check, and every check must have run on all four)

| Clock (MHz) | target | N s1 | N s2 | N s3 | N s4 | P s1 | P s2 | P s3 | P s4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| core_clk (93.75) | 96.77 | 105.62 | 96.52 | 103.75 | 111.33 | 105.99 | 107.77 | 112.66 | 111.68 |
| host clock (125) | 130.29 | 130.46 | 124.02 | 122.73 | 132.00 | 130.45 | 133.62 | 132.64 | 137.65 |
| tx_clk (125) | 129.03 | 156.86 | 160.59 | 154.46 | 147.38 | 150.42 | 155.04 | 156.62 | 157.58 |
| mgmt_clk (50) | 51.15 | 133.71 | 128.83 | 130.28 | 129.58 | 134.95 | 130.99 | 131.34 | 134.95 |
| slowest receive clock (125) | 142.86 | 153.23 | 136.78 | 153.82 | 142.47 | 150.08 | 155.67 | 160.57 | 151.56 |

The committed seed meets the host clock's allowance target by 0.009 ns,
the smallest margin of the run; the other seeds keep 0.136 to 0.410 ns
beyond their targets. The SDF setup check found no endpoint below its
allowance on any seed (124,671 endpoints), and hold passed with margin 0 and
with the 0.200 ns skew allowance on all four. The worst host path of the
committed seed is the parser's data register into its accept decision
(7.67 ns, 6.19 ns routing), no longer a reset net; the core clock's worst
paths are the back end's commit into the port's quiet flag (seed 1), the
packer's fill into its plaintext hold (seed 2) and the segmenter's update
flag (seeds 3 and 4). Every clock's worst path on every seed, cell by cell,
is in `runs/pnr-paths-P.md`.

The reset copy nets of run P compare with run N's failing nets as in run O:
the central host copy drives 876 loads with a worst routed delay of 4.10
to 4.26 ns (run N's `host_rst`, 1,212 loads, 4.35 to 6.05 ns), port 1's
lane copy 55 loads with 2.87 to 3.82 ns, and port 1's queue copy 26 loads
inside a box of at most 11 by 16 tiles with 2.21 to 3.12 ns (run N's
`port_host_rst[1]`, 27 loads, up to 5.66 ns). The lane copies still reach
from the top rows to the bottom of the die.

Fill: 73,232 TRELLIS_COMB (88 %), 45,498 TRELLIS_FF, 1,410 TRELLIS_RAMW,
196 DP16KD. Routing took 3,994 s on seed 1. The bitstream of seed 1 packed
into 1,916,248 bytes. `runs/placement-release-1.2-s1.png` is seed 1 of this
run, drawn by `flow/placement_png.py` of commit 3938ba3 on, which marks the
51 reset copies; its legend names the units, the side regions and the copy
mark. Port 1 now sits at the top of the left half and port 0 below it,
port 3 above port 2 on the right, with the host interface in the middle
column and the copies gathered around the store.

## Run Q: control records and the key switch, commit 0720c06, stopped in routing

`make full` in a fresh clone of 0720c06, the first commit with the whole
control-record change merged, started 07:07Z on 2026-12-23 beside the
out-of-context runs of tx_port and the store. Synthesis and packing gave:

    DP16KD:        198/   208    95%
    TRELLIS_FF:  47712/ 83640    57%
    TRELLIS_COMB: 79330/ 83640    94%

against run P's 196, 45,498 and 73,232 (88 %). The four seeds placed and
routed side by side. Their router was slower than run P's on the same
iteration count: at iteration 545,000 seed 1 still had 132,100 overused
wires, where run P's seed 1 had 94,131, and run P took 3,994 s to route.
Out of context, tx_port at this commit missed 125 MHz on seed 3 (118.12
MHz, on the packer's beat count into the cut distance) and host_if missed
166 MHz on its pinned run, and both were fixed on main at the same time
(`runs/ooc-tx-port.md`, `runs/ooc-host-if.md`). The run was stopped at
07:50Z, after about 20 minutes of routing, to give its four cores to the
release run of the fixed RTL (run R), which replaces it. It reports no
timing figure.

## Run R: release 1.3, commit 5edea1b, seeds 1 to 4

`make release` in a fresh clone of commit 5edea1b (control records and the
key switch, with the tx_port and host_if timing fixes), started 07:51Z on
2026-12-23 with the tools on CI's default PATH (`build/release/tools.txt`:
Yosys 0.69, nextpnr-0.11.1, Verilator 5.046 from /usr/local/bin, Icarus
13.0, rumur v2025.02.02-1). Every step passed:

    test: exit 0, 761 s
    sim-full: exit 0, 407 s
    reset-plants: exit 0, 637 s
    gate-smoke: exit 0, 1030 s
    fourstate: exit 0, 194 s
    model: exit 0, 1125 s
    flash-image: exit 0, 6 s
    full: exit 0
    release: every step passed

`flow/pnr_report.py` gives:

    Seeds meeting every check: 1, 2, 3, 4
    Seeds meeting every check with the allowances: 2, 3, 4
    Seeds meeting the release rule but missing the allowance goal: 1
    Allowance goal: MISSED
    Full flow: PASS

| Clock (MHz) | target | P s1 | P s2 | P s3 | P s4 | R s1 | R s2 | R s3 | R s4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| core_clk (93.75) | 96.77 | 105.99 | 107.77 | 112.66 | 111.68 | 112.23 | 110.72 | 99.75 | 108.85 |
| host clock (125) | 130.29 | 130.45 | 133.62 | 132.64 | 137.65 | 127.05 | 136.33 | 141.78 | 137.31 |
| tx_clk (125) | 129.03 | 150.42 | 155.04 | 156.62 | 157.58 | 144.36 | 147.56 | 145.20 | 149.37 |
| mgmt_clk (50) | 51.15 | 134.95 | 130.99 | 131.34 | 134.95 | 122.20 | 131.49 | 127.49 | 130.79 |
| slowest receive clock (125) | 142.86 | 150.08 | 155.67 | 160.57 | 151.56 | 149.68 | 158.10 | 161.42 | 151.93 |

Every seed meets every clock at its nominal period, hold (0 of 129,036 SDF
endpoints, also with the 0.200 ns skew allowance) and the crossing report
(279 crossing groups, 0 violations). The committed seed misses the host
clock's allowance target: 127.05 MHz against 130.29, its worst path the
completion lane's staged valid through the upstream arbiter's offer into
its bus state (7.87 ns, 6.45 ns of it routing), and the SDF setup check
puts 2 endpoints of that path below the allowance. The other three seeds
meet every allowance; seed 3's core clock keeps 0.309 ns beyond its target,
on a port's reset copy through the packer's stop into the sequencer's
abandon flag. This was the first attempt at the goal for this RTL; no fix
was tried before the release. Every clock's worst path on every seed, cell
by cell, is in `runs/pnr-paths-R.md`.

Fill: 79,152 TRELLIS_COMB (95 %), 47,743 TRELLIS_FF, 1,438 TRELLIS_RAMW,
198 DP16KD, against run P's 73,232, 45,498, 1,410 and 196. Routing took
6,158 s on seed 1 (run P 3,994 s) and 7,107 s on seed 2, the longest. The
bitstream of seed 1 packed into 1,987,391 bytes. `runs/placement-release-1.3-s1.png`
is seed 1 of this run, drawn by `flow/placement_png.py` with the same
legend as run P's (units, side regions, reset copy marks).

## Run S: release candidate 1.4, commit b859f5c, not finished

`make release` in a fresh clone of b859f5c (the fixes of release 1.3's nine
faults seen at the pins), started 00:33Z on 2026-12-24 with the tools on
CI's default PATH (Yosys 0.69, nextpnr-0.11.1, Verilator 5.046 from
/usr/local/bin, Icarus 13.0, rumur v2025.02.02-1). Every step but place and
route ended:

    test: exit 2, 739 s
    sim-full: exit 0, 832 s
    reset-plants: exit 2, 699 s
    gate-smoke: exit 0, 1353 s
    fourstate: exit 0, 274 s
    model: exit 0, 1235 s
    flash-image: exit 0, 6 s

`make test` failed only in `make mutants` (24 of 26): rows M22 and M23
named lines of the old eight-entry refused queue. They follow the new
queue's empty logic at 73adbec and are caught there. `make reset-plants`
caught 45 of 46: `ready_early` was let through by a testbench change that
allowed `hb_ready` to fall up to 16 host cycles after every bus interface
reset. At c26156f the late fall is allowed only after a reset of at most 4
host cycles (the short pulses), and a fresh clone of c26156f caught 46 of
46. The smoke set gave 145 of 145, coverage 96.7 %, pytest 995 and 1
expected failure, the full set 47 and the 2 listed misses.

Synthesis and packing gave:

    DP16KD:        203/   208    97%
    TRELLIS_FF:  50319/ 83640    60%
    TRELLIS_COMB: 82306/ 83640    98%

against run R's 198, 47,743 and 79,152 (95 %). The four seeds placed in
about 18 minutes and routed side by side with router1. Routing was far
slower than run R's, which ended after 6,158 to 7,107 s:

| Seed | overused wires at 3,600 s | at 7,200 s | at 10,900 s |
|---|---:|---:|---:|
| 1 | 99,206 | 61,354 | 40,439 |
| 2 | 119,984 | 84,850 | 68,299 |
| 3 | 88,187 | 52,653 | 29,930 |
| 4 | 102,576 | 67,371 | 42,249 |

No seed had finished routing when the run was stopped at the session's
end, so run S gives no timing, hold, crossing or bitstream figure and no
placement picture, and release 1.4 is not signed off.

## Run T: router2 on run S's placement, commit d4bacb8, stopped

To see whether router2 clears the congestion faster, `make full` with
`--router router2 --threads 2` was started 02:35Z in a fresh clone of
d4bacb8 (the RTL of b859f5c) beside run S. The placement was the same as
run S's, seed for seed (the same wire lengths at every annealing step).
router2's overused wires rose from about 59,000 at its 8th iteration to
about 108,000 at its 16th on every seed, so it was stopped at 03:40Z and the
flow went back to router1 (0e0457e).

The next step is to make the image route at this fill or to bring the fill
down. The fixes cost about 3,150 TRELLIS_COMB, and where they went by module
was not counted in this run.

## Run U: the first fill cuts, commit df244eb, stopped in placement

`make release` in a fresh clone of df244eb (the record report register and
`synth_ecp5 -cmp2softlogic`, `runs/fill-release-1.4.md`), started 05:20Z on
2026-12-24 with the tools on CI's default PATH (the versions of run S):

    test: exit 0, 994 s
    sim-full: exit 0, 1039 s
    reset-plants: exit 0, 936 s
    gate-smoke: exit 2, 1355 s

`make test` gave the smoke set 145 of 145, coverage 96.7 %, pytest 995 and 1
expected failure, mutants 26 of 26; the full set 47 and the 2 listed misses;
the reset plants 46 of 46 caught. The netlist smoke test failed:
`smoke_mixed_ports` on the synthesized netlist reached the time-out at
1,000 us with 2 of 14 to 22 completions per port and 17 differences from
the model, while the same case passes on the RTL. The cause is Yosys 0.69's
map behind `-cmp2softlogic` (`share/yosys/cmp2softlogic.v`): for a
comparison whose constant is the left operand it passes the wrong start
value to the chain, so `k < x` becomes `k <= x` and `k > x` becomes
`k >= x`. `flow/tests/test_const_compare.py` shows it with a SAT proof that
fails on that map. `make gate-smoke` on netlists put in place by hand
pinned it down: the RTL of df244eb synthesized without the option passed,
and that of b859f5c (run S, whose own netlist had passed) with the option
failed as run U did. The option was replaced at the next commit by the
project's own map, `flow/const_compare.v`, which the same proof passes.

The four seeds packed into 80,715 TRELLIS_COMB (96 %) and reached the
static placer's strict legalisation of 79,317 cells, which had not ended
on any seed after about 55 minutes; the run was stopped at 06:36Z, before
`fourstate`, `model` and `flash-image`. Placements of seed 5 alone, with
the time of each step from its log, found the cause:

| Netlist | regions of `flow/floorplan.py` | strict legalisation |
|---|---|---|
| b859f5c (run S) | yes | 16 s |
| df244eb without `-cmp2softlogic` | yes | 15 s |
| b859f5c with `-cmp2softlogic` | yes | not ended after 10 min, stopped |
| df244eb (run U) | yes | not ended after 20 min, stopped |
| df244eb (run U) | no | 36 s |
| df244eb (run U), heap placer | yes | `Unable to find legal placement for cell 'lane[2].response_channel.in_valid_TRELLIS_FF_Q_DI_LUT4_Z_1'` after 44,663,251 attempts |

So the side halves do not legalise once the comparisons are in LUTs, while
the same netlist legalises without them. Why one of a port's cells finds no
legal site inside its half was not found; the halves hold 32,243 and 32,319
of the port cells' TRELLIS_COMB against about 41,800 sites each. The full
flow places without the halves from the next commit.

## Run V: the project's comparison map, commit 1c66b15, stopped

`make release` in a fresh clone of 1c66b15, started 06:58Z. Its synthesis
had lost the USRMCLK cell: the clean-up passes that `flow/synth_map.ys` ran
before `synth_ecp5` removed it, because it has no outputs and had not yet
got the cell library's keep attribute. `make gate-smoke` on the same
netlist, run apart, failed with `found 0 USRMCLK cells, expected 1, so the
flash model has no clock`. Run V was stopped at 07:16Z, with its four seeds
legalised and in the annealing refinement ten minutes after they started,
and its `make test` in the mutants after the smoke set had passed 145 of 145
with coverage 96.7 %. 67a9cb2 runs the map after `synth_ecp5`'s first step
and makes `make synth` assert the cell.

## Run W: commit 67a9cb2 without the side halves, placement only

`make release` in a fresh clone of 67a9cb2, started 07:17Z, with the full
flow placing without `flow/floorplan.py`. Packing gave 80,609 TRELLIS_COMB
(96 %), 49,731 TRELLIS_FF, 203 DP16KD and the USRMCLK cell. The four seeds
legalised and finished placing in about 20 minutes, but with far more wire
and lower clock estimates than run S's placement with the halves:

| Seed | placed wire, W | placed wire, S | placer's estimate, W (MHz): core / host / tx / slowest receive | S |
|---|---:|---:|---|---|
| 2 | 794,038 (iteration 31) | 680,066 | 65.60 / 69.90 / 88.05 / 83.96 | 79.54 / 78.27 / 97.65 / 120.74 |

and 792,168 to 830,212 on the other seeds. The place and route was stopped
at 07:54Z, ten minutes into routing, because a placement that far behind on
every clock would not give the release its figures. The other steps of run
W went on and passed:

    test: exit 0, 832 s
    sim-full: exit 0, 862 s
    reset-plants: exit 0, 699 s
    gate-smoke: exit 0, 1052 s
    fourstate: exit 0, 227 s
    model: exit 0, 1321 s
    flash-image: exit 0, 9 s
    full: exit 2 (stopped)

with the smoke set 145 of 145, coverage 96.7 %, pytest 997 and 1 expected
failure, mutants 26 of 26, the full set 47 and the 2 listed misses, 46 of
46 reset plants caught, the netlist smoke test passing all four steps and
the protocol models 32 runs, 0 failed.

Placements of seed 5 of the same netlist with the halves changed, timed from
their logs, found which cells stop the legalisation:

| Regions | strict legalisation |
|---|---|
| halves widened to overlap, columns 1 to 70 and 57 to 125 | 13 s |
| halves as before, the context channels (`lane[p].request_channel`, `lane[p].response_channel`) left free | 15 s |

`flow/floorplan.py` now leaves the context channels free and `make full`
uses the halves again.

## Run X: the halves with the context channels free, commit da01adb, not finished

`make full` in a fresh clone of da01adb (RTL and netlist of 67a9cb2, 80,609
TRELLIS_COMB), started 07:55Z. Every seed legalised, and the annealing
reached 649,252 to 659,037 of wire at its 20th step (run S about 676,000).
router1's arcs left to route, from its own counter (CPU seconds):

| Seed | at about 1,600 s | at about 2,330 s | at about 7,200 s |
|---|---:|---:|---:|
| 1 | 129,006 | 112,791 | 52,198 |
| 2 | 124,976 | 106,640 | 40,413 |
| 3 | 138,781 | 120,054 | 69,268 |
| 4 | 135,737 | 116,380 | 54,210 |

Run S's seed 1 had 61,798 left at 7,105 s and never finished, so at 96 %
the router is not clearly faster. The run was still routing when this
record was committed at 10:27Z, so it gives no timing or bitstream figure.
The next step is either more fill taken out (each port's ledger, run queue,
record completion queue and parking queue cost about 650 TRELLIS_COMB) or a
longer route than a session allows.

## Run Y: the repairs of DR-123 and DR-124, commit 7b32df8, not finished

`make release` in a fresh clone of 7b32df8, started 15:47Z on 2026-12-24
with the tools on CI's default PATH (the versions of run R). Every step
other than place and route passed:

    test: exit 0, 1052 s
    sim-full: exit 0, 1136 s
    reset-plants: exit 0, 832 s
    gate-smoke: exit 0, 1404 s
    fourstate: exit 0, 318 s
    model: exit 0, 1409 s
    flash-image: exit 0, 9 s

with the smoke set 145 of 145 (the cases of DR-123 and DR-124 came later),
coverage 96.7 %, pytest 997 and 1 expected failure, mutants 26 of 26, the
full set 47 and the 2 listed misses, 46 of 46 reset plants caught, the
netlist smoke test passing all four steps and the protocol models 32 runs,
0 failed. Packing gave 80,423 TRELLIS_COMB (96 %), 49,763 TRELLIS_FF and
203 DP16KD. The four seeds placed with 655,880 to 683,715 of wire at the
annealing's 20th step, and router1's arcs left to route were, from its own
counter:

| Seed | at 3,600 s | at 7,200 s | at 10,800 s |
|---|---:|---:|---:|
| 1 | 102,401 | 58,737 | 29,978 |
| 2 | 111,563 | 69,023 | 44,871 |
| 3 | 97,575 | 54,171 | 30,648 |
| 4 | 101,923 | 64,248 | 38,655 |

By 19:25Z the rate had fallen to a few arcs a second with 29,000 to 40,000
left, so run Y was not going to finish within the session, and the cuts of
run Z were started beside it at 17:39Z. A placement of run Y's netlist on
seed 1 with the side halves widened to overlap (columns 1 to 70 and 57 to
125) placed with 678,472 of wire and had 199,168 arcs left at 1,117 s,
against run Y's seed 1 with 173,567 at 1,051 s, so widening the halves did
not help and the try was stopped.

## Run Z: the transmit port's fill cuts, commit 2c91b47

`make release` in a fresh clone of 2c91b47 (the repairs of DR-123 and
DR-124, their cases and the cuts of `runs/fill-release-1.4.md`), started
17:39Z on 2026-12-24 beside run Y, with the tools of run R. Every step
other than place and route passed:

    test: exit 0, 1142 s
    sim-full: exit 0, 963 s
    reset-plants: exit 0, 823 s
    gate-smoke: exit 0, 1195 s
    fourstate: exit 0, 278 s
    model: exit 0, 1351 s
    flash-image: exit 0, 7 s

with the smoke set 148 of 148, coverage 96.7 %, pytest 1,003 and 1 expected
failure, mutants 26 of 26, the full set 47 and the 2 listed misses (every
line-rate case at 100.00 % on every port), 46 of 46 reset plants caught,
the netlist smoke test passing all four steps and the protocol models 32
runs, 0 failed. Packing gave 79,389 TRELLIS_COMB (94.9 %), 49,111
TRELLIS_FF and 203 DP16KD. The four seeds placed with 626,767 to 642,069
of wire at the annealing's 20th step (run Y 655,880 to 683,715), and
router1 went about twice as fast as run Y's:

| Seed | arcs left at 1,800 s | at 3,600 s | at about 6,300 s |
|---|---:|---:|---:|
| 1 | 111,669 | 72,551 | 36,787 |
| 2 | 96,621 | 58,538 | 28,664 |
| 3 | 104,483 | 63,943 | 28,961 |
| 4 | 106,805 | 64,552 | 37,355 |

Seeds 2, 3 and 1 finished routing after 9,663 s, 10,517 s and 11,566 s of
router1. Seed 1, the committed seed, meets every clock at its nominal
period, and seeds 2 and 3 miss the core clock, so the release rule (the
committed seed and one other) rests on seed 4. Routed figures (MHz):

| Clock (nominal) | Z s1 | Z s2 | Z s3 |
|---|---:|---:|---:|
| core_clk (93.75) | 100.74 | 89.46 | 82.45 |
| host clock (125) | 130.67 | 129.37 | 130.38 |
| tx_clk (125) | 148.68 | 136.48 | 141.26 |
| mgmt_clk (50) | 129.79 | 128.65 | 126.42 |
| slowest receive clock (125) | 147.15 | 158.70 | 145.79 |

The worst core path is the same on both seeds: port 0's segmenter, from its
`room` count through the wire slice's valid into the byte packing and the
segment buffer's write data, into the segmenter's next `pack_data` or
`tcp_word_late` (11.18 ns on seed 2, 12.13 ns on seed 3, against 10.67).
Its logic is six or seven LUTs, but two of its nets run from the port's
corner to cells of the same path placed near the top edge of the left
half (the port's pins are in rows 83 to 89) and back, 2.68 and 3.17 ns on seed 2 (to column 47, row 12) and 4.01
and 3.70 ns on seed 3 (to column 58, row 5). The segmenter alone reaches
151.15 / 149.79 / 162.63 MHz, so the loss is in the placement of a full
half, not in the logic.

While seed 4 was still routing, the sign-off checks of `flow/full.sh` were
run by hand on seed 1's routed netlist and SDF with the same commands: the
crossing report gives 280 crossing groups, 0 violations; the SDF hold check
131,325 endpoints, 0 hold violations, also with each clock's skew
allowance; the SDF setup check 0 setup violations and 0 below the
allowance (core clock worst slack 0.740 ns, host clock 0.347 ns, 0.022 ns
beyond its allowance); and the reset copy table 51 copy cells. Seed 1
therefore meets the allowance goal as well.

Seed 4 still had 6,144 arcs to route after 11,812 s, at about two a
second, when this record was committed, and the run was stopped with the
session. `flow/full.sh` runs its checks and the bitstream only after all
four seeds, so run Z made no bitstream, placement picture or
`flow/pnr_report.py` summary, and release 1.4 is not signed off.

The next step is to keep each port's back end near its pins and the
segmenter's byte packing next to its buffer, or to cut the path's depth,
and then to lay the image out again; the fill of 94.9 % routes, slowly.

## Run AA: release 1.4, commit 7a0cc80, seeds 1 to 4

Run Z's two misses started at the segmenter's `room` count, so 7a0cc80 takes
`room` and `take_count` out of the packing data path (DR-125,
`runs/ooc-segmenter.md`). That also took 840 TRELLIS_COMB out of the image:
78,549 (93.9 %), 49,079 TRELLIS_FF and 203 DP16KD. `make release` ran in a
fresh clone of 7a0cc80 from 23:05Z on 2026-12-24 with the tools of run R
(Yosys 0.69+post, nextpnr-0.11.1, Verilator 5.046, Icarus 13.0), and every
step passed:

    test: exit 0, 925 s
    sim-full: exit 0, 886 s
    reset-plants: exit 0, 866 s
    gate-smoke: exit 0, 1208 s
    fourstate: exit 0, 271 s
    model: exit 0, 1340 s
    flash-image: exit 0, 7 s
    full: exit 0
    Full flow: PASS (committed seed 1 and one of 2, 3, 4 must meet every check, and every check must have run on all four)
    release: every step passed

The smoke set passed 148 of 148 with 96.7 % line coverage, pytest 1,003 and
1 expected failure, mutants 26 of 26, the full set 47 and the 2 listed
misses with every line-rate case at 100.00 % on every port, 46 of 46 reset
plants, the netlist smoke test, the four-state run and the protocol models
(32 runs, 0 failed). The seeds placed with 628,847 to 641,403 of wire at the
annealing's 20th step and router1 finished after 9,320 s (seed 1), 8,464 s,
7,548 s and 7,530 s, so run AA is the first of the fixed RTL whose four seeds
all routed. Routed figures (MHz):

| Clock (nominal) | AA s1 | AA s2 | AA s3 | AA s4 |
|---|---:|---:|---:|---:|
| core_clk (93.75) | 110.63 | 112.40 | 110.66 | 108.74 |
| host clock (125) | 125.16 | **123.82** | **113.47** | 125.98 |
| tx_clk (125) | 164.72 | 148.59 | 164.88 | 143.51 |
| mgmt_clk (50) | 93.05 | 115.22 | 125.30 | 116.36 |
| slowest receive clock (125) | 161.24 | 158.20 | 160.08 | 161.60 |

Every seed meets the core clock now (run Z: 100.74 / 89.46 / 82.45). The
worst core paths run through the port's ledger of lost records
(`lost_any`, `ledger_pop`, 8.90 to 9.20 ns) and, on seed 3, from the
segmenter's offset into the update queue (9.04 ns), none of them the
packing path (`runs/pnr-paths-AA.md`). Seeds 1 and 4 meet every clock, hold
(131,229 SDF endpoints, also with the skew allowance), the crossing report
(280 groups, 0 violations) and the reset copy table, so the release rule
holds and release 1.4 is 7a0cc80. Seed 1's bitstream packed into 2,003,837
bytes (`runs/placement-release-1.4-s1.png`). From the summary:

    Seed 1 meets every clock, hold and crossing check.
    Seed 1 meets the release rule but misses the allowance goal.
    MISS seed 2: $glbnet$host_clock at 123.82 MHz against 125.00
    MISS seed 3: $glbnet$host_clock at 113.47 MHz against 125.00
    MISS seed 3: setup check of the sdf finds 14 violations
    Seed 4 meets every clock, hold and crossing check.
    Seeds meeting every check: 1, 4
    Seeds meeting every check with the allowances: none

The host clock is now the weak clock. Seed 1 keeps 0.010 ns and seed 4
0.062 ns at 125 MHz, and no seed reaches its allowance target of 130.29
MHz. Most of the paths below the allowance load the 48 `held` registers of
a port's MAC crossing (`handshake_sync`), whose enable is the lane's
`copies_open` (from `bring_up`, `reset_seen` and the host lane's reset copy)
with the crossing's own ready. The `held` registers sit near the port's core
logic that reads them, while the lane's control stays near the centre, so
the enable net crosses half the die (2.0 to 2.7 ns a hop, 7.0 to 7.9 ns of
routing in 8 ns). Seed 2's miss is the MDIO command write (`reg_write` to
`mdio_reading`, 3 hops, 7.32 ns of routing), and seed 3 also has the
upstream arbiter's `winner` into `chosen_payload` and the staging FIFO's
`wr_open`. A register for `copies_open` (the values cross rarely and can
wait a cycle) would leave one flip-flop to drive the enable net; it is not
in this run.

## Run AB: the MAC crossing's enable, commit 0877cb5, release rule missed

Run AA's host-clock paths ended at the enable of the `held` registers of a
port's MAC crossing, so 0877cb5 lets `handshake_sync`'s `held` follow its
input while no word is in flight and stop at the take, which leaves the
cell's own request and synchronized acknowledgment on the enable (DR-126).
The image packs into 78,722 TRELLIS_COMB (abc's noise, +173 against run AA),
49,079 TRELLIS_FF and 203 DP16KD. `make release` ran in a fresh clone of
0877cb5 from 03:12Z on 2026-12-25 with run AA's tools:

    test: exit 0, 1307 s
    sim-full: exit 0, 1076 s
    reset-plants: exit 0, 917 s
    gate-smoke: exit 0, 1211 s
    fourstate: exit 0, 237 s
    model: exit 0, 1303 s
    flash-image: exit 0, 7 s
    full: exit 1
    Full flow: FAIL (committed seed 1 and one of 2, 3, 4 must meet every check, and every check must have run on all four)
    release: FAIL

Every simulation step passed as in run AA (smoke 148 of 148, coverage
96.7 %, pytest 1,003 and 1 expected failure, mutants 29 of 29, the full set
47 and the 2 listed misses with every line-rate window kept, 46 of 46 reset
plants, the netlist smoke test, the four-state run, 32 model runs). The
seeds placed with 640,289 to 648,339 of wire at the annealing's 20th step,
and router1 finished after 11,767 s (seed 1), 8,103 s, 7,798 s and 7,802 s.
Routed figures (MHz):

| Clock (nominal) | AB s1 | AB s2 | AB s3 | AB s4 | AA, worst seed |
|---|---:|---:|---:|---:|---:|
| core_clk (93.75) | **92.77** | 107.39 | 115.23 | 111.41 | 108.74 |
| host clock (125) | 131.93 | 130.17 | 132.19 | 134.10 | 113.47 |
| tx_clk (125) | 166.89 | 155.40 | 150.67 | 165.23 | 143.51 |
| mgmt_clk (50) | 129.65 | 132.63 | 122.23 | 135.14 | 93.05 |
| slowest receive clock (125) | 157.83 | 169.26 | 149.08 | 166.69 | 158.20 |

The change did what it was for. Every seed meets the host clock, with a
worst slack of 0.318 to 0.543 ns against run AA's -0.813 to 0.062, and no
MAC crossing path is left among the worst. Seeds 2, 3 and 4 meet every
clock, hold (131,229 SDF endpoints, also with the skew allowance), the
crossing report (280 groups, 0 violations) and the reset copy table, and
seeds 3 and 4 also meet every allowance, which no seed of run AA did. Seed 2
keeps 0.318 ns on the host clock against an allowance of 0.325 ns
(`ecc_crossing.dst_data` into `irq_cause`).

Seed 1, the committed seed, misses the core clock by 0.112 ns on one path
of port 1's record ledger, the same logic as run AA's worst core paths
(8.90 to 9.20 ns there):

    BELOW core_clk -0.112 ns (allowance 0.333): lane[1].transmit.record_completion_queue.pop_data_TRELLIS_FF_Q -> lane[1].transmit.lost_any_TRELLIS_FF_Q/M (13 cells)

It runs from the record completion queue's output through the ledger pop
(`record_view_pop`, placed at y = 60 and 32) into the lost count's
subtraction and its zero test (`lost_next`, `lost_any`, y = 66 to 68), 10.78 ns
with 8.57 ns of routing (`runs/pnr-paths-AB.md`). So the release rule does
not hold, no release is made from 0877cb5, and release 1.4 (7a0cc80, run
AA) stays the released image. The fix that follows is to take the pop off
that compare: `lost + records_lost` does not depend on the pop, and
`lost_any` is then its compare with 1 or with 0, chosen by the pop, and the
same for `landed_any`. It has not been made or laid out.

host_if alone on its pins (`flow/ooc_host.sh OUT 166 SEED`, seeds 1 to 3)
with 0877cb5 gives 175.01 / 162.95 / 166.67 MHz for the host clock against
166 (67a9cb2: 166.17 / 172.35 / 161.39), 9,999 TRELLIS_COMB. Seed 2 misses
by 0.11 ns on the credit path (`upstream.active` through `streaming`,
`padding` and `credit_sent` into the reset input of `credit_urgent`), which
the change does not touch.

## Not checked in runs K to R

Every run from K on checked the five clocks' setup with nextpnr's timing
model, hold within each clock net (nextpnr) and across nets (the SDF hold
check), and every listed crossing's routed delay. These were not checked:

- Clock tree skew. Every clock pin in the routed SDF hangs off a DCCA output
  with zero delay, and nextpnr takes its global network as ideal, so neither
  the setup figures nor the hold check holds any skew between two
  flip-flops of one clock. The interface budgets bound the primary clock's
  skew at the I/O cells as an open term (specification, Interface timing).
  From run O on, an assumed skew allowance of 0.200 ns is charged against
  every setup path and taken as the SDF hold check's margin; it is a
  figure we chose, not one of the device.
- Pads. The path from a pin to its I/O register, and from an output
  register to its pin, has no delay in the SDF, so the I/O timing is the
  specification's arithmetic and not a routed figure.
- Corners and jitter. nextpnr-ecp5 has one timing model for speed grade 8,
  with no voltage or temperature corners. Up to run N the setup figures
  left no room for PLL output jitter or the SoC's clock jitter; from run O
  on each clock is also judged against an allowance for them, whose PLL
  and SoC figures are assumed (clock and reset plan, Clock margins).
- Timed simulation. The netlist smoke run (`make gate-smoke`) uses the
  synthesized netlist with zero delays; no simulation used the routed SDF.
- Seeds beyond the four of each run, and any placer other than
  `--placer static`.
- Power, IR drop and signal integrity at the pins.

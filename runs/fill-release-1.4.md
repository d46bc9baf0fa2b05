# Where the fill of the fixes went, and the cuts that followed

Run S's image (RTL of b859f5c, the fixes of release 1.3's nine faults) packed
into 82,306 TRELLIS_COMB (98 %) and did not route (`runs/pnr-full.md`, runs S
and T). These runs, all on this machine with Yosys 0.69 and nextpnr-0.11.1,
found where the cells went and decided the cuts of df244eb and 1c66b15.

## Growth by module

Synthesis of the whole image with the hierarchy kept (`read_slang
--keep-hierarchy`, `synth_ecp5 -noflatten`), RTL of b859f5c against that of
ea38bea (release 1.3). LUTs counts LUT4, two for every CCU2C and four for
every TRELLIS_DPR16X4. Each row is one port's copy; the four copies are
equal. Cells that cross module edges are not merged in this synthesis, so
the totals (84,647 against 81,867) are not the flattened image's.

| Module (each port) | LUTs b859f5c | LUTs ea38bea | change |
|---|---:|---:|---:|
| record report slice (`port_skid`, 147 bits) | 299 | - | +299 |
| `tx_port` own logic (ledger head, landed count, records queued) | 361 | 95 | +266 |
| parking queue (`port_fifo` 32 x 47, LUT RAM) | 187 | - | +187 |
| ledger run queue (`port_fifo` 16 x 114, LUT RAM) | 148 | - | +148 |
| record completion queue (`port_fifo` 128 x 1, LUT RAM) | 159 | 32 | +127 |
| ledger (`port_fifo` 128 x 32, now in EBR) | 52 | 180 | -128 |
| `tx_completion` own logic | 395 | 427 | -32 |
| segmenter | 1,607 | 1,586 | +21 |

The flattened image, packed by nextpnr (`--pack-only --write`) and counted
by the hierarchical prefix of each TRELLIS_COMB cell's name, gave 80,715
against 78,004 for the RTL of ea38bea synthesized with the same options as
df244eb. The cell names follow the nets they drive, so a prefix count is
close to but not exactly a module's size. The carry cells that nextpnr adds
where a chain's carry enters or leaves the fabric (`$nextpnr_CCU2C`) were
2,852 TRELLIS_COMB of the 80,715.

## Synthesis options, pack-only

| RTL and options | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF |
|---|---:|---:|---:|---:|
| b859f5c, `synth_ecp5` (run S) | 58,756 | 5,610 | 82,306 (98 %) | 50,319 |
| b859f5c, `-cmp2softlogic` | 58,987 | 5,175 | 81,179 (97 %) | 50,311 |
| df244eb (one-entry report register), `-cmp2softlogic` | 58,523 | 5,175 | 80,715 (96 %) | 49,723 |
| df244eb, and `$alu` cells of at most 4 bits mapped to LUTs | 58,806 | 5,175 | 80,998 | 49,723 |
| df244eb, the same at most 5 bits | 59,090 | 4,986 | 80,652 | 49,723 |
| df244eb, the same at most 6 bits | 59,188 | 4,875 | 80,380 | 49,723 |

`-cmp2softlogic` puts comparisons with a constant into LUTs. It removed 435
carry cells and 1,127 TRELLIS_COMB, more than the cells' own 870 LUTs less
the 231 LUT4 it added, because each chain also takes an added carry cell at
its end. Its map in Yosys 0.69 is wrong for a constant on the left (`k < x`
became `k <= x`), which run U's netlist smoke test found (`runs/pnr-full.md`,
run U), so 1c66b15 maps the same comparisons with the project's own
`flow/const_compare.v` (`flow/synth_map.ys`), proved equal to Yosys's cells
by `flow/tests/test_const_compare.py`:

| RTL and options | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF |
|---|---:|---:|---:|---:|
| 1c66b15, `flow/const_compare.v` | 58,424 | 5,175 | 80,616 (96 %) | 49,730 |

Mapping short adders to LUTs saved at most 335 more and was not
taken. `synth_ecp5 -dff` had not finished its mapping after 25 minutes
(the default mapping takes about 6) and was stopped, so its size is not
known; a synthesis that long would not fit CI. Every row has 203 DP16KD.

## Units alone with the wrong map, df244eb

`flow/ooc_all.sh` and `flow/ooc_host.sh` with `-cmp2softlogic`, seeds 1 to
3, against the figures before. These netlists carry the wrong map above, so
the figures only show the timing's direction; the units with
`flow/const_compare.v` are below (`runs/ooc-tx-port.md`, `runs/ooc-host-if.md`,
`runs/ooc-segmenter.md`, `runs/ooc-ctx-store.md`):

| Unit (target) | before | df244eb |
|---|---|---|
| tx_port (125) | 128.17 / 125.68 / 117.34 | 132.15 / 129.17 / 139.12 |
| host_if on its pins (166) | 155.71 / 160.33 / 169.03 | 172.27 / 175.90 / 155.23 |
| segmenter (125) | 147.54 / 147.67 / 142.82 | 147.36 / 135.04 / 145.35 |
| context store (125) | 145.65 / 154.39 / 154.54 | 170.53 / 179.08 / 171.29 |
| AES-GCM (125) | see `runs/ooc-aes-gcm.md` | 157.75 / 169.78 / 161.32 |

The host_if wrapper's core and transmit clocks pass on every seed (core
157.85 / 158.83 / 160.00 MHz at 93.76). host_if seed 3 misses 166 MHz by
1.2 ns; its path was not read in this run.

`flow/ooc_all.sh` had judged every log by any line with FAIL, which the
placer's pre-route estimates can carry where the routed design passes, and
globbed the host_if logs into its own. It now takes the last "Max
frequency" line of each of its own logs and fails on a log without one
(seen to fail on a planted failing and an empty log).

## Units alone with the project's map, 67a9cb2

`flow/ooc_all.sh` (which passed, every unit's routed figure at or above
125 MHz) and `flow/ooc_host.sh` at 166 MHz, seeds 1 to 3, with
`flow/synth_map.ys` of 67a9cb2 (1c66b15's map gave the same figures):

| Unit (target) | before (b859f5c or earlier) | 67a9cb2 |
|---|---|---|
| tx_port (125) | 128.17 / 125.68 / 117.34 | 131.39 / 132.14 / 134.77 |
| host_if on its pins, host clock (166) | 155.71 / 160.33 / 169.03 | 166.17 / 172.35 / 161.39 |
| host_if on its pins, core clock (93.76) | see `runs/ooc-host-if.md` | 154.13 / 156.96 / 154.15 |
| segmenter (125) | 147.54 / 147.67 / 142.82 | 169.89 / 153.80 / 164.50 |
| context store (125) | 145.65 / 154.39 / 154.54 | 154.04 / 160.54 / 152.25 |
| AES-GCM (125) | see `runs/ooc-aes-gcm.md` | 163.45 / 172.35 / 166.97 |

host_if's seed 3 misses 166 MHz by 0.17 ns; its path was not read. The
netlist smoke test passed on 67a9cb2's netlist (`make gate-smoke` with the
netlist put in place by hand, `smoke_mixed_ports` all four steps).


## Cuts in the transmit port, merged at 2c91b47

The repairs of DR-123 and DR-124 (7b32df8) packed into 80,423 TRELLIS_COMB.
Six cuts in the sequencer, the packer's command queue and the completion
unit followed, each measured by `make synth pack` of the whole image:

| Commit | Cut | TRELLIS_COMB | Step |
|---|---|---:|---:|
| 7b32df8 | before the cuts | 80,423 | |
| d264b8b | The pack queue narrows from 226 to 131 bits. A run's IV goes to the packer as a command of its own a cycle ahead of the key, and a record no longer carries the fields that the ledger holds. | 80,070 | -353 |
| 76ce22c | The sequencer writes word 7 from the ACK or OPEN descriptor itself, so its copy of another connection's word 7 goes. | 79,823 | -247 |
| c641f33 | A parked completion keeps one bit for its kind, START or CONT. | 79,974 | +151 |
| fb73cf6 | One subtraction gives the PDU's remaining length, and its borrow is the length check of START and CONT. | 79,498 | -476 |
| aaa8f86 | Parked completions take their connection and key generation from their notice, whose block-RAM queue has spare width, and keep 13 bits of length. | 79,543 | +45 |
| 15fa9f7 | The key-update-due compare takes 32 bits of the sequence number and a zero test of the upper half. | 79,389 | -154 |

abc9's LUT count moves by up to about 300 between netlists that differ in a
few cells, so the single steps are rough. Across the six, 140 fewer LUT-RAM
cells (six TRELLIS_COMB each) give 840 and 124 fewer carry cells 248, while
the LUT count rose by 70. The result is 79,389 TRELLIS_COMB (94.9 %) with
203 DP16KD, against release 1.3's 79,152.

A TLS or RETX run now takes one core cycle more to start, so three aimed
drops of `cx_drop_at_tag_delays` missed their window and the case was aimed
again (delays 908 to 911). The unit testbenches gained a check that every
key follows its IV and one that a parked completion leaves with its
notice's connection and generation; the second was seen to fail on a
planted fault. Two cuts rest on arguments rather than checks: only ACK and
OPEN write word 7, and every data entry's notice is pushed while the
sequencer still holds that entry's connection and generation (every run
end sends its last notice first, and a key switch changes the generation
only after that).

tx_port alone at 125 MHz (`flow/ooc.sh`, seeds 1 to 3):

| RTL | seed 1 | seed 2 | seed 3 |
|---|---:|---:|---:|
| 7b32df8 | 118.54 | 127.40 | 118.96 |
| 2c91b47 | 129.92 | 133.23 | 125.82 |

At 7b32df8 seeds 1 and 3 missed on the sequencer's state decode. Two
variants of 7b32df8 timed on seeds 1 and 3 showed how much the figure moves
with small netlist changes: without the new reset of `place_left`, 107.85
and 132.77; with release 1.3's ledger count in place of the lost count,
128.01 and 132.94. At 2c91b47 seed 3 keeps 0.05 ns, on the packer's
`ct_full` through the beat slice into `to_cut`. The segmenter alone at
7b32df8 gave 151.15 / 149.79 / 162.63 MHz; the other units' RTL did not
change.

## The segmenter's packing path, 7a0cc80

Taking `take_count` out of the packing data path (DR-125) also took its byte
mask out, 370 TRELLIS_COMB per segmenter alone (1,875 to 1,505). The whole
image packs into 78,549 TRELLIS_COMB (93.9 %), 49,079 TRELLIS_FF and 203
DP16KD, 840 fewer TRELLIS_COMB than 2c91b47 (`make pack`, and the same in
run AA). This is release 1.4's fill.

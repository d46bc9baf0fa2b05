# Out-of-context timing of the segmenter

The segmenter was placed and routed alone on the LFE5U-85F-8BG381 at 125 MHz,
which leaves a third of margin at the 93.75 MHz core clock, before and after
the 802.1Q tag and DSCP change. Every run used

```
flow/ooc.sh segmenter build/ooc/<dir> 125 <seed> rtl/mac/segmenter.sv rtl/mac/inet_checksum.sv
```

with Yosys 0.69 and nextpnr-0.11.1, on 2026-12-22, three seeds side by side.
The segmenter's ports are unconstrained, so the paths to the segment buffer
and to tx_port are not timed here.

## Results

| Commit | Change | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| d52e5aa | release 1.0 (the RTL of 0ca342d) | 138.85 | 132.75 | 135.21 | 1,928 | 566 |
| 3a48f81 | tag, TOS byte and the 58-byte header | 129.10 | 132.66 | 134.52 | 1,759 | 589 |
| e89638a | IPv4 sum takes its words a cycle late | 143.35 | 143.10 | 146.37 | 1,764 | 623 |
| b859f5c | MAC taken at the run's entry, count of record ends in each committed segment | 147.54 | 147.67 | 142.82 | 1,934 | 679 |
| 2c91b47 | count of records an abandon cut drops (run again on 2026-12-24) | 151.15 | 149.79 | 162.63 | 1,875 | 679 |
| 7a0cc80 | beat bytes not masked by take_count; FLUSH write masked by pack_fill | 157.55 | 158.43 | 159.11 | 1,505 | 671 |

Fmax is nextpnr's final `Max frequency for clock 'clk'` in MHz after routing.
All seeds of one commit share one netlist, so the cell counts are given once.

## Cause and fix

The tag change put the TOS byte into a run register that the IPv4 sum adds at
step 1, where it used to add the constant 0x4000. On every seed of 3a48f81 the
worst path ran from the header step counter through the IPv4 term select into
the checksum adder:

```
seed 1  7.75 ns (5.31 routing)  step -> ip_accumulator.total
seed 2  7.54 ns (5.59 routing)  step -> ip_accumulator.total
seed 3  7.43 ns (5.46 routing)  step -> ip_accumulator.total
```

The same path was already the worst one on seed 1 of the release, at 7.20 ns,
because step 0 of that select is the IPv4 total length, an adder of its own.
The register gave the select one more input and seed 1 lost 9.75 MHz. We now
register the IPv4 term, its add and its clear, as the TCP sum already did,
so the adder starts from a register. The last IPv4 word goes in at step 5
and the checksum is written at step 11 (12 with a tag), so nothing waits.
After the fix the worst path of every seed is older logic, the segment's
room counter into the enable of the state register:

```
seed 1  6.98 ns (4.83 routing)  room -> state (CE)
seed 2  6.99 ns (4.82 routing)  room -> state (CE)
seed 3  6.83 ns (4.67 routing)  room -> state (CE)
Info: Max frequency for clock 'clk': 143.35 MHz (PASS at 125.00 MHz)
```

TRELLIS_COMB fell by 169 cells with the tag change although logic was added.
We did not look into which part of the netlist yosys mapped differently.

## The packing path in the full image (runs Z and AA)

In run Z (runs/pnr-full.md) seeds 2 and 3 missed the core clock on one path of port
0's segmenter. flow/setup_check.py on their SDF lists every core endpoint below zero or
below the allowance, and every one starts at `room`:

```
seed 2  -0.511 ns  room -> pack_data (DI), 9 cells; then write_data_late, tcp_word_late, 11 cells
seed 3  -1.462 ns  room -> tcp_word_late (DI), 11 cells; -0.757 ns room -> write_data_late
```

The path ran room -> take_count -> take_mask -> combined -> write_data, and two of its
cells, a wide-mux cluster (L6MUX21 over four slices), were legalised 35 to 45 tiles from
the segmenter (seed 2 at X47/Y12, seed 3 at X58/Y5) with every input and output of
the cluster near X10-16/Y31-47, so the path carried two nets of 2.7 to 4.0 ns. At
this fill a cluster that needs a whole free tile can land far away, so the fix takes
room out of the data path instead of relying on where the cluster lands: the beat's bytes
are no longer masked by take_count. The packer keeps its first pack_fill bytes, bytes
past the valid ones are left as they come, a word is written whole only when all four
bytes are valid, and the FLUSH write masks the packer to pack_fill bytes.

On the unit netlist of 7a0cc80 (flow/logic_depth.py) neither room nor hold_count is a
start point of tcp_word_late, and so not of the buffer's write data either; room still
reaches pack_data in 5 levels through the select of the half it keeps
(total >= 4), but no longer through the data bits. The unit testbench drives random
bytes past ws_count in every beat and passes (210 of 210), and so does the smoke
set (148 of 148, 2026-12-24, on 7a0cc80). Whether the full image now meets the core
clock on more seeds is run AA's result (runs/pnr-full.md).

## Not checked

Only the worst path of each seed was read. The segmenter was timed alone and
not inside tx_back with the segment buffer and the MAC. The frames of
e89638a were checked by the segmenter's unit testbench (`tb/unit/run.sh
segmenter`, seeds 1 to 3) and by the smoke set on cbc5a0d (83 of 84 pass,
`smoke_handshake_frames` fails as listed), whose connections are all
untagged with DSCP 0. The tagged top-level cases were not run.

# Out-of-context timing of tx_port

All runs below were made on 2026-12-21 from the working tree of `main` before its
first commit, with the same command:

```
flow/ooc.sh tx_port build/port/ooc 125 1 rtl/port/*.sv rtl/crypto/*.sv
```

The target is 125 MHz for one port including its AES-GCM engine, against a core
clock of 93.75 MHz. The unit is placed alone on the LFE5U-85F-8BG381 with seed 1, so
its I/O paths are untimed and the figures say nothing yet about the wires to the
host interface, the context channel and the segmenter. The engine in `rtl/crypto`
was being written at the same time, so each run used its files as they stood then.

## Results

| Run | Change before the run | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | Limiting path |
|---|---|---|---|---|---|
| 1 | first complete RTL | 46.39 | 14,148 | 5,554 | builder byte count through the CRC, the packer gather and the raw pass-through into `ws_data`, one combinational chain |
| 2 | register slices on the builder stream and the wire stream, checks and record placement each split over two cycles | 66.75 | 15,262 | not kept | slice output through the gather's 15-bit length compare to the input ready and back to the slice enable |
| 3 | gather limited by short counts only, cut distance from a register | no result | | | `read_slang` refused a name used before its declaration |
| 4 | run 3 fixed | 67.18 | not kept | not kept | input count through the range and cut clamps (17 and 33-bit compares) to the raw input ready |
| 5 | raw beats given their own ready, clamps written as bit tests | 73.71 | 14,920 | 5,734 | completion queue in a DP16KD read straight out of the RAM (4.26 ns clock to output) into the completion merge |
| 6 | every queue gets an output register behind its memory read register | 69.26 | 14,918 | 7,005 | output filter decision through the hold state to the pop of the record queue, whose enable fans out to 200 flops |
| 7 | output side split into a beat generator, a register slice and a small emit stage | 73.44 | 15,095 | 7,074 | builder state through the output mux into the CRC32C step, twelve LUTs deep |
| 8 | CRC32C written as xor masks, folded one cycle after its beat | 92.44 | 14,673 | 7,111 | queue fill compare (pointer subtract) through the sequencer's push conditions to the write enable of the packer queue |
| 9 | queue full flags registered, raised one entry early | 111.11 | 15,082 | 7,766 | record's remaining length through the gather's take and the input ready to the builder slice enable |
| 10 | remaining length kept with a registered cap of 4 bytes | 107.28 | 14,934 | 7,769 | CRC32C feedback loop in the builder, eight LUTs deep with the target and count muxes |
| 11 | each beat's own CRC term formed one cycle ahead, only the state term in the loop | 101.16 | 15,454 | 7,806 | packer fill level through the take and the byte placement into the 16-byte block |
| 12 | byte placement moved one cycle after the choice of bytes | 99.91 | 15,106 | 7,847 | completion merge: queue heads through the snd_nxt match and the choice of kind to the load of `cpl_message` |
| 13 | descriptor completion built into a register of its own before the choice of kind | 94.31 | 12,767 | 7,873 | builder slice output through the packer's take to the input ready and back to the slice enable, 6.6 ns of it routing |
| 14 | input ready from a limit precomputed out of registers, one 4-bit compare with the beat count | 109.49 | 12,749 | 7,873 | completion merge again: snd_nxt match through the take to the zeroing of the held message, 6 ns of it routing |
| 15 | decision to take a descriptor completion registered, acted on one cycle later | 112.36 | 12,820 | 7,874 | abandoned flag of the record completion, two adders and a 32-bit compare into the record completion queue |
| 16 | record end position registered when the record starts | 112.38 | 12,681 | 7,906 | sequencer state through the job push into the count of jobs waiting for the builder |
| 17 | job pushes and pops counted a cycle late | 111.69 | 12,745 | 7,908 | sequencer state through the push data of the job and packer queues into the packer queue's LUT RAM |

The Fmax column is nextpnr's final figure after routing (`Max frequency for clock
'clk'`). The cell counts are `TRELLIS_COMB` and `TRELLIS_FF` from the same report.

## Cause and fix

The first build put the whole data path in one clock cycle: the builder's output mux
fed the CRC, the packer's gather and, for raw frames, the wire stream, and every
ready ran back the same way. Register slices between the builder and the packer
and in front of the wire stream cut that chain (run 2). What remained was the
packer's own decision logic. The gather compared the record's remaining length with
each beat, and the output filter compared 17 and 33-bit distances for the
retransmit range and the abandon cut before it could take a beat. We now compare
only short counts on the beat path and carry the range and cut decisions with each
beat through a register slice, so the emit stage is a few LUTs deep (runs 3 to 7).

Two paths were not logic at all. The completion queue had been mapped into a block
RAM whose read register was the queue output, and the DP16KD's 4.26 ns clock to
output left no time for the merge behind it (run 5). Every queue now reads into the
RAM's register and copies into a separate output register. The CRC32C step, written
as four chained byte steps, synthesized twelve LUTs deep (run 7). Written as one xor
per output bit, with masks computed at elaboration, it is seven cells deep, and the
builder folds each beat into the CRC after the beat leaves, so a digest beat waits
up to two cycles when it follows data directly.

From run 8 the limiting paths were short ones that routing made long. The queue
fill flags fed a pointer subtraction into the sequencer's push decisions, and are
now registered one entry early, which costs one entry of every queue (run 9). The
packer's input ready still went through the take arithmetic, and the byte placement
into the block sat behind the same take. Both now start from registers: the ready
is one 4-bit compare of the beat count with a limit computed from the fill level and
the remaining length, and the bytes are written into the block one cycle after they
are chosen (runs 10 to 14). The CRC loop was cut in the same way, by forming each
beat's own term a cycle ahead, because the CRC without its final xor is linear. From
run 13 yosys put eight more queue memories into block RAM (18 DP16KD instead of
10), which took about 2,300 `TRELLIS_COMB` cells out of the logic count. The completion
merge was cut next (run 15), and the record completion's abandoned flag now
compares with an end position registered when the record starts (run 16). The
count of jobs waiting for the builder is updated a cycle late (run 17).

The last run (17) ended as follows (summary lines of `flow/ooc.sh`, one left out):

```
Info: 	              DP16KD:      18/    208     8%
Info: 	          TRELLIS_FF:    7908/  83640     9%
Info: 	        TRELLIS_COMB:   12745/  83640    15%
ERROR: Max frequency for clock 'clk': 111.69 MHz (FAIL at 125.00 MHz)
```

Run 17 reaches 111.69 MHz, 89 % of the target and 19 % above the 93.75 MHz core
clock. The next path to cut is the sequencer's choice of what to push, which feeds
the write data of the small queues directly.

## Not checked

The 125 MHz target is not met. Each run showed only the single worst path, so the
number of paths still above 8 ns is not known, and none of the limiting paths so
far lay inside the AES-GCM engine, whose own limit has not been run separately.
Only seed 1 was run. The figures are for the port alone with its ports
unconstrained, not for the placed image with its floorplan. Throughput figures come
from the development testbench, not from these runs.

## Acknowledgment updates and the second timing pass

### Deadlock on acknowledgment updates

The top-level case `smoke_reopen_busy` stopped ports 1 to 3 right after their
START. Each of those ports gets a START without flush, then 24 pairs of an ACK of
the same connection and a CONT of 16 bytes, then a flushed CONT of 1,600 bytes,
with a maximum record of 400 bytes. The sequencer pushed run entries and
acknowledgment updates through one 4-entry queue. The segmenter takes an update
only when it opens a segment at or past the update's offset, and no segment could
open before the first record committed, which needed the descriptors queued behind
the blocked ACKs. The sequencer waited for the segmenter and the segmenter for the
sequencer. At the base commit the case ended as follows:

```
[1000.000 us] F - timeout at 1000 us: control line 195 of 196, held 0, bursts left 0 0 0 0, completions 5/5 1/51 1/51 1/51, configuration 32/32, reads 0/0, ports down 0000
```

We changed three things, and the rule for E in the specification stays as it was.

* ACKs of the run's own connection with no data descriptor between them share
  one offset E, so the sequencer keeps only the latest in a register. It is queued
  when the next data descriptor of the run is taken or when the run ends, before
  the run's last record is handed to the packer. When E sits on the end of a
  committed record it is queued at once, because the type byte and tag after E
  reach the segmenter without any further descriptor.
* Updates have their own queue of 64 entries in LUT RAM (`update_queue`), so a
  run entry never waits behind them.
* The segmenter drops an update whose tag is up to eight runs behind its own and
  holds one up to seven runs ahead until that run starts. It also takes an update
  as soon as the wire has passed its offset, into a pending register that is
  applied when the next segment opens. Updates of committed records therefore
  drain as the wire flows, and only the updates of the open record, at most 31,
  depend on the sequencer.

An ACK that arrives while no run of its connection is in progress still goes into
the next run entry's ack and window, as before.

| Case (top-level testbench) | Base commit | After the fix |
|---|---|---|
| `smoke_reopen_busy` | timeout at 1,000 us | pass (model, testbench, compare, receiver) |
| the 15 smoke cases that passed before | pass | pass |
| `smoke_ecc`, `smoke_drop_mid_record`, `smoke_drop_mid_burst`, `smoke_link_loss_mid_record`, `smoke_link_loss_mid_burst`, `smoke_clock_loss_mid_record`, `smoke_clock_loss_mid_burst`, `smoke_reset_core`, `smoke_reset_tx`, `smoke_reset_host_mid_burst`, `smoke_raw_and_registers` | fail | fail, with the same first fault or first mismatch |
| `full_4k_reads` as committed (default limit of 1,000 us) | timeout at 1,000 us, 58 of 68 completions per port | the same |
| `full_4k_reads` with `tb timeout_us=3000` put in front | not run | pass, 1,457 us simulated |

Each case was run with `TB_BUILD=build/fixport/tb bash tb/top/run_case.sh` on
2026-12-21. Other units were being edited in the same checkout at the time, so
the RTL list was given through `TB_RTL_FILES` as commit dfeb2d6 with the working
copies of `rtl/port` and `rtl/mac/segmenter.sv` laid over it, in their state of
run 24 below. The base column used commit dfeb2d6 alone in a separate build
folder. The failing cases were compared by the first `F` line of the testbench or
the first mismatch of the comparison, which differs only in its capture line
number in `smoke_reset_host_mid_burst` and `smoke_raw_and_registers`.

### Timing after the fix

Every run below used `flow/ooc.sh tx_port build/fixport/ooc<N>_s<seed> 125 <seed>
rtl/port/*.sv rtl/crypto/*.sv` on 2026-12-21, on commit dfeb2d6 with the working
copy of `rtl/port` at the state the row describes (`rtl/crypto` unchanged). Runs
20 and 21 differ only in the record queue's pop, which was changed while seed 3
was being launched, so seed 3 has a row of its own.

| Run | Change before the run | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF | DP16KD | TRELLIS_RAMW |
|---|---|---|---|---|---|---|---|---|
| 17 | last run of the first pass | 111.69 | not run | not run | 12,745 | 7,908 | 18 | not kept |
| 18 | acknowledgment fix, update queue left to yosys (block RAM) | 120.03 | 120.99 | 115.37 | 12,676 | 8,265 | 21 | 325 |
| 19 | queue write data chosen by state alone, packer cap from the low bits, a block moves into the hold only once it is empty, update queue in LUT RAM | 124.30 | not run | not run | 13,125 | 8,173 | 18 | 409 |
| 20 | CRC of a continued PDU carried in the PSH field (job word 249 to 216 bits), ciphertext beat count registered | 118.72 | 119.53 | | 13,135 | 8,078 | 17 | 409 |
| 21 | run 20 with the record queue popped per state | | | 124.50 | 13,160 | 8,078 | 17 | 409 |
| 22 | gather room registered, spare register of the input slice loaded while empty | 117.32 | 123.40 | 117.94 | 13,085 | 8,081 | 17 | 409 |
| 23 | retransmit range kept as distances counted down, queue memories written whenever the next slot is free | 114.84 | 116.96 | 120.06 | 12,911 | 7,486 | 17 | 409 |
| 24 | PLEN and PDO of a job registered | 126.76 | 111.68 | 113.19 | 12,972 | 7,520 | 17 | 409 |

Fmax is nextpnr's final `Max frequency for clock 'clk'` in MHz, and the cell
counts come from the same log. All seeds of one run share one netlist, so the
counts are listed once.

The limiting paths, worst seed first:

| Run | Seed | Path |
|---|---|---|
| 18 | 3 | pack queue full flag through the push conditions into the pack queue's write data, because the data was chosen inside the full checks |
| 18 | 1 | the cipher's combinational `pt_ready` through the packer's block move to the reset of the fill level |
| 18 | 2 | input beat count through the take and the 15-bit remaining-length subtract into the length cap |
| 20 | 1 | raw-frame count through the run-end flag to the record queue's pop and its output register enables |
| 20 | 2, 21 | fill level through the room and the take to the enables of the builder-to-packer slice |
| 22 | 1 | byte offset through the 17-bit range subtracts and clamps into the beat slice |
| 22 | 3 | sequencer state through the push conditions to the write enable of the pack queue's 57 LUT RAM cells |
| 23 | 1, 2 | descriptor fields through the PLEN adder into the job queue's block RAM data |
| 23 | 3 | descriptor kind and byte count through the stream-length adders into `place_left` |
| 24 | 2 | input beat count through the raw-frame count and the retransmit end compare into the beat slice |
| 24 | 3 | input beat count through the take into the registered gather room |
| 24 | 1 | descriptor fields through the stream-length adders into `place_left`, 7.89 ns, within the target |

Most of the fixes move a decision one cycle earlier into a register. The packer's
block move no longer looks at the cipher's ready, which costs nothing because
the cipher never takes plaintext on two cycles in a row (`pt_ready` needs
`ct_valid` low, and every accepted block raises it). A queue memory is now written
on every cycle that its next slot is free, whether or not anything is pushed, and
the write pointer moves only on a push, so the write enable of a wide LUT RAM no
longer waits for the sequencer's decision. The seed spread is large, 6 to 15 MHz
within one netlist, so a single seed says little about one change.

Run 24 on seed 1 is the first to meet 125 MHz. Its log ends with these lines:

```
Info: 	              DP16KD:      17/    208     8%
Info: 	          TRELLIS_FF:    7520/  83640     8%
Info: 	        TRELLIS_COMB:   12972/  83640    15%
Info: Max frequency for clock 'clk': 126.76 MHz (PASS at 125.00 MHz)
```

### Logic size

TRELLIS_COMB of tx_port is 12,972 in run 24, against 12,745 in run 17. The
new update queue is 64 entries of 84 bits (tag, offset, ack and window). Left to
itself yosys put it in three DP16KD (run 18). In LUT RAM it takes 84 DPR16X4, the
84 more TRELLIS_RAMW of run 19, and we estimate about 450 TRELLIS_COMB from the
step between runs 18 and 19, which also carried other changes. The job word lost
33 bits, because only a CONT job that starts a run needs the saved data CRC and
only a START job needs the PSH bytes, so the job queue fits six DP16KD instead of
seven. The completion queue carries no unused field. The other queues were not
examined field by field.

### Not checked

The 125 MHz target is met on seed 1 of run 24 only. Seeds 2 and 3 of the same
netlist reach 111.68 and 113.19 MHz, so the target is not met in general. Each run
reports one worst path per seed, so the number of endpoints over 8 ns is not
known. The paths to cut next are the beat count of the builder-to-packer slice,
which still feeds both the gather room and the beat clamps, and the stream-length
adder into `place_left`, which can be registered like PLEN. The segmenter lies in
tx_back, and its timing with the pending register and the offset compare was not
run. The cipher's own share of
TRELLIS_COMB was not measured in these runs. The depth of the update queue
follows the argument in `tx_port.sv` and no testbench case fills it. One race
remains as it was before the fix: when a record commits at the end of a data
descriptor and the host posts an ACK of that connection later, the type byte and
tag of the record can reach the segmenter first, and a segment opening inside
them then carries the old acknowledgment. No smoke case covers it.

## 802.1Q tag and DSCP change

The tag change adds to tx_port the tag fields of the run entry (23 bits more
in the 4-entry segment queue), the BAD_VLAN check and the run-start
configuration check in the sequencer, and the raw-frame TPID check in the PDU
builder. Every run below used `flow/ooc.sh tx_port build/ooc/<dir> 125 <seed>
rtl/port/*.sv rtl/crypto/*.sv` on 2026-12-22 with Yosys 0.69 and
nextpnr-0.11.1, three seeds side by side. The first row repeats the release
figures from the files of d52e5aa, whose RTL is that of 0ca342d, and gives
them again to the hundredth.

| Run | Commit | Change | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|---|---|
| R | d52e5aa | release 1.0 | 123.12 | 130.14 | 127.19 | 12,067 | 6,740 | 260 |
| T1 | 3a48f81 | tag fields, checks and TPID check | 135.94 | 114.61 | 120.63 | 12,220 | 6,794 | 266 |
| T2 | 3a48f81 with the TPID part of 49b0990 in the working tree | TPID flags follow a registered beat pop | 121.79 | 123.84 | 114.05 | 12,118 | 6,795 | 266 |
| T3 | 49b0990 | the builder's own copy of the drop flag | 121.34 | 129.22 | 129.67 | 12,153 | 6,796 | 266 |
| T4 | 53a6846 | the builder's per-job registers out of the reset | 131.53 | 127.11 | 126.36 | 12,162 | 6,796 | 266 |

Every run used 22 DP16KD. The worst path of each seed:

| Run | Seed | Path |
|---|---|---|
| R | 1 | 8.12 ns (6.62 routing), job queue write pointer into its block RAM address |
| R | 2 | 7.68 ns (6.10 routing), drop flag into the clear of the builder's `this_abandoned` |
| R | 3 | 7.86 ns (6.39 routing), packer `window_wait` into the pack queue's read pointer enable |
| T1 | 2 | 8.73 ns (6.25 routing), builder state into the clear of `tpid_pending` |
| T1 | 3 | 8.29 ns (5.79 routing), builder state into the clear of `tpid_pending` |
| T2 | 3 | 8.77 ns (7.18 routing), drop flag through the job queue's valid and the stage valid into the clear of `skip_left` |
| T3 | 1 | 8.24 ns (6.47 routing), the builder's drop flag into the clear of `this_abandoned` |
| T3 | 2 | 7.74 ns (5.80 routing), builder state into the clear of the sequencer's `write_temp` |
| T3 | 3 | 7.71 ns (5.95 routing), completion queue output into the clear of `descriptor_hold` |
| T4 | 1 | 7.60 ns (5.83 routing), builder state into `data_crc` |
| T4 | 2 | 7.87 ns (6.21 routing), builder state into the enable of the sequencer state |
| T4 | 3 | 7.91 ns (5.92 routing), the sequencer's stream length into its registered check flags |

In T1 the builder cleared its TPID flags on the pop of a stage beat, and
synthesis built their synchronous reset from the builder state, the output
ready and the beat flags, so seeds 2 and 3 lost 15.5 and 6.6 MHz on that
path. The flags now follow a registered copy of the pop one cycle later. The
check needs them only on the second half of the second beat, and the first
half of that beat always lies between, so the late update is never seen
(T2). In T2 the worst paths went back to a path of the release, the shared
drop flag routed across the port into the builder's job-load clears. The
builder now has its own copy of the flag, a second register with the same
input, so it can be placed near the builder (T3).

On seed 1 of T3 the worst path was still a job-load clear of the builder,
now from its own drop flag, because the unconstrained `drop` input lets the
placer put that register anywhere. The builder's reset covered its whole
state machine, so every register that a job loads had the reset in its
enable and in its synchronous clear. Only the state, the run flags and the
data CRC need it. They now take the reset after the rest of the block, and
the per-job registers are loaded afresh by the next job, so what they do
during a reset does not matter (T4). T4 ends as follows on seed 3, its
lowest:

```
Info: 	          TRELLIS_FF:    6796/  83640     8%
Info: 	        TRELLIS_COMB:   12162/  83640    14%
Info: Max frequency for clock 'clk': 126.36 MHz (PASS at 125.00 MHz)
```

Every seed of T4 reaches 125 MHz, one more than at the release, and the
worst paths are back in the release's logic. The logic grew by 95
TRELLIS_COMB and 56 TRELLIS_FF, and the segment queue by 6 TRELLIS_RAMW.
The smoke set passes on 53a6846 (83 of 84, `smoke_handshake_frames` fails as
listed), and so do the 14 tagged cases `tag_*`, which were run from their
own branch with the model of the tag change merged.

The whole image, synthesized with `make synth pack`, grew from 71,977 to
72,937 TRELLIS_COMB (86 to 87 %), from 44,845 to 45,297 TRELLIS_FF and from
1,386 to 1,410 TRELLIS_RAMW, with 196 DP16KD in both (d52e5aa against
525b774, whose RTL is that of 53a6846). That is 240 TRELLIS_COMB a port,
more than the 95 of tx_port alone, and we did not find where the rest lies.

Not checked: only one worst path per seed was read, so the number of paths
above 8 ns is not known, and the port was timed alone with its ports
unconstrained. The full image was not placed and routed with the change.

## Packer output registers and accumulators without reset, 59cd28e

Run N's worst core clock path on seed 2 ran inside the packer of port 1, from
`ws_valid` through the emit decision (`dead`, `abandon_due`, the range test
`beat.high > beat.low`) into the clock enable of `ws_last`, with 0.31 ns of
slack. Commit 5bc4b1c loads `ws_data`, `ws_count`, `ws_last` and
`ws_abandon` whenever the stage can take a beat (`!ws_valid || ws_ready`),
because whatever they held is gone by then. Only `ws_valid`, `dead` and
`abandon_due` still wait for the decision, so `ws_valid` reaches the 38 data
registers through one LUT. Commit 59cd28e takes the reset off the GHASH
accumulator, which reloads with `clear` at each record start.

We ran `flow/ooc.sh tx_port build/ooc/tx_port_sSEED 125 SEED rtl/port/*.sv
rtl/crypto/*.sv` on two exported trees, 8f383ce (before, the RTL of release
1.1) and 59cd28e (after), three seeds side by side, with Yosys 0.69 and
nextpnr-0.11.1 on 2026-12-22. Every run exited with status 0.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| 8f383ce | 131.53 | 127.11 | 126.36 | 12,162 | 6,796 | 266 |
| 59cd28e | 135.59 | 132.19 | 134.97 | 12,169 | 6,796 | 266 |

The before figures are those of run T4 above to the hundredth, because
`git diff 53a6846 8f383ce -- rtl/port rtl/crypto` is empty. Both used 22 DP16KD.
The worst path of each seed, from the report's critical path:

| Commit | Seed | Path |
|---|---|---|
| 8f383ce | 1 | 7.60 ns (5.82 routing), builder `state` -> `run_abandoned` term -> `job_pop` (3 LUTs) -> header merge select (4 LUTs) -> `data_crc` |
| 8f383ce | 2 | 7.87 ns (6.21 routing), builder `state` -> `run_abandoned` term -> `job_pushed` -> sequencer next state (5 LUTs) -> sequencer `state` enable |
| 8f383ce | 3 | 7.91 ns (5.92 routing), sequencer `stream_length` -> `view_state` carry chain (4 CCU2C) -> 3 LUTs -> `check_flags` |
| 59cd28e | 1 | 7.37 ns (5.76 routing), packer `in_offset` -> 6 LUT and mux levels -> `stream_slice` pop -> `stream_slice.out_data` enable |
| 59cd28e | 2 | 7.57 ns (5.80 routing), completion `due_parked` -> status select (5 LUTs) -> `flags` -> `descriptor_hold` reset |
| 59cd28e | 3 | 7.41 ns (5.83 routing), `segment_queue` output -> `job_queue`, `pack_queue` terms -> sequencer `chunk_fills` (2 LUTs) -> sequencer `state` reset |

Every seed gains 4 to 9 MHz, which is more than a change of placement moved
this unit in the runs above, but none of the after paths goes through the
packer's emit stage, so the gain comes as much from the new placement as
from the shorter enable. The packer path of run N is a full-image path,
where the packer sits far from the segmenter that takes its beats, and out
of context it was never among the worst. Only the full image can show
whether its 0.31 ns of slack has grown.

Not checked: the full image with this change, hold, and any path but the
worst of each seed.

## At the release candidate, b806bb4

The reset tree gives tx_port four reset inputs (front, cipher, packer and
back copies) and a drop flag per region in place of one `flushing`
register. We ran the same `flow/ooc.sh tx_port ... 125 SEED rtl/port/*.sv
rtl/crypto/*.sv` on an export of b806bb4, seeds 1 to 3 side by side, while
the release run shared the machine.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 8f383ce | 131.53 | 127.11 | 126.36 | 12,162 | 6,796 |
| 59cd28e | 135.59 | 132.19 | 134.97 | 12,169 | 6,796 |
| b806bb4 | 131.11 | 133.30 | 120.24 | 12,135 | 6,799 |

| Seed | Path |
|---|---|
| 1 | 7.63 ns (5.85 routing), front region's `flushing` -> completion unit's status terms -> `descriptor_hold` reset |
| 2 | 7.50 ns (5.92 routing), sequencer `state` -> next state terms -> sequencer `state` reset |
| 3 | 8.32 ns (6.65 routing), packer `in_offset` -> 5 LUTs of the take decision -> `stream_slice` pop (LUT and mux) -> `stream_slice.out_data` enable |

Seed 3 misses 125 MHz on the path that seed 1 of 59cd28e already had at
7.37 ns, the packer's take decision into the stream slice's enable, here
with 6.65 ns of routing. No path goes through a reset copy. tx_port alone
therefore stays below a third of margin on one seed of three, which we
list. The full image's core clock is what the release rule judges, and it
met 93.75 MHz on every seed of run O.

## Take decision of the packer

Seed 3 of release 1.2 (b806bb4, above) missed 125 MHz by the packer's take
decision into the stream slice. The packer's input ready was the gather's state
decode, its fill and cap tests and a compare of the slice's beat count with
`in_offset + room`. The stream slice turns that ready into the pop that enables
its 36 output registers, and the same enables take the builder's output valid
through the slice's push. `flow/logic_depth.py` counts LUT levels to a pin of
chosen flip-flops in the Yosys netlist, a PFUMX counted with the LUTs it joins.
On b806bb4 it finds six levels from `packer.in_offset` and six from the builder's
CRC flags to the enables of `stream_slice.out_data`.

The ready now selects, by the slice's beat count, one of five registered accept
flags (`accept[n]` is set while the gather is open and n <= `in_offset + room`).
The same select gives the head-done test. After a take of b bytes the flags are
bits of eight registered-input tests (content and block room for b + n bytes), so
no compare follows the take, and a record start loads them from its offset and
the low bits of its length. A simulation check compares the flags and the open
flag with their definitions on every cycle. In the builder the state is one-hot
and the output valid uses registered header-digest and TPID flags. Two other
paths that appeared in the runs were cut as well. The completion unit cleared a
failed descriptor's payload through the synchronous reset of the 128 held
registers, driven from the status terms, and now clears it from a registered flag
as the message leaves. The packer's cut distance had the position adder and a
33-bit subtraction in series. It is now counted down like the range distances,
with the beat push selecting after the subtraction, and loaded over two cycles
when the cut is set, so the cut counts one cycle later than before.

Every run below used `flow/ooc.sh tx_port build/ooc_<run>_s<seed> 125 <seed>
rtl/port/*.sv rtl/crypto/*.sv` on 2026-12-23 with Yosys 0.69 and nextpnr-0.11.1,
three seeds side by side on a shared machine. K1 was run on an export of d2d634a
with only `record_packer.sv` of 5b4e70f laid over it. The sequencer of d2d634a
gives every record inner type 0, so the packer's type register is constant in
these netlists. A run of 7f21597 was stopped before routing, and the record of a run of 013cc66 was not kept, so neither is listed.

| Run | Commit | Change | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF | Levels, packer / builder |
|---|---|---|---|---|---|---|---|---|
| R | b806bb4 | release 1.2 (section above) | 131.11 | 133.30 | 120.24 | 12,135 | 6,799 | 6 / 6 |
| K0 | d2d634a | before this change | 126.01 | 128.95 | 129.30 | 12,127 | 6,799 | 5 / 5 |
| K1 | d2d634a + packer of 5b4e70f | open flag and limit registered | 124.49 | 126.81 | 111.30 | 12,189 | 6,804 | 3 / 7 |
| K2 | 5b4e70f | K1 with the inner type, the CONTROL job and the completion fields | 116.20 | 121.58 | 125.47 | 12,258 | 6,814 | 5 / 7 |
| K3 | becab52 | builder state one-hot | 126.09 | 119.76 | 124.19 | 12,267 | 6,821 | 5 / 5 |
| K4 | 6bca78b | completion zero flag, cut distance counted down, accept flags, builder flags | 118.48 | 116.14 | 112.20 | 12,446 | 6,865 | 4 / 5 |
| K5 | 12364a6 | accept flags per take, beat push after the subtractions | 116.35 | 125.60 | 124.04 | 12,526 | 6,862 | 5 / 6 |
| K6 | 6984604 | accept flags from eight content and room tests | 123.18 | 129.58 | 126.82 | 12,598 | 6,862 | 5 / 5 |
| K8 | b222470 | the packer branch's last RTL, no carry chain into the accept flags | 118.93 | 129.74 | 133.16 | 12,478 | 6,862 | not counted |

Fmax is the last `Max frequency for clock 'clk'` of each log in MHz. Every run
used 22 DP16KD and 266 TRELLIS_RAMW. The levels are the most from any packer
register and from any builder register to the enables of
`stream_slice.out_data`, counted on seed 1's netlist (the same for every seed).

The worst path of each seed, from `flow/path_cells.py` on the run's report:

| Run | Seed | Path |
|---|---|---|
| K0 | 1 | 7.94 ns (6.17 routing), queue write data through the sequencer's `run_closing` terms to the sequencer state |
| K0 | 2 | 7.76 ns (5.12 routing), packer `content_left` through the cap and room after the take into `room` |
| K0 | 3 | 7.73 ns (6.44 routing), sequencer state through the queue push data into the pack queue's LUT RAM |
| K2 | 1 | 8.61 ns (6.84 routing), completion queue head through the status terms into the reset of `descriptor_hold` |
| K2 | 2, 3 | 8.22 and 7.97 ns, builder state through its output valid and the slice push into the enable of `data_left` |
| K4 | 1, 2 | 8.44 and 8.61 ns, packer `content_left` through the room after the take into `limit` and `accept` |
| K4 | 3 | 8.91 ns (6.14 routing), packer output state through the beat count and the push into the `to_cut` chain |
| K6 | 1 | 8.12 ns (6.00 routing), job queue valid through `job_pushed` into the sequencer's write registers |
| K6 | 2, 3 | 7.72 and 7.89 ns, packer output state through the beat count into the `to_cut` chain |
| K8 | 1 | 8.41 ns, into the sequencer's `stream_length` |

No run after K0 has the take decision as its worst path, and neither has K0,
whose RTL in `rtl/port` differs from b806bb4 only in the package and one
sequencer line, so the path of run R did not recur on the same logic. The
seeds of one netlist spread by up to 15 MHz, and a change of a few LUTs moves
the worst path to unrelated logic (K1 against K0), so these three seeds can't
show a gain of the take decision itself. The level counts vary as well,
because ABC maps the slice's pop, its push and the packer's ready as one
function. The accept select takes one level, and the slice's own pop, push and
enable logic takes three or four, which no change to the packer removes. Loading
the slice's output register whenever it can take a beat (`pop || !out_valid`),
like the packer's output stage, would take the push and with it the builder out
of those enables, but `port_skid` is shared with the host interface and was left
as it is.

Not checked: the full image with these changes, hold, and any path but the
worst of each seed. Control records (types 21 and 22) and the key update due
flag were not in any netlist or top-level case run here.

## Beat count into the cut distance

At 0720c06 seed 3 missed 125 MHz by the packer's cut distance. The beat count of
the output side (`record_count`) is a LUT on the output state, the header flag and
`ct_count`, and it fed the 33-bit subtraction `cut_base - (cut_step +
record_count)` that loads `to_cut` in the cycle after the cut is set, as well as
the plain count-down of `to_cut` and the 32-bit position adder. The report of that
seed shows the beat count's LUT 1.58 ns away from the first carry cell:

```
Info:   clk-to-q  0.40  0.40 Source packer.ct_count_TRELLIS_FF_Q.Q
Info:    routing  0.99  1.38 Net packer.ct_count[0] (25,28) -> (30,26)
Info:      logic  0.18  1.56 Source packer.record_count_LUT4_Z.F
Info:    routing  1.58  3.14 Net packer.record_count[0] (30,26) -> (22,17)
ERROR: Max frequency for clock 'clk': 118.12 MHz (FAIL at 125.00 MHz)
```

The beat count now reaches only the low three bits. The position and the cut
distance are computed from registers twice, as they are and with a step of 8
(`position[31:3] + 1`, and `cut_from - cut_owed - 8` beside `cut_from - cut_owed`,
where `cut_from` and `cut_owed` are `cut_base` and `cut_step` in the cycle after
the cut is set and `to_cut` and zero otherwise). The beat count is added to or
taken from the three low bits in LUTs, and the carry or borrow of that small sum
picks the upper bits. The wire stream and the cut are the same as before. A
simulation check compares the position and `to_cut` on every cycle with the plain
sums of the old code. The two distances of the retransmit range (17 bits) and
`ct_left` (16 bits) still subtract the beat count in a carry chain.

Both runs used `flow/ooc.sh tx_port build/ooc_sN 125 N rtl/port/*.sv
rtl/crypto/*.sv` on 2026-12-23 with Yosys 0.69 and nextpnr-0.11.1, three seeds
side by side on a shared machine, each on a clean export of its commit.

| Commit | Change | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| 0720c06 | before | 127.45 | 126.18 | 118.12 | 13,208 | 7,032 |
| 15e5095 | beat count into the low three bits only | 128.45 | 128.50 | 125.09 | 13,133 | 7,032 |

Fmax is the last `Max frequency for clock 'clk'` of each log in MHz. Both
used 22 DP16KD and 268 TRELLIS_RAMW. The worst path of each seed, from
`flow/path_cells.py`:

| Commit | Seed | Path |
|---|---|---|
| 0720c06 | 1 | 7.85 ns (5.96 routing), job queue valid through `job_pushed` and the builder's `tpid_seen` into the sequencer's `cached_state` |
| 0720c06 | 2 | 7.93 ns (5.54 routing), packer `ct_count` through `record_count` into the `to_cut` chain |
| 0720c06 | 3 | 8.47 ns (6.14 routing), packer `ct_count` through `record_count` into the `to_cut` chain |
| 15e5095 | 1 | 7.78 ns (6.31 routing), `stream_slice.out_data` through packer `in_offset`, builder state and the slice's pop into `stream_slice.out_data` |
| 15e5095 | 2 | 7.78 ns (6.31 routing), builder `current` through `stage_header` and the result queue's push data into the enable of `builder.burst_rest` |
| 15e5095 | 3 | 7.99 ns (6.52 routing), the same path as seed 1 |

Every seed now meets 125 MHz, seed 3 by 0.09 MHz. Its worst path is the take
decision into the stream slice from the section above, where most of the levels
are the slice's own pop and enable logic. The chain names in the report carry the
name of an unrelated net (`info_queue.out_valid`), so the path was read from
the source lines that the report gives for each carry cell
(`record_packer.sv:530`).

At 15e5095 `make lint` is clean, the 16 unit testbenches pass, and the smoke set
gave 132 passes and 3 failures (smoke_exchange_cut, smoke_exchange_lock_loss and
smoke_slot_write_racing_switch). Those three fail at 9680ba1 as well, with the
same compare and receiver logs, and none of them is in the known misses. The new
check was seen to fail on smoke_burst_mismatch with the borrow left out of the
cut distance and with the carry left out of the position.

Not checked: the full image with this change, hold, and any path but the worst
of each seed.

## Record ledger and parking queue

The parking queue in `tx_completion` and the record ledger in `tx_port` (8bedccc)
took tx_port from 128.45 / 128.50 / 125.09 MHz at 15e5095 down to 121.01 /
104.57 / 111.64 MHz. Every worst path was short in logic and long in routing,
because the ledger and its queues sit by the completion unit while the packer
and the sequencer lie elsewhere. Seed 2 had the whole record completion pop in
one cycle, from the record completion queue's output through `cpl_ready`,
`take_record` and the ledger pop into `head_load` and the 69 enables of
`ledger_head`:

```
Info:   clk-to-q  0.40  0.40 Source record_completion_queue.pop_data_TRELLIS_FF_Q.Q
Info:    routing  2.87  3.26 Net cpl_ready_LUT4_C_Z_LUT4_Z_D[1] (29,35) -> (89,35)
Info:    routing  2.27  9.56 Net entry_pop (86,49) -> (64,32)
Info:      setup  0.00  9.56 Source ledger_head_TRELLIS_FF_Q_68.CE
```

Seed 3 went from the queue's full flag across the port into the packer's tag
decision and back with `record_done_push` into `records_queued` (8.96 ns), and
seed 1 from `jobs_waiting` through the zero compare of `builder_idle` into the
sequencer's `cached_state` reset (8.26 ns).

We put two `port_skid` slices on the record path. One sits between the record
view and the completion unit, so the completion unit pops only a register and
the ledger pop is the slice's push. The other carries the packer's abandoned
flag into the record completion queue, so the packer's full input is a flop.
The second one is reset with the queue and not by the drop, and `ledger_only`
and the drained condition wait for both slices to be empty. The zero tests of
the job count and the landed count are now registered beside the counts. After
the rebase onto 44ac685 the shared drop flag into `record_due` and the head
reload in the pop's cycle were the worst paths on all seeds. The ledger head now
has its own drop flag, and it reloads only once it is empty, a cycle after its
pop. A record report can then leave every other cycle, and the packer needs at
least six cycles for a record. Record completions leave a cycle or two later,
and nothing else changes at the unit's ports.

Every run used `flow/ooc.sh tx_port build/ooc_<run>_s<seed> 125 <seed>
rtl/port/*.sv rtl/crypto/*.sv` on 2026-12-23 and 24 with Yosys 0.69 and
nextpnr-0.11.1, three seeds side by side on a shared machine. Runs A and B used
8bedccc with the change laid over it, the trees of d5d618a and 2818dfd before
their rebase onto 44ac685.

| Run | Tree | Change | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| base | 8bedccc | ledger and parking queue | 121.01 | 104.57 | 111.64 | 13,796 | 7,229 |
| A | 8bedccc + d5d618a | record slices, registered job zero test | 129.87 | 132.07 | 126.69 | 13,964 | 7,528 |
| B | 8bedccc + 2818dfd | registered landed zero test | 128.72 | 125.16 | 129.43 | 13,957 | 7,529 |
| C | 2818dfd | run B rebased onto 44ac685 | 117.16 | 123.20 | 119.20 | 13,908 | 7,529 |
| D | d5d1d03 | ledger head's own drop flag | 127.98 | 118.32 | 121.68 | 13,942 | 7,530 |
| E | 23bf632 | head reloads only once empty | 128.17 | 125.68 | 117.34 | 13,927 | 7,530 |

Fmax is the last `Max frequency for clock 'clk'` of each log in MHz. Every run
used 23 DP16KD. The worst path of each seed, from `flow/path_cells.py`:

| Run | Seed | Path |
|---|---|---|
| A | 3 | 7.89 ns (6.21 routing), `landed` through the zero compare and `head_load` into `ledger.pop_data` |
| B | 1 | 7.77 ns (5.30 routing), job queue head into the builder's `zero_left` |
| B | 2 | 7.99 ns (6.22 routing), packer `out_state` through the cipher's `key_ready` into packer `fill` |
| C | 1, 2, 3 | 8.53, 8.12 and 8.39 ns, `flushing` through `record_due` and `head_load` into `ledger_runs.pop_data` |
| D | 2, 3 | 8.45 and 8.22 ns, `head_valid` and the queue's `out_valid` through `head_load` into `ledger_runs.pop_data` |
| E | 1 | 7.80 ns (6.02 routing), `jobs_none` through the sequencer's push terms into its state |
| E | 2 | 7.96 ns (6.28 routing), packer `content_left` through the builder's `data_short` into packer `room` |
| E | 3 | 8.52 ns (6.84 routing), packer `out_state` through the beat slice and `beat_bytes` into `cut_step` and `to_cut` |

On E no worst path is in the ledger or record logic. Seed 3 misses 125 MHz by
the packer's cut distance, the path of the section above, placed from (36,69)
to (70,83). 44ac685 itself was not run, so how much of the step from B to C
comes from the sequencer and host changes merged there is not known. The seeds
of one netlist spread by up to 11 MHz here as well.

At 23bf632 `make lint` is clean and the smoke set passes, 145 of 145
(`TB_BUILD=build/tb bash tb/top/run_set.sh smoke 3`). The 16 unit testbenches
pass at 2818dfd, and none of them contains `tx_port`. Not checked: the full image, hold, any path but the
worst of each seed, and the drain time-out's message count, which does not
include the two records that the report slice can hold.

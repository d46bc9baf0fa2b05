# Long paths of run D cut at their cause

Run D of runs/pnr-full.md missed the host clock on every seed, the core clock
on seed 2, tx_clk on seeds 1 to 3 and the receive clocks of ports 1 and 2 on
some seeds. We read the critical path of every clock in its four logs and cut
each at its cause. Each changed unit was then placed and routed alone with
`flow/ooc.sh` at 166 MHz, a third above the 125 MHz of its fastest clock, on
seeds 1 to 3. All runs were made on 2026-12-21 with yosys 0.69 and nextpnr-ecp5
0.11.1. "Before" is commit d523221 and "after" the commit named in the table.

## Causes and fixes

Host clock. Seeds 3 and 4 started in a receive FIFO's EBR, read without an
output register, and ran through the upstream arbiter's header select into
the registered header:

    clk-to-q  4.26  4.26 Source lane[1].receive.fifo.memory.0.1.DOB5
       setup  0.00  8.50 Source host_interface.upstream.chosen_header_TRELLIS_FF_Q_61.M
    4.82 ns logic, 3.69 ns routing

Seed 2 went the other way, from a receive FIFO's `up_valid` through the
arbiter's start decision and `up_ready` back into the FIFO's read issue
(8.85 ns). The receive FIFO now reads into a three-entry queue of flip-flops
whose head is its output, and it issues a read from registered counts alone,
so the arbiter sees flip-flops and its ready reaches only the queue (commit
fa30e0c). Three entries keep one beat a cycle with the read latency. The
arbiter now takes a stream's header from the same select as the stream's
beats, which also removes a 64-bit select (commit e568ffc). Seed 1 ran from a
completion FIFO's read pointer through the compare that tells whether an entry
waits and back to the pointer's enable, 6.92 ns of it routing. That flag is
now registered from the next read pointer in every crossing FIFO (commit
2bb8da5).

Receive clocks. On every seed the worst path decoded the synchronized gray
read pointer (a chain of nine xors), subtracted it from the fill pointer and
drove the EBR write enable across 1.66 ns of routing (8.38 ns on port 2,
seed 1). The decoded pointer and both room checks are now registered, the
room checks from the next values of the writer's own pointers, so they stay
exact for the writer and conservative by one more cycle for the reader (commit
fa30e0c).

tx_clk. The run D netlist still compared the byte counter with the frame
length on the way into the FCS, which commit 31e6b1c had already moved a byte
ahead. At commit d523221 the FCS update still took its byte straight from the
byte select behind the buffer's read data. Every line byte now passes one register, and
the FCS takes its input from there. The FCS bytes are chosen in the same
stage, once the last data byte has gone in, so the wire is one tx_clk later
and otherwise unchanged (commit e0dbf96). A full run of commit d523221 then
showed that the worst tx_clk path on all four seeds was not the FCS but the
end-of-frame compare of the byte counter with the last byte index into the
MAC's state register (7.39 to 8.10 ns, 5.49 to 6.62 ns of it routing). That
flag is now also set a byte ahead (commit a93c555).

Core clock. Seed 2 ran from the builder's data count through the staging
FIFO's ready into its read address across the die (9.78 ns, 7.67 ns routing).
An EBR read in a crossing FIFO is now issued from the registered hold count
only, so the reader's ready reaches only the hold queue. The staging FIFOs
have three hold entries and keep one beat a cycle, which the builder needs when
it discards plaintext ahead of a retransmit range. The descriptor queues keep
two entries and now read two entries in three cycles, which costs at most two
core cycles a descriptor (commit 2bb8da5).

## Results

The figures are nextpnr's routed maximum frequencies. Every run exited with
status 0.

| Unit | RTL | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| `rx_fifo` rx_clk | before | 176.43 | 172.29 | 178.28 | 537 | 244 |
| `rx_fifo` rx_clk | fa30e0c | 189.65 | 178.06 | 185.43 | 691 | 455 |
| `rx_fifo` host clock | before | 188.29 | 188.93 | 190.73 | | |
| `rx_fifo` host clock | fa30e0c | 178.00 | 175.72 | 179.95 | | |
| `tx_mac` | before | 203.67 | 192.64 | 203.21 | 427 | 113 |
| `tx_mac` | e0dbf96 | 227.79 | 221.29 | 206.44 | 363 | 127 |
| `tx_mac` | a93c555 | 222.57 | 211.24 | 220.56 | 346 | 128 |
| staging FIFO read side | before | 185.25 | 184.57 | 184.50 | 318 | 360 |
| staging FIFO read side | 2bb8da5 | 180.05 | 180.64 | 180.64 | 400 | 426 |
| staging FIFO write side | before | 206.61 | 217.25 | 202.43 | | |
| staging FIFO write side | 2bb8da5 | 209.78 | 190.99 | 195.01 | | |
| `desc_crossing` core clock | before | 180.02 | 181.39 | 183.05 | | |
| `desc_crossing` core clock | 2bb8da5 | 179.95 | 183.39 | 178.57 | | |
| `desc_crossing` host clock | before | 233.48 | 196.39 | 225.78 | | |
| `desc_crossing` host clock | 2bb8da5 | 222.17 | 214.82 | 202.68 | | |
| completion FIFO read side | before | 308.26 | 298.69 | 312.99 | | |
| completion FIFO read side | 2bb8da5 | 254.26 | 243.90 | 225.63 | | |
| completion FIFO write side | before | 263.37 | 248.08 | 246.85 | | |
| completion FIFO write side | 2bb8da5 | 214.45 | 204.21 | 208.29 | | |
| `host_upstream` | before | 186.60 | 184.91 | 194.44 | | |
| `host_upstream` | e568ffc | 179.76 | 174.52 | 174.64 | | |

The FIFOs were run as `async_fifo` with the image's parameters given to
`read_slang` through the file arguments of `flow/ooc.sh` (`-G WIDTH=65 -G
ADDR_BITS=11 -G BLOCK=1 -G HOLD=3` for staging, `-G WIDTH=192 -G ADDR_BITS=4
-G BLOCK=0` for completions). Alone, every unit closes above 166 MHz before
and after, because its inputs and outputs are untimed and the placer keeps it
compact. The paths above were long in the image because both ends sat far
apart, so these runs show that the changes add no new long path inside a unit,
not that the image now closes. The arbiter's worst path after the change runs
from `active` through the receive select to the output stage (5.57 to 5.73 ns).

## Tests

At commit 005aa78 `make lint`, `make units`, `make pytest` and `make mutants`
pass, and `bash tb/top/run_set.sh smoke` passes 26 cases with the 13 listed
misses failing as listed. The long cases full_rx_1g, full_retransmit_mix and
full_4k_reads pass all four steps at 100.00 % of line rate on every port. At
commit a93c555 lint, the smoke set and full_rx_1g were run again with the
same results.
full_rx_1g still carries its 285,280 bytes of received frames (1.08 Gb/s over
its 2,118 us of transmit) and ends with 53,532 upstream beats and 1,169 grants,
against 53,826 and 1,164 at commit d523221.

To see that these cases notice a fault in the changed logic, we planted one in
a copy of each unit and ran one case on it. Each case failed its comparison
with the model:

| Planted fault | Case | Result |
|---|---|---|
| `tx_mac` picks the FCS byte one position late | smoke_mixed_ports | compare and receiver fail |
| `tx_mac` sets the last-byte flag a byte late | smoke_mixed_ports | compare and receiver fail |
| `rx_fifo` writes a fetched word into the queue ignoring a pop in the same cycle | smoke_rx_traffic | compare fails |
| `async_fifo` hold queue does the same | smoke_mixed_ports | testbench, compare and receiver fail |
| `host_upstream` selects stream beats by the chosen source instead of the current one | smoke_rx_traffic | compare fails |

## tx_port out of context

`flow/ooc.sh tx_port ... 125 SEED rtl/port/*.sv rtl/crypto/*.sv` on commit
d523221 (this branch does not change rtl/port or rtl/crypto), seeds 1 and 2
side by side and seed 3 after them:

| Seed | Fmax (MHz) | TRELLIS_COMB | Worst path |
|---|---|---|---|
| 1 | 121.52 | 13,050 | slice output through the packer's take into `room`, 2.29 ns logic, 5.94 ns routing |
| 2 | 124.86 | 13,050 | the same, 2.32 ns logic, 5.69 ns routing |
| 3 | 112.21 | 13,050 | the same, 2.29 ns logic, 6.62 ns routing |

    ERROR: Max frequency for clock 'clk': 112.21 MHz (FAIL at 125.00 MHz)

On every seed the path starts at the builder's beat count in `stream_slice`,
forms `available` and `take`, subtracts `take` from the low bits of the
remaining length, recomputes the cap and then `room_of(fill + take, cap)` into
`room`, two carry chains and ten LUT levels in one cycle. In the full image
the core clock's worst path of run D seed 1 was instead the sequencer's state
through the pack queue's write data into its LUT RAM (10.28 ns, 8.63 ns
routing). Neither file is changed here. With the notice queue in block RAM
(commit 005aa78) the three seeds reached 123.41, 119.43 and 120.19 MHz on the
same packer path, which is within the spread of the seeds.

## tx_port at 125 MHz after the packer changes

The port was placed and routed again with
`flow/ooc.sh tx_port OUT 125 SEED rtl/port/*.sv rtl/crypto/*.sv` on seeds 1
to 3, on commit 4285c8f and after the packer changes. Commit 3401bf8 was run
on seed 1 only, as a step on the way. All runs used
yosys 0.69 and nextpnr-ecp5 0.11.1 on 2026-12-21.

| RTL | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | DP16KD | Worst path |
|---|---|---|---|---|---|---|
| 4285c8f | 103.30 | 108.91 | 107.75 | 13,476 | 19 | input slice count through the take, remaining length and fill into `room` (all seeds) |
| 3401bf8 | 121.91 | | | 12,901 | 19 | input slice count through `candidate_count` into the position adder |
| fa7a513 | 117.80 | 113.33 | 110.01 | 12,009 | 22 | seed 1: sequencer state through the job and pack pushes into the ledger's write pointer; seeds 2 and 3: the sequencer's descriptor checks into `fail_code` |

The run on 4285c8f failed on the path that the earlier runs found, now with
more routing (7.29 ns of 9.68 ns on seed 1):

    clk-to-q  0.40  0.40 Source stream_slice.out_data_TRELLIS_FF_Q_1.Q
       setup  0.00  9.68 Source packer.room_TRELLIS_FF_Q.DI
    2.39 ns logic, 7.29 ns routing

The take depends on the beat count of the input slice, and the next cap and
the next room were formed from the take in series: the remaining length less
the take, the cap from its low bits, the fill plus the take and `room_of`.
Commit 3401bf8 forms the cap and the room for each of the five possible takes
from registers alone, and the take only selects one of them. The next worst
path on seed 1 then ran from the same slice count through `candidate_count`,
whose raw-frame input is the slice count, into the 32-bit position adder,
although the position never moves on a raw beat. With a count of record beats
taken from registers only (a build-area step, committed with the next change),
seed 1 reached 115.74 MHz on a new worst path, from
`abandon_point` through the 33-bit distance to the cut and its clamp into the
beat slice. That distance is now a register, loaded from the position of the
next cycle, and the cut takes effect from the second cycle after it is set,
when the register has caught up (commit 6337298). The packer's own
comment gives the reason this is safe: no beat at or past the cut can be a
candidate so soon, because ciphertext follows the gathering of its content.
A simulation check in `record_packer` stops the testbench if such a beat is a
candidate in that first cycle. To see it fire, we set a cut at the record's
start 96 content bytes into every record of smoke_straddle, in a copy of the
packer, and the check stopped the testbench:

    %Error: record_packer.sv:457: Assertion failed in tb_top.dut.lane[1].transmit.packer:
    record_packer: beat at 77 reaches the cut at 0 before the cut distance is known

The check stayed silent in every smoke and long case at commit 6337298. Moving
only the cut point, or only setting it 40 cycles late, did not make a beat a
candidate in that cycle in smoke_burst_mismatch or cx_mismatch_mid_run, because
the output side was waiting for ciphertext each time. The check covers the
cases that were run, and the reason above covers the rest. There is no formal
proof. The last row also has the update queue in block RAM
(commit fa7a513), which together with the cut register took the placed port
on seed 1 from 12,885 to 12,009 TRELLIS_COMB.

No packer path is left among the worst paths, but the port does not yet close
at 125 MHz. Seed 1 runs from the sequencer's state through the job queue's push
data and `mark_only` to `pack_push` and the ledger's write enable (8.49 ns,
6.83 ns routing). Seeds 2 and 3 run from `taken_header` through the length and
range compares of the descriptor check into `fail_code` (8.82 and 9.09 ns,
6.09 and 6.32 ns routing):

    clk-to-q  0.40  0.40 Source sequencer.taken_header_TRELLIS_FF_Q_25.Q
       setup  0.00  9.09 Source sequencer.fail_code_TRELLIS_FF_Q_2.M
    2.77 ns logic, 6.32 ns routing

We tried registering the four compares of the check in a build-area copy of
the sequencer. Because the last context word carries `cached_left`, that copy
added a state between the context load and S_CHECK, one core cycle for every
descriptor that loads its context. smoke_link_flap then failed its context
check (22 answers from the word banks against the 33 the model expects), so the
extra cycle moves a drop race that the case pins down, and the change was not
kept. Seed 2 of that copy reached only 110.67 MHz anyway, on a path from the
sequencer's state through `settle_return` back into the state (9.04 ns, 7.37 ns
routing). The ledger push could be registered a cycle later, because no record
completion comes back that soon, but the ledger's full flag would then need one
more entry of margin and the drop path reads its empty flag. The sequencer's
state decode and its pushes are what is left to cut for 125 MHz.

## Not checked

Hold time, which nextpnr-ecp5 does not report. The crossing delays of these
netlists, because flow/crossing_report.py runs on the routed image. The image
as a whole, which is in runs/pnr-full.md. No multicycle path was added, so
none needed a proof.

## Sequencer: one-hot state and registered ledger push

We placed and routed the port again with
`flow/ooc.sh tx_port OUT 125 SEED rtl/port/*.sv rtl/crypto/*.sv`, seeds 1 to 3
side by side, on commit ffc1251 and after each step below, and on seeds 4 to 6
for the first and the last commit. Sizes come from
`read_slang`, `synth_ecp5 -top tx_port` and `stat` of the flattened port with
its cipher, and the same for `tx_sequencer` alone, with LUTs counted as in the
floorplan document. All runs used yosys 0.69 and nextpnr-ecp5 0.11.1 on
2026-12-21. Only `tx_sequencer.sv` and the ledger in `tx_port.sv` were
changed, and `tx_port.sv` only where the ledger is written and read.

### Causes and fixes

At ffc1251 the worst path of seeds 2 and 3 started at the sequencer's state
register and ended at the job push, 8.84 ns on seed 3 with 7.16 ns of routing:

    clk-to-q  0.40  0.40 Source sequencer.state_TRELLIS_FF_Q_2.Q
     routing  1.77  3.48 Net job_in[214] (79,38) -> (65,54)
     routing  1.86  5.52 Net pack_in_LUT4_Z_B_LUT4_B_Z[2] (65,54) -> (79,43)
       setup  0.00  8.84 Source job_pushed_TRELLIS_FF_Q.DI

The state was a five-bit code, and synthesis shared its decodes between the
write data of the job, pack and completion queues and the push strobes. The
shared LUTs were placed by the queues, so the path went out to the job
queue's data and came back to the pushes. The ledger path of the last section
had the same cause. We first took the pushes from a one-hot copy of the state
(commit a13a66c). The same sharing then showed up in the next-state logic
(seed 1, 8.73 ns into the one-hot copy), so commit 5a87394 makes the state
itself one-hot and drops the binary code. Every decode is now one flip-flop.

The ledger push is registered (commit a13a66c). The ledger takes the record a
cycle after the commit, straight from the sequencer's commit registers, which
change only at the next commit. Its full flag follows the fill of the cycle
before, so with the extra cycle a push could land on a full ledger. Instead of
one more entry of margin, the sequencer holds a commit while the previous one
is still on its way in. Commits are at least five cycles apart (S_COMMIT,
three cycles of context writes, S_COMMIT_PUSH), so the hold never costs a
cycle and the ledger keeps its 16 entries. The drain check counts the
registered push as not empty. A record completion comes back only after its
record has passed the packer and the cipher, long after the extra cycle.

The descriptor check now registers one flag per error code in S_CHECK, and
S_BRANCH ranks the flags into `fail_code` and branches on any flag (commit
a13a66c). No state was added, so the descriptor timing that the link-flap case
depends on is unchanged, and each compare ends at its own flag. At ffc1251 the
check was the worst path of seed 6 (8.71 ns, 6.21 ns routing, see the
results). After the change it was not the worst path of any seed, so it has
no figure of its own.

The next sequencer paths were arithmetic in front of state changes. With the
one-hot copy, seed 3 ran from the descriptor's length through the end-of-PDU
compare and the stream-length adder into `place_left` (8.35 ns), and all three
seeds of commit 4614012 ran from `record_descriptors` through a carry chain
for `record_descriptors + 1` into the next state (8.09 to 8.43 ns). The stream
length is now registered on every cycle like PLEN and PDO (commit 4614012),
the descriptor limit is compared with a constant (commit 5a87394), and the
end-of-PDU flag is registered a cycle ahead of the stream length (commit
487f3a2), after seed 3 of 5a87394 still ran through it (7.98 ns). Every input
of these registers settles by S_CHECK, and the job is pushed three cycles
later at the earliest.

Seed 2 of a13a66c ran from the builder's state through `builder_idle` into the
sequencer's run end (8.52 ns). It did not come back as a worst path, and we
left it alone, because registering the idle flag moves every run end by a
cycle.

Seed 1 of d4d7f77 ran from the ledger's empty flag through `ledger_only`, the
flag that lets the ledger report a record on its own after a drop, into the
completion merge and its output register (9.07 ns, 7.59 ns routing, four hops
of 1.15 to 1.81 ns). The flag is now registered (commit 954ceeb). It is
cleared for the cycle after every pop, so it never shows an entry that the pop
took, and after a drop the ledger reports a record every other cycle instead
of every cycle. No record completion can arrive once the flag can be set,
because the packer is then in reset.

### The descriptor copy

The sequencer copies the descriptor from the descriptor queue's output
registers when it takes it, so both hold the same bits. Commit 1ada9c5 read
the body and the stamp at the head of the queue instead, popped the queue
with the descriptor's completion and kept only kind, flush, connection and
length. That saved 208 flip-flops a port and no LUTs, because the copy is
loaded through the flip-flops' clock enables and synthesis had already
removed the header bits that nothing reads.

The saving cost time. The queue starts its four reads for the next descriptor
only after the pop and shows it five cycles later, so the fetch no longer
overlapped the sequencer's work. The long cases showed it at commit 487f3a2:
port 3 of full_rx_1g reached 99.95 % of line rate (2,118.688 us against
2,117.664 us at a13a66c). A print in the testbench's PHY model found one gap
of 140 byte times before its fourth frame at 71.3 us, while the pipeline was
still building its lead, and no such gap at a13a66c. Every other
port of the nine long cases stayed at 100.00 %. The smoke set also lost
smoke_reset_mgmt_first (below). Commit d4d7f77 therefore puts the copy back,
with a comment on why it is there. The figures:

| Part | RTL | LUT4 | CCU2C | DPR16X4 | LUTs | FF |
|---|---|---|---|---|---|---|
| `tx_port` with cipher | ffc1251 | 8,535 | 777 | 259 | 10,607 | 7,550 |
| `tx_port` with cipher | a13a66c | 8,627 | 771 | 259 | 10,687 | 7,582 |
| `tx_port` with cipher | 1ada9c5, copy out | 8,633 | 771 | 259 | 10,693 | 7,374 |
| `tx_port` with cipher | 487f3a2, copy out | 8,635 | 777 | 259 | 10,707 | 7,392 |
| `tx_port` with cipher | d4d7f77, copy back | 8,671 | 771 | 259 | 10,731 | 7,600 |
| `tx_port` with cipher | 954ceeb | 8,658 | 771 | 259 | 10,718 | 7,601 |
| `tx_sequencer` | ffc1251 | 2,166 | 245 | 0 | 2,656 | 1,406 |
| `tx_sequencer` | a13a66c | 2,245 | 245 | 0 | 2,735 | 1,437 |
| `tx_sequencer` | 1ada9c5, copy out | 2,221 | 245 | 0 | 2,711 | 1,229 |
| `tx_sequencer` | 487f3a2, copy out | 2,262 | 245 | 0 | 2,752 | 1,247 |
| `tx_sequencer` | d4d7f77 and 954ceeb | 2,265 | 245 | 0 | 2,755 | 1,455 |

The one-hot state and the registered flags and lengths add about 100 LUTs and
50 flip-flops to the sequencer. The floorplan document's part table counts the
copy against the sequencer's LUTs, but by these figures its cost is flip-flops
only.

### Results

The figures are nextpnr's routed maximum frequencies at 125 MHz. 1ada9c5 was
not placed on its own, and 4614012 includes it.

| RTL | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | TRELLIS_FF | Worst paths |
|---|---|---|---|---|---|---|
| ffc1251 | 116.62 | 121.85 | 113.17 | 12,085 | 7,550 | seed 1 the input slice's count through the packer's take back into the slice; seeds 2 and 3 the sequencer's state into `job_pushed` |
| a13a66c | 114.50 | 117.36 | 119.77 | 12,161 | 7,582 | seed 1 the state through shared decodes into the one-hot copy; seed 2 the builder's state through `builder_idle`; seed 3 the length into `place_left` |
| 4614012 | 120.93 | 118.60 | 123.66 | 12,289 | 7,396 | `record_descriptors + 1` into the next state on every seed |
| 5a87394 | 135.91 | 129.68 | 125.34 | 12,165 | 7,391 | seed 1 the packer's `fill` into `place_bytes`; seed 2 the input slice into the packer's `in_abandon`; seed 3 the end-of-PDU compare into `stream_bytes` |
| 487f3a2 | 126.39 | 125.72 | 124.42 | 12,185 | 7,392 | seed 1 the completion queue's head into `tx_completion`; seed 2 the input slice into the packer's `to_cut`; seed 3 the builder's `data_left` into `zero_left` |
| d4d7f77 | 110.27 | 121.48 | 118.12 | 12,205 | 7,600 | seed 1 the ledger's empty flag through `ledger_only` into `cpl_message`; seeds 2 and 3 the packer's `in_offset` logic into the input slice's enable |
| 954ceeb | 128.57 | 116.74 | 124.58 | 12,192 | 7,601 | the packer's `room` or the input slice's count through `in_offset` into the input slice's enable, every seed |

Because the spread between seeds is as large as the changes, the first and
last commits were also run on seeds 4 to 6:

| RTL | Seed 4 (MHz) | Seed 5 (MHz) | Seed 6 (MHz) | Worst paths |
|---|---|---|---|---|
| ffc1251 | 109.58 | 123.26 | 114.81 | seed 4 the descriptor's length through the stream length into `place_left`; seed 5 the packer's take into `room`; seed 6 the descriptor check into `fail_code` (8.71 ns) |
| 954ceeb | 124.92 | 112.44 | 127.15 | seed 4 the cipher's key state through the packer into the pack queue; seed 5 the packer's `room` into the input slice; seed 6 inside `tx_completion` |

Over the six seeds the sequencer held the worst path on four at ffc1251 and on
none at 954ceeb, and the mean went from 116.55 to 122.40 MHz. Two of the six
seeds of 954ceeb meet 125 MHz. The port as a whole still misses it, now on
paths in the packer and its input slice (seeds 1, 2, 3 and 5), the cipher's
key hand-over and the completion merge, which this work did not change:

    ERROR: Max frequency for clock 'clk': 112.44 MHz (FAIL at 125.00 MHz)
    clk-to-q  0.40  0.40 Source packer.room_TRELLIS_FF_Q.Q
       setup  0.00  8.89 Source stream_slice.out_data_TRELLIS_FF_Q_2.CE
    1.67 ns logic, 7.23 ns routing

The spread between 5a87394, 487f3a2, d4d7f77 and 954ceeb comes from these
paths, which move with every placement, so whether the descriptor copy has
anything to do with the lower figures after d4d7f77 can't be told from these
runs.

### Tests

At 954ceeb, and before at d4d7f77, `make lint` passes,
`TB_BUILD=build/sim bash tb/top/run_set.sh smoke 3` passes all 65 cases, and
`run_set.sh full 3` passes all nine long cases with every port at 100.00 % of
line rate. On 954ceeb's RTL `make fourstate` passes with its planted unknown
caught, and `make synth` and `make pack` run clean (the LPF check passes, and
the packed image takes 71,539 TRELLIS_COMB, 85 %, and 196 DP16KD). Commit
0618af9 changes only comments, and lint and the smoke set passed on it again.

At 487f3a2, with the copy out, lint passed, the smoke set passed 64 cases and
failed smoke_reset_mgmt_first, and the long cases passed with port 3 of
full_rx_1g at 99.95 %. The smoke set at 1ada9c5 (two jobs) failed on the same
case and on nothing else, and that case run alone at a13a66c passed.

smoke_reset_mgmt_first failed its comparison on one register read,
FLASH_STATUS of 0x8 (aborted) against 0. A build of 5a87394 with a print in
the host registers showed why:

    [272.115 us] event mgmt_reset first
    [272.355 us] first transfer after a reset (management) placed
    [272415000] PROBE flash_start busy=0
    [272423000] PROBE flash_result busy=1 aborted=1
    [274079000] PROBE flash_result busy=0 aborted=0

After a management reset the flash controller reports one aborted result. The
case places a FLASH_COMMAND start in the first cycle after the reset, and here
the start reached the host registers one host cycle before the aborted result.
The registers took the aborted result as the command's own and dropped the
real one. With the slower descriptor queue the case's traffic, and with it the
reset, had moved by 16 ns (272.099 us at a13a66c), which swapped the two. The
race is in the flash status path and is still there at 954ceeb, where the
case passes because the order is the old one. Nothing in this work changes
it.

### Not checked

The image as a whole was not placed and routed, so these commits have no
full-size timing figure and no crossing or hold report. Hold is not reported
by nextpnr-ecp5 out of context. The `fail_code` path has no figure of its own
after the change. The drop cases of the smoke set exercise the ledger's
report after a drop, but no case was written for a full ledger. `make units`,
`make pytest`, `make coverage` and `make mutants` were not run, and no new
check was added. No multicycle path was added.

## tx_port with every change merged, 81c5ebd

With the sequencer changes and the queue and retransmit window cuts merged,
`flow/ooc.sh tx_port ... 125 SEED` on commit 81c5ebd gave 117.16, 128.58 and
119.95 MHz on seeds 1 to 3, so one seed of three reaches 125 MHz. None of the
worst paths is in the sequencer's push logic any more. Two run from the
builder's state and merge flag into the reset of its skip and tail counters,
and one from the job count into the sequencer's cached state:

    seed 1  8.53 ns (6.45 routing)  builder.merge_pending -> builder.skip_left (LSR)
    seed 2  7.78 ns (5.84 routing)  jobs_waiting -> sequencer.cached_state (LSR)
    seed 3  8.34 ns (6.26 routing)  builder.state -> builder.tail_left (LSR)

All three end in a flip-flop's synchronous reset input, which synthesis
built from a decode of the state. Moving those clears into the data path, or
registering the decode a cycle ahead, is the next step. The full image
meets the core clock on every seed of runs G and H, so the port's margin out
of context is short of a third, not of the clock.


## tx_port at 0ca342d

The PDU builder keeps `data_left <= 4` as a register and steps its count by
four or to zero from it, so neither the staging FIFO's pop nor the count
waits for a 16-bit compare. `flow/ooc.sh tx_port ... 125 SEED` on commit
0ca342d gave 123.12, 130.14 and 127.19 MHz on seeds 1 to 3 (12,067
TRELLIS_COMB on seed 1), so two seeds of three reach 125 MHz. The worst
paths are now mostly routing and no longer end in the builder:

    seed 1  8.12 ns (6.61 routing)  job_queue.write_pointer -> job_queue block RAM
    seed 2  7.68 ns (6.10 routing)  flushing -> builder.this_abandoned
    seed 3  7.86 ns (6.39 routing)  packer.window_wait -> pack_queue.read_pointer

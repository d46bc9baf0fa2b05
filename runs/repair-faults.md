# Two faults in the repairs of release 1.3's faults

Both faults were seen at the pins on 16bf45c, whose RTL carries the repairs
of release 1.3's nine faults (`runs/release-1.3-faults.md`). They were fixed
at 7b32df8 (DR-123 and DR-124), before the image was laid out again.

## Records lost with the segment that a mismatch cut drops

The port paired the segmenter's count of records whose last byte lies in a
committed segment with the ledger head, on the rule that every record the
packer passes whole lands. A burst mismatch whose cut P falls inside a
segment drops that segment, and with it the end of any record that ends in
it before P. The packer had passed such a record whole, so the ledger head
waited for a landing that never came and then took the next record's
landing for it. With M = 64 and MSS 100, record 1 (wire bytes 86 to 171)
ends in the segment of bytes 100 to 199 that the cut at 197 drops. It was
reported without the abandoned flag, and from then on every record
completion of the port came one landing early, the last one never.

The segmenter now counts the record ends of the open segment that the cut
drops (`records_lost`), and the port reports that many records abandoned
after the landed ones it has counted. The segmenter starts no further run
until they have been reported, so no landing of a later run is counted
ahead of them. The model abandons every record that ends past the last
segment sent, and the specification's Burst mismatch step 2 says the same.

## A data completion released across a commit

A commit inside a descriptor set the sequencer's release count to every
data descriptor taken, the one being placed included. When bytes of that
descriptor were still to be placed, they went into the next record, and
the descriptor's completion left once the next data descriptor was taken
and the builder had passed its bytes, before that record committed and, in
a longer run, ahead of ACKs taken after it. The count now leaves the
descriptor out while bytes of it are still to be placed, so it is released
by the commit of the record that holds its last bytes. `place_left` now has
a reset, because the first commit after a reset reads it.

The testbench gained a check for this rule. The model writes, for every
held data completion, the descriptor whose taking commits the record that
holds its last bytes (`H` lines, `doc/verification.rst`), and the
testbench fails a case when that completion arrives before the descriptor
was sent, or never meets its hold by the end of the case. In the smoke set
1,174 of 1,183 holds met their completion and passed, the other 9 were
ended by drops, and in the full set all 3,988 passed (16bf45c with the new
checks, before the fix).

## Cases

The cases were run with the testbench, model, receiver and cases of the
fix on the RTL of 16bf45c and of 7b32df8 (`tb/top/run_case.sh`).

| Fault | Case | RTL of 16bf45c | RTL of 7b32df8 |
|---|---|---|---|
| A record that ends in the segment a mismatch cut drops is reported as sent, and later record completions shift by one | `smoke_mismatch_drops_record_end` | fails in the comparison, `record completions 0: item 2 (expected line 15, capture line 34): beat 2 (payload beat 2): 1000005700011700, expected 1000005700011701` (record 1 without the abandoned flag), and in the receiver, `record 11 at TCP 268435543 has no record completion` | passes all four steps, 33 us simulated |
| A CONT whose last 2 bytes open the next record completes before that record commits | `smoke_straddle_commit_held` | fails in the testbench, `F 2 hold check: port 2 completed data descriptor 2 (connection 2, sequence 2) before descriptor 6, which commits the record that holds its last bytes, was sent (descriptors 0 to 5 sent)` | passes all four steps, 53 us simulated |
| The same with M = 1,070 and the ACKs posted 20 us after the CONTs | `smoke_straddle_commit_held_long` | fails in the testbench (`before descriptor 11 ... was sent (descriptors 0 to 8 sent)`) and in the comparison, `descriptor completions 2: item 3 (expected line 7, capture line 19): beat 0 (kind): 980300220002001e, expected 9803002300090000` (the CONT ahead of the first ACK) | passes all four steps, 98 us simulated |

With 18 bytes past the commit instead of 2 (a CONT of 40) the CONT stayed
held on 16bf45c as well, as the fault's description said; that variant is
not a committed case.

## The segmenter's unit testbench

From bcb43ae the segmenter's unit testbench drives the abandon cut and the
wait for lost records itself, where it used to tie `loss_pending` low. It
cuts runs with 0, 1, 4 and 64 record ends in the dropped segment, with
record ends only in earlier committed segments, on a segment boundary,
before the first byte, on a tagged run and a raw frame, and 30 random cuts.
It expects `records_lost` in one cycle with the count of record ends in
the dropped segment, `run_ready` low up to that cycle, and no run started
and no segment opened while `loss_pending` is high (60 to 119 cycles
after each report, as the port holds it). It passes on seeds 1, 2 and 3
(387, 407 and 426 checks). Eight faults planted in a copy of the segmenter
were each caught on seed 1:

| Planted fault | Failed checks |
|---|---:|
| `records_lost` always 0 | 34 |
| `loss_pending` ignored in `run_ready` and at the IDLE transition | 41 |
| ignored in `run_ready` only | 2 |
| ignored at the IDLE transition only | 72 |
| lost count over the whole run, including committed segments | 22 |
| lost also reported in state OPEN | 2 |
| dropped segment committed | 114 |
| `records_lost` one cycle late | 33 |

The segmenter is still in DATA in the cycle it reports lost records, and
from the next cycle only `loss_pending` keeps it from taking a run. This
holds because the port raises `loss_pending` in the cycle after the report.
A register stage added on that signal would open a one-cycle gap, which the
top-level check below now catches.

## Rules of the transmit port as checks

Four rules that the repairs and the fill cuts rest on were argued in
comments and run records and checked by no case. Each is now a checker in
`tb/top/tb_port_rules.sv`, bound into `tx_port` or `tx_sequencer` with the
reset checks, so it runs in every top-level case (testbench document, Rules
of the transmit port).

| Rule | Argued in | Check, bound into |
|---|---|---|
| In the cycle after the segmenter reports lost records, its `loss_pending` is high, and it takes no run and opens no segment until the port has reported every lost record it counted | this record, The segmenter's unit testbench | `tb_loss_handover`, `tx_port` |
| Only ACK and OPEN write word 7, with their own connection and acknowledgment and window, once each | `tx_sequencer.sv` (`WRITE_W7`), `runs/fill-release-1.4.md`, Cuts in the transmit port | `tb_word7_writes`, `tx_sequencer` |
| Each data entry's snd_nxt notice carries that entry's connection and key generation as the entry was pushed | `channel_pkg.sv` (`notice_t`), `runs/fill-release-1.4.md`, Cuts in the transmit port | `tb_notice_match`, `tx_sequencer` |
| A commit that releases data entries comes at least four cycles after the push of every ACK that passes data entries | `tx_completion.sv`, the comment at the top | `tb_release_order`, `tx_sequencer` |

The loss check reads `loss_pending` at the segmenter's input and counts a
lost record as reported when the port's ledger head pops with `head_lost`.
The notice check also requires the notices to come in the order of the data
entries, and only START and CONT entries to wait for one, because a parked
entry keeps one bit of its kind. The release check takes the cycle before
`data_released` changes as the commit.

### Plants

Five plants were added to `make reset-plants` (forces in the testbench).
Each was caught, and its case ran quiet without the plant. The whole target
then caught 51 of 51 plants, with 26 baselines quiet and `staging_full`
passing quietly:

| Plant | Case | Fault | Reported |
|---|---|---|---|
| `loss_late` | `smoke_mismatch_drops_record_end` | port 0's segmenter sees the port's `lost_any` of the cycle before | `[7.327 us] F - loss handover: port 0 loss_pending low in the cycle after a report of lost records` |
| `loss_ignored` | `smoke_mismatch_drops_record_end` | port 0's reports held from the report of lost records until the next run, and `loss_pending` hidden from the second cycle after the report | `[8.756 us] F - loss handover: port 0 segmenter took a run with 1 lost records not yet reported` |
| `word7_cont` | `smoke_acks` | `write_word` forced to 7 while a CONT's commit writes word 8 | `[6.025 us] F - word 7 check: port 0 word 7 of connection 1 written for a descriptor of kind 2` |
| `notice_generation` | `smoke_acks` | port 0's first notice carries the next key generation | `[5.983 us] F - notice check: port 0 notice of descriptor 2 with connection 1 generation 2, the entry has connection 1 generation 1` |
| `release_early` | `smoke_straddle_commit_held` | port 2's `data_released` set to every data entry taken, two cycles after the first ACK that passes data entries | `[5.119 us] F - release order: port 2 commit releasing data entries up to 3 came 1 cycles after an ACK that passes data entries` |

Two faults were also planted in copies of the RTL and run by hand with
`tb/top/run_case.sh`. They are not rerun by any target:

| RTL copy | Case | Reported |
|---|---|---|
| `tx_port.sv` with `loss_pending` registered from `lost_any` | `smoke_mismatch_drops_record_end` | `[7.327 us] F - loss handover: port 0 loss_pending low in the cycle after a report of lost records` |
| `tx_sequencer.sv` with `WRITE_W7` added to the commit's mask while a CONT is placed | `smoke_acks` | `[6.025 us] F - word 7 check: port 0 word 7 of connection 1 written for a descriptor of kind 2` |

In both copies the comparison and the receiver failed on the `F` line
alone. The wire stream and every completion matched the model, so without
the checks neither fault fails its case.

The first version of `loss_late` forced the segmenter's input with two
force statements of constant values. The plant read back the forced value,
but the checker read the unforced one and stayed quiet. Verilator keeps one
forced expression per signal, so the plant now installs a single force
statement every cycle, whose expression follows a variable that changes only
there.

### Sets

`nice -n 19 make sim-smoke SMOKE_JOBS=3` passed 148 of 148 with no rule
check firing, and `make coverage` gave 96.7 %, both before and after the
`loss_ignored` plant was added. `bash tb/top/run_set.sh full 2` passed 47
of 49, and the 2 others are the listed misses `ppm_handshake_flash_hm_rp`
and `_hm_rm`, which failed on their window check as listed. No rule check
fired there either. The end-of-case lines give:

| Figure | Smoke set | Full set | Rule |
|---|---|---|---|
| reports of lost records | 1 (`smoke_mismatch_drops_record_end`, 1 record, reported 1 cycle later) | 0 | |
| cycles a run waited for lost records | 0 | 0 | |
| word 7 writes | 735 by ACK, 1,033 by OPEN | 720 by ACK, 164 by OPEN | no other kind |
| notices checked | 2,577 | 5,821 | |
| ACKs that pass data entries | 615 | 720 | |
| releases of data entries | 1,608 | 2,385 | |
| closest commit after a passing ACK | 10 cycles (`smoke_run_end_kinds`, port 0) | 15 cycles (`full_acks_in_128k_run`, port 0) | at least 4 |

## Record completions against their landing

On 16bf45c, records 1 to 3 were reported only after the next run's
descriptors, and no check saw that they were late. Only a record completion
still missing at the end of a case was seen. The specification puts a record
completion after the commit of the segment that holds the record's last wire
byte, or after the record is abandoned. The testbench now checks on every
core cycle of every top-level RTL case that the port loads each record
completion into its completion output register (`take_record` in
`tx_completion`) within a bound of that point, and never ahead of it.
`tb_record_late` in `tb/top/tb_bound_checks.sv` is instantiated once per
port by `tb_top`, with the reset checks. Like them it is left out of the
netlist run.

The check numbers a port's records by their ledger push and matches each one
with the packer's outcome. A whole record lands when the segment that took
its last beat (the beat with `ws_record_end`) commits, and is lost when the
abandon cut drops that segment. The check takes both events from the
segmenter's takes, commits and cuts, not from `records_landed` and
`records_lost`, so a port that mislays one of those counts is still caught.
A record abandoned by the packer is due when the packer hands over its
outcome. A drop abandons every record that has not landed, and also any
record whose ledger push arrives during the flush. Cycles are counted from
the one after the later of two events, the record's own landing or abandon
and the load of the record before it. Only cycles in which the output
register can load (`!cpl_valid || cpl_ready`) count, so a full host-side
path or a host that holds its grant is not judged.

Each bound is the number of register stages on the record's path, plus one
cycle because the output register alternates between descriptor and record
completions:

| Record | Stages after its landing or abandon | Bound (cycles) |
|---|---|---:|
| landed or lost | landed or lost count, report register, a descriptor's turn | 3 |
| abandoned by the packer | outcome slice, record completion queue (a push shows two cycles later), report register, turn | 5 |
| abandoned by a drop | ledger push to the block RAM output (three cycles), head load, ledger-only flag, report register, turn | 7 |

Behind the load of the record before it, the ledger head and the record
completion queue show the next record in the following cycle. That leaves
3 cycles, or 4 while the ledger reports on its own after a drop, which
never exceeds the record's own bound. In `smoke_drop_cut_in_header`, port 2
commits a record 8 cycles after the drop. Its ledger push is in core cycle
2,280. The head loads in 2,284, the ledger-only flag and the report register
load in 2,285, a descriptor completion takes 2,286, and the record is loaded
in 2,287, which is 7 cycles and the bound.

| Run | Cases | Records landed, lost, abandoned by the packer, by a drop | Longest wait against the bound | Late or early |
|---|---|---|---|---|
| smoke set (`make sim-smoke SMOKE_JOBS=3`) | 150 of 150 pass | 1,981, 1, 11, 128 | 2 of 3, 2 of 3, 4 of 5, 7 of 7 | 0 |
| full set (`run_set.sh full 3`) | 47 pass, 2 known misses | 2,703, 0, 0, 2 | 2 of 3, none, none, 2 of 7 | 0 |

The smoke set took 8 min 15 s of wall time with its build and the full set
15 min 20 s, both on 48fe662 with the check, and `make coverage` gave 96.7 %
of the RTL lines. The two known misses of the full set,
`ppm_handshake_flash_hm_rp` and `ppm_handshake_flash_hm_rm`, failed only on
their listed handshake reset line. They stop before the end-of-case lines,
and the check did not fire in them. The drop bound was reached in `smoke_drop_cut_in_header`,
`smoke_phy_silent` and `smoke_phy_silent_pair`, each time by a record that
was committed during the flush. The other bounds were not reached, because
no descriptor completion met a record completion at the output register in
those paths.

The plant `records_lost_zero` (`tb/top/tb_reset_checks_plants.sh`) holds
port 0's lost count into the ledger at zero, which is the fault of DR-123.
It is caught in `smoke_mismatch_drops_record_end`, while the case without
the plant stays quiet:

    records_lost_zero: caught, [7.359 us] F 0 record late: port 0 record 1 lost in core cycle 681 has no record completion 4 cycles later, the bound is 3
    [10.644 us] record late: port 0 record 1 pushed 312 cycles after it was lost in core cycle 681

The RTL of 16bf45c fails the same way with this testbench (`record 1 lost in
core cycle 680`, pushed 311 cycles later). For that run its `tx_port.sv`
gained only an alias for the packer's abandoned flag.

A scratch plant that held port 0's `landed_any` high, not committed, was
caught in `smoke_mixed_ports` by the other half of the check (`F 0 record
late: port 0 pushed record completion 0 before the record landed or was
abandoned`).

## Not checked

- When these cases were run, the receiver skipped its check of a record
  reported without the abandoned flag for every connection instance with a
  `deliver=0` PDU, which every burst-mismatch case has, so only the
  comparison saw record 1. The check now covers those instances. With
  `records_lost` tied to zero in the segmenter of 0877cb5 the receiver
  reports `record completion 1 at TCP 268435543 of 64 content bytes:
  reported without the abandoned flag, but the record never arrived whole`
  in `smoke_mismatch_drops_record_end` (`runs/receiver-predictions.md`).
  The RTL of 16bf45c was not run again with it, and the check still skips
  instances that a reset of every port reaches or that share a key
  generation.
- A record completion is now checked against its record's landing, but only
  until it is loaded into the port's completion output register. Its arrival
  at the host, after the crossing and the upstream, is compared only for its
  content and order, not for its time.
- Only one report of lost records occurs in the two sets, and no run
  waits for one, so the loss check's run and segment conditions fire only
  on the `loss_ignored` plant. The check takes the port's own `head_lost`
  as the report of a lost record.
- The notice check compares a notice with its entry as the sequencer
  pushed it, not with the model. The completions' generation is compared
  with the model by the comparison.

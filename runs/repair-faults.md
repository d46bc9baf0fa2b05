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
A register stage added on that signal would open a one-cycle gap.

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
- Nothing checks when a record completion leaves against the landing of
  its record, so the lateness of records 1 to 3 on 16bf45c, reported only
  after the next run's descriptors, was not seen by any check.

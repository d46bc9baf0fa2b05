# ECC_COUNT over several errors and two scrubber passes

`smoke_ecc_count` reads ECC_COUNT for a single single-bit error. Until this
change no case read the uncorrectable field (bits 63:32) or IRQ_CAUSE bit 1.
The new smoke case `smoke_ecc_count_passes` was written from the interface
document (Registers, ECC_COUNT) and the specification (Context store). The
model already predicted both the field and the interrupt bit, and its own
tests for them (`model/tests/test_model_scrubber.py`) were left as they
were. No RTL was changed.

## What the case does

Connections 1 (port 0) and 2 (port 1) are opened. Connection 3 (port 0) and
connection 9 (port 1) are configured but stay closed. With the scrubber
still disabled, six single-bit errors are injected:

| Connection | Word | Who touches it before the scrubber | Expected count |
|---|---|---|---|
| 1 | 0 (key) | every run reads it | 1 corrected |
| 1 | 5 (IPv4 addresses) | every run reads it | 1 corrected |
| 1 | 7 (ack, window) | the ACK writes it back | none |
| 2 | 3 (IV, MSS, record length) | every run reads it | 1 corrected |
| 2 | 6 (TCP ports) | every run reads it | 1 corrected |
| 3 | 4 (MAC) | configuration write right after the enable | none |

Three reads, one ACK and a third read then run on the two ports, and the
receiver model checks that every frame was built from corrected words. The
host then enables the scrubber. Its configuration write to connection 3's
word 4 lands while the scrubber is still about 30 visits short of that word,
and 40 us later ECC_COUNT is read. A double-bit error then goes into word 2 of
connection 9 (store index 101), which is ahead of the scrubber at that point.
ECC_COUNT is read after the first visit to that word. IRQ_CAUSE bit 1 is then
cleared and read, and after a wait of one full pass (962,000 host cycles,
7.70 ms) both registers are read again.

## Figures

The figures are from
`TB_BUILD=/var/cache/nic-ecccount/set bash tb/top/run_case.sh tests/cases/smoke_ecc_count_passes.case`,
run on the case file and RTL that were committed unchanged in bb611c2. Both
smoke set runs below captured the same values.

| Read | ECC_INJECTED | ECC_COUNT | IRQ_CAUSE |
|---|---|---|---|
| after the traffic, scrubber off | 6 | 0 | 0 |
| 40 us after the enable | | 0x0000_0000_0000_0004 | 0 |
| after the first visit to the double-bit word | | 0x0000_0001_0000_0004 | 0x2 |
| right after IRQ_CAUSE bit 1 was cleared | | | 0 |
| one pass later | | 0x0000_0002_0000_0004 | 0x2 |

The model predicts every one of these values, and the capture matches them.
The corrected field stays at 4 through the second pass, so each corrected
error counts exactly once. The case simulates 7,819 us, which took 86 to
102 s of wall time in four runs (77 to 91 us/s). That makes it the longest case of the
smoke set, because the second visit to a word always comes one full pass
after the first.

## The check on a bad input

The model was copied to `/tmp` and its ECC_COUNT value changed so that it
expects one count more. The copy's expectation was then compared with the
capture above. Neither copy was committed.

    uncorrectable + 1: register read data: item 6 (expected line 56, capture line 78): beat 1 (payload beat 1): 0000000100000004, expected 0000000200000004
    corrected + 1:     register read data: item 4 (expected line 54, capture line 76): beat 1 (payload beat 1): 0000000000000004, expected 0000000000000005

In both runs `compare.py` reported one difference and exited with 1.

## Other runs

| Run | Result |
|---|---|
| `smoke_ecc_count`, `smoke_ecc`, same build | pass, 84 us and 43 us simulated |
| `TB_BUILD=/var/cache/nic-ecccount/set bash tb/top/run_set.sh smoke 4`, case at row 95 of `cases.tsv` | 105 passed, 0 failed, 2 min 49 s |
| the same at bb611c2, case at row 21 next to `smoke_ecc` | 105 passed, 0 failed, 1 min 54 s |
| `python3 -m pytest -q model/tests receiver/tests flow/tests` at bb611c2 | 562 passed |

The first set run put the new case near the end of the set, where it alone
kept the set running for about a minute. Its place next to `smoke_ecc` lets
the other cases run beside it.

## Not checked

Every ECC_COUNT read in this case comes after the store has gone idle, so
every error's word has been visited a known number of times. The model
refuses a read while the ports could have slowed the scrubber, so no case
measures the scrubber's pace under load. The case does not reach the
saturation of either field at 2^32 - 1. A port write-back that races the
scrubber's visit to the same word is left to `cx_scrub_race`, which checks
the frames but reads no ECC_COUNT, because the model can't tell whether such
an error counts. IRQ_ENABLE stays at zero, so `hb_irq` is not checked for
bit 1.

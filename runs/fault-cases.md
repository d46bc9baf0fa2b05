# Cases for the credit, flash window, silent PHY and ECC_COUNT fixes

Four smoke cases were written from the interface document's text on credit
updates around a bus reset, the flash word count after a management reset,
link polling of a PHY that stops answering, and ECC_COUNT. Each was run on
the RTL of release 1.0 and on the RTL with the fixes. Both runs used the
testbench, model, receiver and cases of commit d4ddc9a, which merges the
fixes (host interface at 5752636, management and context store at d1c2bb9)
and the model that predicts them (913368c). For the release run the `rtl/`
folder was checked out from d52e5aa, whose RTL is the release's, and built
into its own folder. Each case takes 1 to 10 s of wall time after the fix.

| Case | Release 1.0 RTL | RTL with the fixes |
|---|---|---|
| `smoke_credit_after_reset` | fails: 18 `F` lines, 5 credit updates with old counts before `hb_ready` rose | passes, 82 us simulated |
| `smoke_flash_command_after_mgmt_reset` | fails: the aimed start waits for its words with the flash selected, later commands ignored | passes, 136 us |
| `smoke_phy_silent` | fails: port 2 never drops, time-out at 2,500 us | passes, 1,064 us |
| `smoke_ecc_count` | fails: ECC_COUNT reads 1, 2, 2 where the model gives 0, 1, 1 | passes, 84 us |

The whole smoke set at d4ddc9a gave 86 passed, 0 failed and the 2 listed
misses (`smoke_handshake_frames`, `smoke_handshake_ecc`), each failing with
its listed reason (`bash tb/top/run_set.sh smoke 3`). `make units` and
`make pytest` (517 tests) passed at the same commit, and at 7ef44fc
`make reset-plants` caught all 18 planted faults with no check firing in
the unplanted runs. The full set passed at the same commit, 10 of 10
(`bash tb/top/run_set.sh full 3`), so the new credit rules hold there too.
After the later commits of the fixes and the model were merged (host
interface 2d5bd6a, management d432094, model b90f995), the smoke set at
6c4cc3a gave the same 86 passed and 2 listed misses, `make units` passed and
`make pytest` passed 519 tests. The same set on the line-coverage build
covers 96.6 % of the RTL's lines (3,149 of 3,260, `make coverage`). The
smoke set gave the same result again at 6aa2152, after the last change to
the flash start's aiming.

## Credit updates after a bus reset

The host model now fails a case on a credit update whose header comes after
a bus reset (or the board reset) and before the host has seen `hb_ready`
high, on a port's first update after the rise that counts more descriptors
or beats than the host has sent since, and on a port that sends no update
within 1,000 host cycles of the rise. The case resets the bus inside the
bursts of all four ports, after each has taken descriptors and beats, and
places the next message in the first cycle after `hb_ready` rises.

With the release RTL, every port sent its update with the old counts while
the queues drained, and the zero updates, all before `hb_ready`:

    [34.385 us] F H credit update of port 0 (4 descriptors, 252 staging beats) began before hb_ready rose after a bus reset
    [34.457 us] F H credit update of port 3 (4 descriptors, 131 staging beats) began before hb_ready rose after a bus reset
    [40.250 us] F H credit update of port 0 (0 descriptors, 0 staging beats) began before hb_ready rose after a bus reset

The same rule fails every case on the release RTL at power-up, where the
zero updates come 1.4 and 3.1 us in, before `hb_ready`, and no port sends an
update in the 1,000 cycles after it. With the fixes the first updates come
22, 25, 28 and 31 host cycles after the rise, at power-up and after the
reset alike. The stale-count rule never fires on either RTL, so it was shown
on a planted fault. The image's credit counts were forced to 4 descriptors
and 252 beats for 1 us from the rise, and the case failed:

    [40.130 us] F H first credit update of port 0 after a bus reset takes 4 descriptors and 252 staging beats, the host sent 2 and 0 since, so the counts are stale

## Flash start in a management reset's window

A `mgmt_reset` line followed directly by a flash start now aims the start at
the host cycles before the word count clears, and a check at the flash
command crossing fails the case unless the start arrives after the reset
with its old count. The first placement forced the reset as the start's
data beat left, and the check caught it landing outside the window. The
probe showed why: the count cleared 36 ns after the reset and the start
reached the register file 44 ns after it.

    F - flash window: the start missed the window, it reached the crossing 52.5 ns after the reset with a word count of 0, the reset still held

The reset now comes 3 host cycles after the data beat (`+flash_window_delay=0`
gives the miss above again). On both RTLs the start lands the same way:

    [15.517 us] flash window: start with a word count of 2 reached the crossing 28.5 ns after the management reset

The release RTL selected the flash for the page program and waited for
words that the reset had emptied, so busy stayed set and the next four
commands were ignored:

    [136.000 us] F S the flash saw 1 commands, the case expects 5
    [136.000 us] F S flash still selected at the end of the case
    register read data: item 1: beat 1: 0000000000000001, expected 0000000000000008

With the fixes FLASH_STATUS reads 0x08 (aborted, not busy) after the start,
the flash sees no command for it, and the page program queued again
programs both words, which read back equal.

## PHY that stops answering MDIO

The PHY model can now be told to stop answering (`phy_silent P`) and to
answer again (`phy_answer P`). A silent PHY drives nothing and takes no
write, and the model fails a case if a read of it shows a zero. The models
check shows a silent read and write, a read of the other PHY meanwhile, a
driven bus caught and the PHY answering again. With the silence switched off
in the model the check missed 6 of its points and stopped with `6 model
checks missed`.

In the case port 2's PHY falls silent with reads running on all four ports.
A host read of it, the polls of port 2 and the other ports' line rate are
logged:

    [216.852 us] mdio B: op 10 PHY 1 register 1, PHY silent, data ffff from the bus
    [846.338 us] port 0 kept line rate over 56 frames

With the release RTL the polls went unanswered and the link stayed up, so
port 2 never dropped and the host waited for its drop report until the
time-out:

    [2500.000 us] F - timeout at 2500 us: control line 181 of 189, held 0, bursts left 0 0 1 0, completions 32/32 32/32 9/10 32/32, configuration 56/56, reads 3/3, ports down 0100

With the fixes port 2's reset asserted at 550.9 us, 385.7 us after
the silence began, inside the 159 to 548 us that the interface document
gives for the link to fall. MDIO_STATUS of side B read 0x2FFFF (no answer),
STATUS 0xBFB3 during the silence and 0xFFF3 after, and POLL_LOSSES 0x10000.
Ports 0, 1 and 3 kept line rate (56, 55 and 55 frames) from before the
silence to 681 us after it, and connections 5 to 8 kept every context word.

The first run with the fixes failed twice, both times in the testbench or
receiver. The drop report of port 2 tripped the host model's older check of
taken against sent counts, because the host had sent 3,204 beats to the
port since its last return and the image's counts restart at the drop. Zero
updates of a dropped port are now left out of that check. The receiver did
not know the event names and now accepts them.

An earlier version of the case opened the line-rate window after a wait
with only 12 KB posted per port. Its 16 KB records could not close during
the wait, and the ports started 10 to 19 us into the window (gaps of 1,323
to 2,392 byte times). The event now comes after 24 KB per port.

## ECC_COUNT

The case injects a single-bit error into word 5 of a connection whose runs
read that word, runs a read, enables the scrubber, waits 40 us and runs
another read, reading ECC_COUNT after each step. The release RTL counted
the port's read and the scrubber's read, giving 1, 2 and 2. The fixed RTL
gives 0, 1 and 1, as the model predicts from the scrubber's position.

Without a drain between the connection's configuration and the injection,
the configuration write of word 5 reached the store after the injection and
removed the error, so no reader saw it. The case drains first.

## Not checked

- The flash window is aimed with a fixed delay measured on this RTL. A
  change of the write's path or of the clearing time makes the case fail
  (the check above), not pass silently. A start still on its way to the
  management side at the reset, which the interface document gives the
  same outcome, is not aimed by any case. The model also takes a FLASH_DATA
  write on the line after the reset as written before the clear, but the
  testbench aims and checks only a start there.
- The 1,000-cycle limit for the first credit update is the testbench's own.
  The interface document says only that the update is sent at once. The
  slowest seen is 282 host cycles, in `full_rx_1g_grant_limit`, whose every
  grant waits 256 cycles.
- `smoke_phy_silent` compares the context of the four connections with
  traffic only through their frames, and sees one silence, with one count
  in POLL_LOSSES. A silence across a management reset is not run. Its
  line-rate window ends 681 us after the silence. Here port 2's reset came
  104 us after the third missed poll, so a link loss at the 548 us bound
  would still put the reset inside the window, by about 29 us.
- `smoke_ecc_count` has one single-bit error. The uncorrectable count at
  every scrubber visit is not read by any case.

# Flash words after a management reset, silent PHYs and ECC_COUNT

Three open issues of release 1.0 were fixed in the management block, the
register file and the context store. The behaviour is specified in the
interface document (Registers, Link polling, Flash) and in the specification
(Context store, Words in flight at a one-sided reset). The runs below were
made on 2026-12-22 from one checkout, with the release RTL at d52e5aa as the
"before" side.

## Causes and fixes

A page program started in the host cycles between a management reset and the
moment the host side sees its word queue close carried the old word count,
and so did a start that was still in the command handshake when the reset
came. The controller took the command only after the queue had reopened
empty. Its lost-queue flag is cleared in IDLE and had never seen the close,
and FLASH_DATA writes are dropped while busy, so the program waited in
WAIT_WORD (a refused command in DISCARD) until an SoC reset. Since e07b64e a
page program waits in a new PRELOAD state, with CSN high, for its first word,
and a refused command waits the same way for each word it discards. After 32
management cycles without the word the command ends aborted. In every smoke
case the first word was already there when PRELOAD began (the counter's
increment line was never hit, see Coverage below), so the margin is wide.

A PHY that stopped answering MDIO left its last polled link state in place.
Since 6bb1810 each MDIO master counts missed polls per PHY, and the third in
a row takes the polled link down and, if it was up, pulses `poll_lost`. The
pulse flips a toggle under the management power reset, and `host_regs`
counts the flips in `POLL_LOSSES` (0x000024).

Every read that found an ECC error counted it, and an error stays in the
array until the scrubber or the word's owner rewrites it. A probe build of
`smoke_ecc` with a `$display` at the correction stage showed which reads
counted:

```
ECCPROBE t=14153000 kind=0 port=0001 single=1 double=0 conn=3 word=5
ECCPROBE t=14644000 kind=0 port=0001 single=1 double=0 conn=3 word=5
ECCPROBE t=18484000 kind=0 port=0010 single=0 double=1 conn=2 word=7
ECCPROBE t=18932000 kind=0 port=0010 single=0 double=1 conn=2 word=7
ECCPROBE t=19391000 kind=0 port=0010 single=0 double=1 conn=2 word=7
```

Two run loads of port 0 counted the single-bit error in word 5 of connection
3, and the failing START, the CLOSE and the OPEN of connection 2 each counted
its double-bit error. Since d1c2bb9 only the scrubber's reads count.

## Checks

| Check | Before | After |
|---|---|---|
| `mdio_master` unit testbench, new cases (old master with `poll_lost` tied low) | 35 passed, 7 failed | 42 passed, 0 failed |
| `flash_spi` unit testbench, new cases (old controller) | 29 passed, 9 failed, first new case without a result in 1 ms | 35 passed, 0 failed |
| `host_regs` unit testbench (old register file with the toggle input unused) | 3 passed, 3 failed | 6 passed, 0 failed |
| `host_regs` unit testbench, count cleared by the SoC reset (planted) | | 4 passed, 2 failed |
| ECC_COUNT in a probe case: `smoke_ecc`, then reads with the scrubber off, after 60 us on, and off again | 0x3_00000004, 0x3_00000005, 0x3_00000005 | 0, 0x1, 0x1 |
| `make lint units` at d432094 | | lint clean, 11 of 11 unit testbenches pass |
| `make pytest` at d432094 | | 394 passed |
| `bash tb/top/run_set.sh smoke 3` at d1c2bb9 | 83 of 84 at the release | 83 passed, 0 failed, `smoke_handshake_frames` failed as listed |

No smoke case differs. `smoke_ecc` reads no ECC_COUNT, `smoke_handshake_ecc`
reads it only right after resets, where it is zero either way, no case
silences a PHY, and no case starts a flash command in the window. The probe
case is not committed, and its expected values come from reading the
capture, not from the model.

## Coverage

`TB_COVERAGE=1 TB_BUILD=build/cov bash tb/top/run_set.sh smoke 2` and
`flow/line_coverage.py` at d1c2bb9 give 96.2 % (3,141 of 3,265 lines)
against 96.6 % (3,105 of 3,215) at the release. The new lines that no smoke
case reaches are the missed-poll branch of `mdio_master` (5 lines), the
PRELOAD abort and the word-wait increment of `flash_spi`, the count
increment of `POLL_LOSSES` and the uncorrectable increment of `ctx_store`.
`flash_spi` is at 87.7 %, partly because WAIT_WORD was not reached before
either.

## Synthesis

`make synth` at d1c2bb9 passed (`check_lpf: PASS, 152 pins located, 152
netlist ports checked`), and `make pack` placed every cell. The "before"
figures come from the same yosys commands on the RTL of d52e5aa. The blocks
alone were synthesized with `synth_ecp5 -top` and the block's sources.

| Cells | Image d52e5aa | Image d1c2bb9 | Change |
|---|---|---|---|
| LUT4 | 51,963 | 52,327 | +364 |
| PFUMX | 5,290 | 5,659 | +369 |
| L6MUX21 | 284 | 356 | +72 |
| CCU2C | 4,496 | 4,503 | +7 |
| TRELLIS_FF | 44,845 | 44,912 | +67 |
| TRELLIS_COMB after `--pack-only` | 71,977 | 72,367 | +390 |

| Block alone | d52e5aa cells | d1c2bb9 cells | LUT4 | TRELLIS_FF | CCU2C |
|---|---|---|---|---|---|
| management | 2,643 | 2,654 | 898 to 889 | 1,347 to 1,369 | 144 to 147 |
| host_regs | 1,873 | 2,003 | 877 to 935 | 856 to 901 | 49 to 65 |
| ctx_store | 2,893 | 2,796 | 1,680 to 1,629 | 788 to 788 | 56 to 56 |

The 67 flip-flops of the image are exactly those added (22 in the management
block, 45 in `host_regs`). The blocks alone change by few LUTs, so most of the
364 LUT4 and 369 PFUMX of the image come from how ABC maps the flattened
design, which we did not look into.

## Not checked

No place-and-route was run, so the timing of the new paths is not known. The
`POLL_LOSSES` term widens the register read multiplexer of `host_regs` on
the host clock, the clock with the least margin at the release (2.4 % on the
committed seed). The crossing report of `make full` has not seen the new
`sync_bit` from the management clock into the host clock. `make gate-smoke`,
`make fourstate` and `make mutants` were not run. The model does not yet
predict ECC_COUNT or `POLL_LOSSES`, and the testbench's PHY model cannot
fall silent, so only the unit testbenches check the new behaviour.

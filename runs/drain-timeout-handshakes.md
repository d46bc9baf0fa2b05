# Drain time-out and handshake words at a one-sided reset

A port drop waited for its drain without limit, so a host that stopped
granting the bus held the port out of reset for good. The drop sequencer in
`resets` now cuts the drain 2^21 core cycles after the flush. It stops the
port's context request channel with `drain_cut[p]`, waits until the channel
has been empty for 64 cycles and then resets the port as usual, flipping
`drain_timeout[p]`, which the host clock counts in `DRAIN_TIMEOUTS` and
reports in `IRQ_CAUSE`. The specification (Resets and port drop, Drain
time-out) derives the length. The RTL is c237dbc and f8d1684.

The handshake cells lost or repeated words at a reset of one side. In
`handshake_sync` a source reset set the toggle back to zero, so the
destination saw a change and took the held word again, and a destination
reset cleared the acknowledgment with the same effect. In `four_phase_sync`
a destination reset while the request was still high took the word a second
time, and a source reset could withdraw a request before it was seen. Both
cells now clear their handshake only on the power reset of each side. A
domain reset only stops the source offering and the destination showing, and
a word counts as taken at the edge that ends its `dst_valid` cycle with the
destination out of reset. The four-phase cell takes a command only when the
unit behind it is idle, and the MDIO and flash commands carry a 2-bit tag
that their results return. The first version of the new cells still took the
word shown in the cycle a destination reset began, which the unit in reset
never saw, and the unit test below found it (414 words). The MDIO no-answer
result after a management reset now leaves while the reset is held, because
`smoke_reset_mgmt_first` failed with it leaving after the release: the
command written in the first cycle after the reset met busy and was refused.
The flash controller's aborted result leaves the same way from 2959258.

## Unit tests

`bash tb/unit/run.sh crossings SEED` drives both cells with random offers,
a random `dst_ready` and resets of one side of 1 to 40 cycles at random
times, and counts words taken and delivered. We ran it on the cells of
ffc1251 with the new ports added and left unconnected inside, and on f8d1684.

| Cells | handshake_sync taken / delivered | four_phase_sync taken / delivered | out of order |
|---|---|---|---|
| ffc1251, seed 1 | 9,049 / 7,857 | 5,306 / 4,001 | 11,841 |
| c237dbc, seed 1, first version of the test | 7,175 / 7,175 | 4,004 / 4,004 | 0, but 414 delivered in a destination reset |
| f8d1684, seed 1 | 6,912 / 6,912 | 4,001 / 4,001 | 0 |

Seeds 2 to 4 pass at f8d1684 too. `bash tb/unit/run.sh resets` runs the
sequencer at `DRAIN_TIMEOUT_BITS` = 8 and passes its 9 checks at f8d1684:

    PASS port 0: channel stopped 256 core cycles after the flush
    PASS port 0: no reset while its channel still holds a request
    PASS port 0: reset 266 core cycles after the cut, 64 after the channel emptied
    PASS port 1: drained in time, no time-out and no cut
    PASS port 0: a drain that ends just before the time-out is not cut

With the channel condition removed from a copy of `resets.sv` the test does
not finish and fails on its time-out.

## Top-level runs

| Run | Commit | Result |
|---|---|---|
| `TB_BUILD=build/sim bash tb/top/run_set.sh smoke 3` | c237dbc | 65 passed, 0 failed |
| same | f8d1684 | 65 passed, 0 failed |
| same | 6f57a91 | 65 passed, 0 failed |
| `make reset-plants` | f8d1684 | 7 baselines quiet, 17 of 17 plants caught, `staging_full` quiet |
| `make lint` | 6f57a91 | clean |
| `bash tb/unit/run_all.sh` | 6f57a91 | 10 units pass |
| `make fourstate` | c7703f4 (RTL of 6f57a91) | pass, no unknown output bit in 5,000 samples from 20 to 40 us, and the planted unknown is caught |
| `make pytest` | c7703f4 | 338 passed |
| `make mutants` | 351769f | 7 of 7 caught |
| `TB_BUILD=build/sim bash tb/top/run_set.sh smoke 3` | 2959258 | 65 passed, 0 failed |
| `make reset-plants` | 2959258 | 7 baselines quiet, 17 of 17 plants caught, `staging_full` quiet |
| `make lint`, `bash tb/unit/run_all.sh` | 2959258 | clean, 10 units pass |
| `make fourstate` | fef1dc7 (RTL of 2959258) | pass, and the planted unknown is caught |
| `TB_COVERAGE=1 TB_BUILD=build/cov bash tb/top/run_set.sh smoke 3`, then `make coverage` | 2959258 | 65 passed, 96.3 % of RTL lines (3,088 of 3,207) |
| `TB_COVERAGE=1 TB_BUILD=build/cov bash tb/top/run_set.sh smoke 3`, then `make coverage` | 6f57a91 | 65 passed, 96.3 % of RTL lines (3,064 of 3,183), `resets.sv` 92.1 % with the time-out lines not reached |

The four new plants print:

    handshake_twice: ... lane[0].frames_crossing.delivery_check: word delivered twice or never taken (1 taken, 1 delivered before)
    four_phase: ... mdio_side[0].command_crossing.reset_check: four-phase word taken with src_rst 1 dst_rst 0
    four_phase_deliver: ... flash_command_crossing.reset_check: four-phase word delivered with dst_rst 1
    four_phase_twice: ... mdio_side[0].command_crossing.delivery_check: word delivered twice or never taken (1 taken, 1 delivered before)

## Size

`make synth` (yosys `stat` after `synth_ecp5`) and `make pack`, nothing placed:

| RTL | LUT4 | CCU2C | TRELLIS_FF | DP16KD | TRELLIS_COMB after `--pack-only` |
|---|---|---|---|---|---|
| ffc1251, before | 51,042 | 4,627 | 46,167 | 196 | 71,386 |
| 6f57a91 | 51,259 | 4,689 | 46,563 | 196 | 71,759 |
| 2959258, after | 51,107 | 4,689 | 46,636 | 196 | 71,607 |
| change from ffc1251 | +65 | +62 | +469 | 0 | +221 |

    Info:         TRELLIS_COMB:   71607/  83640    85%

The flash result register of 2959258 adds logic, yet the LUT4 count fell by
152 from 6f57a91. We did not look into it. ABC's mapping is known to move by
a few percent between syntheses of small changes (`runs/ooc-aes-gcm.md`).

The new flip-flops include the four 22-bit drain timers, the wider ECC
crossing (16 bits of injection count on both sides), the launch registers
of the MDIO and flash commands and the time-out counts. The ffc1251 figures
come from `make synth BUILD=...` and the same `nextpnr-ecp5 --pack-only`
command as `make pack` in an export of that commit. `make pack` passes at
6f57a91 and 2959258.

## Not run

No smoke case reaches the drain time-out or places a reset inside a
handshake; those cases are written separately. The full set, the netlist
smoke test and place and route were not run on this RTL, so the time-out counter, the tags and the new synchronizers (four
drain time-out toggles, two power reset synchronizers) have no timing
figure. The crossing report has not seen the new synchronizers.

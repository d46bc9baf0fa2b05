# Drain time-out and resets inside handshakes: top-level cases

The cases below were written from the specification's sections Drain
time-out and Words in flight at a one-sided reset, before the RTL that
implements them was at hand. Each was run on 2026-12-21 against that RTL
(drop sequencer and handshake cells of f8d1684, merged into this branch) and
against the RTL of the release before it (1a1776d, the `rtl/` of ffc1251),
and those that passed on both were run again with a fault planted in a copy
of the RTL. Every run is `bash tb/top/run_case.sh tests/cases/NAME.case`
with `TB_BUILD` set to a private folder. The runs against 1a1776d add
`TB_DRAIN_TIMEOUT_BITS=none`, because that `nic_top` has no time-out
parameter, and use the reset checks of ffc1251, which bind to its cells.

## Results

| Case | f8d1684 | 1a1776d | Fault planted (RTL f8d1684) |
|---|---|---|---|
| smoke_drain_timeout | pass, 943 us in 14.3 s | fail: DRAIN_TIMEOUTS reads 0, the port drains only once the bus is granted again | not needed |
| full_drain_timeout | pass, 22,614 us in 338.1 s | not run | not needed |
| smoke_handshake_frames | pass | pass | fail: `tx_mac` keeps its frame count through the transmit reset, PORT_COUNT reads 6 for 3 |
| smoke_handshake_mac | pass | pass | fail: `handshake_sync` delivers nothing after a destination reset, frames leave with source MAC 00 |
| smoke_handshake_ecc | pass | fail: ECC_INJECTED reads 0 | fail: the store's error counts survive its reset, ECC_COUNT reads 3 after a core reset |
| smoke_handshake_inject | pass | fail: an injection in the handshake at an SoC reset is not applied once (no ECC_ERROR), and a reset check fires | not needed |
| smoke_handshake_mdio_command | pass | fail: the write met by an SoC reset never reaches the PHY (1 of 2 writes) | not needed |
| smoke_handshake_mdio_result | pass | pass | fail: the register file takes every result, MDIO_STATUS shows the reset's no-answer result |
| smoke_handshake_mdio_write_cut | fail, listed miss | fail | not needed |
| smoke_handshake_flash | pass | fail: the flash sees 24 of 25 commands, one lost at an SoC reset | not needed |
| smoke_reset_mgmt_mdc_high | fail, listed miss | not run | not needed |

The planted faults were edits of a copy of the worktree and are not in the
repository.

## Smoke set and coverage

| Run | Commit | Result |
|---|---|---|
| `TB_BUILD=build/sim bash tb/top/run_set.sh smoke 3` | 9ddb5cd (RTL f8d1684) | 73 passed, 1 listed miss; the new cases took 81 of the set's 248 s of simulation |
| the same | dd15d27 (RTL 6f57a91) | 73 passed, 2 listed misses; the ten new smoke cases took 124 of 300 s of simulation on a busier machine, 2 min 24 s for the whole set with three jobs |
| `TB_BUILD=build/sim bash tb/top/run_set.sh smoke 3` | bf3189a (RTL 2959258) | 73 passed, 2 listed misses |
| `TB_COVERAGE=1 TB_BUILD=build/cov bash tb/top/run_set.sh smoke 3`, then `python3 flow/line_coverage.py --set smoke --cases build/cov/cases --minimum 90` | 14686d0 (RTL 6f57a91) | 73 passed, 2 listed misses, 96.4 % of RTL lines (3,070 of 3,183), `resets.sv` 63 of 63 |

The drain time-out run record (`runs/drain-timeout-handshakes.md`) gives
3,064 of the same 3,183 lines for the set without these cases at 6f57a91,
with the time-out lines of `resets.sv` not run.

The full-length case logs the time-out where the specification puts it: the
drop at 67.6 us and the port's reset at 22,438.3 us, 22,370.8 us later
against 2^21 core cycles (22,369.6 us) after the flush. Ports 1 to 3 kept
line rate over 11 frames each from 22,410.8 us to the first descriptor of
port 0 after its return at 22,542.5 us.

    [22438.345 us] port 0 reset asserted
    [22490.820 us] event upstream_release
    [22542.510 us] port 1 kept line rate over 11 frames

## Failed first runs and their fixes

The first line-rate window of the drain case counted the time to the first
frame after the window opened, and found a gap of 1,221 byte times. The
window now opens once the frames flow. The next run posted the 15 KB of each
port one port after the other, so port 1 ran dry 10 us before the bus came
back (gap of 1,279 byte times). The descriptors of the three ports now
alternate, and the bus comes back 52 us after the time-out.

A management reset placed only by the handshake stage cut MDC's high phase
short on both MDIO buses (`MDC high for 20.0 ns`), whatever the crossing.
MDC runs all the time, so the event now also waits for the first 160 ns of a
low phase, and the control stream can hold a command until a set time after
an MDC fall (the `align` option) so that a short stage falls into one. The
runt pulse itself is kept as `smoke_reset_mgmt_mdc_high`, a listed miss.

A core reset requested through a drop found the free-running MAC handshake
of port 3 between two words and the event failed. Such a reset can't be
placed, so it now passes when a word is in flight as the reset asserts or
crosses while it is held.

The first MDIO case expected no answer in MDIO_STATUS after a management
reset cut a write. The register file takes a result's no-answer bit and data
only for a read, so a cut write leaves no trace there. The case with reads is
`smoke_handshake_mdio_command`, and the write is kept in
`smoke_handshake_mdio_write_cut`, a listed miss.

Reading ECC_COUNT after a failing descriptor gave 3 where the model counts
one. The specification does not say how many reads of a bad word one
descriptor makes, so the ECC cases read the count only right after a reset,
where it must be zero.

## Not run

The cases have not been run on the synthesized netlist. The full set was not
run apart from `full_drain_timeout`, and coverage was not measured.

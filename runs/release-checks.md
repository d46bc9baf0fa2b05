# Coverage, netlist smoke test and four-state run

Three release checks of the requirements' FPGA sign-off list run outside the
place-and-route flow: the testbench's line coverage of the RTL, a smoke case
on the synthesized netlist, and a four-state run of the whole image after
reset. The doc/testbench.rst section "Coverage, netlist and four-state runs"
describes each. The runs below were made on 2026-12-21, those of 0ca342d on
2026-12-22.

## Line coverage

`make sim-smoke` builds the testbench with Verilator's line coverage and
`make coverage` merges the files of the smoke cases. CI runs both.

| RTL | Smoke cases | RTL lines hit | Coverage |
|---|---|---|---|
| d523221 (first run, 13 listed misses left out) | 26 | 2,295 of 2,414 | 95.1 % |
| 4285c8f | 56 | 2,914 of 3,028 | 96.2 % |
| 554fa9d | 57 | 2,959 of 3,072 | 96.3 % |
| ea1be58 | 65 | 2,965 of 3,078 | 96.3 % |
| 1a1776d | 65 | 2,967 of 3,080 | 96.3 % |
| e2820f2 (`make release` in a fresh clone) | 84 | 3,093 of 3,203 | 96.6 % |
| 7c1f87d (first release candidate, `make release` in a fresh clone) | 84 | 3,095 of 3,205 | 96.6 % |
| 0ca342d (release 1.0, `make release` in a fresh clone; `smoke_handshake_frames` is a listed miss and left out) | 83 | 3,105 of 3,215 | 96.6 % |

The lowest files at ea1be58 are `crc32c.sv` (0 of 17) and `aes_sbox.sv` (6 of
26), whose function and table lines run only while the design is elaborated,
and `async_fifo.sv` (107 of 119). Which of the crossing FIFO's lines are
missed was not looked into.

`flow/tests/test_line_coverage.py` checks the summary script in CI: it
passes at its minimum and fails below it, on an unparsed line, on data
without RTL files and on a missing coverage file. With one smoke case renamed
in `tests/cases/cases.tsv`, so that its coverage file was missing, the script
failed with "missing coverage file".

## Smoke case on the synthesized netlist

`make gate-smoke` ran `smoke_mixed_ports` (two connections on each port,
short MSS and records, reads interleaved) on the netlist of `make synth`.

| RTL | Netlist | Verilator build | Simulation | Result |
|---|---|---|---|---|
| last synthesis of the previous session (d523221 or earlier) | 52,270 LUT4, 45,121 FF, 180 DP16KD | 32 min on a loaded machine | 88 us in 12.5 s | model, testbench, comparison and receiver pass |
| 4285c8f | 54,766 LUT4, 46,754 FF, 184 DP16KD | 22 min | 90 us in 13.2 s | all four steps pass |
| ea1be58 | 50,948 LUT4, 46,163 FF, 196 DP16KD | 21 min | 90 us in 13.7 s | all four steps pass |
| 1a1776d | 51,042 LUT4, 46,167 FF, 196 DP16KD | 21 min | 90 us in 10.5 s | all four steps pass |
| 2e43fcf (`make release` in a fresh clone) | from that commit's `make synth` | 14 min | 90 us | testbench fails: the PHY model saw MDC rise 72 ns after MDIO changed, because MDC had no reset and came up high |
| 675724f (MDC starts low from the bitstream) | from that commit's `make synth` | not timed | 90 us | all four steps pass |
| e2820f2 (`make release` in a fresh clone) | 52,297 LUT4, 44,316 FF, 196 DP16KD | 14 min | 90 us in 9.6 s | all four steps pass |
| 7c1f87d (first release candidate, `make release` in a fresh clone) | 53,968 LUT4, 44,844 FF, 196 DP16KD | 14 min | 90 us in 8.8 s | all four steps pass |
| 0ca342d (release 1.0, `make release` in a fresh clone) | 51,963 LUT4, 44,845 FF, 196 DP16KD | 14 min | 91 us in 10.1 s | all four steps pass |

The block RAM model stops on any shape it does not model, and it has run the
x9 (with and without initial contents), x18 and x36 shapes that the netlist
holds. The S-box ROMs are x9 block RAMs with initial contents, so a wrong
reading of INITVAL would have failed every record's tag.

## Four-state run

`make fourstate` elaborated the RTL with Yosys, ran it in Icarus from time
zero with every register unknown and sampled every output pin on both host
clock edges from 20 to 40 us.

| RTL | Samples | Unknown output bits | Planted unknown |
|---|---|---|---|
| d523221 | 5,000 | 0 | not caught at first (the force hit an alias net), caught after the force moved to the register |
| 4285c8f | 5,000 | 0 | caught, 1,502 unknown output bits |
| 554fa9d | 5,000 | 0 | caught, 1,502 unknown output bits |
| ea1be58 | 5,000 | 0 | caught, 1,502 unknown output bits |
| 1a1776d | 5,000 | 0 | caught, 1,502 unknown output bits |
| e2820f2 | 5,000 | 0 | caught, 1,502 unknown output bits |
| 7c1f87d (first release candidate) | 5,000 | 0 | caught, 1,502 unknown output bits |
| 0ca342d (release 1.0) | 5,000 | 0 | caught, 1,502 unknown output bits |

The Icarus compile of the 9 MB elaborated netlist takes 5 to 10 minutes, the
two runs about a minute each.

## Not checked

The netlist run has neither the forced reset nets nor the reset checks,
because the netlist keeps none of their names, and it ran one case only.
The four-state run drives no traffic, so it shows the outputs known after
reset and while idle, not under load.

# Full-length cases in Verilator: line rate on all four ports

The five long cases of `tests/cases/cases.tsv` (set `full`) were run on
2026-12-21 with `bash tb/top/run_case.sh tests/cases/NAME.case`, each through
the reference model, the top-level testbench, the comparison and the receiver
model. Every one passed all four steps. The PHY models print the byte times
each port used on the wire (frames with preamble and the 12-byte gap) against
the time from its first frame to its last, so 100 % means frames back to back
with the minimum gap for the whole case.

| Case | RTL | Simulated | Frames per port | Wire use, every port |
|---|---|---|---|---|
| full_4k_reads | 31e6b1c | 1,457 us | 120 | 100.00 % |
| full_retransmit_mix | 31e6b1c | 1,311 us | 112 | 100.00 % |
| full_rx_1g | d7d2a9c | 2,161 us | 180 | 100.00 % |
| full_128k_continuations | 55a87f3 | 4,501 us | 360 | 100.00 % |
| full_128k_pdus | 55a87f3 | 4,539 us | 364 | 100.00 % |
| full_rx_1g_host_stall | d523221 | 2,169 us | 180 | 100.00 % |
| full_rx_1g_grant_limit | d523221 | 2,164 us | 180 | 100.00 % |

    wire port 0: 360 frames, 553400 byte times in 4427.104 us, 100.00 % of line rate
    wire port 3: 364 frames, 557680 byte times in 4461.344 us, 100.00 % of line rate

The whole full set was run again on RTL d523221 with
`bash tb/top/run_set.sh full 3`. The seven cases above gave the same
simulated times, frame counts and 100.00 % on every port. Of the two
acknowledgment cases, full_acks_in_128k_run (300 ACKs spread over one 128 KB
run) kept port 0 at 100.00 % over 90 frames in 1,142 us, and
full_acks_300_between_two_descriptors stopped the port, a listed miss of
DR-28 in the design review.

full_rx_1g sends 285,280 bytes of received frames while the four ports
transmit for 2,118 us, 1.08 Gb/s in aggregate, and every received frame
reached the host as the model predicts.

## Failed first runs and their fixes

The first run of full_rx_1g used 68 % of the wire on every port. The case
waited 4,100 host cycles after each round of reads, and the host model sends a
round's descriptors only just before their bursts, so each round took the wait
plus the bursts' time, 52 us against the 35 us a 4 KB read takes on the wire.
The wait is now 1,500 cycles, which leaves the wire as the pace.

The first runs of both 128 KB cases timed out at 10 ms with 32 to 64 bursts
still to send. Each read's 32 descriptors stood together in the control
stream, which the host model sends in order, so while one port waited for
staging credit the other three got no descriptors. The descriptors of the
four ports now alternate.

## Host stalls and grant latency

Two more long cases repeat full_rx_1g with the host bus made worse on one
side each. In full_rx_1g_host_stall the host sends an idle beat instead of
a data beat on 25 % of the cycles it owns the bus, and in
full_rx_1g_grant_limit it grants the bus 256 cycles after it sees `hb_req`,
the interface limit, every time. Both keep every port at line rate and pass
the comparison and the receiver model. The testbench's host bus summary:

    full_rx_1g_host_stall:  125120 beats down, 53892 up, 50106 stall beats, 1123 grants, 936 messages split by a grant
    full_rx_1g_grant_limit: 125120 beats down, 46066 up, 0 stall beats, 483 grants, 245 messages split by a grant

With the grant at 256 cycles the image gets the bus less often and sends
more per grant, so the 240 received frames still reach the host as the
model predicts.

The first run of full_rx_1g_host_stall used 88.50 % of the wire on every
port:

    wire port 0: 180 frames, 264720 byte times in 2392.752 us, 88.50 % of line rate

The cause was the case, not the image. Like full_rx_1g it waited 1,500
host cycles after each round, and the host sends a round's bursts before
that wait. With a quarter of the beats idle a round took about 2,780 cycles
of downstream beats, 870 of upstream beats and grants and the wait, about
40 us against the 35 us a 4 KB read takes on the wire. The wait is now 200
cycles, which leaves the wire as the pace, and the second run used
100.00 % on every port with the same 1.08 Gb/s received.

| Case | Run | Wait | Wire use, every port |
|---|---|---|---|
| full_rx_1g_host_stall | first | 1,500 cycles | 88.50 % |
| full_rx_1g_host_stall | second | 200 cycles | 100.00 % |

## Rerun at 00d0174

The CTR skip for retransmit ranges and the ACK completion change touch the
packer, the builder and the completion path, so two long cases were run
again on 00d0174 with the same command. Both passed all four steps, every
port at 100.00 % of line rate.

| Case | RTL | Simulated | Frames per port | Wire use, every port |
|---|---|---|---|---|
| full_retransmit_mix | 00d0174 | 1,311 us | 112 | 100.00 % |
| full_128k_pdus | 00d0174 | 4,539 us | 364 | 100.00 % |

A 128 KB read with 300 ACKs between its 32 descriptors, ten of them for a
second connection on the same port, also ran at 100.00 % on port 0 (90
frames) and matched the model. That case was written for this run and is not
in `tests/cases`. The other three long cases were not run again.

## Rerun after the port drop

The port drop changed the reset tree, the completion path and the record
completions of every port, so all five cases were run again on RTL 60b26ea
(testbench at 8fbaa40) on 2026-12-21, through the same four steps. Every one
passed, with the same frame counts and simulated times as before.
full_4k_reads and full_128k_pdus passed again at 100.00 % on every port at
10e12af, after the upstream arbiter's receive-header fix, full_rx_1g at
fe62f98, and full_retransmit_mix and full_128k_continuations at 96ccab8.

| Case | Simulated | Frames per port | Wire use, every port |
|---|---|---|---|
| full_4k_reads | 1,458 us | 120 | 100.00 % |
| full_retransmit_mix | 1,312 us | 112 | 100.00 % |
| full_rx_1g | 2,162 us | 180 | 100.00 % |
| full_128k_continuations | 4,503 us | 360 | 100.00 % |
| full_128k_pdus | 4,541 us | 364 | 100.00 % |

## Full set at the release candidate 554fa9d

With port drop, MDIO, flash, the CTR skip, unheld ACK completions, the
staging register for 2,049-beat bursts, the long-path fixes and the size cuts
merged, `bash tb/top/run_set.sh full 4` ran the nine long cases on RTL 554fa9d
on 2026-12-21. Every case passed all four steps and every port ran at
100.00 % of line rate. full_acks_300_between_two_descriptors, a listed miss
before the ACK completions stopped being held, passes.

| Case | Simulated | Wall time | Frames per port | Wire use, every port |
|---|---|---|---|---|
| full_4k_reads | 1,458 us | 22.0 s | 120 | 100.00 % |
| full_retransmit_mix | 1,312 us | 16.1 s | 112 | 100.00 % |
| full_rx_1g | 2,162 us | 26.7 s | 180 | 100.00 % |
| full_rx_1g_host_stall | 2,170 us | 30.1 s | 180 | 100.00 % |
| full_rx_1g_grant_limit | 2,164 us | 26.5 s | 180 | 100.00 % |
| full_128k_continuations | 4,516 us | 60.6 s | 360 | 100.00 % |
| full_128k_pdus | 4,554 us | 61.2 s | 364 | 100.00 % |
| full_acks_in_128k_run | 1,144 us | 16.5 s | 90 (port 0) | 100.00 % |
| full_acks_300_between_two_descriptors | 1,143 us | 15.8 s | 90 (port 0) | 100.00 % |

## Full set at the final RTL, ea1be58

After the fix that keeps a failing ACK from ending a run and the MDIO idle
after a management reset, `bash tb/top/run_set.sh full 4` ran the nine long
cases again on RTL ea1be58. Every case passed all four steps with the same
simulated times and frame counts as at 554fa9d, every port at 100.00 % of
line rate.

The same run on RTL 1a1776d, whose drop sequencer drives its dropping level
from a register, gave the same result: nine of nine cases passed and every
port ran at 100.00 %.

## Full set of release 1.0, 7c1f87d

`make release` in a fresh clone of commit 7c1f87d ran `make sim-full`, which
is `bash tb/top/run_set.sh full` with its default of six jobs. All ten cases
passed all four steps in 247 s of wall time. Every port of the nine
line-rate cases ran at 100.00 % of line rate, as at 1a1776d. The same run at
e2820f2, without the receive streams' register slices, gave the same figures
in 255 s.

The tenth case, full_drain_timeout, holds port 0 in a drop for the whole
2^21-cycle time-out while the host grants no bus, so its whole-case wire use
is low on every port (0.13 % on port 0 and 0.93 % on ports 1 to 3). Its own
check is the testbench's gap watch on ports 1 to 3 from before the time-out
until port 0 is back, which found no gap longer than the minimum 12 byte
times while their data lasted.

## Full set of release 1.0, 0ca342d

`make release` in a fresh clone of commit 0ca342d (context store grant
chosen a cycle ahead, DR-45) ran `make sim-full`: all ten cases passed all
four steps in 255 s of wall time, and every port of the nine line-rate cases
ran at 100.00 % of line rate, so serving one requester at most every other
cycle costs no line rate in these cases. full_drain_timeout gave the same
figures as at 7c1f87d. (The set is named "Full set of release 1.0, 7c1f87d"
above for the first release candidate.)

## Full set of run L, e739dc8, with the tagged cases

`make release` in a fresh clone of commit e739dc8 (802.1Q tags and DSCP,
and the fixes of the faults left open at release 1.0) ran `make sim-full`:
all fourteen cases passed all four steps in 251 s. Every port ran at
100.00 % of line rate in the nine untagged line-rate cases and in the four
cases with every connection tagged.

| Case | Frames per port | Wire use, every port |
|---|---|---|
| full_tagged_4k_reads | 120 | 100.00 % (176,960 byte times) |
| full_tagged_128k_continuations | 360 | 100.00 % |
| full_tagged_128k_pdus | 364 | 100.00 % |
| full_tagged_rx_1g | 180 | 100.00 % |

A tagged frame takes exactly 4 byte times more than its untagged twin:
full_4k_reads used 176,480 byte times a port for the same 120 frames.

## Full set of release 1.1, 4bf1080

`make release` in a fresh clone of commit 4bf1080 (run N, the receiver now
requiring every retransmit and OPEN completion it is shown) ran `make
sim-full`: all fourteen cases passed all four steps in 310 s, every port at
100.00 % of line rate in the nine untagged and four tagged line-rate cases.
The frame counts are those of run L; for example:

    full_tagged_4k_reads: 120 frames, 176960 byte times in 1415.584 us, 100.00 % of line rate
    full_tagged_128k_pdus: 364 frames, 559136 byte times in 4472.992 us, 100.00 % of line rate

The largest wait of any port at the context store over the set was 11
cycles, against the bound of 21. Run M (4df690b, the same RTL) gave the same
figures with the receiver of that commit.

## Not checked

The cipher's share of each port's cycles was not measured. Stalls above
25 % were not run, and neither were stalls and the grant limit together.

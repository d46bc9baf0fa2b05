# Cases for the faults of release 1.3 seen at the pins

Nine faults of release 1.3 were seen at the image's pins with inputs that
the interface document allows. Each has a smoke case written from the fault
and the documents, apart from the fix. Each case was run twice with the
testbench, model, receiver and cases of b859f5c: once on the RTL of
ea38bea (the RTL of release 1.3, checked out into its own folder and passed
in with `TB_RTL_FILES`), and once on the RTL of b859f5c in run S, whose
`make test` runs the whole smoke set.

| Fault | Case | RTL of ea38bea | RTL of b859f5c (run S) |
|---|---|---|---|
| ACKs held behind a second data descriptor | `smoke_acks_held_data` | fails: `port 1 has no ACK completion 1000 host cycles after a credit update showed the ACK taken, 183 ACKs and 185 descriptors without completion`, then the time-out with 2 of 262 completions | passes all four steps, 105 us simulated |
| One zero-count update for a port-up written before the drop report | `smoke_drop_early_port_up` | fails: `drop 2 of port 1 brought 1 zero-count credit updates, expected 2 (port-up written 2 host cycles after the drop)`, the same at 51, 101 and 201 cycles | passes all four steps, 163 us simulated |
| A drop that cuts inside a PDU header or data digest | `smoke_drop_cut_in_header` | fails: the drop leaves no record 1, so the RETX of record 1 `never arrived again` and the CONT that finishes the PDU starts at the wrong TCP sequence number (`62, expected 8a`), in the header cut and in the data digest cut | passes all four steps, 82 us simulated |
| A record reported without the abandoned flag and cut by a drop | `smoke_drop_sealed_record` | fails in the receiver: `record completion 0 at TCP 1000 of 100 content bytes: reported without the abandoned flag, but the record never arrived whole`, the same for the KeyUpdate's connection | passes all four steps, 76 us simulated |
| Descriptors beyond eight refused at a gate closed by a link loss | `smoke_link_loss_refused_acks` | fails: 31 of 61 completions of port 1 by the time-out, port 1 left down | passes all four steps, 56 us simulated |
| CLOSE after a double-bit error in word 3 or 9 | `smoke_close_after_ecc` | fails: the CLOSE completes with status 0x0C and the configuration write after it with 0x0D | passes all four steps, 53 us simulated |
| BAD_KIND under kind 0xE or 0xF | `smoke_bad_kind_values` | fails: `BAD_KIND completion of port 0, descriptor 2, carries kind 0xf instead of 0`, the same for 0xe and 0xa | passes all four steps, 68 us simulated |
| Source MAC zero after an SoC reset | `smoke_soc_reset_source_mac` | fails in the receiver: `port 0 frame 12: source MAC 000000000000 never written to the port`, and on port 1 | passes all four steps, 194 us simulated |
| A `host_rst_n` pulse shorter than a core clock period | `smoke_host_reset_pulses` | fails: `hb_ready still low 2500 host cycles after host_rst_n was low for 4.0 ns`, the same for 6.0 ns; the 24 ns pulse recovers | passes all four steps, 102 us simulated |

`smoke_bad_descriptors`, an older case, sends a descriptor of kind 12 and
now expects kind 0 in its BAD_KIND completion, so it fails on ea38bea as
well, and passes in run S. Run S's smoke set gave 145 passed and 0 failed.

## Causes and fixes

- The completion unit parked one data entry. A data entry now always waits
  in a parking queue of 32 (LUT RAM), an open record holds at most 31, and
  an ACK entry carries how many data entries the open record held when it
  was taken (`tx_completion.sv`, `tx_sequencer.sv`).
- A port-up opened the gate before the drop report had left, so the report
  took the gate as open. The gate now opens only after the report
  (`host_if.sv`).
- A drop ended the run without committing its open record. The drop now
  takes the run-end path of the sequencer, the record commits and is
  reported abandoned, and the host sends it again with RETX after RESUME
  (specification, Resets and port drop).
- A record completion left when the record left the cipher. It now waits
  for the segmenter's count of records whose last byte is in a committed
  segment (`records_landed`). The ledger grew from 16 records in LUT RAM to
  128 in one EBR a port, because one segment can end 64 short records.
- The host side kept eight refused entries a port. It keeps 128, in one
  512 x 30 EBR shared by the four ports.
- CLOSE ranked ECC_ERROR. It no longer does, and it writes word 9 back
  closed with valid check bits.
- The sequencer and the host side's refusal echoed the descriptor's kind.
  Kinds 0 and 10 to 15 now complete as kind 0.
- The segmenter read PORT_MAC afresh for each header. It takes the MAC at
  the run's entry, and the MAC and RECORD_LIMIT crossings hold their values
  from an SoC reset until the port's queues have been reset.
- The core sampled the raw `host_rst_n` pin. It now samples a host-domain
  register that the pin sets and that holds for three host edges
  (clock and reset plan, SoC reset pulse).

## Found on the way

The full set at 44ac685 failed `full_drain_grant_limit`: port 0's START,
released after the drop's commit and its 120 ACKs, was lost in the host
side's completion FIFO. That FIFO's output register stepped the read pointer
that the writer sees, so the port counted the completion as taken, found
itself drained and reset the register before the upstream had popped it.
The writer now sees only entries the reader has popped (`async_fifo.sv`,
8d657ac). The case passes at 8d657ac, and the full set's other cases passed
at 44ac685 (46 passed, the 2 listed misses).

The drain can now owe 400 messages at a drop (the ledger's 128 records
among them), 15.0 ms at the grant limit, so the drain time-out moved from
2^21 to 2^22 core cycles to keep its factor of two (DR-121).

## Checks added after release 1.4

Three gaps in the tests of these faults were closed on the RTL of 0877cb5,
which did not change. Every check below was seen to fail on a planted fault in a scratch
copy, and the plants were removed, apart from `pulse_no_fall`, which stays in
`make reset-plants`.

### Completion FIFO's count of popped entries

`tb/unit/async_fifo` runs `async_fifo` with the parameters of the host
side's completion FIFO (192 bits, 16 entries, LUT RAM with the output
register, `wr_commit` high). The writer runs at 93.75 MHz and the reader at
125 MHz, each with a base that drifts by up to 3 % and 40 ps of jitter on
every half period. Write and read rates are drawn again for every stretch
of traffic, between 10 and 100 % and between 0 and 100 %, so the FIFO often
fills and an entry often waits in the output register. There are 1,000
resets, each of the writer alone, the reader alone, both at once as a port
drop gives them, or the second side asserting 1 to 60 ns after the first.
Each asserts at a random moment, off every clock edge, and releases at its
own clock's edge after 1 to 40 cycles. One to four stretches of traffic
come between resets, a quarter of them 20 to 150 ns long, so some resets
land inside the handshake of the one before. Each entry carries its number,
and the testbench keeps the epoch in which it was written (an epoch starts
at every rise of `wr_open`).

On seeds 1 to 6 all 16 checks pass (`bash tb/unit/run.sh async_fifo N`,
about 12 s each). Seed 1 wrote 43,141 entries and delivered 31,841 in 975
epochs, reached 16 outstanding entries 2,006 times, held an entry in the
output register for 8 reader cycles or more 1,964 times and lost 11,300
entries to resets.

| Check | Plant | Message |
|---|---|---|
| data of every entry | output register loads the RAM word with bit 0 flipped | `entry 1 delivered with other data` |
| order, at most once | output register not cleared by a pop | `entry 1 delivered after entry 1` |
| nothing lost without a reset | RAM read into a full output register | `entry 8 lost with no reset before entry 10` |
| nothing of an earlier epoch | output register kept through the writer's reset | `entry 2557 of epoch 53 delivered in epoch 54` |
| last epoch delivered whole | writer leaves W_CLEAR only on a reader request | `last written 3183, last delivered 3169, 20 of 34` |
| `wr_taken` never counts an entry not popped | the rule before 8d657ac, `read_released = read_pointer` | `wr_taken 1 with 64 entries popped in this epoch` |
| `wr_taken` counts a pop within 6 writer edges (the RTL needs 3) | `wr_taken` four writer cycles late | `wr_taken 0, but 1 entries were popped 6 writer edges ago` |
| `wr_taken` equals the pops at the end | writer leaves W_CLEAR only on a reader request | `wr_taken 0 is the 20 entries popped at the end` |
| at most 16 outstanding | M30, full test with one entry free inverted | `17 entries outstanding in a FIFO of 16` |
| 16 outstanding reached | full one entry early | `16 entries outstanding reached 0 times` |
| no transfer from a side's second edge in its own reset | `wr_rst` left out of full and `wr_open`; `rd_rst` left out of the output register's clear | `wr_ready high at the second writer edge of wr_rst or later`; `rd_valid high at the second reader edge of rd_rst or later` |
| no transfer from the third edge after the other side's first edge in reset | request synchronizer left out of `wr_ready`; of `rd_valid` | `wr_ready high at writer edge 3 after the reader's first edge in reset`; `rd_valid high at reader edge 3 after the writer's first edge in reset` |
| both sides reset at once: no transfer from either reset's second edge | writer reopens through W_CLEAR and W_OPENING without the reader | `with both sides reset at once, ...` (67 faults) |
| both sides open within 100 writer edges of the releases | writer leaves W_CLEAR only on a reader request | `FIFO not open 100 writer edges after both resets ended` |
| resets of every kind, 60 each at least | no overlapping resets in the testbench | `resets: 320 writer, 333 reader, 347 both at once, 0 overlapping` |
| stalls with an entry in the output register, resets with one there and with the FIFO full | reader always ready in the testbench | `0 stalls of 8 reader cycles with an entry in the output register, 0 resets with one there` |

The rule before 8d657ac also fails the outstanding check, because an entry
moved into the output register frees its RAM slot (`17 entries outstanding`).
M30 in `tests/mutants.tsv` plants the full test's fault with `eq_to_ne`,
and `python3 flow/mutants.py` catches it with `bash tb/unit/run.sh
async_fifo`.

A side sees the other side's reset only through its request synchronizer,
so the testbench allows each side two of its own edges after the other
side's first edge in reset. The clock and reset plan (Crossing FIFO reset)
says that no entry is accepted while either side is in reset, and the
top-level reset check counts the other side's reset from the second edge at
which the watching side samples it. For a reset of one side alone the FIFO
does not meet that reading. On seed 1 the writer took 127 entries during a
reset of the reader alone, the latest 29.0 ns after the reset asserted, and
the reader delivered 83 entries during a reset of the writer alone, the
latest 26.1 ns after it (seeds 2 to 6 give 106 to 140 writes up to 29.5 ns
and 78 to 101 reads up to 26.1 ns). The writes are cleared with the
pointers and never delivered, and the reads are entries written before the
reset. The completion FIFO's two resets always assert together, but the
flash word FIFO in the management block is written under the host reset and
read under the management reset, which also come alone. Its top-level reset
check has not fired in the smoke set, so no case has put a transfer into
that window. With its parameters and clocks (64 bits, 32 entries, no output
register, 125 and 50 MHz) in a scratch copy of the testbench, all checks
passed and the same figures were 35.7 ns for writes and 47.5 ns for reads.

### Refused queue filled

`smoke_link_loss_refused_full` is `smoke_link_loss_refused_acks` with 150
ACKs behind the link loss. At 0877cb5 the port takes 22 of them into its
queue (3 applied, 19 completed with PORT_DOWN by the drop), and the other
128 meet the closed gate, use the host's whole credit and arrive
before the port's reset, which lets the first of them out. The host model now
checks every completion of a refused descriptor as the interface document
gives it (Credits): PORT_DOWN, sequence number zero, C0 and C1 zero, and no
own completion of the port after one. With `tb refused=128` it also needs
exactly 128 of them and a refused queue that held all 128 at once.

```
refused check: port 1 128 refused completions, at most 128 entries in its refused queue
run_case: smoke_link_loss_refused_full: 75.0 us simulated in 1.3 s, 59.0 us/s
```

The check runs in every case. In the smoke set it counted refused
completions in three cases (38 of the 60 ACKs of the older case) and never
fired. With 128 refused descriptors outstanding, the ACK after the port's
return has no credit until the second update gives it back, and it is then
taken with status 0. A 129th descriptor at the closed gate needs a host
beyond its credit, and the interface document gives no outcome for one. The
host_if RTL drops it without a completion (`refused_push` needs a queue that
is not full), so no case sends one. The testbench host can't hold a 151st
ACK for credit either, because it sends its control stream in file order and
the link, and with it the port's return, comes back only at a later line.

| Plant | Message |
|---|---|
| refused completion carries its queue entry in C1 | `refused check: port 1 completed refused descriptor 1 with C0 0000000000000000 and C1 000000000c040000, expected zero` |
| refused completion with sequence number 1 | `refused check: 0 refused completions, the case needs 128` |
| every second refused completion with status 0 | `refused check: port 1 completed its own descriptor (status 0x00, sequence 0) after 1 refused ones` |
| the case with `stall=60`, so the port's reset lets the first entries out before the last arrive | `refused check: at most 60 entries in a refused queue at once, the case needs 128` (128 refused completions, and the case timed out with ACKs left that the host had no credit for) |

### hb_ready that does not fall after a pulse

The plant `pulse_no_fall` holds `hb_ready` high from the 24 ns pulse of
`smoke_host_reset_pulses` until the image raises its own ready again. The
pulse check's other branch then fires, beside the reset check that watches
the same pin:

```
[26.809 us] F H reset check: hb_ready high while the bus interface is in reset
[26.913 us] F H pulse check: hb_ready did not fall after host_rst_n was low for 24.0 ns
```

`make reset-plants` catches all 47 plants, this one among them, with the
24 baselines quiet and `staging_full` passing quietly.

### Runs

| Run | Result |
|---|---|
| `make sim-smoke SMOKE_JOBS=3` | 149 of 149 passed |
| `make coverage` | 96.7 % of RTL lines |
| `make units` | 17 of 17 unit testbenches and the model checks passed |
| `make reset-plants` | 47 of 47 plants caught |
| `python3 flow/mutants.py --only M30` | every baseline passes, M30 caught |
| `python3 -m pytest -q model/tests receiver/tests flow/tests` | 1,004 passed, 1 expected failure |
| `bash tb/top/run_case.sh` alone | `smoke_link_loss_refused_full`, `smoke_link_loss_refused_acks` and `smoke_host_reset_pulses` pass all four steps |

## Not checked

- Whether a drop whose builder result was already queued loses the digests
  of a completion that the model gives digests to. The comparison accepts
  zero digests for completions in a drop's window.
- The ACK completion's order against the held data completions is checked
  by the comparison with the model and by the unit testbench, and the
  ACKs' latency by the testbench's ACK limit of 1,000 host cycles, which
  rests on one measurement (77 cycles at ea38bea with one data entry held).
- The receiver's check of records reported without the abandoned flag
  skips connections that a PLL lock loss reaches after their OPEN, and
  those whose key generation another instance of the connection shares,
  because the receiver places record completions by generation.
- A 129th descriptor at a closed gate, which only a host beyond its credit
  can send. The interface document gives no outcome, and the RTL drops it
  without a completion.
- A reset of one side alone of a crossing FIFO: the writer takes entries and
  the reader delivers them up to two of their own edges after the other
  side's first edge in reset (29.5 and 26.1 ns with the completion FIFO's
  clocks). The clock and reset plan (Crossing FIFO reset) now says so, but
  the top-level reset check still counts the other side's reset from its
  second sampling edge, so it could report a transfer that the plan allows;
  it has not fired in any case. The flash word FIFO is written under the
  host reset and read under the management reset, which come alone, and
  only its parameters were run in a scratch copy of the unit testbench.
  The other FIFO instances have no unit testbench.
- The item 8 case's reset times were chosen on ea38bea so that the zero MAC
  shows; nothing checks that they still land in a run.

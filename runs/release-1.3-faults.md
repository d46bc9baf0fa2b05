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
- `smoke_link_loss_refused_acks` posts 60 descriptors, not the 128 the
  refused queue holds.
- The item 8 case's reset times were chosen on ea38bea so that the zero MAC
  shows; nothing checks that they still land in a run.

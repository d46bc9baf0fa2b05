# Receiver predicts completions, and the host seals its own TLS records

## Cause

After the run record "Receiver holds the wire to every OPEN and RETX
completion" the receiver still took a RETX's status from its completion,
read no snd_nxt, no TLS sequence number of a record completion and no
START, CONT, ACK, CLOSE or RAW completion, and after a drop of a port it
followed any OPEN completion of that port that differed from its own
reading. A completion with a wrong snd_nxt or a wrong status passed as long
as the wire agreed with the model.

Separately, the image sends application-data records only. A TLS 1.3
session must end with a close_notify alert (RFC 8446, section 6.1), and a
connection must change keys with a KeyUpdate before the AES-GCM record
limit (RFC 8446, section 5.5). Nothing said how the host sends either, and
no case did.

## Fix

The receiver now pairs every descriptor completion with its line, per kind,
port and connection, and predicts its status in the order of the
interface's error table (verification document, Completions at the
receiver). A completion that passed must carry the connection's key
generation and a snd_nxt at the end of one of its records on the wire, never
going backwards, and a CLOSE the end of the last record. A START or CONT
must report exactly the end of the last record whose record completion
names it or an earlier data descriptor, and every descriptor completion of
a port that no drop or reset has reached must carry the descriptor's place
in the port's queue modulo 256. An OPEN's snd_nxt
must be the one it carried. Every record completion must name the TLS
sequence number and content length of the wire record at its TCP sequence,
and every wire record needs a completion. A refused RETX fails the
connection in the receiver's reading, as it does in the image. A drop of one
port no longer makes the port's OPENs unpredicted, because it leaves the
context store as it was. Descriptors that a drop or reset can reach in the
queue (those posted since the last drain and all later ones of the port) are
counted as not predicted.

The interface document gives the host's procedure for the records it seals
itself (interface, Records the host seals). The case format has a `tls`
line for such a record. The model builds the RAW frame as the image builds a
segment of the connection and seals the record with the cryptography
package, and it refuses the line when its sequence number or snd_nxt is not
the connection's next. The receiver opens the record where the line puts it,
checks its content type, content and TCP sequence, and fails any record
after a close_notify. `smoke_tls_close_notify` sends a close_notify after a
1,800-byte PDU that straddles two records, then CLOSE, while a second
connection on the port runs on, and `smoke_tls_close_notify_tagged` does
the same on a connection tagged with VID 5 and DSCP 10. `smoke_tls_key_update` sends a KeyUpdate
after a PDU that straddles records, writes the next key and IV (derived
with HKDF-Expand-Label from a made-up traffic secret), reopens at TLS
sequence 0 with snd_nxt carried on across 2^32, sends more PDUs under the
new key with two RETXs, and ends with a RETX of the old generation, which
completes with STALE_GENERATION and fails the connection.

## Runs

The RTL is that of 8f383ce in every run. The column before is the receiver
of 8f383ce, from its own summary lines and `runs/receiver-checks.md`. The
column after is `PATH=/usr/bin:$PATH bash tb/top/run_set.sh smoke 4` at
9235b62, summed over the receiver logs of the set, for example from
`smoke_tls_key_update`:

    RETX status: 3 as predicted, 0 followed from the completion
    descriptors: 9 completed as predicted, 0 not predicted, 14 sequence numbers checked; snd_nxt: 10 checked; record completions: 5 checked against the wire; host records: 1 found

| Smoke set | Before (105 cases) | After (108 cases) |
|---|---|---|
| START, CONT, ACK, CLOSE and RAW statuses predicted | 0 | 2,364 (475 not predicted) |
| RETX statuses predicted | 0 | 154 (31 followed, all after a drop or reset of the port) |
| completions whose snd_nxt and generation are checked | 0 | 2,743 |
| record completions checked against the wire | 0 | 1,367 |
| descriptor sequence numbers checked | 0 | 3,400 |
| OPENs after a drop of their port held to the prediction | 0 | 34 |
| OPENs passed and failed as predicted, followed | 779, 19, 6 | 786, 19, 6 |
| records sealed by the host, found | none | 3 |

The six followed OPENs are still those of `tag_ecc_before_vlan` and
`tag_ecc_before_vlan_new_snd`, where an injected ECC error fails the OPEN.
The smoke set passed 108 of 108, with no listed miss, at bbac85e and again
at 9235b62, which adds the sequence-number check, with the same figures.
`PATH=/usr/bin:$PATH bash tb/top/run_set.sh full 4` at 4cf0005 passed 14 of
14, with 5,608 descriptor statuses predicted (3 not), 36 RETX statuses
predicted, 5,671 completions checked for snd_nxt and 2,004 record
completions checked against the wire. It passed 14 of 14 again at 248906b,
with the same figures and 5,706 descriptor sequence numbers checked.
`make pytest PYTHON=/usr/bin/python3` gave 583 passed at bbac85e and 584 at
9235b62 (565 before the capture tests were added).

## Failing input

Each edit was made on a capture kept in `receiver/tests/captures`, where the
tests of `receiver/tests/test_receiver_captures.py` make it again.

| Capture, edit | Receiver of 8f383ce | Receiver after |
|---|---|---|
| `smoke_retransmit`, first START of conn 1 reports snd_nxt + 1 | pass | FAIL, `line 8 (conn 1, port 0): snd_nxt 268436480, the records that its record completions name end at 268436479` |
| `smoke_retransmit`, first START of conn 1 reports the end of record 1 | pass | FAIL, `snd_nxt 268437361, the records that its record completions name end at 268436479` |
| `smoke_retransmit`, ACK of line 16 reports descriptor 6 instead of 7 | pass | FAIL, `line 16 (conn 1, port 0): descriptor sequence number 6, it is descriptor 7 of the port modulo 256` |
| `smoke_retransmit`, OPEN of line 22 reports snd_nxt 5001 | pass | FAIL, `OPEN of line 22: completion reports snd_nxt 5001, the OPEN gives 5000` |
| `smoke_retransmit`, START of conn 2 reports CONN_FAILED | pass | FAIL, `line 10 (conn 2, port 1): status 0x06, the case gives 0x00` |
| `smoke_retransmit`, record completion 1 of conn 1 names sequence 2 | FAIL, a RETX finds no record | FAIL, `record completion 2 at TCP 268436479 of 860 content bytes: the wire has record 1 of 860 content bytes there` |
| `smoke_retransmit`, stale RETX of line 23 reports BAD_RANGE | pass | FAIL, `RETX of line 23 (conn 1, record 0): status 0x0a, the case gives 0x09` |
| `smoke_retransmit`, stale RETX of line 23 reports sent | FAIL, range never arrived | FAIL, `status 0x00, the case gives 0x09` |
| `smoke_retransmit`, RETX of line 12 reports BAD_RANGE | FAIL, copy without a RETX | FAIL, `status 0x0a, the case gives 0x00` |
| `smoke_tls_close_notify`, CLOSE reports snd_nxt + 27 | can't read `tls` | FAIL, `line 14 (conn 1, port 0): snd_nxt 268437388, the connection's records end at 268437361` |
| `smoke_tls_close_notify`, close_notify sealed under sequence 3 | can't read `tls` | FAIL, the frame fits no incarnation and `TLS record of line 12 (content type 21, sequence 2) never arrived` |
| `smoke_tls_close_notify`, close_notify frame removed | can't read `tls` | FAIL, `TLS record of line 12 ... never arrived` |

The model's tests in `model/tests/test_model_tls.py` give a `tls` line with
sequence 3 or with snd_nxt one byte short, and the model refuses both.

## Not checked

The exact snd_nxt of a data descriptor rests on the descriptor sequence
numbers that the record completions carry, which are checked only through
that pairing, and an ACK's snd_nxt is checked only to lie at a record end.
Descriptor sequence numbers are not checked on a port after a drop or reset,
because the count restarts at a moment the case can't place. The digests of the completions are not checked by the receiver. Of 2,839 descriptor completions, 475 come
after a drop or reset of their port and are not predicted, and neither are
the OPENs after a reset of the context store, after lost completions or of
a connection with an injected ECC error. The acknowledgment and window of
the host's frames are not checked by the receiver. The key derivation of
`smoke_tls_key_update` is made in the generator and not checked against the
test vectors of RFC 8448.

## Connections with a PDU marked deliver=0

### Cause

Three checks of the receiver skipped every connection instance with a PDU
marked `deliver=0`: the check that a record reported without the abandoned
flag arrived whole, the check that a passing completion's snd_nxt lies at a
record end, and the check that the stream has no hole, partial record or
partial PDU. Every burst-mismatch case has such a PDU, so with the fault of
DR-123 only the comparison with the model saw record 1 of
`smoke_mismatch_drops_record_end` reported as sent (`runs/repair-faults.md`).

### Rule

The specification (Records, the paragraph on a record's commit) says that a
record reported without the abandoned flag lies whole in committed
segments, which the MAC sends even across a port drop, and Burst mismatch
step 2 reports abandoned every record that ends in the segment the cut
drops. A descriptor that fails ends the run before it, and the records
committed from earlier descriptors are finished normally (Descriptor
checks). A `deliver=0` PDU can therefore leave nothing short but itself.
The stream may end inside it at a record's end, after exactly the bytes
that its passing descriptors gave.

| Check | Before | After |
|---|---|---|
| record completion without the abandoned flag arrives whole | skipped for `deliver=0` instances, resets of every port (lock losses included) and shared key generations | skipped for resets of every port and shared key generations only. A record behind an abandoned record that was never sent again is looked for where its completion puts it and must open there |
| snd_nxt of a passing completion at a record end | skipped for `deliver=0` instances and those a drop, reset or ECC error reaches | skipped for those a drop, reset or ECC error reaches |
| hole, partial record, partial PDU, missing control record | allowed behind a record reported abandoned, or anywhere in a `deliver=0` instance | allowed behind a record reported abandoned, after a lock loss, after the port's completions may have been lost (drain time-out), or inside a `deliver=0` PDU whose bytes equal those its passing descriptors gave |

The last two reasons were hidden behind `deliver=0` before. A lock loss
loses records in flight without completions (specification, the reset
table), and a drain time-out throws away the port's unsent record
completions, abandoned ones too (Drain time-out).

### Tests

`test_raw_line_of_a_refused_descriptor_has_no_frame` (tags tests) built its
captures with a passing START whose two records were reported without the
abandoned flag and never sent, in its `wrong-port` variant and in its last
step. By the sentence above such a capture is a failure, and these are the
three tests that broke the narrower rule before. WRONG_PORT leaves the
connection open, so the variant now sends the connection's frames, and
`test_passing_start_marked_deliver_0_still_owes_its_records` keeps the old
capture as a failure. The new end-to-end tests:

| Test | Text of the specification | Receiver of 0877cb5 |
|---|---|---|
| `test_record_ending_in_the_cut_segment_is_abandoned` (DR-123's cut on the synthetic case, record 1 reported sent) | Burst mismatch, step 2 | pass, should fail |
| `test_stream_may_end_inside_a_pdu_marked_deliver_0` (CONT fails with BAD_LENGTH) | Descriptor checks, "The records already committed ... are finished normally" | pass |
| `test_pdu_marked_deliver_0_ends_only_where_its_descriptors_end`, last segment missing, other data, 90 of 128 bytes | Records, "A record reported without the abandoned flag therefore lies whole" | passes all three, should fail |
| `test_record_behind_an_abandoned_one_is_checked_where_it_lies` | the same sentence | fails the whole record |
| `test_stream_cut_inside_a_record_needs_a_lost_completion`, lock loss, lost completions, drop | the reset table and Drain time-out | passes the drop, should fail |

### Runs

`nice -n 19 make sim-smoke SMOKE_JOBS=3` at 0877cb5 passed 148 of 148. The
new receiver was run on those 148 captures with the command of
`tb/top/run_case.sh`, and all pass. The same target at 9393aa8, with the new
receiver in the set, passed 148 of 148 with captures equal byte for byte to
those of 0877cb5 and the figures below.

| Smoke set, 148 captures | Receiver of 0877cb5 | After |
|---|---|---|
| snd_nxt checks | 4,305 | 4,330 |
| record completions checked against the wire | 2,003 | 2,005 |
| short-stream notes allowed by `deliver=0` | 37 | 3, by the new rule (`smoke_bad_descriptors` twice, `smoke_failing_acks_in_run`) |
| the same notes allowed otherwise | | 27 behind abandoned records, 4 after lock losses, 3 after lost completions |

The record check now covers 46 record completions without the abandoned
flag in 30 `deliver=0` instances of 25 smoke cases. The full set has no
burst-mismatch case. Its ten cases with a `deliver=0` PDU
(`full_drain_grant_limit`, `full_drain_timeout` and the eight
`ppm_handshake_ecc_*` and `ppm_handshake_inject_*`) were run one by one at
0877cb5 and pass with both receivers.

A first form that allowed short streams only behind abandoned records and
inside `deliver=0` PDUs failed eight captures, and in each the rule was
wrong, not the image. In `smoke_drop_gate_burst` and `smoke_run_end_kinds`
a record after a resume lies whole behind an abandoned record that the case
never sends again, where the walk of the stream can't reach it. In
`smoke_pll_loss_core` and `_host` a lock loss cuts record 0, in
`smoke_drain_timeout`, `smoke_register_resets` and `_ecc` a drain time-out
lost the completion that reports it abandoned, and
`smoke_register_resets_pll` has both.

### Failure provoked

In a scratch worktree of 9393aa8, whose RTL is that of 0877cb5, the
segmenter's `records_lost` was tied to zero, which undoes the count of
DR-123.

| Case on the planted RTL | Receiver of 0877cb5 | After |
|---|---|---|
| `smoke_mismatch_drops_record_end` | 2 errors, both in the second instance (`record 11 at TCP 268435543 has no record completion`) | 6 errors: those 2, `record completion 1 at TCP 268435543 of 64 content bytes: reported without the abandoned flag, but the record never arrived whole`, the cut record 1 and PDU, and the snd_nxt of the CONT of line 7 |
| the same case up to its first CLOSE (not committed) | pass | 4 errors: record 1 cut, PDU cut, snd_nxt of the CONT and of the CLOSE |

The other four burst-mismatch cases have no record end in a dropped segment
and pass on the planted RTL with both receivers. The plant was removed with
the worktree.

### Not checked

The exemptions for a reset of every port and for a key generation that two
instances share were kept. By the specification only a lock loss excuses
the record check, because a host or core reset drops the ports by the drop
procedure, whose segment buffer keeps its frames for the MAC. Narrowed to
lock losses and shared generations, the check passed the 148 smoke captures
and the receiver tests, but that form was not taken. A shared generation is
a limit of the receiver, which places completions by generation. After a
lock loss or a lost completion the stream may still stop anywhere. The RTL
of 16bf45c was not run again.

## Records reported sent across a host or core reset

### Cause

After the narrower `deliver=0` rule the receiver still skipped its check
that a record reported without the abandoned flag arrives whole in every
connection instance that a reset of every port reached after its OPEN.
That took in host, core, management and handshake resets and parity errors
along with the two lock losses. The specification allows less. A record
completion follows once the record's last wire byte has been committed to
the segment buffer, so such a record "lies whole in committed segments,
which the MAC sends even across a port drop" (Records, the paragraph that
begins "When a record commits"). An SoC reset "drops all four ports as
above" and a core reset has "every port dropped" (Resets and port drop, and
its reset table), and in step 3 of the drop "the segment buffer keeps the
frames already in it and the MAC sends them". Only a PLL lock loss has
"every domain reset at once without a drop", and there "records in flight
are lost without completions". A management reset and a parity error drop
no port at all.

### Fix

The check is now skipped only for an instance that a lock loss reaches
after its OPEN, and for one whose key generation another instance of the
connection shares. The second is not a rule of the image. The receiver
places record completions by (connection, key generation), so it can't tell
which of two such instances a completion belongs to. The list of resets of
every port that the check used is gone from the case reader, because
nothing else read it.

| Check | Before | After |
|---|---|---|
| record completion without the abandoned flag arrives whole | skipped after any reset of every port (host, core, management, handshake and lock-loss resets, parity errors) and for shared key generations | skipped after a lock loss and for shared key generations |

The walk of the stream already compares every record completion that lies
where the walk reaches with the record there. The new rule adds a check
only where the walk stops early, for example behind a record reported
abandoned that was never sent again. A record reported sent beyond that
point must still be found whole where its completion puts it.

### Tests

`test_record_reported_sent_survives_a_reset_of_every_port` (end-to-end
tests) reports record 1 of the synthetic case abandoned and never sends it
again, so the walk stops at byte 112, and reports record 2 sent at byte 224.

| Event before the drain | Record 2 on the wire | Receiver of 48fe662 | After |
|---|---|---|---|
| `host_reset` | whole | pass, 1 record completion checked | pass, 2 checked |
| `host_reset` | missing | pass, should fail | FAIL |
| `core_reset` | whole | pass, 1 checked | pass, 2 checked |
| `core_reset` | missing | pass, should fail | FAIL |
| `core_pll_loss` | whole or missing | pass | pass, 1 checked |

### Runs

All runs are on the RTL of 48fe662 with the receiver of b9427e3.

| Run | Result |
|---|---|
| `python3 -m pytest -q receiver/tests model/tests flow/tests` | 1,029 passed, 1 xfailed |
| `nice -n 19 make sim-smoke SMOKE_JOBS=3` | 150 passed, 0 failed |
| the 32 `ppm_handshake_*` cases of the full set and `full_drain_grant_limit`, `full_drain_timeout`, one by one with `TB_DRAIN_TIMEOUT_BITS=none` as `run_set.sh` sets it | 32 passed, 2 known misses |

The receivers of 48fe662 and b9427e3 give the same output, byte for byte,
on all 150 smoke captures, with 2,022 record completions checked against
the wire by either. The new rule reaches 226 record completions without
the abandoned flag in 65 instances of 15 smoke cases (among them
`smoke_reset_host`, `smoke_reset_core`, `smoke_handshake_frames` with 88,
`smoke_exchange_cut` and `smoke_soc_reset_source_mac`) that the old rule
skipped. Each of them lies where the walk reaches, so the walk had already
compared it with its record, and none lies beyond an early stop. No real
capture failed the narrower rule.

The `ppm_handshake_frames`, `_mac`, `_ecc` and `_inject` cases (16, with
SoC and core resets aimed at handshakes) pass with both receivers and the
same counts, for example 88 record completions checked in each
`ppm_handshake_frames_*` case, 40 in `_mac`, 16 in `_ecc` and 14 in
`_inject`. The rule now reaches 88, 40, 16 and 12 of them there.
The 16 `ppm_handshake_mdio_*` and `ppm_handshake_flash_*` cases open no
connection, so the rule has nothing to check in them. They pass, apart from
`ppm_handshake_flash_hm_rp` and `_hm_rm`, which fail as listed in
`tests/cases/known_misses.tsv` (the management reset finds stage 4 of
`flash_result` only in handshake 3), with the same error in both receivers.
`full_drain_grant_limit` and `full_drain_timeout`, whose drops reach one
port only, were run too and give the same output with both receivers.

### Failure provoked

Besides the synthetic test above, the two port 1 frames of record 1 of
connection 2 (capture lines 80 and 82) were removed from the smoke capture
of `smoke_reset_host`, whose connection 2 runs on across the SoC reset of
line 19. The receiver of 48fe662 fails it only by its PDUs (`PDU of line
28: never arrived`, the same for line 29). The receiver of b9427e3 adds

    error: conn 2 (open at line 9): record completion 1 at TCP 536871995 of 960 content bytes: reported without the abandoned flag, but the record never arrived whole

and the synthetic test's missing variants give the same message for
record completion 7 at TCP 96. The edited capture was not kept.

### Not checked

No capture of the image has a record reported sent beyond an early stop of
the walk in an instance that a host or core reset reaches, so the new rule
has been seen to fail only on the synthetic case and the edited capture.
After a lock loss the check is still skipped, and the stream may still stop
anywhere. Instances that share a key generation are still skipped, because
the receiver places completions by generation. A wire record without a
record completion still fails only in instances that no drop, reset or
injected error reaches.

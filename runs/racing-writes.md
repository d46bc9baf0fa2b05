# Receiver takes the outcome of writes racing an OPEN

## Cause

In `tag_vlan_write_racing_open` and `tag_mss_write_racing_open` each round
wrote a bad VID, tag bit or MSS close to an OPEN and then posted a START of
200 announced bytes with only 100 sent, marked `deliver=0`. The receiver
therefore expected nothing from any of these rounds. A run that the image
sent on the old VID after refusing the write could go missing and the case
still passed, as long as the comparison agreed. The receiver also counted
an OPEN that a racing write had failed as an incarnation, so every later
key generation of that connection was one too high, and it never looked at
the OPEN's completion.

## Fix

The receiver now places each racing write by the rule the model uses in its
second run (verification document, Configuration writes racing an OPEN).
It reads the kind 0xE completion of every configuration write and the
completion of every OPEN from the capture. A refused write leaves the old
words, and the run is expected on the wire under them. An applied write
that fails the checks fails the OPEN when the OPEN reports that code, and
the receiver then drops the incarnation and expects nothing. Otherwise the
run-start check fails the run and nothing after the OPEN is expected. Every
raced OPEN that passed must report status 0 and the key generation that the
receiver counts. The generator now posts a whole flushed 100-byte PDU in
each round, and keeps `deliver=0` only in the rounds whose write is sent
before the OPEN, which always fail it. The receiver prints how many PDUs it
expects, so the figures below come from its own log.

## Runs

Both runs used the RTL of 4df690b. The run before used the case files and receiver of 4df690b. The run after
used the commit that adds this record. Every line below is from the
receiver's log, or from the receiver's case reader on the same capture.

    tag_vlan_write_racing_open: outcomes pass (193 configuration writes race an OPEN or CLOSE, 136 applied, 57 refused; ...)
    87 PDUs expected in 87 of 187 incarnations, 0 marked deliver=0
    tag_mss_write_racing_open: outcomes pass (142 configuration writes race an OPEN or CLOSE, 100 applied, 42 refused; ...)
    72 PDUs expected in 72 of 155 incarnations, 0 marked deliver=0

The captures of both runs gave the same outcome counts. The table counts
runs whose PDUs the receiver expects on the wire.

| Case | Writes racing (applied, refused) | Runs expected before | Runs expected after | Raced OPENs checked for status and generation |
|---|---|---|---|---|
| `tag_vlan_write_racing_open` | 193 (136, 57) | 41 | 87 | 146 |
| `tag_mss_write_racing_open` | 142 (100, 42) | 41 | 72 | 114 |
| `cx_key_write_racing_open` | 71 (70, 1) | 81 | 81 | 71 |
| `cx_config_write_racing_close` | 16 (7, 9) | 17 | 17 | none (CLOSE races) |

The 41 runs before were the first runs of the RETX rounds, which no write
races. The split of the racing rounds after the change is given below.

| Case, rounds | OPEN failed by the write | Run failed at its start | Write refused, run checked |
|---|---|---|---|
| `tag_vlan_write_racing_open`, 152 START rounds | 40 | 66 | 46 |
| `tag_vlan_write_racing_open`, 41 RETX rounds | 7 | 23 | 11 |
| `tag_mss_write_racing_open`, 101 START rounds | 22 | 48 | 31 |
| `tag_mss_write_racing_open`, 41 RETX rounds | 6 | 24 | 11 |

The four racing cases pass at the top level, and so does the smoke set
(`run_set.sh smoke 4`, 103 passed, 0 failed, `smoke_handshake_mac` failed
as its listed miss). `pytest -q model/tests receiver/tests flow/tests`
gave 552 passed.

## Failing input

We took the first frame of connection 5 in the capture of
`tag_vlan_write_racing_open`, a run sent on VID 77 after its write was
refused, and either removed it or rewrote its TCI to VID 0xFFF with a new
FCS. The same edit was made on the capture of the run before.

| Edit | Receiver before | Receiver after |
|---|---|---|
| frame removed | pass | FAIL, `conn 5 (open at line 516): PDU of line 519: never arrived` |
| VID 0xFFF | FAIL, frame fits no incarnation | FAIL, frame fits no incarnation, and PDU of line 519 never arrived |

The pytest cases in `receiver/tests/test_receiver_tags.py` cover each
outcome on a small capture, for a VID and an MSS write, with both a good
and a bad capture.

## Not checked

The receiver does not require a RETX to arrive. Removing the retransmitted
frame of a RETX round whose write was refused still passes, because the
receiver takes a retransmit only as a copy that must agree with the first.
The receiver checks the OPEN's completion only for OPENs that writes race,
and it does not read the START's completion, so a run failed at its start
is judged by the absence of its frames alone.

Both gaps are closed by the later run record, Receiver holds the wire to
every OPEN and RETX completion.

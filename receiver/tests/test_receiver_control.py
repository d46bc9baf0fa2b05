"""Control records and a key switch on a synthetic capture, and one edit for each check."""

import types

import pytest
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from receiver.casefile import CaseError, read_case
from receiver.stream import check_nonce
from test_receiver_end_to_end import (CAPSULE_PSH, FIRST_SND, IV, KEY, PEER_MAC, PORT_MAC, MSS,
                                      frame, main, pdu, seeded)

NEW_KEY = bytes.fromhex("f0e1d2c3b4a5968778695a4b3c2d1e0f")
NEW_IV = bytes.fromhex("b0b1b2b3b4b5b6b7b8b9babb")
KEY_UPDATE = bytes.fromhex("1800000100")
CLOSE_NOTIFY = bytes.fromhex("0100")
MAX_RECORD = 90

CASE = f"""\
port 0 mac={PORT_MAC.hex()}
slot 5 key={NEW_KEY.hex()} iv={NEW_IV.hex()}
conn 1 port=0 key={KEY.hex()} iv={IV.hex()} dmac={PEER_MAC.hex()} sip=10.0.0.254 dip=10.0.0.1 \
sport=4420 dport=40001 mss={MSS} maxrec={MAX_RECORD} hdgst=1 ddgst=1
open 1 seq=5 snd={FIRST_SND} ack=1000 win=65535
start 1 type=7 datal=150 bytes=100 seed=5
control 1 type=22 content={KEY_UPDATE.hex()} switch=5
cont 1 bytes=50 seed=99
start 1 type=5 datal=0 bytes=0 psh={CAPSULE_PSH.hex()} flush
control 1 type=21 content={CLOSE_NOTIFY.hex()}
drain
"""
KEY_UPDATE_LINE, ALERT_LINE = 6, 9


def pdu_stream():
    """The C2HData PDU, whose first 128 bytes the START carries, and the capsule."""
    psh = (1).to_bytes(2, "little") + bytes(6) + (150).to_bytes(4, "little") + bytes(4)
    return pdu(7, psh, seeded(5, 100) + seeded(99, 50)) + pdu(5, CAPSULE_PSH, b"")


def plan():
    """Records in wire order: key, IV, TLS sequence, content, inner type, generation and the
    descriptor sequence number that its record completion carries."""
    stream = pdu_stream()
    return [
        [KEY, IV, 5, stream[:90], 23, 1, 1],
        [KEY, IV, 6, stream[90:128], 23, 1, 1],
        [KEY, IV, 7, KEY_UPDATE, 22, 1, 2],
        [NEW_KEY, NEW_IV, 0, stream[128:], 23, 2, 4],
        [NEW_KEY, NEW_IV, 1, CLOSE_NOTIFY, 21, 2, 5],
    ]


def seal(key, iv, sequence, content, inner_type):
    inner = bytes(content) + bytes([inner_type])
    header = b"\x17\x03\x03" + (len(inner) + 16).to_bytes(2, "big")
    nonce = bytes(a ^ b for a, b in zip(iv, sequence.to_bytes(12, "big")))
    return header + AESGCM(key).encrypt(nonce, inner, header)


def completion(kind, count, status=0, number=0, beat0=0, beat1=0, connection=1):
    header = 0x9 << 60 | connection << 48 | kind << 32 | status << 24 | number << 16 | count
    return f"M {header:016x} {beat0:016x} {beat1:016x}"


def descriptor(kind, count, snd, generation, number, status=0):
    return completion(kind, count, status, number, 0,
                      0 if status else generation << 48 | snd % 2**32 << 16)


def capture(records=None, drop=(), extra=(), replace=None):
    """Frames of the records cut at the MSS, then every completion of the case. drop: records
    whose frames never leave. replace: (index, line) swaps one completion line."""
    records = plan() if records is None else records
    wire, ends, lines = bytearray(), [], []
    for index, (key, iv, sequence, content, inner_type, generation, number) in \
            enumerate(records):
        sealed = seal(key, iv, sequence, content, inner_type)
        lines.append(completion(0xF, len(content), 0, number, sequence,
                                (FIRST_SND + len(wire)) % 2**32 << 32 | generation << 16
                                | inner_type << 8))
        if index not in drop:
            for cut in range(0, len(sealed), MSS):
                lines.insert(-1, "T 0 " + frame(sealed[cut:cut + MSS],
                                                (FIRST_SND + len(wire) + cut) % 2**32,
                                                cut + MSS >= len(sealed)).hex())
        wire += sealed
        ends.append(FIRST_SND + len(wire))
    lines += [completion(0xE, 0x100 + word, connection=5) for word in range(4)]
    lines += [completion(0xE, word) for word in range(7)]
    ends += [ends[-1]] * (5 - len(ends))
    lines += [descriptor(4, 0, FIRST_SND, 1, 0),
              descriptor(1, 100, ends[1], 1, 1),
              descriptor(9, 5, ends[2], 2, 2),
              descriptor(2, 50, ends[2], 2, 3),
              descriptor(1, 0, ends[3], 2, 4),
              descriptor(9, 2, ends[4], 2, 5)]
    if replace is not None:
        position = [index for index, line in enumerate(lines)
                    if line.startswith("M ")][replace[0]]
        lines[position] = replace[1]
    return "\n".join(lines + list(extra)) + "\n"


def run(tmp_path, capsys, text, case=CASE):
    (tmp_path / "control.case").write_text(case)
    (tmp_path / "control.cap").write_text(text)
    status = main([str(tmp_path / "control.case"), str(tmp_path / "control.cap")])
    return status, capsys.readouterr().out


def test_clean_capture_passes(tmp_path, capsys):
    status, out = run(tmp_path, capsys, capture())
    assert status == 0, out
    assert "conn 1 port 0: 1 open(s), 3 records, 2 control records, 2 PDUs, 150 data bytes" \
        in out
    assert "control records: 2 of 2 found (0 not predicted); slot writes: 4 as predicted" in out
    assert "descriptors: 5 completed as predicted" in out


def edited(index, **change):
    records = plan()
    fields = ["key", "iv", "sequence", "content", "inner_type", "generation", "number"]
    for name, value in change.items():
        records[index][fields.index(name)] = value
    return records


@pytest.mark.parametrize("records, message", [
    (edited(2, inner_type=23),
     f"inner content type 23, but the control record of line {KEY_UPDATE_LINE} "
     f"(type 22 content 1800000100) is due after 128 PDU stream bytes"),
    (edited(3, key=KEY, iv=IV, sequence=8),
     "its first record fails to open under key generation 2 at TLS sequence 0, but it opens "
     "under key generation 1 at TLS sequence 8"),
    (edited(3, sequence=1),
     "its first record fails to open under key generation 2 at TLS sequence 0, but it opens "
     "under key generation 2 at TLS sequence 1"),
    (edited(2, content=bytes.fromhex("1800000101")),
     f"type 22 content 1800000101, where the control record of line {KEY_UPDATE_LINE} "
     f"(type 22 content 1800000100) is due"),
    (plan()[:1] + [[KEY, IV, 6, CLOSE_NOTIFY, 21, 1, 1]],
     f"record 6 of generation 1 at offset 112: type 21 content 0100, where application data "
     f"is due, because the next control record, of line {KEY_UPDATE_LINE}, follows 128 PDU "
     f"stream bytes and 90 have arrived"),
    (plan() + [[NEW_KEY, NEW_IV, 2, b"\x00" * 20, 23, 2, 5]],
     f"record 2 of generation 2 at offset 327: follows the alert of line {ALERT_LINE} on the "
     f"same incarnation"),
], ids=["data-for-control", "old-key-after-switch", "wrong-sequence-after-switch",
        "control-content", "control-for-data", "record-after-alert"])
def test_edited_record_fails(tmp_path, capsys, records, message):
    status, out = run(tmp_path, capsys, capture(records))
    assert status == 1
    assert message in out, out


def test_control_record_that_never_arrives_fails(tmp_path, capsys):
    status, out = run(tmp_path, capsys, capture(drop=(4,)))
    assert status == 1
    assert f"control record of line {ALERT_LINE} (type 21 content 0100) never arrived" in out

    # an abandoned record may be missing
    abandoned = capture(drop=(4,)).replace(
        completion(0xF, 2, 0, 5, 1, (FIRST_SND + 303) % 2**32 << 32 | 2 << 16 | 21 << 8),
        completion(0xF, 2, 0, 5, 1, (FIRST_SND + 303) % 2**32 << 32 | 2 << 16 | 21 << 8 | 1))
    assert abandoned != capture(drop=(4,))
    status, out = run(tmp_path, capsys, abandoned)
    assert status == 0, out


def test_completions_carry_the_switch(tmp_path, capsys):
    # the KeyUpdate's completion reports the new generation past its record
    text = capture(replace=(17, descriptor(9, 5, FIRST_SND + 199, 1, 2)))
    status, out = run(tmp_path, capsys, text)
    assert status == 1
    assert f"line {KEY_UPDATE_LINE} (conn 1, port 0): key generation 1, the connection has 2" \
        in out
    text = capture(replace=(17, descriptor(9, 5, FIRST_SND + 172, 2, 2)))
    status, out = run(tmp_path, capsys, text)
    assert status == 1
    assert f"snd_nxt {(FIRST_SND + 172) % 2**32}, the records that its record completions " \
           f"name end at {(FIRST_SND + 199) % 2**32}" in out

    # a record completion names the inner type and generation of its record
    text = capture(replace=(2, completion(0xF, 5, 0, 2, 7, (FIRST_SND + 172) % 2**32 << 32
                                          | 1 << 16 | 23 << 8)))
    status, out = run(tmp_path, capsys, text)
    assert status == 1
    assert f"record completion 7 at TCP {(FIRST_SND + 172) % 2**32}: key generation 1 and " \
           f"inner content type 23, the wire has generation 1 and type 22 there" in out


def test_due_flag_follows_the_record_limit(tmp_path, capsys):
    # written before the OPEN, the limit applies to all of the connection's records
    case = CASE.replace("open 1", "reg 0x00000A data=0000000000000006\nopen 1")
    status, out = run(tmp_path, capsys, capture(), case)
    assert status == 1
    assert "record completion 6 of conn 1 (generation 1): key update due flag 0, " \
           "RECORD_LIMIT 6 gives 1" in out
    assert "record completion 5 of conn 1" not in out

    # written after it, the flag of the records between the two values is left open
    status, out = run(tmp_path, capsys, capture(), CASE + "reg 0x00000A data=0000000000000006\n")
    assert status == 0, out
    assert "5 due flags checked" not in out and "3 due flags checked" in out


def test_slot_write_refused_while_bound(tmp_path, capsys):
    case = CASE.replace("drain\n", f"drain\nslotcfg 5 word=0 data=0000000000000000\n")
    refused = completion(0xE, 0x100, 0x0D, connection=5)
    status, out = run(tmp_path, capsys, capture(extra=[refused]), case)
    assert status == 0, out
    status, out = run(tmp_path, capsys, capture(extra=[completion(0xE, 0x100, 0,
                                                                   connection=5)]), case)
    assert status == 1
    assert "slot write of line 11 (slot 5, word 0): status 0x00, the case gives 0x0d" in out


def predicted(tmp_path, text):
    path = tmp_path / "predict.case"
    path.write_text(text)
    case = read_case(str(path))
    return [(posted.line, posted.predicted) for posted in case.posted], case


SETUP = CASE.split("open 1")[0] + f"open 1 seq=5 snd={FIRST_SND} ack=1000 win=65535\n"


@pytest.mark.parametrize("lines, statuses", [
    (["control 1 type=21 content=010000"], [0x12]),
    (["control 1 type=21 content=0100 switch=5"], [0x12]),
    (["control 1 type=23 content=0100"], [0x12]),
    ([f"control 1 type=22 content={'00' * 91}"], [0x12]),
    (["desc 1 kind=9 bytes=0 d0=1600000000000000"], [0x03]),
    (["control 2 type=21 content=0100"], [0x04]),
    (["control 1 type=21 content=0100", "start 1 type=5 datal=0 bytes=0",
      "control 1 type=21 content=0100"], [0, 0x13, 0x06]),
    (["control 1 type=22 content=1800000100 switch=6"], [0x17]),
    (["control 1 type=22 content=1800000100 switch=5",
      "control 1 type=22 content=1800000100 switch=5"], [0, 0x15]),
    (["control 1 type=22 content=1800000100 switch=5", "ack 1 ack=1 win=1 release",
      "drain", "control 1 type=22 content=1800000100 switch=5"], [0, 0, 0x17]),
    (["control 1 type=22 content=1800000100 switch=5", "close 1", "drain",
      "open 1 seq=0 snd=0 ack=1 win=1", "control 1 type=22 content=1800000100 switch=5"],
     [0, 0, 0x17]),
    (["event ecc_inject_slot 5 word=1 bit=3 bit2=9",
      "control 1 type=22 content=1800000100 switch=5"], [0x16]),
    (["event ecc_inject_slot 5 word=1 bit=3", "control 1 type=22 content=1800000100 switch=5"],
     [0]),
], ids=["alert-length", "alert-switch", "type", "handshake-length", "length", "not-open",
        "alert-sent", "slot-empty", "slot-held", "released", "closed", "slot-ecc",
        "slot-ecc-corrected"])
def test_control_statuses(tmp_path, lines, statuses):
    found, _ = predicted(tmp_path, SETUP + "\n".join(lines) + "\n")
    assert [status for line, status in found if line > 4] == statuses


def test_slot_bound_elsewhere(tmp_path):
    text = SETUP + "conn 2 port=0 key=00000000000000000000000000000002 iv=" + "00" * 12 \
        + " dmac=02ab00000002 sip=10.0.0.254 dip=10.0.0.2 sport=4420 dport=40002 mss=120 " \
        "maxrec=90 hdgst=1 ddgst=1\nopen 2 seq=0 snd=0 ack=1 win=1\n" \
        "control 1 type=22 content=1800000100 switch=5\n" \
        "control 2 type=22 content=1800000100 switch=5\n"
    found, _ = predicted(tmp_path, text)
    assert [status for _, status in found][-2:] == [0, 0x18]


@pytest.mark.parametrize("lines, statuses", [
    (["control 1 type=22 content=1800000100 switch=5", "retx 1 seq=7 gen=1"], [0, 0]),
    (["control 1 type=22 content=1800000100 switch=5", "ack 1 ack=1 win=1 release",
      "retx 1 seq=7 gen=1"], [0, 0, 0x09]),
    (["control 1 type=22 content=1800000100 switch=5",
      "event ecc_inject_slot 5 word=2 bit=1 bit2=2", "retx 1 seq=7 gen=1"], [0, 0x16]),
    (["retx 1 seq=7 type=24"], [0x12]),
], ids=["previous-generation", "after-release", "slot-ecc", "bad-type"])
def test_retransmit_statuses(tmp_path, lines, statuses):
    # record 7 of generation 1 is the KeyUpdate, named by its record completion
    path = tmp_path / "retx.case"
    path.write_text(SETUP + "\n".join(lines) + "\n")
    record = types.SimpleNamespace(connection=1, generation=1, sequence=7, length=5,
                                   first_tcp=0, abandoned=False, number=2)
    case = read_case(str(path), records=[record])
    found = [posted.predicted for posted in case.posted] \
        + [retransmit.predicted for retransmit in case.retransmits]
    assert found == statuses


@pytest.mark.parametrize("maxrec, sequence, lines, statuses", [
    (1000, 23726565, ["start 1 type=7 datal=900 bytes=900 flush",
                      "start 1 type=7 datal=10 bytes=10"], [0, 0x19]),
    (1000, 23726565, ["start 1 type=7 datal=1500 bytes=1500"], [0x19]),
    (1000, 23726565, ["start 1 type=7 datal=900 bytes=900 flush",
                      "control 1 type=21 content=0100"], [0, 0]),
    (1000, 23726564, ["start 1 type=7 datal=900 bytes=900 flush",
                      "start 1 type=7 datal=10 bytes=10"], [0, 0]),
], ids=["next-record", "straddles", "control-exempt", "below"])
def test_record_limit(tmp_path, maxrec, sequence, lines, statuses):
    text = SETUP.replace(f"maxrec={MAX_RECORD}", f"maxrec={maxrec}").replace(
        "open 1 seq=5", f"open 1 seq={sequence}")
    found, _ = predicted(tmp_path, text + "\n".join(lines) + "\n")
    assert [status for line, status in found if line > 4] == statuses


def test_record_limit_open_between_bounds(tmp_path):
    # without a flush the record may close at the run's end, so the next START can go either
    # way and the receiver follows its completion
    text = SETUP.replace(f"maxrec={MAX_RECORD}", "maxrec=1000").replace(
        "open 1 seq=5", "open 1 seq=23726565")
    path = tmp_path / "limit.case"
    path.write_text(text + "start 1 type=7 datal=900 bytes=900\n"
                           "start 1 type=7 datal=10 bytes=10\n")
    case = read_case(str(path))
    assert case.posted[-1].predicted == 0
    assert "reach TLS sequence 23726565 to 23726566" in case.posted[-1].unsure


def test_nonce_reuse_after_a_switch_fails():
    incarnation = types.SimpleNamespace(generation=1)
    result = types.SimpleNamespace(errors=[], remarks=[])
    nonces = {}
    first = types.SimpleNamespace(inner_type=23, content=b"one", key=KEY, nonce=IV,
                                  generation=1)
    second = types.SimpleNamespace(inner_type=23, content=b"two", key=KEY, nonce=IV,
                                   generation=2)
    check_nonce(nonces, first, "record A", incarnation, result)
    check_nonce(nonces, first, "record A again", incarnation, result)
    assert not result.errors
    check_nonce(nonces, second, "record B", incarnation, result)
    assert result.errors == ["record B: sealed under the key and nonce of record A with "
                             "another plaintext"]

    # across two OPENs the case chose the key and sequence number itself
    other = types.SimpleNamespace(generation=2)
    reopened = types.SimpleNamespace(inner_type=23, content=b"three", key=KEY, nonce=IV,
                                     generation=2)
    check_nonce(nonces, reopened, "record C", other, result)
    assert len(result.errors) == 1 and result.remarks


def test_nonce_reuse_on_the_wire_fails(tmp_path, capsys):
    # the slot holds the connection's own key and IV, so the first record after the switch
    # reuses the nonce of TLS sequence 0, which the OPEN at 0 gave the first record
    case = CASE.replace(f"slot 5 key={NEW_KEY.hex()} iv={NEW_IV.hex()}",
                        f"slot 5 key={KEY.hex()} iv={IV.hex()}").replace("seq=5", "seq=0")
    records = plan()
    for index, record in enumerate(records[:3]):
        record[2] = index
    for record in records[3:]:
        record[0], record[1] = KEY, IV
    status, out = run(tmp_path, capsys, capture(records), case)
    assert status == 1
    assert "record 0 of generation 2 at offset 199: sealed under the key and " \
        "nonce of conn 1 (open at line 4): record 0 of generation 1 at offset 0 with another " \
        "plaintext" in out


RETX_CASE = CASE.replace("drain\n", "retx 1 seq=7 gen=1\nretx 1 seq=5 gen=1\n"
                                    "ack 1 ack=2000 win=65535 release\nretx 1 seq=6 gen=1\n"
                                    "drain\n")


def copies(indexes):
    """Frames that repeat whole records of the plan in the order given, cut at the MSS from
    their first byte."""
    sealed = [seal(*record[:5]) for record in plan()]
    lines = []
    for index in indexes:
        start = sum(len(item) for item in sealed[:index])
        lines += ["T 0 " + frame(sealed[index][cut:cut + MSS],
                                 (FIRST_SND + start + cut) % 2**32,
                                 cut + MSS >= len(sealed[index])).hex()
                  for cut in range(0, len(sealed[index]), MSS)]
    return lines


def retransmit_completions(stale=0x09, generation=2):
    """A RETX's completion carries the connection's generation, not the one it names."""
    return [completion(7, 5, 0, 6, 0, generation << 48 | (FIRST_SND + 327) % 2**32 << 16),
            completion(7, 90, 0, 7, 0, generation << 48 | (FIRST_SND + 327) % 2**32 << 16),
            descriptor(3, 0, FIRST_SND + 327, 2, 8),
            completion(7, 38, stale, 9)]


def test_previous_generation_retransmits(tmp_path, capsys):
    # the KeyUpdate and a data record of generation 1 go again under the old key, and after
    # the release a RETX of generation 1 is stale
    text = capture(extra=copies((2, 0)) + retransmit_completions())
    status, out = run(tmp_path, capsys, text, RETX_CASE)
    assert status == 0, out
    assert "RETXs: 2 sent and found on the wire (0 of them as the first copy), 1 completed " \
           "with an error" in out
    assert "RETX status: 3 as predicted" in out

    # a copy of the KeyUpdate that no RETX asks for
    status, out = run(tmp_path, capsys, capture(extra=copies((2, 0, 1))
                                               + retransmit_completions()), RETX_CASE)
    assert status == 1
    assert "no RETX reported sent asks for them" in out

    # sent after the release
    status, out = run(tmp_path, capsys, capture(extra=copies((2, 0))
                                               + retransmit_completions(0)), RETX_CASE)
    assert status == 1
    assert "RETX of line 13 (conn 1, record 6): status 0x00, the case gives 0x09" in out

    # reporting the generation it names
    status, out = run(tmp_path, capsys, capture(extra=copies((2, 0))
                                               + retransmit_completions(generation=1)),
                      RETX_CASE)
    assert status == 1
    assert "RETX of line 10 (conn 1, record 7): its completion reports key generation 1, but " \
           "the connection has generation 2" in out


@pytest.mark.parametrize("line, message", [
    ("event core_reset at=exchange:4:1", "at=exchange:4:1 needs"),
    ("event port_drop 0 at=exchange:0:1", "at=exchange:0:1 needs"),
    ("event host_reset at=exchange:0:7", "at=exchange:0:7 needs"),
    ("control 1 type=22 content=1800000100 switch=64", "switch=64 outside 0 to 63"),
    ("control 1 type=22 content=180000010", "content= needs whole bytes"),
    ("slotcfg 64 word=0 data=0000000000000000", "slot 64 word 0 out of range"),
    ("desc 1 kind=9 bytes=2 d0=1500000000000000", "desc of kind 9 that passes"),
    ("frames 4 1", "frames needs a port and a frame count"),
    ("frames 0", "frames needs a port and a frame count"),
], ids=["exchange-port", "exchange-event", "exchange-step", "slot-number", "odd-content",
        "slotcfg-range", "passing-desc", "frames-port", "frames-count"])
def test_bad_lines_are_refused(tmp_path, line, message):
    path = tmp_path / "bad.case"
    path.write_text(SETUP + line + "\n")
    with pytest.raises(CaseError, match=message):
        read_case(str(path))


def test_key_slot_register_writes(tmp_path):
    # KEY_SLOT words through reg count as slot writes, and RECORD_LIMIT is kept by line
    text = SETUP.replace(f"slot 5 key={NEW_KEY.hex()} iv={NEW_IV.hex()}\n", "") \
        + "".join(f"reg {0x900000 + 4 * 5 + word:#x} data={word + 1:016x}\n"
                  for word in range(4)) \
        + "reg 0x00000A data=0000000000000010\n" \
        + "control 1 type=22 content=1800000100 switch=5\n"
    found, case = predicted(tmp_path, text)
    assert found[-1][1] == 0
    assert case.record_limits == [(0, 1 << 24), (8, 16)]
    incarnation = case.connections[1].current
    assert incarnation.epochs[-1].key == (1).to_bytes(8, "big") + (2).to_bytes(8, "big")
    assert incarnation.epochs[-1].iv == (3).to_bytes(8, "big") + (0).to_bytes(4, "big")
    assert incarnation.current_generation == 2 and incarnation.held_slot == 5

    # a release through desc takes D0 bit 0
    found, case = predicted(tmp_path, text + "desc 1 kind=3 d0=0000000000000001\n"
                            "drain\ncontrol 1 type=22 content=1800000100 switch=5\n")
    assert found[-1][1] == 0x17


@pytest.mark.parametrize("step, resume, generation, problem", [
    (3, 0x14, 0, None),
    (3, 0x00, 1, "line 7 (conn 1) completes with status 0x00, but the switching mark makes it "
                 "EXCHANGE_CUT"),
    (1, 0x00, 1, None),
    (1, 0x14, 0, "completes with status 0x14, but a cut there writes nothing"),
    (0, 0x00, 2, "completes with status 0x00 and key generation 2, but a cut there keeps "
                 "generation 1"),
], ids=["mark", "mark-missing", "no-write", "cut-without-mark", "generation"])
def test_reset_aimed_at_the_exchange(tmp_path, step, resume, generation, problem):
    from receiver.frames import DescriptorCompletion
    path = tmp_path / "aim.case"
    path.write_text(SETUP + f"event core_pll_loss at=exchange:0:{step}\n"
                    "control 1 type=22 content=1800000100 switch=5\n"
                    "resume 1 crc=ffffffff left=0\n")
    completions = {9: {(0, 1): [DescriptorCompletion(0x07, 0)]},
                   6: {(0, 1): [DescriptorCompletion(resume, generation)]}}
    case = read_case(str(path), completions=completions)
    assert case.exchange_checks == 1
    found = [item for item in case.problems if "aimed at step" in item]
    assert found == ([] if problem is None else [found[0]])
    if problem:
        assert problem in found[0]


@pytest.mark.parametrize("event", ["core_reset", "host_reset"])
@pytest.mark.parametrize("resume, ack, problem", [
    ((0x0F, 0), (0, 2), None),
    ((0x00, 2), (0, 2), None),
    ((0x00, 1), (0, 1), "line 7 (conn 1) completes with status 0x00 and key generation 1, "
                        "but the switch completes with generation 2"),
    ((0x0F, 0), (0, 1), "line 8 (conn 1) completes with status 0x00 and key generation 1"),
    ((0x14, 0), (0, 2), "completes with status 0x14, but the switch completes"),
], ids=["open", "port-down", "old-generation", "old-after-open", "cut"])
def test_drained_reset_aimed_at_the_exchange(tmp_path, event, resume, ack, problem):
    # a host or core reset finds the switch complete, whatever the step
    from receiver.frames import DescriptorCompletion
    path = tmp_path / "aim.case"
    path.write_text(SETUP + f"event {event} at=exchange:0:1\n"
                    "control 1 type=22 content=1800000100 switch=5\n"
                    "resume 1 crc=ffffffff left=0\nack 1 ack=7000 win=65535\n")
    completions = {9: {(0, 1): [DescriptorCompletion(0x07, 0)]},
                   6: {(0, 1): [DescriptorCompletion(*resume)]},
                   3: {(0, 1): [DescriptorCompletion(*ack)]}}
    case = read_case(str(path), completions=completions)
    assert case.exchange_checks == 1
    assert case.connections[1].current.current_generation == 2
    found = [item for item in case.problems if "aimed at step" in item]
    assert found == ([] if problem is None else [found[0]])
    if problem:
        assert problem in found[0]


def test_lock_loss_restarts_the_pairing(tmp_path):
    # the aimed CONTROL's completion is lost, and the one posted again after the reset
    # pairs with the completion after the port's zero-count credit update
    from receiver.frames import DescriptorCompletion
    path = tmp_path / "aim.case"
    path.write_text(SETUP + "drain\nevent host_pll_loss at=exchange:0:0\n"
                    "control 1 type=22 content=1800000100 switch=5\nwait 3000\ndrain\n"
                    "resume 1 crc=ffffffff left=0\n"
                    "control 1 type=22 content=1800000100 switch=5\n")
    later = DescriptorCompletion(0, 2, capture_line=30)
    completions = {9: {(0, 1): [later]},
                   6: {(0, 1): [DescriptorCompletion(0x0F, 0, capture_line=29)]}}
    credits = {0: [(1, 0, 0), (20, 0, 0), (28, 0, 0)], 1: [], 2: [], 3: []}
    case = read_case(str(path), completions=completions, credits=credits)
    controls = [posted for posted in case.posted if posted.kind == 9]
    assert [posted.reported for posted in controls] == [None, later]
    assert case.connections[1].current.current_generation == 2
    assert not [item for item in case.problems if "aimed at step" in item]

    # without the credit updates the CONTROLs pair by order, and the cut looks wrong
    case = read_case(str(path), completions=completions)
    assert [item for item in case.problems if "but a cut there keeps generation 1" in item]


# key slot writes

def slot_predictions(tmp_path, lines):
    path = tmp_path / "slots.case"
    path.write_text(SETUP + "\n".join(lines) + "\n")
    case = read_case(str(path))
    return [(number, word, status) for line, number, word, status, _ in case.slot_writes
            if line > 4]


@pytest.mark.parametrize("lines, statuses", [
    (["slotcfg 5 word=3 data=0000000100000000"], [0x0D]),
    ([f"slotcfg 6 word={word} data={word + 1:016x}" for word in (0, 1, 2, 3)], [0, 0, 0, 0]),
    ([f"slotcfg 6 word={word} data={word + 1:016x}" for word in (0, 2, 3)], [0, 0, 0x0D]),
    ([f"slotcfg 6 word={word} data={word + 1:016x}" for word in (2, 1, 0, 3, 3)],
     [0, 0, 0, 0, 0x0D]),
    (["control 1 type=22 content=1800000100 switch=5"]
     + [f"slotcfg 5 word={word} data={word + 1:016x}" for word in (0, 1, 2)]
     + ["ack 1 ack=1 win=1 release", "drain", "slotcfg 5 word=3 data=0000000400000000"],
     [0x0D, 0x0D, 0x0D, 0x0D]),
    (["control 1 type=22 content=1800000100 switch=5", "ack 1 ack=1 win=1 release",
      "slotcfg 5 word=3 data=0000000400000000", "slotcfg 5 word=0 data=0000000000000001"],
     [0x0D, 0]),
    (["event ecc_inject_slot 6 word=3 bit=1 bit2=2"]
     + [f"slotcfg 6 word={word} data={word + 1:016x}" for word in (0, 3)], [0, 0x0D]),
], ids=["loaded", "whole-key", "word-missing", "any-order-once", "refused-then-released",
        "after-release", "word-3-uncorrectable"])
def test_slot_write_statuses(tmp_path, lines, statuses):
    found = slot_predictions(tmp_path, lines)
    assert [status for _, _, status in found] == statuses


def test_slot_write_after_a_release_is_followed(tmp_path):
    # a key word written behind a release may land on either side of it, a lone word 3 can't
    path = tmp_path / "slots.case"
    path.write_text(SETUP + "control 1 type=22 content=1800000100 switch=5\n"
                    "ack 1 ack=1 win=1 release\nslotcfg 5 word=3 data=0000000400000000\n"
                    "slotcfg 5 word=0 data=0000000000000001\n")
    case = read_case(str(path))
    assert [unsure is None for *_, unsure in case.slot_writes[-2:]] == [True, False]


OPENED = {(0, 1): [(0, 1)]}


def config_fields(*writes):
    """Completions of the SETUP's slot and connection writes, then the given ones."""
    return [(0, 5, 0x100 + word) for word in range(4)] + [(0, 1, word) for word in range(7)] \
        + list(writes)


RACE = SETUP + "drain\ncontrol 1 type=22 content=1800000100 switch=5\n" \
    + "".join(f"slotcfg 5 word={word} data={word + 1:016x}\n" for word in (0, 1, 2)) \
    + "drain\nslotcfg 5 word=3 data=0000000400000000\n"


@pytest.mark.parametrize("control, writes, problems", [
    (0, [0x0D] * 4, []),
    (0x17, [0, 0, 0, 0], []),
    (0x17, [0x0D] * 4, ["line 7 (slot 5, word 0): status 0x0d, the case gives 0x00",
                        "line 8 (slot 5, word 1): status 0x0d, the case gives 0x00",
                        "line 9 (slot 5, word 2): status 0x0d, the case gives 0x00",
                        "its switch fails with 0x17 in the exchange, which no slot write"]),
    (0, [0, 0, 0, 0], ["line 7 (slot 5, word 0): status 0x00, the case gives 0x0d"]),
], ids=["after-exchange", "before-exchange", "failure-unexplained", "landed-despite-switch"])
def test_slot_writes_racing_a_switch(tmp_path, control, writes, problems):
    from receiver.frames import DescriptorCompletion
    path = tmp_path / "race.case"
    path.write_text(RACE)
    fields = config_fields(*[(status, 5, 0x100 + word)
                             for status, word in zip(writes, (0, 1, 2, 3))])
    completions = {9: {(0, 1): [DescriptorCompletion(control, 0)]}}
    case = read_case(str(path), completions=completions, config_completions=fields,
                     open_completions=OPENED)
    assert len(case.problems) == len(problems), case.problems
    for problem, item in zip(problems, case.problems):
        assert problem in item
    incarnation = case.connections[1].current
    assert incarnation.failed == (control != 0)
    assert incarnation.current_generation == (1 if control else 2)


# a CONTROL caught by a drop after its commit

@pytest.mark.parametrize("record, resume, generation, problem", [
    (1, 2, 2, None),
    (None, 1, 1, None),
    (3, 1, 1, None),
    (1, 1, 2, "shows the switch, but the RESUME after its drop reports the old key "
              "generation 1"),
    (None, 2, 2, "reports the new key generation 2, but no record completion of its "
                 "KeyUpdate"),
    (1, None, 2, None),
], ids=["switched", "not-switched", "other-descriptor", "resume-disagrees",
        "record-missing", "no-resume"])
def test_switch_caught_by_a_drop(tmp_path, record, resume, generation, problem):
    from receiver.frames import DescriptorCompletion
    path = tmp_path / "drop.case"
    path.write_text(SETUP + "control 1 type=22 content=1800000100 switch=5\n"
                    "reg 4 data=0000000000000001\ndrain\nresume 1 crc=ffffffff left=0\n")
    completions = {9: {(0, 1): [DescriptorCompletion(0x07, 0, 0, 1)]}}
    if resume is not None:
        completions[6] = {(0, 1): [DescriptorCompletion(0, resume)]}
    records = [] if record is None else [types.SimpleNamespace(
        connection=1, generation=1, sequence=7, length=5, first_tcp=0, abandoned=True,
        number=record, inner_type=22)]
    case = read_case(str(path), completions=completions, records=records,
                     open_completions=OPENED)
    incarnation = case.connections[1].current
    assert incarnation.current_generation == generation
    assert incarnation.held_slot == (5 if generation == 2 else None)
    assert [control.optional for control in incarnation.controls] == [True] * (generation - 1)
    if problem is None:
        assert case.problems == []
    else:
        assert len(case.problems) == 1 and problem in case.problems[0]


def test_alert_caught_by_a_drop(tmp_path):
    from receiver.frames import DescriptorCompletion
    path = tmp_path / "drop.case"
    path.write_text(SETUP + "control 1 type=21 content=0100\nreg 4 data=0000000000000001\n")
    record = types.SimpleNamespace(connection=1, generation=1, sequence=5, length=2,
                                   first_tcp=0, abandoned=True, number=1, inner_type=21)
    completions = {9: {(0, 1): [DescriptorCompletion(0x07, 0, 0, 1)]}}
    case = read_case(str(path), completions=completions, records=[record])
    assert case.connections[1].current.alert_sent
    case = read_case(str(path), completions=completions)
    assert not case.connections[1].current.alert_sent

import os
import pathlib
import subprocess
import sys
import zlib

import pytest
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from numbering import numbered
from receiver.__main__ import main as receiver_main


def main(argv):
    """The receiver, on the capture with the descriptor sequence numbers of its case."""
    if len(argv) == 2 and os.path.exists(argv[0]) and os.path.exists(argv[1]):
        numbered(argv[0], argv[1])
    return receiver_main(argv)


# The writer below shares no code with the receiver: bitwise CRC32C, zlib for the FCS,
# its own checksum and seeded bytes.

KEY = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
IV = bytes.fromhex("a0a1a2a3a4a5a6a7a8a9aaab")
PORT_MAC = bytes.fromhex("02004e494300")
PEER_MAC = bytes.fromhex("02ab00000001")
SOURCE_IP = bytes([10, 0, 0, 254])
DESTINATION_IP = bytes([10, 0, 0, 1])
SOURCE_PORT, DESTINATION_PORT = 4420, 40001
FIRST_SEQUENCE = 5
FIRST_SND = 0xFFFFFF80
MSS = 120
MAX_RECORD = 90
CAPSULE_PSH = bytes.fromhex("01000000000000000000000000000000")

CASE = f"""\
port 0 mac={PORT_MAC.hex()}
conn 1 port=0 key={KEY.hex()} iv={IV.hex()} dmac={PEER_MAC.hex()} sip=10.0.0.254 dip=10.0.0.1 \
sport={SOURCE_PORT} dport={DESTINATION_PORT} mss={MSS} maxrec={MAX_RECORD} hdgst=1 ddgst=1
open 1 seq={FIRST_SEQUENCE} snd={FIRST_SND} ack=1000 win=65535
start 1 type=7 datal=150 bytes=100
cont 1 bytes=50 seed=99
start 1 type=5 datal=0 bytes=0 psh={CAPSULE_PSH.hex()} flush
raw 1 bytes=20
drain
"""


def slow_crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def seeded(seed, count):
    out, value = [], seed
    for _ in range(count):
        out.append(value >> 16 & 0xFF)
        value = (value * 1103515245 + 12345) % 2**32
    return bytes(out)


def fold(data):
    data = data + b"\x00" * (len(data) & 1)
    total = 0
    for index in range(0, len(data), 2):
        total += data[index] << 8 | data[index + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def pdu(pdu_type, psh, data, digest_fix=None, header_fix=None):
    flags = 0x01 | (0x02 if data else 0)
    length = 24 + 4 + len(data) + (4 if data else 0)
    offset = 28 if data else 0
    header = bytes([pdu_type, flags, 24, offset]) + length.to_bytes(4, "little") + psh
    header_digest = slow_crc32c(header) if header_fix is None else header_fix
    out = header + header_digest.to_bytes(4, "little") + data
    if data:
        digest = slow_crc32c(data) if digest_fix is None else digest_fix
        out += digest.to_bytes(4, "little")
    return out


def content_stream(bad_digest=False, bad_header_digest=False):
    data = seeded(4, 100) + seeded(99, 50)
    psh = (1).to_bytes(2, "little") + bytes(6) + (150).to_bytes(4, "little") + bytes(4)
    first = pdu(7, psh, data, 0x12345678 if bad_digest else None)
    return first + pdu(5, CAPSULE_PSH, b"", header_fix=1 if bad_header_digest else None)


def records(content, flip=None, first_sequence=FIRST_SEQUENCE):
    out = bytearray()
    for index, start in enumerate(range(0, len(content), MAX_RECORD)):
        chunk = content[start:start + MAX_RECORD] + b"\x17"
        header = b"\x17\x03\x03" + (len(chunk) + 16).to_bytes(2, "big")
        nonce = bytes(a ^ b for a, b in zip(IV, (first_sequence + index).to_bytes(12, "big")))
        sealed = bytearray(AESGCM(KEY).encrypt(nonce, chunk, header))
        if flip == index:
            sealed[3] ^= 0x40
        out += header + sealed
    return bytes(out)


def frame(payload, sequence, push, bad_checksum=False):
    flags = 0x18 if push else 0x10
    tcp = (SOURCE_PORT.to_bytes(2, "big") + DESTINATION_PORT.to_bytes(2, "big")
           + sequence.to_bytes(4, "big") + (1000).to_bytes(4, "big")
           + bytes([0x50, flags]) + (65535).to_bytes(2, "big") + bytes(4) + payload)
    pseudo = SOURCE_IP + DESTINATION_IP + bytes([0, 6]) + len(tcp).to_bytes(2, "big")
    checksum = fold(pseudo + tcp) ^ (0x0101 if bad_checksum else 0)
    tcp = tcp[:16] + checksum.to_bytes(2, "big") + tcp[18:]
    ip = (bytes([0x45, 0]) + (20 + len(tcp)).to_bytes(2, "big") + bytes(2) + b"\x40\x00"
          + bytes([64, 6, 0, 0]) + SOURCE_IP + DESTINATION_IP)
    ip = ip[:10] + fold(ip).to_bytes(2, "big") + ip[12:]
    body = PEER_MAC + PORT_MAC + b"\x08\x00" + ip + tcp
    body += bytes(max(0, 60 - len(body)))
    return body + zlib.crc32(body).to_bytes(4, "little")


def raw_frame():
    body = b"\xff" * 6 + PORT_MAC + b"\x88\xb5" + seeded(7, 6)
    body += bytes(60 - len(body))
    return body + zlib.crc32(body).to_bytes(4, "little")


def open_completion(status=0, generation=1, snd=FIRST_SND):
    header = (0x9 << 60) | (1 << 48) | (2 << 36) | (0x4 << 32) | (status << 24)
    snd = 0 if status else snd
    return f"M {header:016x} {0:016x} {generation << 48 | snd << 16:016x}"


def descriptor_completion(kind, count, snd, status=0, generation=1, number=0):
    header = (0x9 << 60) | (1 << 48) | (2 << 36) | (kind << 32) | (status << 24) \
        | (number << 16) | count
    return f"M {header:016x} {0:016x} {generation << 48 | snd << 16:016x}"


# START, CONT and the capsule's START, descriptors 1 to 3 of the port, commit the first,
# second and third record, and RAW completes with C1 zero
DATA_COMPLETIONS = [descriptor_completion(1, 100, (FIRST_SND + 112) % 2**32, number=1),
                    descriptor_completion(2, 50, (FIRST_SND + 224) % 2**32, number=2),
                    descriptor_completion(1, 0, (FIRST_SND + 276) % 2**32, number=3),
                    descriptor_completion(8, 20, 0, generation=0, number=4)]


ZERO_CREDITS = "M a000001000000000 0000000000000000"


def capture(flip=None, bad_digest=False, bad_header_digest=False, bad_checksum=None,
            drop=None, repeat=None, extra_line=None, record_lines=True, bus_reset=False):
    wire = records(content_stream(bad_digest, bad_header_digest), flip)
    segments = [(start, wire[start:start + MSS]) for start in range(0, len(wire), MSS)]
    frames = []
    for index, (start, payload) in enumerate(segments):
        if index == drop:
            continue
        frames.append(frame(payload, (FIRST_SND + start) % 2**32, index == len(segments) - 1,
                            index == bad_checksum))
    if repeat is not None:
        start, payload = segments[repeat]
        frames.append(frame(payload, (FIRST_SND + start) % 2**32, True))
    frames.append(raw_frame())
    lines = [f"T 0 {item.hex()}" for item in frames]
    lines.append(open_completion())
    lines += DATA_COMPLETIONS
    if record_lines:
        lines += [record_completion(index, False) for index in range(3)]
    # zero-count credit updates of port 0 after configuration and after a host reset
    if bus_reset:
        lines = [ZERO_CREDITS] + lines + [ZERO_CREDITS]
    if extra_line:
        lines.append(extra_line)
    return "\n".join(lines) + "\n", len(wire)


def run_receiver(tmp_path, capsys, **options):
    case = tmp_path / "one.case"
    case.write_text(CASE)
    text, _ = capture(**options)
    cap = tmp_path / "one.cap"
    cap.write_text(text)
    status = main([str(case), str(cap)])
    return status, capsys.readouterr().out


def test_clean_capture_passes(tmp_path, capsys):
    status, out = run_receiver(tmp_path, capsys)
    assert status == 0, out
    _, wire_length = capture()
    assert "conn 1 port 0: 1 open(s), 3 records, 2 PDUs, 150 data bytes, " \
           f"{wire_length} stream bytes" in out
    assert "raw 1" in out


def test_capture_spans_several_records_and_segments():
    wire = records(content_stream())
    assert len(wire) // MSS >= 2 and len(content_stream()) > 2 * MAX_RECORD
    assert (FIRST_SND + len(wire)) > 2**32


def test_copy_without_a_retransmit_fails(tmp_path, capsys):
    status, out = run_receiver(tmp_path, capsys, repeat=1)
    assert status == 1
    assert "port 0 frame 3: 120 of its 120 bytes arrived before in conn 1" in out
    assert "no RETX reported sent asks for them" in out


@pytest.mark.parametrize("options, message", [
    ({"flip": 1}, "authentication failed"),
    ({"flip": 0}, "its first record fails to open"),
    ({"bad_checksum": 1}, "TCP checksum wrong"),
    ({"bad_digest": True}, "data digest wrong"),
    ({"bad_header_digest": True}, "header digest wrong"),
    ({"drop": 1}, "stream stops at a hole"),
    ({"extra_line": "F 0 preamble error"}, "preamble error"),
], ids=["ciphertext", "first-record", "tcp-checksum", "data-digest", "header-digest",
        "missing-segment",
        "rgmii-fault"])
def test_bad_capture_fails(tmp_path, capsys, options, message):
    status, out = run_receiver(tmp_path, capsys, **options)
    assert status == 1, out
    assert message in out


def test_missing_segment_loses_pdus(tmp_path, capsys):
    status, out = run_receiver(tmp_path, capsys, drop=1)
    assert status == 1
    assert "PDU of line 4: never arrived" in out


def test_differing_retransmit_fails(tmp_path, capsys):
    case = tmp_path / "one.case"
    case.write_text(CASE)
    text, _ = capture()
    lines = text.splitlines()
    wire = records(content_stream())
    changed = bytearray(wire[:MSS])
    changed[50] ^= 1
    lines.insert(-1, "T 0 " + frame(bytes(changed), FIRST_SND, True).hex())
    cap = tmp_path / "one.cap"
    cap.write_text("\n".join(lines) + "\n")
    assert main([str(case), str(cap)]) == 1
    assert "bytes differ from the first copy" in capsys.readouterr().out


def test_bad_fcs_fails(tmp_path, capsys):
    case = tmp_path / "one.case"
    case.write_text(CASE)
    text, _ = capture()
    first, rest = text.split("\n", 1)
    damaged = first[:-1] + ("0" if first[-1] != "0" else "1")
    cap = tmp_path / "one.cap"
    cap.write_text(damaged + "\n" + rest)
    assert main([str(case), str(cap)]) == 1
    assert "FCS wrong" in capsys.readouterr().out


def refit(line, change):
    body = bytearray(bytes.fromhex(line.split()[2])[:-4])
    body = change(body)
    return "T 0 " + (bytes(body) + zlib.crc32(body).to_bytes(4, "little")).hex()


@pytest.mark.parametrize("change, message", [
    (lambda body: body + bytes(2), "bytes of padding"),
    (lambda body: body[:24] + bytes([body[24] ^ 1]) + body[25:], "IPv4 header checksum wrong"),
    (lambda body: body[:12] + b"\x86\xdd" + body[14:], "EtherType 0x86dd"),
], ids=["padding", "ipv4-checksum", "ethertype"])
def test_bad_header_fails(tmp_path, capsys, change, message):
    case = tmp_path / "one.case"
    case.write_text(CASE)
    text, _ = capture()
    first, rest = text.split("\n", 1)
    cap = tmp_path / "one.cap"
    cap.write_text(refit(first, change) + "\n" + rest)
    assert main([str(case), str(cap)]) == 1
    assert message in capsys.readouterr().out


def test_segment_over_mss_fails(tmp_path, capsys):
    case = tmp_path / "one.case"
    case.write_text(CASE.replace(f"mss={MSS}", f"mss={MSS - 1}"))
    cap = tmp_path / "one.cap"
    cap.write_text(capture()[0])
    assert main([str(case), str(cap)]) == 1
    assert f"payload of {MSS} bytes over the MSS of {MSS - 1}" in capsys.readouterr().out


def test_pdu_marked_undeliverable_must_not_arrive(tmp_path, capsys):
    case = tmp_path / "one.case"
    case.write_text(CASE.replace("bytes=0 psh", "bytes=0 deliver=0 psh"))
    text, _ = capture()
    cap = tmp_path / "one.cap"
    cap.write_text(text)
    assert main([str(case), str(cap)]) == 1
    out = capsys.readouterr().out
    assert "marked deliver=0 but arrived whole" in out
    assert "FAIL, 1 error(s)" in out


def test_unparsed_input_fails(tmp_path, capsys):
    case = tmp_path / "one.case"
    case.write_text(CASE + "bogus 1\n")
    text, _ = capture()
    cap = tmp_path / "one.cap"
    cap.write_text(text)
    assert main([str(case), str(cap)]) == 2
    case.write_text(CASE)
    cap.write_text(text + "Z 0 00\n")
    assert main([str(case), str(cap)]) == 2
    assert main([str(case), str(tmp_path / "absent.cap")]) == 2


def test_command_line(tmp_path):
    case = tmp_path / "one.case"
    case.write_text(CASE)
    text, _ = capture()
    cap = tmp_path / "one.cap"
    cap.write_text(text)
    environment = dict(os.environ, PYTHONPATH=str(pathlib.Path(__file__).resolve().parents[1]))
    good = subprocess.run([sys.executable, "-m", "receiver", str(case), str(cap)],
                          env=environment, capture_output=True, text=True)
    assert good.returncode == 0, good.stdout + good.stderr
    cap.write_text(capture(flip=2)[0])
    bad = subprocess.run([sys.executable, "-m", "receiver", str(case), str(cap)],
                         env=environment, capture_output=True, text=True)
    assert bad.returncode == 1


REOPEN = CASE.replace("raw 1 bytes=20\n", "") + f"""\
close 1
open 1 seq=9 snd={FIRST_SND} ack=1000 win=65535
start 1 type=5 datal=0 bytes=0 psh={CAPSULE_PSH.hex()} flush
"""


@pytest.mark.parametrize("second_sequence, status", [(9, 0), (5, 1)], ids=["right", "reused"])
def test_reopen_at_same_snd(tmp_path, capsys, second_sequence, status):
    first = records(content_stream())
    second = records(pdu(5, CAPSULE_PSH, b""), first_sequence=second_sequence)
    lines = []
    for wire in (first, second):
        starts = range(0, len(wire), MSS)
        for start in starts:
            payload = wire[start:start + MSS]
            lines.append("T 0 " + frame(payload, (FIRST_SND + start) % 2**32,
                                        start == starts[-1]).hex())
    case = tmp_path / "reopen.case"
    case.write_text(REOPEN)
    lines += [open_completion(0, 1), open_completion(0, 2)] + DATA_COMPLETIONS[:3]
    lines += [record_completion(index, False) for index in range(3)]
    lines += [descriptor_completion(5, 0, (FIRST_SND + 276) % 2**32),
              descriptor_completion(1, 0, (FIRST_SND + len(second)) % 2**32, generation=2)]
    # the capsule's START is descriptor 6 of the port, after the CLOSE and the OPEN
    header = (0x9 << 60) | (1 << 48) | (0xF << 32) | 6 << 16 | 28
    lines.append(f"M {header:016x} {second_sequence:016x} {FIRST_SND << 32 | 2 << 16 | 23 << 8:016x}")
    cap = tmp_path / "reopen.cap"
    cap.write_text("\n".join(lines) + "\n")
    assert main([str(case), str(cap)]) == status
    out = capsys.readouterr().out
    if status == 0:
        assert "conn 1 port 0: 2 open(s), 4 records, 3 PDUs" in out
    else:
        assert "fits no incarnation" in out and "bytes differ from the first copy" in out
        assert "PDU of line 10: never arrived" in out


def record_length(index):
    return min(MAX_RECORD, len(content_stream()) - index * MAX_RECORD)


def record_completion(index, abandoned, generation=1):
    """Record completion of the index-th record of CASE, records of MAX_RECORD content bytes."""
    header = (0x9 << 60) | (1 << 48) | (2 << 36) | (0xF << 32) | (index + 1) << 16 \
        | record_length(index)
    first_tcp = (FIRST_SND + index * (MAX_RECORD + 22)) % 2**32
    return (f"M {header:016x} {FIRST_SEQUENCE + index:016x} "
            f"{first_tcp << 32 | generation << 16 | 23 << 8 | int(abandoned):016x}")


def run_with_completions(tmp_path, capsys, lines, case=CASE, **options):
    case_path = tmp_path / "one.case"
    case_path.write_text(case)
    records_given = any(line.startswith("M ") and int(line.split()[1], 16) >> 32 & 0xF == 0xF
                        for line in lines)
    text, _ = capture(record_lines=not records_given, **options)
    cap = tmp_path / "one.cap"
    cap.write_text(text + "\n".join(lines) + "\n")
    status = main([str(case_path), str(cap)])
    return status, capsys.readouterr().out


def test_pdus_of_an_abandoned_record_may_be_lost(tmp_path, capsys):
    # the last segment holds record 2, the only one reported abandoned
    lines = [record_completion(0, False), record_completion(1, False), record_completion(2, True)]
    status, out = run_with_completions(tmp_path, capsys, lines, drop=2)
    assert status == 0, out
    assert "lost with an abandoned record" in out


def test_hole_before_the_abandoned_record_fails(tmp_path, capsys):
    lines = [record_completion(0, False), record_completion(1, False), record_completion(2, True)]
    status, out = run_with_completions(tmp_path, capsys, lines, drop=1)
    assert status == 1
    assert "never arrived" in out


def test_abandoned_record_must_not_arrive_whole(tmp_path, capsys):
    lines = [record_completion(0, False), record_completion(1, False), record_completion(2, True)]
    status, out = run_with_completions(tmp_path, capsys, lines)
    assert status == 1
    assert f"record {FIRST_SEQUENCE + 2} arrived with a valid tag" in out
    retransmitted = CASE.replace("drain\n", f"retx 1 seq={FIRST_SEQUENCE + 2}\ndrain\n")
    resent = lines + [retx_completion(0)] + retransmit_frames(2)
    status, out = run_with_completions(tmp_path, capsys, resent, case=retransmitted)
    assert status == 0, out


def test_completion_of_an_unknown_generation_fails(tmp_path, capsys):
    status, out = run_with_completions(tmp_path, capsys, [record_completion(0, False, 2)])
    assert status == 1
    assert "names key generation 2, which no OPEN or key switch of the case started" in out


# Retransmits. Records carry MAX_RECORD content bytes, so each is MAX_RECORD + 22 bytes on the
# wire, and a RETX range counts from the record's first wire byte.
RECORD_WIRE = MAX_RECORD + 22
RECORDS = [record_completion(index, False) for index in range(3)]


def retx_completion(status, generation=1):
    header = (0x9 << 60) | (1 << 48) | (2 << 36) | (0x7 << 32) | (status << 24) | MAX_RECORD
    return f"M {header:016x} {0:016x} {(0 if status else generation) << 48:016x}"


def retransmit_frames(index, first=0, end=None):
    wire = records(content_stream())
    start = index * RECORD_WIRE
    end = record_length(index) + 22 if end is None else end
    piece = wire[start + first:start + end]
    cuts = range(0, len(piece), MSS)
    return ["T 0 " + frame(piece[cut:cut + MSS], (FIRST_SND + start + first + cut) % 2**32,
                           cut == cuts[-1]).hex() for cut in cuts]


def retx_case(line):
    return CASE.replace("drain\n", line + "\ndrain\n")


def test_reported_retransmit_must_arrive(tmp_path, capsys):
    case = retx_case(f"retx 1 seq={FIRST_SEQUENCE + 1}")
    sent = RECORDS + [retx_completion(0)]
    status, out = run_with_completions(tmp_path, capsys, sent + retransmit_frames(1), case)
    assert status == 0, out
    assert "RETXs: 1 sent and found on the wire (0 of them as the first copy)" in out

    # the original alone no longer stands for the retransmit
    status, out = run_with_completions(tmp_path, capsys, sent, case)
    assert status == 1
    assert f"RETX of line 8 (conn 1, record {FIRST_SEQUENCE + 1}): its completion reports " \
           f"it sent, but wire bytes 0 to {RECORD_WIRE} of the record" in out
    assert "never arrived again on port 0 under key generation 1" in out


def test_retransmit_range_is_exact(tmp_path, capsys):
    case = retx_case(f"retx 1 seq={FIRST_SEQUENCE + 1} first=10 end=60")
    sent = RECORDS + [retx_completion(0)]
    status, out = run_with_completions(tmp_path, capsys, sent + retransmit_frames(1, 10, 60),
                                       case)
    assert status == 0, out
    status, out = run_with_completions(tmp_path, capsys, sent + retransmit_frames(1, 10, 70),
                                       case)
    assert status == 1 and "wire bytes 10 to 60 of the record" in out


def test_retransmit_after_an_error_completion_fails(tmp_path, capsys):
    case = retx_case(f"retx 1 seq={FIRST_SEQUENCE + 1} gen=2")
    refused = RECORDS + [retx_completion(0x09)]
    status, out = run_with_completions(tmp_path, capsys, refused, case)
    assert status == 0, out
    assert "0 sent and found on the wire (0 of them as the first copy), 1 completed with an " \
           "error" in out

    status, out = run_with_completions(tmp_path, capsys, refused + retransmit_frames(1), case)
    assert status == 1
    assert f"{RECORD_WIRE} of its {RECORD_WIRE} bytes arrived before in conn 1" in out
    assert "no RETX reported sent asks for them" in out


def test_retransmit_under_another_generation_fails(tmp_path, capsys):
    case = retx_case(f"retx 1 seq={FIRST_SEQUENCE + 1}")
    lines = RECORDS + [retx_completion(0, 2)] + retransmit_frames(1)
    status, out = run_with_completions(tmp_path, capsys, lines, case)
    assert status == 1
    assert "its completion reports key generation 2, but the connection has generation 1" in out


def test_retransmit_without_completion_fails(tmp_path, capsys):
    case = retx_case(f"retx 1 seq={FIRST_SEQUENCE + 1}")
    status, out = run_with_completions(tmp_path, capsys, RECORDS + retransmit_frames(1), case)
    assert status == 1 and "the capture has no completion for it" in out


def test_retransmit_of_a_lost_record_may_be_the_first_copy(tmp_path, capsys):
    # record 2 is abandoned and its last segment never left, so the RETX carries it first
    case = retx_case(f"retx 1 seq={FIRST_SEQUENCE + 2}")
    lines = RECORDS[:2] + [record_completion(2, True), retx_completion(0)] \
        + retransmit_frames(2)
    status, out = run_with_completions(tmp_path, capsys, lines, case, drop=2)
    assert status == 0, out
    assert "arrived as the first copy of some bytes (allowed, the record is reported " \
           "abandoned)" in out

    # without the abandon the original must come first
    lines = RECORDS + [retx_completion(0)] + retransmit_frames(2)
    status, out = run_with_completions(tmp_path, capsys, lines, case, drop=2)
    assert status == 1 and "only as their first copy" in out


def test_open_completion_must_match_the_case(tmp_path, capsys):
    status, out = run_with_completions(tmp_path, capsys, [])
    assert status == 0, out
    assert "OPENs: 1 passed and 0 failed as predicted" in out

    text, _ = capture()
    case_path = tmp_path / "one.case"
    case_path.write_text(CASE)
    cap = tmp_path / "one.cap"
    for completion, message in [
            (open_completion(0, 2), "status 0x00 and key generation 2, the case gives status 0 "
                                    "and generation 1"),
            (open_completion(0x05, 0), "status 0x05 and key generation 0, the case gives "
                                       "status 0 and generation 1"),
            ("", "OPEN of line 3: the capture has no completion for it")]:
        cap.write_text(text.replace(open_completion(), completion))
        assert main([str(case_path), str(cap)]) == 1
        assert message in capsys.readouterr().out


def test_open_on_an_open_connection_must_fail(tmp_path, capsys):
    case = CASE.replace("drain\n", f"open 1 seq=9 snd=0 ack=1 win=1\ndrain\n")
    status, out = run_with_completions(tmp_path, capsys, [open_completion(0x05, 0)], case)
    assert status == 0, out
    assert "OPENs: 1 passed and 1 failed as predicted" in out
    status, out = run_with_completions(tmp_path, capsys, [open_completion(0, 2)], case)
    assert status == 1
    assert "OPEN of line 8: status 0x00 and key generation 2, the case gives status 0x05" in out


def test_open_after_a_drop_is_predicted(tmp_path, capsys):
    # a drop of the port leaves the context store, so the generation counts on
    case = CASE.replace("drain\n", f"event port_drop 0\nclose 1\n"
                                   f"open 1 seq=9 snd=0 ack=1 win=1\ndrain\n")
    status, out = run_with_completions(tmp_path, capsys, [open_completion(0, 2, 0)], case)
    assert status == 0, out
    assert "OPENs: 2 passed and 0 failed as predicted, 0 followed" in out
    for completion, message in [
            (open_completion(0x07, 0), "OPEN of line 10: status 0x07 and key generation 0, "
                                       "the case gives status 0 and generation 2"),
            (open_completion(0, 5, 0), "OPEN of line 10: status 0x00 and key generation 5, "
                                       "the case gives status 0 and generation 2")]:
        status, out = run_with_completions(tmp_path, capsys, [completion], case)
        assert status == 1 and message in out


def test_open_after_a_store_reset_follows_its_completion(tmp_path, capsys):
    case = CASE.replace("drain\n", f"event host_reset\n"
                                   f"open 1 seq=9 snd=0 ack=1 win=1\ndrain\n")
    status, out = run_with_completions(tmp_path, capsys, [open_completion(0x07, 0)], case,
                                       bus_reset=True)
    assert status == 0, out
    assert "OPEN of line 9: status 0x07, the receiver predicts 0x05, but a reset at line 8 " \
           "reaches the context store, so it follows the completion" in out
    assert "1 followed from the completion" in out

    # a generation the store restarted is taken over too
    status, out = run_with_completions(tmp_path, capsys, [open_completion(0, 1, 0)], case,
                                       bus_reset=True)
    assert status == 0, out
    assert "the receiver predicts status 0x05, but a reset at line 8 reaches the context " \
           "store, so it follows the completion and opens generation 1" in out


# Connections that a failing descriptor stops, with their PDUs marked deliver=0
def failed_run(case, wire, sent, completions, tmp_path, capsys, extra=()):
    """Receiver on the frames of wire that cover the byte ranges in sent."""
    lines = [f"T 0 {frame(wire[start:end], (FIRST_SND + start) % 2**32, end == len(wire)).hex()}"
             for start, end in sent]
    lines += list(extra) + [open_completion()] + completions
    case_path = tmp_path / "failed.case"
    case_path.write_text(case)
    cap = tmp_path / "failed.cap"
    cap.write_text("\n".join(lines) + "\n")
    status = main([str(case_path), str(cap)])
    return status, capsys.readouterr().out


def record_line(sequence, number, offset, length, abandoned):
    header = (0x9 << 60) | (1 << 48) | (0xF << 32) | number << 16 | length
    return (f"M {header:016x} {FIRST_SEQUENCE + sequence:016x} "
            f"{(FIRST_SND + offset) % 2**32 << 32 | 1 << 16 | 23 << 8 | int(abandoned):016x}")


# The capsule's START disagrees with its burst. Its bytes would begin at wire byte 231, in the
# segment of bytes 120 to 240, which the cut drops together with the end of record 1 (byte 224).
MISMATCH = CASE.replace("bytes=100", "bytes=100 deliver=0") \
    .replace("bytes=0 psh", "bytes=0 burst=8 deliver=0 psh")
MISMATCH_COMPLETIONS = [
    descriptor_completion(1, 100, (FIRST_SND + 112) % 2**32, number=1),
    descriptor_completion(2, 50, (FIRST_SND + 224) % 2**32, number=2),
    descriptor_completion(1, 0, 0, status=0x0B, generation=0, number=3),
    descriptor_completion(8, 20, 0, status=0x06, generation=0, number=4)]


@pytest.mark.parametrize("second_abandoned", [True, False], ids=["abandoned", "reported-sent"])
def test_record_ending_in_the_cut_segment_is_abandoned(tmp_path, capsys, second_abandoned):
    # Burst mismatch, step 2: a record that ends before the cut in the segment that step 1
    # drops is reported abandoned, because its end never reaches the wire.
    wire = records(content_stream())
    completions = MISMATCH_COMPLETIONS + [
        record_line(0, 1, 0, 90, False), record_line(1, 2, 112, 90, second_abandoned),
        record_line(2, 3, 224, 30, True)]
    status, out = failed_run(MISMATCH, wire, [(0, 120)], completions, tmp_path, capsys)
    if second_abandoned:
        assert status == 0, out
        assert "(allowed, record completions from offset 112 on report it abandoned)" in out
        return
    assert status == 1
    assert f"record completion {FIRST_SEQUENCE + 1} at TCP {(FIRST_SND + 112) % 2**32} of 90 " \
           "content bytes: reported without the abandoned flag, but the record never arrived " \
           "whole" in out
    assert "PDU at content offset 0: 90 of 182 bytes arrived" in out
    assert "(allowed, the PDU of line" not in out


# The CONT asks for 60 bytes where 50 are left and fails with BAD_LENGTH, which ends the run
# before it. The START's 128 stream bytes lie in records 0 and 1 (wire bytes 0 to 172), which
# the run's end commits, and the capsule and the RAW find the connection failed.
BAD_CONT = CASE.replace("bytes=100", "bytes=100 deliver=0").replace("bytes=50", "bytes=60") \
    .replace("bytes=0 psh", "bytes=0 deliver=0 psh")
BAD_CONT_COMPLETIONS = [
    descriptor_completion(1, 100, (FIRST_SND + 172) % 2**32, number=1),
    descriptor_completion(2, 60, 0, status=0x03, generation=0, number=2),
    descriptor_completion(1, 0, 0, status=0x06, generation=0, number=3),
    descriptor_completion(8, 20, 0, status=0x06, generation=0, number=4),
    record_line(0, 1, 0, 90, False), record_line(1, 1, 112, 38, False)]


def start_only(seed=4):
    psh = (1).to_bytes(2, "little") + bytes(6) + (150).to_bytes(4, "little") + bytes(4)
    return records(pdu(7, psh, seeded(seed, 150))[:128])


def test_stream_may_end_inside_a_pdu_marked_deliver_0(tmp_path, capsys):
    # Descriptor checks: the records already committed from earlier descriptors are finished
    # normally, so the stream ends at the last byte of the START, at the end of record 1.
    wire = start_only()
    assert len(wire) == 172
    status, out = failed_run(BAD_CONT, wire, [(0, 120), (120, 172)], BAD_CONT_COMPLETIONS,
                             tmp_path, capsys)
    assert status == 0, out
    assert "PDU at content offset 0: 128 of 182 bytes arrived (allowed, the PDU of line 4 " \
           "has deliver=0 and ends with the last byte of its descriptors that passed)" in out


@pytest.mark.parametrize("wire, sent, message", [
    (start_only(), [(0, 120)], "record completion 6 at TCP"),
    (start_only(5), [(0, 120), (120, 172)], "PDU at content offset 0: 128 of 182 bytes arrived"),
    (start_only()[:112], [(0, 112)], "PDU at content offset 0: 90 of 182 bytes arrived"),
], ids=["last-segment-missing", "other-data", "short-of-the-start"])
def test_pdu_marked_deliver_0_ends_only_where_its_descriptors_end(tmp_path, capsys, wire, sent,
                                                                   message):
    # A record reported without the abandoned flag lies whole in committed segments, and the
    # bytes before the failing descriptor are the host's own, so neither may be missing or
    # differ because the PDU is marked deliver=0.
    status, out = failed_run(BAD_CONT, wire, sent, BAD_CONT_COMPLETIONS, tmp_path, capsys)
    assert status == 1
    assert message in out
    assert "(allowed, the PDU of line" not in out


@pytest.mark.parametrize("change, status", [(None, 0), ("missing", 1), ("flipped", 1)],
                         ids=["whole", "missing", "flipped"])
def test_record_behind_an_abandoned_one_is_checked_where_it_lies(tmp_path, capsys, change,
                                                                 status):
    # Record 1 is abandoned and never sent again, so the walk stops at byte 112, and record 2,
    # reported without the abandoned flag, must still lie whole at byte 224 and open there.
    wire = bytearray(records(content_stream()))
    if change == "flipped":
        wire[240] ^= 0x01
    sent = [(0, 112)] + ([] if change == "missing" else [(224, 276)])
    completions = DATA_COMPLETIONS + [record_line(0, 1, 0, 90, False),
                                      record_line(1, 2, 112, 90, True),
                                      record_line(2, 3, 224, 30, False)]
    status_seen, out = failed_run(CASE, bytes(wire), sent, completions, tmp_path, capsys,
                                  [f"T 0 {raw_frame().hex()}"])
    assert status_seen == status, out
    if status:
        assert f"record completion {FIRST_SEQUENCE + 2} at TCP {(FIRST_SND + 224) % 2**32} of " \
               "30 content bytes: reported without the abandoned flag, but the record never " \
               "arrived whole" in out
    else:
        assert "record completions: 2 checked against the wire" in out


@pytest.mark.parametrize("event, reason", [
    ("core_pll_loss", "the lock loss of line 8 loses records in flight without completions"),
    ("completions_lost 0", "completions of port 0 can be lost after line 8"),
    ("port_drop 0", None)], ids=["lock-loss", "completions-lost", "drop"])
def test_stream_cut_inside_a_record_needs_a_lost_completion(tmp_path, capsys, event, reason):
    # A lock loss resets every domain without a drop and loses records in flight without
    # completions, and a drain time-out throws away the port's unsent completions, so the
    # stream may stop inside record 0. A drop reports every record that its cut reaches
    # abandoned, so without such a completion the cut record fails the case.
    case = CASE.replace("bytes=100", "bytes=100 deliver=0") \
        .replace("bytes=0 psh", "bytes=0 deliver=0 psh") \
        .replace("drain\n", f"event {event}\ndrain\n")
    wire = records(content_stream())
    credits = [ZERO_CREDITS] if event == "core_pll_loss" else []
    seen, out = failed_run(case, wire, [(0, 60)], credits, tmp_path, capsys, [ZERO_CREDITS])
    assert seen == (reason is None), out
    if reason:
        assert f"record {FIRST_SEQUENCE} at offset 0: 60 of 112 bytes arrived (allowed, " \
               f"{reason})" in out
    else:
        assert f"error: conn 1 (open at line 3): record {FIRST_SEQUENCE} at offset 0: 60 of " \
               "112 bytes arrived" in out


@pytest.mark.parametrize("change, status", [(None, 0), ("missing", 1)], ids=["whole", "missing"])
@pytest.mark.parametrize("event", ["host_reset", "core_reset", "core_pll_loss"])
def test_record_reported_sent_survives_a_reset_of_every_port(tmp_path, capsys, event, change,
                                                             status):
    # A host or core reset drops every port, and a drop still sends what the segment buffer
    # holds, so record 2, reported without the abandoned flag, must lie whole at byte 224
    # behind the abandoned record 1. Only a lock loss resets the buffer without a drop.
    case = CASE.replace("drain\n", f"event {event}\ndrain\n")
    wire = records(content_stream())
    sent = [(0, 112)] + ([] if change == "missing" else [(224, 276)])
    completions = DATA_COMPLETIONS + [record_line(0, 1, 0, 90, False),
                                      record_line(1, 2, 112, 90, True),
                                      record_line(2, 3, 224, 30, False), ZERO_CREDITS]
    seen, out = failed_run(case, wire, sent, completions, tmp_path, capsys,
                           [f"T 0 {raw_frame().hex()}", ZERO_CREDITS])
    message = f"record completion {FIRST_SEQUENCE + 2} at TCP {(FIRST_SND + 224) % 2**32} of " \
              "30 content bytes: reported without the abandoned flag, but the record never " \
              "arrived whole"
    if event == "core_pll_loss":
        assert seen == 0, out
        assert message not in out
        assert "record completions: 1 checked against the wire" in out
        return
    assert seen == status, out
    if status:
        assert message in out
    else:
        assert "record completions: 2 checked against the wire" in out

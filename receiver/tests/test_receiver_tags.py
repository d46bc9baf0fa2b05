import os
import zlib

import pytest
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from numbering import numbered
from receiver.__main__ import main as receiver_main
from receiver.casefile import read_case


def main(argv):
    """The receiver, on the capture with the descriptor sequence numbers of its case."""
    if len(argv) == 2 and os.path.exists(argv[0]) and os.path.exists(argv[1]):
        numbered(argv[0], argv[1], records=True)
    return receiver_main(argv)


# Frames below follow the specification's layout: untagged, or dst, src, TPID 0x8100, TCI,
# EtherType 0x0800, then IPv4 and TCP, and the TOS byte is DSCP << 2.

PORT_MAC = bytes.fromhex("02004e494300")
PEER_MAC = bytes.fromhex("02ab00000001")
SOURCE_IP = bytes([10, 0, 0, 254])
DESTINATION_IP = bytes([10, 0, 0, 1])
SOURCE_PORT, DESTINATION_PORT = 4420, 40001
MAX_RECORD = 150
DATA_LENGTH = 200
SND = 0x10000000


def connection(number, key, vid=None, pcp=0, dei=0, dscp=0, ecn=0, seed=11, mss=100,
               data_length=DATA_LENGTH, deliver=True):
    return {"number": number, "key": bytes([key]) * 16, "iv": bytes([key + 1]) * 12,
            "vid": vid, "pcp": pcp, "dei": dei, "dscp": dscp, "ecn": ecn, "seed": seed,
            "mss": mss, "data_length": data_length, "deliver": deliver}


def tci_of(conn):
    return conn["pcp"] << 13 | conn["dei"] << 12 | conn["vid"]


def psh_of(conn):
    return conn["number"].to_bytes(2, "little") + bytes(6) \
        + conn["data_length"].to_bytes(4, "little") + bytes(4)


def case_text(conns, extra=""):
    lines = [f"port 0 mac={PORT_MAC.hex()}"]
    for conn in conns:
        tag = "" if conn["vid"] is None else \
            f" tag=1 vid={conn['vid']} pcp={conn['pcp']} dei={conn['dei']}"
        lines.append(f"conn {conn['number']} port=0 key={conn['key'].hex()} "
                     f"iv={conn['iv'].hex()} dmac={PEER_MAC.hex()} sip=10.0.0.254 "
                     f"dip=10.0.0.1 sport={SOURCE_PORT} dport={DESTINATION_PORT} "
                     f"mss={conn['mss']} maxrec={MAX_RECORD} hdgst=1 ddgst=1"
                     f"{tag} dscp={conn['dscp']} ecn={conn['ecn']}")
    for conn in conns:
        lines.append(f"open {conn['number']} seq=3 snd={SND} ack=1 win=65535")
    lines.append(extra.rstrip("\n"))
    for conn in conns:
        lines.append(f"start {conn['number']} type=7 datal={conn['data_length']} "
                     f"bytes={conn['data_length']} psh={psh_of(conn).hex()} "
                     f"seed={conn['seed']} flush" + ("" if conn["deliver"] else " deliver=0"))
    lines.append("drain")
    return "\n".join(line for line in lines if line) + "\n"


def seeded(seed, count):
    out, value = bytearray(), seed
    for _ in range(count):
        out.append(value >> 16 & 0xFF)
        value = (value * 1103515245 + 12345) % 2**32
    return bytes(out)


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def fold(data):
    data = data + b"\x00" * (len(data) & 1)
    total = 0
    for index in range(0, len(data), 2):
        total += data[index] << 8 | data[index + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def wire_stream(conn):
    data = seeded(conn["seed"], conn["data_length"])
    header = bytes([7, 0x03, 24, 28]) + (24 + 4 + len(data) + 4).to_bytes(4, "little") \
        + psh_of(conn)
    content = header + crc32c(header).to_bytes(4, "little") + data \
        + crc32c(data).to_bytes(4, "little")
    out = bytearray()
    for index, start in enumerate(range(0, len(content), MAX_RECORD)):
        inner = content[start:start + MAX_RECORD] + b"\x17"
        record_header = b"\x17\x03\x03" + (len(inner) + 16).to_bytes(2, "big")
        nonce = bytes(a ^ b for a, b in zip(conn["iv"], (3 + index).to_bytes(12, "big")))
        out += record_header + AESGCM(conn["key"]).encrypt(nonce, inner, record_header)
    return bytes(out)


def with_fcs(body):
    return body + zlib.crc32(body).to_bytes(4, "little")


def ipv4_header(tos, payload_length):
    header = bytes([0x45, tos]) + (40 + payload_length).to_bytes(2, "big") + bytes(2) \
        + b"\x40\x00" + bytes([64, 6, 0, 0]) + SOURCE_IP + DESTINATION_IP
    return header[:10] + fold(header).to_bytes(2, "big") + header[12:]


def segment_frame(conn, payload, offset, push):
    tcp = (SOURCE_PORT.to_bytes(2, "big") + DESTINATION_PORT.to_bytes(2, "big")
           + ((SND + offset) % 2**32).to_bytes(4, "big") + (1).to_bytes(4, "big")
           + bytes([0x50, 0x18 if push else 0x10]) + (65535).to_bytes(2, "big") + bytes(4)
           + payload)
    pseudo = SOURCE_IP + DESTINATION_IP + bytes([0, 6]) + len(tcp).to_bytes(2, "big")
    tcp = tcp[:16] + fold(pseudo + tcp).to_bytes(2, "big") + tcp[18:]
    tag = b"" if conn["vid"] is None else b"\x81\x00" + tci_of(conn).to_bytes(2, "big")
    body = PEER_MAC + PORT_MAC + tag + b"\x08\x00" + ipv4_header(conn["dscp"] << 2,
                                                                len(payload)) + tcp
    return with_fcs(body + bytes(max(0, 60 - len(body))))


def frames_of(conn):
    wire = wire_stream(conn)
    starts = range(0, len(wire), conn["mss"])
    return [segment_frame(conn, wire[start:start + conn["mss"]], start, start == starts[-1])
            for start in starts]


def descriptor_completion(kind, status, port=0, number=1, generation=0, snd=0):
    header = 0x9 << 60 | port << 58 | number << 48 | kind << 32 | status << 24
    return f"M {header:016x} {0:016x} {generation << 48 | snd << 16:016x}"


def config_completion(status):
    return f"M {0x9 << 60 | 0xE << 32 | status << 24:016x} {0:016x} {0:016x}"


def data_completions(conn, status=0):
    """The START's completion and, when it passed, the record completions of its run."""
    header = 0x9 << 60 | conn["number"] << 48 | 0x1 << 32 | status << 24 | conn["data_length"]
    wire = wire_stream(conn)
    if status:
        return [f"M {header:016x} {0:016x} {0:016x}"]
    lines = [f"M {header:016x} {0:016x} {1 << 48 | (SND + len(wire)) % 2**32 << 16:016x}"]
    offset, index = 0, 0
    while offset < len(wire):
        length = int.from_bytes(wire[offset + 3:offset + 5], "big") - 17
        lines.append(record_completion(conn["number"], 3 + index, SND + offset, 1, length))
        offset += length + 22
        index += 1
    return lines


def receive(tmp_path, capsys, conns, frames, extra="", messages=(), statuses=None,
            others=()):
    """statuses: the START completion's status per connection, 0 unless given. others: the
    completions of the descriptors in extra."""
    case = tmp_path / "tags.case"
    case.write_text(case_text(conns, extra))
    cap = tmp_path / "tags.cap"
    statuses = statuses or {}
    if not messages:
        messages = [open_completion(0x10, 0, conn["number"]) if conn["vid"] == 0xFFF
                    else open_completion(0, 1, conn["number"]) for conn in conns]
        statuses = {**{conn["number"]: 0x04 for conn in conns if conn["vid"] == 0xFFF},
                    **statuses}
    messages = list(messages) + list(others)
    for conn in conns:
        messages += data_completions(conn, statuses.get(conn["number"], 0))
    cap.write_text("".join(f"T 0 {frame.hex()}\n" for frame in frames)
                   + "".join(line + "\n" for line in messages))
    status = main([str(case), str(cap)])
    return status, capsys.readouterr().out


def refit(frame, change):
    """Apply change to the frame without its FCS and compute the FCS again."""
    return with_fcs(bytes(change(bytearray(frame[:-4]))))


def set_tci(tci):
    def change(body):
        body[14:16] = tci.to_bytes(2, "big")
        return body
    return change


def set_tos(tos, fix_checksum=True):
    def change(body):
        header = body[18:38]
        header[1] = tos
        if fix_checksum:
            header[10:12] = b"\x00\x00"
            header[10:12] = fold(bytes(header)).to_bytes(2, "big")
        body[18:38] = header
        return body
    return change


def flip_ipv4_checksum(body):
    body[28] ^= 0x01
    return body


TAGGED = connection(1, 0x40, vid=10, pcp=5, dei=0, dscp=46, ecn=2)


def test_tagged_stream_passes(tmp_path, capsys):
    frames = frames_of(TAGGED)
    assert len(frames) >= 3
    assert all(frame[12:16] == bytes.fromhex("8100a00a") for frame in frames)
    assert all(frame[19] == 0xB8 for frame in frames)
    status, out = receive(tmp_path, capsys, [TAGGED], frames)
    assert status == 0, out
    assert f"conn 1 port 0: 1 open(s), 2 records, 1 PDUs, {DATA_LENGTH} data bytes" in out


@pytest.mark.parametrize("change, message", [
    (set_tci(0x600A), "TCI 0x600a, connection has 0xa00a"),
    (set_tci(0xB00A), "TCI 0xb00a, connection has 0xa00a"),
    (set_tci(0xA00B), "port 0 VID 11 matches no connection with its 4-tuple"),
    (set_tos(47 << 2), "TOS 0xbc, connection has 0xb8"),
    (set_tos(0xB8 | 2), "TOS 0xba, connection has 0xb8"),
    (flip_ipv4_checksum, "IPv4 header checksum wrong"),
    (set_tos(0xBC, fix_checksum=False), "IPv4 header checksum wrong"),
], ids=["pcp", "dei", "vid", "dscp", "ecn", "ipv4-checksum", "tos-outside-checksum"])
def test_one_wrong_field_fails(tmp_path, capsys, change, message):
    frames = frames_of(TAGGED)
    status, out = receive(tmp_path, capsys, [TAGGED], frames)
    assert status == 0, out

    frames[1] = refit(frames[1], change)
    status, out = receive(tmp_path, capsys, [TAGGED], frames)
    assert status == 1, out
    assert f"port 0 frame 1: {message}" in out


def test_untagged_connection_keeps_tos_and_no_tag(tmp_path, capsys):
    plain = connection(1, 0x40, dscp=63, ecn=3)
    frames = frames_of(plain)
    assert frames[0][12:14] == b"\x08\x00" and frames[0][15] == 0xFC
    status, out = receive(tmp_path, capsys, [plain], frames)
    assert status == 0, out

    tagged = [segment_frame(dict(plain, vid=0), bytes(frame[54:-4]), 0, False)
              for frame in frames[:1]]
    status, out = receive(tmp_path, capsys, [plain], tagged + frames[1:])
    assert status == 1
    assert "port 0 VID 0 matches no connection with its 4-tuple, which is open on " \
           "port 0 untagged" in out


def test_priority_tag_is_not_untagged(tmp_path, capsys):
    priority = connection(1, 0x40, vid=0, pcp=6)
    frames = frames_of(priority)
    status, out = receive(tmp_path, capsys, [priority], frames)
    assert status == 0, out

    frames[0] = refit(frames[0], lambda body: body[:12] + body[16:])
    status, out = receive(tmp_path, capsys, [priority], frames)
    assert status == 1
    assert "port 0 untagged matches no connection" in out


SHARED = [connection(1, 0x40, vid=10, pcp=1, dscp=10, seed=21),
          connection(2, 0x60, vid=20, pcp=3, dscp=20, seed=22),
          connection(3, 0x80, dscp=30, seed=23)]


def interleaved_shared():
    streams = [frames_of(conn) for conn in SHARED]
    assert len({len(frames) for frames in streams}) == 1 and len(streams[0]) >= 3
    return [frame for group in zip(*streams) for frame in group]


def test_two_vlans_share_a_four_tuple(tmp_path, capsys):
    frames = interleaved_shared()
    status, out = receive(tmp_path, capsys, SHARED, frames)
    assert status == 0, out
    for number in (1, 2, 3):
        assert f"conn {number} port 0: 1 open(s), 2 records, 1 PDUs" in out

    # conn 2's second segment with conn 1's tag and TOS
    first = SHARED[0]
    frames[4] = refit(frames[4], lambda body: set_tos(10 << 2)(set_tci(tci_of(first))(body)))
    status, out = receive(tmp_path, capsys, SHARED, frames)
    assert status == 1
    assert "fits no incarnation" in out
    assert "conn 2 (open at line 6): PDU of line 9: never arrived" in out


def test_four_tuple_key_alone_fails_shared_tuples(tmp_path, capsys, monkeypatch):
    import receiver.casefile
    import receiver.frames

    # the receiver as it was before VLANs took part in the key
    monkeypatch.setattr(receiver.casefile.Config, "stream_key",
                        property(lambda config: (config.port, None, config.four_tuple)))
    monkeypatch.setattr(receiver.frames.Segment, "key",
                        property(lambda segment: (segment.port, None, segment.four_tuple)))
    status, out = receive(tmp_path, capsys, SHARED, interleaved_shared())
    assert status == 1
    assert "fits no incarnation" in out


def short_connection():
    # MSS one below the wire stream, so the last segment carries one byte
    conn = connection(1, 0x40, vid=10, data_length=8)
    return dict(conn, mss=len(wire_stream(conn)) - 1)


def test_short_tagged_segment_is_padded_to_60(tmp_path, capsys):
    conn = short_connection()
    frames = frames_of(conn)
    assert len(frames[-1]) == 64
    status, out = receive(tmp_path, capsys, [conn], frames)
    assert status == 0, out

    unpadded = frames[:-1] + [refit(frames[-1], lambda body: body[:59])]
    status, out = receive(tmp_path, capsys, [conn], unpadded)
    assert status == 1 and "length 63 outside 64 to 1522" in out

    to_64 = frames[:-1] + [refit(frames[-1], lambda body: body + bytes(4))]
    status, out = receive(tmp_path, capsys, [conn], to_64)
    assert status == 1 and "short frame not zero-padded to 60 bytes" in out


def test_full_size_tagged_segment(tmp_path, capsys):
    conn = connection(1, 0x40, vid=4094, mss=1460, data_length=2000)
    frames = frames_of(conn)
    assert len(frames[0]) == 1522
    status, out = receive(tmp_path, capsys, [conn], frames)
    assert status == 0, out

    frames[0] = refit(frames[0], lambda body: body + b"\x00")
    status, out = receive(tmp_path, capsys, [conn], frames)
    assert status == 1 and "length 1523 outside 64 to 1522" in out


def test_case_keys_fill_words_4_and_6(tmp_path):
    path = tmp_path / "words.case"
    path.write_text(case_text([TAGGED, connection(2, 0x60, dscp=1)])
                    .replace("tag=1 vid=10", "tag=1 vid=0x00a"))
    case = read_case(path)
    config = case.connections[1].incarnations[0].config
    assert config.words[4] == int.from_bytes(PEER_MAC, "big") << 16 | 0xA00A
    assert config.words[6] & 0xFFFFFFFF == 46 << 26 | 2 << 24 | 1 << 23
    assert config.stream_key[:2] == (0, 10) and config.tos == 0xB8
    untagged = case.connections[2].incarnations[0].config
    assert untagged.vlan is None and untagged.words[6] & 0xFFFFFFFF == 1 << 26


@pytest.mark.parametrize("field", ["vid=4096", "pcp=8", "dei=2", "tag=2", "dscp=64", "ecn=4"])
def test_case_key_outside_its_field_is_unparsed(tmp_path, capsys, field):
    status, out = receive(tmp_path, capsys, [TAGGED], frames_of(TAGGED))
    assert status == 0, out
    case = tmp_path / "tags.case"
    key = field.split("=")[0]
    lines = case.read_text().splitlines()
    fields = [item for item in lines[1].split() if not item.startswith(key + "=")]
    lines[1] = " ".join(fields + [field])
    case.write_text("\n".join(lines) + "\n")
    assert main([str(case), str(tmp_path / "tags.cap")]) == 2
    assert f"{field} outside 0 to" in capsys.readouterr().err


def test_vid_4095_is_refused(tmp_path, capsys):
    refused = connection(1, 0x40, vid=0xFFF, deliver=False)
    status, out = receive(tmp_path, capsys, [refused], [])
    assert status == 0, out

    status, out = receive(tmp_path, capsys, [refused], frames_of(refused))
    assert status == 1
    assert "segment for a configured connection that never opened" in out


def open_completion(status, generation, number=1):
    snd = 0 if status else SND
    return (f"M {0x9 << 60 | number << 48 | 0x4 << 32 | status << 24:016x} {0:016x} "
            f"{generation << 48 | snd << 16:016x}")


# A racing write is the eighth configuration write of the case, after the seven of its conn
# line, and each outcome pairs its completion with the OPEN's.
RACED = connection(1, 0x40, vid=10)
WORD4_VID_4095 = int.from_bytes(PEER_MAC, "big") << 16 | 0xFFF
WORD3_MSS_0 = int.from_bytes(RACED["iv"][8:], "big") << 32 | 1 << 29 | 1 << 28 | MAX_RECORD << 13
WRITES = {"vid": (4, WORD4_VID_4095, 0x10), "mss": (3, WORD3_MSS_0, 0x0E)}
SETUP = [config_completion(0)] * 7


def race(tmp_path, capsys, write, frames, messages, status=0):
    word, value, _ = WRITES[write]
    return receive(tmp_path, capsys, [RACED], frames, f"cfg 1 word={word} data={value:016x}",
                   messages, {1: status})


@pytest.mark.parametrize("write", WRITES)
def test_write_applied_before_the_open_read_fails_the_open(tmp_path, capsys, write):
    code = WRITES[write][2]
    messages = SETUP + [config_completion(0), open_completion(code, 0)]
    status, out = race(tmp_path, capsys, write, [], messages, 0x04)
    assert status == 0, out
    assert "0 PDUs expected in 0 of 0 incarnations" in out

    status, out = race(tmp_path, capsys, write, frames_of(RACED), messages, 0x04)
    assert status == 1 and "segment for a configured connection that never opened" in out


@pytest.mark.parametrize("write", WRITES)
def test_write_applied_after_the_open_read_fails_the_run(tmp_path, capsys, write):
    messages = SETUP + [config_completion(0), open_completion(0, 1)]
    code = WRITES[write][2]
    status, out = race(tmp_path, capsys, write, [], messages, code)
    assert status == 0, out
    assert "0 PDUs expected in 0 of 1 incarnations" in out

    # the run-start check, not the OPEN, gives the code
    status, out = race(tmp_path, capsys, write, [], messages)
    assert status == 1 and f"line 5 (conn 1, port 0): status 0x00, the case gives " \
                           f"0x{code:02x}" in out

    status, out = race(tmp_path, capsys, write, frames_of(RACED), messages, code)
    assert status == 1
    assert "matches no connection" in out or "was never submitted" in out

    status, out = race(tmp_path, capsys, write, [], messages[:-1])
    assert status == 1 and "the capture has no completion for the OPEN" in out


@pytest.mark.parametrize("write", WRITES)
def test_refused_write_leaves_the_old_value_on_the_wire(tmp_path, capsys, write):
    messages = SETUP + [config_completion(0x0D), open_completion(0, 1)]
    status, out = race(tmp_path, capsys, write, frames_of(RACED), messages)
    assert status == 0, out
    assert "1 PDUs expected in 1 of 1 incarnations" in out

    status, out = race(tmp_path, capsys, write, [], messages)
    assert status == 1 and "PDU of line 5: never arrived" in out
    status, out = race(tmp_path, capsys, write, frames_of(RACED)[1:], messages)
    assert status == 1


def test_refused_write_fails_on_the_new_vid(tmp_path, capsys):
    messages = SETUP + [config_completion(0x0D), open_completion(0, 1)]
    status, out = race(tmp_path, capsys, "vid", frames_of(dict(RACED, vid=0xFFF)), messages)
    assert status == 1 and "port 0 VID 4095 matches no connection" in out
    assert "PDU of line 5: never arrived" in out


@pytest.mark.parametrize("completions, message", [
    ([config_completion(0x0D), open_completion(0x10, 0)], "status 0x10 and key generation 0"),
    ([config_completion(0x0D), open_completion(0, 2)], "status 0x00 and key generation 2"),
    ([config_completion(0x0D)], "OPEN of line 3: the capture has no completion for it"),
    ([], "configuration write 7 racing the OPEN of line 3: the capture has no completion"),
    ([config_completion(0x01), open_completion(0, 1)], "status 0x01, neither 0 nor"),
], ids=["open-failed", "generation", "no-open", "no-write", "write-status"])
def test_open_completion_must_agree_with_the_outcome(tmp_path, capsys, completions, message):
    status, out = race(tmp_path, capsys, "vid", frames_of(RACED), SETUP + completions)
    assert status == 1 and message in out


def test_generation_skips_an_open_that_a_racing_write_failed(tmp_path, capsys):
    # the reopen after the failed OPEN is the connection's first generation
    word, value, code = WRITES["vid"]
    good = int.from_bytes(PEER_MAC, "big") << 16 | 10
    extra = (f"cfg 1 word={word} data={value:016x}\n"
             f"start 1 type=7 datal=100 bytes=100 flush\nclose 1\ndrain\n"
             f"cfg 1 word={word} data={good:016x}\nopen 1 seq=3 snd={SND} ack=1 win=65535")
    messages = SETUP + [config_completion(0), config_completion(0), open_completion(code, 0),
                        descriptor_completion(1, 0x04), descriptor_completion(5, 0x04)]
    status, out = receive(tmp_path, capsys, [RACED], frames_of(RACED), extra,
                          messages + [open_completion(0, 1)])
    assert status == 0, out
    assert "1 PDUs expected in 1 of 1 incarnations" in out


def raw_frame(count, seed, tci=None, tpid=b"\x81\x00"):
    tag = b"" if tci is None else tpid + tci.to_bytes(2, "big")
    body = b"\xff" * 6 + PORT_MAC + tag + b"\x88\xb5"
    body = (body + seeded(seed, count))[:count]
    return with_fcs(body + bytes(max(0, 60 - len(body))))


@pytest.mark.parametrize("line, frame", [
    ("raw 1 bytes=1518 seed=5 tci=2064", raw_frame(1518, 5, 0x2064)),
    ("raw 1 bytes=16 seed=5 tci=2064", raw_frame(16, 5, 0x2064)),
    ("raw 1 bytes=60 seed=5 tci=0001 tpid=88a8", raw_frame(60, 5, 1, b"\x88\xa8")),
    ("raw 1 bytes=1514 seed=5", raw_frame(1514, 5)),
], ids=["tagged-1518", "tagged-16", "other-tpid", "untagged-1514"])
def test_raw_frame_matches_its_line(tmp_path, capsys, line, frame):
    conn = connection(1, 0x40)
    sent = [descriptor_completion(8, 0)]
    status, out = receive(tmp_path, capsys, [conn], frames_of(conn) + [frame], line,
                          others=sent)
    assert status == 0, out
    assert "raw 1," in out

    damaged = refit(frame, lambda body: body[:-1] + bytes([body[-1] ^ 0x80]))
    status, out = receive(tmp_path, capsys, [conn], frames_of(conn) + [damaged], line,
                          others=sent)
    assert status == 1 and "matches no RAW line" in out


@pytest.mark.parametrize("line, frame, code", [
    ("raw 1 bytes=1515 seed=5", raw_frame(1515, 5), 0x11),
    ("raw 1 bytes=1518 seed=5 tci=0001 tpid=88a8", raw_frame(1518, 5, 1, b"\x88\xa8"), 0x11),
    ("raw 1 bytes=1519 seed=5 tci=0001", raw_frame(1518, 5, 1), 0x03),
    ("raw 1 bytes=13 seed=5", raw_frame(13, 5), 0x03),
], ids=["untagged-1515", "other-tpid-1518", "tagged-1519", "short-13"])
def test_refused_raw_frame_fails_its_connection(tmp_path, capsys, line, frame, code):
    conn = connection(1, 0x40, deliver=False)
    refused = {"statuses": {1: 0x06}, "others": [descriptor_completion(8, code)]}
    status, out = receive(tmp_path, capsys, [conn], [], line, **refused)
    assert status == 0, out

    status, out = receive(tmp_path, capsys, [conn], frames_of(conn), line, **refused)
    assert status == 1 and "was never submitted" in out
    status, out = receive(tmp_path, capsys, [conn], [frame], line, **refused)
    assert status == 1 and ("matches no RAW line" in out or "outside 64 to" in out)


@pytest.mark.parametrize("lines, refused, passes", [
    ("close 1\nraw 1 bytes=60 seed=5",
     {"statuses": {1: 0x04}, "others": [descriptor_completion(5, 0, generation=1, snd=SND),
                                        descriptor_completion(8, 0x04)]}, False),
    ("raw 1 bytes=1515 seed=6\nraw 1 bytes=60 seed=5",
     {"statuses": {1: 0x06}, "others": [descriptor_completion(8, 0x11),
                                        descriptor_completion(8, 0x06)]}, False),
    ("raw 1 bytes=60 seed=5 port=1", {"others": [descriptor_completion(8, 0x02, port=1)]},
     True),
], ids=["closed", "failed", "wrong-port"])
def test_raw_line_of_a_refused_descriptor_has_no_frame(tmp_path, capsys, lines, refused,
                                                       passes):
    # WRONG_PORT leaves the connection open, so its START passes and its records, reported
    # without the abandoned flag, must be on the wire
    conn = connection(1, 0x40, deliver=passes)
    frames = frames_of(conn) if passes else []
    status, out = receive(tmp_path, capsys, [conn], frames, lines, **refused)
    assert status == 0, out

    status, out = receive(tmp_path, capsys, [conn], [raw_frame(60, 5)] + frames, lines,
                          **refused)
    assert status == 1 and "matches no RAW line" in out

    sent = connection(1, 0x40)
    status, out = receive(tmp_path, capsys, [sent], [raw_frame(60, 5)] + frames_of(sent),
                          "raw 1 bytes=60 seed=5", others=[descriptor_completion(8, 0)])
    assert status == 0, out


def test_passing_start_marked_deliver_0_still_owes_its_records(tmp_path, capsys):
    # A record reported without the abandoned flag lies whole in committed segments, so a
    # PDU marked deliver=0 does not excuse records that its passing START reported.
    conn = connection(1, 0x40, deliver=False)
    status, out = receive(tmp_path, capsys, [conn], [])
    assert status == 1
    assert "record completion 3 at TCP 268435456 of 150 content bytes: reported without the " \
        "abandoned flag, but the record never arrived whole" in out
    assert f"line 4 (conn 1, port 0): snd_nxt {(SND + len(wire_stream(conn))) % 2**32} is not " \
        "the end of a record of the connection on the wire" in out


def record_completion(number, sequence, first_tcp, generation, length=0):
    return (f"M {0x9 << 60 | number << 48 | 0xF << 32 | length:016x} {sequence:016x} "
            f"{first_tcp % 2**32 << 32 | generation << 16 | 23 << 8:016x}")


def test_double_bit_error_in_the_port_field_gives_wrong_port(tmp_path, capsys):
    # bit 30 makes port 0's connection read port 1, and WRONG_PORT ranks ahead of ECC_ERROR
    conn = connection(1, 0x40, deliver=False)
    flipped = "event ecc_inject 1 word=3 bit=30 bit2=39\nack 1 ack=2 win=3"
    status, out = receive(tmp_path, capsys, [conn], [], flipped, statuses={1: 0x02},
                          others=[descriptor_completion(3, 0x02)])
    assert status == 0, out
    assert "descriptors: 2 completed as predicted, 0 not predicted" in out
    for start, ack in ((0x0C, 0x02), (0x02, 0x06)):
        status, out = receive(tmp_path, capsys, [conn], [], flipped, statuses={1: start},
                              others=[descriptor_completion(3, ack)])
        assert status == 1 and "the case gives 0x02" in out

    # bits outside the port field leave both to their completions
    elsewhere = flipped.replace("bit=30", "bit=2")
    status, out = receive(tmp_path, capsys, [conn], [], elsewhere, statuses={1: 0x0C},
                          others=[descriptor_completion(3, 0x06)])
    assert status == 0, out
    assert "descriptors: 0 completed as predicted, 2 not predicted" in out

    # CLOSE skips WRONG_PORT with word 3 unreadable, and a rewrite of word 3 ends the error
    word_3 = int.from_bytes(conn["iv"][8:], "big") << 32 | 1 << 29 | 1 << 28 \
        | MAX_RECORD << 13 | conn["mss"]
    text = case_text([conn], flipped).replace("drain\n", "") \
        + f"close 1\ndrain\ncfg 1 word=3 data={word_3:016x}\nack 1 ack=4 win=5\n"
    case = tmp_path / "close.case"
    case.write_text(text)
    cap = tmp_path / "close.cap"
    cap.write_text("".join(line + "\n" for line in [
        open_completion(0, 1), descriptor_completion(3, 0x02), data_completions(conn, 0x02)[0],
        descriptor_completion(5, 0, generation=1, snd=SND), config_completion(0),
        descriptor_completion(3, 0x04)]))
    assert main([str(case), str(cap)]) == 0, capsys.readouterr().out
    assert "descriptors: 4 completed as predicted, 0 not predicted" in capsys.readouterr().out


def test_reopen_after_a_failed_run_takes_its_own_frames(tmp_path, capsys):
    # the first run fails (ECC_ERROR in the image) and the reopen repeats key, sequence and snd_nxt
    conn = connection(1, 0x40, vid=10)
    text = case_text([conn], "event ecc_inject 1 word=8 bit=0 bit2=1")
    text = text.replace(" flush", " flush deliver=0").replace("drain\n", "")
    text += f"close 1\ndrain\nopen 1 seq=3 snd={SND} ack=1 win=65535\n" \
        f"start 1 type=7 datal={DATA_LENGTH} bytes={DATA_LENGTH} psh={psh_of(conn).hex()} " \
        f"seed={conn['seed']} flush\ndrain\n"
    case = tmp_path / "reopen.case"
    case.write_text(text)
    cap = tmp_path / "reopen.cap"

    def check(generation):
        completions = [record_completion(1, 3, SND, generation, 150),
                       record_completion(1, 4, SND + 172, generation, 82),
                       open_completion(0, 1), open_completion(0, 2)]
        cap.write_text("".join(f"T 0 {frame.hex()}\n" for frame in frames_of(conn))
                       + "".join(line + "\n" for line in completions))
        return main([str(case), str(cap)]), capsys.readouterr().out

    status, out = check(2)
    assert status == 0, out
    status, out = check(1)
    assert status == 1 and "PDU of line 9: never arrived" in out

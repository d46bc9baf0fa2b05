import struct
import zlib

import pytest

from modeltest import expect
from nicmodel.case import CaseError, parse_text
from nicmodel.model import (BAD_CONFIG, BAD_LENGTH, BAD_VLAN, BURST_MISMATCH, CONN_FAILED,
                            ECC_ERROR, NOT_OPEN, RAW_UNTAGGED, Model)

KEY = "000102030405060708090a0b0c0d0e0f"
IV = "a0a1a2a3a4a5a6a7a8a9aaab"
SETUP = "port 0 mac=020000000a00\n"
OPEN = "open 1 seq=0 snd=1000 ack=5000 win=1000\n"


def conn(number=1, mss=100, maxrec=300, **tagging):
    extra = "".join(f" {key}={value}" for key, value in tagging.items())
    return (f"conn {number} port=0 key={KEY} iv={IV} dmac=02000000b000 sip=10.0.0.1 "
            f"dip=10.0.0.2 sport=4420 dport=50001 mss={mss} maxrec={maxrec} hdgst=1 "
            f"ddgst=1{extra}\n")


def run(text):
    return Model().run_case(parse_text(SETUP + text))


def frames(model, port=0):
    return [item.value for item in model.ports[port].frames]


def statuses(model, port=0):
    return [(item.value[0] >> 24) & 0xFF for item in model.ports[port].descriptor_completions]


def fcs(frame):
    return zlib.crc32(frame).to_bytes(4, "little")


# one-byte retransmit of a tagged connection, typed in by hand
TAGGED = dict(tag=1, vid=10, pcp=5, dei=0, dscp=46, ecn=2)
ONE_BYTE = bytes.fromhex(
    "02000000b000" "020000000a00"          # destination, source
    "8100" "a00a"                          # TPID, TCI = PCP 5, DEI 0, VID 10
    "0800"
    "45b8" "0029" "0000" "4000" "4006"     # TOS 0xb8 = DSCP 46, ECN 0, length 41
    "2615"                                 # header checksum, worked out below
    "0a000001" "0a000002"
    "1144" "c351" "000003e8" "00001388"    # ports 4420, 50001, seq 1000, ack 5000
    "5018" "03e8" "94db" "0000"            # ACK and PSH, window 1000, TCP checksum below
    "17"                                   # first byte of the record header
    "00")                                  # pad to 60 bytes
# IPv4: 45b8 + 0029 + 4000 + 4006 + 0a00 + 0001 + 0a00 + 0002 = d9ea, ~d9ea = 2615.
# TCP: pseudo header 0a00 + 0001 + 0a00 + 0002 + 0006 + 0015 = 141e, header and payload
# 1144 + c351 + 03e8 + 1388 + 5018 + 03e8 + 1700 = 15705, 141e + 15705 = 16b23, folded
# 6b24, ~6b24 = 94db.


def test_tagged_one_byte_segment_by_hand():
    model = run(conn(**TAGGED) + OPEN + "start 1 datal=40 bytes=40 flush\ndrain\n"
                "retx 1 seq=0 first=0 end=1\n")
    expect(frames(model)[-1], ONE_BYTE + fcs(ONE_BYTE))


def test_hand_typed_checksums_hold():
    # the same header sums done over the typed bytes, as a check of the arithmetic above
    ip = ONE_BYTE[18:38]
    total = sum(struct.unpack(">10H", ip))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    segment = ONE_BYTE[38:59] + b"\0"
    pseudo = ONE_BYTE[30:38] + struct.pack(">HH", 6, 21)
    tcp_total = sum(struct.unpack(">16H", pseudo + segment[:20])) + (segment[20] << 8)
    while tcp_total >> 16:
        tcp_total = (tcp_total & 0xFFFF) + (tcp_total >> 16)
    expect((total, tcp_total), (0xFFFF, 0xFFFF))


def test_context_words_from_conn_keys():
    model = run(conn(tag=1, vid=0x123, pcp=6, dei=1, dscp=63, ecn=3))
    words = model.contexts[1].words
    expect((words[4] & 0xFFFF, words[6] & 0xFFFFFFFF), (0xD123, 0xFF800000))


def test_tci_written_without_tag_is_ignored():
    # VID 0xFFF is refused only with the tag bit set
    model = run(conn(tag=0, vid=0xFFF, pcp=7, dei=1) + OPEN + "start 1 datal=20 bytes=20 flush\n")
    frame = frames(model)[0]
    expect((statuses(model), frame[12:14], frame[15]), ([0, 0], b"\x08\x00", 0))


def test_all_fields_zero_gives_untagged_tos_zero():
    plain = run(conn() + OPEN + "start 1 datal=200 bytes=200 flush\n")
    zeros = run(conn(tag=0, vid=0, pcp=0, dei=0, dscp=0, ecn=0) + OPEN
                + "start 1 datal=200 bytes=200 flush\n")
    expect(frames(zeros), frames(plain))


@pytest.mark.parametrize("dscp,ecn", [(0, 3), (63, 1), (46, 2), (10, 0)])
def test_tos_is_dscp_without_ecn(dscp, ecn):
    model = run(conn(dscp=dscp, ecn=ecn) + OPEN + "start 1 datal=300 bytes=300 flush\n")
    expect({frame[15] for frame in frames(model)}, {dscp << 2})


def test_tagged_frames_shift_headers_by_four():
    plain = run(conn(dscp=20) + OPEN + "start 1 datal=300 bytes=300 flush\n")
    tagged = run(conn(tag=1, vid=4094, pcp=1, dscp=20) + OPEN
                 + "start 1 datal=300 bytes=300 flush\n")
    pairs = list(zip(frames(plain), frames(tagged)))
    expect([(t[12:16], t[:12] + t[16:-4]) for p, t in pairs],
           [(bytes.fromhex("81002ffe"), p[:-4]) for p, t in pairs])


def test_priority_tag_is_sent():
    model = run(conn(tag=1, vid=0, pcp=3) + OPEN + "start 1 datal=20 bytes=20 flush\n")
    expect((statuses(model), frames(model)[0][12:16]), ([0, 0], bytes.fromhex("81006000")))


@pytest.mark.parametrize("count", range(1, 7))
def test_tagged_short_segments_pad_to_60(count):
    model = run(conn(**TAGGED) + OPEN + "start 1 datal=40 bytes=40 flush\ndrain\n"
                f"retx 1 seq=0 first=0 end={count}\n")
    frame = frames(model)[-1]
    body = frame[:-4]
    expect((len(frame), body[58 + count:], frame[-4:]),
           (max(60, 58 + count) + 4, bytes(max(0, 2 - count)), fcs(body)))


def test_retransmit_carries_tag_and_tos():
    model = run(conn(**TAGGED) + OPEN + "start 1 datal=150 bytes=150 flush\ndrain\n"
                "retx 1 seq=0\n")
    sent = frames(model)
    first, again = sent[:len(sent) // 2], sent[len(sent) // 2:]
    expect(again, first)


def test_bad_vlan_at_open_leaves_connection_closed():
    model = run(conn(tag=1, vid=0xFFF) + OPEN + "start 1 datal=20 bytes=20 flush\n")
    opened = model.ports[0].descriptor_completions[0].value
    expect((statuses(model), opened[2], frames(model)), ([BAD_VLAN, NOT_OPEN], 0, []))


def test_bad_config_comes_before_bad_vlan():
    model = run(conn(mss=0, tag=1, vid=0xFFF) + OPEN)
    expect(statuses(model), [BAD_CONFIG])


def test_ecc_error_in_word_4_fails_open_first():
    model = run(conn(tag=1, vid=0xFFF) + "event ecc_inject 1 word=4 bit=1 bit2=2\n" + OPEN)
    expect(statuses(model), [ECC_ERROR])


def test_ecc_words_of_open_are_one_setting(monkeypatch):
    from nicmodel import model as module
    text = conn() + "event ecc_inject 1 word=6 bit=1 bit2=2\n" + OPEN
    monkeypatch.setattr(module, "OPEN_ECC_WORDS", {3, 9})
    narrow = statuses(run(text))
    monkeypatch.setattr(module, "OPEN_ECC_WORDS", {3, 4, 6, 9})
    expect((narrow, statuses(run(text))), ([0], [ECC_ERROR]))


def test_tagged_raw_at_the_limit_is_sent():
    model = run(conn() + OPEN + "raw 1 bytes=1518 tci=a00a seed=5\n")
    frame = frames(model)[0]
    expect((statuses(model), len(frame), frame[12:18]),
           ([0, 0], 1522, bytes.fromhex("8100a00a88b5")))


@pytest.mark.parametrize("options", ["", "tci=a00a tpid=88a8"])
def test_untagged_raw_above_1514_is_refused(options):
    model = run(conn() + OPEN + f"raw 1 bytes=1515 {options}\n"
                "start 1 datal=20 bytes=20 flush\n")
    refused = model.ports[0].descriptor_completions[1].value
    expect((statuses(model), refused[1:], frames(model), model.contexts[1].error),
           ([0, RAW_UNTAGGED, CONN_FAILED], [0, 0], [], RAW_UNTAGGED))


def test_untagged_raw_of_1514_is_sent():
    model = run(conn() + OPEN + "raw 1 bytes=1514\n")
    expect((statuses(model), len(frames(model)[0])), ([0, 0], 1518))


@pytest.mark.parametrize("count", [13, 1519])
def test_raw_length_limits(count):
    model = run(conn() + OPEN + f"raw 1 bytes={count} tci=0001\n")
    expect(statuses(model), [0, BAD_LENGTH])


def test_raw_burst_mismatch_wins_over_untagged():
    model = run(conn() + OPEN + "raw 1 bytes=1518 burst=1517\n")
    expect((statuses(model), frames(model)), ([0, BURST_MISMATCH], []))


def test_received_tagged_frame():
    model = run("rx 2 bytes=1522 tci=e00a seed=9\n")
    frame = bytes.fromhex(model.stimulus[-1].split()[2])
    body = frame[:-4]
    expect((len(frame), frame[12:16], frame[-4:]),
           (1522, bytes.fromhex("8100e00a"), fcs(body)))


@pytest.mark.parametrize("line", ["conn 1 port=0 vid=4096", "conn 1 port=0 dscp=64",
                                  "conn 1 port=0 tag=2", "raw 1 bytes=20 tpid=8100"])
def test_bad_tag_keys_are_refused(line):
    text = conn() + OPEN if line.startswith("raw") else ""
    if line.startswith("conn"):
        line = conn().strip() + " " + line.split()[-1]
    with pytest.raises(CaseError):
        run(text + line + "\n")
    expect(True, True)

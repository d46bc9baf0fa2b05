import struct

import pytest
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from modeltest import expect
from nicmodel.case import CaseError, parse_text, plaintext
from nicmodel.crc import crc32, crc32c
from nicmodel.model import Model
from nicmodel.tls import nonce

KEY = "000102030405060708090a0b0c0d0e0f"
IV = "a0a1a2a3a4a5a6a7a8a9aaab"
SETUP = f"""
port 0 mac=020000000a00
port 1 mac=020000000a01
"""


def conn(number, port=0, mss=1460, maxrec=16384, hdgst=1, ddgst=1):
    return (f"conn {number} port={port} key={KEY} iv={IV} dmac=02000000b000 sip=10.0.0.1 "
            f"dip=10.0.0.2 sport=4420 dport={50000 + number} mss={mss} maxrec={maxrec} "
            f"hdgst={hdgst} ddgst={ddgst}\n")


def run(text):
    return Model().run_case(parse_text(SETUP + text))


def tcp(frame):
    """Fields of a transmit frame: sequence, ack, flags, window, payload."""
    total = struct.unpack(">H", frame[16:18])[0]
    sequence, ack = struct.unpack(">II", frame[38:46])
    flags = frame[47]
    window = struct.unpack(">H", frame[48:50])[0]
    return sequence, ack, flags, window, frame[54:14 + total]


def frames(model, port=0):
    return [item.value for item in model.ports[port].frames]


def records(model, port=0):
    return [item.value for item in model.ports[port].record_completions]


def statuses(model, port=0):
    return [(item.value[0] >> 24) & 0xFF for item in model.ports[port].descriptor_completions]


def wire(model, port=0):
    return b"".join(tcp(frame)[4] for frame in frames(model, port))


def test_record_cut_at_max_record():
    # 24 header + 4 HDGST + 200 data + 4 DDGST = 232 content bytes in records of 100
    model = run(conn(1, maxrec=100) + "open 1 seq=0 snd=0 ack=0 win=1000\n"
                "start 1 datal=200 bytes=200 flush\n")
    expect([r[0] & 0xFFFF for r in records(model)], [100, 100, 32])
    expect(len(wire(model)), 232 + 3 * 22)


def test_record_commits_at_n_descriptors():
    # START of 24 + 8 bytes, then 32 CONTs of 8: the 32nd descriptor commits 32 + 31 * 8
    text = conn(1, hdgst=0, ddgst=0) + "open 1 seq=5 snd=0 ack=0 win=1000\n"
    text += "start 1 datal=264 bytes=8\n" + "cont 1 bytes=8\n" * 31 + "cont 1 bytes=8 flush\n"
    model = run(text)
    got = [(r[0] & 0xFFFF, (r[0] >> 16) & 0xFF, r[1]) for r in records(model)]
    expect(got, [(280, 32, 5), (8, 33, 6)])


def test_ack_applies_from_offset_after_last_data_byte():
    # record 0 takes 1,022 wire bytes, then 5 header bytes and 52 content bytes: E = 1,079
    model = run(conn(1, mss=536, maxrec=1000) + "open 1 seq=0 snd=1000 ack=5000 win=65535\n"
                "start 1 datal=2048 bytes=1024\n"
                "ack 1 ack=6000 win=32768\n"
                "cont 1 bytes=1024 flush\n")
    got = [(tcp(f)[0], tcp(f)[1], tcp(f)[3]) for f in frames(model)]
    expect(got, [(1000, 5000, 65535), (1536, 5000, 65535), (2072, 5000, 65535),
                 (2608, 6000, 32768), (3144, 6000, 32768)])


def test_ack_of_other_connection_leaves_run_alone():
    model = run(conn(1) + conn(2) + "open 1 seq=0 snd=0 ack=7 win=9\n"
                "open 2 seq=0 snd=0 ack=0 win=0\n"
                "start 1 datal=4000 bytes=2000\n"
                "ack 2 ack=1 win=1\n"
                "ack 1 ack=8 win=10\n"
                "cont 1 bytes=2000\n"
                "start 2 datal=10 bytes=10 flush\n")
    got = [(tcp(f)[1], tcp(f)[3]) for f in frames(model)]
    # connection 1: E = 5 + 24 + 4 + 2,000 = 2,033, so only the segment at 2,920 changes
    expect(got, [(7, 9), (7, 9), (8, 10), (1, 1)])


def test_psh_only_on_last_segment_and_sequence():
    model = run(conn(1, mss=1000) + "open 1 seq=0 snd=4294967000 ack=0 win=100\n"
                "start 1 datal=2000 bytes=2000 flush\n")
    got = [(tcp(f)[0], tcp(f)[2], len(tcp(f)[4])) for f in frames(model)]
    expect(got, [(4294967000, 0x10, 1000), ((4294967000 + 1000) % 2**32, 0x10, 1000),
                 ((4294967000 + 2000) % 2**32, 0x18, 54)])


def test_record_decrypts_and_digests():
    model = run(conn(1) + "open 1 seq=3 snd=0 ack=0 win=100\n"
                "start 1 datal=100 bytes=60 seed=11\n"
                "cont 1 bytes=40 flush seed=12\n")
    stream = wire(model)
    length = int.from_bytes(stream[3:5], "big")
    iv = bytes.fromhex(IV)
    inner = AESGCM(bytes.fromhex(KEY)).decrypt(nonce(iv, 3), stream[5:5 + length], stream[:5])
    data = plaintext(11, 60) + plaintext(12, 40)
    header = inner[:24]
    expect((inner[-1], inner[24:28], inner[28:128], inner[128:132], header[:8]),
           (0x17, crc32c(header).to_bytes(4, "little"), data,
            crc32c(data).to_bytes(4, "little"),
            bytes([7, 3, 24, 28]) + (24 + 4 + 100 + 4).to_bytes(4, "little")))


def test_retransmit_range():
    # 1,000 content bytes, 1,022 on the wire, resend [10, 600) cut at MSS 536 from 10
    model = run(conn(1, mss=536, hdgst=0, ddgst=0) + "open 1 seq=0 snd=100 ack=0 win=100\n"
                "start 1 datal=976 bytes=976 flush\n"
                "retx 1 seq=0 first=10 end=600\n")
    original = wire(model)[:1022]
    resent = frames(model)[2:]
    got = [(tcp(f)[0], tcp(f)[2], tcp(f)[4]) for f in resent]
    expect(got, [(110, 0x10, original[10:546]), (646, 0x18, original[546:600])])


def test_retransmit_tag_only():
    model = run(conn(1, hdgst=0, ddgst=0) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=100 bytes=100 flush\n"
                "retx 1 seq=0 first=130 end=146\n")
    original = wire(model)[:146]
    expect([(tcp(f)[0], tcp(f)[4]) for f in frames(model)[1:]], [(130, original[130:])])


def test_stale_generation_and_bad_range():
    model = run(conn(1) + conn(2) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "open 2 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=10 bytes=10 flush\n"
                "start 2 datal=10 bytes=10 flush\n"
                "retx 1 seq=0 gen=7\n"
                "retx 2 seq=0 first=50 end=50\n"
                "retx 1 seq=0\n")
    # a refused RETX fails its connection, so the next one gets CONN_FAILED
    expect(statuses(model), [0, 0, 0, 0, 0x09, 0x0A, 0x06])


def test_short_frame_padding():
    model = run(conn(1) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "raw 1 bytes=14\n")
    frame = frames(model)[0]
    expect((len(frame), frame[14:60], frame[60:]),
           (64, bytes(46), crc32(frame[:60]).to_bytes(4, "little")))


def test_short_segment_padding():
    # a 2-byte last segment: IPv4 total length 42, padded to 60 before the FCS
    model = run(conn(1, mss=50, hdgst=0, ddgst=0) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=6 bytes=6 flush\n")
    last = frames(model)[-1]
    expect((len(wire(model)), len(last), last[16:18], last[56:60]),
           (52, 64, (42).to_bytes(2, "big"), bytes(4)))


def test_check_order():
    model = run(conn(1) + conn(2, port=1) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "desc 3 kind=10\n"                  # unknown kind first
                "cont 2 bytes=8 port=0\n"           # connection bound to port 1
                "cont 3 bytes=5000\n"               # BAD_LENGTH ahead of NOT_OPEN
                "cont 3 bytes=8\n"                  # closed
                "open 1 seq=0 snd=0 ack=0 win=1\n"  # already open
                "cont 1 bytes=8\n"                  # no PDU in progress, fails the connection
                "ack 1 ack=1 win=1\n")              # failed earlier
    expect(statuses(model), [0, 0x01, 0x02, 0x03, 0x04, 0x05, 0x08, 0x06])


def test_burst_mismatch_cut():
    # record of 1,000 bytes in flight, then a CONT whose burst is short: the cut lands at
    # P = 5 + 24 + 4 + 500 = 533, so only the first 500-byte segment stands
    model = run(conn(1, mss=500) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=1000 bytes=500\n"
                "cont 1 bytes=500 burst=400 flush\n"
                "cont 1 bytes=8 flush\n")
    got = (len(frames(model)), statuses(model), [r[2] & 1 for r in records(model)])
    expect(got, (1, [0, 0, 0x0B, 0x06], [1]))


def test_burst_mismatch_drops_the_segment_with_a_record_end():
    # M = 64 and MSS 100: records 0 and 1 end at wire bytes 86 and 172, the cut at
    # P = 172 + 5 + 20 = 197 drops the segment of 100 to 199, so record 1 never leaves whole
    model = run(conn(1, mss=100, maxrec=64) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=400 bytes=29\n"
                "cont 1 bytes=91\n"
                "cont 1 bytes=28 burst=20\n"
                "cont 1 bytes=24 flush\n")
    got = (len(frames(model)), statuses(model), [r[1] for r in records(model)],
           [r[2] & 1 for r in records(model)])
    expect(got, (1, [0, 0, 0, 0x0B, 0x06], [0, 1, 2, 3], [0, 1, 1, 1]))


def test_burst_mismatch_keeps_a_record_that_ends_in_a_sent_segment():
    # MSS 200 sends wire bytes 0 to 199 whole, so record 1 (86 to 171) stands
    model = run(conn(1, mss=200, maxrec=64) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=400 bytes=29\n"
                "cont 1 bytes=91\n"
                "cont 1 bytes=50\n"
                "cont 1 bytes=28 burst=20 flush\n")
    expect([r[2] & 1 for r in records(model)], [0, 0, 1, 1])


def test_held_completion_names_the_committing_descriptor():
    # the CONT's last 2 bytes open record 1, so its completion waits for the flushing CONT,
    # the sixth descriptor of the port counted from the OPEN
    model = run(conn(1, maxrec=100) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=400 bytes=50\n"
                "cont 1 bytes=24\n"
                "cont 1 bytes=5\n"
                "ack 1 ack=7 win=100\n"
                "ack 1 ack=8 win=100\n"
                "cont 1 bytes=321 flush\n")
    expect(model.ports[0].holds, [(1, 1, 1, 2), (2, 1, 2, 6), (3, 1, 3, 6)])


def test_completion_snd_nxt_counts_run_end_commit():
    # the record closed by the next connection's descriptor belongs to the last descriptor
    model = run(conn(1) + conn(2) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "open 2 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=10 bytes=10\n"
                "start 2 datal=10 bytes=10 flush\n")
    snd = [(item.value[2] >> 16) & 0xFFFFFFFF for item in model.ports[0].descriptor_completions]
    committers = [(item.value[0] >> 16) & 0xFF for item in model.ports[0].record_completions]
    expect((snd, committers), ([0, 0, 64, 64], [2, 3]))


def test_ack_completes_ahead_of_held_data_completion():
    # START holds its completion for the run end, the ACKs of either connection pass it
    # with snd_nxt as they found it, the exact fill of record 0 by the CONT holds nothing
    model = run(conn(1, maxrec=100) + conn(2) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "open 2 seq=0 snd=500 ack=0 win=100\n"
                "start 1 datal=148 bytes=50\n"
                "ack 1 ack=7 win=100\n"
                "ack 2 ack=8 win=100\n"
                "cont 1 bytes=22\n"
                "ack 1 ack=9 win=100\n"
                "cont 1 bytes=76 flush\n")
    completions = model.ports[0].descriptor_completions
    order = [(item.value[0] >> 16) & 0xFF for item in completions]
    snd = [(item.value[2] >> 16) & 0xFFFFFFFF for item in completions]
    expect((order, snd), ([0, 1, 3, 4, 2, 5, 6, 7], [0, 500, 0, 500, 0, 122, 122, 224]))


def test_acks_pass_every_data_completion_the_open_record_holds():
    # START and CONT without flush both sit in the open record, so every ACK of either
    # connection completes ahead of both, and the flushing CONT commits the record
    acks = "".join(f"ack {1 + i % 2} ack={i} win=100\n" for i in range(400))
    model = run(conn(1) + conn(2) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "open 2 seq=0 snd=500 ack=0 win=100\n"
                "start 1 datal=1000 bytes=10\n"
                "cont 1 bytes=10\n" + acks + "cont 1 bytes=980 flush\n")
    completions = model.ports[0].descriptor_completions
    order = [(item.value[0] >> 16) & 0xFF for item in completions]
    statuses = {(item.value[0] >> 24) & 0xFF for item in completions}
    expect((order, statuses),
           ([0, 1] + [(4 + i) & 0xFF for i in range(400)] + [2, 3, 404 & 0xFF], {0}))


def test_ack_after_a_filled_record_passes_only_the_held_completion():
    # the first START fills record 0 exactly (100 stream bytes) and holds nothing, the
    # second opens record 1, and the ACK after it passes the second alone
    model = run(conn(1, maxrec=100) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=68 bytes=68\n"
                "start 1 datal=40 bytes=10\n"
                "ack 1 ack=7 win=100\n"
                "cont 1 bytes=30 flush\n")
    order = [(item.value[0] >> 16) & 0xFF for item in model.ports[0].descriptor_completions]
    expect(order, [0, 1, 3, 2, 4])


def test_failing_ack_completes_ahead_and_keeps_the_run():
    # NOT_OPEN and WRONG_PORT pass the held START completion like passing ACKs, and the run
    # goes on, so the START and CONT bytes share record 0
    model = run(conn(1, maxrec=100) + conn(2) + conn(3, port=1)
                + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=148 bytes=50\n"
                "ack 2 ack=8 win=100\n"
                "ack 3 ack=9 win=100 port=0\n"
                "cont 1 bytes=98 flush\n")
    completions = model.ports[0].descriptor_completions
    order = [((item.value[0] >> 16) & 0xFF, (item.value[0] >> 24) & 0xFF) for item in completions]
    lengths = [item.value[0] & 0xFFFF for item in model.ports[0].record_completions]
    expect((order, lengths), ([(0, 0), (2, 0x04), (3, 0x02), (1, 0), (4, 0)], [100, 80]))


def test_config_write_refused_while_open():
    model = run(conn(1) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "cfg 1 word=5 data=0a0000030a000004\n"
                "cfg 1 word=7 data=0000000000000000\n"
                "read 5\n")
    got = [((item.value[0] >> 24) & 0xFF, item.value[0] & 0xFFFF) for item in model.config_completions]
    expect((got[-2:], model.register_data[-1].value[1]), ([(0x0D, 5), (0x0D, 7)], 9))


def test_credit_counts():
    model = run(conn(1) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=100 bytes=100 flush\n")
    # 13 payload beats and a header beat for the 100-byte burst
    expect((model.ports[0].descriptors_taken, model.ports[0].beats_taken), (2, 14))


def test_drop_keeps_whole_segments_of_committed_records():
    # run without flush: record of 4,124 bytes commits at M, 4,146 wire bytes, MSS 1,000
    model = run(conn(1, mss=1000, maxrec=4124) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "drain\n"
                "start 1 datal=8192 bytes=4096\n"
                "wait 3000\n"
                "event port_drop 0\n")
    port = model.ports[0]
    windows = {item.window for item in port.frames + port.record_completions
               + port.descriptor_completions[1:]}
    expect((len(frames(model)), len(windows), port.descriptor_completions[0].window,
            records(model)[0][2] & 1, model.contexts[1].state),
           (4, 1, None, 1, 3))


def test_drain_refused_while_run_waits_for_its_end():
    with pytest.raises(CaseError):
        run(conn(1) + "open 1 seq=0 snd=0 ack=0 win=100\n"
            "start 1 datal=100 bytes=50\n"
            "drain\n")
    expect(True, True)


def test_drop_inside_burst():
    # the START's burst is cut by the drop: nothing of it leaves, and RESUME is accepted
    # 832 content bytes in records of 500 and 332, so snd_nxt moves by 522 + 354
    model = run(conn(1, maxrec=500) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "drain\n"
                "event port_drop 0 at=burst:0:10\n"
                "start 1 datal=800 bytes=800 flush\n"
                "resume 1 crc=ffffffff left=0\n"
                "retx 1 seq=0\n")
    completions = model.ports[0].descriptor_completions
    got = ([item.window is not None for item in completions],
           [(item.value[0] >> 16) & 0xFF for item in completions], statuses(model),
           (completions[1].value[2] >> 16) & 0xFFFFFFFF,
           [(r.window is not None, r.value[2] & 1) for r in model.ports[0].record_completions],
           len(frames(model)))
    expect(got, ([False, True, False, False], [0, 1, 0, 1], [0, 0, 0, 0], 876,
                 [(True, 1), (True, 1)], 1))


def test_resume_continues_digest():
    # the data digest runs across the drop: RESUME hands back the CRC register and bytes left
    from nicmodel.crc import crc32c_update
    register = crc32c_update(0xFFFFFFFF, plaintext(5, 300))
    model = run(conn(1, maxrec=328) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=500 bytes=300 seed=5\n"
                "wait 3000\n"
                "event port_drop 0\n"
                f"resume 1 crc={register:08x} left=200\n"
                "cont 1 bytes=200 flush seed=6\n")
    record = tcp(frames(model)[-1])[4]
    inner = AESGCM(bytes.fromhex(KEY)).decrypt(nonce(bytes.fromhex(IV), 1), record[5:], record[:5])
    expect((statuses(model), len(frames(model)), inner[-5:-1]),
           ([0, 0, 0, 0], 1, crc32c(plaintext(5, 300) + plaintext(6, 200)).to_bytes(4, "little")))


def test_double_bit_error_fails_connection_until_reopened():
    model = run(conn(1) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "event ecc_inject 1 word=5 bit=1 bit2=2\n"
                "ack 1 ack=1 win=1\n"                # reads words 3 and 9 only
                "start 1 datal=10 bytes=10 flush\n"  # ECC_ERROR
                "close 1\n"
                "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=10 bytes=10 flush\n"  # word 5 is still bad
                "close 1\n"
                "drain\n"                            # a write before it would race the CLOSE
                "cfg 1 word=5 data=0a0000010a000002\n"
                "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=10 bytes=10 flush\n")
    expect(statuses(model), [0, 0, 0x0C, 0, 0, 0x0C, 0, 0, 0])


def test_close_clears_a_double_bit_error_in_word_3_or_9():
    word_3 = Model().run_case(parse_text(SETUP + conn(1))).contexts[1].words[3]
    # the CLOSE reports and keeps word 9's fields as read, bit 50 flipping snd_nxt bit 18
    for word, snd_nxt in ((3, 5000), (9, 5000 ^ (1 << 18))):
        model = run(conn(1) + "open 1 seq=0 snd=5000 ack=0 win=100\n"
                    f"event ecc_inject 1 word={word} bit=2 bit2=50\n"
                    "close 1\n"
                    "drain\n"
                    f"cfg 1 word=3 data={word_3:016x}\n"
                    "open 1 seq=0 snd=0 ack=0 win=100\n"
                    "start 1 datal=10 bytes=10 flush\n")
        completions = model.ports[0].descriptor_completions
        expect((statuses(model), completions[1].value[1:], (completions[2].value[2] >> 48) & 0xFF,
                (model.config_completions[-1].value[0] >> 24) & 0xFF, model.contexts[1].bad_words),
               ([0, 0, 0, 0], [0, (1 << 48) | (snd_nxt << 16)], 2, 0, set()))


def test_double_bit_error_in_port_field_gives_wrong_port():
    word_3 = Model().run_case(parse_text(SETUP + conn(1, port=1))).contexts[1].words[3]
    # bit 30 turns port 1 into port 0, and WRONG_PORT ranks ahead of ECC_ERROR
    model = run(conn(1, port=1) + "open 1 seq=0 snd=5000 ack=0 win=100\n"
                "drain\n"
                "event ecc_inject 1 word=3 bit=30 bit2=39\n"
                "start 1 datal=10 bytes=10 flush\n"
                "ack 1 ack=1 win=1\n"
                "close 1\n"
                "drain\n"
                f"cfg 1 word=3 data={word_3:016x}\n"
                "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=10 bytes=10 flush\n")
    expect((statuses(model, 1), model.contexts[1].state, len(frames(model, 1))),
           ([0, 0x02, 0x02, 0, 0, 0], 1, 1))

    # bit 31 reads port 3, and bits outside the port field give ECC_ERROR and fail it
    model = run(conn(1, port=1) + "open 1 seq=0 snd=5000 ack=0 win=100\n"
                "drain\n"
                "event ecc_inject 1 word=3 bit=31 bit2=39\n"
                "start 1 datal=10 bytes=10 flush\n"
                "ack 1 ack=1 win=1\n")
    expect((statuses(model, 1), model.contexts[1].state), ([0, 0x02, 0x02], 1))
    model = run(conn(1, port=1) + "open 1 seq=0 snd=5000 ack=0 win=100\n"
                "drain\n"
                "event ecc_inject 1 word=3 bit=2 bit2=39\n"
                "start 1 datal=10 bytes=10 flush\n"
                "ack 1 ack=1 win=1\n")
    expect((statuses(model, 1), model.contexts[1].state), ([0, 0x0C, 0x06], 2))


def test_bad_kind_completes_as_kind_0():
    model = run(conn(1) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "desc 1 kind=15\nclose 1\nopen 1 seq=0 snd=0 ack=0 win=100\n"
                "desc 1 kind=14\nclose 1\nopen 1 seq=0 snd=0 ack=0 win=100\n"
                "desc 1 kind=0\n")
    expect([((item.value[0] >> 32) & 0xF, (item.value[0] >> 24) & 0xFF)
            for item in model.ports[0].descriptor_completions[1::3]],
           [(0, 0x01), (0, 0x01), (0, 0x01)])


def test_single_bit_error_changes_nothing():
    text = conn(1) + "open 1 seq=0 snd=0 ack=0 win=100\n" + "start 1 datal=10 bytes=10 flush seed=1\n"
    clean = run(text)
    injected = run(conn(1) + "event ecc_inject 1 word=0 bit=9\n"
                   "open 1 seq=0 snd=0 ack=0 win=100\n"
                   "event ecc_inject 1 word=8 bit=3\n"
                   "start 1 datal=10 bytes=10 flush seed=1\n")
    expect(frames(injected), frames(clean))


def test_stimulus_lines():
    model = run(conn(3, port=1) + "open 3 seq=0 snd=0 ack=0 win=100\n"
                "start 3 datal=20 bytes=20 flush psh=00112233445566778899aabbccddeeff\n"
                "wait 100\ndrain\ntb stall=10 rxppm=1:-50\n")
    lines = model.stimulus[-7:]
    expect(lines, [
        "D 1 1403003400000000 0000000000000000 0000000000000000 0000000000640000",
        "D 1 1403003180000014 0700000000000014 0011223344556677 8899aabbccddeeff",
        "B 1 3 2403003000000014 " + " ".join((plaintext(6, 20) + bytes(4)).hex()[i:i + 16]
                                             for i in range(0, 48, 16)),
        "W 64", "S", "C stall a", "C rxppm 1 -32"])


def test_frames_line_goes_right_before_its_descriptor():
    model = run(conn(3, port=1) + "open 3 seq=0 snd=0 ack=0 win=100\n"
                "start 3 datal=40 bytes=20\nwait 3750\nframes 1 17\ncont 3 bytes=20 flush\n")
    expect([line.split()[0] for line in model.stimulus[-5:]] + [model.stimulus[-3]],
           ["B", "W", "G", "D", "B", "G 1 11"])
    for text, message in (("frames 1 2\nwait 10\n", "must be directly followed"),
                          ("frames 1 2\n", "is not followed by a descriptor"),
                          ("frames 4 2\nclose 3\n", "port out of range")):
        with pytest.raises(CaseError, match=message):
            run(conn(3, port=1) + "open 3 seq=0 snd=0 ack=0 win=100\n" + text)


def test_configuration_writes_and_reads():
    model = run(conn(2) + "read 5\nread 16\n")
    writes = [line for line in model.stimulus if line.startswith("R ")]
    expect((writes[2][:18], writes[-1][:18], [item.value for item in model.register_data]),
           ("R 3000001000800020", "R 3000001000800026",
            [[0xB000001000000005, 7], [0xB000001001000010, 0x020000000a00]]))


def test_received_frame_message():
    model = run("rx 2 bytes=64 seed=9 badfcs\n")
    message = model.ports[2].received[0].value
    body = plaintext(9, 60)
    expect(message, [0x8800008000010040] + [int.from_bytes(chunk, "big") for chunk in (
        body[i:i + 8] for i in range(0, 56, 8))] +
        [int.from_bytes(body[56:] + (crc32(body) ^ 0xFFFFFFFF).to_bytes(4, "little"), "big")])


def test_burst_mismatch_keeps_record_decisions():
    # the mismatch is found only when the burst arrives, after later descriptors of the run
    # were taken, so records stay as the descriptors decide: M = 300 gives records of
    # 300, 300, 300 and 32 from 24 + 4 + 900 + 4 bytes, every one reaching past the cut
    model = run(conn(1, mss=200, maxrec=300) + "open 1 seq=0 snd=0 ack=0 win=100\n"
                "start 1 datal=900 bytes=200\n"
                "cont 1 bytes=300 burst=299\n"
                "cont 1 bytes=400 flush\n"
                "start 1 datal=0 bytes=0 flush\n")
    got = (statuses(model), [r[0] & 0xFFFF for r in records(model)],
           [r[2] & 1 for r in records(model)], len(frames(model)))
    # cut P = wire offset of the CONT's first byte: 5 + 228 = 233, one whole segment of 200
    expect(got, ([0, 0, 0x0B, 0x06, 0x06], [300, 300, 300, 32], [1, 1, 1, 1], 1))

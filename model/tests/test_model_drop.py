import io

import pytest

from modeltest import expect
from compare import compare
from nicmodel.case import CaseError, parse_text
from nicmodel.expected import expected_lines
from nicmodel import messages
from nicmodel.model import ACK, NOT_PORT_DOWN, PORT_DOWN_CODE, RESUME, START, Model, beats_text
from nicmodel.outcomes import read_descriptor_outcomes

CASE = """
port 0 mac=020000000a00
conn 1 port=0 key=000102030405060708090a0b0c0d0e0f iv=a0a1a2a3a4a5a6a7a8a9aaab dmac=02000000b000 sip=10.0.0.1 dip=10.0.0.2 sport=4420 dport=50001 mss=300 maxrec=1100 hdgst=1 ddgst=1
open 1 seq=0 snd=0 ack=100 win=1000
drain
start 1 type=7 datal=1024 bytes=1024 flush
ack 1 ack=5000 win=6000
wait 400
reg 4 data=0000000000000001
drain
resume 1 crc=ffffffff left=0
retx 1 seq=0
start 1 type=7 datal=300 bytes=300 flush
drain
"""


def run(text=CASE, outcomes=None):
    model = Model()
    model.descriptor_outcomes = outcomes
    return model.run_case(parse_text(text))


def write(path, model, capture=False):
    lines = expected_lines(model, "drop")
    if capture:
        lines = [line for line in lines if not line.startswith("U ")]
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def statuses(resume, start=0, ack=0):
    return {(0, 1, RESUME): [resume], (0, 1, START): [start, 0], (0, 1, ACK): [ack]}


def resume_status(model):
    return [(item.value[0] >> 24) & 0xFF for item in model.ports[0].descriptor_completions
            if (item.value[0] >> 32) & 0xF == RESUME]


def last_frame_ack(model):
    frame = model.ports[0].frames[-1].value
    return int.from_bytes(frame[42:46], "big"), int.from_bytes(frame[48:50], "big")


def test_drop_after_a_flushed_run_is_predicted_open_and_listed():
    model = run()
    expect(resume_status(model), [NOT_PORT_DOWN])
    expect([race[2:] for race in model.drop_races], [(ACK, None, None), (RESUME, 0, None)])


def test_reported_outcome_sets_the_state():
    down = run(outcomes=statuses(0, PORT_DOWN_CODE))
    stayed = run(outcomes=statuses(NOT_PORT_DOWN))
    expect((resume_status(down), resume_status(stayed)), ([0], [NOT_PORT_DOWN]))
    # the record after the drop follows record 0 either way
    expect([item.value[1] for item in down.ports[0].record_completions], [0, 1])
    expect(down.ports[0].frames[-1].value, stayed.ports[0].frames[-1].value)


def test_capture_of_either_outcome_matches_only_its_own(tmp_path):
    paths = {}
    for name, resume in (("down", 0), ("open", NOT_PORT_DOWN)):
        model = run(outcomes=statuses(resume))
        paths[name] = (write(tmp_path / f"{name}.exp", model),
                       write(tmp_path / f"{name}.cap", model, capture=True))
    results = [compare(paths[expected][0], paths[captured][1], io.StringIO())
               for expected in ("down", "open") for captured in ("down", "open")]
    expect(results, [0, 1, 1, 0])


def test_refused_ack_is_not_applied():
    applied = run(outcomes=statuses(0))
    refused = run(outcomes=statuses(0, PORT_DOWN_CODE, PORT_DOWN_CODE))
    expect((last_frame_ack(applied), last_frame_ack(refused)), ((5000, 6000), (100, 1000)))


def test_ack_refused_without_a_drop_fails():
    text = CASE.replace("reg 4 data=0000000000000001\n", "")
    with pytest.raises(CaseError, match="no port drop"):
        run(text, {(0, 1, ACK): [PORT_DOWN_CODE]})
    expect(True, True)


def test_ack_applied_after_a_refused_one_fails():
    text = CASE.replace("wait 400\n", "ack 1 ack=5001 win=6001\nwait 400\n")
    with pytest.raises(CaseError, match="applied after an earlier ACK"):
        run(text, {(0, 1, ACK): [PORT_DOWN_CODE, 0], (0, 1, RESUME): [0]})
    expect(True, True)


@pytest.mark.parametrize("status", [0x06, PORT_DOWN_CODE])
def test_other_resume_status_is_not_an_outcome(status):
    with pytest.raises(CaseError, match="neither 0 nor NOT_PORT_DOWN"):
        run(outcomes=statuses(status))
    expect(True, True)


def test_missing_completion_fails():
    with pytest.raises(CaseError, match="no completion"):
        run(outcomes={})
    expect(True, True)


def test_open_after_a_caught_data_descriptor_fails():
    with pytest.raises(CaseError, match="reported open after the port drop"):
        run(outcomes=statuses(NOT_PORT_DOWN, PORT_DOWN_CODE))
    expect(True, True)


def test_connection_without_data_in_the_window_is_not_settled():
    text = CASE.replace("drain\nstart 1 type=7 datal=1024 bytes=1024 flush\n",
                        "start 1 type=7 datal=1024 bytes=1024 flush\ndrain\n")
    model = run(text, statuses(0))
    expect((resume_status(model), model.drop_races), ([NOT_PORT_DOWN], [(0, 1, ACK, None, None)]))


def test_outcomes_are_read_per_connection_and_kind(tmp_path):
    lines = [messages.completion(0, 1, START, PORT_DOWN_CODE, 1, 1024),
             messages.completion(0, 1, ACK, PORT_DOWN_CODE, 2, 0),
             messages.completion(0, 1, 0xF, 0, 1, 1056, 0, 1),
             messages.completion(0, 1, RESUME, 0, 0, 0),
             messages.completion(1, 1, START, 0, 0, 300),
             messages.completion(0, 1, START, 0, 2, 300)]
    path = tmp_path / "drop.cap"
    path.write_text("".join("M " + beats_text(beats) + "\n" for beats in lines))
    found = read_descriptor_outcomes(str(path))
    expect(found, {(0, 1, START): [PORT_DOWN_CODE, 0], (0, 1, ACK): [PORT_DOWN_CODE],
                   (0, 1, RESUME): [0], (1, 1, START): [0]})


TIMEOUT_CASE = """
port 0 mac=020000000a00
conn 1 port=0 key=000102030405060708090a0b0c0d0e0f iv=a0a1a2a3a4a5a6a7a8a9aaab dmac=02000000b000 sip=10.0.0.1 dip=10.0.0.2 sport=4420 dport=50001 mss=300 maxrec=1100 hdgst=1 ddgst=1
open 1 seq=0 snd=0 ack=100 win=1000
drain
event upstream_hold
start 1 type=7 datal=1024 bytes=512
event port_drop 0
event upstream_release
event completions_lost 0
read 0x8
read 0x2
"""


def test_drop_on_a_held_bus_is_a_drain_timeout():
    model = Model()
    model.run_case(parse_text(TIMEOUT_CASE + "close 1\n"))
    lines = expected_lines(model, "timeout")
    expect(("U 0 begin timeout" in lines, model.drain_timeouts, model.register_value(0x2) & 0xF000),
           (True, [1, 0, 0, 0], 0x1000))


def test_connection_lost_at_a_timeout_takes_only_close():
    with pytest.raises(CaseError):
        run(TIMEOUT_CASE + "resume 1 crc=ffffffff left=512\n")
    expect(True, True)


OPEN_RECORD = """
port 2 mac=020000000a02
conn 1 port=2 key=000102030405060708090a0b0c0d0e0f iv=a0a1a2a3a4a5a6a7a8a9aaab dmac=02000000b000 sip=10.0.0.1 dip=10.0.0.2 sport=4420 dport=50001 mss=1460 maxrec=100 hdgst=1 ddgst=1
open 1 seq=0 snd=1000 ack=100 win=1000
drain
start 1 type=7 datal=58 bytes=58
start 1 type=7 datal=100 bytes=0
wait 2500
reg 4 data=0000000000000004
drain
resume 1 crc=ffffffff left=100
retx 1 seq=0
retx 1 seq=1
cont 1 bytes=100 flush
drain
"""


def test_drop_commits_the_open_record_and_reports_it_abandoned():
    model = run(OPEN_RECORD)
    records = [item.value for item in model.ports[2].record_completions]
    # sequence number, length, first TCP sequence number and abandoned flag of each record
    summary = [(r[1], r[0] & 0xFFFF, r[2] >> 32, r[2] & 1) for r in records]
    expect(summary[:2], [(0, 100, 1000, 1), (1, 18, 1122, 1)])
    second = model.ports[2].descriptor_completions[2].value
    expect(((second[0] >> 24) & 0xFF, (second[2] >> 16) & 0xFFFFFFFF), (0, 1162))
    expect(summary[2][:3], (2, 100, 1162))

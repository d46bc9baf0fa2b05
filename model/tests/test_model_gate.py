import pytest

from modeltest import expect
from nicmodel.case import CaseError, parse_text
from nicmodel.model import PORT_DOWN, PORT_DOWN_CODE, START, Model

SETUP = """
port 0 mac=020000000a00
conn 1 port=0 key=000102030405060708090a0b0c0d0e0f iv=a0a1a2a3a4a5a6a7a8a9aaab dmac=02000000b000 sip=10.0.0.1 dip=10.0.0.2 sport=4420 dport=50001 mss=300 maxrec=1100 hdgst=1 ddgst=1
open 1 seq=0 snd=0 ack=100 win=1000
start 1 type=7 datal=200 bytes=200 flush
drain
"""


def run(text):
    return Model().run_case(parse_text(SETUP + text))


def fields(completion):
    header = completion.value[0]
    return (header >> 32) & 0xF, (header >> 24) & 0xFF, (header >> 16) & 0xFF, header & 0xFFFF


def test_descriptor_behind_the_drop_write_is_refused_outside_the_window():
    model = run("event port_drop 0 behind=descriptor\n"
                "start 1 type=7 datal=500 bytes=500 flush deliver=0\n")
    refused = model.ports[0].descriptor_completions[-1]
    expect((fields(refused), refused.window, refused.value[1:], model.contexts[1].tls_sequence,
            "E port_drop 0 behind D" in model.stimulus),
           ((START, PORT_DOWN_CODE, 0, 500), None, [0, 0], 1, True))


def test_descriptor_behind_must_follow_the_event_directly():
    with pytest.raises(CaseError, match="directly followed"):
        run("event port_drop 0 behind=descriptor\nwait 10\nack 1 ack=1 win=1\n")
    expect(True, True)


def test_burst_behind_the_drop_write_leaves_nothing_on_the_wire():
    model = run("start 1 type=7 datal=500 bytes=500 flush deliver=0\nwait 200\n"
                "event port_drop 0 behind=burst\n")
    frames_before = len(run("").ports[0].frames)
    expect((len(model.ports[0].frames), model.contexts[1].state, model.stimulus[-1]),
           (frames_before, PORT_DOWN, "E port_drop 0 behind B"))


def test_burst_behind_needs_its_descriptor_just_before():
    with pytest.raises(CaseError, match="behind=burst"):
        run("start 1 type=7 datal=500 bytes=500 flush\nack 1 ack=1 win=1\n"
            "event port_drop 0 behind=burst\n")
    with pytest.raises(CaseError, match="behind=burst"):
        run("ack 1 ack=1 win=1\nevent port_drop 0 behind=burst\n")
    expect(True, True)


def test_busy_command_writes_start_nothing():
    model = run("reg 0x20 data=0000000080220000\n"
                "reg 0x20 data=000000004030beef busy\n"
                "reg 0x30 data=0000000001000006\n"
                "reg 0x32 data=0123456789abcdef busy\n"
                "reg 0x30 data=0000000001000004 busy\n")
    management = model.management
    expect((management.mdio_command[0], management.mdio_status[0],
            management.phys[0].read(16, True, 0), management.write_enable, management.flash_queue),
           (0x4030BEEF, 0x0A11, 0, True, []))


def test_write_racing_a_close_is_predicted_refused():
    model = run("close 1\ncfg 1 word=4 data=02ac000000000000\ndrain\n")
    expect((model.races, model.contexts[1].words[4] == 0x02AC000000000000),
           ([(7, 1, 4, False)], False))


def test_unknown_kind_refused_at_the_gate_completes_as_kind_0():
    model = run("event port_drop 0 behind=descriptor\ndesc 1 kind=15\n")
    expect(fields(model.ports[0].descriptor_completions[-1]), (0, PORT_DOWN_CODE, 0, 0))

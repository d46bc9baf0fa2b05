import pytest

from modeltest import expect
from nicmodel.case import CaseError, parse_text
from nicmodel.expected import expected_lines
from nicmodel.model import Model

SETUP = """
port 1 mac=020000000a01
conn 1 port=1 key=000102030405060708090a0b0c0d0e0f iv=a0a1a2a3a4a5a6a7a8a9aaab dmac=02000000b000 sip=10.0.0.1 dip=10.0.0.2 sport=4420 dport=50001 mss=300 maxrec=1100 hdgst=1 ddgst=1
open 1 seq=0 snd=0 ack=100 win=1000
drain
start 1 type=7 datal=200 bytes=200 flush
"""
STATUS, IRQ_CAUSE, POLL_LOSSES = 0x1, 0x2, 0x24
READ_PHY1_BMSR = "reg 0x20 data=0000000080410000\n"


def run(text):
    return Model().run_case(parse_text(SETUP + text))


def link_view(model, port=1):
    status = model.register_value(STATUS)
    return ((status >> (12 + port)) & 1, (status >> (4 + port)) & 1,
            (model.register_value(POLL_LOSSES) >> (8 * port)) & 0xFF)


# PHY that stops answering MDIO

def test_silence_drops_the_port_and_counts_once():
    model = run("event phy_silent 1\n")
    lines = expected_lines(model, "silent")
    expect((link_view(model), "U 1 begin drop" in lines, (model.irq_cause >> 5) & 1),
           ((0, 0, 1), True, 1))


def test_answer_brings_the_link_back():
    model = run("event phy_silent 1\nwait 100000\nevent phy_answer 1\n")
    expect((link_view(model), (model.irq_cause >> 9) & 1), ((1, 1, 1), 1))


def test_silence_after_a_polled_loss_does_not_count():
    model = run("event mdio_link_down 1\nwait 50000\nevent phy_silent 1\n"
                "wait 100000\nevent phy_answer 1\n")
    expect((link_view(model), model.windows), ((0, 0, 0), 1))


def test_host_read_of_a_silent_phy_has_no_answer():
    silent = run("event phy_silent 1\nwait 100000\n" + READ_PHY1_BMSR)
    answered = run("event phy_silent 1\nwait 100000\nevent phy_answer 1\n" + READ_PHY1_BMSR)
    expect((silent.register_value(0x22), answered.register_value(0x22)), (0x2FFFF, 0x796D))


def test_register_write_to_a_silent_phy_is_lost():
    model = run("event phy_silent 1\nreg 0x20 data=0000000040503333\n"
                "event phy_answer 1\nreg 0x20 data=0000000080500000\n")
    expect(model.register_value(0x22), 0)


def test_management_reset_during_silence_counts_again():
    model = run("event phy_silent 1\nwait 100000\ndrain\nevent mgmt_reset\nwait 100000\n")
    expect((link_view(model), model.windows), ((0, 0, 2), 2))


def test_count_survives_a_management_reset_and_clears_at_lock_loss():
    kept = run("event phy_silent 1\nwait 100000\nevent phy_answer 1\nwait 1000\n"
               "event mgmt_reset\n")
    cleared = run("event phy_silent 1\nwait 100000\nevent phy_answer 1\nwait 1000\n"
                  "event core_pll_loss\n")
    expect((link_view(kept)[2], link_view(cleared)[2]), (1, 0))


def test_count_wraps_at_256():
    text = "event phy_silent 1\nwait 100000\nevent phy_answer 1\nwait 1000\ndrain\n"
    model = run(text * 257)
    expect(link_view(model)[2], 1)


def test_silence_event_line():
    model = run("event phy_silent 1 first=1\nstart 1 type=7 datal=20 bytes=20 flush\n")
    expect(model.stimulus[-3], "E phy_silent 1 first 1")


@pytest.mark.parametrize("text", ["event phy_silent 1\nevent phy_silent 1\n",
                                  "event phy_silent 1 at=burst:1:2\n",
                                  "event phy_answer 1 first=1\n"])
def test_silence_misuse_fails(text):
    with pytest.raises(CaseError):
        run(text)
    expect(True, True)


# flash start placed before a management reset's clear of the word count

PROGRAM = "reg 0x30 data=0000000001000006\nwait 5000\nreg 0x31 data=0000000000400000\n" \
          "reg 0x32 data=0102030405060708\nreg 0x32 data=1112131415161718\n"
START_PROGRAM = "reg 0x30 data=0000000001001002\n"


def flash_status(model):
    return model.register_value(0x33)


def test_program_start_in_the_window_ends_aborted():
    model = run(PROGRAM + "event mgmt_reset\n" + START_PROGRAM)
    expect((flash_status(model), model.management.memory, model.management.write_enable),
           (0x8, {}, True))


def test_program_start_after_the_window_is_invalid():
    model = run(PROGRAM + "event mgmt_reset\nwait 3000\n" + START_PROGRAM)
    expect(flash_status(model), 0x4)


def test_program_start_after_a_reset_with_first_is_not_in_the_window():
    model = run(PROGRAM + "event mgmt_reset first\n" + START_PROGRAM)
    expect(flash_status(model), 0x4)


def test_command_without_words_runs_in_the_window():
    model = run("event mgmt_reset\nreg 0x30 data=0000000001000006\n")
    expect((flash_status(model), model.management.write_enable), (0, True))


def test_command_without_words_but_an_old_count_is_refused_and_aborted():
    model = run("reg 0x32 data=0102030405060708\nevent mgmt_reset\n"
                "reg 0x30 data=0000000001000006\n")
    expect((flash_status(model), model.management.write_enable), (0xC, False))


def test_protected_program_in_the_window_is_refused_and_aborted():
    model = run(PROGRAM.replace("0000000000400000", "0000000000100000") + "event mgmt_reset\n"
                + START_PROGRAM)
    expect(flash_status(model), 0xA)


def test_word_in_the_window_is_lost():
    model = run("event mgmt_reset\nreg 0x32 data=0102030405060708\nwait 3000\n")
    expect(flash_status(model), 0)

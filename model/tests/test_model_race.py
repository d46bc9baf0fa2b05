import io

import pytest

from modeltest import expect
from compare import compare
from nicmodel.case import CaseError, parse_text
from nicmodel.expected import expected_lines, stimulus_lines
from nicmodel.model import BAD_CONFIG, BAD_VLAN, CONFIG_REFUSED, NOT_OPEN, Model
from nicmodel.outcomes import read_descriptor_outcomes, read_outcomes

KEY = "000102030405060708090a0b0c0d0e0f"
NEW_WORD = "5a5a000000000001"
CASE = f"""
port 0 mac=020000000a00
conn 1 port=0 key={KEY} iv=a0a1a2a3a4a5a6a7a8a9aaab dmac=02000000b000 sip=10.0.0.1 dip=10.0.0.2 sport=4420 dport=50001 mss=300 maxrec=300 hdgst=1 ddgst=1
drain
open 1 seq=0 snd=0 ack=0 win=1000
wait 20
cfg 1 word=0 data={NEW_WORD}
start 1 type=7 datal=100 bytes=100 flush
close 1
drain
"""
RACE_INDEX = 7


def run(text, outcomes=None):
    model = Model()
    model.outcomes = outcomes
    return model.run_case(parse_text(text))


def write(path, model):
    path.write_text("\n".join(expected_lines(model, "race")) + "\n")
    return str(path)


def set_status(path, index, status):
    """Rewrites the status of the index-th configuration completion of a capture."""
    lines = path.read_text().splitlines()
    seen = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "M" and int(fields[1], 16) >> 60 == 9 \
                and (int(fields[1], 16) >> 32) & 0xF == 0xE:
            if seen == index:
                header = int(fields[1], 16) & ~(0xFF << 24) | (status << 24)
                fields[1] = f"{header:016x}"
                lines[number] = " ".join(fields)
            seen += 1
    path.write_text("\n".join(lines) + "\n")


def outcomes(status):
    return [(1, word, 0) for word in range(7)] + [(1, 0, status)]


def key_of_first_record(model):
    return model.contexts[1].key


def test_race_is_found_and_predicted_refused():
    model = run(CASE)
    expect([race[:3] for race in model.races], [(RACE_INDEX, 1, 0)])
    expect(key_of_first_record(model).hex(), KEY)


def test_reported_outcome_sets_the_key():
    applied = run(CASE, outcomes(0))
    refused = run(CASE, outcomes(CONFIG_REFUSED))
    expect(key_of_first_record(applied).hex()[:16], NEW_WORD)
    expect(key_of_first_record(refused).hex(), KEY)
    expect(stimulus_lines(applied, "race"), stimulus_lines(refused, "race"))


def test_capture_of_either_outcome_matches(tmp_path):
    for status in (0, CONFIG_REFUSED):
        capture = tmp_path / f"race_{status}.cap"
        write(capture, run(CASE, outcomes(status)))
        expected = write(tmp_path / "race.exp", run(CASE, read_outcomes(str(capture))))
        expect(compare(expected, str(capture), out=io.StringIO()), 0)


def test_refused_completion_with_new_key_fails(tmp_path):
    # the image applied the write and used the new key, but its completion says refused
    capture = tmp_path / "race.cap"
    write(capture, run(CASE, outcomes(0)))
    set_status(capture, RACE_INDEX, CONFIG_REFUSED)
    expected = write(tmp_path / "race.exp", run(CASE, read_outcomes(str(capture))))
    out = io.StringIO()
    code = compare(expected, str(capture), out=out)
    expect((code, "frames 0: item 1" in out.getvalue()), (1, True))


def test_applied_completion_with_old_key_fails(tmp_path):
    capture = tmp_path / "race.cap"
    write(capture, run(CASE, outcomes(CONFIG_REFUSED)))
    set_status(capture, RACE_INDEX, 0)
    expected = write(tmp_path / "race.exp", run(CASE, read_outcomes(str(capture))))
    expect(compare(expected, str(capture), out=io.StringIO()), 1)


@pytest.mark.parametrize("status", [0x05, 0x06, 0xFF])
def test_other_status_is_not_an_outcome(status):
    with pytest.raises(CaseError, match="neither 0 nor CONFIG_REFUSED"):
        run(CASE, outcomes(status))
    expect(True, True)


def test_missing_completion_fails():
    with pytest.raises(CaseError, match="no completion"):
        run(CASE, outcomes(0)[:RACE_INDEX])
    expect(True, True)


def test_completion_of_another_word_fails():
    with pytest.raises(CaseError, match="names connection 1 word 1"):
        run(CASE, outcomes(0)[:RACE_INDEX] + [(1, 1, 0)])
    expect(True, True)


def test_write_after_drain_is_refused_not_racing():
    text = CASE.replace("wait 20\n", "drain\n")
    model = run(text, outcomes(0))
    expect((model.races, (model.config_completions[RACE_INDEX].value[0] >> 24) & 0xFF),
           ([], CONFIG_REFUSED))


def test_applied_after_data_used_fails():
    text = CASE.replace("wait 20\ncfg 1 word=0 data=5a5a000000000001\n"
                        "start 1 type=7 datal=100 bytes=100 flush\n",
                        "start 1 type=7 datal=100 bytes=100 flush\n"
                        "cfg 1 word=0 data=5a5a000000000001\n")
    run(text, outcomes(CONFIG_REFUSED))
    with pytest.raises(CaseError, match="already used"):
        run(text, outcomes(0))
    expect(True, True)


def test_racing_write_to_the_binding_fails():
    with pytest.raises(CaseError, match="port binding"):
        run(CASE.replace(f"cfg 1 word=0 data={NEW_WORD}", "cfg 1 word=3 data=a8a9aaab4004a12c"))
    expect(True, True)


# writes racing an OPEN that the configuration checks read
TAG_CASE = f"""
port 0 mac=020000000a00
conn 1 port=0 key={KEY} iv=a0a1a2a3a4a5a6a7a8a9aaab dmac=02000000b000 sip=10.0.0.1 dip=10.0.0.2 sport=4420 dport=50001 mss=300 maxrec=300 hdgst=1 ddgst=1 tag=1 vid=10
drain
open 1 seq=0 snd=0 ack=0 win=1000
wait 20
cfg 1 word=4 data=02000000b0000fff
start 1 type=7 datal=100 bytes=100 flush
close 1
drain
"""
MSS_ZERO = "cfg 1 word=3 data=a8a9aaab30258000"


def run_reported(text, write_status, open_status, words=(4,)):
    model = Model()
    model.outcomes = [(1, word, 0) for word in range(7)] + \
        [(1, word, status) for word, status in zip(words, write_status)]
    model.descriptor_outcomes = {(0, 1, 4): [open_status]}
    return model.run_case(parse_text(text))


def port_statuses(model):
    return [(item.value[0] >> 24) & 0xFF for item in model.ports[0].descriptor_completions]


def test_vid_write_refused_leaves_the_open():
    model = run_reported(TAG_CASE, [CONFIG_REFUSED], 0)
    expect((port_statuses(model), len(model.ports[0].frames) > 0), ([0, 0, 0], True))


def test_vid_write_after_the_open_read_fails_the_first_run():
    model = run_reported(TAG_CASE, [0], 0)
    expect((port_statuses(model), len(model.ports[0].frames), model.contexts[1].error),
           ([0, BAD_VLAN, 0], 0, BAD_VLAN))


def test_vid_write_before_the_open_read_fails_the_open():
    model = run_reported(TAG_CASE, [0], BAD_VLAN)
    opened = model.ports[0].descriptor_completions[0].value
    expect((port_statuses(model), opened[2], model.contexts[1].generation),
           ([BAD_VLAN, NOT_OPEN, NOT_OPEN], 0, 0))


@pytest.mark.parametrize("open_status", [0, BAD_CONFIG])
def test_mss_write_racing_an_open(open_status):
    model = run_reported(TAG_CASE.replace("cfg 1 word=4 data=02000000b0000fff", MSS_ZERO),
                         [0], open_status, words=(3,))
    expected = [0, BAD_CONFIG, 0] if open_status == 0 else [BAD_CONFIG, NOT_OPEN, NOT_OPEN]
    expect(port_statuses(model), expected)


@pytest.mark.parametrize("write_status,open_status", [(0, BAD_CONFIG), (CONFIG_REFUSED, BAD_VLAN),
                                                      (0, 0x0C)])
def test_open_status_neither_order_explains(write_status, open_status):
    with pytest.raises(CaseError, match="neither order"):
        run_reported(TAG_CASE, [write_status], open_status)
    expect(True, True)


def test_open_without_its_completion_fails():
    model = Model()
    model.outcomes = [(1, word, 0) for word in range(7)] + [(1, 4, 0)]
    model.descriptor_outcomes = {}
    with pytest.raises(CaseError, match="no completion for OPEN 0"):
        model.run_case(parse_text(TAG_CASE))
    expect(True, True)


def test_applied_after_a_refused_write_fails():
    text = TAG_CASE.replace("cfg 1 word=4 data=02000000b0000fff\n",
                            "cfg 1 word=0 data=0001020304050607\n"
                            "cfg 1 word=4 data=02000000b0000fff\n")
    with pytest.raises(CaseError, match="after an earlier write"):
        run_reported(text, [CONFIG_REFUSED, 0], 0, words=(0, 4))
    expect(True, True)


def test_two_writes_fail_the_open_together():
    # neither write alone gives VID 0xFFF with the tag bit set, so both landed before the read
    text = TAG_CASE.replace("tag=1 vid=10", "tag=0 vid=10").replace(
        "cfg 1 word=4 data=02000000b0000fff\n",
        "cfg 1 word=4 data=02000000b0000fff\ncfg 1 word=6 data=1144c35100800000\n")
    model = run_reported(text, [0, 0], BAD_VLAN, words=(4, 6))
    expect(port_statuses(model), [BAD_VLAN, NOT_OPEN, NOT_OPEN])


def test_write_failing_the_open_after_another_descriptor_fails():
    text = TAG_CASE.replace("wait 20\n", "ack 1 ack=10 win=1000\n")
    with pytest.raises(CaseError, match="later descriptor"):
        run_reported(text, [0], BAD_VLAN)
    expect(True, True)


@pytest.mark.parametrize("write_status,open_status", [(0, 0), (0, BAD_VLAN), (CONFIG_REFUSED, 0)])
def test_tag_race_capture_matches_itself(tmp_path, write_status, open_status):
    capture = tmp_path / "race.cap"
    write(capture, run_reported(TAG_CASE, [write_status], open_status))
    model = Model()
    model.outcomes = read_outcomes(str(capture))
    model.descriptor_outcomes = read_descriptor_outcomes(str(capture))
    expected = write(tmp_path / "race.exp", model.run_case(parse_text(TAG_CASE)))
    expect(compare(expected, str(capture), out=io.StringIO()), 0)


def test_open_failed_in_capture_but_run_sent_fails(tmp_path):
    # the capture claims the OPEN failed although its run went out
    capture = tmp_path / "race.cap"
    write(capture, run_reported(TAG_CASE, [0], 0))
    lines = capture.read_text().splitlines()
    for number, line in enumerate(lines):
        fields = line.split()
        header = int(fields[1], 16) if fields[0] == "M" else 0
        if header >> 60 == 9 and (header >> 32) & 0xF == 4:
            fields[1] = f"{header | BAD_VLAN << 24:016x}"
            lines[number] = " ".join(fields)
    capture.write_text("\n".join(lines) + "\n")
    model = Model()
    model.outcomes = read_outcomes(str(capture))
    model.descriptor_outcomes = read_descriptor_outcomes(str(capture))
    expected = write(tmp_path / "race.exp", model.run_case(parse_text(TAG_CASE)))
    expect(compare(expected, str(capture), out=io.StringIO()), 1)


def test_write_that_could_make_a_refused_open_pass_fails():
    text = TAG_CASE.replace("tag=1 vid=10", "tag=1 vid=4095").replace(
        "cfg 1 word=4 data=02000000b0000fff", "cfg 1 word=4 data=02000000b000000a")
    with pytest.raises(CaseError, match="refused with 0x10"):
        run(text)
    expect(True, True)


def test_write_that_leaves_a_refused_open_refused_is_applied():
    text = TAG_CASE.replace("tag=1 vid=10", "tag=1 vid=4095").replace(
        "cfg 1 word=4 data=02000000b0000fff", f"cfg 1 word=0 data={NEW_WORD}")
    model = run(text)
    expect((port_statuses(model), model.contexts[1].words[0]),
           ([BAD_VLAN, NOT_OPEN, NOT_OPEN], int(NEW_WORD, 16)))

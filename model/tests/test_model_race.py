import io

import pytest

from modeltest import expect
from compare import compare
from nicmodel.case import CaseError, parse_text
from nicmodel.expected import expected_lines, stimulus_lines
from nicmodel.model import CONFIG_REFUSED, Model
from nicmodel.outcomes import read_outcomes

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

"""The pin plan's tables match the LPF, the LPF matches its generator, and a changed or broken LPF fails."""
import os
import subprocess
import sys

import pytest

FLOW = os.path.join(os.path.dirname(__file__), "..")
sys.path.insert(0, FLOW)
import pin_table  # noqa: E402

LPF = os.path.join(FLOW, "..", "constraints", "nic.lpf")


def edited(tmp_path, old, new):
    text = open(LPF).read()
    assert old in text
    path = tmp_path / "edited.lpf"
    path.write_text(text.replace(old, new, 1))
    return str(path)


def test_committed_tables_match_the_lpf(capsys):
    assert pin_table.main(["--check"]) == 0


def test_committed_lpf_matches_its_generator(tmp_path):
    output = tmp_path / "regenerated.lpf"
    subprocess.run([sys.executable, os.path.join(FLOW, "pinplan.py"), str(output)], check=True)
    assert output.read_text() == open(LPF).read()


def test_bank_totals():
    total = [line.split() for line in pin_table.render()["bank"] if line.startswith("all")]
    assert total == [["all", "205", "152", "53"]]


@pytest.mark.parametrize("old,new", [
    ('"rgmii_txc[0]" SITE "M5"', '"rgmii_txc[0]" SITE "L5"'),
    ('"flash_csn" IO_TYPE=LVCMOS33', '"flash_csn" IO_TYPE=LVCMOS33 SLEWRATE=FAST'),
    ('"led_n[2]" SITE "A3"', '"led_n[2]" SITE "A2"'),
])
def test_changed_lpf_line_fails_the_check(tmp_path, capsys, old, new):
    assert pin_table.main(["--check", "--lpf", edited(tmp_path, old, new)]) == 1
    assert "differ" in capsys.readouterr().err


@pytest.mark.parametrize("old,new,expected", [
    ('SITE "R2"', 'SITE "Z9"', "not a CABGA381 pin"),
    ('"led_n[0]" SITE "C4"', '"led_n[0]" SITE "B5"', "already used by"),
    ('LOCATE COMP "hb_irq" SITE "F19";', '', "ports without a LOCATE: hb_irq"),
    ('"hb_irq" SITE "F19"', '"hb_interrupt" SITE "F19"', "not a port of nic_top"),
    ('"hb_grant" IO_TYPE=LVCMOS18', '"hb_grant" IO_TYPE=LVCMOS25', "mixes LVCMOS18, LVCMOS25"),
    ('FREQUENCY PORT "host_clk" 125 MHZ;', 'FREQUENCY PORT "host_clk" 125 MHz;', "not understood"),
])
def test_broken_lpf_is_refused(tmp_path, capsys, old, new, expected):
    assert pin_table.main(["--check", "--lpf", edited(tmp_path, old, new)]) == 2
    assert expected in capsys.readouterr().err


def test_document_without_markers_is_refused(tmp_path, capsys):
    document = tmp_path / "plan.rst"
    document.write_text("Pin and bank plan\n=================\n")
    assert pin_table.main(["--check", "--document", str(document)]) == 2
    assert "exactly one" in capsys.readouterr().err

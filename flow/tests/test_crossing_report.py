"""The crossing report passes the clean routed case and fails each fault of the faulty one."""
import json
import os
import sys

import pytest

FLOW = os.path.join(os.path.dirname(__file__), "..")
sys.path.insert(0, FLOW)
import crossing_report  # noqa: E402

CASES = os.path.join(FLOW, "..", "tests", "cases", "crossing")


def case(name):
    return os.path.join(CASES, name)


def run(capsys, *arguments):
    status = crossing_report.main([str(argument) for argument in arguments])
    captured = capsys.readouterr()
    return status, captured.out, captured.err


def rows(output):
    table = {}
    for line in output.splitlines():
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        if len(cells) == 9 and cells[0] not in ("Group", "---"):
            table[cells[0]] = cells
    return table


def test_clean_case_passes(capsys):
    status, out, err = run(capsys, case("clean.json"), case("clean.sdf"), case("clean_report.json"))
    assert status == 0, err
    table = rows(out)
    assert set(table) == {"fifo.write_gray_meta", "ack_sync.chain", "word_sync.request_sync.chain",
                          "word_sync.dst_data", "cause"}

    gray = table["fifo.write_gray_meta"]
    assert gray[1:5] == ["clk_a", "clk_b", "gray bus", "2"]
    # clock-to-output 0.395 ns plus the slower bit's route of 1.500 ns
    assert gray[5] == "1.895"
    assert gray[6] == "0.200"
    assert gray[8] == "pass"

    single = table["ack_sync.chain"]
    assert single[1:5] == ["clk_b", "clk_a", "single-bit synchronizer", "1"]
    assert single[5] == "2.395"

    handshake = table["word_sync.dst_data"]
    assert handshake[1:5] == ["clk_a", "clk_b", "handshake data", "1"]
    assert handshake[5] == "3.595" and handshake[7] == "40.000"

    reset = table["cause"]
    assert reset[1:5] == ["clk_a", "clk_b", "reset", "2"]
    assert reset[5] == "2.795" and reset[7] == "20.000"
    assert "0 violations" in out


def edited_clean(tmp_path, cell, port, bit, sdf_line=None):
    netlist = json.load(open(case("clean.json")))
    netlist["modules"]["top"]["cells"][cell]["connections"][port] = [bit] if bit is not None else []
    json_path = tmp_path / "edited.json"
    json_path.write_text(json.dumps(netlist))
    sdf_path = tmp_path / "edited.sdf"
    text = open(case("clean.sdf")).read()
    if sdf_line:
        text = text.replace("      )\n    )\n  )\n", f"        {sdf_line}\n      )\n    )\n  )\n", 1)
    sdf_path.write_text(text)
    return json_path, sdf_path


def test_capture_without_synchronized_enable_fails(capsys, tmp_path):
    json_path, sdf_path = edited_clean(tmp_path, "word_sync.dst_data_TRELLIS_FF_Q", "CE", None)
    status, out, _ = run(capsys, json_path, sdf_path, case("clean_report.json"))
    assert status == 1
    assert "VIOLATION word_sync.dst_data (M): path from word_sync.held_TRELLIS_FF_Q (clk_a) into logic of clk_b" in out


def test_reset_released_from_logic_fails(capsys, tmp_path):
    json_path, sdf_path = edited_clean(
        tmp_path, "reset_b.chain_TRELLIS_FF_Q", "M", 43,
        "(INTERCONNECT word_sync.ack_TRELLIS_FF_Q/Q reset_b.chain_TRELLIS_FF_Q/M (60:70:80) (60:70:80))")
    status, out, _ = run(capsys, json_path, sdf_path, case("clean_report.json"))
    assert status == 1
    assert "VIOLATION reset_b.chain (LSR): path from cause_TRELLIS_FF_Q (clk_a) into logic of clk_b" in out


@pytest.mark.parametrize("group,message", [
    ("fifo.write_gray_meta", "skew 10.700 ns is not below the source period of 8.000 ns"),
    ("fifo.write_gray_meta", "arrives after 12.395 ns, beyond the smaller period of 8.000 ns"),
    ("ack_sync.chain", "arrives after 9.395 ns, beyond one destination period of 8.000 ns"),
    ("state (M)", "path from count_TRELLIS_FF_Q (clk_a) into logic of clk_b"),
])
def test_faulty_case_fails(capsys, group, message):
    status, out, err = run(capsys, case("faulty.json"), case("faulty.sdf"), case("clean_report.json"))
    assert status == 1, err
    assert f"VIOLATION {group}: {message}" in out
    assert rows(out)[group][8] == "FAIL"


def test_destination_period_alone_would_pass_the_skewed_bus(capsys):
    # The skewed bus fits the 20 ns period of its destination, so only the
    # source-period rules catch it.
    status, out, _ = run(capsys, case("faulty.json"), case("faulty.sdf"), case("clean_report.json"))
    gray = rows(out)["fifo.write_gray_meta"]
    assert float(gray[5]) < 20.0 and gray[8] == "FAIL"


def test_clock_argument_replaces_the_report(capsys):
    status, out, err = run(capsys, case("clean.json"), case("clean.sdf"),
                           "--clock", "clk_a=125", "--clock", "clk_b=50")
    assert status == 0, err
    status, out, err = run(capsys, case("clean.json"), case("clean.sdf"),
                           "--clock", "clk_a=500", "--clock", "clk_b=50")
    assert status == 1
    assert "beyond one destination period of 2.000 ns" in out


def test_missing_clock_fails(capsys, tmp_path):
    report = json.load(open(case("clean_report.json")))
    del report["fmax"]["$glbnet$clk_b$TRELLIS_IO_IN"]
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    status, out, err = run(capsys, case("clean.json"), case("clean.sdf"), path)
    assert status == 2
    assert "no period for clock clk_b" in err


def test_missing_file_fails(capsys, tmp_path):
    status, _, err = run(capsys, case("clean.json"), tmp_path / "absent.sdf", case("clean_report.json"))
    assert status == 2
    assert "absent.sdf" in err


def test_no_periods_fails(capsys):
    status, _, err = run(capsys, case("clean.json"), case("clean.sdf"))
    assert status == 2
    assert "no clock periods" in err


def test_unparsed_sdf_line_fails(capsys, tmp_path):
    text = open(case("clean.sdf")).read().replace("(ABSOLUTE", "(PATHPULSE 10)\n      (ABSOLUTE", 1)
    path = tmp_path / "bad.sdf"
    path.write_text(text)
    status, _, err = run(capsys, case("clean.json"), path, case("clean_report.json"))
    assert status == 2
    assert "not understood" in err


def test_missing_interconnect_fails(capsys, tmp_path):
    lines = [line for line in open(case("clean.sdf"))
             if "write_gray_TRELLIS_FF_Q_1/Q fifo.write_gray_meta_TRELLIS_FF_Q_1/M" not in line]
    path = tmp_path / "short.sdf"
    path.write_text("".join(lines))
    status, _, err = run(capsys, case("clean.json"), path, case("clean_report.json"))
    assert status == 2
    assert "no INTERCONNECT from write_gray_TRELLIS_FF_Q_1/Q" in err


def test_unknown_cell_type_fails(capsys, tmp_path):
    netlist = json.load(open(case("clean.json")))
    netlist["modules"]["top"]["cells"]["ack_TRELLIS_FF_Q"]["type"] = "FD1S3AX"
    path = tmp_path / "unknown.json"
    path.write_text(json.dumps(netlist))
    status, _, err = run(capsys, path, case("clean.sdf"), case("clean_report.json"))
    assert status == 2
    assert "FD1S3AX is not understood" in err


@pytest.fixture(scope="module")
def gate_copies(tmp_path_factory):
    """The gate copy design placed twice: as built, and with a cause that no synchronizer sees."""
    import shutil
    import subprocess
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} not on PATH"
    folder = tmp_path_factory.mktemp("gate_copy")
    for extra in (0, 1):
        netlist = folder / f"synth{extra}.json"
        subprocess.run(["yosys", "-q", "-p", f"read_slang {case('gate_copy.sv')} -G EXTRA_CAUSE={extra} "
                        f"--top gate_copy; synth_ecp5 -top gate_copy -json {netlist}"], check=True)
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", str(netlist),
                        "--lpf", case("gate_copy.lpf"), "--seed", "1", "--sdf", str(folder / f"routed{extra}.sdf"),
                        "--write", str(folder / f"routed{extra}.json"), "--report", str(folder / f"report{extra}.json"),
                        "--log", str(folder / f"pnr{extra}.log"), "--quiet"], check=True)
    return folder


def test_copy_released_from_its_causes_synchronizers_passes(capsys, gate_copies):
    status, out, err = run(capsys, gate_copies / "routed0.json", gate_copies / "routed0.sdf",
                           gate_copies / "report0.json")
    assert status == 0, out + err
    assert rows(out)["gate_cause"][3] == "reset"
    assert "0 violations" in out


def test_copy_with_a_cause_no_synchronizer_sees_fails(capsys, gate_copies):
    status, out, _ = run(capsys, gate_copies / "routed1.json", gate_copies / "routed1.sdf",
                         gate_copies / "report1.json")
    assert status == 1
    assert "VIOLATION gate (LSR)" in out


@pytest.fixture(scope="module")
def stretched_pins(tmp_path_factory):
    """The reset pin design placed twice: stretched in clk_a before clk_b samples it, and raw."""
    import shutil
    import subprocess
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} not on PATH"
    folder = tmp_path_factory.mktemp("soc_stretch")
    for stretch in (1, 0):
        netlist = folder / f"synth{stretch}.json"
        subprocess.run(["yosys", "-q", "-p", f"read_slang {case('soc_stretch.sv')} -G STRETCH={stretch} "
                        f"--top soc_stretch; synth_ecp5 -top soc_stretch -json {netlist}"], check=True)
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", str(netlist),
                        "--lpf", case("soc_stretch.lpf"), "--seed", "1", "--sdf", str(folder / f"routed{stretch}.sdf"),
                        "--write", str(folder / f"routed{stretch}.json"), "--report", str(folder / f"report{stretch}.json"),
                        "--log", str(folder / f"pnr{stretch}.log"), "--quiet"], check=True)
    return folder


def test_stretched_pin_is_a_synchronizer_group(capsys, stretched_pins):
    status, out, err = run(capsys, stretched_pins / "routed1.json", stretched_pins / "routed1.sdf",
                           stretched_pins / "report1.json")
    assert status == 0, out + err
    group = rows(out)["chain"]
    assert group[1:5] == ["clk_a", "clk_b", "single-bit synchronizer", "1"]
    assert group[8] == "pass"


def test_raw_pin_sampled_by_a_clock_is_not_seen(capsys, stretched_pins):
    # A pin has no launching register, so a synchronizer that samples it raw is in no group.
    status, out, err = run(capsys, stretched_pins / "routed0.json", stretched_pins / "routed0.sdf",
                           stretched_pins / "report0.json")
    assert status == 0, out + err
    assert "chain" not in rows(out)

"""The I/O budget reads the speed grade 8 figures from the installed database and refuses a database that lacks one."""
import json
import os
import sys

import pytest

FLOW = os.path.join(os.path.dirname(__file__), "..")
sys.path.insert(0, FLOW)
import io_budget  # noqa: E402


def installed():
    with open(io_budget.cells_path()) as handle:
        return json.load(handle)


def test_figures_of_the_installed_database():
    device = io_budget.device_figures(installed())
    assert device["pad_in_25"] == (0.826, 0.876)
    assert device["pad_out_25"] == (1.736, 1.766)
    assert device["pad_in_18"] == (1.145, 1.237)
    assert device["pad_out_18"] == (1.441, 1.734)
    assert device["iddr_setup"] == (0.305, 0.305)
    assert device["iddr_hold"] == (0.197, 0.197)
    assert device["oddr_out"] == (0.739, 0.743)


def test_margins():
    margins = io_budget.budgets(io_budget.device_figures(installed()))
    expected = {"rx_setup": 0.545, "rx_hold": 0.653, "rx_pulse": 0.740, "tx_skew": 0.366,
                "host_in_setup": 2.458, "host_in_hold": 2.448, "host_out_setup": 2.523, "host_out_hold": 1.680}
    for name, value in expected.items():
        assert margins[name] == pytest.approx(value, abs=1e-9), name


def test_report_runs(capsys):
    assert io_budget.main([]) == 0
    output = capsys.readouterr().out
    assert "closes for -0.545 <= x <= 0.653" in output
    assert "closes for -1.680 <= y <= 2.448" in output


def damaged(tmp_path, change):
    cells = installed()
    change(cells)
    path = tmp_path / "cells.json"
    path.write_text(json.dumps(cells))
    return str(path)


def drop_setup(cells):
    cells["IOLOGIC:MODE=IDDRX1F"] = [arc for arc in cells["IOLOGIC:MODE=IDDRX1F"] if arc["type"] != "SetupHold"]


@pytest.mark.parametrize("change,expected", [
    (lambda cells: cells.pop("IOLOGIC:MODE=ODDRX1F"), "no cell entry IOLOGIC:MODE=ODDRX1F"),
    (lambda cells: cells.pop("PIO:IOTYPE=LVCMOS18"), "no cell entry PIO:IOTYPE=LVCMOS18"),
    (drop_setup, "has no setup DI/CLK"),
])
def test_missing_figure_fails(tmp_path, capsys, change, expected):
    assert io_budget.main(["--cells", damaged(tmp_path, change)]) == 2
    assert expected in capsys.readouterr().err


def test_missing_file_fails(tmp_path, capsys):
    assert io_budget.main(["--cells", str(tmp_path / "none.json")]) == 2



def test_specification_carries_the_current_figures():
    with open(os.path.join(FLOW, "..", "doc", "specification.rst")) as handle:
        text = handle.read()
    section = text[text.index("Interface timing\n"):text.index("Queues and buffers\n")]
    margins = io_budget.budgets(io_budget.device_figures(installed()))
    for phrase in [f"{margins['rx_setup']:.3f} ns + x", f"{margins['rx_hold']:.3f} ns - x",
                   f"{margins['tx_skew']:.3f} ns - s", f"{margins['host_in_setup']:.3f} + y",
                   f"{margins['host_in_hold']:.3f} - y", f"{margins['host_out_setup']:.3f} - y",
                   f"{margins['host_out_hold']:.3f} + y", "0.826 to 0.876", "1.736 to 1.766", "1.145 to 1.237",
                   "1.441 to 1.734", "0.739 to 0.743", "0.305, 0.197"]:
        assert phrase in section, phrase

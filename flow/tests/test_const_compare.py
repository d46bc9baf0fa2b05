"""flow/const_compare.v against Yosys's own comparison cells: every operator with a constant on
either side, proved equal by SAT over every input, and the map that it replaces seen to fail."""
import os
import shutil
import subprocess

import pytest

FLOW = os.path.join(os.path.dirname(__file__), "..")
MAP = os.path.join(FLOW, "const_compare.v")
OPERATORS = ("<", "<=", ">", ">=")


def design():
    """A 6-bit input compared with constants on both sides, plus the cases left to the default map."""
    lines = []
    for op in OPERATORS:
        for k in (0, 1, 2, 5, 31, 32, 62, 63):
            lines += [f"x {op} 6'd{k}", f"6'd{k} {op} x"]
        for k in (0, 3, 5, 7):
            lines += [f"x {op} 3'd{k}", f"3'd{k} {op} x"]
        lines += [f"x[2:0] {op} 6'd5", f"6'd9 {op} x[2:0]", f"$signed(x) {op} -6'sd3", f"x {op} x_late"]
    body = "\n".join(f"  assign y[{i}] = {line};" for i, line in enumerate(lines))
    source = (f"module cases (input [5:0] x, input [5:0] x_late, output [{len(lines) - 1}:0] y);\n"
              f"{body}\nendmodule\n")
    return source, len(lines)


def prove(tmp_path, mapping):
    assert shutil.which("yosys"), "yosys not on PATH"
    source, _ = design()
    path = tmp_path / "cases.v"
    path.write_text(source)
    script = (f"read_verilog {path}; proc; opt_clean; copy cases gate; rename cases gold; "
              f"techmap -map {mapping} gate; opt_clean; "
              f"tee -o {tmp_path / 'left.txt'} select -count -list gate/t:$lt gate/t:$le gate/t:$gt gate/t:$ge; "
              f"miter -equiv -flatten -make_assert gold gate miter; sat -verify -prove-asserts miter")
    return subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)


def test_map_is_equal_to_the_comparisons(tmp_path):
    result = prove(tmp_path, MAP)
    assert result.returncode == 0, result.stdout + result.stderr
    # Only the wide constants, the signed and the two-variable comparisons keep their cells
    left = (tmp_path / "left.txt").read_text()
    assert f"\n{4 * len(OPERATORS)} objects." in left, left


def test_map_of_yosys_0_69_fails(tmp_path):
    """synth_ecp5 -cmp2softlogic's map inverts the strictness when the constant is on the left."""
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    old = os.path.join(share, "cmp2softlogic.v")
    if not os.path.exists(old):
        pytest.fail(f"{old} not found; this test names the map that flow/const_compare.v replaces")
    result = prove(tmp_path, old)
    assert result.returncode != 0
    assert "proof did fail" in result.stdout + result.stderr

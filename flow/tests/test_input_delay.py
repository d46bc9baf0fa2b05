"""A DELAYG in a named mode reaches the bitstream with that mode's tap count, and a user-defined one keeps its value."""
import os
import re
import shutil
import subprocess


ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases", "io")
SYNTH = os.path.join(ROOT, "flow", "synth.ys")

# nextpnr-ecp5 0.11.1 sets SCLK_CENTERED to 39 taps
CENTERED = "0100111"
USER_DEFINED = "0000101"


def delay_words(tmp_path, script):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed"
    netlist, config = tmp_path / "input_delay.json", tmp_path / "input_delay.config"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang {ROOT}/flow/ecp5_blackbox.sv {CASES}/input_delay.sv --top nic_top; "
                    f"script {script}; write_json {netlist}"], check=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", str(netlist),
                    "--lpf", f"{CASES}/input_delay.lpf", "--textcfg", str(config), "--quiet",
                    "--log", str(tmp_path / "pnr.log")], check=True)
    return sorted(re.findall(r"DELAY\.DEL_VALUE (\d+)", config.read_text()))


def test_synthesis_script_keeps_the_centered_delay(tmp_path):
    assert delay_words(tmp_path, SYNTH) == sorted([CENTERED, USER_DEFINED])


def test_without_the_fix_the_centered_delay_is_lost(tmp_path):
    text = open(SYNTH).read()
    assert "setparam -unset DEL_VALUE" in text
    script = tmp_path / "synth_unfixed.ys"
    script.write_text("\n".join(line for line in text.splitlines() if "setparam -unset DEL_VALUE" not in line))
    assert delay_words(tmp_path, script) == sorted(["0000000", USER_DEFINED])

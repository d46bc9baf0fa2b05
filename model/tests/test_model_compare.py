import io
import os
import subprocess
import sys

from modeltest import MODEL, expect
from compare import compare
from nicmodel import messages

CREDITS = [messages.credit_update(port, 0, 0) for port in range(4)]


def m(beats):
    return "M " + " ".join(f"{beat:016x}" for beat in beats)


def files(tmp_path, expected, captured):
    exp = tmp_path / "case.exp"
    cap = tmp_path / "case.cap"
    exp.write_text("\n".join(expected + [m(c) for c in CREDITS]) + "\n")
    cap.write_text("\n".join(captured + [m(c) for c in CREDITS]) + "\n")
    return str(exp), str(cap)


def run_compare(tmp_path, expected, captured):
    out = io.StringIO()
    code = compare(*files(tmp_path, expected, captured), out=out)
    return code, out.getvalue()


FRAME = "T 0 " + (bytes(range(60)) + b"\x01\x02\x03\x04").hex()
OTHER = "T 0 " + (bytes(range(1, 61)) + b"\x01\x02\x03\x04").hex()
THIRD = "T 0 " + (bytes(range(2, 62)) + b"\x01\x02\x03\x04").hex()
DONE = m(messages.completion(0, 1, 1, 0, 3, 100, 5, 6))
DOWN = m(messages.completion(0, 1, 1, 0x07, 0, 100, 0, 0))
FAIL = m(messages.completion(0, 1, 1, 0x06, 3, 100, 0, 0))


def test_identical_files_match(tmp_path):
    expect(run_compare(tmp_path, [FRAME, DONE], [FRAME, DONE])[0], 0)


def test_frame_difference_names_field(tmp_path):
    changed = bytearray(bytes.fromhex(FRAME[4:]))
    changed[40] ^= 0xFF
    code, text = run_compare(tmp_path, [FRAME], ["T 0 " + changed.hex()])
    expect((code, "byte 40 (TCP sequence number)" in text), (1, True))


def test_tagged_frame_difference_names_shifted_field(tmp_path):
    tagged = bytearray(bytes(range(64)) + b"\x01\x02\x03\x04")
    tagged[12:14] = b"\x81\x00"
    names = []
    for offset in (13, 15, 19, 44):
        changed = bytearray(tagged)
        changed[offset] ^= 0xFF
        text = run_compare(tmp_path, ["T 0 " + tagged.hex()], ["T 0 " + changed.hex()])[1]
        names.append(text.split(f"byte {offset} (")[1].split(")")[0])
    expect(names, ["TPID", "TCI", "IPv4 DSCP/ECN", "TCP sequence number"])


def test_missing_frame_fails(tmp_path):
    expect(run_compare(tmp_path, [FRAME, OTHER], [FRAME])[0], 1)


def test_unparsed_line_fails(tmp_path):
    expect(run_compare(tmp_path, [FRAME], [FRAME, "Z 1 2"])[0], 2)


def test_wrong_beat_count_fails(tmp_path):
    expect(run_compare(tmp_path, [DONE], [DONE + " 0000000000000000"])[0], 2)


def test_missing_file_fails(tmp_path):
    exp, _ = files(tmp_path, [FRAME], [FRAME])
    expect(compare(exp, str(tmp_path / "absent.cap"), out=io.StringIO()), 2)


def test_rgmii_fault_fails(tmp_path):
    expect(run_compare(tmp_path, [FRAME], [FRAME, "F 0 tx_er"])[0], 1)


def test_window_accepts_prefix(tmp_path):
    expected = ["U 0 begin drop", FRAME, OTHER, "U 0 end", THIRD]
    results = [run_compare(tmp_path, expected, captured)[0]
               for captured in ([FRAME, OTHER, THIRD], [FRAME, THIRD], [THIRD],
                                [OTHER, THIRD], [FRAME, OTHER])]
    expect(results, [0, 0, 0, 1, 1])


def test_window_descriptor_completion_may_be_port_down(tmp_path):
    expected = ["U 0 begin drop", DONE, "U 0 end"]
    results = [run_compare(tmp_path, expected, [captured])[0] for captured in (DONE, DOWN, FAIL)]
    expect(results, [0, 0, 1])


def test_window_descriptor_completion_may_lose_its_digests(tmp_path):
    c1 = (7 << 56) | (1 << 48) | (1122 << 16)
    full = m(messages.completion(0, 1, 1, 0, 3, 100, 0x1234, c1))
    lost = m(messages.completion(0, 1, 1, 0, 3, 100, 0, c1 & ~(3 << 56)))
    moved = m(messages.completion(0, 1, 1, 0, 3, 100, 0, (4 << 56) | (1 << 48) | (1162 << 16)))
    half = m(messages.completion(0, 1, 1, 0, 3, 100, 0x1234, c1 & ~(3 << 56)))
    results = [run_compare(tmp_path, ["U 0 begin drop", full, "U 0 end"], [captured])[0]
               for captured in (full, lost, moved, half)]
    expect(results + [run_compare(tmp_path, [full], [lost])[0]], [0, 0, 1, 1, 1])


def test_host_window_allows_lost_completion(tmp_path):
    results = [run_compare(tmp_path, ["U 0 begin " + kind, DONE, "U 0 end"], [])[0]
               for kind in ("host", "drop")]
    expect(results, [0, 1])


def test_timeout_window_loses_the_tail_of_the_completions(tmp_path):
    second = m(messages.completion(0, 1, 1, 0, 4, 100, 5, 6))
    expected = ["U 0 begin timeout", DONE, second, "U 0 end"]
    results = [run_compare(tmp_path, expected, captured)[0]
               for captured in ([DONE, second], [DONE], [], [DOWN], [second], [FAIL])]
    expect(results, [0, 0, 0, 0, 1, 1])


def test_window_received_frame_may_be_cut_with_zero_beats(tmp_path):
    header = (0x8 << 60) | (3 << 36) | 20
    whole = m([header, 0x1111, 0x2222, 0x3333])
    expected = ["U 0 begin drop", whole, "U 0 end"]
    results = [run_compare(tmp_path, expected if window else expected[1:2], [captured])[0]
               for window, captured in ((True, whole), (True, m([header, 0x1111, 0, 0])),
                                        (True, m([header, 0, 0, 0])), (True, m([header, 0x1111, 0, 0x3333])),
                                        (True, m([header, 0x1111, 0x2222, 0x4444])),
                                        (False, m([header, 0x1111, 0, 0])))]
    expect(results, [0, 0, 0, 1, 1, 1])


def test_last_credit_update_must_match(tmp_path):
    exp, cap = files(tmp_path, [], [])
    with open(cap, "a") as handle:
        handle.write(m(messages.credit_update(2, 1, 0)) + "\n")
    expect(compare(exp, cap, out=io.StringIO()), 1)


def test_command_line_exit_codes(tmp_path):
    exp, cap = files(tmp_path, [FRAME], [OTHER])
    script = os.path.join(MODEL, "compare.py")
    codes = [subprocess.run([sys.executable, script, exp, path], capture_output=True).returncode
             for path in (exp, cap)]
    expect(codes, [0, 1])

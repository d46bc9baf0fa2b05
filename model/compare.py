#!/usr/bin/env python3
"""Compares a model's expected output (.exp) with a testbench capture (.cap)."""

import sys
from functools import lru_cache

PORT_DOWN = 0x07

FRAME_FIELDS = [
    (0, 6, "destination MAC"), (6, 12, "source MAC"), (12, 14, "EtherType"),
    (14, 15, "IPv4 version/IHL"), (15, 16, "IPv4 DSCP/ECN"), (16, 18, "IPv4 total length"),
    (18, 20, "IPv4 identification"), (20, 22, "IPv4 flags/fragment"), (22, 23, "IPv4 TTL"),
    (23, 24, "IPv4 protocol"), (24, 26, "IPv4 header checksum"), (26, 30, "IPv4 source"),
    (30, 34, "IPv4 destination"), (34, 36, "TCP source port"), (36, 38, "TCP destination port"),
    (38, 42, "TCP sequence number"), (42, 46, "TCP ack number"), (46, 47, "TCP data offset"),
    (47, 48, "TCP flags"), (48, 50, "TCP window"), (50, 52, "TCP checksum"),
    (52, 54, "TCP urgent pointer"),
]


class ParseError(Exception):
    pass


class Item:
    def __init__(self, stream, value, number, window=None):
        self.stream = stream
        self.value = value
        self.number = number
        self.window = window


def _hex(text, number, digits=None):
    try:
        if digits is not None and len(text) != digits:
            raise ValueError
        return int(text, 16)
    except ValueError:
        raise ParseError(f"line {number}: bad hex field {text!r}")


def message_stream(beats, number):
    kind = beats[0] >> 60
    port = (beats[0] >> 58) & 3
    count = (beats[0] >> 36) & 0xFFF
    if len(beats) != count + 1:
        raise ParseError(f"line {number}: header announces {count} payload beats, "
                         f"line has {len(beats) - 1}")
    if kind == 0x9:
        completion_kind = (beats[0] >> 32) & 0xF
        if completion_kind == 0xE:
            return ("configuration completions",)
        if completion_kind == 0xF:
            return ("record completions", port)
        return ("descriptor completions", port)
    if kind == 0x8:
        return ("received frames", port)
    if kind == 0xB:
        return ("register read data",)
    if kind == 0xA:
        return ("credit updates", port)
    raise ParseError(f"line {number}: unknown upstream message type {kind:#x}")


def parse(path, expected):
    streams = {}
    windows = {}
    faults = []
    with open(path) as handle:
        text = handle.read()
    for number, raw in enumerate(text.splitlines(), start=1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        letter = fields[0]
        if letter == "T" and len(fields) == 3:
            port = _hex(fields[1], number)
            try:
                frame = bytes.fromhex(fields[2])
            except ValueError:
                raise ParseError(f"line {number}: bad frame hex")
            key = ("frames", port)
            value = frame
        elif letter == "M" and len(fields) >= 2:
            beats = [_hex(field, number, 16) for field in fields[1:]]
            key = message_stream(beats, number)
            value = tuple(beats)
        elif letter == "D" and not expected and len(fields) == 4:
            continue
        elif letter == "F" and not expected and len(fields) >= 2:
            faults.append(f"line {number}: RGMII fault: {line}")
            continue
        elif letter == "U" and expected and len(fields) >= 3:
            port = _hex(fields[1], number)
            if fields[2] == "begin" and len(fields) == 4 and fields[3] in ("drop", "host", "timeout"):
                if port in windows:
                    raise ParseError(f"line {number}: window already open on port {port}")
                windows[port] = (number, fields[3])
                continue
            if fields[2] == "end" and len(fields) == 3 and port in windows:
                del windows[port]
                continue
            raise ParseError(f"line {number}: bad window line")
        else:
            raise ParseError(f"line {number}: unparsed line: {line[:60]}")
        window = windows.get(key[1]) if len(key) > 1 else None
        streams.setdefault(key, []).append(Item(key, value, number, window))
    if windows:
        raise ParseError(f"window left open on port {sorted(windows)[0]}")
    return streams, faults


def frame_field(offset, frame):
    if offset >= len(frame) - 4:
        return "FCS"
    if frame[12:14] == b"\x81\x00" and offset >= 12:
        if offset < 16:
            return "TPID" if offset < 14 else "TCI"
        offset -= 4
    for start, end, name in FRAME_FIELDS:
        if start <= offset < end:
            return name
    return "TCP payload"


def message_field(beat, bit):
    if beat == 0:
        for high, low, name in ((63, 60, "type"), (59, 58, "port"), (57, 48, "connection"),
                                (47, 36, "payload beats"), (35, 32, "kind"), (31, 24, "status"),
                                (23, 16, "sequence"), (15, 0, "bytes/length")):
            if low <= bit <= high:
                return name
    return f"payload beat {beat}"


def describe(expected, captured, index):
    if expected is None:
        return f"item {index + 1} (capture line {captured.number}) is not expected"
    if captured is None:
        return f"item {index + 1} (expected line {expected.number}) is missing from the capture"
    where = f"item {index + 1} (expected line {expected.number}, capture line {captured.number})"
    a, b = expected.value, captured.value
    if isinstance(a, bytes):
        offset = next((i for i in range(min(len(a), len(b))) if a[i] != b[i]), None)
        if offset is None:
            return f"{where}: frame of {len(b)} bytes, expected {len(a)}"
        return (f"{where}: first difference at byte {offset} ({frame_field(offset, a)}): "
                f"{b[offset]:02x}, expected {a[offset]:02x}")
    beat = next((i for i in range(min(len(a), len(b))) if a[i] != b[i]), None)
    if beat is None:
        return f"{where}: {len(b)} beats, expected {len(a)}"
    bit = (a[beat] ^ b[beat]).bit_length() - 1
    return (f"{where}: beat {beat} ({message_field(beat, bit)}): {b[beat]:016x}, "
            f"expected {a[beat]:016x}")


def loosely_equal(stream, expected, captured):
    if expected.value == captured.value:
        return True
    if stream == "record completions" and len(expected.value) == 3 == len(captured.value):
        return (expected.value[:2] == captured.value[:2]
                and (expected.value[2] | 1) == (captured.value[2] | 1))
    # A receive reset finishes a frame message already on the bus with zero beats.
    if stream == "received frames" and len(expected.value) == len(captured.value) > 1 \
            and expected.value[0] == captured.value[0]:
        cut = next(index for index in range(1, len(captured.value))
                   if captured.value[index] != expected.value[index])
        return not any(captured.value[cut:])
    if stream == "descriptor completions" and len(captured.value) == 3:
        header = captured.value[0]
        same = (header & ~(0xFFFF << 16)) == (expected.value[0] & ~(0xFFFF << 16))
        if same and ((header >> 24) & 0xFF) == PORT_DOWN:
            return True
        # taken before the drop, with the digests lost in the data path
        return (len(expected.value) == 3 and header == expected.value[0] and captured.value[1] == 0
                and captured.value[2] == expected.value[2] & ~(3 << 56))
    return False


def match_stream(stream, expected, captured):
    """Returns None on a match, else the pair of items that first differ."""
    furthest = [(-1, -1, None, None)]

    def note(i, c):
        if c > furthest[0][0] or (c == furthest[0][0] and i > furthest[0][1]):
            furthest[0] = (c, i, expected[i] if i < len(expected) else None,
                           captured[c] if c < len(captured) else None)

    # windows make the match a search, so report the point the search got furthest

    def group_end(i):
        j = i
        while j < len(expected) and expected[j].window == expected[i].window:
            j += 1
        return j

    @lru_cache(maxsize=None)
    def walk(i, c):
        while i < len(expected) and expected[i].window is None:
            if c >= len(captured) or captured[c].value != expected[i].value:
                note(i, c)
                return False
            i += 1
            c += 1
        if i == len(expected):
            if c == len(captured):
                return True
            note(i, c)
            return False
        item = expected[i]
        if c < len(captured) and loosely_equal(stream, item, captured[c]) and walk(i + 1, c + 1):
            return True
        if stream == "descriptor completions":
            if item.window[1] == "host" and walk(i + 1, c):
                return True
            # a drain time-out loses whatever had not left when the host stopped granting
            if item.window[1] == "timeout" and walk(group_end(i), c):
                return True
        elif walk(group_end(i), c):
            return True
        note(i, c)
        return False

    sys.setrecursionlimit(max(10000, 4 * (len(expected) + len(captured)) + 100))
    if walk(0, 0):
        return None
    return furthest[0][2], furthest[0][3], furthest[0][0]


def compare(expected_path, captured_path, out=sys.stdout):
    try:
        expected, _ = parse(expected_path, True)
        captured, faults = parse(captured_path, False)
    except (OSError, ParseError) as error:
        print(f"compare: {error}", file=out)
        return 2

    problems = list(faults)
    for key in sorted(set(expected) | set(captured), key=str):
        name = " ".join(str(part) for part in key)
        want = expected.get(key, [])
        got = captured.get(key, [])
        if key[0] == "credit updates":
            if not got:
                problems.append(f"{name}: no credit update captured")
            elif not want:
                problems.append(f"{name}: credit update on a port the model does not expect")
            elif got[-1].value != want[-1].value:
                problems.append(f"{name}: last credit update {got[-1].value[1]:016x}, "
                                f"expected {want[-1].value[1]:016x}")
            continue
        result = match_stream(key[0], want, got)
        if result is not None:
            problems.append(f"{name}: {describe(*result)}")
    for port in range(4):
        if ("credit updates", port) not in expected:
            problems.append(f"credit updates {port}: missing from the expected output")

    if problems:
        for problem in problems:
            print(problem, file=out)
        print(f"compare: {len(problems)} difference(s)", file=out)
        return 1
    print("compare: match", file=out)
    return 0


def main(argv):
    if len(argv) != 3:
        print("usage: compare.py NAME.exp NAME.cap", file=sys.stderr)
        return 2
    return compare(argv[1], argv[2])


if __name__ == "__main__":
    sys.exit(main(sys.argv))

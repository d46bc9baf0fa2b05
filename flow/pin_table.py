#!/usr/bin/env python3
"""Writes the bank and pin tables of doc/pin_plan.rst from the LPF, the top-level ports and the device database."""
import argparse
import os
import re
import sys

from devicedb import PACKAGE, load_pins

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
LPF = os.path.join(ROOT, "constraints", "nic.lpf")
TOP = os.path.join(ROOT, "rtl", "top", "nic_top.sv")
DOCUMENT = os.path.join(ROOT, "doc", "pin_plan.rst")

STANDARD_VCCIO = {"LVCMOS18": "1.8 V", "LVCMOS25": "2.5 V", "LVCMOS33": "3.3 V"}
DIRECTION = {"input": "in", "output": "out", "inout": "inout"}

# What the pad keeps when the LPF sets nothing. These are the fuse defaults of the
# Trellis PIC tiles, except the pull of a BB pad, which synthesis sets to NONE.
DEFAULT_DRIVE = "--"
DEFAULT_SLEW = "SLOW"
DEFAULT_TERMINATION = "OFF"

BEGIN = ".. begin generated {name} table"
END = ".. end generated {name} table"


class PinTableError(Exception):
    pass


def read_lpf(path):
    locate, settings = {}, {}
    patterns = {
        "locate": re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"\s*;$'),
        "iobuf": re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"\s+((?:\w+=\w+\s*)+);$'),
        "frequency": re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+[\d.]+\s+MHZ\s*;$'),
    }
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            for kind, pattern in patterns.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                raise PinTableError(f"{path} line {number}: not understood: {line}")
            if kind == "locate":
                if match.group(1) in locate:
                    raise PinTableError(f"{path} line {number}: {match.group(1)} located twice")
                locate[match.group(1)] = match.group(2)
            elif kind == "iobuf":
                pairs = dict(item.split("=") for item in match.group(2).split())
                settings.setdefault(match.group(1), {}).update(pairs)
    return locate, settings


def read_directions(path):
    directions = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
    with open(path) as handle:
        text = handle.read()
    header = text[text.index("module nic_top"):text.index(");")]
    for line in header.splitlines():
        match = declaration.match(line)
        if not match:
            continue
        kind, high, low, name = match.groups()
        if high is None:
            directions[name] = DIRECTION[kind]
        else:
            for index in range(int(low), int(high) + 1):
                directions[f"{name}[{index}]"] = DIRECTION[kind]
    if not directions:
        raise PinTableError(f"{path}: no ports of nic_top found")
    return directions


def bank_edges(pins):
    last_row = max(pin["row"] for pin in pins.values())
    last_col = max(pin["col"] for pin in pins.values())
    edges = {}
    for bank in sorted({pin["bank"] for pin in pins.values()}):
        members = [pin for pin in pins.values() if pin["bank"] == bank]
        rows = [pin["row"] for pin in members]
        cols = [pin["col"] for pin in members]
        if all(row == 0 for row in rows):
            side, half = "top", "left" if sum(cols) / len(cols) < last_col / 2 else "right"
        elif all(row == last_row for row in rows):
            side, half = "bottom", "left" if sum(cols) / len(cols) < last_col / 2 else "right"
        elif all(col == 0 for col in cols):
            side, half = "left", "upper" if sum(rows) / len(rows) < last_row / 2 else "lower"
        elif all(col == last_col for col in cols):
            side, half = "right", "upper" if sum(rows) / len(rows) < last_row / 2 else "lower"
        else:
            raise PinTableError(f"bank {bank} is not on one edge")
        edges[bank] = (side, half)
    sides = [side for side, _ in edges.values()]
    return {bank: side if sides.count(side) == 1 else f"{side}, {half}" for bank, (side, half) in edges.items()}


def plan(lpf_path=LPF, top_path=TOP):
    pins = load_pins()
    locate, settings = read_lpf(lpf_path)
    directions = read_directions(top_path)

    rows = []
    used = {}
    for signal, site in locate.items():
        if site not in pins:
            raise PinTableError(f"{signal}: site {site} is not a {PACKAGE} pin")
        if site in used:
            raise PinTableError(f"{signal}: site {site} already used by {used[site]}")
        if signal not in directions:
            raise PinTableError(f"{signal}: not a port of nic_top")
        options = settings.get(signal, {})
        if options.get("IO_TYPE") not in STANDARD_VCCIO:
            raise PinTableError(f"{signal}: IO_TYPE {options.get('IO_TYPE')} not known here")
        used[site] = signal
        direction = directions[signal]
        rows.append({
            "site": site, "bank": pins[site]["bank"], "function": pins[site]["function"],
            "signal": signal, "direction": direction, "io_type": options["IO_TYPE"],
            "drive": options.get("DRIVE", DEFAULT_DRIVE),
            "slew": options.get("SLEWRATE", DEFAULT_SLEW),
            "pull": options.get("PULLMODE", "NONE" if direction == "inout" else "DOWN"),
            "termination": options.get("TERMINATION", DEFAULT_TERMINATION),
        })
    missing = sorted(set(directions) - set(locate))
    if missing:
        raise PinTableError("ports without a LOCATE: " + ", ".join(missing))

    for site, pin in pins.items():
        if site not in used:
            rows.append({"site": site, "bank": pin["bank"], "function": pin["function"], "signal": ""})
    return pins, rows


def ball_key(site):
    match = re.match(r"([A-Z]+)(\d+)$", site)
    return (len(match.group(1)), match.group(1), int(match.group(2)))


def simple_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def bank_table(pins, rows):
    edges = bank_edges(pins)
    body = []
    totals = [0, 0, 0]
    for bank in sorted(edges):
        members = [row for row in rows if row["bank"] == bank]
        taken = [row for row in members if row["signal"]]
        standards = sorted({row["io_type"] for row in taken})
        if len(standards) > 1:
            raise PinTableError(f"bank {bank} mixes {', '.join(standards)}")
        standard = standards[0] if standards else "--"
        vccio = STANDARD_VCCIO.get(standard, "--")
        counts = [len(members), len(taken), len(members) - len(taken)]
        totals = [total + count for total, count in zip(totals, counts)]
        body.append([str(bank), edges[bank], vccio, standard] + [str(count) for count in counts])
    body.append(["all", "", "", ""] + [str(total) for total in totals])
    return simple_table(["Bank", "Edge", "VCCIO", "IO_TYPE", "Pins", "Used", "Free"], body)


def pin_table(rows):
    order = {row["signal"]: index for index, row in enumerate(rows) if row["signal"]}
    ordered = sorted(rows, key=lambda row: (row["bank"], 0 if row["signal"] else 1,
                                            order.get(row["signal"], 0), ball_key(row["site"])))
    body = []
    for row in ordered:
        if row["signal"]:
            body.append([row["site"], str(row["bank"]), row["function"] or "--", row["signal"], row["direction"],
                         row["io_type"], row["drive"], row["slew"], row["pull"], row["termination"]])
        else:
            body.append([row["site"], str(row["bank"]), row["function"] or "--", "free", "", "", "", "", "", ""])
    return simple_table(["Ball", "Bank", "Function", "Signal", "Dir", "IO_TYPE", "Drive", "Slew", "Pull", "Term"],
                        body)


def render(lpf_path=LPF, top_path=TOP):
    pins, rows = plan(lpf_path, top_path)
    return {"bank": bank_table(pins, rows), "pin": pin_table(rows)}


def splice(document, tables):
    lines = document.split("\n")
    for name, table in tables.items():
        begin, end = BEGIN.format(name=name), END.format(name=name)
        if lines.count(begin) != 1 or lines.count(end) != 1:
            raise PinTableError(f"document needs exactly one '{begin}' and one '{end}' line")
        first, last = lines.index(begin), lines.index(end)
        if last < first:
            raise PinTableError(f"'{end}' comes before '{begin}'")
        lines[first + 1:last] = [""] + table + [""]
    return "\n".join(lines)


def main(arguments=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default=LPF)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--document", default=DOCUMENT)
    parser.add_argument("--check", action="store_true", help="compare with the document instead of writing it")
    options = parser.parse_args(arguments)
    try:
        with open(options.document) as handle:
            document = handle.read()
        updated = splice(document, render(options.lpf, options.top))
    except (PinTableError, OSError, ValueError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 2
    if options.check:
        if updated != document:
            print(f"pin_table: FAIL, the tables in {options.document} differ from {options.lpf}", file=sys.stderr)
            return 1
        print(f"pin_table: PASS, {options.document} matches {options.lpf}")
        return 0
    with open(options.document, "w") as handle:
        handle.write(updated)
    return 0


if __name__ == "__main__":
    sys.exit(main())

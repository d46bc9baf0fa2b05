#!/usr/bin/env python3
"""Planted faults: draws rows into the mutant table and checks that every row is caught."""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each target file and the check that must catch a fault in it
CHECKS = {
    "rtl/port/crc32c.sv": "bash tb/unit/run.sh crc32c",
    "rtl/port/pdu_builder.sv": "bash tb/unit/run.sh pdu_builder",
    "rtl/mac/eth_fcs.sv": "bash tb/unit/run.sh eth_fcs",
    "rtl/mac/inet_checksum.sv": "bash tb/unit/run.sh inet_checksum",
    "rtl/mac/segmenter.sv": "bash tb/unit/run.sh segmenter",
    "rtl/ctx/secded72.sv": "bash tb/unit/run.sh secded72",
    "rtl/crypto/ghash.sv": "bash tb/unit/run.sh ghash",
    "rtl/port/tx_sequencer.sv": " && ".join(f"bash tb/top/run_case.sh tests/cases/{name}.case" for name in
                                            ("smoke_bad_descriptors", "tag_bad_vlan", "tag_mixed_port",
                                             "tag_mss_write_racing_open", "smoke_control_close_notify",
                                             "smoke_control_release")),
    "rtl/ctx/ctx_store.sv": "bash tb/unit/run.sh ctx_store",
    "rtl/port/channel_pkg.sv": " && ".join(f"bash tb/top/run_case.sh tests/cases/{name}.case" for name in
                                           ("tag_bad_vlan", "tag_raw_frames")),
    "rtl/host/host_if.sv": "bash tb/top/run_case.sh tests/cases/smoke_drop_gate_descriptor.case",
    "rtl/common/handshake_sync.sv": "bash tb/unit/run.sh crossings",
    "rtl/common/async_fifo.sv": "bash tb/unit/run.sh async_fifo",
    "constraints/nic.lpf": "python3 flow/check_lpf.py constraints/nic.lpf",
}

# Fixed list of operators: name, pattern, replacement, the kind of file it applies to
OPERATORS = [
    ("eq_to_ne", r"==", "!=", "rtl"),
    ("ne_to_eq", r"!=", "==", "rtl"),
    ("and_to_or", r"(?<![&|])&(?![&|])", "|", "rtl"),
    ("or_to_and", r"(?<![&|])\|(?![&|])", "&", "rtl"),
    ("xor_to_or", r"\^", "|", "rtl"),
    ("plus_to_minus", r"(?<!\+)\+(?![+:])", "-", "rtl"),
    ("drop_not", r"~(?=[\w(])", "", "rtl"),
    ("hex_digit_flip", r"(?<='h)[0-9a-fA-F]", None, "rtl"),
    ("iotype_swap", r"IO_TYPE=LVCMOS(18|25|33)", None, "lpf"),
    ("frequency_change", r'(?<=" )\d+(?= MHZ)', None, "lpf"),
    ("site_to_plain", r'(?<=SITE ")[A-Z]+\d+(?=")', None, "lpf"),
    # a conditional that always takes its else value, such as a field replaced by its default
    ("cond_to_false", r"(?<![?])\?(?![?])", " && 1'b0 ?", "rtl"),
]

HEADER = "id\tfile\tline_text\toperator\toccurrence\treplacement\tnote\n"


def comment_free(line):
    return line.split("//", 1)[0] if not line.lstrip().startswith("#") else ""


def replacement_for(name, match_text, rng):
    if name == "hex_digit_flip":
        return "%x" % ((int(match_text, 16) + 1 + rng.randrange(14)) % 16)
    if name == "iotype_swap":
        return {"IO_TYPE=LVCMOS18": "IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS25": "IO_TYPE=LVCMOS33",
                "IO_TYPE=LVCMOS33": "IO_TYPE=LVCMOS18"}[match_text]
    if name == "frequency_change":
        return str(int(match_text) + 25)
    if name == "site_to_plain":
        return "R1"
    raise ValueError(name)


def read_table(path):
    rows = []
    if path.exists():
        for number, line in enumerate(path.read_text().splitlines()[1:], 2):
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit(f"mutants: {path}:{number}: expected 7 fields")
            rows.append(dict(zip(HEADER.strip().split("\t"), fields)))
    return rows


def draw(table, count, seed, files):
    rng = random.Random(seed)
    rows = read_table(table)
    taken = {(r["file"], r["line_text"], r["operator"], r["occurrence"]) for r in rows}
    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    added = 0
    attempts = 0
    while added < count and attempts < 10000:
        attempts += 1
        name = rng.choice(files)
        kind = "lpf" if name.endswith(".lpf") else "rtl"
        lines = [l for l in (ROOT / name).read_text().splitlines() if comment_free(l).strip()]
        line = rng.choice(lines)
        candidates = [op for op in OPERATORS if op[3] == kind and re.search(op[1], comment_free(line))]
        if not candidates:
            continue
        op = rng.choice(candidates)
        matches = list(re.finditer(op[1], comment_free(line)))
        occurrence = rng.randrange(len(matches))
        text = line.strip()
        if sum(1 for l in lines if l.strip() == text) != 1:
            continue
        key = (name, text, op[0], str(occurrence))
        if key in taken:
            continue
        replacement = op[2] if op[2] is not None else replacement_for(op[0], matches[occurrence].group(0), rng)
        rows.append({"id": f"M{next_id}", "file": name, "line_text": text, "operator": op[0],
                     "occurrence": str(occurrence), "replacement": replacement, "note": ""})
        taken.add(key)
        next_id += 1
        added += 1
    with open(table, "w") as handle:
        handle.write(HEADER)
        for row in rows:
            handle.write("\t".join(row[k] for k in HEADER.strip().split("\t")) + "\n")
    print(f"mutants: drew {added} rows into {table}")


def apply(row, tree):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, l in enumerate(lines) if l.strip() == row["line_text"]]
    if len(hits) != 1:
        return f"line not found once ({len(hits)} hits): the row must follow its line"
    op = next(o for o in OPERATORS if o[0] == row["operator"])
    line = lines[hits[0]]
    code = comment_free(line)
    matches = list(re.finditer(op[1], code))
    occurrence = int(row["occurrence"])
    if occurrence >= len(matches):
        return "operator no longer applies to the line"
    match = matches[occurrence]
    lines[hits[0]] = line[:match.start()] + row["replacement"] + line[match.end():]
    path.write_text("".join(lines))
    return None


def copy_tree(files, tree):
    for name in files:
        source = ROOT / name
        if source.is_file():
            target = tree / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    (tree / "build").mkdir(parents=True, exist_ok=True)
    return tree


def check_tree(files, check, row=None):
    """Runs one check in a fresh copy of the tree, with the row's fault applied if given."""
    with tempfile.TemporaryDirectory() as temp:
        tree = copy_tree(files, Path(temp) / "tree")
        if row is not None:
            problem = apply(row, tree)
            if problem:
                return problem, None
        try:
            result = subprocess.run(check, shell=True, cwd=tree, capture_output=True, text=True,
                                    timeout=1800)
        except subprocess.TimeoutExpired:
            return "check timed out after 1,800 s", None
    return None, result


def run(table, only, jobs):
    rows = read_table(table)
    if len(rows) < 3:
        sys.exit("mutants: fewer than three rows in the table")
    failures = 0
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT, check=True,
                           capture_output=True, text=True).stdout.split()

    # Every check must pass on the unchanged tree, or a caught fault proves nothing. Each run
    # works in its own copy of the tree, so they go side by side.
    checks = sorted({CHECKS.get(r["file"]) for r in rows if CHECKS.get(r["file"])})
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        baselines = list(pool.map(lambda check: check_tree(files, check), checks))
    for check, (problem, result) in zip(checks, baselines):
        if problem or result.returncode != 0:
            print(f"baseline: FAIL, '{check}' fails on the unchanged tree" + (f" ({problem})" if problem else ""))
            if result is not None:
                print(result.stdout[-2000:] + result.stderr[-2000:])
            sys.exit(1)
        print(f"baseline: '{check}' passes on the unchanged tree")

    chosen = [r for r in rows if not only or r["id"] in only]
    runnable = [r for r in chosen if not r["note"].startswith("equivalent") and CHECKS.get(r["file"])]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = dict(zip([r["id"] for r in runnable],
                            pool.map(lambda r: check_tree(files, CHECKS[r["file"]], r), runnable)))
    for row in chosen:
        if row["note"].startswith("equivalent"):
            print(f"{row['id']}: listed as equivalent, not run ({row['note']})")
            continue
        check = CHECKS.get(row["file"])
        if check is None:
            print(f"{row['id']}: FAIL, no check for {row['file']}")
            failures += 1
            continue
        problem, result = outcomes[row["id"]]
        if problem:
            print(f"{row['id']}: FAIL, {problem}")
            failures += 1
        elif result.returncode == 0:
            print(f"{row['id']}: FAIL, {row['operator']} in {row['file']} not caught by '{check}'")
            failures += 1
        else:
            print(f"{row['id']}: caught by '{check}' ({row['operator']} in {row['file']})")
    print(f"{len(chosen) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, default=ROOT / "tests" / "mutants.tsv")
    parser.add_argument("--draw", type=int, default=0, help="add this many rows, then stop")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--files", nargs="*", default=sorted(CHECKS))
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=max(1, min(8, (os.cpu_count() or 2) - 2)))
    args = parser.parse_args()
    if args.draw:
        draw(args.table, args.draw, args.seed, args.files)
    else:
        run(args.table, set(args.only), args.jobs)


if __name__ == "__main__":
    main()

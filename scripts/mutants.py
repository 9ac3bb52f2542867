#!/usr/bin/env python3
"""Planted faults: draw rows into the fault table, and run every row.

Each row names a file, the text of one line (its anchor), a fault operator
and the check that must catch it. A run copies the tree, applies one fault,
runs the check and expects it to fail.
"""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.csv"
FIELDS = ["id", "file", "anchor", "operator", "check", "status"]


def sized_plus_one(m):
    return f"{m.group(1)}'d{int(m.group(2)) + 1}"


# operator name -> (pattern, replacement); applied to the first match on the line
OPERATORS = {
    "eq-to-ne": (re.compile(r"(?<![=!<>])==(?!=)"), "!="),
    "ne-to-eq": (re.compile(r"!=(?!=)"), "=="),
    "and-to-or": (re.compile(r"&&"), "||"),
    "or-to-and": (re.compile(r"\|\|"), "&&"),
    "plus-to-minus": (re.compile(r"(?<=\s)\+(?=\s)"), "-"),
    "minus-to-plus": (re.compile(r"(?<=\s)-(?=\s)"), "+"),
    "lt-to-le": (re.compile(r"(?<=\s)<(?=\s)"), "<="),
    "invert-if": (re.compile(r"\bif \((.*)\)\s*(begin)?\s*$"), r"if (!(\1)) \2"),
    "sized-constant-plus-one": (re.compile(r"(\d+)'d(\d+)"), sized_plus_one),
    "true-to-false": (re.compile(r"1'b1"), "1'b0"),
    "lpf-frequency-half": (re.compile(r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([\d.]+) MHz"),
                           lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHz"),
    "lpf-iotype-lvcmos": (re.compile(r"IO_TYPE=LVDS"), "IO_TYPE=LVCMOS25"),
}

# A fault is caught once one test fails, so the testbench runs stop there.
# The named test lists are tests of the short set: a row's check runs the
# ones that reach its fault, so that a row takes one build and a few tests
# rather than the whole set.
CHECKS = {
    "tb-short": ["scripts/run_tb.sh", "--variant", "A", "--set", "short", "--stop-at-failure"],
    "tb-send": ["scripts/run_tb.sh", "--variant", "A", "--test", "send_a_short", "--test", "send_b_short",
                "--stop-at-failure"],
    "tb-stamps": ["scripts/run_tb.sh", "--variant", "A", "--test", "stamp_traffic", "--test", "stamp_backpressure",
                  "--test", "stamp_plain", "--stop-at-failure"],
    "tb-short-B": ["scripts/run_tb.sh", "--variant", "B", "--set", "short", "--stop-at-failure"],
    "tb-clock": ["scripts/run_tb.sh", "--variant", "A", "--test", "stamp_core_reset", "--test", "stamp_registers",
                 "--test", "stamp_rollover", "--stop-at-failure"],
    "constraints": ["python3", "scripts/check_constraints.py"],
    "lint": ["scripts/lint.sh", "A"],
    "unit-rx": ["bash", "-c", "make -C tb/unit/rx test BUILD=$BUILD_DIR/rx"],
    "unit-clock": ["bash", "-c", "make -C tb/unit/clock test BUILD=$BUILD_DIR/clock"],
    "unit-gather": ["bash", "-c", "make -C tb/unit/gather test BUILD=$BUILD_DIR/gather"],
}


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as f:
        return list(csv.DictReader(f))


def write_table(rows):
    with TABLE.open("w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def apply(text, anchor, operator):
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == anchor]
    if len(hits) != 1:
        raise ValueError(f"anchor found {len(hits)} times: {anchor!r}")
    pattern, replacement = OPERATORS[operator]
    line = lines[hits[0]]
    changed = pattern.sub(replacement, line, count=1)
    if changed == line:
        raise ValueError(f"operator {operator} does not apply to {anchor!r}")
    lines[hits[0]] = changed
    return "\n".join(lines)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    candidates = []
    for path in sorted(ROOT.glob(args.glob)):
        text = path.read_text()
        stripped = [l.strip() for l in text.split("\n")]
        for line in stripped:
            if not line or line.startswith("//") or stripped.count(line) != 1:
                continue
            for name, (pattern, _) in OPERATORS.items():
                if name.startswith("lpf") != path.suffix.endswith("lpf"):
                    continue
                if pattern.search(line):
                    candidates.append((path.relative_to(ROOT).as_posix(), line, name))
    taken = {(r["file"], r["anchor"], r["operator"]) for r in rows}
    candidates = [c for c in candidates if c not in taken]
    if len(candidates) < args.count:
        sys.exit(f"mutants: only {len(candidates)} candidate lines under {args.glob}")
    next_id = 1 + max((int(r["id"]) for r in rows), default=0)
    for file, anchor, operator in rng.sample(candidates, args.count):
        rows.append(dict(id=next_id, file=file, anchor=anchor, operator=operator,
                         check=args.check, status="active"))
        print(f"drew {next_id}: {file}: {operator}: {anchor}")
        next_id += 1
    write_table(rows)


def run_row(row, args):
    """Plant one fault in a copy of the tree and run its check; True when caught."""
    with tempfile.TemporaryDirectory(prefix=f"mutant{row['id']}-", dir=args.work) as tmp:
        copy = Path(tmp) / "tree"
        shutil.copytree(ROOT, copy, ignore=shutil.ignore_patterns(".git", "build"), symlinks=False)
        target = copy / row["file"]
        try:
            target.write_text(apply(target.read_text(), row["anchor"], row["operator"]))
        except (ValueError, FileNotFoundError) as error:
            return False, f"mutant {row['id']}: cannot apply: {error}"
        # The check runs as from a shell. With the calling make's -k and job
        # slots a unit check went on building after its first failure.
        env = {name: value for name, value in os.environ.items()
               if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
        env["BUILD_DIR"] = str(Path(tmp) / "build")
        env["ANTWREN_BUILD_ID"] = args.build_id
        start = time.time()
        # own session, so that a time-out ends the simulations too
        command = list(CHECKS[row["check"]])
        if args.tb_jobs and command[0] == "scripts/run_tb.sh":
            command += ["--jobs", str(args.tb_jobs)]
        process = subprocess.Popen(command, cwd=copy, env=env, stdout=subprocess.DEVNULL,
                                   stderr=subprocess.DEVNULL, start_new_session=True)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return False, f"mutant {row['id']}: check {row['check']} timed out after {args.timeout} s"
        caught = code != 0
        return caught, (f"mutant {row['id']} {row['operator']} in {row['file']}: "
                        f"{'caught' if caught else 'MISSED'} by {row['check']} in {time.time() - start:.0f} s")


def run(args):
    rows = [r for r in read_table() if r["status"] == "active"]
    if len(rows) < 3:
        print(f"mutants: the table has {len(rows)} active rows, at least 3 are needed", file=sys.stderr)
        return 1
    if not any(r["file"].startswith("constraints/") or r["file"].startswith("flow/") for r in rows):
        print("mutants: no row plants a fault in constraints or flow settings", file=sys.stderr)
        return 1

    # The copies have no .git, so without the commit every testbench check
    # failed to compile and each row looked caught.
    args.build_id = os.environ.get("ANTWREN_BUILD_ID") or subprocess.run(
        [sys.executable, str(ROOT / "scripts/gen_build_id.py"), "--print"],
        capture_output=True, text=True, check=True).stdout.strip()

    if args.rows:
        chosen = {row.strip() for row in args.rows.split(",")}
        unknown = chosen - {r["id"] for r in rows}
        if unknown:
            print(f"mutants: no active row {', '.join(sorted(unknown))}", file=sys.stderr)
            return 1
        rows = [r for r in rows if r["id"] in chosen]

    # rows are independent copies, so they run side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_row(row, args), rows))
    missed = 0
    for caught, message in results:
        print(message, file=sys.stdout if caught else sys.stderr)
        missed += not caught
    print(f"{len(rows) - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--glob", required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--check", required=True, choices=CHECKS)
    d.add_argument("--seed", type=int, required=True)
    r = sub.add_parser("run")
    r.add_argument("--work", default=None)
    r.add_argument("--timeout", type=int, default=1200)
    r.add_argument("--jobs", type=int, default=8)
    r.add_argument("--rows", help="only these row ids, comma-separated")
    r.add_argument("--tb-jobs", type=int, default=8, help="jobs of each testbench check")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())

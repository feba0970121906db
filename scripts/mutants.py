#!/usr/bin/env python3
"""Planted-fault check.

draw: pick lines of a file at random and a fault for each from a fixed list of
operators, and append them as rows to tests/mutants.csv.
run: plant each active row's fault in a copy of the tree and run the row's
check there; every planted fault must make its check fail.

A row names its line by the line's text, so the fault follows the line when it
moves. A row whose line is no longer found fails the run until the row is
brought up to date by hand.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants.csv"
FIELDS = ["id", "file", "line", "occurrence", "operator", "before", "after", "check", "status"]

# operator name, pattern, replacement
OPERATORS = [
    ("equal", r"==", "!="),
    ("not_equal", r"!=", "=="),
    ("less_equal", r"<=(?!\s*[^=]*;\s*$)", "<"),
    ("greater_equal", r">=", ">"),
    ("less", r"(?<![<=])<(?![<=])", "<="),
    ("greater", r"(?<![>=-])>(?![>=])", ">="),
    ("plus", r"(?<![+])\+(?![+:])", "-"),
    ("minus", r"(?<![-])-(?![-:>])", "+"),
    ("and", r"&&", "||"),
    ("or", r"\|\|", "&&"),
    ("not", r"!(?!=)", ""),
    ("invert", r"~", ""),
    ("constant", r"(?<![\w'.])(\d+)(?![\w'.])", None),
    ("frequency", r"(FREQUENCY (?:PORT|NET) \"[^\"]+\" )([\d.]+)", None),
]

SKIP = re.compile(r"^\s*(//|#|\*|$)|^\s*(module|endmodule|import|package|input|output|inout|parameter|localparam)\b")


def load():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def save(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def mutate_text(text, operator):
    for name, pattern, replacement in OPERATORS:
        if name != operator:
            continue
        match = re.search(pattern, text)
        if not match:
            return None
        if name == "constant":
            value = int(match.group(1))
            new = str(value + 1 if value < 2 else value - 1)
            return text[:match.start(1)] + new + text[match.end(1):]
        if name == "frequency":
            value = float(match.group(2))
            new = f"{value / 2:g}"
            return text[:match.start(2)] + new + text[match.end(2):]
        return text[:match.start()] + replacement + text[match.end():]
    raise SystemExit(f"unknown operator {operator}")


def draw(args):
    rows = load()
    rng = random.Random(args.seed)
    with open(args.file) as handle:
        lines = handle.read().splitlines()
    stripped_lines = [text.strip() for text in lines]
    candidates = []
    for index, text in enumerate(lines):
        stripped = stripped_lines[index]
        if SKIP.search(text) or not stripped:
            continue
        for name, pattern, _ in OPERATORS:
            if name in args.operators and re.search(pattern, stripped):
                candidates.append((index, name))
    if not candidates:
        sys.exit(f"no line of {args.file} takes any of {args.operators}")
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    for _ in range(args.count):
        index, name = rng.choice(candidates)
        stripped = stripped_lines[index]
        occurrence = stripped_lines[:index + 1].count(stripped)
        after = mutate_text(stripped, name)
        rows.append({
            "id": str(next_id), "file": args.file, "line": stripped,
            "occurrence": str(occurrence), "operator": name,
            "before": stripped, "after": after, "check": args.check, "status": "active",
        })
        print(f"row {next_id}: {args.file}: {stripped!r} -> {after!r}")
        next_id += 1
    save(rows)


def plant(tree, row):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    seen = 0
    for index, text in enumerate(lines):
        if text.strip() == row["line"]:
            seen += 1
            if seen == int(row["occurrence"]):
                indent = text[:len(text) - len(text.lstrip())]
                lines[index] = indent + row["after"]
                with open(path, "w") as handle:
                    handle.write("\n".join(lines))
                return True
    return False


def tracked_files():
    result = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"],
                            capture_output=True, text=True, check=True)
    return [path for path in result.stdout.splitlines() if os.path.isfile(path)]


def run(args):
    rows = load()
    active = [row for row in rows if row["status"] == "active"]
    if len(active) < 3:
        sys.exit(f"mutants: only {len(active)} active rows, at least three are needed")
    if not any(row["file"].endswith((".lpf", ".csv")) for row in active):
        sys.exit("mutants: no active row plants a fault in the constraints")
    files = tracked_files()
    caught, missed = [], []
    for row in active:
        if args.only and row["id"] not in args.only:
            continue
        tree = os.path.abspath(os.path.join("build", "mutants", row["id"]))
        shutil.rmtree(tree, ignore_errors=True)
        for path in files:
            destination = os.path.join(tree, path)
            os.makedirs(os.path.dirname(destination), exist_ok=True)
            shutil.copy2(path, destination)
        if not plant(tree, row):
            print(f"mutant {row['id']}: line not found in {row['file']}: {row['line']!r}")
            missed.append(row["id"])
            continue
        log_path = tree + ".log"
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(row["check"], shell=True, cwd=tree, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=args.timeout,
                                        stdin=subprocess.DEVNULL)
                status = result.returncode
            except subprocess.TimeoutExpired:
                status = 0
                log.write("timed out: counted as not caught\n")
        if status != 0:
            caught.append(row["id"])
            verdict = "caught"
        else:
            missed.append(row["id"])
            verdict = "NOT CAUGHT"
        print(f"mutant {row['id']:>3} {row['file']}: {row['operator']:14s} {verdict}", flush=True)
    print(f"mutants: {len(caught)} caught, {len(missed)} not caught")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--file", required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--operators", nargs="+", default=[name for name, _, _ in OPERATORS])
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draw new rows for the planted-bug table."""
import argparse
import csv
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from operators import BY_KIND, OPERATORS, kind_of  # noqa: E402

FIELDS = ["id", "file", "operator", "original", "before", "after", "mutated", "check", "status", "note"]

# Check that is expected to catch a fault, by file
CHECKS = [("rtl/common/", "test-common"), ("constraints/", "pins"), ("mk/", "flow-settings"),
          ("rtl/fm/", "make:test-fm-unit"), ("rtl/comb/", "make:test-comb-unit"), ("rtl/sbg/", "make:test-sbg"),
          ("rtl/upc/", "make:test-upc"), ("rtl/time/", "make:test-time"), ("rtl/dly/", "make:test-dly-unit"),
          ("rtl/ctl/", "make:test-ctl"), ("rtl/top/cfg_", "make:test-cfg"),
          ("rtl/sched/", "make:test-sched"), ("rtl/net/", "make:test-net"), ("rtl/serial/", "make:test-serial"),
          ("rtl/top/station_regs", "make:test-fabric"), ("rtl/", "lint")]


def neighbours(lines, index, step):
    position = index + step
    while 0 <= position < len(lines):
        if lines[position].strip():
            return lines[position].strip()
        position += step
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rows = []
    if os.path.exists(args.table):
        with open(args.table, newline="") as handle:
            rows = list(csv.DictReader(handle))
    taken = {(row["file"], row["original"], row["operator"]) for row in rows}
    next_id = max((int(row["id"]) for row in rows), default=0) + 1

    # Collect every line that some operator can change
    candidates = []
    for path in args.files:
        kind = kind_of(path)
        if kind is None:
            print(f"skipping {path}: no operator fits this kind of file")
            continue
        # Draw from the committed file, which is what the runner plants into
        committed = subprocess.run(["git", "show", f"HEAD:{path}"], capture_output=True, text=True)
        if committed.returncode != 0:
            print(f"draw: {path} is not committed")
            return 1
        lines = committed.stdout.splitlines()
        for index, line in enumerate(lines):
            if not line.strip() or line.strip().startswith(("//", "#")):
                continue
            fitting = [name for name in BY_KIND[kind] if OPERATORS[name](line) not in (None, line)]
            if fitting:
                candidates.append((path, index, lines, fitting))
    print(f"draw: {len(candidates)} candidate lines in {len(args.files)} files")

    # Draw lines and faults
    generator = random.Random(args.seed)
    added = 0
    while added < args.count and candidates:
        path, index, lines, fitting = candidates.pop(generator.randrange(len(candidates)))
        operator = generator.choice(fitting)
        original = lines[index].strip()
        if (path, original, operator) in taken:
            continue
        check = next(name for prefix, name in CHECKS if path.startswith(prefix)) if any(
            path.startswith(prefix) for prefix, _ in CHECKS) else "lint"
        rows.append({"id": str(next_id), "file": path, "operator": operator, "original": original,
                     "before": neighbours(lines, index, -1), "after": neighbours(lines, index, 1),
                     "mutated": OPERATORS[operator](lines[index]).strip(), "check": check,
                     "status": "active", "note": f"drawn with seed {args.seed}"})
        taken.add((path, original, operator))
        print(f"draw: row {next_id} {path}:{index + 1} {operator}: {original}")
        next_id += 1
        added += 1

    with open(args.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"draw: {added} rows added, {len(rows)} in the table")
    return 0 if added == args.count else 1


if __name__ == "__main__":
    sys.exit(main())

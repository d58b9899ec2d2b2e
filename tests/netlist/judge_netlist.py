#!/usr/bin/env python3
"""Judge a netlist case log against its listed misses."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--status", type=int, required=True, help="exit status of the testbench")
    parser.add_argument("--miss", action="append", default=[], help="name of a check listed to fail on the netlist")
    args = parser.parse_args()

    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        print(f"netlist: FAIL cannot read {args.log}: {error}")
        print("0 passed, 1 failed")
        return 1

    # Take the summary and the name of every failed check
    summary = re.fullmatch(r"(\d+) passed, (\d+) failed", lines[-1]) if lines else None
    failures = [line[6:].split(": ", 1)[0] for line in lines if line.startswith("FAIL  ")]
    problems = []
    if not summary:
        problems.append("no summary line at the end of the log")
    else:
        passed, failed = int(summary.group(1)), int(summary.group(2))
        if passed == 0:
            problems.append("no check passed")
        if failed != len(failures):
            problems.append(f"summary gives {failed} failed, the log has {len(failures)} FAIL lines")
        if args.status != (1 if failed else 0):
            problems.append(f"testbench exit status {args.status} with {failed} failed")

    # Each listed miss must fail and nothing else may
    for name in args.miss:
        if name in failures:
            print(f"netlist: listed miss failed as expected: {name}")
        else:
            problems.append(f"listed miss did not fail, so the list is out of date: {name}")
    for name in failures:
        if name not in args.miss:
            problems.append(f"check failed: {name}")

    for problem in problems:
        print(f"netlist: FAIL {problem}")
    ok = not problems
    print(f"{1 if ok else 0} passed, {0 if ok else 1} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

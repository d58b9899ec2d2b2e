#!/usr/bin/env python3
"""Line coverage of the RTL from the top-level cases."""
import argparse
import glob
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True, help="folder of coverage .dat files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--prefix", default="rtl/")
    args = parser.parse_args()

    files = sorted(glob.glob(os.path.join(args.data, "*.dat*")))
    print(f"coverage: merging {len(files)} data files")
    if not files:
        print("coverage: no coverage data found")
        print("0 passed, 1 failed")
        return 1
    info = os.path.join(args.out, "coverage.info")
    os.makedirs(args.out, exist_ok=True)
    result = subprocess.run(["verilator_coverage", "--write-info", info] + files, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(info):
        print(result.stdout + result.stderr)
        print("coverage: verilator_coverage failed")
        print("0 passed, 1 failed")
        return 1

    # Count lines with at least one hit for every RTL file
    totals = {}
    current = None
    with open(info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.relpath(line[3:])
                current = path if path.startswith(args.prefix) else None
                if current:
                    totals.setdefault(current, {})
            elif line.startswith("DA:") and current:
                number, hits = line[3:].split(",")[:2]
                lines = totals[current]
                lines[number] = lines.get(number, 0) + int(hits)
    if not totals:
        print(f"coverage: no lines of {args.prefix} in the data")
        print("0 passed, 1 failed")
        return 1

    covered = total = 0
    report = os.path.join(args.out, "coverage.txt")
    with open(report, "w") as output:
        for path in sorted(totals):
            lines = totals[path]
            hit = sum(1 for value in lines.values() if value > 0)
            covered += hit
            total += len(lines)
            text = f"{100.0 * hit / max(len(lines), 1):6.1f} %  {hit:5d} of {len(lines):5d}  {path}"
            output.write(text + "\n")
            print(text)
    percent = 100.0 * covered / total
    print(f"coverage: {covered} of {total} RTL lines hit, {percent:.1f} % against a target of {args.target:.0f} %")
    ok = percent >= args.target
    print(f"{'pass' if ok else 'FAIL'}  line coverage of {args.prefix} at least {args.target:.0f} %")
    print(f"{1 if ok else 0} passed, {0 if ok else 1} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

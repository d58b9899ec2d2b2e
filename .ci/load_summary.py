#!/usr/bin/env python3
"""Summarize the machine load sampled during a release run."""
import re
import sys

SAMPLE = re.compile(r"(\d+) ([\d.]+) ([\d.]+) ([\d.]+) (\d+)/(\d+)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: load_summary.py LOAD_FILE PROCESSORS_FILE")
    try:
        processors = int(open(sys.argv[2]).read().strip())
        lines = open(sys.argv[1]).read().splitlines()
    except (OSError, ValueError) as error:
        sys.exit(f"load: cannot read the samples: {error}")

    # Read every sample
    times = []
    loads = []
    for number, line in enumerate(lines, 1):
        match = SAMPLE.fullmatch(line.strip())
        if not match:
            sys.exit(f"load: {sys.argv[1]}:{number}: cannot read '{line}'")
        times.append(int(match.group(1)))
        loads.append(float(match.group(2)))
    if not loads:
        sys.exit(f"load: {sys.argv[1]} holds no sample")

    # One-minute load over the run
    mean = sum(loads) / len(loads)
    print(f"load: {len(loads)} samples over {times[-1] - times[0]} s on {processors} processors")
    print(f"load: one-minute load min {min(loads):.2f} mean {mean:.2f} max {max(loads):.2f}, "
          f"mean {mean / processors:.2f} a processor")


if __name__ == "__main__":
    main()

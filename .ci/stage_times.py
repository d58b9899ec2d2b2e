#!/usr/bin/env python3
"""Print the longest make targets of a CI run from the timed shell's log."""
import os
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stage_times.py LOG COUNT")
    spans = defaultdict(lambda: [float("inf"), 0.0])
    first = float("inf")
    if not os.path.isfile(sys.argv[1]):
        sys.exit(f"stage_times: no time log {sys.argv[1]}")
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(maxsplit=3)
            if len(fields) != 4:
                sys.exit(f"stage_times: {sys.argv[1]}:{number}: cannot read '{line.rstrip()}'")
            start, end, target = float(fields[0]), float(fields[1]), fields[3].strip()

            # Keep the targets of the CI make itself, not those of the makes that it starts
            level, _, target = target.partition(":")
            if level != "0":
                continue
            span = spans[target]
            span[0] = min(span[0], start)
            span[1] = max(span[1], end)
            first = min(first, start)
    if not spans:
        sys.exit(f"stage_times: {sys.argv[1]} is empty")

    # Longest first, with the start and end against the first recipe
    print("ci: longest targets (start and end in s from the first recipe)")
    ranked = sorted(spans.items(), key=lambda item: item[1][1] - item[1][0], reverse=True)
    for target, (start, end) in ranked[:int(sys.argv[2])]:
        print(f"ci: {end - start:8.0f} s  {start - first:6.0f} to {end - first:6.0f}  {target}")


if __name__ == "__main__":
    main()

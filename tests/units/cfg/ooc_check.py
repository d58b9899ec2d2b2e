#!/usr/bin/env python3
"""Check the configuration mirror's resources and its out-of-context clock."""
import json
import re
import sys

EBR_BUDGET = 1


def synth(path):
    text = open(path).read()
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+(\S+)\s*$", text, re.M):
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if "LUT4" not in counts or "TRELLIS_FF" not in counts:
        raise ValueError(f"{path}: no LUT4 or TRELLIS_FF line")
    lut = counts["LUT4"] + 2 * counts.get("TRELLIS_DPR16X4", 0)
    ebr = counts.get("DP16KD", 0)
    print(f"ooc_check: {path}: {lut} LUT, {counts['TRELLIS_FF']} FF, {ebr} EBR")
    if ebr == EBR_BUDGET:
        print(f"ooc_check: EBR {ebr} as planned")
        return 1, 0
    print(f"ooc_check: FAIL EBR {ebr}, planned {EBR_BUDGET}")
    return 0, 1


def timing(pairs):
    passed = failed = 0
    for item in pairs:
        path, target = item.rsplit(":", 1)
        target = float(target)
        try:
            fmax = json.load(open(path))["fmax"]
        except (OSError, ValueError, KeyError) as error:
            print(f"ooc_check: FAIL {path}: {error}")
            failed += 1
            continue
        if not fmax:
            print(f"ooc_check: FAIL {path}: no clock in the report")
            failed += 1
            continue
        for clock, entry in sorted(fmax.items()):
            achieved = float(entry["achieved"])
            verdict = "meets" if achieved >= target else "FAIL misses"
            print(f"ooc_check: {path}: {clock} {achieved:.1f} MHz, {verdict} {target:.0f} MHz")
            if achieved >= target:
                passed += 1
            else:
                failed += 1
    return passed, failed


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("synth", "timing"):
        sys.exit("usage: ooc_check.py synth STAT | timing REPORT:MHZ...")
    try:
        if sys.argv[1] == "synth":
            passed, failed = synth(sys.argv[2])
        else:
            passed, failed = timing(sys.argv[2:])
    except (OSError, ValueError) as error:
        print(f"ooc_check: FAIL {error}")
        passed, failed = 0, 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check the scheduler and bridge against their resource budget and clocks."""
import json
import re
import sys

LUT_BUDGET = 3500
EBR_BUDGET = 8 + 4 * 2 + 4 * 5


def cells(path):
    """Return the cell counts of the top of one Yosys stat report."""
    text = open(path).read()
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+(\S+)\s*$", text, re.M):
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if "LUT4" not in counts:
        raise ValueError(f"{path}: no LUT4 line")
    return counts


def synth(paths):
    passed = failed = 0
    luts = ebrs = 0
    for path in paths:
        counts = cells(path)
        lut = counts.get("LUT4", 0) + 2 * counts.get("TRELLIS_DPR16X4", 0)
        ebr = counts.get("DP16KD", 0)
        multipliers = counts.get("MULT18X18D", 0)
        print(f"ooc_check: {path}: {lut} LUT (distributed RAM counted as two each), {ebr} EBR, {multipliers} MULT18X18D")
        luts += lut
        ebrs += ebr
        if multipliers:
            print("ooc_check: FAIL the scheduler and bridge use no multiplier")
            failed += 1
    for name, value, budget in (("LUT", luts, LUT_BUDGET), ("EBR", ebrs, EBR_BUDGET)):
        if value <= budget:
            print(f"ooc_check: {name} {value} within {budget}")
            passed += 1
        else:
            print(f"ooc_check: FAIL {name} {value} over the budget of {budget}")
            failed += 1
    return passed, failed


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
        sys.exit("usage: ooc_check.py synth STAT... | timing REPORT:MHZ...")
    try:
        passed, failed = (synth if sys.argv[1] == "synth" else timing)(sys.argv[2:])
    except (OSError, ValueError) as error:
        print(f"ooc_check: FAIL {error}")
        passed, failed = 0, 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Sideband generator budget and timing check."""
import json
import re
import sys

LUT_BUDGET = 7500
EBR_BUDGET = 36
MULT_BUDGET = 24
CLOCK = "clk_bb"
TARGET_MHZ = 82.0


def report(results):
    passed = sum(1 for ok, _ in results if ok)
    failed = len(results) - passed
    for ok, text in results:
        print(f"sbg_check: {'pass' if ok else 'FAIL'}: {text}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def synth(path):
    try:
        text = open(path).read()
    except OSError as error:
        return report([(False, f"cannot read {path}: {error}")])
    block = text.split("=== sbg_top ===")
    if len(block) < 2:
        return report([(False, f"{path} has no sbg_top section")])
    counts = {}
    for cell in ("LUT4", "CCU2C", "DP16KD", "MULT18X18D", "TRELLIS_FF"):
        match = re.search(r"^\s*(\d+)\s+" + cell + r"\s*$", block[-1], re.MULTILINE)
        counts[cell] = int(match.group(1)) if match else None
    if counts["LUT4"] is None or counts["TRELLIS_FF"] is None:
        return report([(False, "LUT4 or TRELLIS_FF count missing from the stat report")])
    luts = counts["LUT4"] + 2 * (counts["CCU2C"] or 0)
    ebr = counts["DP16KD"] or 0
    mult = counts["MULT18X18D"] or 0
    print(f"sbg_check: LUT4 {counts['LUT4']}, CCU2C {counts['CCU2C'] or 0}, FF {counts['TRELLIS_FF']}, "
          f"DP16KD {ebr}, MULT18X18D {mult}")
    return report([
        (luts <= LUT_BUDGET, f"LUTs (LUT4 + 2 x CCU2C) {luts} of {LUT_BUDGET}"),
        (ebr <= EBR_BUDGET, f"EBR {ebr} of {EBR_BUDGET}"),
        (mult <= MULT_BUDGET, f"MULT18X18D {mult} of {MULT_BUDGET}"),
    ])


def timing(paths):
    results = []
    for path in paths:
        try:
            data = json.load(open(path))
            fmax = data["fmax"]
            entry = next(value for key, value in fmax.items() if CLOCK in key)
            achieved = float(entry["achieved"])
        except (OSError, ValueError, KeyError, StopIteration, TypeError) as error:
            results.append((False, f"{path}: no {CLOCK} figure ({error})"))
            continue
        results.append((achieved >= TARGET_MHZ, f"{path}: {CLOCK} {achieved:.1f} MHz against {TARGET_MHZ:.0f} MHz"))
    if not results:
        results.append((False, "no reports given"))
    return report(results)


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("synth", "timing"):
        print("usage: sbg_check.py synth STAT | timing REPORT...")
        print("0 passed, 1 failed")
        return 1
    if sys.argv[1] == "synth":
        return synth(sys.argv[2])
    return timing(sys.argv[2:])


if __name__ == "__main__":
    sys.exit(main())

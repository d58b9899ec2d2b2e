#!/usr/bin/env python3
"""Synthesize the FM unit and the combiner and hold them to their budgets."""
import argparse
import os
import re
import subprocess
import sys

from ooc_check import parse_cells

UNITS = {
    "fm_modulator": {"files": ["rtl/common/sdp_ram.sv", "rtl/fm/*.sv"],
                     "budget": {"MULT18X18D": 6, "DP16KD": 3, "LUT": 2600}},
    "comb_combiner": {"files": ["rtl/fm/fm_seed.sv", "rtl/comb/*.sv"],
                      "budget": {"MULT18X18D": 6, "DP16KD": 4, "LUT": 2300}},
}


def expand(patterns):
    files = []
    for pattern in patterns:
        directory, name = os.path.split(pattern)
        if "*" in name:
            regex = re.compile("^" + re.escape(name).replace(r"\*", ".*") + "$")
            found = sorted(os.path.join(directory, entry) for entry in os.listdir(directory) if regex.match(entry))
            if not found:
                raise FileNotFoundError(pattern)
            files += found
        elif os.path.exists(pattern):
            files.append(pattern)
        else:
            raise FileNotFoundError(pattern)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--tps", default="61440000")
    parser.add_argument("--listed-miss", action="append", default=[], metavar="TOP:RESOURCE",
                        help="a budget miss named among the known issues; the check fails if it does not occur")
    args = parser.parse_args()
    listed = {tuple(item.split(":", 1)) for item in args.listed_miss}
    seen = set()
    listed_count = 0
    os.makedirs(args.out, exist_ok=True)
    passed = failed = 0
    for top, unit in UNITS.items():
        print(f"synth-fm: synthesizing {top}")
        sys.stdout.flush()
        try:
            files = expand(unit["files"])
        except FileNotFoundError as error:
            print(f"synth-fm: {top} FAILED, missing {error}")
            failed += 1
            continue
        stat_path = os.path.join(args.out, f"{top}_stat.txt")
        if os.path.exists(stat_path):
            os.remove(stat_path)
        script = (f"read_slang --top {top} -G TICKS_PER_SECOND={args.tps} {' '.join(files)}; "
                  f"synth_ecp5 -top {top}; check -assert; tee -o {stat_path} stat")
        try:
            result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.out, f"{top}.log"), "-p", script],
                                    capture_output=True, text=True, timeout=900)
            status = result.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            status = str(error)
        if status != 0 or not os.path.exists(stat_path):
            print(f"synth-fm: {top} FAILED, yosys {status}")
            failed += 1
            continue
        counts = parse_cells(open(stat_path).read())
        if "LUT4" not in counts or "TRELLIS_FF" not in counts:
            print(f"synth-fm: {top} FAILED, no LUT4 or TRELLIS_FF line in the statistics")
            failed += 1
            continue
        used = {"MULT18X18D": counts.get("MULT18X18D", 0), "DP16KD": counts.get("DP16KD", 0),
                "LUT": counts["LUT4"] + 2 * counts.get("CCU2C", 0) + 4 * counts.get("TRELLIS_DPR16X4", 0)}
        latches = sum(value for name, value in counts.items() if "LATCH" in name.upper())
        # multipliers and EBR are hard limits, LUTs may exceed the plan's estimate by a tenth
        problems = []
        for name, limit in unit["budget"].items():
            if used[name] <= (limit * 1.1 if name == "LUT" else limit):
                continue
            if (top, name) in listed:
                seen.add((top, name))
                listed_count += 1
                print(f"synth-fm: {top} listed miss, {name} {used[name]} over {limit} plus a tenth")
            else:
                problems.append(f"{name} {used[name]} over {limit}")
        over = [name for name, limit in unit["budget"].items() if limit < used[name]]
        if latches:
            problems.append(f"{latches} latches")
        line = ", ".join(f"{name} {used[name]} of {limit}" for name, limit in unit["budget"].items())
        print(f"synth-fm: {top} {line}, {counts['TRELLIS_FF']} FF")
        if over and not problems:
            print(f"synth-fm: {top} above the plan's estimate for {', '.join(over)}")
        if problems:
            print(f"synth-fm: {top} FAILED, {'; '.join(problems)}")
            failed += 1
        else:
            passed += 1
    # A listed miss that no longer occurs must leave the list
    for top, name in sorted(listed - seen):
        print(f"synth-fm: {top} FAILED, listed miss {name} did not occur, remove it from the list")
        failed += 1
    print(f"{passed} passed, {failed} failed, {listed_count} listed misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

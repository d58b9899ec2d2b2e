#!/usr/bin/env python3
"""Judge the place-and-route seeds: every clock must meet setup and hold."""
import argparse
import json
import os
import re
import sys

HOLD_VIOLATION = re.compile(r"Hold/min time violation")
FMAX_LINE = re.compile(r"Max frequency for clock '([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def canonical_clock(name, targets):
    name = re.sub(r"^\$(glbnet|gbuf)\$", "", name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    if name in targets:
        return name
    tail = name.split(".")[-1]
    return tail if tail in targets else None


def read_usage(path):
    """Return the processor and wall seconds and the limits that the seed script wrote."""
    usage = {}
    for line in open(path):
        match = re.fullmatch(r"(processor|wall|cpu_limit|wall_limit) (\d+)", line.strip())
        if not match:
            return usage, f"cannot read '{line.strip()}' in {path}"
        usage[match.group(1)] = int(match.group(2))
    missing = {"processor", "wall", "cpu_limit", "wall_limit"} - set(usage)
    if missing:
        return usage, f"{path} lacks {', '.join(sorted(missing))}"
    return usage, None


def limit_reason(status, usage):
    if status == "124" and usage["wall"] >= usage["wall_limit"]:
        return f", stopped by the wall-clock bound of {usage['wall_limit']} s"
    if status in ("152", "137") and usage["processor"] >= usage["cpu_limit"]:
        return f", stopped by the processor-time limit of {usage['cpu_limit']} s"
    return ""


def judge_seed(directory, targets, optional):
    """Return (ok, per-clock results, problems) for one seed directory."""
    problems = []
    results = {}
    status_path = os.path.join(directory, "status")
    usage_path = os.path.join(directory, "usage")
    report_path = os.path.join(directory, "report.json")
    log_path = os.path.join(directory, "pnr.log")

    # Exit status and limits
    # A seed stopped by a limit has no report, so its reason is named first.
    for path in (status_path, usage_path):
        if not os.path.exists(path):
            problems.append(f"missing {path}")
    if problems:
        return False, results, problems
    status = open(status_path).read().strip()
    usage, trouble = read_usage(usage_path)
    if trouble:
        return False, results, [trouble]
    if status != "0":
        problems.append(f"nextpnr exit status {status}{limit_reason(status, usage)}")
    for path in (report_path, log_path):
        if not os.path.exists(path):
            problems.append(f"missing {path}")
    if problems:
        return False, results, problems
    log = open(log_path).read()
    if not FMAX_LINE.search(log):
        problems.append("no timing analysis in the log")
    holds = len(HOLD_VIOLATION.findall(log))
    if holds:
        problems.append(f"{holds} hold violation lines in the log")

    try:
        fmax = json.load(open(report_path))["fmax"]
    except (ValueError, KeyError) as error:
        return False, results, problems + [f"unreadable report: {error}"]
    for name, entry in fmax.items():
        clock = canonical_clock(name, targets)
        if clock is None:
            problems.append(f"clock {name} is not in the clock table")
            continue
        achieved = float(entry["achieved"])
        constraint = float(entry["constraint"])
        results[clock] = (achieved, constraint)
        if constraint + 1e-3 < targets[clock]:
            problems.append(f"{clock} constrained at {constraint:.2f} MHz, below its {targets[clock]:.2f} MHz")
        if achieved < max(constraint, targets[clock]):
            problems.append(f"{clock} reaches {achieved:.2f} MHz, needs {max(constraint, targets[clock]):.2f} MHz")
    for clock in targets:
        if clock not in results and clock not in optional:
            problems.append(f"{clock} not timed (no constraint or no register on it)")
    return not problems, results, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", action="append", default=[], help="NAME=MHZ, once per clock")
    parser.add_argument("--optional", action="append", default=[],
                        help="clock that may have no register of its own (a PLL input)")
    parser.add_argument("--summary", required=True)
    parser.add_argument("seeds", nargs="+", help="seed directories, committed seed first")
    args = parser.parse_args()

    targets = {}
    for value in args.clock:
        match = re.fullmatch(r"([\w.]+)=([\d.]+)", value)
        if not match:
            print(f"FAIL cannot read clock {value}")
            print("0 passed, 1 failed")
            return 1
        targets[match.group(1)] = float(match.group(2))
    if not targets:
        print("FAIL no clocks given")
        print("0 passed, 1 failed")
        return 1

    # Judge every seed
    verdicts = []
    lines = []
    width = {clock: max(10, len(clock)) + 2 for clock in targets}
    header = f"{'seed':<10}" + "".join(f"{clock:>{width[clock]}}" for clock in targets) + "  verdict"
    lines.append(header)
    lines.append(f"{'target':<10}" + "".join(f"{targets[clock]:>{width[clock]}.2f}" for clock in targets))
    for directory in args.seeds:
        ok, results, problems = judge_seed(directory, targets, set(args.optional))
        verdicts.append(ok)
        name = os.path.basename(directory.rstrip("/"))
        cells = "".join(f"{results[clock][0]:>{width[clock]}.2f}" if clock in results else f"{'-':>{width[clock]}}"
                        for clock in targets)
        lines.append(f"{name:<10}{cells}  {'PASS' if ok else 'FAIL'}")
        usage_path = os.path.join(directory, "usage")
        if os.path.exists(usage_path):
            usage, trouble = read_usage(usage_path)
            if not trouble:
                lines.append(f"  {name}: {usage['processor']} s of processor in {usage['wall']} s, "
                             f"limits {usage['cpu_limit']} s and {usage['wall_limit']} s")
        for problem in problems:
            lines.append(f"  {name}: {problem}")
    for line in lines:
        print(line)
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Committed seed and at least one other
    passed = 0
    failed = 0
    if verdicts[0]:
        passed += 1
        print("PASS committed seed meets every clock, setup and hold")
    else:
        failed += 1
        print("FAIL committed seed misses timing")
    others = sum(verdicts[1:])
    if len(verdicts) < 2:
        failed += 1
        print("FAIL only one seed was run")
    elif others >= 1:
        passed += 1
        print(f"PASS {others} of {len(verdicts) - 1} other seeds meet every clock")
    else:
        failed += 1
        print(f"FAIL none of {len(verdicts) - 1} other seeds meets every clock")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Run top-level testbench cases side by side and total their results."""
import argparse
import concurrent.futures
import os
import re
import shlex
import signal
import subprocess
import sys
import time

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


# Scheduling share of a case
# Each case runs in a session of its own, and with the kernel's automatic
# session groups every session gets an equal share of the machine. Beside
# the release's place and route, whose four seeds share the one session of
# make, twenty case sessions left each seed about a twentieth of a core
# (release run of 5c2fb4e). A case session therefore takes a lower share.
# This is a scheduling hint only: on a kernel without automatic session
# groups the file is absent and nothing changes.
CASE_SESSION_NICE = 10


def lower_session_share(pid):
    try:
        with open(f"/proc/{pid}/autogroup", "w") as group:
            group.write(str(CASE_SESSION_NICE))
    except OSError:
        pass


# Processor time of a case
# A case is bounded by the processor time of its busiest process, so that a
# busy machine, which stretches wall time, cannot fail it. Each forked case
# is a process of its own and is bounded like a case. Wall time is only a
# backstop against a process that waits without using the processor.
TICKS = os.sysconf("SC_CLK_TCK")
POLL_SECONDS = 5


def session_processor_seconds(session):
    """Return the largest own processor time of a live process of the session."""
    busiest = 0.0
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                text = handle.read()
        except OSError:
            continue
        fields = text[text.rindex(")") + 2:].split()
        # fields[0] is the state (stat field 3), so stat field n is fields[n - 3]
        if int(fields[3]) != session:
            continue
        busiest = max(busiest, (int(fields[11]) + int(fields[12])) / TICKS)
    return busiest


def read_cases(paths, selected):
    cases = []
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                fields = line.split()
                if len(fields) < 3 or not (fields[2] == "pass" or fields[2].startswith("fail:")):
                    sys.exit(f"{path}:{number}: expected NAME TOP pass|fail:CHECK [PLUSARGS...]")
                name, top, expect = fields[:3]
                if any(case[0] == name for case in cases):
                    sys.exit(f"{path}:{number}: case {name} is listed twice")
                if selected and name not in selected:
                    continue
                cases.append((name, top, expect, fields[3:]))
    if selected:
        missing = set(selected) - {case[0] for case in cases}
        if missing:
            sys.exit(f"unknown cases: {' '.join(sorted(missing))}")
    return cases


def simulated_ms(case):
    for part in case[3]:
        if part.startswith("+limit_ms="):
            return float(part.split("=", 1)[1])
    return 200.0


def run(case, binaries, logs, timeout, wall_limit, extra, coverage):
    name, top, expect, plusargs = case
    if coverage:
        extra = extra + [f"+coverage={os.path.abspath(os.path.join(coverage, name + '.dat'))}"]
    binary = binaries.get(top)
    log = os.path.join(logs, name + ".log")
    if binary is None or not os.access(binary, os.X_OK):
        return name, False, f"no testbench binary for top '{top}'"
    # Forked cases write their own logs next to the job's log
    case_logs = os.path.join(logs, name)
    os.makedirs(case_logs, exist_ok=True)
    command = [binary] + plusargs + extra + [f"+logs={case_logs}"]
    start = time.time()
    # Kill the whole group past a limit, because forked cases outlive their parent
    busiest = 0.0
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(part) for part in command) + "\n")
        output.flush()
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        lower_session_share(process.pid)
        status = None
        while status is None:
            try:
                status = process.wait(timeout=POLL_SECONDS)
            except subprocess.TimeoutExpired:
                busiest = max(busiest, session_processor_seconds(process.pid))
                over = None
                if busiest > timeout:
                    over = f"ran past {timeout} s of processor time in one process"
                elif time.time() - start > wall_limit:
                    over = f"ran past the wall-clock backstop of {wall_limit} s with {busiest:.0f} s of processor time"
                if over:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                    return name, False, over
    seconds = time.time() - start

    # Require the data file of the case, or one for each forked case
    if coverage:
        forked = [value for part in plusargs if part.startswith("+cases=") for value in part[7:].split(",") if value]
        data = os.path.abspath(os.path.join(coverage, name + ".dat"))
        wanted = [f"{data}.{case}" for case in forked] if len(forked) > 1 else [data]
        absent = [os.path.basename(path) for path in wanted if not os.path.isfile(path) or os.path.getsize(path) == 0]
        if absent:
            return name, False, f"exit {status}, no coverage data in {' '.join(absent)} ({seconds:.0f} s)"

    # Take the summary from the last line only
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    match = SUMMARY.match(lines[-1]) if lines else None
    if not match:
        return name, False, f"exit {status}, no summary line ({seconds:.0f} s)"
    passed, failed = int(match.group(1)), int(match.group(2))
    detail = f"{passed} passed, {failed} failed, exit {status}, {seconds:.0f} s"
    if busiest > 0:
        detail += f" (busiest process at least {busiest:.0f} s of processor)"
    if expect == "pass":
        ok = status == 0 and failed == 0 and passed > 0
    else:
        # Require the named check to be among the failures
        wanted = expect.split(":", 1)[1].replace("_", " ")
        caught = any(line.startswith("FAIL  ") and wanted in line for line in lines)
        ok = status == 1 and failed > 0 and caught
        detail += f", '{wanted}' must fail" + ("" if caught else " but did not")
    return name, ok, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, nargs="+", help="one or more case lists")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--binary", action="append", default=[], metavar="TOP=PATH")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600,
                        help="processor seconds that any one process of a case may use")
    parser.add_argument("--wall-limit", type=int,
                        help="wall-clock backstop of a case in seconds, four times --timeout unless given")
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--top", help="run only the cases of this testbench top")
    parser.add_argument("--coverage", help="folder for coverage data, one file per case")
    parser.add_argument("--skip", nargs="*", default=[], help="cases left out by name")
    args = parser.parse_args()

    if args.timeout <= 0 or (args.wall_limit is not None and args.wall_limit <= 0):
        print("limits must be positive")
        print("0 passed, 1 failed")
        return 1
    wall_limit = args.wall_limit if args.wall_limit is not None else 4 * args.timeout
    binaries = dict(item.split("=", 1) for item in args.binary)
    cases = read_cases(args.cases, args.only)
    if args.top:
        others = [case[0] for case in cases if case[1] != args.top]
        if others:
            print(f"leaving out {len(others)} cases of other tops: {' '.join(others)}")
        cases = [case for case in cases if case[1] == args.top]

    # Name every skipped case, and refuse a name that is not in the list
    if args.skip:
        unknown = set(args.skip) - {case[0] for case in cases}
        if unknown:
            print(f"cases to skip that are not in the list: {' '.join(sorted(unknown))}")
            print("0 passed, 1 failed")
            return 1
        print(f"skipping {len(args.skip)} cases by name: {' '.join(args.skip)}")
        cases = [case for case in cases if case[0] not in args.skip]
    if not cases:
        print("no cases to run")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(args.logs, exist_ok=True)
    if args.coverage:
        os.makedirs(args.coverage, exist_ok=True)

    # Start the longest simulations first
    cases.sort(key=simulated_ms, reverse=True)
    print(f"running {len(cases)} cases, {args.jobs} at a time, {args.timeout} s of processor time in any one "
          f"process and {wall_limit} s of wall time each", flush=True)
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, case, binaries, args.logs, args.timeout, wall_limit, args.plusarg,
                               args.coverage) for case in cases]
        for future in concurrent.futures.as_completed(futures):
            name, ok, detail = future.result()
            if ok:
                passed += 1
            else:
                failed += 1
            print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

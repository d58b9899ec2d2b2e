#!/usr/bin/env python3
"""Time one module out of context on several seeds against its clock targets."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import ooc_check

# Keep nextpnr on one thread. The static placer's threaded start differed
# under heavy load on an unchanged netlist and missed the clock by 1 MHz.
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--placer", "static",
           "--out-of-context", "--threads", "1"]


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return "time-out"
    except OSError as error:
        return f"cannot run {command[0]}: {error}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True, help="PORT=MHZ target, once per clock")
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE for the top")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--nowidelut", action="store_true", help="map without PFUMX and L6MUX21")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    targets = {}
    for value in args.clock:
        match = re.fullmatch(r"([\w.\[\]]+)=([\d.]+)", value)
        if not match:
            print(f"FAIL cannot read clock {value}")
            print("0 passed, 1 failed")
            return 1
        targets[match.group(1)] = float(match.group(2))
    missing = [path for path in args.files if not os.path.exists(path)]
    if missing:
        print(f"FAIL missing sources: {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1

    # Synthesize the module
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    cells = os.path.join(datdir, "ecp5", "cells_bb.v")
    params = " ".join(f"-G {value}" for value in args.param)
    netlist = os.path.join(out, f"{args.top}.json")
    script = (f"read_slang --top {args.top} {params} --empty-blackboxes -v {cells} {' '.join(args.files)}; "
              f"synth_ecp5 -top {args.top}{' -nowidelut' if args.nowidelut else ''}; check -assert; write_json {netlist}; stat")
    print(f"ooc: synthesizing {args.top}, log {out}/synth.log")
    sys.stdout.flush()
    status = run(["yosys", "-q", "-l", os.path.join(out, "synth.log"), "-p", script], os.devnull, args.timeout)
    if status != 0:
        print(f"FAIL synthesis of {args.top} ({status}), see {out}/synth.log")
        print("0 passed, 1 failed")
        return 1

    # Constrain the clocks
    constraints = os.path.join(out, "clocks.py")
    with open(constraints, "w") as handle:
        for port, mhz in targets.items():
            handle.write(f"ctx.addClock({port!r}, {mhz})\n")

    # Place and route the seeds side by side
    seeds = list(range(1, args.seeds + 1))
    print(f"ooc: routing seeds {', '.join(map(str, seeds))} side by side")
    sys.stdout.flush()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(seeds)) as pool:
        jobs = {}
        for seed in seeds:
            directory = os.path.join(out, f"seed{seed}")
            os.makedirs(directory, exist_ok=True)

            # Remove the last run's report so that a failed run cannot pass on it
            report = os.path.join(directory, "report.json")
            if os.path.exists(report):
                os.remove(report)
            command = NEXTPNR + ["--json", netlist, "--pre-pack", constraints, "--seed", str(seed),
                                 "--report", report]
            jobs[seed] = pool.submit(run, command, os.path.join(directory, "pnr.log"), args.timeout)
        statuses = {seed: job.result() for seed, job in jobs.items()}

    # Judge every seed with the shared checker
    passed = 0
    failed = 0
    print(f"{'seed':<6}" + "".join(f"{port:>14}" for port in targets) + "  verdict")
    print(f"{'target':<6}" + "".join(f"{mhz:>14.2f}" for mhz in targets.values()))
    for seed in seeds:
        report_path = os.path.join(out, f"seed{seed}", "report.json")
        results = ooc_check.timing(report_path, targets)
        if statuses[seed] not in (0, 1):
            results.append((False, f"nextpnr {statuses[seed]}"))
        try:
            achieved = {clock: value for clock, (value, _) in ooc_check.read_fmax(report_path).items()}
        except ValueError:
            achieved = {}
        problems = [text.replace(f"{report_path}: ", "") for ok, text in results if not ok]
        ok = not problems
        passed += ok
        failed += not ok
        row = "".join(f"{achieved[port]:>14.2f}" if port in achieved else f"{'-':>14}" for port in targets)
        print(f"{seed:<6}{row}  {'PASS' if ok else 'FAIL ' + '; '.join(problems)}")
    print(f"{passed} passed, {failed} failed")
    return 0 if passed >= 1 and statuses[seeds[0]] == 0 and failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

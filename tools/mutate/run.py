#!/usr/bin/env python3
"""Plant each row of the table in a copy of the tree and check that it is caught."""
import argparse
import concurrent.futures
import csv
import difflib
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from operators import OPERATORS  # noqa: E402

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
TOP_CASE_FILES = ["tests/cases/top/cases.txt", "tests/cases/top/release.txt"]


def top_case_file(case):
    """Return the case list of the top-level testbench that names a case."""
    for path in TOP_CASE_FILES:
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            for line in handle:
                fields = line.split("#", 1)[0].split()
                if fields and fields[0] == case:
                    return path
    return None


def check_command(name, work, netlist, top_timeout):
    """Return the command that should catch a fault, run inside a copy."""
    if name == "test-common":
        return ["tests/units/common/run.sh", os.path.join(work, "units")]
    if name == "flow-settings":
        return ["make", "-s", "--no-print-directory", f"BUILD={work}/build", "flow-settings"]
    if name == "lint":
        return ["make", "-s", "--no-print-directory", f"BUILD={work}/build", "lint"]
    if name.startswith("make:"):
        return ["make", "-s", "--no-print-directory", f"BUILD={work}/build", name[len("make:"):]]
    if name.startswith("top:"):
        # Build the exciter testbench in the copy and run one of its cases
        case = name[len("top:"):]
        cases = top_case_file(case)
        if cases is None:
            return None
        return ["sh", "-c", f"make -s --no-print-directory BUILD={work}/build tb-exciter && "
                f"python3 tests/top/run_cases.py --cases {cases} --only {case} --logs {work}/top-logs --jobs 1 "
                f"--timeout {top_timeout} --binary exciter={work}/build/tb/exciter/Vtb"]
    if name == "pins":
        return ["sh", "-c", "python3 flow/check_pins.py --netlist {} --top exciter_top --lpf constraints/exciter.lpf "
                "--iodb {} $(make -s --no-print-directory flow-print-settings | sed -n 's/^FLOW_CLOCK_PORTS=//p' "
                "| tr ' ' '\\n' | sed 's/^/--clock-port /')".format(netlist, IODB)]
    return None


def locate(row, lines):
    """Find the line a row refers to, following renames and moves by context."""
    original, before, after = row["original"], row["before"], row["after"]

    def context_score(index):
        above = next((lines[i].strip() for i in range(index - 1, -1, -1) if lines[i].strip()), "")
        below = next((lines[i].strip() for i in range(index + 1, len(lines)) if lines[i].strip()), "")
        return (difflib.SequenceMatcher(None, above, before).ratio()
                + difflib.SequenceMatcher(None, below, after).ratio())

    exact = [index for index, line in enumerate(lines) if line.strip() == original]
    if exact:
        return max(exact, key=context_score), "exact"
    best, best_score = None, 0.0
    for index, line in enumerate(lines):
        if not line.strip():
            continue
        similarity = difflib.SequenceMatcher(None, line.strip(), original).ratio()
        if similarity < 0.6 or OPERATORS[row["operator"]](line) in (None, line):
            continue
        score = 2 * similarity + context_score(index)
        if score > best_score:
            best, best_score = index, score
    return (best, "followed") if best is not None else (None, "lost")


def copy_tree(source, destination):
    """Unpack the committed tree, so that work in progress never enters a run."""
    if os.path.exists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    archive = subprocess.run(["git", "archive", "HEAD"], cwd=source, capture_output=True, check=True).stdout
    subprocess.run(["tar", "-x", "-C", destination], input=archive, check=True)


def run_check(command, cwd, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        return result.returncode
    except subprocess.TimeoutExpired:
        return "time-out"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the unmutated tree")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--top-timeout", type=int, default=5400, help="limit of a top-level case check")
    parser.add_argument("--release", action="store_true",
                        help="run only the rows whose check is a case of the release run")
    args = parser.parse_args()

    root = os.getcwd()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    passed = 0
    failed = 0

    # The table must be committed before any run
    inside = subprocess.run(["git", "rev-parse", "--is-inside-work-tree"], capture_output=True, text=True)
    if inside.returncode != 0 or inside.stdout.strip() != "true":
        print("FAIL not a git checkout, so the committed table and tree cannot be read")
        print("0 passed, 1 failed")
        return 1
    tracked = subprocess.run(["git", "ls-files", "--error-unmatch", args.table], capture_output=True)
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", args.table])
    if tracked.returncode != 0 or changed.returncode != 0:
        print(f"FAIL {args.table} has changes that are not committed")
        print("0 passed, 1 failed")
        return 1
    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle))
    active = [row for row in rows if row["status"] == "active"]
    print(f"mutants: {len(rows)} rows, {len(active)} active")

    # Rows checked by a release case of the top-level testbench take the
    # release run, and the other rows take CI
    def in_release(row):
        return (row["check"].startswith("top:")
                and top_case_file(row["check"][len("top:"):]) == "tests/cases/top/release.txt")

    for row in active:
        if in_release(row) != args.release:
            print(f"mutants: row {row['id']} runs in the {'CI' if args.release else 'release'} run "
                  f"({'make mutants' if args.release else 'make mutants-release'})")
    active = [row for row in active if in_release(row) == args.release]
    for row in rows:
        if row["status"] != "active":
            print(f"mutants: row {row['id']} is {row['status']}: {row['note']}")
    if not args.release and len(active) < 3:
        print("FAIL fewer than three active rows")
        failed += 1
    if args.release and not active:
        print("FAIL no active row is checked by a release case")
        failed += 1

    # Prepare each mutant
    plans = []
    for row in active:
        if row["operator"] not in OPERATORS:
            print(f"FAIL row {row['id']}: unknown operator {row['operator']}")
            failed += 1
            continue
        committed = subprocess.run(["git", "show", f"HEAD:{row['file']}"], capture_output=True, text=True)
        if committed.returncode != 0:
            print(f"FAIL row {row['id']}: {row['file']} is gone; mark the row removed if its logic was deleted")
            failed += 1
            continue
        lines = committed.stdout.split("\n")
        index, how = locate(row, lines)
        if index is None:
            print(f"FAIL row {row['id']}: line '{row['original']}' not found in {row['file']}")
            failed += 1
            continue
        mutated = OPERATORS[row["operator"]](lines[index])
        if mutated is None or mutated == lines[index]:
            print(f"FAIL row {row['id']}: {row['operator']} no longer applies to {row['file']}:{index + 1}")
            failed += 1
            continue
        if check_command(row["check"], work, args.netlist, args.top_timeout) is None:
            print(f"FAIL row {row['id']}: unknown check {row['check']}")
            failed += 1
            continue
        plans.append((row, index, how, mutated))
        print(f"mutants: row {row['id']} {row['file']}:{index + 1} ({how}) {row['operator']} -> {row['check']}")

    def limit(name):
        return args.top_timeout if name.startswith("top:") else args.timeout

    # Plant each fault in its own copy
    def plant(plan):
        row, index, how, mutated = plan
        directory = os.path.join(work, f"row{row['id']}")
        tree = os.path.join(directory, "tree")
        copy_tree(root, tree)
        target = os.path.join(tree, row["file"])
        lines = open(target).read().split("\n")
        if mutated == "":
            del lines[index]
        else:
            lines[index] = mutated
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        return run_check(check_command(row["check"], directory, args.netlist, args.top_timeout), tree,
                         os.path.join(directory, "check.log"), limit(row["check"]))

    # Run every check on an unchanged copy as well
    def baseline(name):
        directory = os.path.join(work, "baseline", name.replace(":", "_"))
        tree = os.path.join(directory, "tree")
        copy_tree(root, tree)
        return run_check(check_command(name, directory, args.netlist, args.top_timeout), tree,
                         os.path.join(directory, "check.log"), limit(name))

    # Run baselines and mutants side by side
    checks = sorted({row["check"] for row, _, _, _ in plans})
    print(f"mutants: running {len(checks)} baselines and {len(plans)} mutants, {args.jobs} at a time")
    sys.stdout.flush()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        base_jobs = {name: pool.submit(baseline, name) for name in checks}
        plant_jobs = [pool.submit(plant, plan) for plan in plans]
        base_status = {name: job.result() for name, job in base_jobs.items()}
        results = [job.result() for job in plant_jobs]

    for name in checks:
        ok = base_status[name] == 0
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} baseline {name} on the unchanged tree "
              f"(log {work}/baseline/{name.replace(':', '_')}/check.log)")
    for (row, index, how, mutated), status in zip(plans, results):
        text = mutated.strip() if mutated else "(line deleted)"
        if base_status[row["check"]] != 0:
            failed += 1
            print(f"FAIL row {row['id']} cannot be judged, {row['check']} fails on the unchanged tree")
        elif status != 0 and status != "time-out":
            passed += 1
            print(f"PASS row {row['id']} caught by {row['check']}: {row['file']}:{index + 1} {text}")
        else:
            failed += 1
            print(f"FAIL row {row['id']} not caught by {row['check']} ({status}): {row['file']}:{index + 1} "
                  f"{text} (log {work}/row{row['id']}/check.log)")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

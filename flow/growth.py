#!/usr/bin/env python3
"""Unit growth against a release."""
import argparse
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile
import time

TOP = "exciter_top"
LIMIT = 10.0
COLUMNS = [("LUT4", "LUT4"), ("sites", "LUT sites"), ("CCU2C", "CCU2C"), ("TRELLIS_FF", "FF"),
           ("DP16KD", "EBR"), ("MULT18X18D", "MULT")]
JUDGED = ["LUT4", "sites", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


class GrowthError(Exception):
    pass


def log(message):
    print(f"growth: {message}", flush=True)


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def export_release(commit, folder):
    # Take the RTL of the commit from git, never from a checkout
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    archive = subprocess.run(["git", "archive", "--format=tar", commit, "rtl"], check=True,
                             capture_output=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(folder, filter="data")


def export_tree(folder):
    # Copy the working tree's RTL so that edits during the run do not mix in
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))


def rtl_files(folder):
    files = []
    for root, _, names in os.walk(os.path.join(folder, "rtl")):
        files += [os.path.join(root, name) for name in names if name.endswith(".sv")]
    if not files:
        raise GrowthError(f"no RTL under {folder}")
    return sorted(files)


def yosys(arguments, logfile, environment=None):
    env = dict(os.environ, **(environment or {}))
    return subprocess.Popen(["yosys", "-q", "-l", logfile, *arguments], env=env,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)


def elaborate(side):
    # List the elaborated modules, one per instance
    listing = os.path.join(side["out"], "modules.txt")
    cells = os.path.join(subprocess.check_output(["yosys-config", "--datdir"], text=True).strip(),
                         "ecp5", "cells_bb.v")
    script = (f"read_slang --top {TOP} --keep-hierarchy --empty-blackboxes -v {cells} "
              f"{' '.join(side['files'])}; hierarchy -top {TOP}; tee -q -o {listing} ls")
    status = yosys(["-p", script], os.path.join(side["out"], "elaborate.log")).wait()
    if status != 0 or not os.path.exists(listing):
        raise GrowthError(f"{side['name']}: elaboration failed (yosys {status}), "
                          f"log {side['out']}/elaborate.log")
    modules = []
    for line in open(listing):
        match = re.fullmatch(r"\s+(\S+)\$(" + TOP + r"\..+)", line.rstrip("\n"))
        if match:
            modules.append((match.group(2), match.group(1)))
    return modules


def parent(path, paths):
    """Nearest enclosing instance of path, or the top."""
    parts = path.split(".")
    for count in range(len(parts) - 1, 1, -1):
        if ".".join(parts[:count]) in paths:
            return ".".join(parts[:count])
    return TOP


def row_key(path):
    return re.sub(r"\[\d+\]", "[*]", path[len(TOP) + 1:])


def kept_instances(modules, detail):
    """Instances directly below the top, and directly below each detailed unit."""
    paths = {path for path, _ in modules}
    kept = {}
    for path, module in modules:
        above = parent(path, paths)
        if above == TOP or row_key(above) in detail:
            kept[path] = module
    if not any(parent(path, paths) == TOP for path in kept):
        raise GrowthError("no unit found under the top")
    found = {row_key(path) for path in kept if parent(path, paths) == TOP}
    unknown = [key for key in detail if key not in found]
    if unknown:
        raise GrowthError(f"detailed unit {', '.join(unknown)} is not a unit of the top")
    return kept, {path: parent(path, paths) for path in kept}


def read_counts(side):
    path = os.path.join(side["out"], "utilization.json")
    try:
        stat = json.load(open(path))
    except (OSError, ValueError) as error:
        raise GrowthError(f"{side['name']}: cannot read {path}: {error}")
    modules = stat.get("modules")
    if not isinstance(modules, dict):
        raise GrowthError(f"{side['name']}: no module section in {path}")
    counts = {}
    for path_name, module in list(side["kept"].items()) + [(TOP, None)]:
        name = TOP if module is None else f"{module}${path_name}"
        entry = modules.get(name, modules.get("\\" + name))
        if entry is None:
            raise GrowthError(f"{side['name']}: unit {path_name} ({name}) missing from the synthesis statistics")
        by_type = entry.get("num_cells_by_type")
        if not isinstance(by_type, dict):
            raise GrowthError(f"{side['name']}: no cell counts for {path_name} in {path}")
        parsed = {}
        for cell, value in by_type.items():
            if not isinstance(value, int) or value < 0:
                raise GrowthError(f"{side['name']}: count {cell} of {path_name} is {value!r}, not a number")
            parsed[cell.lstrip("\\")] = value
        if module is not None and not parsed:
            raise GrowthError(f"{side['name']}: unit {path_name} holds no cell")
        # A unit cell inside another kept module means that flattening went wrong
        nested = [cell for cell in parsed if "$" + TOP + "." in cell and module is not None
                  and cell.split("$", 1)[1] not in side["kept"]]
        if nested:
            raise GrowthError(f"{side['name']}: unit {path_name} still holds {nested[0]}")
        parsed["sites"] = parsed.get("LUT4", 0) + 2 * parsed.get("CCU2C", 0) + 6 * parsed.get("TRELLIS_DPR16X4", 0)
        counts[path_name] = parsed

    # Check that the units and the top add up to the design
    design = stat.get("design", {}).get("num_cells_by_type")
    if not isinstance(design, dict):
        raise GrowthError(f"{side['name']}: no design section in {path}")
    for cell, value in design.items():
        if "$" + TOP + "." in cell or cell == "$scopeinfo":
            continue
        added = sum(unit.get(cell.lstrip("\\"), 0) for unit in counts.values())
        if added != value:
            raise GrowthError(f"{side['name']}: {cell} adds up to {added} over the units, the design has {value}")
    return counts


def group(counts, side):
    """Sum each unit over its kept parts and merge copies that differ only in a generate index."""
    totals = {}
    for path in side["kept"]:
        unit = path
        while side["parent"][unit] != TOP:
            unit = side["parent"][unit]
        for target in {path, unit}:
            entry = totals.setdefault(target, {})
            for name, _ in COLUMNS:
                entry[name] = entry.get(name, 0) + counts[path].get(name, 0)
    rows = {TOP: {"module": TOP, "paths": [TOP], "part": False}}
    totals[TOP] = counts[TOP]
    for path, module in side["kept"].items():
        key = row_key(path)
        rows.setdefault(key, {"module": module, "paths": [], "part": side["parent"][path] != TOP})
        rows[key]["paths"].append(path)
    for key, row in rows.items():
        values = [totals[path] for path in row["paths"]]
        row["copies"] = len(values)
        row["total"] = {name: sum(value.get(name, 0) for value in values) for name, _ in COLUMNS}
    return rows


def growth(old, new):
    if old == new:
        return 0.0
    if old == 0:
        return None
    return 100.0 * (new - old) / old


def judge(old_row, new_row):
    over = []
    for name in JUDGED:
        change = growth(old_row["total"][name], new_row["total"][name])
        if change is None or change >= LIMIT:
            over.append(dict(COLUMNS)[name])
    return "over a tenth: " + ", ".join(over) if over else "under a tenth"


def percent(old, new):
    change = growth(old, new)
    if change is None:
        return "from none"
    return f"{change:+.1f} %"


def cell(old, new, name):
    after = f"{new['total'][name]:,}"
    if old is None or old["total"][name] == new["total"][name]:
        return after
    return f"{old['total'][name]:,} to {after} ({percent(old['total'][name], new['total'][name])})"


def verdict(key, rows_old, rows_new, new_units):
    if key in new_units:
        return "new, not judged"
    if rows_new[key]["part"]:
        return "part of its unit"
    return judge(rows_old[key], rows_new[key])


def label(key):
    return "top level" if key == TOP else f"``{key}``"


def write_table(path, rows_old, rows_new, new_units, context):
    lines = [f".. Generated by flow/growth.py with {context['command']}. Do not edit.",
             f".. Release RTL {context['release']}, compared RTL {context['head']}.", "",
             ".. list-table:: Unit sizes over all copies, release 1.0 to the compared RTL",
             "   :header-rows: 1", "",
             "   * - Unit", "     - Module", "     - Copies"]
    lines += [f"     - {title}" for _, title in COLUMNS] + ["     - Verdict"]
    for key in ordered(rows_new):
        new = rows_new[key]
        lines += [f"   * - {label(key)}", f"     - {new['module']}", f"     - {new['copies']}"]
        lines += [f"     - {cell(rows_old.get(key), new, name)}" for name, _ in COLUMNS]
        lines += [f"     - {verdict(key, rows_old, rows_new, new_units)}"]
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def ordered(rows):
    return sorted(rows, key=lambda key: (key != TOP, key))


def print_table(rows_old, rows_new, new_units):
    print(f"{'unit':34} {'n':>2}" + "".join(f" {title:>15}" for _, title in COLUMNS) + "  verdict")
    for key in ordered(rows_new):
        old = rows_old.get(key)
        new = rows_new[key]
        cells = []
        for name, _ in COLUMNS:
            before = old["total"][name] if old else 0
            after = new["total"][name]
            cells.append(f" {before:>7}>{after:<7}")
        print(f"{label(key).strip('`'):34} {new['copies']:>2}" + "".join(cells)
              + f"  {verdict(key, rows_old, rows_new, new_units)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="commit of the release")
    parser.add_argument("--out", required=True, help="build folder for both syntheses")
    parser.add_argument("--table", required=True, help="include file to write")
    parser.add_argument("--new", action="append", default=[], metavar="UNIT",
                        help="instance path below the top that the release does not have")
    parser.add_argument("--detail", action="append", default=[], metavar="UNIT",
                        help="also keep the parts directly below this unit and list them")
    parser.add_argument("--reuse", action="store_true",
                        help="read the statistics of an earlier run instead of synthesizing")
    parser.add_argument("--command", default="make growth")
    args = parser.parse_args()
    start = time.time()

    try:
        release = git("rev-parse", "--short", "--verify", args.release + "^{commit}")
    except subprocess.CalledProcessError:
        log(f"FAILED, {args.release} is not a commit of this repository")
        return 1
    head = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--", "rtl"):
        head += " with uncommitted RTL"
    sides = [{"name": "release", "label": release, "out": os.path.join(args.out, "release")},
             {"name": "now", "label": head, "out": os.path.join(args.out, "now")}]

    try:
        for side in sides:
            source = os.path.join(side["out"], "src")
            if not args.reuse:
                log(f"{side['name']}: exporting the RTL of {side['label']}")
                if side["name"] == "release":
                    export_release(args.release, source)
                else:
                    export_tree(source)
            side["files"] = rtl_files(source)
            side["kept"], side["parent"] = kept_instances(elaborate(side), args.detail)
            log(f"{side['name']}: {len(side['files'])} files, {len(side['kept'])} instances kept apart")

        # Synthesize both sides at once
        if not args.reuse:
            running = []
            for side in sides:
                for name in ("utilization.json", "status"):
                    if os.path.exists(os.path.join(side["out"], name)):
                        os.remove(os.path.join(side["out"], name))
                environment = {"FLOW_TOP": TOP, "FLOW_OUT": side["out"], "FLOW_FILES": " ".join(side["files"]),
                               "FLOW_KEEP": " ".join(f"{module}${path}" for path, module in side["kept"].items())}
                log(f"{side['name']}: synthesis started, log {side['out']}/synth.log")
                running.append((side, time.time(),
                                yosys(["-c", "flow/synth.tcl"], os.path.join(side["out"], "synth.log"), environment)))
            failed = []
            for side, begun, process in running:
                status = process.wait()
                seconds = time.time() - begun
                with open(os.path.join(side["out"], "status"), "w") as handle:
                    handle.write(f"{status} {seconds:.0f}\n")
                log(f"{side['name']}: synthesis ended with status {status} after {seconds:.0f} s")
                if status != 0:
                    failed.append(side["name"])
            if failed:
                raise GrowthError(f"synthesis failed for {', '.join(failed)}, see synth.log")

        # Read and compare
        counts = {side["name"]: read_counts(side) for side in sides}
        rows_old = group(counts["release"], sides[0])
        rows_new = group(counts["now"], sides[1])
        # Parts of a detailed unit may come and go, units may not
        missing = sorted(key for key in set(rows_old) - set(rows_new) if not rows_old[key]["part"])
        if missing:
            raise GrowthError(f"unit {', '.join(missing)} of the release is missing in the compared RTL")
        added = sorted(key for key in set(rows_new) - set(rows_old) if not rows_new[key]["part"])
        unlisted = [key for key in added if key not in args.new]
        if unlisted:
            raise GrowthError(f"unit {', '.join(unlisted)} is not in the release and not listed with --new")
        stale = [key for key in args.new if key not in added]
        if stale:
            raise GrowthError(f"unit {', '.join(stale)} is listed with --new but is not a new unit")
    except GrowthError as error:
        log(f"FAILED, {error}")
        return 1

    print_table(rows_old, rows_new, set(args.new))
    for side, rows in zip(sides, (rows_old, rows_new)):
        totals = {name: sum(row["total"][name] for row in rows.values() if not row["part"]) for name, _ in COLUMNS}
        log(f"{side['name']} {side['label']}: " + ", ".join(f"{title} {totals[name]:,}" for name, title in COLUMNS))
    context = {"command": args.command, "release": release, "head": head}
    write_table(args.table, rows_old, rows_new, set(args.new), context)
    over = [key for key in rows_new if verdict(key, rows_old, rows_new, set(args.new)).startswith("over")]
    log(f"{len(rows_new)} units, {len(args.new)} new, {len(over)} over a tenth: {', '.join(sorted(over)) or 'none'}")
    log(f"table written to {args.table} after {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

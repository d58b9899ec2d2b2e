#!/usr/bin/env python3
"""Cell types of a netlist and the model that serves each."""
import argparse
import json
import re
import sys


def find_models(paths):
    """Map each module name in the model files to its file and whether it has behaviour."""
    models = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"(\(\*[^)]*\*\)\s*)?\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
            name = match.group(2).lstrip("\\")
            attributes = match.group(1) or ""
            body = match.group(3)
            behaves = "blackbox" not in attributes and re.search(r"\bassign\b|\balways|_TECHMAP_REPLACE_|\binitial\b.*=",
                                                                   body, re.S) is not None
            models.setdefault(name, (path, behaves))
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="Yosys JSON netlist")
    parser.add_argument("--verilog", required=True, help="the same netlist as written for simulation")
    parser.add_argument("--top", required=True)
    parser.add_argument("models", nargs="+", help="model files given to the simulator")
    args = parser.parse_args()

    try:
        cells = json.load(open(args.json))["modules"][args.top]["cells"]
        written = open(args.verilog).read()
        models = find_models(args.models)
    except (OSError, ValueError, KeyError) as error:
        print(f"cells: FAIL cannot read the netlist or the models: {error}")
        print("0 passed, 1 failed")
        return 1

    # Count each cell type
    counts = {}
    for cell in cells.values():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1

    # Find the model of each written type
    passed = failed = 0
    print(f"{'cell':<18}{'count':>8}  model")
    for kind in sorted(counts):
        escaped = "\\" + kind if kind.startswith("$") else kind
        if not re.search(r"^\s*" + re.escape(escaped) + r"\b", written, re.M):
            if kind.startswith("$"):
                print(f"{kind:<18}{counts[kind]:>8}  not written to the simulation netlist")
                continue
            verdict = "FAIL not found in the written netlist"
        elif kind not in models:
            verdict = "FAIL no model"
        elif not models[kind][1]:
            verdict = f"FAIL {models[kind][0]} is an empty box"
        else:
            verdict = models[kind][0]
        ok = not verdict.startswith("FAIL")
        passed += ok
        failed += not ok
        print(f"{kind:<18}{counts[kind]:>8}  {verdict}")
    print(f"{passed} passed, {failed} failed")
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    sys.exit(main())

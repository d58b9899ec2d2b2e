#!/usr/bin/env python3
# Floorplan check of a routed netlist
import argparse
import ast
import collections
import json
import re
import sys

BEL = re.compile(r"^X(\d+)/Y(\d+)/")
HARD = ("MULT18X18D", "DP16KD")


def load_regions(path):
    # Read the REGIONS table without running the nextpnr script
    tree = ast.parse(open(path).read(), path)
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "REGIONS" for target in node.targets):
            return ast.literal_eval(node.value)
    raise ValueError("no REGIONS table in " + path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--regions", required=True)
    args = parser.parse_args()

    passed = 0
    failed = 0

    def report(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    # Load both inputs
    try:
        regions = load_regions(args.regions)
        design = json.load(open(args.routed))
        modules = design["modules"]
        tops = [module for module in modules.values() if "top" in module.get("attributes", {})]
        cells = (tops[0] if tops else modules["exciter_top"])["cells"]
    except (OSError, ValueError, KeyError, StopIteration, SyntaxError) as error:
        report(False, "cannot read the inputs: %s" % error)
        print("%d passed, %d failed" % (passed, failed))
        return 1
    print("floorplan: %d regions, %d cells in %s" % (len(regions), len(cells), args.routed))

    # Place every cell and sort the constrained ones into their regions
    outside = collections.defaultdict(list)
    inside = collections.Counter()
    unplaced = []
    rows = collections.Counter()
    for name, cell in cells.items():
        kind = cell.get("type", "")
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if kind in HARD:
            if not match:
                unplaced.append(name)
                continue
            rows[(kind, int(match.group(2)), int(match.group(1)) < 66)] += 1
        if kind not in HARD:
            continue
        for region, (x0, x1), (y0, y1), prefixes in regions:
            if not any(name.startswith(prefix) for prefix in prefixes):
                continue
            if not match:
                break
            x, y = int(match.group(1)), int(match.group(2))
            if x0 <= x <= x1 and y0 <= y <= y1:
                inside[region] += 1
            else:
                outside[region].append("%s at %s" % (name, bel))
            break

    report(not unplaced, "every hard block placed (%d without a site)" % len(unplaced))
    for region, *_ in regions:
        report(not outside[region] and inside[region] > 0,
               "%s holds its %d cells (%d outside)" % (region, inside[region], len(outside[region])))
        for line in outside[region][:5]:
            print("    outside: " + line)

    # Show the use of each hard block row
    for (kind, row, left), count in sorted(rows.items()):
        print("floorplan: %-10s row %2d %s half: %d" % (kind, row, "left " if left else "right", count))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

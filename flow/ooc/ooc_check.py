#!/usr/bin/env python3
"""Out-of-context resource and timing check."""
import argparse
import json
import re
import sys


def parse_pairs(text, what):
    """Read NAME=NUMBER[,NAME=NUMBER...] into a dict."""
    pairs = {}
    for item in text.split(","):
        match = re.fullmatch(r"([\w.$\[\]]+)=([\d.]+)", item.strip())
        if not match:
            raise ValueError(f"cannot read {what} {item!r}")
        pairs[match.group(1)] = float(match.group(2))
    return pairs


def parse_cells(text):
    """Return the cell counts of the text of one Yosys stat section."""
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+([A-Za-z_$][\w$]*)\s*$", text, re.M):
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    return counts


def cell_counts(path, top=None):
    """Return the cell counts of one Yosys stat report, from the section of top if given."""
    text = open(path).read()
    if top is not None:
        sections = text.split(f"=== {top} ===")
        if len(sections) < 2:
            raise ValueError(f"{path}: no section for {top}")
        text = sections[-1].split("===")[0]
    counts = parse_cells(text)
    for cell in ("LUT4", "TRELLIS_FF"):
        if cell not in counts:
            raise ValueError(f"{path}: no {cell} line")
    return counts


def synth(stats, lut_weights, maximum, exact, top=None, name="ooc_check"):
    """Sum the cells of every stat report and hold the totals to their budgets."""
    totals = {}
    for path in stats:
        counts = cell_counts(path, top)
        lut = sum(counts.get(cell, 0) * weight for cell, weight in lut_weights.items())
        used = dict(counts, LUT=lut)
        print(f"{name}: {path}: {lut:g} LUT ({' + '.join(f'{w:g} x {c}' for c, w in lut_weights.items())}), "
              f"{counts['TRELLIS_FF']} FF, {counts.get('DP16KD', 0)} EBR, {counts.get('MULT18X18D', 0)} MULT18X18D")
        for cell, value in used.items():
            totals[cell] = totals.get(cell, 0) + value

    # Judge each budget once over all reports
    results = []
    for cell, limit in maximum.items():
        value = totals.get(cell, 0)
        results.append((value <= limit, f"{cell} {value:g} {'within' if value <= limit else 'over'} {limit:g}"))
    for cell, wanted in exact.items():
        value = totals.get(cell, 0)
        verdict = "as planned" if value == wanted else f"instead of {wanted:g}"
        results.append((value == wanted, f"{cell} {value:g} {verdict}"))
    if not results:
        results.append((False, "no budget given"))
    return results


def read_fmax(report):
    """Return achieved and constrained MHz of each clock of one nextpnr report."""
    try:
        fmax = json.load(open(report))["fmax"]
        clocks = {re.sub(r"^\$glbnet\$", "", clock): (float(entry["achieved"]), float(entry["constraint"]))
                  for clock, entry in fmax.items()}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise ValueError(f"{report}: no timing report ({error.__class__.__name__}: {error})")
    if not clocks:
        raise ValueError(f"{report}: no clock in the report")
    return clocks


def timing(report, targets):
    """Judge one nextpnr report against the targets in MHz of its clocks."""
    try:
        achieved = read_fmax(report)
    except ValueError as error:
        return [(False, str(error))]

    # Every clock of the report needs a target, and every target a clock
    results = []
    for clock, mhz in targets.items():
        if clock not in achieved:
            results.append((False, f"{report}: {clock} not timed"))
            continue
        value, constraint = achieved[clock]
        if abs(constraint - mhz) > 0.005 * mhz:
            results.append((False, f"{report}: {clock} constrained to {constraint:.2f} MHz, not {mhz:g}"))
            continue
        verdict = "meets" if value >= mhz else "misses"
        results.append((value >= mhz, f"{report}: {clock} {value:.2f} MHz, {verdict} {mhz:g} MHz"))
    for clock in sorted(set(achieved) - set(targets)):
        results.append((False, f"{report}: {clock} has no target"))
    return results


def report(results, name="ooc_check"):
    passed = sum(1 for ok, _ in results if ok)
    failed = len(results) - passed
    for ok, text in results:
        print(f"{name}: {'pass' if ok else 'FAIL'} {text}")
    print(f"{passed} passed, {failed} failed")
    return 0 if passed and not failed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    resources = commands.add_parser("synth", help="hold Yosys stat reports to a resource budget")
    resources.add_argument("--top", help="read only this module's section of each report")
    resources.add_argument("--lut", default="LUT4=1", help="CELL=WEIGHT,... summed as LUT (default LUT4=1)")
    resources.add_argument("--max", action="append", default=[], help="CELL=LIMIT,... upper bounds")
    resources.add_argument("--exact", action="append", default=[], help="CELL=COUNT,... exact counts")
    resources.add_argument("stats", nargs="+")
    clocks = commands.add_parser("timing", help="judge nextpnr reports against their clocks")
    clocks.add_argument("reports", nargs="+", help="REPORT:CLOCK=MHZ[,CLOCK=MHZ...]")
    args = parser.parse_args()

    try:
        if args.command == "synth":
            maximum = {k: v for text in args.max for k, v in parse_pairs(text, "budget").items()}
            exact = {k: v for text in args.exact for k, v in parse_pairs(text, "count").items()}
            results = synth(args.stats, parse_pairs(args.lut, "LUT weight"), maximum, exact, args.top)
        else:
            results = []
            for item in args.reports:
                path, separator, clocks_text = item.rpartition(":")
                if not separator or not path:
                    raise ValueError(f"{item}: no clock targets after the report")
                results += timing(path, parse_pairs(clocks_text, "clock"))
    except (OSError, ValueError) as error:
        results = [(False, str(error))]
    return report(results)


if __name__ == "__main__":
    sys.exit(main())

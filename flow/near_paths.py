#!/usr/bin/env python3
"""List every same-clock register endpoint of routed seeds that comes within a margin of its clock.

nextpnr reports one critical path per clock. This reads the arrival of every
timed endpoint from the detailed net timings of each seed's report, keeps
the endpoints at a register, block RAM, multiplier or I/O cell whose launch
and capture clock are the same declared clock, and lists those whose arrival
leaves less than the margin: an endpoint of a clock of f MHz is listed when
its arrival exceeds 1 / (f * (1 + margin)). The report holds arrivals at
register inputs only, so for the worst endpoint of each register the listing
names the cell that drives it and counts the registers and logic cells of
its input cone from the routed netlist; it does not name the launching
register of the worst path. Setup time and clock skew are not included, so
the arrival is the figure of nextpnr's critical path report before its setup
line.

The listing is a report: it fails only when it cannot read a seed, never on
what it finds.
"""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import Netlist, canonical_clock, fail_usage as fail, parse_clock_args, read_endpoint  # noqa: E402

# Mapping suffixes that synthesis and packing add to a register's name
SUFFIX = re.compile(r"_(TRELLIS|LUT4|PFUMX|L6MUX|CCU2C|DPRAM)[A-Za-z0-9_$\[\]]*")


def register_name(cell):
    """Name the register of a cell without mapping suffixes and RAM slice numbers."""
    name = SUFFIX.sub("", cell)
    name = re.sub(r"\$[A-Za-z0-9_]+", "", name)
    return re.sub(r"(\.\d+)+$", "", name)


def read_seed(directory, clocks, margin):
    """Return the listed endpoints of one seed as (clock, arrival, bound, sink, port, driver) and the netlist."""
    report_path = os.path.join(directory, "report.json")
    routed_path = os.path.join(directory, "routed.json")
    for path in (report_path, routed_path):
        if not os.path.exists(path):
            fail(f"missing {path}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    records = report.get("detailed_net_timings") if isinstance(report, dict) else None
    if not isinstance(records, list) or not records:
        fail(f"{report_path} has no detailed net timings (run nextpnr with --detailed-timing-report)")
    netlist = Netlist(routed_path)

    listed = []
    for record in records:
        try:
            launch_event = record["event"]
            driver = record["driver"]
            sinks = record["endpoints"]
        except (KeyError, TypeError):
            fail(f"unparsed record in {report_path}: {json.dumps(record)[:200]}")
        for sink in sinks:
            parsed = read_endpoint(sink)
            if parsed is None:
                fail(f"unparsed endpoint in {report_path}: {json.dumps(sink)[:200]}")
            capture_event, cell, port, arrival = parsed
            if cell not in netlist.cells or driver not in netlist.cells:
                fail(f"{report_path}: cell {driver} or {cell} is not in {routed_path}")
            if launch_event == "<async>" or capture_event == "<async>":
                continue
            launch = canonical_clock(launch_event, clocks)
            capture = canonical_clock(capture_event, clocks)
            if launch is None or capture is None or launch != capture or not netlist.is_sequential(cell):
                continue
            period = clocks[launch]
            if launch_event.split()[0] != capture_event.split()[0]:
                period /= 2.0
            bound = period / (1.0 + margin)
            if arrival > bound:
                listed.append((launch, arrival, bound, cell, port, driver))
    return listed, netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", action="append", default=[], help="NAME=MHZ, once per clock")
    parser.add_argument("--margin", type=float, default=10.0, help="margin in percent of the clock")
    parser.add_argument("--out", required=True, help="listing to write")
    parser.add_argument("seeds", nargs="+", help="seed directories, committed seed first")
    args = parser.parse_args()
    clocks = parse_clock_args(args.clock)
    if not clocks:
        fail("no clock declared")
    if args.margin <= 0:
        fail(f"margin {args.margin} % is not positive")
    margin = args.margin / 100.0

    seeds = [os.path.basename(os.path.normpath(directory)) for directory in args.seeds]
    lines = [f"# endpoints within {args.margin:g} % of their clock, arrival in ns without setup and skew"]
    families = collections.OrderedDict()
    for seed, directory in zip(seeds, args.seeds):
        listed, netlist = read_seed(directory, clocks, margin)
        groups = collections.OrderedDict()
        for clock, arrival, bound, cell, port, driver in sorted(listed, key=lambda row: -row[1]):
            key = (clock, register_name(cell))
            if key not in groups:
                sources, logic = netlist.sources(driver)
                groups[key] = [arrival, bound, 0, port, register_name(driver), len(sources), logic]
            groups[key][2] += 1
        del netlist
        print(f"near-paths: {seed}: {len(listed)} endpoints in {len(groups)} registers within {args.margin:g} %")
        lines.append(f"{seed}: {len(listed)} endpoints in {len(groups)} registers")
        for (clock, sink), (arrival, bound, count, port, driver, registers, logic) in groups.items():
            fmax = 1000.0 / arrival
            text = (f"  {clock:10s} {arrival:6.2f} ns ({fmax:7.2f} MHz, bound {bound:.2f}) {count:3d} bits  "
                    f"{sink}.{port} from {driver}, cone of {registers} registers and {logic} logic cells")
            print(f"near-paths: {text.strip()}")
            lines.append(text)
            families.setdefault((clock, sink), {})[seed] = arrival

    lines.append("")
    lines.append("# registers by seed, worst arrival in ns")
    lines.append("clock       register  " + "  ".join(seeds))
    for (clock, sink), arrivals in families.items():
        figures = "  ".join(f"{arrivals[seed]:5.2f}" if seed in arrivals else "    -" for seed in seeds)
        lines.append(f"{clock:10s}  {sink}  {figures}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"near-paths: {len(families)} registers on {len(seeds)} seeds, list in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Check that every top-level port has a legal pin and I/O standard."""
import argparse
import json
import re
import sys

DIFFERENTIAL = {"LVDS", "LVDS25E", "SUBLVDS", "SLVS", "MLVDS25", "MLVDS25E", "BLVDS25", "BLVDS25E",
                "LVPECL33", "LVPECL33E"}

# Bank supply implied by each single-ended or output standard
VCCIO = {"LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5,
         "LVCMOS12": 1.2, "LVCMOS33D": 3.3, "LVCMOS25D": 2.5, "LVDS25E": 2.5, "BLVDS25": 2.5,
         "BLVDS25E": 2.5, "MLVDS25": 2.5, "MLVDS25E": 2.5, "LVPECL33": 3.3, "LVPECL33E": 3.3,
         "SSTL18_I": 1.8, "SSTL18_II": 1.8, "SSTL15_I": 1.5, "SSTL15_II": 1.5, "SSTL135_I": 1.35,
         "SSTL135_II": 1.35, "HSUL12": 1.2}

# Only the left and right banks drive true LVDS
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}
BANK_VOLTAGE = 2.5

STATEMENTS = [
    ("locate", re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+\d+)"$')),
    ("iobuf", re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*[\w.]+)*)$')),
    ("frequency", re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ$', re.I)),
    ("bank", re.compile(r'BANK\s+(\d+)\s+VCCIO\s+([\d.]+)\s*V$')),
    ("sysconfig", re.compile(r'SYSCONFIG(\s+\w+\s*=\s*\w+)+$')),
    ("block", re.compile(r'BLOCK\s+(RESETPATHS|ASYNCPATHS)$')),
]


def parse_lpf(path):
    """Return the statements of an LPF file and any line that was not understood."""
    parsed = {"locate": {}, "iobuf": {}, "frequency": [], "bank": {}}
    problems = []
    text = open(path).read()
    text = re.sub(r"#.*", "", text)
    text = re.sub(r"//.*", "", text)
    for number, raw in enumerate(text.split(";"), start=1):
        statement = " ".join(raw.split())
        if not statement:
            continue
        for kind, pattern in STATEMENTS:
            match = pattern.match(statement)
            if match:
                break
        else:
            problems.append(f"unparsed statement: {statement}")
            continue
        if kind == "locate":
            if match.group(1) in parsed["locate"]:
                problems.append(f"port {match.group(1)} located twice")
            parsed["locate"][match.group(1)] = match.group(2)
        elif kind == "iobuf":
            attributes = dict(re.findall(r"(\w+)\s*=\s*([\w.]+)", match.group(2)))
            parsed["iobuf"].setdefault(match.group(1), {}).update(attributes)
        elif kind == "frequency":
            parsed["frequency"].append((match.group(1).upper(), match.group(2), float(match.group(3))))
        elif kind == "bank":
            parsed["bank"][int(match.group(1))] = float(match.group(2))
    return parsed, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--package", default="CABGA381")
    parser.add_argument("--clock-port", action="append", default=[],
                        help="PORT=MHZ, an input clock that needs a FREQUENCY of at least MHZ")
    args = parser.parse_args()

    passed = 0
    failed = 0

    def check(name, problems):
        nonlocal passed, failed
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for line in problems[:40]:
                print(f"  {line}")
            if len(problems) > 40:
                print(f"  ... and {len(problems) - 40} more")
        else:
            passed += 1
            print(f"PASS {name}")
        sys.stdout.flush()

    # Read the package
    iodb = json.load(open(args.iodb))
    package = iodb["packages"][args.package]
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in iodb["pio_metadata"]}
    site_of = {}
    for pin, place in package.items():
        site_of[pin] = dict(place, **metadata.get((place["row"], place["col"], place["pio"]), {}))
    by_place = {(p["row"], p["col"], p["pio"]): pin for pin, p in site_of.items()}
    print(f"pins: {len(package)} package pins in {args.package}")

    # Read the constraints
    lpf, problems = parse_lpf(args.lpf)
    print(f"pins: {len(lpf['locate'])} located ports, {len(lpf['iobuf'])} I/O settings, "
          f"{len(lpf['frequency'])} frequencies in {args.lpf}")
    check("every LPF statement parsed", problems)

    # List the port bits
    netlist = json.load(open(args.netlist))
    module = netlist.get("modules", {}).get(args.top)
    if module is None:
        check("top module in the netlist", [f"{args.top} not in {args.netlist}"])
        print(f"{passed} passed, {failed} failed")
        return 1
    bits = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        bits += [(name if width == 1 else f"{name}[{index}]", name, port["direction"]) for index in range(width)]
    print(f"pins: {len(bits)} port bits on {args.top}")

    # Every bit has a site and a standard
    missing_site = [bit for bit, _, _ in bits if bit not in lpf["locate"]]
    check("every port bit has a LOCATE", missing_site)
    standard = {}
    missing_type = []
    for bit, name, _ in bits:
        # nextpnr applies IOBUF to the exact bit name, never to a whole bus
        attributes = lpf["iobuf"].get(bit) or {}
        if "IO_TYPE" not in attributes:
            missing_type.append(bit)
        else:
            standard[bit] = attributes["IO_TYPE"]
    check("every port bit has an IO_TYPE", missing_type)

    # Constraints name real ports
    known = {bit for bit, _, _ in bits}
    stray = [f"LOCATE {port}" for port in lpf["locate"] if port not in known]
    stray += [f"IOBUF {port}" for port in lpf["iobuf"] if port not in known]
    stray += [f"FREQUENCY PORT {port}" for kind, port, _ in lpf["frequency"] if kind == "PORT" and port not in known]
    check("every constraint names a port", stray)

    # Sites exist and are used once
    used = {}
    site_problems = []
    for bit, _, _ in bits:
        pin = lpf["locate"].get(bit)
        if pin is None:
            continue
        if pin not in site_of:
            site_problems.append(f"{bit}: {pin} is not a pin of {args.package}")
            continue
        if pin in used:
            site_problems.append(f"{bit}: {pin} already holds {used[pin]}")
        used[pin] = bit
    check("every site exists and holds one port", site_problems)

    # Differential pairs
    pair_problems = []
    for bit, _, direction in bits:
        io_type = standard.get(bit, "")
        pin = lpf["locate"].get(bit)
        if pin not in site_of or not (io_type in DIFFERENTIAL or re.search(r"D(_I+)?$", io_type)):
            continue
        place = site_of[pin]
        if place["pio"] not in ("A", "C"):
            pair_problems.append(f"{bit}: {pin} is PIO {place['pio']}, a pair must sit on its true (A or C) pin")
            continue
        partner = by_place.get((place["row"], place["col"], chr(ord(place["pio"]) + 1)))
        if partner is None:
            pair_problems.append(f"{bit}: {pin} has no complement pin in the package")
        elif partner in used:
            pair_problems.append(f"{bit}: complement {partner} of {pin} holds {used[partner]}")
        if io_type == "LVDS" and direction == "output" and place.get("bank") not in LVDS_OUTPUT_BANKS:
            pair_problems.append(f"{bit}: LVDS output in bank {place.get('bank')}, only banks 2, 3, 6, 7 drive LVDS")
    check("differential pairs on true pins with free complements", pair_problems)

    # Bank supplies
    bank_problems = []
    for bit, _, direction in bits:
        pin = lpf["locate"].get(bit)
        io_type = standard.get(bit)
        if pin not in site_of or io_type is None:
            continue
        bank = site_of[pin].get("bank")
        voltage = VCCIO.get(io_type)
        if io_type == "LVDS" and direction != "input":
            voltage = 2.5
        if io_type not in VCCIO and io_type not in DIFFERENTIAL and not io_type.startswith("SSTL"):
            bank_problems.append(f"{bit}: unknown IO_TYPE {io_type}")
        elif voltage is not None and abs(voltage - BANK_VOLTAGE) > 1e-6:
            bank_problems.append(f"{bit}: {io_type} needs {voltage} V in bank {bank}, banks run at {BANK_VOLTAGE} V")
        declared = lpf["bank"].get(bank)
        if declared is not None and abs(declared - BANK_VOLTAGE) > 1e-6:
            bank_problems.append(f"bank {bank} declared at {declared} V")
    check(f"every bank at {BANK_VOLTAGE} V", sorted(set(bank_problems)))

    # Input clock frequencies
    frequency = {port: mhz for kind, port, mhz in lpf["frequency"] if kind == "PORT"}
    clock_problems = []
    for value in args.clock_port:
        match = re.fullmatch(r"([\w.\[\]]+)=([\d.]+)", value)
        if not match:
            clock_problems.append(f"cannot read {value}")
        elif match.group(1) not in frequency:
            clock_problems.append(f"{match.group(1)} has no FREQUENCY PORT")
        elif frequency[match.group(1)] + 1e-6 < float(match.group(2)):
            clock_problems.append(f"{match.group(1)} at {frequency[match.group(1)]} MHz, needs {match.group(2)}")
    check("every input clock has its frequency", clock_problems)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

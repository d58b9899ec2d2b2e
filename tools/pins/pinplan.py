#!/usr/bin/env python3
"""Pin and bank plan generator"""
import argparse
import csv
import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

LEFT_RIGHT_BANKS = {2, 3, 6, 7}
BANK_SIDE = {0: "top left", 1: "top right", 2: "right upper", 3: "right lower",
             6: "left lower", 7: "left upper", 8: "bottom (configuration)"}
BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}
STANDARD_VCCIO = {"LVCMOS25": 2.5, "LVDS": 2.5, "LVCMOS33": 3.3, "LVCMOS18": 1.8,
                  "LVCMOS15": 1.5, "LVCMOS12": 1.2}
DIFFERENTIAL = {"LVDS"}
DIRECTIONS = {"in", "out", "inout"}
COMPLEMENT = {"A": "B", "C": "D"}


class PlanError(Exception):
    pass


def load_database(path):
    if not os.path.exists(path):
        raise PlanError(f"Trellis database {path} not found")
    with open(path) as handle:
        data = json.load(handle)
    if PACKAGE not in data.get("packages", {}):
        raise PlanError(f"package {PACKAGE} missing from {path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for site, location in data["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise PlanError(f"ball {site} has no PIO metadata")
        entry = metadata[key]
        pins[site] = {"bank": entry["bank"], "row": key[0], "col": key[1], "pio": key[2],
                      "function": entry.get("function", ""), "dqs": entry.get("dqs", "")}
    return pins


def read_plan(path):
    rows = []
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    expected = ["port", "site", "io_type", "direction", "attributes", "clock_mhz", "description"]
    if reader.fieldnames != expected:
        raise PlanError(f"{path}: header must be {','.join(expected)}")
    section = None
    with open(path) as handle:
        comments = [line for line in handle]
    # keep the section comment that precedes each row
    order = []
    for line in comments:
        if line.startswith("#"):
            section = line[1:].strip()
        elif line.strip() and not line.startswith("port,"):
            order.append(section)
    for number, row in enumerate(reader):
        if None in row or any(value is None for value in row.values()):
            raise PlanError(f"{path}: row {number + 2} has the wrong number of fields")
        row["section"] = order[number]
        rows.append(row)
    return rows


def site_of(pins, row, col, pio):
    for site, pin in pins.items():
        if (pin["row"], pin["col"], pin["pio"]) == (row, col, pio):
            return site
    return None


def check_plan(rows, pins):
    errors = []
    used = {}
    complements = {}
    dac_banks = {}

    # claim every site and complement
    for row in rows:
        port, site = row["port"], row["site"]
        if not re.fullmatch(r"[a-z][a-z0-9_]*(\[\d+\])?", port):
            errors.append(f"{port}: not a legal port name")
        if site not in pins:
            errors.append(f"{port}: site {site} does not exist in {PACKAGE}")
            continue
        if site in used:
            errors.append(f"{port}: site {site} already used by {used[site]}")
        used[site] = port
        if row["io_type"] in DIFFERENTIAL:
            pin = pins[site]
            if pin["pio"] not in COMPLEMENT:
                errors.append(f"{port}: {site} is PIO {pin['pio']}, not the true side of a pair")
                continue
            other = site_of(pins, pin["row"], pin["col"], COMPLEMENT[pin["pio"]])
            if other is None:
                errors.append(f"{port}: {site} has no complement ball in {PACKAGE}")
                continue
            complements[other] = port

    for site, port in complements.items():
        if site in used:
            errors.append(f"{used[site]}: site {site} is the complement of {port}")
        used.setdefault(site, port + " (complement)")

    for row in rows:
        port, site = row["port"], row["site"]
        if site not in pins:
            continue
        pin = pins[site]
        bank = pin["bank"]
        standard = row["io_type"]
        direction = row["direction"]

        # bank and standard
        if bank == 8:
            errors.append(f"{port}: {site} is in configuration bank 8")
        if standard not in STANDARD_VCCIO:
            errors.append(f"{port}: unknown I/O standard {standard}")
        elif bank in BANK_VCCIO and STANDARD_VCCIO[standard] != BANK_VCCIO[bank]:
            errors.append(f"{port}: {standard} needs {STANDARD_VCCIO[standard]} V but bank {bank} is "
                          f"{BANK_VCCIO[bank]} V")
        if direction not in DIRECTIONS:
            errors.append(f"{port}: direction {direction} is not in, out or inout")
        if row["clock_mhz"] and direction != "in":
            errors.append(f"{port}: only inputs take a clock frequency")
        for attribute in filter(None, row["attributes"].split(";")):
            if not re.fullmatch(r"[A-Z_]+=[A-Z0-9_.]+", attribute):
                errors.append(f"{port}: attribute {attribute} is not KEY=VALUE")

        # differential pairs
        if standard in DIFFERENTIAL:
            if direction == "out" and (pin["pio"] != "A" or bank not in LEFT_RIGHT_BANKS):
                errors.append(f"{port}: LVDS output at {site} (bank {bank}, PIO {pin['pio']}) is not a true "
                              f"LVDS A/B pair of banks 2, 3, 6 or 7")
            if direction == "in" and bank not in LEFT_RIGHT_BANKS:
                errors.append(f"{port}: LVDS input at {site} is outside banks 2, 3, 6 and 7")

        # clock pins
        function = pin["function"]
        if port == "ref_a_p" and not re.fullmatch(r"LRC_GPLL\dT_IN", function):
            errors.append(f"{port}: {site} ({function or 'no function'}) is not an LRC PLL input")
        if port == "ref_b_p" and not re.fullmatch(r"LLC_GPLL\dT_IN", function):
            errors.append(f"{port}: {site} ({function or 'no function'}) is not an LLC PLL input")
        if port == "osc_25m" and not re.fullmatch(r"ULC_GPLL\dT_IN", function):
            errors.append(f"{port}: {site} ({function or 'no function'}) is not a ULC PLL input")
        if re.fullmatch(r"rgmii_\w+_rxc", port) and not re.fullmatch(r"PCLKT\d_\d", function):
            errors.append(f"{port}: {site} ({function or 'no function'}) is not a PCLK input")
        if port == "pps_in" and bank != 3:
            errors.append(f"{port}: {site} is in bank {bank}, not bank 3")

        # DAC sides
        match = re.match(r"dac(\d)_(lane|wclk)_p", port)
        if match:
            dac = int(match.group(1))
            wanted = {6, 7} if dac in (0, 1) else {2, 3}
            if bank not in wanted:
                errors.append(f"{port}: DAC {dac} belongs on banks {sorted(wanted)}, not bank {bank}")
            dac_banks.setdefault(dac, set()).add(bank)

    # groups
    for dac, banks in sorted(dac_banks.items()):
        if len(banks) != 1:
            errors.append(f"dac{dac}: pairs split over banks {sorted(banks)}")
    groups = {
        r"rgmii_main_\w+(\[\d\])?": 12, r"rgmii_backup_\w+(\[\d\])?": 12,
        r"dac\d_(lane|wclk)_p(\[\d\])?": 20, r"sram_\w+(\[\d+\])?": 66,
        r"ref_[ab]_p": 2, r"osc_25m": 1, r"pps_in": 1, r"dac_spi_\w+(\[\d\])?": 6,
        r"dac_reset_n\[\d\]": 4, r"md(c|io)_\w+": 4, r"phy_\w+_reset_n": 2,
    }
    for pattern, count in groups.items():
        found = sum(1 for row in rows if re.fullmatch(pattern, row["port"]))
        if found != count:
            errors.append(f"group {pattern}: {found} ports, expected {count}")
    return errors, used


def check_ports(rows, path):
    if not os.path.exists(path):
        raise PlanError(f"port list {path} not found")
    with open(path) as handle:
        data = json.load(handle)
    modules = data.get("modules", {})
    if "exciter_top" not in modules:
        raise PlanError(f"{path} has no module exciter_top")
    directions = {"input": "in", "output": "out", "inout": "inout"}
    ports = {}
    for name, port in modules["exciter_top"]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        bus = width > 1 or name in {re.sub(r"\[\d+\]$", "", row["port"]) for row in rows if "[" in row["port"]}
        for index in range(width):
            bit = f"{name}[{index + offset}]" if bus else name
            ports[bit] = directions[port["direction"]]
    planned = {row["port"]: row["direction"] for row in rows}
    errors = []
    for bit, direction in sorted(ports.items()):
        if bit not in planned:
            errors.append(f"top-level port {bit} has no pin")
        elif planned[bit] != direction:
            errors.append(f"top-level port {bit} is {direction} but the plan says {planned[bit]}")
    for bit in sorted(planned):
        if bit not in ports:
            errors.append(f"planned port {bit} is not a port of exciter_top")
    return errors, len(ports)


def write_lpf(rows):
    lines = ["# Generated by tools/pins/pinplan.py from tools/pins/pinplan.csv, do not edit", ""]
    lines.append("# Clock inputs")
    for row in rows:
        if row["clock_mhz"]:
            lines.append(f'FREQUENCY PORT "{row["port"]}" {row["clock_mhz"]} MHz;')
    section = None
    for row in rows:
        if row["section"] != section:
            section = row["section"]
            lines += ["", f"# {section}"]
        attributes = " ".join(filter(None, [f"IO_TYPE={row['io_type']}"] + row["attributes"].split(";")))
        lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["site"]}";')
        lines.append(f'IOBUF PORT "{row["port"]}" {attributes};')
    return "\n".join(lines) + "\n"


def write_rst(rows, pins, used):
    out = [".. Generated by tools/pins/pinplan.py from tools/pins/pinplan.csv, do not edit", "",
           "Pinout", "======", "",
           f"The image is placed on the LFE5U-85F in the {PACKAGE} package. Every user bank runs",
           "at 2.5 V. Differential ports are named after their true pin (``_p``), and the",
           "complement ball of each pair is reserved for the board's negative trace.", ""]

    # bank summary
    totals = {}
    for pin in pins.values():
        totals[pin["bank"]] = totals.get(pin["bank"], 0) + 1
    counts = {}
    for site in used:
        counts[pins[site]["bank"]] = counts.get(pins[site]["bank"], 0) + 1
    out += [".. list-table:: Banks", "   :header-rows: 1", "",
            "   * - Bank", "     - Side", "     - VCCIO", "     - Used", "     - Balls"]
    for bank in sorted(totals):
        vccio = f"{BANK_VCCIO[bank]} V" if bank in BANK_VCCIO else "configuration"
        out += [f"   * - {bank}", f"     - {BANK_SIDE[bank]}", f"     - {vccio}",
                f"     - {counts.get(bank, 0)}", f"     - {totals[bank]}"]
    out += ["", f"The plan uses {len(used)} of the {len(pins)} balls.", ""]

    # ball table per bank
    by_bank = {}
    for row in rows:
        by_bank.setdefault(pins[row["site"]]["bank"], []).append(row)
    for bank in sorted(by_bank):
        title = f"Bank {bank}, {BANK_SIDE[bank]}"
        out += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
                "   * - Ball", "     - Pair", "     - Port", "     - Standard", "     - Dir",
                "     - Function", "     - Use"]
        for row in sorted(by_bank[bank], key=lambda r: (pins[r["site"]]["row"], pins[r["site"]]["col"],
                                                         pins[r["site"]]["pio"])):
            pin = pins[row["site"]]
            pair = ""
            if row["io_type"] in DIFFERENTIAL:
                pair = f"{row['site']} / {site_of(pins, pin['row'], pin['col'], COMPLEMENT[pin['pio']])}"
            out += [f"   * - {row['site']}", f"     - {pair}", f"     - ``{row['port']}``",
                    f"     - {row['io_type']}", f"     - {row['direction']}",
                    f"     - {pin['function']}", f"     - {row['description']}"]
        out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", default="tools/pins/pinplan.csv")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--lpf", default="constraints/exciter.lpf")
    parser.add_argument("--rst", default="doc/pinout.rst")
    parser.add_argument("--ports", help="Yosys JSON with the ports of exciter_top")
    parser.add_argument("--check", action="store_true", help="compare with the committed outputs")
    args = parser.parse_args()

    passed = failed = 0
    try:
        print(f"pinplan: reading {args.database}")
        pins = load_database(args.database)
        print(f"pinplan: reading {args.plan}")
        rows = read_plan(args.plan)
        if not rows:
            raise PlanError(f"{args.plan} has no rows")
        errors, used = check_plan(rows, pins)
        for error in errors:
            print(f"pinplan: FAIL {error}")
        failed += bool(errors)
        passed += not errors
        print(f"pinplan: {len(rows)} ports on {len(used)} balls, {len(errors)} plan errors")

        if args.ports:
            port_errors, count = check_ports(rows, args.ports)
            for error in port_errors:
                print(f"pinplan: FAIL {error}")
            failed += bool(port_errors)
            passed += not port_errors
            print(f"pinplan: {count} top-level port bits checked, {len(port_errors)} errors")

        if not errors:
            outputs = {args.lpf: write_lpf(rows), args.rst: write_rst(rows, pins, used)}
            for path, text in outputs.items():
                if args.check:
                    current = open(path).read() if os.path.exists(path) else None
                    if current != text:
                        print(f"pinplan: FAIL {path} differs from the plan, rerun tools/pins/pinplan.py")
                        failed += 1
                    else:
                        print(f"pinplan: {path} matches the plan")
                        passed += 1
                else:
                    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
                    with open(path, "w") as handle:
                        handle.write(text)
                    print(f"pinplan: wrote {path}")
                    passed += 1
    except (PlanError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"pinplan: FAIL {error}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

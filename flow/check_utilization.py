#!/usr/bin/env python3
"""Check the synthesized resource counts against the LFE5U-85F."""
import argparse
import json
import re
import sys

# Device limits of the LFE5U-85F in CABGA381
DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156, "IO": 205}

# Planned use from the resource plan of the specification
PLAN = {"LUT4": 54200, "DP16KD": 152, "MULT18X18D": 120}

DIFFERENTIAL = {"LVDS", "LVDS25E", "SUBLVDS", "SLVS", "MLVDS25", "MLVDS25E", "BLVDS25", "BLVDS25E",
                "LVPECL33", "LVPECL33E"}


def is_differential(io_type):
    return io_type in DIFFERENTIAL or re.search(r"D(_I+)?$", io_type) is not None


def differential_ports(lpf_path):
    ports = set()
    with open(lpf_path) as handle:
        for line in handle:
            match = re.match(r'\s*IOBUF\s+PORT\s+"([^"]+)"\s+.*IO_TYPE\s*=\s*(\w+)', line)
            if match and is_differential(match.group(2)):
                ports.add(match.group(1))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="stat -json output")
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lpf", help="pin constraints, to count both pins of each pair")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan-fraction", type=float, default=0.0,
                        help="fail below this fraction of the planned LUTs, EBR and multipliers")
    args = parser.parse_args()

    passed = 0
    failed = 0
    lines = []

    # Read the counts
    with open(args.stat) as handle:
        stat = json.load(handle)
    design = stat.get("design")
    if design is None or "num_cells_by_type" not in design:
        print(f"FAIL no design section in {args.stat}")
        print("0 passed, 1 failed")
        return 1
    cells = design["num_cells_by_type"]
    # Yosys keeps hierarchy names of flattened modules in $scopeinfo cells,
    # which hold no logic and never reach nextpnr's placement
    known = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD",
             "MULT18X18D", "ALU54B", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "DCSC", "ODDRX2F",
             "IDDRX2F", "ODDRX1F", "IDDRX1F", "DELAYF", "DELAYG", "OSCG", "TRELLIS_IO", "BB",
             "IB", "OB", "GSR", "SGSR", "USRMCLK", "JTAGG", "EXTREFB", "ECLKBRIDGECS", "DQSBUFM",
             "DDRDLLA", "DLLDELD", "OSHX2A", "ISHX2A", "TRELLIS_ECLKBUF", "PCSCLKDIV",
             "ODDRX2DQA", "IDDRX2DQA", "TSHX2DQA", "TSHX2DQSA", "OFS1P3DX", "IFS1P3DX",
             "OFS1P3BX", "IFS1P3BX", "OFS1P3IX", "IFS1P3IX", "OFS1P3JX", "IFS1P3JX",
             "$_TBUF_", "$scopeinfo"}
    unknown = sorted(set(cells) - known)

    # Count LUT sites
    # A carry cell holds two LUTs and a distributed RAM of 16 x 4 takes a
    # whole slice pair plus its write-port slice, so it counts as six.
    luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 6 * cells.get("TRELLIS_DPR16X4", 0)

    # Count pins
    with open(args.netlist) as handle:
        netlist = json.load(handle)
    module = netlist.get("modules", {}).get(args.top)
    if module is None:
        print(f"FAIL top {args.top} not in {args.netlist}")
        print("0 passed, 1 failed")
        return 1
    pairs = differential_ports(args.lpf) if args.lpf else set()
    pins = 0
    for name, port in module["ports"].items():
        for index in range(len(port["bits"])):
            bit_name = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            pins += 2 if (bit_name in pairs or name in pairs) else 1

    used = {"LUT4": luts, "TRELLIS_FF": cells.get("TRELLIS_FF", 0), "DP16KD": cells.get("DP16KD", 0),
            "MULT18X18D": cells.get("MULT18X18D", 0), "IO": pins}

    # Compare with the device
    lines.append(f"{'resource':<12} {'used':>8} {'device':>8} {'use':>7} {'plan':>8}")
    for name, limit in DEVICE.items():
        plan = PLAN.get(name)
        lines.append(f"{name:<12} {used[name]:>8} {limit:>8} {100.0 * used[name] / limit:>6.1f}% "
                     f"{plan if plan else '':>8}")
    lines.append("")
    lines.append("cells: " + ", ".join(f"{key} {value}" for key, value in sorted(cells.items())))
    if not args.lpf:
        lines.append("pins counted one per port bit (no LPF given)")
    for line in lines:
        print(line)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for name, limit in DEVICE.items():
        if used[name] <= limit:
            passed += 1
            print(f"PASS {name} {used[name]} of {limit}")
        else:
            failed += 1
            print(f"FAIL {name} {used[name]} exceeds {limit}")
    for name, plan in PLAN.items():
        if args.plan_fraction <= 0:
            break
        if used[name] >= args.plan_fraction * plan:
            passed += 1
            print(f"PASS {name} {used[name]} is at least {args.plan_fraction:.0%} of the planned {plan}")
        else:
            failed += 1
            print(f"FAIL {name} {used[name]} is below {args.plan_fraction:.0%} of the planned {plan}, "
                  "so part of the design is missing or was optimized away")
    if unknown:
        failed += 1
        print(f"FAIL cell types not counted: {', '.join(unknown)}")
    else:
        passed += 1
        print("PASS every cell type counted")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check the flow settings against the device and clock plan."""
import os
import re
import subprocess
import sys

# Clock plan of the image in MHz
CLOCK_PLAN = {"clk_bb": 61.44, "clk_det": 61.44, "clk_sys": 100.0, "sclk_l": 122.88, "sclk_r": 122.88,
              "eclk_l": 245.76, "eclk_r": 245.76, "clk_tx": 125.0, "clk_tx90": 125.0, "rgmii_main_rxc": 125.0,
              "rgmii_backup_rxc": 125.0, "ref_a_p": 122.88, "ref_b_p": 122.88, "osc_25m": 25.0}
CLOCK_PORTS = {"osc_25m": 25.0, "ref_a_p": 122.88, "ref_b_p": 122.88, "rgmii_main_rxc": 125.0,
               "rgmii_backup_rxc": 125.0}
DEVICE_OPTIONS = ["--85k", "--package CABGA381", "--speed 8"]
FORBIDDEN = ["timing-allow-fail", "lpf-allow-unconstrained"]
SCANNED = ["Makefile", "mk", "flow", "tools", ".ci"]


def main():
    passed = 0
    failed = 0

    def check(name, problems):
        nonlocal passed, failed
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for line in problems:
                print(f"  {line}")
        else:
            passed += 1
            print(f"PASS {name}")

    # Read the expanded settings
    result = subprocess.run(["make", "-s", "--no-print-directory", "flow-print-settings"],
                            capture_output=True, text=True)
    settings = dict(re.findall(r"^(\w+)=(.*)$", result.stdout, re.M))
    if result.returncode != 0 or not settings:
        print("FAIL cannot read the flow settings from make flow-print-settings")
        print(result.stderr[-500:])
        print("0 passed, 1 failed")
        return 1
    print(f"settings: {', '.join(sorted(settings))}")

    # Device options
    nextpnr = " ".join(settings.get("NEXTPNR", "").split())
    check("nextpnr targets the LFE5U-85F-8 in CABGA381",
          [f"NEXTPNR lacks {option}" for option in DEVICE_OPTIONS if option not in nextpnr])
    check("routing uses the static placer",
          [] if "--placer static" in " ".join(settings.get("PNR_COMMAND", "").split()) else
          ["the seed rule does not pass --placer static"])

    # Seeds
    seeds = settings.get("PNR_SEEDS", "").split()
    check("four distinct seeds", [] if len(set(seeds)) == 4 and len(seeds) == 4 else [f"PNR_SEEDS is '{' '.join(seeds)}'"])

    # Clock table
    table = dict(item.split("=", 1) for item in settings.get("FLOW_CLOCKS", "").split() if "=" in item)
    problems = []
    for clock, mhz in CLOCK_PLAN.items():
        if clock not in table:
            problems.append(f"{clock} missing from FLOW_CLOCKS")
        elif abs(float(table[clock]) - mhz) > 1e-6:
            problems.append(f"{clock} at {table[clock]} MHz, the clock plan gives {mhz}")
    ports = dict(item.split("=", 1) for item in settings.get("FLOW_CLOCK_PORTS", "").split() if "=" in item)
    for port, mhz in CLOCK_PORTS.items():
        if port not in ports:
            problems.append(f"{port} missing from FLOW_CLOCK_PORTS")
        elif abs(float(ports[port]) - mhz) > 1e-6:
            problems.append(f"input {port} at {ports[port]} MHz, the clock plan gives {mhz}")
    check("clock table matches the clock plan", problems)

    # Forbidden options
    found = []
    here = os.path.abspath(__file__)
    for top in SCANNED:
        paths = [top] if os.path.isfile(top) else [os.path.join(folder, name) for folder, _, names in os.walk(top)
                                                     for name in names]
        for path in paths:
            if os.path.abspath(path) == here or not os.path.isfile(path):
                continue
            try:
                text = open(path, errors="replace").read()
            except OSError:
                continue
            for option in FORBIDDEN:
                if option in text:
                    found.append(f"{path} mentions {option}")
    check("no allow-fail or allow-unconstrained option", found)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

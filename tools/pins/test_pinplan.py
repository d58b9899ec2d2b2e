#!/usr/bin/env python3
"""Pin plan checker self-test"""
import os
import subprocess
import sys

PLAN = "tools/pins/pinplan.csv"

# Each mutation must make the checker fail for its own reason:
# (name, old line start, new line start, text expected in a failure)
MUTATIONS = [
    ("ball that does not exist", "pps_in,P19,", "pps_in,Z99,", "does not exist"),
    ("ball used twice", "led[3],M18,", "led[3],L18,", "already used"),
    ("LVDS output on a complement ball", "dac3_lane_p[0],N17,", "dac3_lane_p[0],P16,", "not the true side"),
    ("LVDS output on a top bank", "osc_25m,A6,LVCMOS25,in,,25", "osc_25m,A6,LVDS,out,,", "not a true LVDS A/B pair"),
    ("complement of a pair taken by another port", "led[0],L19,", "led[0],U17,", "is the complement of"),
    ("ref_a off the LRC PLL input", "ref_a_p,U16,", "ref_a_p,T20,", "not an LRC PLL input"),
    ("oscillator off the ULC PLL inputs", "osc_25m,A6,", "osc_25m,F5,", "not a ULC PLL input"),
    ("receive clock off a PCLK pin", "rgmii_main_rxc,F2,", "rgmii_main_rxc,B2,", "not a PCLK input"),
    ("PPS outside bank 3", "pps_in,P19,", "pps_in,F5,", "not bank 3"),
    ("3.3 V standard in a 2.5 V bank", "led[2],L18,LVCMOS25", "led[2],L18,LVCMOS33", "needs 3.3 V"),
    ("DAC split over two banks", "dac2_lane_p[3],K16,", "dac2_lane_p[3],L20,", "split over banks"),
    ("DAC on the wrong side", "dac0_lane_p[0],A4,", "dac0_lane_p[0],N16,", "belongs on banks"),
]


def run(plan, out):
    command = [sys.executable, "tools/pins/pinplan.py", "--plan", plan,
               "--lpf", os.path.join(out, "bad.lpf"), "--rst", os.path.join(out, "bad.rst")]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/top/pins"
    os.makedirs(out, exist_ok=True)
    with open(PLAN) as handle:
        text = handle.read()
    passed = failed = 0

    # The committed plan passes and matches its outputs
    result = subprocess.run([sys.executable, "tools/pins/pinplan.py", "--check"],
                            capture_output=True, text=True, timeout=120)
    if result.returncode == 0:
        passed += 1
        print("pins: PASS committed plan, LPF and pinout agree")
    else:
        failed += 1
        print("pins: FAIL committed plan\n" + result.stdout)

    # A missing database is an error, never a pass
    result = subprocess.run([sys.executable, "tools/pins/pinplan.py", "--check", "--database", "/nonexistent/iodb.json"],
                            capture_output=True, text=True, timeout=120)
    if result.returncode != 0 and "not found" in result.stdout:
        passed += 1
        print("pins: PASS missing database refused")
    else:
        failed += 1
        print("pins: FAIL missing database was not refused")

    # Every planted fault is refused
    for number, (name, old, new, expected) in enumerate(MUTATIONS):
        if text.count("\n" + old) != 1:
            failed += 1
            print(f"pins: FAIL mutation '{name}' does not apply to the plan")
            continue
        plan = os.path.join(out, f"bad_{number}.csv")
        with open(plan, "w") as handle:
            handle.write(text.replace("\n" + old, "\n" + new))
        result = run(plan, out)
        reasons = [line for line in result.stdout.splitlines() if "FAIL" in line and expected in line]
        if result.returncode != 0 and reasons:
            passed += 1
            print(f"pins: PASS {name} refused ({reasons[0].replace('pinplan: FAIL ', '')})")
        else:
            failed += 1
            print(f"pins: FAIL {name} was not refused for its own reason")
            print(result.stdout)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

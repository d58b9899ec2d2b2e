#!/usr/bin/env python3
"""Synthesize the upconverter and the DAC port and hold them to their budgets."""
import argparse
import os
import subprocess
import sys

from ooc_check import parse_cells

RTL = ["rtl/common/reset_sync.sv", "rtl/common/sync_bit.sv", "rtl/upc/upc_tables_pkg.sv", "rtl/upc/upc_cic.sv",
       "rtl/upc/upc_comp_filter.sv", "rtl/upc/upc_phase_multiplier.sv", "rtl/upc/upc_sine_rom.sv", "rtl/upc/upc_sincos.sv",
       "rtl/upc/upc_nco.sv", "rtl/upc/upc_mixer.sv", "rtl/upc/upc_gearbox.sv", "rtl/upc/upc_upconverter.sv"]
BUDGET = {"MULT18X18D": 8, "DP16KD": 2, "LUT": 2400}
# The tables need both EBR and every product its multiplier, so fewer means logic was lost
EXPECTED = {"MULT18X18D": 8, "DP16KD": 2}


def synthesize(top, files, out, extra=""):
    stat_path = os.path.join(out, f"{top}_stat.txt")
    if os.path.exists(stat_path):
        os.remove(stat_path)
    script = f"{extra}read_slang --top {top} {' '.join(files)}; synth_ecp5 -top {top}; check -assert; tee -o {stat_path} stat"
    try:
        status = subprocess.run(["yosys", "-q", "-l", os.path.join(out, f"{top}.log"), "-p", script],
                                capture_output=True, text=True, timeout=900).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        status = str(error)
    if status != 0 or not os.path.exists(stat_path):
        return None, f"yosys {status}"
    return parse_cells(open(stat_path).read()), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    passed = failed = 0

    missing = [path for path in RTL + ["rtl/upc/dac_port.sv"] if not os.path.exists(path)]
    if missing:
        print(f"synth-upc: FAILED, missing {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1

    # Upconverter against its budget
    print("synth-upc: synthesizing upc_upconverter")
    sys.stdout.flush()
    counts, error = synthesize("upc_upconverter", RTL, args.out)
    if counts is None:
        print(f"synth-upc: upc_upconverter FAILED, {error}")
        failed += 1
    elif "LUT4" not in counts or "TRELLIS_FF" not in counts:
        print("synth-upc: upc_upconverter FAILED, no LUT4 or TRELLIS_FF line in the statistics")
        failed += 1
    else:
        used = {"MULT18X18D": counts.get("MULT18X18D", 0), "DP16KD": counts.get("DP16KD", 0),
                "LUT": counts["LUT4"] + 2 * counts.get("CCU2C", 0) + 4 * counts.get("TRELLIS_DPR16X4", 0)}
        latches = sum(value for name, value in counts.items() if "LATCH" in name.upper())
        # Multipliers and EBR are hard limits, LUTs may pass the estimate by a tenth
        problems = [f"{name} {used[name]} over {limit}" for name, limit in BUDGET.items()
                    if used[name] > (limit * 1.1 if name == "LUT" else limit)]
        problems += [f"{name} {used[name]} instead of {count}" for name, count in EXPECTED.items()
                     if used[name] < count]
        if latches:
            problems.append(f"{latches} latches")
        line = ", ".join(f"{name} {used[name]} of {limit}" for name, limit in BUDGET.items())
        print(f"synth-upc: upc_upconverter {line}, {counts['TRELLIS_FF']} FF")
        if used["LUT"] > BUDGET["LUT"] and not problems:
            print("synth-upc: upc_upconverter above the plan's LUT estimate")
        if problems:
            print(f"synth-upc: upc_upconverter FAILED, {'; '.join(problems)}")
            failed += 1
        else:
            passed += 1

    # DAC port maps onto five ODDRX2F
    print("synth-upc: synthesizing dac_port")
    sys.stdout.flush()
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    cells = os.path.join(datdir, "ecp5", "cells_bb.v")
    counts, error = synthesize("dac_port", ["rtl/upc/dac_port.sv"], args.out, f"read_verilog -lib {cells}; ")
    if counts is None:
        print(f"synth-upc: dac_port FAILED, {error}")
        failed += 1
    elif counts.get("ODDRX2F", 0) != 5:
        print(f"synth-upc: dac_port FAILED, {counts.get('ODDRX2F', 0)} ODDRX2F instead of 5")
        failed += 1
    else:
        print("synth-upc: dac_port 5 ODDRX2F")
        passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

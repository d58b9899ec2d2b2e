#!/usr/bin/env python3
"""FM composite and modulator tables.

Writes the coefficient and sine tables of the FM unit as SystemVerilog ROMs
and as one C++ header for the model. With --check it regenerates into memory
and fails if any committed file differs.
"""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]

AUDIO_RATE = 48000.0
COMPOSITE_RATE = 240000.0
BASEBAND_RATE = 960000.0

AUDIO_TAPS = 240
INTERP4_TAPS = 96
RDS_PHASES = 180
RDS_SPAN = 4
RDS_BASE = 256
INTERP4_BASE = 976
PREEMPHASIS_BASE = 240
SINE_ENTRIES = 1024
TONE_QUARTER = 61


def least_squares_fir(taps, rate, bands):
    # weighted least squares, symmetric taps, even length
    half = taps // 2
    centre = (taps - 1) / 2.0
    rows, wanted, weights = [], [], []
    for low, high, gain, weight in bands:
        count = max(50, int((high - low) / rate * taps * 40))
        grid = np.linspace(low, high, count) / rate
        rows.append(2 * np.cos(2 * np.pi * np.outer(grid, centre - np.arange(half))))
        wanted.append(np.full(count, gain))
        weights.append(np.full(count, np.sqrt(weight)))
    matrix = np.vstack(rows)
    target = np.concatenate(wanted)
    scale = np.concatenate(weights)
    solution, *_ = np.linalg.lstsq(matrix * scale[:, None], target * scale, rcond=None)
    return np.concatenate([solution, solution[::-1]])


def quantize(values, fraction_bits, bits=18):
    codes = np.round(np.asarray(values) * (1 << fraction_bits)).astype(np.int64)
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    if codes.min() < low or codes.max() > high:
        sys.exit("table value out of range for %d bits" % bits)
    return [int(code) for code in codes]


def preemphasis(tau, pole_hz):
    # bilinear transform of (1 + s tau) / (1 + s tau2)
    k = 2 * AUDIO_RATE
    tau2 = 1 / (2 * np.pi * pole_hz)
    a0 = 1 + k * tau2
    return [(1 + k * tau) / a0, (1 - k * tau) / a0, (1 - k * tau2) / a0]


def rds_shape():
    # shaped biphase symbol over four bit periods, odd about the centre
    def pulse(x):
        denominator = 1 / 16 - 4 * x * x
        out = np.empty_like(x)
        near = np.abs(denominator) < 1e-12
        out[~near] = np.cos(4 * np.pi * x[~near]) / denominator[~near]
        out[near] = 4 * np.pi
        return out

    tau = np.arange(RDS_SPAN * RDS_PHASES) / RDS_PHASES
    wave = pulse(tau - 1.75) - pulse(tau - 2.25)
    taper = np.ones_like(tau)
    head, tail = tau < 0.5, tau > RDS_SPAN - 0.5
    taper[head] = 0.5 - 0.5 * np.cos(np.pi * tau[head] / 0.5)
    taper[tail] = 0.5 - 0.5 * np.cos(np.pi * (RDS_SPAN - tau[tail]) / 0.5)
    wave *= taper
    worst = max(np.abs(wave[phase::RDS_PHASES]).sum() for phase in range(RDS_PHASES))
    return wave * (131071.0 / 131072.0) / worst


def build():
    audio = least_squares_fir(AUDIO_TAPS, COMPOSITE_RATE,
                              [(0, 15000, 1.0, 1.0), (19000, 120000, 0.0, 100.0)]) * 5
    interp4 = least_squares_fir(INTERP4_TAPS, BASEBAND_RATE,
                                [(0, 100000, 1.0, 1.0), (140000, 480000, 0.0, 30.0)]) * 4
    coefficients = [0] * 1024
    coefficients[0:AUDIO_TAPS] = quantize(audio, 17)
    emphasis = preemphasis(75e-6, 20000.0) + preemphasis(50e-6, 20250.0) + [1.0, 0.0, 0.0]
    coefficients[PREEMPHASIS_BASE:PREEMPHASIS_BASE + 9] = quantize(emphasis, 14)
    rds = quantize(rds_shape(), 17)
    coefficients[RDS_BASE:RDS_BASE + len(rds)] = rds
    k = np.arange(SINE_ENTRIES)
    sine = [int(v) for v in np.round(131071 * np.sin(2 * np.pi * (k + 0.5) / 4096))]
    q = np.arange(TONE_QUARTER)
    tone = [int(v) for v in np.round(131071 * np.sin(2 * np.pi * q / 240))]
    interp4_codes = quantize(interp4, 16)[:INTERP4_TAPS // 2]
    coefficients[INTERP4_BASE:INTERP4_BASE + len(interp4_codes)] = interp4_codes
    return {"coef": coefficients, "sine": sine, "tone": tone, "interp4": interp4_codes}


def hex18(value):
    return "18'h%05x" % (value & 0x3FFFF)


def rom_module(name, title, depth, values, address_bits, second_port=False):
    ports = ["    input  wire logic                      clk,",
             "    input  wire logic [%d:0]                address," % (address_bits - 1),
             "    output      logic signed [17:0]         data"]
    if second_port:
        ports[-1] += ","
        ports += ["    input  wire logic [%d:0]                address_b," % (address_bits - 1),
                  "    output      logic signed [17:0]         data_b"]
    lines = ["// %s" % title, "`default_nettype none", "",
             "module %s (" % name] + ports + [");", "",
             "    logic signed [17:0] contents [0:%d];" % (depth - 1), "",
             "    initial begin"]
    for index in range(depth):
        value = values[index] if index < len(values) else 0
        lines.append("        contents[%d] = %s;" % (index, hex18(value)))
    lines += ["    end", ""]
    lines += ["    always_ff @(posedge clk) data <= contents[address];"]
    if second_port:
        lines += ["    always_ff @(posedge clk) data_b <= contents[address_b];"]
    lines += ["", "endmodule", "", "`default_nettype wire", ""]
    return "\n".join(lines)


def header(tables):
    def array(name, values):
        body = []
        for start in range(0, len(values), 8):
            body.append("    " + ", ".join(str(v) for v in values[start:start + 8]) + ",")
        return ["inline constexpr int32_t %s[%d] = {" % (name, len(values))] + body + ["};", ""]

    lines = ["// FM unit tables, written by tools/fm/gen_fm_tables.py", "#pragma once",
             "#include <cstdint>", "", "namespace narval {", "",
             "inline constexpr int kFmAudioTaps = %d;" % AUDIO_TAPS,
             "inline constexpr int kFmInterp4Taps = %d;" % INTERP4_TAPS,
             "inline constexpr int kFmRdsPhases = %d;" % RDS_PHASES,
             "inline constexpr int kFmRdsBase = %d;" % RDS_BASE,
             "inline constexpr int kFmInterp4Base = %d;" % INTERP4_BASE,
             "inline constexpr int kFmPreemphasisBase = %d;" % PREEMPHASIS_BASE, ""]
    lines += array("kFmCoefficientRom", tables["coef"])
    lines += array("kFmSineRom", tables["sine"])
    lines += array("kFmToneQuarter", tables["tone"])
    lines += array("kFmInterp4Half", tables["interp4"])
    lines += ["}  // namespace narval", ""]
    return "\n".join(lines)


def outputs():
    tables = build()
    return {
        "model/include/fm_tables.h": header(tables),
        "rtl/fm/fm_coef_rom.sv": rom_module(
            "fm_coef_rom", "FM coefficient ROM", 1024, tables["coef"], 10, second_port=True),
        "rtl/fm/fm_sine_rom.sv": rom_module(
            "fm_sine_rom", "FM quarter sine ROM", 1024, tables["sine"], 10, second_port=True),
        "rtl/fm/fm_tone_rom.sv": rom_module(
            "fm_tone_rom", "Pilot and subcarrier quarter sine", 64, tables["tone"], 6),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    failed = 0
    for path, text in outputs().items():
        target = ROOT / path
        if args.check:
            current = target.read_text() if target.exists() else None
            if current != text:
                print("gen_fm_tables: %s differs from the generator" % path)
                failed += 1
            else:
                print("gen_fm_tables: %s matches" % path)
        else:
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
            print("gen_fm_tables: wrote %s" % path)
    if args.check:
        print("%d passed, %d failed" % (len(outputs()) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

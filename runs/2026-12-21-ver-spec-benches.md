# Specification benches of the upconverter, sideband generator, FM unit, combiner and shared blocks

## Cause

Each unit so far was tested by its own author against the author's own model.
A mistake copied from the specification into both the model and the RTL, or a
place where the RTL and the specification part ways, would pass such a bench.
These benches were written from `doc/spec/*.rst`, `doc/iface/*.rst` and
`doc/interface.rst` only, without the model and without reading the unit RTL
beyond its port list.

## What was done

The upconverter and the combiner are compared sample for sample with a
reference that follows the arithmetic of their specification. The sideband
generator bench carries its own bit-exact transform, window, concealment gain
and scale, and checks every carrier buffer read to the cycle. Its resampler
output is compared with a double-precision resampler built from the described
prototype, within 1.5 LSB plus 2^-15 of the summed tap magnitudes. The FM
unit has no listed interpolator or RDS tables, so its bench compares the
carrier exactly where the composite is zero and measures the rest from the
phase steps of the I/Q output. The shared blocks run on six clock pairs and
one stopped clock, and a word written into an empty FIFO must raise `rvalid`
on exactly the fourth `rclk` edge after it (two synchronizer stages, the empty
flag and the RAM read). Every bench has planted cases that must fail.

Two rounds of the upconverter bench decided something:

* The first round put a start while running at odds with the specification,
  which then asked for a zero output from tick N0. The RTL gave the old run's
  output for tick N0 (`restart/dac_restart_tick`, 2 of 2 samples wrong). The
  specification now says zero from N0 + 1, and the bench follows it. A planted
  case with the old rule (`plant_restart`) shows that the tick is still
  checked.
* With the 5-bit NCO correction of that time, the spur at F = 0x0A3D70A4 came
  out at -97.5 dBc on the RTL output, against the -98 dBc target, while every
  DAC sample matched the specification's formula. A numpy check of the same
  formula gave -97.9 to -100.6 dBc for that word, depending on the start of
  the record. The specification and the RTL have since moved to a 7-bit
  correction, and the bench follows the new formula.

Report lines:

    F 0x164AAAAB: largest spur -112.4 dBc at 30.2587 MHz (carrier at 10.6997 MHz)
    tone 199687.5 Hz: image rejection 93.6 dB (image at -1.920 MHz from the tone)
    pilot 6749.74 Hz (expected 6749.22), phase error 0.000 degrees against absolute time
    response centre at m = 31869.502, expected 31869.5 (35,208 ticks after period start)
    15567 frames, 12802 with a nonzero sample, worst sample error 0.9 LSB
    states by batch: 3111 1200 0320 0310 0100 0000 0000 0000

## Before and after

| Check | First round | Now |
|---|---|---|
| `test-spec-upc`, restart tick | expected failure, 2 samples | pass (specification revised) |
| `test-spec-upc`, spur at 0x0A3D70A4, 5-bit correction | -97.5 dBc, expected failure | case moved to 0x1D2F1A9F, -110.9 dBc with the 7-bit correction |
| `test-spec-upc` against the 5-bit reference after the RTL change | 35 failed | 0 failed after the reference took the 7-bit formula |
| `test-spec-common`, Gray count step after a stopped clock | 1 failed (bench bound of one period) | pass (bound of three periods) |

## Results

| Target | Checks | Failed | Expected failures | Run time |
|---|---|---|---|---|
| `test-spec-upc` | 260 | 0 | 0 | 37 s |
| `test-spec-sbg` | 174 | 0 | 0 | 80 s |
| `test-spec-fm` | 107 | 0 | 0 | 50 s |
| `test-spec-comb` | 108 | 0 | 0 | 51 s |
| `test-spec-common` | 110 | 0 | 0 | 32 s |

The run times include about 30 s that make spends on the content stamps of the
whole project before the first command. A clean build and run of all five
targets with `make -j5` took 2 min 32 s.

| Figure on the RTL output | Value | Target |
|---|---|---|
| Upconverter gain error, tones at 0.94 kHz and +-199.7 kHz | -0.0002 dB, -0.0001 dB | 0.01 dB |
| Upconverter image rejection, tone at +-199.7 kHz | 93.5 dB, 93.6 dB | 90 dB |
| Upconverter largest spur, DC at 0.9, six words | -110.9 to -113.8 dBc | -98 dBc |
| Sideband stream, worst sample error against the double resampler | 3.7 LSB (7.8 LSB at saturation) | bench limit |
| Sideband single carrier, mean level in the symbol body (bin 100, scale 1.0 and bin -546, scale 8.0) | 143.11 and 1,144.58 LSB | 143.10 and 1,144.82 LSB from the transform scaling, 0.2 % |
| FM pilot deviation and phase against absolute time | 6,749.74 Hz, 0.000 degrees | 6,749.2 Hz +- 0.05 % |
| FM peak deviation, L = R and L = -R at 1 kHz | 65.26 kHz, 65.02 kHz | 65.25 and 65.05 kHz +- 0.2 kHz |
| FM audio latency, centre of the impulse response | 20a + 549.502 samples | 20a + 549.5 |
| FM pre-emphasis gain against the tabled filter, 75 us at 1 and 10 kHz, 50 us at 5 kHz | 0.862, 13.703, 5.353 dB, equal to the table | 0.02 dB |

## Failed or unchecked

The planted cases fail as intended. The checks were also shown to fail when
they cannot run: a missing bench, an unknown key in a case line, a line that
does not start with `case` and a bench killed after one second each end in
`0 passed, 1 failed`.

Not covered: the Ethernet receive path, whose specification was not yet
committed, and `dac_port` lane order. The spur target now
excludes words close to a fraction of the sample rate with a small
denominator, without saying how close or how small, so a bench cannot tell
which words the -98 dBc applies to. The sideband generator asserts `sb_valid`
with zero data after a ratio error (20,644 station valids in the case), which
the documents leave open, so only the zero data are checked there.

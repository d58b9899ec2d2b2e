# Specification gaps: upconverter spur set, table listings, RAM collisions of the common blocks

## Cause

The specification benches could not tell which frequency words the
upconverter spur target of -98 dBc applies to, because the specification
excluded words "close to a fraction of the sample rate with a small
denominator" without a bound. The resampler prototype and the FM
interpolator and RDS tables were described but not listed, so a bench had
to rebuild them in double precision. The outcome of a read and a write of one
`sdp_ram` address in one cycle was not stated.

## Fix

`tools/docgen/upc_spur_words.cpp` runs the bit-exact upconverter model with a
DC input at 0.9 of full scale and measures each word exactly as the
specification does (Kaiser window of beta 20 over the last 131,072 samples,
power over plus or minus 12 bins). It scanned every fraction p / q with
q = 2 to 256 on the exact word, and q = 2 to 24 at distances
abs(q x F mod+- 2^32) of 2^8, 2^10, 2^11, 2^12 and 2^16 to 2^24. From that the
specification now defines the excluded set E as every F with
abs(q x F mod+- 2^32) < 4,096 for some q from 1 to 256. `make
measure-upc-spur-set` holds words outside E to the target.

`tools/docgen/gen_tables.py` writes the listings in `doc/spec/tables/` from
the model headers and checks each against the RTL ROMs. `make test-docgen`
fails when a listing is out of date.

For `sdp_ram`, a wrapper with one clock and one with two clocks were
synthesized with `synth_ecp5` (36 x 512).

## Report lines

```
  q  5  distance 2^-1.0   worst p  1  F 0x33333334    -94.3 dBc  over
  q 31  distance 2^-1.0   worst p  7  F 0x39CE739D    -95.9 dBc  over
  q 186  distance 2^-1.0   worst p 91  F 0x7D3F4FD4    -97.0 dBc  over
  q 10  distance 2^8.0    worst p  1  F 0x199999B4    -99.5 dBc
  pass  edge of 1/6: F 0x2AAAAD56, -103.3 dBc
  pass  150 random words below fs/2, worst F 0x2DCCDAD7 at -111.4 dBc
  pass  IF 10.7 MHz: F 0x164AAAAB, -112.5 dBc
  pass  IF 30.0 MHz: F 0x3E800000, -103.9 dBc
  pass  inside at 1/5: F 0x33333334, -94.3 dBc, excluded by q = 5
97 passed, 0 failed
```

```
  pass  kSbgPrototype equals the two banks of sbg_coef_rom (2,048 words)
  pass  kFmCoefficientRom equals fm_coef_rom (1,024 words)
  pass  kFmInterp4Half equals ROM addresses 976 to 1023
  pass  kFmToneQuarter equals fm_tone_rom entries 0 to 60
9 passed, 0 failed
```

```
one clock:   1 DP16KD, 53 LUT4, 7 PFUMX, 4 L6MUX21, 83 TRELLIS_FF  (read port "non-transparent")
two clocks:  1 DP16KD
```

## Before and after

| Item | Before | After |
|---|---|---|
| Words held to -98 dBc | "not close to a short fraction", no bound | every F outside E (q up to 256, distance 4,096) |
| Exact fractions over -98 dBc, q = 2 to 256 | fs/5 and fs/6 named | q = 5, 7, 10, 11, 13, 14, 16, 18, 20, 22, 31, 34, 62, 93, 186 |
| Worst edge word of E (q up to 24) | not measured | -103.3 dBc |
| Resampler prototype, FM interpolators, RDS waveform, tone table | described only | listed and checked against the ROMs |
| `sdp_ram` same-address read and write | not stated | old word on one clock, undefined on two |

## Failed or unchecked

The check fails when its rule is wrong. With the distance bound cut to 2^6,
`upc_spur_words verify 1024 6 12 0` reports `edge of 1/10: F 0x199999A0,
-96.2 dBc` and ends with `28 passed, 2 failed`. `gen_tables.py --check`
ended with `8 passed, 1 failed` after one entry of `fm_tone.rst` was edited
by hand.

Exact fractions with q above 256 were not scanned, apart from the IF words
of 30 MHz (q = 512), 45 MHz (q = 1,024) and 10.7 MHz (q = 6,144), which pass.
Distances between 0 and 2^12 were scanned for q up to 24 and for 31, 34 and
62 only. The spur of a modulated input was not measured. A first verify run
with q up to 1,024 was stopped when 30 MHz and 45 MHz fell inside that set.
The one-clock `sdp_ram` result was read from the synthesis statistics and
was not simulated after mapping.

# Upconverter: image, pass band and spur targets from the model

`make test-upc-measure` builds `model/tools/upc_measure.cpp` against the
bit-exact model and runs two measurements. The first sends complex tones at 17
frequencies from -199.7 kHz to +199.7 kHz (0.5 of full scale) through the
compensation filter and the CIC, takes a 131,072-point transform of the CIC
output at 122.88 MS/s and reads the tone and every image 960 kHz apart. The
tones sit on transform bins, so no window is needed. The second sends a DC
input at 0.9 of full scale through the whole core for eight frequency words
that are odd multiples of 4,096 and two that are odd multiples of 1,024. The
phase of each word repeats exactly within its record (1,048,576 or 4,194,304
points), and the program reads the largest spur of the 16-bit output.

## Cause and fix

A 12-bit quarter-wave table alone gives spurs near -72 dBc. The first
correction (8 offset bits, cosine and sine cut to 10 bits, pi as 201/64) gave
-126 dBc in a trial on the same words but needs four multipliers that the unit
does not have. The correction that went in uses 5 offset bits and the cosine
and sine rounded to units of 2^12, so both products of one sample fit one
MULT18X18D, with pi as 25/8. With the cosine and sine cut by a floor instead
of rounded, the corrected values reached 131,074, outside 18 bits. Rounding
keeps every value within plus or minus 131,071 (checked over all 131,072
phase steps in `test_upc`) and gives the spur level below.

The worst image comes from the first CIC image of a tone at the band edge
(1.72 MHz for a tone at -199.7 kHz). The compensation filter images near
960 kHz stay below -116 dB for every tone.

## Report lines

```
  tone -199687.5 Hz: gain -0.00004 dB, largest image 93.5 dB down at 1720312.5 Hz
  tone  -99375.0 Hz: gain +0.00011 dB, largest image 122.1 dB down at 860625.0 Hz
  gain from -0.00008 to +0.00011 dB, worst image 93.5 dB for the tone at -199687.5 Hz (image at 1720312.5 Hz)
  F = 0x164AB000 (10.7000 MHz), 1048576 points: largest spur -102.1 dBc at 35.3800 MHz
  F = 0x164A6C00 (10.6995 MHz), 4194304 points: largest spur -102.3 dBc at 29.8995 MHz
  pass  worst NCO spur: -102.1257 dBc
3 passed, 0 failed
```

## Before and after

| Quantity | 12-bit table only | Correction as built | Target fixed in the specification |
|---|---|---|---|
| Largest spur | -72.2 dBc | -102.1 dBc | -98 dBc or less |
| Image rejection | 93.5 dB | 93.5 dB | 90 dB or more |
| Gain error, -200 to 200 kHz | 0.0001 dB | 0.0001 dB | 0.01 dB or less |

The first column was measured by running the same program on a copy of the
model with the correction removed, which also shows that the spur check fails
(2 passed, 1 failed).

## Unchecked

Spurs were measured on ten frequency words only, all of them multiples of
1,024, and with a DC input. The NCO drops the phase below bit 15, and words
with any of bits 0 to 9 set, whose truncation pattern differs, were not
measured. The noise floor of a modulated input was not measured either. The image
figure covers the CIC output in complex baseband, before the mixer.

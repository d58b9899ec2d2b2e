# Upconverter: image, pass band and spur targets from the model

`make test-upc-measure` builds `model/tools/upc_measure.cpp` against the
bit-exact model and runs three measurements. The first sends complex tones at
17 frequencies from -199.7 kHz to +199.7 kHz (0.5 of full scale) through the
compensation filter and the CIC, takes a 131,072-point transform of the CIC
output at 122.88 MS/s and reads the tone and every image 960 kHz apart. The
tones sit on transform bins, so no window is needed. The second sends a DC
input at 0.9 of full scale through the whole core for eight frequency words
that are odd multiples of 4,096 and two that are odd multiples of 1,024. The
phase of each word repeats exactly within its record (1,048,576 or 4,194,304
points), and the program reads the largest bin of the 16-bit output. The third
takes seven words with low bits set, puts the last 131,072 output samples
through a Kaiser window (beta 20) and sums each component over plus or minus
12 bins, which is how the specification bench measures.

## Cause and fix

A 12-bit quarter-wave table alone gives spurs near -72 dBc. The first
correction took 5 offset bits below the table address and the cosine and sine
rounded to units of 2^12, so both products of one sample fit one MULT18X18D,
with pi as 25/8. With the cosine and sine cut by a floor instead of rounded,
the corrected values reached 131,074, outside 18 bits. Rounding kept every
value within plus or minus 131,071 and gave -102.1 dBc on the coherent words.

The specification bench then measured -97.5 dBc near twice the carrier for
F = 0x0A3D70A4, a word with low bits set, against the target of -98 dBc. A
trial that computed the offset from every phase bit gave -105 dBc on that
word, so the dropped phase bits were the cause. The correction now takes 7
offset bits, and the cosine and sine enter it rounded to units of 2^13, which
keeps both products in one MULT18X18D (fields of 12 bits). The word measures
-101.2 dBc and the coherent words -110.5 dBc.

Words near fs/5 and fs/6 make the output repeat every five or six samples,
so the 16-bit rounding error repeats as well and collects in a few bins. The
program reports them without holding them to the target. No NCO change can
remove this with a DC input.

The worst image comes from the first CIC image of a tone at the band edge
(1.72 MHz for a tone at -199.7 kHz). The compensation filter images near
960 kHz stay below -116 dB for every tone.

## Report lines

```
  tone -199687.5 Hz: gain -0.00004 dB, largest image 93.5 dB down at 1720312.5 Hz
  gain from -0.00008 to +0.00011 dB, worst image 93.5 dB for the tone at -199687.5 Hz (image at 1720312.5 Hz)
  F = 0x164AB000 (10.7000 MHz), 1048576 points: largest spur -110.5 dBc at 50.7400 MHz
  pass  worst NCO spur, coherent words: -110.4690 dBc
  F = 0x0A3D70A4 (4.9152 MHz): largest spur -101.2 dBc at 54.0647 MHz
  pass  worst NCO spur, other words: -101.2460 dBc
  F = 0x33333333 (24.5760 MHz): largest spur -92.2 dBc at 0.0019 MHz
4 passed, 0 failed
```

## Before and after

| Quantity | 12-bit table only | 5-bit correction | 7-bit correction (committed) | Target |
|---|---|---|---|---|
| Largest spur, coherent words | -72.2 dBc | -102.1 dBc | -110.5 dBc | -98 dBc or less |
| Largest spur, F = 0x0A3D70A4, windowed | | -97.5 dBc (specification bench) | -101.2 dBc | -98 dBc or less |
| Image rejection | 93.5 dB | 93.5 dB | 93.5 dB | 90 dB or more |
| Gain error, -200 to 200 kHz | 0.0001 dB | 0.0001 dB | 0.0001 dB | 0.01 dB or less |

The first column was measured by running the same program on a copy of the
model with the correction removed, which also shows that the spur check fails
(2 passed, 1 failed).

## Unchecked

Spurs were measured on 17 frequency words with a DC input. The noise floor
of a modulated input was not measured. Words near fs/5 and fs/6 reach
-92.2 dBc and -105.3 dBc and stay outside the target, as the specification
states.

# Sideband resampler rejection target

The resampler target had to be fixed from the bit-exact model before the RTL.
One of the images of the OFDM rate folds onto -414 to -17 kHz of the 960 kS/s
output, inside the sidebands, so whatever the prototype passes above 0.7334 of
the OFDM rate lands on the carriers.

## What was run

`sbg_measure` (model/tools/sbg_measure.cpp) resamples quantized tones at
-1 dBFS across bins -546 to 546 through the bit-exact coefficient
interpolation and MAC, and projects 32,768 output samples onto the tone and
onto its images k = -3 to 3. It also evaluates the stored prototype at 4,001
frequencies. `test_sbg_resampler` compares the output with ideal
interpolation at position m x 3969 / 5120 - 8.

```
sbg_measure: resampler image rejection, tones at -1 dBFS, 32768 outputs
     bin      tone dB     image dB    image bin
    -546       -0.000       -111.9         1502
     -52        0.000       -107.6         4044
worst image: -107.6 dBc
prototype passband -0.0001 to 0.0000 dB, stopband from 0.7334 -105.5 dB
pass: bin 546 worst error -82.2 dB (at most -80)
pass: phase sums within 5 LSB of 1.0 (at most 8)
```

## Choice of prototype

A first sweep of the Kaiser beta of a 16-tap, 128-phase windowed sinc,
rounded to Q2.16, gave the following stopband figures. Above beta 11 the
main lobe widens into the transition band and the 18-bit rounding sets the
floor.

| Kaiser beta | Stopband from 0.7334 | Passband ripple |
|---|---|---|
| 8 | -83.3 dB | 0.0006 dB |
| 9 | -91.6 dB | 0.0003 dB |
| 10 | -98.1 dB | 0.0002 dB |
| 11 | -105.4 dB | 0.0001 dB |
| 12 | -100.8 dB | 0.0001 dB |

Beta 11 was taken. The target is set at 100 dB of image rejection and
0.01 dB of passband ripple, which leaves 5.5 dB of margin for the
coefficient interpolation. `make measure-sbg` fails when either is missed.

## Not covered

The worst error against ideal interpolation, -80.6 dB at bin 1, is set by
the 16 fraction bits of the coefficients (the phase sums are up to 5 LSB off
1.0), not by the images. It lies 18 dB below the IFFT's own error with the HD
load (61.9 dB SNR in `test_sbg_ifft`). No measurement of the whole output
spectrum with the window and the HD carriers was made.

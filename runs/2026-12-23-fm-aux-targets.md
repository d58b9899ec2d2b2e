# FM subcarrier targets from the model

This run fixed the targets of the auxiliary subcarrier from the bit-exact FM
model before any subcarrier RTL existed. The model gained the subcarrier
arithmetic of the specification (I and Q through the interpolator by 5, the
NCO phase c x `AUX_FREQ`, the table cosine and sine of theta[31:12], t6, t7
and the new composite sum). The tool is `model/tools/fm_aux_measure.cpp`,
run as `make measure-fm-aux`. The method and the table of targets are in the
subcarrier targets of the specification.

## Release 1.0 unchanged

With `AUX_LEVEL` at 0 the model gives the release 1.0 output bit for bit.
A program outside the repository hashed 1.2 million output samples from
three start seconds with audio, RDS and register changes, once against the
release 1.0 library and twice against the new one (subcarrier inputs idle,
and driven with random I, Q and `AUX_FREQ`). All three hashes were
`3e2d9a75b998187c`. The tool repeats the driven comparison on 200,000
samples. `make measure-fm` gave a log identical to the one before the
change, and `make test-model` passed (13 programs, `test_fm` 16 of 16 with
five new checks for the clamps, the NCO phase, the cosine and a restart).

## Report lines

```
fm_aux_measure: pass band -0.0586 dB to 0.0130 dB, ripple 0.0716 dB
fm_aux_measure: worst mirror -91.4 dB, worst interpolator-by-5 image -84.6 dB at 40000 Hz, images from 11 kHz to 27 kHz -86.4 dB
fm_aux_measure: worst interpolator-by-4 image -65.1 dB, at 240 kHz - (fc + B) -65.1 dB (RF sidebands near -96.6 dBc at AUX_LEVEL 0x1000)
fm_aux_measure: AUX_FREQ 0x40000000 (60000.000 Hz): worst spur -173.6 dBc at 59949 Hz
fm_aux_measure: AUX_FREQ 0x47777777 (67000.000 Hz): worst spur -95.8 dBc at 115001 Hz
fm_aux_measure: AUX_FREQ 0x4CCCCCCD (72000.000 Hz): worst spur -85.2 dBc at 120000 Hz
fm_aux_measure: AUX_FREQ 0x6AAAAAAA (100000.000 Hz): worst spur -92.2 dBc at 60000 Hz
fm_aux_measure: FM_DEVIATION 0x8667, subcarrier at 67000 Hz: peak deviation 79186.4 Hz
fm_aux_measure: FM_DEVIATION 0x8667, subcarrier at 92000 Hz: peak deviation 78018.8 Hz
fm_aux_measure: FM_DEVIATION 0x8B33, subcarrier at 67000 Hz: peak deviation 81418.4 Hz
fm_aux_measure: FM_DEVIATION 0x8B33, subcarrier at 92000 Hz: peak deviation 80249.2 Hz
8 passed, 0 failed
```

## Results and targets

| Quantity | Model | Target |
|---|---|---|
| Pass-band ripple, 67 to 92 kHz centres, fc +- B | 0.072 dB | 0.1 dB or less |
| Level against `AUX_LEVEL` 0x1000 | -0.059 dB to +0.013 dB | within 0.1 dB |
| Mirror | -91.4 dB | -85 dB or less |
| Interpolator-by-5 images | -84.6 dB | -80 dB or less |
| Interpolator-by-4 image at 140 kHz | -65.1 dB | -60 dB or less |
| NCO spur, 11 steps | -85.2 dBc | -80 dBc or less |
| Peak deviation, `AUX_LEVEL` at the clamp, `FM_DEVIATION` 0x8667 | 79.2 kHz | 80.25 kHz or less |

The margins follow the existing FM targets, a few decibels on the spectral
figures. The peak target is the limit itself: the first version of this run
used 110 % of 75 kHz (82.5 kHz) with the default `FM_DEVIATION` and a tone
of magnitude 1.0, and measured 81.5 kHz. The specification then took the
FCC allowance of 0.5 % for each 1 % of injection (107 %, 80.25 kHz with RDS
at 4 %), capped the host's magnitude at 0.99 and asked for `FM_DEVIATION`
0x8667 with the subcarrier at the clamp. The run was repeated on those
settings (79.2 kHz). With 0x8B33 it peaks at 81.4 kHz, over the limit. A sweep outside CI (`FM_AUX_SWEEP=7`) added 40 random steps
and every whole kilohertz from 61 kHz to 99 kHz. The random steps stayed
between -102.2 dBc and -104.6 dBc, and the worst whole-kilohertz step was
72 kHz again (-85.2 dBc), followed by 75 kHz (-88.2 dBc) and 78 kHz and
90 kHz (-88.5 dBc). These steps repeat after 10, 16 and 40 composite
samples, so the rounding error of t7 gathers into a few lines.

## Planted fault

`fm_aux_measure --plant-quadrature` delays the Q input by one degree. It
failed the mirror target and nothing else, as it should:

```
fm_aux_measure: planted fault, Q lags I by 1 degree
fm_aux_measure: worst mirror -41.2 dB, worst interpolator-by-5 image -87.4 dB at 60000 Hz, images from 11 kHz to 27 kHz -92.0 dB
fm_aux_measure: mirror of the subcarrier band FAILED
7 passed, 1 failed
```

`make measure-fm-aux-plant` passes only on this outcome.

## Not checked

The figures come from the frequency word and the composite, not from an FM
receiver, so the subcarrier's recovered SNR after demodulation was not
measured. Pilot, RDS and audio were off in the spectral runs, so the
products of the subcarrier with them in the saturation of comp[c] were seen
only through the peak deviation. The RF sideband figure at 140 kHz is the
narrowband estimate from the image's deviation, not a spectrum of the
modulator output.

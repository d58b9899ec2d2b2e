# Crest control: peak-reduction and sideband error-ratio targets

This run fixed the default crest threshold and the two targets of the
combiner from the bit-exact model of the uncrested and the crested sum. The
tool is `model/tools/comb_crest.cpp`, run as `make measure-comb` (about
three minutes; `make measure-comb-quick` repeats only the -10 dBc row at the
default threshold).

## Set-up

The FM carrier is `narval::FmModulator` at amplitude 0.5 with RDS and a
24-tone stereo program near full deviation. The sidebands are QPSK OFDM on
carriers 356 to 545 on either side, 2,640 samples a symbol at 960 kS/s
(363.6 Hz spacing, close to the HD Radio 363.4 Hz) with a 112-sample prefix,
380 symbols or 1,045,760 samples. `narval::Combiner` runs with both gains at
1.0 and the loop off. PAPR is read at 1e-4 from the sorted sample powers of
the sum. MER compares the carriers of the digital part after the combiner
(output minus the FM input) with the carriers of the digital input, per
sideband, so it counts only the crest error.

## Cause and choice

Without crest control the sum has a PAPR of 2.0 dB at -20 dBc, 3.5 dB at
-14 dBc and 4.9 dB at -10 dBc. The radial clip trades PAPR against MER
smoothly, with both sidebands equal. A threshold of 0.70 (1.4 times the
carrier) never clips at -20 dBc, costs 44 dB MER at -14 dBc and keeps 28 dB at
-10 dBc while taking 2.35 dB off the peaks. It was made the register default,
and the targets were set just inside the measured values.

## Report lines

```
comb_crest:    -14.0        off         3.52     0.00e+00      473.5      473.5
comb_crest:    -14.0     0.7000         2.75     2.76e-03       44.2       44.3
comb_crest: at -14 dBc PAPR 2.75 dB against 2.8, MER 44.2 dB against 43.0
comb_crest:    -10.0        off         4.91     0.00e+00      106.9      106.9
comb_crest:    -10.0     0.7000         2.56     4.49e-02       27.9       28.0
comb_crest: at -10 dBc PAPR 2.56 dB against 2.6, MER 27.9 dB against 27.0
5 passed, 0 failed
```

## Before and after crest control (threshold 0.70)

| Sidebands | PAPR at 1e-4, off | PAPR at 1e-4, on | Clipped | MER lower, upper |
|---|---|---|---|---|
| -20 dBc | 2.00 dB | 2.00 dB | 0 | exact |
| -14 dBc | 3.52 dB | 2.75 dB | 0.28 % | 44.2 dB, 44.3 dB |
| -10 dBc | 4.91 dB | 2.56 dB | 4.5 % | 27.9 dB, 28.0 dB |

Targets written into the specification: at -14 dBc, PAPR at most 2.8 dB and
MER at least 43 dB; at -10 dBc, PAPR at most 2.6 dB and MER at least 27 dB.

## Not checked

The sidebands are a stand-in numerology, not the output of the sideband
generator model, and carry no window. The spectrum of the clip error outside
the sidebands was not measured against an emission mask. The -10 dBc row
without crest control already clips at full scale (MER 106.9 dB), which is
why its MER is not exact.

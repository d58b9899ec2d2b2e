# FM deviation, injection and audio response

This run fixed the deviation scale, the pilot and RDS injection and the audio
response of the FM unit from its bit-exact model. The tool is
`model/tools/fm_levels.cpp`, run as `make measure-fm` (short second,
start second 1). It drives tones into the model, recovers the instantaneous
frequency from the phase step of the I/Q output at 960 kS/s, and reads peak
values and single-frequency components over 100 ms after a 4,000-sample
settling time.

## Cause and choice

The composite and every level register share one unit, 120 kHz for a Q1.17
value of 1.0, because 120 kHz is one eighth of 960 kS/s and the 20-bit phase
accumulator can then add the composite directly. The defaults were chosen so
that full-scale audio, pilot and the largest RDS symbol sum add to 75 kHz:
audio 0x8B33 (65.25 kHz), pilot 0x0E66 (9 %), RDS 0x0666 (4 %). The audio
interpolator passes 0 to 15 kHz and stops from 19 kHz to protect the pilot.
The 75 us and 50 us pre-emphasis filters place their second corner at
20.0 kHz and 20.25 kHz, which gave the smallest error against the ideal
response up to 15 kHz in the coefficient search of `tools/fm/gen_fm_tables.py`.

## Report lines

```
fm_levels: L = R full scale, 1 kHz: peak deviation 65265.1 Hz
fm_levels: L = -R full scale, 1 kHz: peak deviation 65050.3 Hz
fm_levels: pilot deviation 6749.7 Hz, 9.00 % of 75 kHz
fm_levels: RDS peak deviation 2999.4 Hz (4.00 %), rms 1476.8 Hz
fm_levels: full composite peak deviation 74515.8 Hz
fm_levels:    15000       -0.036       17.019       17.073
fm_levels:    19000      -69.206      -50.500       19.094
fm_levels: flat response within 0.036 dB to 15 kHz, 75 us within 0.054 dB of ideal, 19 kHz at -69.2 dB
8 passed, 0 failed
```

## Results

| Quantity | Register value | Model |
|---|---|---|
| Audio deviation, L = R = 1.0 | 65.25 kHz | 65.27 kHz |
| Audio deviation, L = -R = 1.0 | 65.25 kHz | 65.05 kHz |
| Pilot | 6.749 kHz (9.0 %) | 6.750 kHz (9.00 %) |
| RDS, random blocks | 3.0 kHz at the largest sum | 2.999 kHz peak, 1.48 kHz rms |
| Full composite | 75.0 kHz | 74.5 kHz |
| Sum response, 50 Hz to 15 kHz, pre-emphasis off | flat | within 0.036 dB |
| 75 us response, 50 Hz to 15 kHz | ideal | within 0.054 dB |
| Audio at 19 kHz, pre-emphasis off | | -69.2 dB |

## Not checked

The difference channel response and the stereo separation were not measured
separately (the L = -R row shows its level only). The 50 us response was not
swept. The RDS waveform was not decoded by an RDS receiver model, so the bit
timing and differential coding are covered only by the model self-test and
the RTL comparison.

# Rate tracker: loop and interpolator targets

This run fixed the targets of the rate tracker from its bit-exact model. The
tool is `model/tools/rt_measure.cpp`, run as `make measure-rt` with the image's
second of 61,440,000 ticks. Each drift runs 10 s of audio (480,000 output
samples) from a studio stream whose first stamp lies 51,234 ticks after the
tracker starts, so every run begins with an acquisition. The delay error is
read from the phase of a 375 Hz tone (sine left, cosine right) at every output
at full gain, against the studio position whose stamp is the output time less
the target delay.

## Cause and choice

The interpolator is a 16-tap, 128-phase polyphase filter with linear
interpolation between neighbouring phases, so one EBR holds the symmetric half
of the prototype and one MULT18X18D does the 64 products of a sample. A
Kaiser-windowed sinc was swept over the cut-off (0.46 to 0.52 of the studio
rate) and beta (8 to 11). A cut-off of 0.47 with beta 10 gave a stop band
about 100 dB down from 33 kHz, which is where the images of a 15 kHz tone
fall, with the pass band within 0.03 dB. Higher cut-offs pushed the peak tap
past Q1.17.

The loop gains were chosen on a phase model of the loop before the RTL. KP = 11
and KI = 7 (2.9 Hz, damping 0.79) settle within 0.2 s from a half-sample
error at 100 ppm. KP = 12 with KI = 8 settled faster in that model. The
narrower loop was kept to average the 15-tick stamp step at each packet, but
that phase model left the step out, so the choice was not compared on it.

## Report lines

```
rt_measure:      ppm   full (s) settle (s)        worst  after 0.5 s      ratio
rt_measure:     -100     0.0021     0.1711       0.4520       0.0069   -100.000
rt_measure:      -20     0.0021     0.1264       0.4520       0.0027    -20.012
rt_measure:       +0     0.0021     0.0386       0.4520       0.0008      0.000
rt_measure:      +20     0.0021     0.0420       0.4520       0.0030     19.996
rt_measure:     +100     0.0021     0.0619       0.4520       0.0082     99.980
rt_measure:    13999.8     -0.00455         100.23
rt_measure:    15000.0     -0.02628         103.18
rt_measure: passband -0.0263 to -0.0000 dB, largest spur 100.2 dB below the tone, 20 Hz to 15 kHz
7 passed, 0 failed
```

## Results

| Quantity | Target | Model |
|---|---|---|
| Worst delay error at full gain, all drifts | below 0.5 sample | 0.452 sample |
| Worst delay error after 0.5 s | below 0.02 sample | 0.0082 sample |
| Full gain after the first sample | within 20 ms | 2.1 ms |
| Settling to 0.1 sample | within 0.25 s | 171 ms at -100 ppm |
| RT_RATIO at 10 s | within 1 ppm | within 0.02 ppm |
| Pass band, 20 Hz to 15 kHz | -0.05 to +0.01 dB | -0.026 to 0.000 dB |
| Largest spur below the tone | at least 95 dB | 100.2 dB |

The worst error at full gain is the same 0.452 sample at every drift because
it is the residual that the acquisition leaves (up to 640 ticks) in the first
outputs at full gain. It stays inside the one-sample requirement.

## Not checked

The interpolator was measured at the ratio 65/64, far outside the loop's
range, because at +-100 ppm the images land within 5 Hz of the tone and no
transform of this length separates them. Near 100 dB the largest spur is set
by the 18-bit output rounding as much as by the images, so the figure bounds
the image rejection from below. Studio clocks beyond 100 ppm, a drifting (not
fixed) offset and jitter on the packet stamps were not run.

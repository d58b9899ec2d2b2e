Targets fixed from the model
----------------------------

The crest control of the combiner trades the peaks of the hybrid sum against
the error that the clip puts on the carriers. Its two targets, the
peak-to-average power ratio (PAPR) of the sum and the MER of each sideband,
were fixed from the bit-exact models of the FM unit, the sideband generator
and the combiner, which form the uncrested sum.

Uncrested sum
~~~~~~~~~~~~~

The sum is built for station 0 from the unit models, at the short second
and from a start at second 1:

* The FM model runs with its register defaults, so the carrier is at 0.5 of
  full scale, with a stereo program of 12 tones a channel and RDS.
* The sideband generator model is loaded from ``tests/cases/numerology_hd.txt``
  (534 carriers, prefix 112, window 112, scale 4.0). It reads QPSK carriers
  at +-0x5A82 in Q1.15, which is the level that the host packet generator
  sends, and resamples them to 960 kS/s itself.
* The combiner model runs with the level loop off and the digital gain fixed
  at the value that the loop settles to for the sideband level.

At unit digital gain the HD set is 14.92 dB below the carrier. The sideband
level is the ratio of the powers of the scaled sidebands and of the carrier,
as the level loop measures it.

.. list-table:: Digital gain for each sideband level
   :header-rows: 1

   * - Sidebands
     - Digital gain
   * - -20 dBc
     - 0.5574
   * - -14 dBc
     - 1.1122
   * - -10 dBc
     - 1.7627

Measurement
~~~~~~~~~~~

The PAPR is the power of one output sample over the mean output power, read
at a probability of 1e-4 over every sample of the measured symbols. The first
three symbols after the start are left out, because the first one rises.

The MER is read on the carriers. The digital part of the output is the
combiner output minus the FM input, which is exact at an analog gain of 1.0.
It is resampled back to the OFDM grid in double precision by a 96-tap
Kaiser-windowed sinc (cut-off 384 kHz, beta 10), evaluated for OFDM position
p at baseband index (p + 8) x 5120 / 3969 + 1, which undoes the stream timing
of the sideband generator. A 2,048-point FFT over offsets 112 to 2,159 of each
symbol, the part that the window leaves at full weight, gives the received
carriers. One complex gain per sideband is fitted to the sent carriers by
least squares over all symbols, and the MER is the power of the fitted
carriers over the power of the residual. On ideal carriers the demodulator
alone reaches 117.8 dB. Without clipping the chain reaches 70.7 dB, which is
the floor of the sideband generator itself.

Results
~~~~~~~

The figures below are from seed 1 with 1,000 symbols (2.79 million samples).
Run record ``runs/2026-12-21-crest-targets.md`` gives them and the spread
over seeds 1 to 4. The threshold is the largest magnitude of the sum as a
fraction of full scale, and 0.70 is the register default (0xB333).

.. list-table:: PAPR at 1e-4 and clipped samples against the threshold
   :header-rows: 1

   * - Threshold
     - -20 dBc
     - -14 dBc
     - -10 dBc
   * - off
     - 2.00 dB, 0
     - 3.55 dB, 0
     - 4.95 dB, 0
   * - 0.80
     - 2.00 dB, 0
     - 3.55 dB, 0.001 %
     - 3.67 dB, 0.47 %
   * - 0.75
     - 2.00 dB, 0
     - 3.35 dB, 0.024 %
     - 3.12 dB, 1.6 %
   * - 0.70
     - 2.00 dB, 0
     - 2.75 dB, 0.28 %
     - 2.56 dB, 4.5 %
   * - 0.65
     - 2.00 dB, 0.001 %
     - 2.12 dB, 2.0 %
     - 1.99 dB, 10.7 %
   * - 0.60
     - 1.54 dB, 0.26 %
     - 1.48 dB, 8.8 %
     - 1.46 dB, 21.4 %

.. list-table:: MER of the lower and upper sideband against the threshold
   :header-rows: 1

   * - Threshold
     - -20 dBc
     - -14 dBc
     - -10 dBc
   * - off
     - 70.7 dB, 70.7 dB
     - 70.7 dB, 70.8 dB
     - 70.4 dB, 70.5 dB
   * - 0.80
     - 70.7 dB, 70.7 dB
     - 67.6 dB, 67.6 dB
     - 40.1 dB, 40.1 dB
   * - 0.75
     - 70.7 dB, 70.7 dB
     - 55.0 dB, 55.0 dB
     - 33.8 dB, 33.8 dB
   * - 0.70
     - 70.7 dB, 70.7 dB
     - 42.8 dB, 42.8 dB
     - 28.4 dB, 28.4 dB
   * - 0.65
     - 67.9 dB, 68.0 dB
     - 32.7 dB, 32.7 dB
     - 23.9 dB, 23.9 dB
   * - 0.60
     - 43.2 dB, 43.2 dB
     - 24.8 dB, 24.8 dB
     - 20.1 dB, 20.1 dB

Without crest control the -10 dBc sum reaches full scale on a few samples,
and the saturation of the output puts the MER between 68.6 dB and 70.7 dB
over seeds 1 to 4.

Crest targets
~~~~~~~~~~~~~

The design is held to these targets at the default threshold. They lie just
inside the worst of seeds 1 to 4.

.. list-table:: Peak-reduction and sideband error-ratio targets
   :header-rows: 1

   * - Sidebands
     - PAPR at 1e-4, uncrested
     - PAPR at 1e-4, target
     - MER of each sideband, target
     - Default threshold, seeds 1 to 4
   * - -20 dBc
     - 2.0 dB
     - at most 2.1 dB
     - at least 70 dB
     - 2.00 to 2.01 dB, 70.7 dB
   * - -14 dBc
     - 3.5 dB
     - at most 2.8 dB
     - at least 42 dB
     - 2.75 dB, 42.6 to 42.8 dB
   * - -10 dBc
     - 4.9 dB
     - at most 2.6 dB
     - at least 28 dB
     - 2.56 dB, 28.3 to 28.4 dB

A first measurement on a stand-in signal (QPSK OFDM on 380 carriers, built
at 960 kS/s without the sideband generator, run record
``runs/2026-12-21-comb-crest.md``) gave the same peaks but asked for at least
43 dB of MER at -14 dBc and 27 dB at -10 dBc. On the model chain the default
threshold still meets the stand-in peak figures and the -10 dBc MER, and it
misses the 43 dB at -14 dBc on every seed. A threshold of 0xB400 (0.7031)
would meet all four stand-in figures, at 2.79 dB and 43.5 dB for -14 dBc and
2.59 dB and 28.7 dB for -10 dBc, with only 0.01 dB of margin on the peaks.

You can repeat the sweep with ``make -j4 measure-crest``, which fails if a
seed misses a target. ``make measure-crest-quick`` checks the default
threshold on seed 1 with 400 symbols (2.75 dB and 42.9 dB at -14 dBc,
2.56 dB and 28.4 dB at -10 dBc) and runs in CI.

Subcarrier targets
~~~~~~~~~~~~~~~~~~

The auxiliary subcarrier of release 1.1 was measured on the bit-exact FM
model with the arithmetic of the auxiliary subcarrier section, before its
RTL was written. Each run starts at second 1 of the short second with audio,
pilot and RDS off, ``AUX_LEVEL`` at its clamp (0x1000, 7.5 kHz at full-scale
magnitude) and a complex baseband tone of magnitude 0.9. The pass band and
the images of the interpolator by 4 are read from the frequency word y[m] at
960 kS/s, and the mirror, the images of the interpolator by 5 and the NCO
spurs from comp[c] at 240 kS/s, both without the noise of the carrier
rotation. Components are read with a Kaiser window (beta 20) over 100 ms,
and the spurs from a 65,536-point FFT of comp[c] with the same window.

The pass band is swept in 1 kHz steps across the band of each centre that
the band rule allows: 67 kHz (+-7 kHz), 75, 80 and 85 kHz (+-15 kHz) and
92 kHz (+-8 kHz). The images of the interpolator by 5 lie at
fc + f + 48 kHz x n for n = -2 to 2, folded into 0 to 120 kHz, and for
fc = 67 kHz the image with n = -1 falls near the pilot. The images of the
interpolator by 4 are read for fc + f = 100 kHz at 85 kHz + 15 kHz,
92 kHz + 8 kHz and at ``AUX_FREQ`` = 0x6AAAAAAA. The spurs are read for
eleven values of ``AUX_FREQ`` from 0x40000000 to 0x6AAAAAAA. Steps that
repeat after a few samples (72 kHz repeats every 10) put the rounding error
of t7 into a few lines and give the worst spur, and other steps stay near
-103 dBc. The peak deviation is read from the phase step of the I/Q output,
as for the figures of the FM unit, with L = R = 1.0 at 1 kHz, pre-emphasis
off, ``FM_DEVIATION`` lowered to 0x8667 as the subcarrier's register section
asks, the default pilot and RDS levels, random RDS blocks, ``AUX_LEVEL``
written as 0xFFFF and a tone of magnitude 0.99 at +3 kHz from 67 kHz and
92 kHz. The limit is the 107 % (80.25 kHz) that a 10 % subcarrier and 4 %
RDS allow, so the target is the limit itself.

.. list-table:: Subcarrier targets fixed from the model
   :header-rows: 1

   * - Quantity
     - Target
     - Model
   * - Pass-band ripple, fc +- B over the centres above
     - 0.1 dB or less
     - 0.072 dB (-0.059 dB to +0.013 dB)
   * - Subcarrier level against ``AUX_LEVEL``
     - within 0.1 dB
     - within 0.059 dB
   * - Mirror at fc - f of a tone at fc + f
     - -85 dB or less
     - -91.4 dB
   * - Interpolator-by-5 images, every n
     - -80 dB or less
     - -84.6 dB (-86.4 dB from 11 kHz to 27 kHz)
   * - Interpolator-by-4 image at 240 kHz - (fc + B), fc + B = 100 kHz
     - -60 dB or less
     - -65.1 dB
   * - Interpolator-by-4 images at 240 kHz + (fc + B) and 480 kHz - (fc + B)
     - -60 dB or less
     - -88.5 dB
   * - Worst NCO spur, 60 kHz to 100 kHz
     - -80 dBc or less
     - -85.2 dBc (72 kHz), -95.8 dBc at 67 kHz, -92.2 dBc at 100 kHz
   * - Composite peak deviation with ``AUX_LEVEL`` at its clamp and
       ``FM_DEVIATION`` at 0x8667
     - 80.25 kHz or less
     - 79.2 kHz
   * - Output with ``AUX_LEVEL`` 0 and the subcarrier inputs driven
     - equal to release 1.0
     - every sample equal

With ``FM_DEVIATION`` left at 0x8B33 the same runs peak at 81.4 kHz, over
the limit, which is why the host must lower the audio deviation.

The image of the interpolator by 4 at 140 kHz is 65.1 dB below a 7.5 kHz
subcarrier, which puts RF sidebands near -96.6 dBc at +-140 kHz, inside the
primary digital sidebands. The spurs and the mirror are given relative to
the subcarrier at the clamp, and they rise by the same number of decibels
as ``AUX_LEVEL`` is set below it, because the rounding of t7 does not scale.
The lowest point of the pass band, -0.059 dB, is the tone at 100 kHz, where
the droop of the interpolator by 4 adds to that of the interpolator by 5 at
15 kHz (about -0.03 dB).

You can repeat the measurement with ``make measure-fm-aux``, which fails if
any figure moves past its target. ``make measure-fm-aux-plant`` runs the
same tool with ``--plant-quadrature``, which delays Q by one degree, and
passes only if the mirror target then fails (-41.2 dB) and every other
target holds. Both run in CI in about 8 s each. Run record
``runs/2026-12-23-fm-aux-targets.md`` gives the full sweep.

All targets from the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline delay from presentation time to the DAC pins, in 122.88 MHz
periods, is fixed under Output latency in the clock and reset section.

.. list-table:: Targets fixed from the bit-exact model
   :header-rows: 1

   * - Quantity
     - Target
     - Model
     - Run record
   * - Sum PAPR at 1e-4, crest on, -20, -14 and -10 dBc
     - at most 2.1, 2.8 and 2.6 dB
     - 2.01, 2.75 and 2.56 dB
     - ``runs/2026-12-21-crest-targets.md``
   * - MER of each sideband, crest on, -20, -14 and -10 dBc
     - at least 70, 42 and 28 dB
     - 70.7, 42.6 and 28.3 dB
     - ``runs/2026-12-21-crest-targets.md``
   * - Upconverter gain error against unity from -200 kHz to 200 kHz,
       after droop compensation
     - 0.01 dB or less
     - 0.0001 dB
     - ``runs/2026-12-21-upc-targets.md``
   * - Upconverter image rejection
     - 90 dB or more
     - 93.5 dB
     - ``runs/2026-12-21-upc-targets.md``
   * - Largest NCO and mixer spur, DC input at 0.9 of full scale, words
       outside the excluded set of the upconverter section
     - -98 dBc or less
     - -110.5 dBc on repeating words, -101.2 dBc on others, -103.3 dBc or
       better at the edge of the set
     - ``runs/2026-12-21-upc-targets.md``,
       ``runs/2026-12-21-docfix-spec-gaps.md``
   * - Sideband resampler image rejection
     - 100 dB or more
     - 107.6 dB
     - ``runs/2026-12-21-sbg-resampler-target.md``
   * - Sideband resampler pass-band ripple
     - 0.01 dB or less
     - 0.0001 dB
     - ``runs/2026-12-21-sbg-resampler-target.md``
   * - IFFT SNR with the HD load against a double DFT
     - 60 dB or more
     - 61.9 dB
     - ``runs/2026-12-21-sbg-unit-tests.md``
   * - FM deviation, L = R = 1.0 at 1 kHz
     - 65.25 kHz within 0.2 kHz
     - 65.27 kHz
     - ``runs/2026-12-21-fm-levels.md``
   * - Pilot injection
     - 9.00 % within 0.05 %
     - 9.00 %
     - ``runs/2026-12-21-fm-levels.md``
   * - RDS peak deviation
     - 3.0 kHz or less
     - 2.999 kHz
     - ``runs/2026-12-21-fm-levels.md``
   * - Full composite peak deviation
     - 75.5 kHz or less
     - 74.5 kHz
     - ``runs/2026-12-21-fm-levels.md``
   * - Sum channel, pre-emphasis off, 50 Hz to 15 kHz
     - flat within 0.1 dB
     - 0.036 dB
     - ``runs/2026-12-21-fm-levels.md``
   * - 75 us pre-emphasis, 50 Hz to 15 kHz
     - within 0.15 dB of ideal
     - 0.054 dB
     - ``runs/2026-12-21-fm-levels.md``
   * - Audio at 19 kHz, pre-emphasis off
     - below -55 dB
     - -69.2 dB
     - ``runs/2026-12-21-fm-levels.md``
   * - Rate tracker delay error at full gain, -100 to +100 ppm
     - below 0.5 sample
     - 0.452 sample
     - ``runs/2026-12-21-rt-targets.md``
   * - Rate tracker delay error after 0.5 s
     - below 0.02 sample
     - 0.0082 sample
     - ``runs/2026-12-21-rt-targets.md``
   * - Rate tracker full gain after the first sample
     - within 20 ms
     - 2.1 ms
     - ``runs/2026-12-21-rt-targets.md``
   * - Rate tracker settling to 0.1 sample
     - within 0.25 s
     - 171 ms
     - ``runs/2026-12-21-rt-targets.md``
   * - ``RT_RATIO`` after 10 s
     - within 1 ppm of the offset
     - within 0.02 ppm
     - ``runs/2026-12-21-rt-targets.md``
   * - Rate tracker interpolator pass band, 20 Hz to 15 kHz
     - -0.05 dB to +0.01 dB
     - -0.026 dB to 0.000 dB
     - ``runs/2026-12-21-rt-targets.md``
   * - Rate tracker largest spur below the tone
     - at least 95 dB
     - 100.2 dB
     - ``runs/2026-12-21-rt-targets.md``
   * - Subcarrier pass-band ripple and level
     - 0.1 dB or less, within 0.1 dB
     - 0.072 dB, 0.059 dB
     - ``runs/2026-12-23-fm-aux-targets.md``
   * - Subcarrier mirror and interpolator-by-5 images
     - -85 dB and -80 dB or less
     - -91.4 dB and -84.6 dB
     - ``runs/2026-12-23-fm-aux-targets.md``
   * - Subcarrier interpolator-by-4 image at 240 kHz - (fc + B)
     - -60 dB or less
     - -65.1 dB
     - ``runs/2026-12-23-fm-aux-targets.md``
   * - Subcarrier NCO spur
     - -80 dBc or less
     - -85.2 dBc
     - ``runs/2026-12-23-fm-aux-targets.md``
   * - Composite peak deviation, ``AUX_LEVEL`` at 0x1000, ``FM_DEVIATION``
       at 0x8667
     - 80.25 kHz or less
     - 79.2 kHz
     - ``runs/2026-12-23-fm-aux-targets.md``

The model column of the crest rows gives the worst of seeds 1 to 4.

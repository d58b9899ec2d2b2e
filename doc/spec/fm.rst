FM composite and modulator
--------------------------

The FM unit builds the stereo composite at 240 kS/s and frequency-modulates it
at 960 kS/s. Audio is pre-emphasized at 48 kHz, converted to sum and
difference, and interpolated by 5. The composite adds the sum, the difference
on a 38 kHz subcarrier, the 19 kHz pilot and the RDS signal on 57 kHz. It is
interpolated by 4 and drives a 20-bit phase accumulator, whose phase is turned
into I and Q by a quarter-wave sine table with a first-order correction. All
arithmetic is integer and the C++ model (``narval::FmModulator``) is bit-exact
with the RTL.

The symbols below are used throughout.

.. list-table:: Indices
   :header-rows: 1

   * - Symbol
     - Definition
   * - a
     - audio sample, floor(N / 1280)
   * - c
     - composite sample, floor(N / 256), with j = c mod 5
   * - m
     - baseband sample, floor(N / 64), with r = m mod 4
   * - u
     - tick within the composite sample, N mod 256
   * - N0, S0, c0, m0
     - start tick, start second, c0 = N0 / 256, m0 = N0 / 64
   * - CPS
     - composite samples per second, TICKS_PER_SECOND / 256

``sat18(x)`` clamps to -131,072 ... 131,071. ``rnd(x, k)`` is
floor((x + 2^(k-1)) / 2^k), a shift with round half up. Both match
``saturate`` and ``round_shift`` in the model's fixed-point header.

Deviation scale
~~~~~~~~~~~~~~~

The composite and every level register use one frequency unit: a Q1.17
composite value of 1.0 is a deviation of 120 kHz, so one composite LSB is
0.9155 Hz. The 16-bit level registers count in 120 kHz / 65,536 (1.831 Hz).
The phase accumulator adds the 18-bit composite value directly, because
120 kHz is 1/8 of 960 kS/s and the accumulator has 20 bits.

.. list-table:: Default levels
   :header-rows: 1

   * - Component
     - Register code
     - Peak deviation
     - Share of 75 kHz
   * - Full-scale audio (L = R = 1.0)
     - 0x8B33
     - 65.25 kHz
     - 87.0 %
   * - Pilot
     - 0x0E66
     - 6.749 kHz
     - 9.0 %
   * - RDS (largest symbol sum)
     - 0x0666
     - 2.999 kHz
     - 4.0 %

The three peaks add to 75.0 kHz. The deviation measured from the model is
given under Measured figures below.

Pre-emphasis
~~~~~~~~~~~~

Each channel is filtered once per audio sample by

    acc = b0 x[a] + b1 x[a-1] - a1 y[a-1],  y[a] = sat18(rnd(acc, 14))

where x is the input and y is the saturated output, so the feedback uses the
clipped value. The coefficients are signed Q4.14 at addresses 240 + 3 x sel
of the coefficient ROM. The 75 us and 50 us filters are the bilinear
transform of (1 + s tau) / (1 + s tau2), with the second corner at 20.0 kHz
and 20.25 kHz, which keeps them within 0.06 dB of the ideal (1 + s tau) from
20 Hz to 15 kHz. The pre-emphasis boosts 15 kHz by 17.1 dB (75 us), so full
scale at high audio frequencies clips. You must leave that headroom in the
audio processor.

.. list-table:: Pre-emphasis coefficients (Q4.14 codes)
   :header-rows: 1

   * - Select
     - b0
     - b1
     - a1
   * - 0 (75 us)
     - 76,164
     - -57,587
     - 2,193
   * - 1 (50 us)
     - 54,162
     - -35,485
     - 2,292
   * - 2, 3 (off)
     - 16,384
     - 0
     - 0

Sum and difference are M[a] = rnd(yL + yR, 1) and
S[a] = sat18(rnd(yL - yR, 1)).

Interpolation to the composite rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator by 5 is a symmetric 240-tap filter h, Q1.17 with a DC gain
of 5, at ROM addresses 0 to 239 (listed under Table listings). It passes 0 to 15 kHz and stops 19 to
120 kHz. For composite sample c = 5a + j,

    vM[c] = sat18(rnd(sum over i = 0..47 of h[5i + j] M[a - 1 - i], 17))

and vS[c] the same with S. The newest audio sample in slot c is therefore
a - 1. Samples before the start are zero.

Subcarriers
~~~~~~~~~~~

The pilot phase is p = 19c mod 240. The 38 kHz and 57 kHz phases are
2p mod 240 and 3p mod 240. ``tone(k)`` is 131,071 x sin(2 pi k / 240),
rounded, taken from a 61-entry quarter table Q[0..60]:

.. list-table:: Quarter-table folding of ``tone(k)``
   :header-rows: 1

   * - k
     - tone(k)
   * - 0 to 60
     - Q[k]
   * - 61 to 119
     - Q[120 - k]
   * - 120 to 180
     - -Q[k - 120]
   * - 181 to 239
     - -Q[240 - k]

All three subcarriers cross zero upward when the pilot does, as the stereo
and RDS standards require. At the start, p = (S0 x (19 x CPS mod 240))
mod 240, which is 0 for every S0 in the image.

RDS
~~~

The bit clock is rho(c) = 57c mod 11,520, so a bit lasts 202.1 composite
samples (1,187.5 bit/s). A bit starts in slot c when rho(c) < 57. The bit
position within the 26-bit block is beta(c) = floor(57c / 11,520) mod 26.
Both are seeded at the start from X = (S0 x (57 x CPS mod 299,520)) mod
299,520 as rho(c0) = X mod 11,520 and beta(c0) = floor(X / 11,520).

At the start of a bit with beta = 0, a block is taken from the FIFO, or a
zero block if it is empty. The data bit is bit 25 - beta of the current
block. It is differentially encoded, e = e_prev xor d, and the symbol value
is +1 for e = 1 and -1 for e = 0. After a start, e is 0, no symbol has been
sent, and the current block is zero until the first block start.

Each symbol is a shaped biphase pulse four bits long. The waveform W has
180 points per bit, signed Q1.17, at ROM addresses 256 to 975 (listed under
Table listings). It is the
pulse pair d(t) - d(t - Td/2) filtered by cos(pi f Td / 4) for
f < 2 / Td, centred in the four bits, with a raised-cosine taper over the
first and last half bit, and scaled so that the largest sum of the four
overlapping magnitudes is 131,071 / 131,072. The RDS value is

    R[c] = sat18(sum over k = 0..3 of s_k W[180k + floor(rho(c) / 64)])

where s_k is the symbol of the k-th most recent bit (k = 0 is the bit in
progress), or 0 if that bit was not sent since the start.

Composite
~~~~~~~~~

With s19, s38 and s57 from ``tone``, D, P and L the deviation, pilot and RDS
level registers:

.. list-table:: Composite arithmetic, in order
   :header-rows: 1

   * - Step
     - Value
   * - difference on 38 kHz
     - t1 = rnd(vS x s38, 17), 0 in mono
   * - audio
     - t0 = sat18(vM + t1)
   * - audio deviation
     - t2 = rnd(t0 x D, 16)
   * - pilot
     - t3 = rnd(s19 x P, 16), 0 in mono
   * - RDS level
     - t4 = rnd(R x L, 16)
   * - RDS on 57 kHz
     - t5 = rnd(t4 x s57, 17)
   * - composite
     - comp[c] = sat18(t2 + t3 + t5)

Release 1.1 adds the auxiliary subcarrier term t7 inside this saturation,
comp[c] = sat18(t2 + t3 + t5 + t7), with t7 and its interpolator, NCO and
registers given in the auxiliary subcarrier section. With ``AUX_LEVEL`` at 0,
t7 is 0 and comp[c] is the value above.

Interpolation to the baseband rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator by 4 is a symmetric 96-tap filter g, Q2.16 with a DC gain of
4, stored as its first 48 taps (g[k] = g[95 - k]) at addresses 976 to 1023
of the coefficient ROM (listed under Table listings). It passes 0 to 100 kHz,
which leaves room for a subcarrier above RDS, and stops 140 to 480 kHz. For
baseband sample m = 4c + r,

    y[m] = sat18(rnd(sum over i = 0..23 of g[4i + r] comp[c - 1 - i], 16))

Modulator
~~~~~~~~~

The phase is phi[m] = (phi[m-1] + y[m]) mod 2^20 with phi[m0 - 1] = 0. The
phase before the start cannot be known after a restart, so every start
begins at zero, whatever S0 is. The model and the RTL agree after a start at
any second, and the carrier phase is not continuous across a restart.

The sine ROM holds T[k] = round(131,071 x sin(2 pi (k + 0.5) / 4096)) for
k = 0 to 1023. With q = phi[19:18], k = phi[17:8], ~k its complement and
delta = (phi[7:0] - 128) x 804:

.. list-table:: Quadrant folding
   :header-rows: 1

   * - q
     - sin0
     - cos0
   * - 0
     - T[k]
     - T[~k]
   * - 1
     - T[~k]
     - -T[k]
   * - 2
     - -T[k]
     - -T[~k]
   * - 3
     - -T[~k]
     - T[k]

The corrected values are Qu = sat18(sin0 + rnd(delta x cos0, 27)) and
Iu = sat18(cos0 - rnd(delta x sin0, 27)), because 804 / 2^27 is 2 pi / 2^20
to within 0.03 %. The output is fm_i = rnd(A x Iu, 17) and
fm_q = rnd(A x Qu, 17), with A the carrier amplitude register.

Timing within the unit
~~~~~~~~~~~~~~~~~~~~~~

The unit runs from its own tick count, started by ``time_start``. Only the
ticks below are seen from outside the unit, and the model follows the same
order.

.. list-table:: Fixed ticks
   :header-rows: 1

   * - Tick
     - Action
   * - N = 1280a
     - audio sample of period a - 1 taken for pre-emphasis, and the
       subcarrier sample of the same period taken
   * - u = 0
     - composite registers sampled, comp[c - 1] enters the interpolator by 4
   * - u = 48
     - RDS bit start handled and, at a block start, the FIFO read
   * - N mod 64 = 0
     - carrier amplitude sampled
   * - N mod 64 = 40
     - ``fm_valid`` with sample m

Sample m leaves at 64m + 40. Its composite input is at most comp[c - 1], so
an audio sample of period a first reaches the output at
N = 1280(a + 1) + 296 through the first filter taps. The group delay adds
the centres of both interpolators, 119.5 composite samples (30,592 ticks)
and 47.5 baseband samples (3,040 ticks). From the first tick of audio
period a to the output, the delay is therefore 1,280 + 296 + 30,592 + 3,040
= 35,208 ticks (573.0 us), the same after every start.

Measured figures
~~~~~~~~~~~~~~~~

These figures come from the model (``fm_levels``, run record
``runs/2026-12-21-fm-levels.md``). The deviation is read from the phase step
of the I/Q output, and the audio tones are at 0.1 of full scale on both
channels.

.. list-table:: Levels with the default registers
   :header-rows: 1

   * - Quantity
     - Result
   * - Peak deviation, L = R = 1.0 at 1 kHz, pre-emphasis off
     - 65.27 kHz
   * - Peak deviation, L = -R = 1.0 at 1 kHz
     - 65.05 kHz
   * - Pilot deviation
     - 6.750 kHz (9.00 % of 75 kHz)
   * - RDS deviation, random blocks
     - 2.999 kHz peak (4.00 %), 1.48 kHz rms
   * - Full composite, L = R = 1.0 with pilot and RDS
     - 74.5 kHz peak

.. list-table:: Audio response of the sum channel
   :header-rows: 1

   * - Quantity
     - Result
   * - Pre-emphasis off, 50 Hz to 15 kHz
     - within 0.036 dB of flat
   * - 75 us, 50 Hz to 15 kHz
     - within 0.054 dB of the ideal 1 + j w tau
   * - Pre-emphasis off, 19 kHz
     - -69.2 dB
   * - Pre-emphasis off, 21 kHz
     - -90.3 dB

``make measure-fm`` repeats these measurements and fails if the deviation
moves by more than 0.2 kHz, the pilot by more than 0.05 %, the flat response
by more than 0.1 dB, the 75 us response by more than 0.15 dB from the ideal,
or if 19 kHz rises above -55 dB.

Resources
~~~~~~~~~

The unit uses five MULT18X18D: one for the pre-emphasis and both
interpolators by 5, one for the composite products, one for the
interpolator by 4 and two for the modulator. The first runs 198 of the 256
cycles of a composite sample (6 for the pre-emphasis, 96 for I and Q of the
subcarrier, 96 for the sum and difference). The composite multiplier adds
four subcarrier products to its five: the three 16 x 16 partial products of
c x ``AUX_FREQ`` and the level. In the first composite sample after a start
it also forms c0 = S0 x CPS mod 2^32 from three partial products, which
seeds the composite index. The modulator's rotator is busy 10 of every 64
cycles, so in the second quarter of each composite sample it also turns
theta[31:12] into the subcarrier's cosine and sine, with the same table,
fold and correction, and forms both products of the mix on its two
multipliers.

The unit uses three EBR: the history (48 words of M and S and 48 words of I
and Q in one 128 x 36 block), the coefficient ROM and the sine ROM. The
second port of the coefficient ROM serves the interpolator by 4. The RDS
FIFO, the interpolator-by-4 history and the tone table are in LUTs.

.. list-table:: Out-of-context results at 82 MHz, seeds 1 to 3
   :header-rows: 1

   * - RTL
     - TRELLIS_COMB
     - Flip-flops
     - MULT18X18D
     - DP16KD
     - Seeds 1, 2 and 3
   * - Release 1.0
     - 2,993
     - 1,414
     - 5
     - 3
     - 114.61, 109.34 and 113.57 MHz
   * - Release 1.1, first subcarrier RTL
     - 3,926 (+31 %)
     - 1,858 (+31 %)
     - 5
     - 3
     - 121.42, 117.62 and 116.43 MHz
   * - Release 1.1, shared rotator and seed
     - 3,499 (+17 %)
     - 1,655 (+17 %)
     - 5
     - 3
     - 107.57, 116.04 and 114.40 MHz

The subcarrier adds no multiplier and no EBR, but the LUTs still grow by
17 % against the tenth that the requirements allow. Synthesis gives 3,139
LUT sites against the estimate of 2,600 plus a tenth (2,860), so
``make synth-fm-check`` fails by 279 sites. Release 1.0 gives 2,667 sites
in the same synthesis. The run record of the subcarrier RTL gives the
figure after each reduction and the logic that is left.

Table listings
~~~~~~~~~~~~~~

The tables below are the contents of the ROMs, so you can compute every
composite and baseband sample bit for bit. They are generated by
``tools/docgen/gen_tables.py``, which also checks that the model header and
the RTL ROMs hold the same words. ``make test-docgen`` fails when a listing
is out of date.

.. include:: tables/fm_interpolators.rst

.. include:: tables/fm_rds.rst

.. include:: tables/fm_tone.rst

Rate tracker
------------

Each station has one rate tracker. It is an asynchronous sample-rate converter
on ``clk_bb`` that pulls studio-rate samples from the jitter-buffer reader and
gives one station-rate sample every 1,280 ticks. A delay loop steers its ratio
so that the studio sample stamped T leaves the tracker at station time T plus
the target delay D. The pull interface, the output timing and the registers
are in the interface document. All arithmetic is integer, and the C++ model
(``narval::RateTracker``) is bit-exact with the RTL.

Every format below is two's complement. rnd(v, s) is the arithmetic shift of
v right by s bits after adding 2^(s-1), which is round half up. satN(v)
clamps v to the range of a signed N-bit number.

Interpolator
~~~~~~~~~~~~

The prototype filter h[m], m = 0 to 2,047, is a Kaiser-windowed sinc (beta
10, cut-off at 0.47 of the studio rate) for 16 taps of 128 phases, scaled to
a DC gain of 128 and rounded to Q1.17. It is symmetric about m = 1,023.5, so
the coefficient ROM holds h[0] to h[1,023] and h[m] = h[2,047 - m] above.
h[2,048] is zero. ``model/tools/rt_tables.cpp`` writes the ROM and the
model's table, and ``make check-rt-tables`` checks that both match it.

The history holds the last 16 samples pulled, x[n] the newest. The read
position is a 32-bit fraction f, with the phase k = f[31:25] and the weight
mu = f[24:8]. For each channel:

    A = sum over i = 0..15 of h[128i + k] x[n - i]
    B = sum over i = 0..15 of h[128i + k + 1] x[n - i]
    a = sat20(rnd(A, 16)),  b = sat20(rnd(B, 16))
    y = sat18(rnd(a + rnd(sat18(b - a) x mu, 17), 1))

a, b and y are Q2.18, Q2.18 and Q1.17. The output is the studio signal at the
position p = n - 8 + (128 f / 2^32 + 0.5) / 128, measured in studio samples.

Delay loop
~~~~~~~~~~

Each audio period has one job, which starts at the tick t0 with
N mod 1280 = 640 and computes the sample presented at t0 + 1,280. The job
runs these steps in order.

#. Pull count. If the tracker holds no stamp, it pulls once. If it is
   acquiring and the gain is zero, it pulls 1 + min(max(e >> 11, 1), 31)
   samples when e > 640, none when e < -640, and f stays. Otherwise
   f + delta is formed in 34 bits, f takes the low 32 bits, and the count is
   1 plus the carry (-1, 0 or 1).
#. Pulls. An answer with status 2 enters the history. An answer with status 1
   enters the last good sample again and counts as missing. An answer with
   status 0 or 3, or a time-out, ends the pulls and drops the stamp. The
   stamp of the newest sample is kept.
#. Phase error. The tracker computes
   e = (t0 - stamp) + 1,280 - D + 10,235 - floor(5 f[31:22] / 4), where the
   difference of two station times is taken across at most one second and is
   clamped to +-(2^27 - 1) beyond that. 10,235 ticks are the 8 samples
   between the newest sample and the output position, less the half phase.
   A positive e means that the output is late.
#. Acquisition. Acquisition starts when the first stamp arrives after none,
   and when abs(e) > 2,560 (two samples). It ends in the first job with
   abs(e) <= 640.
#. Loop filter. Only in a job that holds a stamp, is not acquiring and whose
   newest sample has status 2, with es = sat16(e):

       I = sat31(I + es x 2^KI),  delta = sat23((I >> 8) + es x 2^KP)

   I counts in 2^-40 and delta in 2^-32 of a studio sample per output
   sample. Between those jobs I and delta hold, so the position coasts at the
   last ratio through a gap.
#. Lock. A job with a stamp, outside acquisition and with abs(e) <= 640 counts
   up to 2,048. Any other job clears the count. The tracker is locked at
   2,048.
#. Gain. The gain step g goes up by one, to at most 48, in a job with a
   stamp, outside acquisition and with 16 good samples in a row in the
   history. It goes down by one, to at least zero, in every other job.
#. Output. The interpolator runs at f, and each channel leaves as
   rnd(y x G(g), 16) with G(g) = round(65,536 g / 48).
#. Ratio. RT_RATIO = rnd((I >> 13) x 125,000, 16), which is I in units of
   1/256 ppm.

A restart (``time_start``, ``time_running`` low or ``rst_bb``) clears f,
delta, I, the history, the last good sample, the stamp, the gain and the lock
count.

Loop design
~~~~~~~~~~~

With KP = 11 and KI = 7, the proportional gain is 1,280 x 2^11 / 2^32 =
6.1 x 10^-4 per sample and the integral gain 1,280 x 2^7 / 2^40 = 1.49 x 10^-7
per sample squared. That is a second-order loop with a natural frequency of
2.9 Hz and a damping of 0.79. It has no steady-state error for a constant
studio clock offset. The integrator range of +-2^30 holds +-977 ppm, and
delta is held within the same range.

The stamps inside a packet are nominal (1,280 ticks apart), so at 100 ppm
the stamp steps by 15 ticks at each packet start. The loop averages these
steps away. After a jump, the residual of up to 640 ticks (half a sample) is
pulled in by the loop, which is what the settling time below measures.

Concealment
~~~~~~~~~~~

The rate tracker owns the audio mute ramp. A missing sample enters the
history as a repeat of the last good one, so the interpolator output flattens
instead of stepping, and the gain falls by one step per period, reaching zero
48 periods (1 ms) later. The gain returns over 48 periods once 16 good
samples in a row are in the history. A stopped stream, a jump and the start
after a restart follow the same ramp. The loop filter does not see missing
samples, because their stamps are only predicted.

Measured figures
~~~~~~~~~~~~~~~~

These figures come from the model (``rt_measure``, run record
``runs/2026-12-21-rt-targets.md``) with the image's second of 61,440,000
ticks. The delay error is read from the phase of a 375 Hz tone (sine left,
cosine right) at every output at full gain and compared with the position
whose stamp is the output time less D. The interpolator is measured open
loop at the ratio 65/64, where every image of the tone falls on its own bin
of a 65,536-point transform.

.. list-table:: Delay loop over 10 s of audio at -250, -100, -20, 0, +20, +100 and +250 ppm
   :header-rows: 1

   * - Quantity
     - Target
     - Model
   * - Worst delay error at full gain
     - below 0.5 sample
     - 0.463 sample (at +250 ppm)
   * - Worst delay error after 0.5 s
     - below 0.02 sample
     - 0.0181 sample (at +250 ppm)
   * - Full gain after the first sample
     - within 20 ms
     - 2.1 ms
   * - Settling to 0.1 sample
     - within 0.25 s
     - 199 ms (at -250 ppm)
   * - RT_RATIO at the end
     - within 1 ppm of the offset
     - within 0.02 ppm

.. list-table:: Interpolator, 20 Hz to 15 kHz
   :header-rows: 1

   * - Quantity
     - Target
     - Model
   * - Pass band
     - -0.05 dB to +0.01 dB
     - -0.026 dB to 0.000 dB
   * - Largest spur below the tone, images included
     - at least 95 dB
     - 100.2 dB

``make measure-rt`` repeats these measurements and fails if any figure misses
its target. The worst error at full gain is the residual of the acquisition
jump, which the loop takes out within the settling time. The figures are from
the run record ``runs/2026-12-21-rt-drift-limit.md``.

Drift limit
~~~~~~~~~~~

The tracker holds the delay within one 48 kHz sample, and within every target
above, for a studio clock up to 250 ppm away from station time. This is the
tracker's drift limit. Beyond it the delay error after 0.5 s is the first
target to go: 0.0214 sample at +300 ppm, and at +-500 ppm the error at full
gain reaches 0.627 sample as well. The residual grows with the offset because
the stamps inside a packet are nominal, so the loop sees a sawtooth of
153,600 x offset ticks at each packet start (38 ticks at 250 ppm) and passes
a part of it.

A path that did not track would slip by one sample every 1 / offset samples.
At 250 ppm that is one sample in 4,000, so four samples take 16,000 samples
(0.33 s) and five take 20,000 samples (0.42 s). The top-level drift cases run
at least that long at the limit, so a frozen loop cannot pass them.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

One job takes at most 32 pulls of up to 26 cycles, 68 cycles of
multiply-accumulate and 8 cycles of interpolation and gain, which is under
920 of the 1,280 cycles of a period. The unit uses two MULT18X18D (the
multiply-accumulate, and the interpolation, gain and ratio in turn) and two
EBR (the coefficient ROM and the history). The synthesis count, the
out-of-context timing and the LUT figure against the plan are in the run
record ``runs/2026-12-21-rt-ooc.md``.

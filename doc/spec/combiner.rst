Hybrid combiner
---------------

The combiner scales the FM carrier by the analog gain and the sidebands by
the digital gain, adds them, and limits the magnitude of the sum. The limit
is applied as a radial clip of the sum, and the correction is counted as
part of the digital signal, so the FM carrier itself is never scaled by the
crest control and stays constant-envelope. A level loop measures the sideband
and carrier powers over blocks of 4,096 samples and steps the digital gain
toward the target ratio. All arithmetic is integer and the C++ model
(``narval::Combiner``) is bit-exact with the RTL.

Sample path
~~~~~~~~~~~

For each sample m, with F and D the held FM and sideband samples, Ga and g
the analog and digital gains (unsigned Q1.16) and T the crest threshold
(unsigned Q0.16), the combiner computes:

.. list-table:: Combiner arithmetic, in order
   :header-rows: 1

   * - Step
     - Value
   * - carrier
     - F' = sat18(rnd(Ga x F, 16)) per component
   * - sidebands
     - G = sat18(rnd(g x D, 16)) per component
   * - sum
     - s = F' + G, 19 bits per component
   * - half sum
     - h = floor(s / 2), 18 bits (Q2.16)
   * - sum power
     - P = hI^2 + hQ^2
   * - clip test
     - clip = crest enabled and P > T^2
   * - magnitude
     - mag = floor(sqrt(P))
   * - ratio
     - k = min(131,071, floor(T x 2^17 / mag))
   * - output, clipped
     - out = sat18(rnd(h x k, 16)) per component
   * - output, not clipped
     - out = sat18(s) per component

``rnd`` and ``sat18`` are as in the FM unit. The clip keeps the phase of the
sum and sets its magnitude to T within one LSB, which is the smallest change
that meets the limit. The threshold must be above the carrier amplitude
after the analog gain, or the clip would remove part of the carrier through
the digital path. Only the clipped output drops the least significant bit
of s.

Crest targets
~~~~~~~~~~~~~

The crest control is held to the peak-reduction and sideband error-ratio
targets of the section on targets fixed from the model, which were measured on
the bit-exact model of the uncrested sum with the HD numerology. The default
threshold is 0.70 of full scale (0xB333), which is 1.4 times the default
carrier amplitude. You must scale it with the carrier amplitude and the analog
gain.

The default was chosen from an earlier sweep of the combiner model on a
stand-in QPSK OFDM signal (run record ``runs/2026-12-21-comb-crest.md``).
``make measure-comb`` repeats that sweep as a regression of the combiner model
alone. Its limits (PAPR at most 2.8 dB and MER at least 43 dB at -14 dBc,
PAPR at most 2.6 dB and MER at least 27 dB at -10 dBc) are regression limits
of that signal, not the targets of the design.

Level loop
~~~~~~~~~~

Block k holds the samples with floor(m / 4096) = k, counted from absolute
station time, so the block position at the start is
(S0 x TICKS_PER_SECOND / 64) mod 4096. Over each block the combiner sums
PC = sum of F'I^2 + F'Q^2 and PD = sum of GI^2 + GQ^2, with G taken before
the crest control, in 48-bit accumulators.

At the end of block k the loop makes one decision, and a new gain applies
from the first sample of block k + 1. It makes no step, and reports status
0, when the loop is off, when the block began before the start, when
``station_lost`` was high for any of its samples, or when PC < 2^30 (a
carrier below about -48 dBFS). Otherwise it normalizes both sums by the
same shift n = max(0, bitlength(PC) - 17), so that PC' = floor(PC / 2^n) has
at most 17 bits and PD' = floor(PD / 2^n), and compares

    PD' x 2^17   against   X = target x PC'

with a dead band of X/32 each side (floor(X / 32)), which is 0.13 dB.

.. list-table:: Loop step
   :header-rows: 1

   * - Condition
     - New gain
     - Status
   * - PD' x 2^17 > X + X/32
     - max(1024, g - floor(g / 256))
     - 2
   * - PD' x 2^17 < X - X/32
     - min(131,071, g + floor(g / 256))
     - 3
   * - otherwise
     - g
     - 1

A step is 0.034 dB of amplitude, so the loop slews at about 8 dB/s (one
step per 4.27 ms block). The gain range is 1,024 to 131,071, which is
-36.1 dB to +6.0 dB. When the loop is off, the gain follows
``cfg_digital_gain`` at every sample, also while the station is lost or in
free-run, because the hold applies only to the steps of the loop. When the
loop is switched on, it starts from the gain in use. At the start the gain is
loaded from ``cfg_digital_gain``.

``clip_count`` is updated at every block end with the number of clipped
samples in that block, including a first partial block.

Loss of the station
~~~~~~~~~~~~~~~~~~~

When the station is in concealment or lost, the audio is already muted and
the sideband generator ramps the sidebands to zero over one symbol. The
combiner does not ramp anything itself. With the loop on, it holds the
digital gain, so the loop does not raise the gain while the sidebands fade and
does not overshoot when they return. With the loop off, the gain keeps
following the register. The carrier stays at its analog gain. The first block
that starts after ``station_lost`` falls is used again.

After a free-run start (``time_free_run`` high) the station carries the FM
carrier only. The combiner then replaces every sideband sample with zero and
treats every sample as lost, so the output is F' alone and the loop makes no
step.

Timing
~~~~~~

The combiner processes sample m in slot m + 1. It samples its registers and
takes the held samples at time_phase 0, makes the level decision of a block
within the same slot, and asserts ``comb_valid`` at time_phase 48. The outputs
of the block bookkeeping change at fixed ticks of that slot.

.. list-table:: Update ticks, for the last sample m_e = 4096k + 4095 of block k
   :header-rows: 1

   * - Output
     - New value visible from tick
     - First sample affected
   * - ``clip_count``
     - 64(m_e + 1) + 10
     -
   * - ``loop_status``
     - 64(m_e + 1) + 43
     -
   * - ``gain_current`` after a loop step
     - 64(m_e + 1) + 43
     - m_e + 1, the first sample of block k + 1
   * - ``gain_current`` with the loop off
     - 64(m + 1) + 1, for every sample m
     - m, with the value of ``cfg_digital_gain`` at tick 64(m + 1)
   * - ``gain_current`` at a start
     - N0 + 1
     - m0, unless the loop is off and the register changes before tick
       64(m0 + 1)

``time_start`` does not clear ``clip_count`` or ``loop_status``. They keep the
values of the old run until the first block end of the new one. ``rst_bb``
clears both and sets the gain to 0x10000.

Resources
~~~~~~~~~

The combiner uses two MULT18X18D, one for each of I and Q, time-shared over
the 64 ticks of a sample. The square root and the division are serial and
take 18 and 17 ticks. It uses no EBR. Out of context it reaches 125.5 MHz to
128.8 MHz on three seeds against the 82 MHz target, with 1,793
TRELLIS_COMB cells and 1,007 flip-flops (run record
``runs/2026-12-21-comb-ooc.md``).

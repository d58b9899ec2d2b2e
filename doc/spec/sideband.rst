Sideband generator
------------------

One sideband generator serves all four stations. For every OFDM symbol it
maps each station's carriers onto the bins of a 2,048-point IFFT, transforms
them, adds the cyclic prefix and the raised-cosine overlap, and writes the
symbol into the station's circular symbol buffer. A polyphase resampler reads
the four buffers and produces four streams at 960 kS/s. The IFFT is a single
memory-based radix-2 engine that takes the four stations in turn, just in time
for each symbol. Everything in this section is computed exactly as written,
and the reference model (``model/src/sbg*.cpp``) follows it bit for bit.

Symbol grid
~~~~~~~~~~~

The OFDM sample position of baseband index m is p = floor(m x NUM / DEN)
with the remainder a = (m x NUM) mod DEN, where NUM and DEN are the ratio
registers (3969 and 5120). A symbol has L = 2,048 + P samples for prefix P,
so position p lies in symbol k = floor(p / L) at offset o = p mod L. With the
reset values, this is the grid of the interface conventions.

At ``time_start`` the unit computes p, a, k and o for m_s = m0 + 64 by exact
integer division, and from then on it advances them by one step of NUM per
baseband sample. Every value is therefore the same function of absolute time
as the formulas above, however often the unit restarts. The symbol number is
kept modulo 2^32.

Schedule
~~~~~~~~

The batch of symbol k starts when p first reaches k x L - ADVANCE, with
ADVANCE = 840, and computes symbol k for stations 0 to 3 in four jobs of
J = 16,384 cycles. A job has four phases.

.. list-table:: Phases of one job
   :header-rows: 1

   * - Cycles
     - Phase
   * - 0 to 2
     - probe read of position 0 and the concealment decision
   * - 3 to 2,052
     - load of all 2,048 bins
   * - 2,056 to 13,495
     - IFFT, 11 stages of 1,040 cycles (1,024 butterflies and 16 idle)
   * - 13,496 to 13,503 + L
     - unload into the symbol buffer, one sample a cycle with a pipeline of 8

The budget follows from these figures. A batch takes 4 x 16,384 = 65,536
cycles, while ADVANCE is 840 x 327,680 / 3969 = 69,350 ticks, so the last
station's symbol is complete about 4,300 ticks before its first sample is
read. One batch of 65,536 cycles in a symbol of 178,331 ticks keeps the
engine busy 37 % of the time.

Carrier mapping
~~~~~~~~~~~~~~~

Each station has four carrier ranges r = 0 to 3, each a signed start bin b_r
and a count c_r. Position i of the station's carrier list belongs to range r
when o_r <= i < o_r + c_r, where o_r = c_0 + ... + c_(r-1), and sits on bin
b_r + i - o_r. The load phase visits the bins in the order 0 to 1,023 and
then -1,024 to -1. A bin takes its position from the first range, in the
order 0 to 3, that contains it. It is active when such a range exists and its
position is below 640. Every inactive bin, and every bin whose read returns
no hit, is loaded with zero, so overlapping ranges waste positions but never
add carriers, and positions that fall outside -1,024 to 1,023 are never read.

A carrier {I, Q} in Q1.15 enters the IFFT memory as 2I and 2Q, which is the
same value in Q2.16, at the word of bin b mod 2,048 with its 11 address bits
reversed.

IFFT
~~~~

The IFFT computes, for n = 0 to 2,047,

   x[n] = 1/1024 x sum over b of X[b] x exp(+j 2 pi b n / 2048)

as an in-place radix-2 decimation-in-time transform on bit-reversed input.
Stage s (0 to 10) pairs the words i_a = ((t >> s) << (s + 1)) | (t mod 2^s)
and i_b = i_a + 2^s for t = 0 to 1,023, with the twiddle exponent
e = (t mod 2^s) << (10 - s). With the product P = B x W computed exactly as
complex integers, the butterfly writes

   A' = round_shift((A << 17) + P, sh) and B' = round_shift((A << 17) - P, sh)

where round_shift rounds half up and sh is 18 in stages 0 to 9 (a scaling
by 1/2) and 16 in stage 10. The words hold 18 bits for I and 18 bits for Q,
in Q2.16 up to stage 9 and in Q1.17 after stage 10. The results are kept to
18 bits without saturation, because no word can overflow. After stage s at
most 2^(s+1) inputs of magnitude sqrt(2) have been combined with unit
twiddles and scaled by 2^-(s+1), which bounds every word by sqrt(2) in Q2.16.
In stage 10 at most 640 nonzero bins contribute, which bounds x by
640 x sqrt(2) / 1024 = 0.884 in Q1.17.

The twiddle W(e) for e = 0 to 1,023 comes from a table of 512 entries of
18-bit cosine and sine, C[e] = min(floor(2^17 cos(2 pi e / 2048) + 0.5),
131071) and S[e] likewise for the sine. W(e) is (C[e], S[e]) for e < 512 and
(-S[e - 512], C[e - 512]) above. The table is written by
``tools/sbg/gen_tables.py`` into the RTL and the model.

Prefix and window
~~~~~~~~~~~~~~~~~

The unload phase writes the L samples of symbol k at offsets o = 0 to L - 1.
The symbol's own sample is x_k[(o - P) mod 2048], so the first P samples
repeat the end of the symbol. With the window W = min(WINDOW, P), the first W
samples overlap the end of the previous symbol, whose continuation at offset
o is x_(k-1)[o]. The unit keeps x_(k-1)[0] to x_(k-1)[W - 1] of each station
in a tail memory for this.

The rising weight R[o] for o < W uses the angle index
e = ((2o + 1) x floor(2^20 / W) + 1024) >> 11 and the cosine of the twiddle
table, C'(e) = C[e] for e < 512 and -S[e - 512] above, as
R[o] = (131072 - C'(e) + 2) >> 2, and the falling weight is
F[o] = 65536 - R[o]. Both are unsigned with 16 fraction bits and always add
to exactly 1.0. For o >= W, R is 1.0 and F is 0. The HD set gives
R[0] = 4 (0.000061), R[55] = 32,265, R[56] = 33,271 and R[111] = 65,532.

Each written sample is

   v = round_shift(x_k x round_shift(g x R[o], 16) + T x F[o], 16)

   y = saturate_18(round_shift(v x SCALE, 13))

for I and Q alike, where g is the concealment gain of the symbol at offset o
and T is x_(k-1)[o] when the previous symbol of the station was run or rise
and zero otherwise. The tail memory takes x_k[o - P] at offsets P to P + W - 1
whatever the state.

Concealment
~~~~~~~~~~~

Every station is in one of four states, and each job moves it on according
to the probe of symbol k.

.. list-table:: Concealment states
   :header-rows: 1

   * - State
     - Symbol loaded
     - Gain g at offset o
     - Next state on hit
     - Next state on miss
   * - run (0)
     - k
     - 1.0
     - run
     - fall
   * - rise (1)
     - k
     - floor(o x G / 256)
     - run
     - fall
   * - fall (2)
     - k - 1
     - 65536 - floor(o x G / 256)
     - rise
     - mute
   * - mute (3)
     - none
     - 0
     - rise
     - mute

The table reads as follows. The state named in a row is the state of symbol
k, chosen from the state of symbol k - 1 and the probe of symbol k. A station
whose previous symbol was run or rise and whose probe misses goes to fall. It
repeats symbol k - 1 by reading its carriers again, at a gain that falls from
1.0 to 1/L over the symbol, with G = floor(2^24 / L). A station whose
previous symbol was fall or mute goes to mute on a miss, outputs zero, and
goes to rise on the next hit. Rise loads the new symbol at a gain that grows
from 0 to (L - 1) / L. Every station is in mute after a start, so its first
complete symbol rises. The gains have 16 fraction bits. ``MISSED`` counts the
probes that miss.

Symbol buffer
~~~~~~~~~~~~~

Each station has a circular buffer of 3,072 words of 18-bit I and Q in 6 EBR.
The sample at position p sits at address (p - p_s + o_s) mod 3,072, counted
from the seeded position, so every address is fixed from the start. At
``time_start`` the four buffers are cleared, so positions before the first
computed symbol read as zero.

The buffer must hold every sample between the oldest resampler tap and the
end of the symbol being written. Job 0 writes its last sample, at offset
L - 1 of symbol k, about 15,800 cycles after the batch start, when the
resampler's newest position has advanced at least 190 samples past
k x L - 840. The write overwrites position k x L + L - 1 - 3,072, which must
be older than the oldest tap, 15 positions back. This holds for
L <= 2,408 and is why the prefix is limited to 256 (a margin of 104 samples
at L = 2,304 and 248 at the HD value).

Resampler
~~~~~~~~~

The resampler interpolates the symbol stream y at the continuous position
m x NUM / DEN - 8 for every baseband index m. It uses a prototype low-pass h
of 2,049 points, sampled 128 times per OFDM sample over 16 OFDM samples, with
h[2048] = 0. The phase of index m is mu = floor(a x 2^17 / DEN) with a the
remainder of the grid, so its upper 7 bits select the phase and its lower
10 bits interpolate between two phases. For tap t = 0 to 15, with
i = 128t + (mu >> 10) and f = mu mod 1024,

   c_t = h[i] + round_shift((h[i + 1] - h[i]) x f, 10)

   z = saturate_18(round_shift(sum over t of c_t x y[p - t], 16))

The coefficients are 18-bit in Q2.16, z is the stream sample in Q1.17, and
round_shift rounds half up. The prototype is a windowed sinc with its cut-off
at half the OFDM rate and a Kaiser window of beta 11, scaled to unit gain at
zero frequency and rounded to Q2.16 by ``tools/sbg/gen_tables.py``. Its 2,048
words are listed under Resampler prototype listing. The 16 taps of each phase
sum to 65,533 to 65,539, and all 2,048 words to exactly 128 x 65,536.

The carriers of the HD set reach bin 546, which is 198.4 kHz. The images of
the OFDM rate that fold into the 960 kS/s output start at
744.19 - 198.4 = 545.8 kHz, and one image band folds back onto -414 to
-17 kHz of the output, into the sidebands themselves. The rejection of
everything above 0.7334 of the OFDM rate is therefore the target. It is set at
100 dB of image rejection with at most 0.01 dB of passband ripple. The model
measures a worst image of -107.6 dBc over tones from bin -546 to 546, a
prototype stopband of -105.5 dB and a ripple of 0.0001 dB
(runs/2026-12-21-sbg-resampler-target.md). Against ideal interpolation the
worst output error is -80.6 dB of the tone, set by the 16 fraction bits of
the coefficients.

Resources
~~~~~~~~~

.. list-table:: Memories of the unit
   :header-rows: 1

   * - Memory
     - Words x bits
     - EBR
   * - IFFT working memory, two banks by address parity
     - 2 x 1,024 x 36
     - 4
   * - Twiddle table
     - 512 x 36
     - 1
   * - Tail memory
     - 512 x 36
     - 1
   * - Resampler prototype, two banks by index parity
     - 2 x 1,024 x 18
     - 2
   * - Symbol buffers
     - 4 x 3,072 x 36
     - 24
   * - Total
     -
     - 32

The carrier buffers (4 x 5 EBR) belong to the stream scheduler and bring the
sideband path to 52 of its 56 to 60 EBR. The unit uses 14 multipliers: 4 for
the butterfly, 7 for the unload (gain, window and scale) and 3 for the
resampler (coefficient interpolation, I and Q).

Results
~~~~~~~

.. list-table:: Measured figures
   :header-rows: 1

   * - Figure
     - Value
     - Target
     - Run
   * - LUT4 + 2 x CCU2C after synthesis
     - 5,197
     - 7,500
     - runs/2026-12-21-sbg-ooc-timing.md
   * - DP16KD, MULT18X18D
     - 32, 14
     - 36, 24
     - runs/2026-12-21-sbg-ooc-timing.md
   * - ``clk_bb`` out of context, seeds 1, 2 and 3
     - 113.8, 117.0 and 110.9 MHz
     - 82 MHz
     - runs/2026-12-21-sbg-ooc-timing.md
   * - Worst resampler image
     - -107.6 dBc
     - -100 dBc
     - runs/2026-12-21-sbg-resampler-target.md
   * - IFFT SNR with the HD load against a double DFT
     - 61.9 dB
     - 60 dB
     - runs/2026-12-21-sbg-unit-tests.md
   * - Unit testbench against the model
     - 10 cases, 0 mismatched frames
     - 0
     - runs/2026-12-21-sbg-unit-tests.md
   * - Unknown control outputs in 76,804 cycles after reset (Icarus)
     - 0
     - 0
     - runs/2026-12-21-sbg-unit-tests.md

You can repeat them with ``make test-model``, ``make test-sbg``,
``make test-sbg-x``, ``make measure-sbg``, ``make synth-sbg`` and
``make ooc-sbg``.

Resampler prototype listing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The listing is the content of ``sbg_coef_rom``, generated by
``tools/docgen/gen_tables.py``, which checks it against the model table.
``make test-docgen`` fails when it is out of date.

.. include:: tables/sbg_prototype.rst

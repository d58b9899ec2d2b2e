Upconverter
-----------

Each station has one upconverter. It interpolates the combiner output from
960 kS/s to 122.88 MS/s and mixes it to a real IF. A compensation filter
interpolates by 2 and pre-distorts the pass band against the droop of the CIC
that follows it. The five-stage CIC interpolates by 64. The NCO and mixer then
produce two IF samples in every ``clk_bb`` cycle, and the gearbox hands them to
the ``sclk`` domain of the station's DAC side at one sample per cycle. The
chain is the digital up-converter of A Survey on Inner FPGA Communication
Path of USRP (sections V.A and VI), run at two samples a clock. The ports,
registers and the rules for the top level are in the interface document.

Every format below is two's complement. rnd(v, s) is the arithmetic shift of
v right by s bits after adding 2^(s-1), which is round half up. sat16(v)
clamps v to the range -32,768 to 32,767.

Compensation filter
~~~~~~~~~~~~~~~~~~~

The input x[m] is the complex sample taken at the tick N_in of baseband slot m
with N_in mod 64 equal to the parameter ``INPUT_PHASE`` (48 for the
combiner). Its I and Q parts are signed 18 bits in Q1.17 and are filtered
separately with the same coefficients. If ``in_valid`` is low at that tick,
x[m] is zero. A valid at any other phase is ignored and sets
``status_input_error``.

The filter has 32 taps h[0] to h[31] in Q1.17 and produces two outputs for
each input:

    u[2m + p] = rnd(h[p] x[m] + h[p + 2] x[m - 1] + ... + h[p + 30] x[m - 15], 18),  p = 0, 1

Samples before the start of the run are zero. The output u is signed 18 bits
in Q2.16. It cannot overflow, because the absolute coefficients of each phase
add up to 1.8036, which is less than 2.

The coefficients are symmetric (h[31 - n] = h[n]). They come from a weighted
least-squares design that targets a gain of 2 divided by the CIC response from
0 to 200 kHz, and zero from 760 kHz to 960 kHz with a weight of 1,000.
``model/tools/upc_tables.cpp`` computes them together with the sine table
below and writes ``model/include/upc_tables.h``, ``rtl/upc/upc_tables_pkg.sv``
and ``rtl/upc/upc_sine_rom.sv``.

.. list-table:: Compensation filter coefficients h[n] = h[31 - n], in LSB of 2^-17
   :header-rows: 1

   * - n
     - h[n]
     - n
     - h[n]
   * - 0
     - 3
     - 8
     - -4,007
   * - 1
     - 17
     - 9
     - 349
   * - 2
     - 2
     - 10
     - 10,705
   * - 3
     - -131
     - 11
     - 4,712
   * - 4
     - -172
     - 12
     - -23,035
   * - 5
     - 474
     - 13
     - -24,397
   * - 6
     - 1,087
     - 14
     - 42,373
   * - 7
     - -926
     - 15
     - 124,016

CIC
~~~

The CIC works on I and Q separately. Its five combs run on u at 1,920 kS/s,
and its five integrators run on IF samples at 122.88 MS/s, two per
``clk_bb`` cycle.

The combs work modulo 2^22. With c0[n] = u[n],

    c_k[n] = c_(k-1)[n] - c_(k-1)[n - 1] mod 2^22,  k = 1 to 5.

The zero-stuffed integrator input w[k] equals c5[n] at the IF sample k at
which u[n] is inserted (see Latency) and is zero at every other IF sample. Each
integrator adds its input to its own previous value in the width of the table
below, with the input sign-extended or truncated to that width:

    s_j[k] = s_j[k - 1] + s_(j-1)[k] mod 2^(W_j),  with s_0 = w

.. list-table:: CIC register widths for an 18-bit input
   :header-rows: 1

   * - Stage
     - Gain to this stage
     - Width
   * - Combs 1 to 5
     - 2 to 32
     - 22 (only the low 22 bits are used downstream)
   * - Integrator 1
     - 16
     - 22
   * - Integrator 2
     - 512
     - 27
   * - Integrator 3
     - 2^14
     - 32
   * - Integrator 4
     - 2^19
     - 37
   * - Integrator 5
     - 2^24
     - 42

The gains follow Hogenauer's bound for an interpolating CIC with R = 64,
M = 1 and N = 5, where integrator j carries 2^(5-j) x 64^j / 64. Each width is
18 bits plus the base-2 logarithm of its gain, so every integrator holds its
true value. A width cannot be reduced, because the widths grow along the chain
and a wrapped value would be sign-extended wrongly. The combs can be reduced
to 22 bits because the first integrator only needs its input modulo 2^22.

The CIC output is v[k] = rnd(s_5[k], 24), signed 18 bits in Q2.16. The CIC
gain is exactly 2^24 and its impulse response is positive, so v stays within
the range of u and needs no saturation.

The RTL computes the same values in another form, so that each integrator
loop holds a single add while it takes two samples a clock. It keeps only the
odd sample o_j of each stage. The even sample of stage j is o_j - o_(j-1),
because the odd input of a stage is the odd output of the stage before it, so
stage j + 1 steps its odd sample by 2 o_j - o_(j-1). That step is formed in a
register ahead of the loop. The odd input of the first stage is always zero,
which makes the step of stage 2 simply 2 o_1. The even output of the last stage
is rebuilt as o_5 - o_4 before the rounding. This form needs two adders for
each of stages 3 to 5 and one for stages 1 and 2, against three per stage for
a pre-add and an even adder, and uses the widths of the table above.

NCO
~~~

The NCO phase of IF sample k is

    phi(k) = k x F mod 2^32

where F is the frequency word in effect (see Register timing). The index k is
2N + j for the sample j (0 or 1) that leaves the upconverter core in the cycle
of tick N, which keeps the phase a function of station time alone. To set an
IF f, you write F = round(f x 2^32 / 122.88 MHz). A positive F moves the
baseband spectrum up.

The sine table T[a], a = 0 to 1,023, is a quarter wave of 17-bit unsigned
values sampled at the middle of each bin:

    T[a] = round(131,071 x sin(2 pi (a + 0.5) / 4,096))

Each phase addresses the table with its top 12 bits. With q = phi[31:30],
a = phi[29:20], A = T[a] and B = T[1,023 - a], the sine S and cosine C of the
bin centre are signed 18 bits:

.. list-table:: Quadrant mapping
   :header-rows: 1

   * - q
     - S
     - C
   * - 0
     - A
     - B
   * - 1
     - B
     - -A
   * - 2
     - -A
     - -B
   * - 3
     - -B
     - A

A first-order correction then moves S and C from the bin centre to the true
phase. The next 7 bits r = phi[19:13] give the offset from the centre as
d = 2r - 127, in units of pi / 2^19 rad. The constant 25 / 8 stands in for
pi, and the cosine and sine enter the correction rounded to units of 2^13.

    S' = S + rnd(d x rnd(C, 13) x 25, 9)

    C' = C - rnd(d x rnd(S, 13) x 25, 9)

S' and C' are signed 18 bits in Q1.17. The model self-test checks every
combination of q, a and r and finds no value outside plus or minus 131,071,
and no value more than 4.5 LSB from the sine and cosine of the middle of its
phase step. The correction takes the phase truncation spurs of the 12-bit
table from about -72 dBc to the level given under Measured performance.

Mixer
~~~~~

The IF sample is

    y[k] = sat16(rnd(v_I[k] x C'(k) - v_Q[k] x S'(k), 18))

which is signed 16 bits in Q1.15. The product sum is exact in 37 bits. Every
sample that ``sat16`` changes increments ``clip_count``. While ``cfg_enable``
is off, y is zero and nothing is counted.

``clip_count`` counts the samples of the core output of tick N at the end of
that tick, so the register shows them from tick N + 1 and grows by at most 2
per tick. ``time_start`` sets it to zero in the cycle of tick N0, and the
samples of that tick, which still belong to the old run, are not counted. A
stop keeps the count until the next ``time_start``.

Latency
~~~~~~~

The unit counts ticks from ``time_start``, and N0 = S0 x TPS is a multiple of
64 because TPS must be. Let N_in be the input tick of x[m]. Then:

* u[2m] is inserted at IF sample 2(N_in + 48) and u[2m + 1] at IF sample
  2(N_in + 80), both as sample j = 0 of their tick.
* The core output in the cycle of tick N carries y[2N] and y[2N + 1]. The
  first IF sample that depends on x[m] therefore leaves the core 48 ticks
  after N_in.
* The gearbox drives y[2N] onto the ODDRX2F inputs D0 to D3 in the ``sclk``
  cycle that starts 6 ``sclk`` periods after the start of tick N, or 7 periods
  when ``bb_parity_odd`` is set. The ODDRX2F takes it at the end of that cycle
  and y[2N + 1] one cycle later.

.. list-table:: Fixed latency of the upconverter
   :header-rows: 1

   * - From
     - To
     - ``clk_bb`` cycles
     - ``sclk`` cycles
   * - Input tick N_in
     - first dependent sample at the core output
     - 48
     - 96
   * - Core output, tick N
     - y[2N] at the ODDRX2F inputs
     - 3
     - 6, or 7 with ``bb_parity_odd``
   * - Input tick N_in
     - first dependent sample at the ODDRX2F inputs
     - 51
     - 102, or 103 with ``bb_parity_odd``
   * - Input tick N_in
     - its first bit (D0) leaving Q, with the ODDRX2F model of ``sim/ecp5``
     -
     - 104, or 105 with ``bb_parity_odd``
   * - Input tick N_in
     - centre of the impulse response at the ODDRX2F inputs
     -
     - 1,251.5, or 1,252.5 with ``bb_parity_odd``

The ODDRX2F model takes a word at the end of the cycle in which it is on
D0 to D3 and sends D0 during the next ``sclk`` cycle, which
``tests/units/upc/tb_dac_port.sv`` measures as 8.14 ns for every word. The
centre of the impulse response lies 1,149.5 IF samples after the first
dependent sample. Of these, 992 come from the compensation filter (15.5
samples at 1,920 kS/s) and 157.5 from the CIC.

Register timing
~~~~~~~~~~~~~~~

The unit samples ``cfg_freq`` and ``cfg_enable`` at every tick with
N mod 64 = 0. A value sampled at tick N_s applies to every core output tick
from N_s + 64 to N_s + 127. A new frequency word therefore changes the phase
in one step to k x F, as if F had always been in effect.

After ``time_start`` at tick N0, the unit first computes N0 / 64 modulo 2^25
from S0, which is all that the phase needs, and then the phase from the first
sample of the registers at N0 + 64. The core output is zero from tick N0 + 1
to N0 + 127, and ``status_nco_valid`` is high from tick N0 + 128.

Start, stop and reset
~~~~~~~~~~~~~~~~~~~~~

``time_start`` clears the filter history, the combs and the integrators in the
cycle of tick N0, so a run from any second matches an uninterrupted run from
the epoch. A second ``time_start`` while running restarts the unit in the same
way. When ``time_running`` goes low without ``time_start``, the unit stops. Its
state is cleared and the core output is zero from the next tick until the
next ``time_start``.

``rst_bb`` resets the ``clk_bb`` half, which then waits for ``time_start``.
The ``sclk`` half learns of it through a reset synchronizer and a two-flop
synchronizer and clears on ``sclk`` edges only, because the DAC lanes read
``dac_sample`` while they are out of reset. ``dac_sample`` reads zero from the
third ``sclk`` edge after ``rst_bb`` rises, or from the second when the rise
falls in the setup window of the first edge. The ``sclk`` half stays clear,
and ignores a strobe, up to the fifth ``sclk`` edge after ``rst_bb`` ends. It
then drives zero samples until the next ``sclk_start``, which follows the
next ``time_start``.

``rst_sclk`` resets only the ``sclk`` half. It is a synchronous reset and must
change on ``sclk`` edges only, as the edge-aligned ``rst_sclk_l`` and
``rst_sclk_r`` of the top level do (see Resets in Clocks and resets). The
``sclk`` half clears at the first ``sclk`` edge at which ``rst_sclk`` is high,
and ``dac_sample`` reads zero from that edge. Counted from the cause of the
reset (a PLL unlock, the edge clock start-up's ``ready`` falling, or
DOMAIN_HOLD bit 2 or 3), ``dac_sample`` reads zero from the third ``sclk``
edge, or from the fourth when the cause falls in the setup window of the
first edge. In run ``2026-12-27-gearbox-sclk-reset`` (case
``sclk_reset_phase_sweep``) it read zero from the third edge at every step of
the sweep and for each cause. The ``sclk`` half then drives zero samples until
the next ``sclk_start``. The ``clk_bb`` half keeps running, so its timing does
not change. The DAC word clock keeps toggling as long as the ODDRX2F cells are
out of reset.

Measured performance
~~~~~~~~~~~~~~~~~~~~

The targets below were fixed from the bit-exact model, a few dB short of the
measured values, and ``make test-upc-measure`` holds the model to them. The
measurements are in run record ``runs/2026-12-21-upc-targets.md``.

.. list-table:: Upconverter targets
   :header-rows: 1

   * - Quantity
     - Target
     - Measured
   * - Gain error over -200 kHz to 200 kHz, against unity
     - 0.01 dB or less
     - 0.0001 dB
   * - Image rejection, complex tones from -200 kHz to 200 kHz
     - 90 dB or more
     - 93.5 dB (tone at 199.7 kHz, CIC image at 1.72 MHz)
   * - Largest spur of the NCO and mixer, DC input at 0.9 of full scale
     - -98 dBc or less
     - -110.5 dBc on words that repeat within the record, -101.2 dBc on
       other words, for words outside the excluded set E below

The gain error is absolute. It is the ratio in dB of the peak of the real IF
tone, as a fraction of the 16-bit full scale, to the magnitude of the complex
input tone, as a fraction of the 18-bit full scale, so a gain of exactly one
is 0 dB. It is not taken relative to the gain at DC. The model measures it at
the CIC output and the specification bench at ``dac_sample``.

The image rejection is set by the first CIC image of a tone at the band edge.
The spur figures include the rounding of the output to 16 bits. On a word
that repeats within its record, the largest bin of a plain transform is taken.
On any other word, the last 131,072 output samples go through a Kaiser window
(beta 20), and each component is its power summed over plus or minus 12 bins.

A word close to a fraction p / q of the sample rate with a small q makes the
phase repeat every q samples, so the rounding error of the table, the
correction and the 16-bit output repeats too and collects in a few lines
instead of spreading. The spur target therefore applies to every word F
outside the excluded set

    E = { F : abs(q x F mod+- 2^32) < 4,096 for some q from 1 to 256 }

where x mod+- 2^32 is the residue in the range -2^31 to 2^31 - 1, which is
how far q steps of F land from a whole number of cycles. At most 0.05 % of all
words are in E. Common IFs such as 10.7 MHz (q = 6,144), 30 MHz (q = 512)
and 45 MHz (q = 1,024) are outside it.

In the scan of run ``2026-12-21-docfix-spec-gaps``, words on an exact
fraction exceeded -98 dBc for q = 5, 7, 10, 11, 13, 14, 16, 18, 20, 22, 31,
34, 62, 93 and 186 among q = 2 to 256. The worst was F = 0x33333334 (fs / 5)
at -94.3 dBc. At a distance abs(q x F mod+- 2^32) of 2^8 the worst word of q = 2 to 24,
31, 34 and 62 measured -99.5 dBc. At 2^12, the edge of E, the same words
measured -103.3 dBc or better, and 150 random words outside E measured
-111.4 dBc or better.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

One ``upc_upconverter`` uses 8 MULT18X18D (two in the compensation filter,
four in the mixers and one in each sine and cosine correction) and 2 DP16KD
(one quarter-wave table for each sample of the pair). Yosys counts 2,389 LUT
against the estimate of 2,400 (LUT4, two per CCU2C and four per distributed
RAM cell) and 3,014 flip-flops. nextpnr places it in 2,697 logic cells, which
is 12 % above the estimate. The difference between the two counts was not
broken down.

Out of context, one upconverter with its gearbox closes at 155 MHz or better
on ``clk_bb`` (target 82 MHz) and 351 MHz or better on ``sclk`` (target
164 MHz) on four seeds. The ``clk_bb`` critical path runs from a CIC output
register through a mixer MULT18X18D.
Run record ``runs/2026-12-21-upc-ooc.md`` gives these figures, and
``runs/2026-12-21-upc-unit-bench.md`` the unit tests.

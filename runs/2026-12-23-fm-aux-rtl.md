# FM subcarrier RTL: unit bench, synthesis and out-of-context timing

The FM unit gained the auxiliary subcarrier of release 1.1 after its
targets were fixed from the model (`runs/2026-12-23-fm-aux-targets.md`).
`fm_composite` captures I and Q with their own strobe, writes them to the
upper half of the history EBR (now 128 x 36), and runs their 96 taps on the
audio multiplier before the audio taps, so that multiplier is busy 198 of
256 cycles. The pre-emphasis moved from ticks 56 to 61 to ticks 1 to 6, the
audio taps to ticks 108 to 203 and the RDS, tone and composite steps 20
ticks later, none of which is seen at the ports. The composite multiplier
takes eight more products in its idle ticks: c x `AUX_FREQ` as three
16 x 16 partial products, the two first-order corrections, the mix and the
level. The composite index c mod 2^32 is seeded by a third `fm_seed`
(S0 x CPS mod 2^32), and the cosine and sine come from the second port of
the sine ROM, which the table generator now emits. Both register fields are
clamped again where they are sampled. `station_regs` holds `AUX_LEVEL`
(0x58) and `AUX_FREQ` (0x5C) with their clamps, without reset, and
`exciter_top` ties the FM subcarrier inputs to zero under the marker line
`// subcarrier from the scheduler` until the scheduler output exists.

## Unit bench

`make test-fm-unit` compares every output sample with the model. The seven
cases of release 1.0 run first, unchanged, with `AUX_LEVEL` 0 and the
subcarrier inputs idle, and pass. Six cases
follow with the subcarrier on:

```
tb_fm: subcarrier at 67 kHz with stereo and RDS ok (23437 samples compared, 2 RDS blocks)
tb_fm: subcarrier frequency and level changes on air ok (14697 samples compared, 0 RDS blocks)
tb_fm: subcarrier restarts at several seconds ok (9375 samples compared, 1 RDS blocks)
tb_fm: subcarrier overload ok (3126 samples compared, 0 RDS blocks)
tb_fm: subcarrier sample timing and missing periods ok (5625 samples compared, 0 RDS blocks)
tb_fm: subcarrier driven at AUX_LEVEL 0 ok (2344 samples compared, 0 RDS blocks)
13 passed, 0 failed
```

The changes on air step `AUX_FREQ` through 0x40000000, 0x6AAAAAAA,
0x62222222, 0x4CCCCCCD, 0x5A5A5A5A and 0x47777777 and `AUX_LEVEL` through
six values, at random baseband samples. The restarts run at seconds 42, 43,
4,000,000,001, 123,457 and 44 without a reset. The timing case sends two
samples in some periods and none in others, at a phase other than the
audio's.

The first run of the timing case failed because it sent the subcarrier at
tick 3 of the period. The model steps at time_phase 48, so a sample before
tick 49 reaches it one period early, the same limit that the audio cases
keep. The case now sends at tick 97 and 1,270.

A copy of the RTL with the cross product lo x hi left out of the phase
(tick 68) failed all six subcarrier cases and passed the seven old ones
(`7 passed, 6 failed`).

## Resources and timing

The same flow as `make ooc-fm` (`flow/ooc/common.py`, nextpnr-ecp5 0.11.1,
82 MHz, seeds 1 to 3) was run on the FM RTL of main, which is that of
release 1.0, and on the new RTL.

| RTL | TRELLIS_COMB | FF | MULT18X18D | DP16KD | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| Release 1.0 | 2,993 | 1,414 | 5 | 3 | 114.61 MHz | 109.34 MHz | 113.57 MHz |
| With the subcarrier | 3,926 | 1,858 | 5 | 3 | 121.42 MHz | 117.62 MHz | 116.43 MHz |

```
synth-fm: fm_modulator MULT18X18D 5 of 6, DP16KD 3 of 3, LUT 3542 of 2600, 1858 FF
synth-fm: fm_modulator FAILED, LUT 3542 over 2600
Info:      setup  0.00  8.59 Source rds.clock_early_TRELLIS_FF_Q.DI
```

The critical path stays in the RDS bit clock, not in the new logic. The
unit grows by 933 TRELLIS_COMB (31 %) and 444 flip-flops, against the
tenth that the requirements allow and the 250 LUT that the specification
expected. In synthesis the LUT4 count rose from 1,661 to 2,290 and CCU2C
from 455 to 578. The growth sits in logic that the estimate left out:
the 32-bit seed of the composite index and its counter, the 32-bit clamp,
a second fold and first-order correction of the sine table with their
saturations, the 13-way operand multiplexers of the composite multiplier,
and the capture registers of I and Q.

## Area reduction

The growth was located by synthesizing with the hierarchy kept
(`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`). Against release
1.0, `fm_composite` had grown from 891 LUT4 and 241 CCU2C to 1,470 LUT4 and
350 CCU2C, and the third `fm_seed` added 68 LUT4 and 15 CCU2C. The
modulator, the interpolator by 4 and the RDS block had not grown. Four
reductions followed, each checked with `make test-fm-unit` (13 passed, 0
failed) and committed on its own. The LUT column is the figure of
`make synth-fm-check` (LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4).

| Step | LUT | LUT4 | CCU2C | FF | MULT18X18D | DP16KD |
|---|---|---|---|---|---|---|
| Release 1.0 | 2,667 | 1,661 | 455 | 1,414 | 5 | 3 |
| First subcarrier RTL | 3,542 | 2,290 | 578 | 1,858 | 5 | 3 |
| 1. Subcarrier cosine and sine on the modulator's rotator | 3,195 | 2,041 | 529 | 1,752 | 5 | 3 |
| 2. Seed c0 on the composite multiplier | 3,173 | 2,045 | 516 | 1,688 | 5 | 3 |
| 3. Subcarrier sample written as the period starts | 3,164 | 2,036 | 516 | 1,656 | 5 | 3 |
| 4. Mix on the rotator's two multipliers | 3,139 | 2,011 | 516 | 1,655 | 5 | 3 |

Step 1 removes the second sine ROM port, fold, offset, correction and
saturation from `fm_composite` and the two correction products from its
multiplier. `fm_nco` rotates theta[31:12] at phases 40 to 45 of the second
quarter of each composite sample (ticks 104 to 109), ten cycles after its
own carrier, and the pair stays in its corrected registers until phase 35
of the next quarter. Selecting the rotator's phase with a compare on the
running phase cost 99 LUT4 in `fm_nco` with the hierarchy kept, and a
registered select cost 43, so the select is registered. The flat figures of
both were within 1 LUT of each other.

Step 2 loads S0 into the index at the start and forms S0 x CPS mod 2^32 from
three partial products at ticks 2 to 4 of the first sample, on the case
items and the index adder that c x F and the count use (c x F moved from
ticks 64 to 66 to ticks 66 to 68). A first version with its own case items
and adder gave 3,198 LUT, no gain over step 1, and was not committed. The
bench runs with a short second (CPS 2,560), whose upper half is zero, so it
does not reach the lo x hi product of the seed. A build of the same bench
with a 61.44 MHz second (CPS 240,000, upper half 3), which is not a make
target, also passed 13 of 13 after steps 1 and 2.

Step 3 writes `aux_present ? latched : 0` to the history EBR at tick 0 of
the period, the value that the 32 current I and Q flip-flops held until
tick 10, and writes a zero sample to slot 0 at the start, because the first
period after a start has no tick 0. Step 4 loads I and Q into the rotator's
lanes at phase 48 of the same quarter (tick 112), so the composite
multiplier keeps only the level product of the subcarrier and its operand
multiplexers lose four 18-bit sources.

```
synth-fm: fm_modulator MULT18X18D 5 of 6, DP16KD 3 of 3, LUT 3139 of 2600, 1655 FF
synth-fm: fm_modulator FAILED, LUT 3139 over 2600
Info: Max frequency for clock 'clk_bb': 107.57 MHz (PASS at 82.00 MHz)
Info:      setup  0.00  9.30 Source rds.clock_early_TRELLIS_FF_Q.DI
```

`make ooc-fm` after step 4 gives 3,499 TRELLIS_COMB and 1,655 flip-flops,
with 107.57, 116.04 and 114.40 MHz on seeds 1 to 3. The critical path is
still the RDS bit clock. `make lint-fm`, `make check-fm-tables`,
`make measure-fm` (8 passed) and `make measure-fm-aux` (8 passed) pass, and
the model was not changed.

Computing c x F by accumulation was not built. A change of `AUX_FREQ` and a
restart still need c x F from the count, so the counter and the three
partial products would stay, and a 32-bit accumulator and adder would be
added.

## Open

`make synth-fm-check` still fails, by 279 LUT sites (3,139 against 2,600 +
10 %), and the unit grows by 17 % out of context against the tenth. The
rest of the growth was measured by removing one part at a time from a
synthesis of `fm_composite` alone, which changes the function and only
serves to size it. After step 2 the index count took 91 LUT, its seed 64,
the clamps of `AUX_FREQ` and `AUX_LEVEL` 65, the assembly of theta[31:12]
37 and t7 in the composite sum 30. `fm_nco` alone is 140 LUT larger than
in release 1.0 with the phase select, the lane operands and the
subtraction and saturation of the mix. Not tried: moving the 64-word tone
table (68 LUT4) into the unused words of the history EBR, whose reads are
used only at ticks 12 to 203. Four FM units were not placed together, and
the image was not placed and routed with the new RTL. The top-level
testbench was not run, and the scheduler output that will drive the
subcarrier inputs does not exist yet, so no subcarrier reaches the FM
units in the image.

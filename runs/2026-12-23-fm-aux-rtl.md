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

## Open

`make synth-fm-check` fails (3,542 LUT sites against 2,600 + 10 %), and
the unit misses the tenth of growth. Not tried: running the subcarrier's
phase through the rotator of `fm_nco`, whose fold, correction and two
multipliers are idle for 54 of every 64 cycles, which would remove the
second fold and correction; and forming S0 x CPS on the composite
multiplier instead of the 32-bit seeder. Four FM units were not placed
together, and the image was not placed and routed with the new RTL. The
top-level testbench was not run, and the scheduler output that will drive
the subcarrier inputs does not exist yet, so no subcarrier reaches the FM
units in the image.

# Subcarrier cases of the FM specification bench

The FM specification bench (`test-spec-fm`) now checks the auxiliary
subcarrier of `fm_modulator` from the documents alone: the composite section
of the auxiliary subcarrier specification, every formula and table listing
of the FM composite and modulator specification, and the subcarrier input
and register rows of the FM interface document. Only the port list of the
unit was read, and the project's model was not linked or read.

The bench computes each carrier sample itself. It takes h, g and the tone
quarter table from the table listings, shifts I and Q to Q1.17, runs the
interpolator by 5, forms theta(c) = c x F(c) mod 2^32 from the absolute
composite index, folds and corrects theta[31:12] without the carrier
amplitude, and then forms t6, t7, the composite clamp, the interpolator by 4,
the 20-bit phase and the carrier. The pilot (t3) is on in most cases. One
case also drives full-scale mono audio with pre-emphasis off, so t2 comes in
and the composite clamp is reached. Every carrier sample from m0 on is
compared exactly.

In every case, the subcarrier strobe moves within its period and periods
that carry none count as zero. Some periods carry a wrong sample before the
right one, and strobes before the start, during a stop and during a reset
must be ignored.

## Cases

| Case | What it holds | Samples compared |
|---|---|---|
| `aux_67k` | 0x47777777, level 0x1000, pilot | 4,800 |
| `aux_60k` | 0x40000000 (low end), level 0x0800 | 4,800 |
| `aux_100k` | 0x6AAAAAAA (high end), second 12,345 | 4,800 |
| `aux_92k_mono` | 0x62222222, mono without pilot | 4,800 |
| `aux_level_clamp`, `aux_level_1001` | level 0xFFFF and 0x1001, used as 0x1000 | 4,800 each |
| `aux_on_air` | frequency and level writes at 256c, 256c + 1, 256c - 1, 256c + 255, and a pair one sample apart | 4,800 |
| `aux_torn` | level 0xFFFF, 0x1001, 0x8000, 0xF000, 0x2000 and frequency 0, 0xFFFFFFFF, 0x3FFFFFFF, 0x6AAAAAAB, 0x80000000, 0x7FFFFFFF on the ports | 4,800 |
| `aux_restart` | stop at second 3, new frequency while stopped, restart at second 4,000,000,000 | 2,800 and 3,200 |
| `aux_reset` | `rst_bb` from mid-run to the start at the next second, first sample strobed in the first cycle after the reset | 2,800 and 3,200 |
| `aux_level_zero` | level 0 with full-scale I and Q, against the formulas of release 1.0 and against a second run without `aux_valid` | 4,800 and 4,800 |
| `aux_overdrive` | I and Q at full scale in blocks, so vI, vQ and t6 reach their clamps | 4,800 |
| `aux_clamp_sum` | full-scale audio at `FM_DEVIATION` 0xFFFF with the subcarrier at 0x1000 | 4,800 |
| `image_aux_100k`, `image_aux_restart` | image second, second 3,999,999,999, restart from 12,345 | 4,800, 2,800 and 3,200 |

Every check passed on fdda99b. The FM unit agrees with the documents bit
for bit in each case.

```
case aux_on_air
    4800 samples compared exactly, 4692 of them differ from release 1.0, peak t7 7256 LSB
case aux_level_zero
    4800 samples compared exactly, 0 of them differ from release 1.0, peak t7 0 LSB
    4800 samples equal to the run without subcarrier input
case image_aux_restart
    2800 samples before the stop and 3200 after the restart at second 3999999999 compared exactly
```

| | Cases (short, image, planted) | Checks | `make test-spec-fm` |
|---|---|---|---|
| Before | 22, 4, none | 107 | 58 s with the builds |
| After | 36, 6, 4 | 214 | 85 s with the builds |

The 14 new short cases run in 2.7 s, the two image cases in 0.5 s and the
planted copy in 0.8 s. Most of the growth is the third Verilator build. A
restart case leaves the ticks between the stop and the next start
unsimulated, because the unit sees no tick count while it is stopped.

## Planted fault

A copy of the unit, renamed under a wrapper that negates `aux_q` and so
flips the sign of the Q product of the mix, is built as
`build/ver/fm_plant_aux_q` and run on its own case file. Both subcarrier
cases catch it, and the
level 0 and quiet cases still pass on it:

```
    first failure of aux_output: sample m = 30807: (59546, 27373), expected (59546, 27372)
  plant_aux_q_67k: planted fault detected by aux_output
    first failure of aux_restart_output: sample m = 40960000000085: (65415, -3976), expected (65415, -3977)
  plant_aux_q_restart: planted fault detected by aux_output
```

Each new check was seen to fail once on the RTL as it stands, with the
reference altered by hand for a single run and then restored. When registers
were sampled one tick late, only `aux_on_air` failed. Without the level
clamp, `aux_level_clamp` and `aux_torn` failed. With theta taken from c - c0,
every case run failed, and so did the second half of the restart. Without the t6
clamp, four cases failed. Without the vI clamp, `aux_67k` and
`aux_overdrive` failed. Without the frequency clamp, `aux_torn` failed. With
a 19-bit composite clamp, only `aux_clamp_sum` failed. When the wrong early
sample was taken as the period's sample, every case failed. When the strobe
in the first cycle after the reset was dropped, `aux_reset` failed. With
level 0x0100, `release_1_0_model` and `release_1_0_output` failed, with level
0 in a normal case `aux_visible` failed, and when the bench was started
outside the checkout `tables` failed.

## Disagreements

None. No check is listed as an expected failure.

## Questions on the documents

1. The subcarrier section says that the unit is 0 to 1 MULT18X18D larger,
   with 5 more products on the composite multiplier and a second sine
   lookup. The resources section of the FM unit gives four more products and
   a shared rotator with the same table. One of the two needs to be
   corrected.
2. The limit of 0.99 on the magnitude of I + jQ protects only signals inside
   the 15 kHz band. The taps of each phase of h add up to 1.0 in magnitude
   but 1.90 to 2.00 in absolute value, so an input that changes from one
   sample to the next within 0.99 still reaches the vI clamp (`aux_67k`
   does). The documents could say that the limit assumes a signal filtered
   to B.
3. Neither document says that `AUX_LEVEL` is compared as an unsigned 16-bit
   value. The RTL treats 0x8000 to 0xFFFF as above 0x1000, and the bench
   assumes the same.
4. The fixed-tick table of the FM unit names only the audio at N = 1280a.
   The subcarrier sample taken in the same cycle is stated only in the
   interface document.
5. The documents state that a new frequency starts on the phase c x F_new,
   so a write on air makes the subcarrier phase jump. A note on the size of
   that jump and the splatter it causes would help the host decide whether
   to mute around a retune.

## Not checked

The subcarrier with RDS at a non-zero level, and with stereo audio and
pre-emphasis at the same time, were not checked. Those terms are covered by
the cases of release 1.0 and enter the same clamp. The mirror write-back and
the register clamps at write time belong to the station registers, and were
not run here.

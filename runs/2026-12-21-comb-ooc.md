# Combiner: synthesis budget and out-of-context timing

`make synth-fm-check` synthesizes `comb_combiner` against the plan's
estimate (6 MULT18X18D, 4 EBR, about 2,300 LUT), and `make ooc-comb` places
and routes it out of context on seeds 1 to 3 with clk_bb at 82 MHz, using
the same nextpnr options as the FM unit.

## Cause and design choice

The crest control needs a magnitude and a ratio for every clipped sample.
Both are computed serially (an 18-step square root and an 18-step restoring
division, each one subtraction per tick) inside the 64 ticks of a sample, so
no wide combinational divider or square root is in any path. Two multipliers,
one per lane, are time-shared for the gains, the powers, the threshold
square, the loop comparison and the final scaling. Rounding adds one only to
the bits above the rounding point, as in the FM unit. The first run met the
target on every seed, so no change followed.

## Report lines

```
synth-fm: comb_combiner MULT18X18D 2 of 6, DP16KD 0 of 4, LUT 1753 of 2300, 1044 FF
seed          clk_bb  verdict
1             126.89  PASS
2             126.28  PASS
3             127.47  PASS
Info:         TRELLIS_COMB:    1867/  83640     2%
```

## Result

| Seed | Target | Achieved |
|---|---|---|
| 1 | 82 MHz | 126.89 MHz |
| 2 | 82 MHz | 126.28 MHz |
| 3 | 82 MHz | 127.47 MHz |

## Not checked

Hold was not reported separately by this flow. The unit was timed alone, not
next to the upconverter that it feeds.

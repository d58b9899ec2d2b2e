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
synth-fm: comb_combiner MULT18X18D 2 of 6, DP16KD 0 of 4, LUT 1683 of 2300, 1007 FF
seed          clk_bb  verdict
1             125.53  PASS
2             126.63  PASS
3             128.83  PASS
Info:         TRELLIS_COMB:    1793/  83640     2%
```

## Result

The first run had the output at time_phase 56. The upconverter samples its
input at time_phase 48, so the division was cut to 17 steps (the one clipped
case that needs an eighteenth bit saturates anyway) and the output register
was fed straight from the last product. The second run is for that version
and for the `time_free_run` input.

| Run | LUT (synthesis) | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| Output at phase 56 | 1,753 | 1,044 | 126.89 MHz | 126.28 MHz | 127.47 MHz |
| Output at phase 48, free-run input | 1,683 | 1,007 | 125.53 MHz | 126.63 MHz | 128.83 MHz |

## Not checked

Hold was not reported separately by this flow. The unit was timed alone, not
next to the upconverter that it feeds.

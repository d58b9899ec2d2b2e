# Rate tracker: synthesis and out-of-context timing

`make ooc-rt` synthesizes `rt_tracker` (TICKS_PER_SECOND = 61,440,000) with
Yosys `synth_ecp5` and places and routes it with `flow/ooc/common.py` on seeds
1 to 3 (nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static
--out-of-context), with clk_bb constrained to 82 MHz. LUTs are counted as the
other units count them, LUT4 plus two for each CCU2C plus the LUT RAM.

## Cause and fix

The first netlist met 82 MHz by less than 4 % (82.82 to 85.01 MHz) and took
1,975 LUTs against the plan's 1,300. The phase error was compared with its
thresholds (640, 2,560 and the 16-bit loop saturation) by full 30-bit
comparators, each a carry chain. The rounding and saturation of the four
filter passes, the slope and the interpolation were written as functions and
instantiated once per pass or channel. The loop limits were not powers of two,
so each clamp needed two more comparators.

The thresholds are now tested on the low 10 or 12 bits of the error with an
OR of the upper bits. The integrator and delta saturate at 31 and 23 bits,
the accumulator starts each pass from half an LSB so the rounding needs no
adder, and one set of slope and interpolation logic serves both channels.
The model changed with the RTL. The LUT RAM of the history (nine DPR16X4) was
moved into an EBR, which the plan allows. The critical path now runs from the
phase error through the 16-bit saturation and the integrator sum into the
integrator (10.19 ns on seed 1).

## Report lines

```
      225   CCU2C
        2   DP16KD
     1018   LUT4
        2   MULT18X18D
      190   PFUMX
      931   TRELLIS_FF
Info:         TRELLIS_COMB:    1570/  83640     1%
seed          clk_bb  verdict
target         82.00
1              98.13  PASS
2              99.67  PASS
3             101.13  PASS
3 passed, 0 failed
```

## Before and after

| Run | LUT (LUT4 + 2 x CCU2C + RAM) | DP16KD | MULT18X18D | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| First netlist | 1,975 (1,067 + 2 x 436 + 36) | 1 | 2 | 82.82 MHz | 84.82 MHz | 85.01 MHz |
| Low-bit thresholds, shared logic, EBR history | 1,468 (1,018 + 2 x 225) | 2 | 2 | 98.13 MHz | 99.67 MHz | 101.13 MHz |

## Open

The unit stays 13 % above the plan's 1,300 LUTs per station, which is
about 670 LUTs more over the four copies. It uses two of its four
multipliers. Moving the gain and the ratio onto their own MULT18X18D would
take out the operand multiplexers of the second multiplier, and the
16-bit counters could be narrowed, but neither was tried. Removing the
synchronous clear from the datapath registers was tried and made the count
worse (1,081 LUT4), so it was undone. Hold was not reported separately by
this flow. The four copies were not placed together.

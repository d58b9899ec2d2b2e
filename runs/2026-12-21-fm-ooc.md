# FM unit: synthesis budget and out-of-context timing

`make synth-fm-check` synthesizes `fm_modulator` with Yosys `synth_ecp5` and
compares it with the plan's estimate (6 MULT18X18D, 3 EBR, about 2,600 LUT).
`make ooc-fm` places and routes it out of context with `flow/ooc/common.py`
on seeds 1 to 3 (nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer
static --out-of-context), with clk_bb constrained to 82 MHz.

## Cause and fix

The first synthesis used 7 MULT18X18D and 3,290 LUT. Two multipliers came
from constant products in the ROM address arithmetic (tap x 5, select x 3,
term x 180), which Yosys mapped to DSP blocks. They were rewritten as shifts,
adds and a four-entry table. The LUTs came from rounding and saturation done
on sign-extended 48-bit values and from a 24-word register shift line with a
24-way read mux. Rounding now adds one to the bits above the rounding point
only, saturation tests the upper bits instead of comparing, and the
interpolator history is a LUT RAM with a fill count.

The first place and route missed 82 MHz on every seed. The critical path ran
from the pilot phase register through 2p mod 240, p + 2p mod 240, the
quarter-table folding and into the tone ROM address, all in one cycle. The
two subcarrier phases only change once per composite sample, so they are now
registered, and the folded tone address is registered one cycle before the
ROM. The new critical path is the coefficient ROM address (8.84 ns).

## Report lines

```
synth-fm: fm_modulator MULT18X18D 5 of 6, DP16KD 3 of 3, LUT 2686 of 2600, 1392 FF
Info: Max frequency for clock 'clk_bb': 115.66 MHz (PASS at 82.00 MHz)
Info:         TRELLIS_COMB:    3012/  83640     3%
Info:           MULT18X18D:       5/    156     3%
Info:               DP16KD:       3/    208     1%
Info:   setup  0.20  8.84 Source composite_path.coef_rom.contents.0.0.ADA7
```

## Before and after

| Run | MULT18X18D | DP16KD | LUT (synthesis) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| First synthesis | 7 | 3 | 3,290 | | | |
| Narrow rounding, LUT RAM history | 5 | 3 | 2,779 | 78.27 MHz | 79.92 MHz | 79.82 MHz |
| Registered tone phases | 5 | 3 | 2,686 | 114.57 MHz | 115.66 MHz | 113.15 MHz |

## Open

The unit stays about 3 % above the LUT estimate in synthesis (2,686 against
2,600) and nextpnr packs it into 3,012 TRELLIS_COMB cells. `synth-fm-check`
passes up to 10 % above the estimate and prints the excess. Hold was not
reported separately by this flow. The figures are for one copy. Four copies
together were not placed.

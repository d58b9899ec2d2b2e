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
ROM.

To come closer to the LUT estimate, the interpolator-by-4 taps then moved
from a LUT ROM into the last 48 words of the coefficient ROM, read through
its second port. That run still passed but fell to 96.5 MHz on seed 3: the
EBR output (4.26 ns clock-to-out) drove the multiplier directly across the
device. A register after the EBR output, with the modulator moved one tick
later, restored the margin. The critical path is now the coefficient ROM
address (8.57 ns).

## Report lines

```
synth-fm: fm_modulator MULT18X18D 5 of 6, DP16KD 3 of 3, LUT 2609 of 2600, 1409 FF
1             116.65  PASS
2             116.71  PASS
3             117.45  PASS
Info:         TRELLIS_COMB:    2935/  83640     3%
Info:           MULT18X18D:       5/    156     3%
Info:               DP16KD:       3/    208     1%
Info:   setup  0.20  8.57 Source coef_rom.contents.0.0.ADA7
```

## Before and after

| Run | MULT18X18D | DP16KD | LUT (synthesis) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| First synthesis | 7 | 3 | 3,290 | | | |
| Narrow rounding, LUT RAM history | 5 | 3 | 2,779 | 78.27 MHz | 79.92 MHz | 79.82 MHz |
| Registered tone phases | 5 | 3 | 2,686 | 114.57 MHz | 115.66 MHz | 113.15 MHz |
| Interpolator taps in the EBR, unregistered | 5 | 3 | 2,609 | 99.20 MHz | 101.57 MHz | 96.52 MHz |
| EBR output registered | 5 | 3 | 2,609 | 116.65 MHz | 116.71 MHz | 117.45 MHz |

## Open

The unit stays just above the LUT estimate in synthesis (2,609 against
2,600), and nextpnr packs it into 2,935 TRELLIS_COMB cells, which include
carry and wide-mux cells. `synth-fm-check`
passes up to 10 % above the estimate and prints the excess. Hold was not
reported separately by this flow. The figures are for one copy. Four copies
together were not placed.

# Upconverter: synthesis and out-of-context timing

`make synth-upc` synthesizes `upc_upconverter` with Yosys `synth_ecp5` and
holds it to the plan (8 MULT18X18D, 2 DP16KD, 2,400 LUT, with LUT counted as
LUT4 plus two per CCU2C plus four per distributed RAM cell). `make ooc-upc`
places and routes one upconverter with its gearbox through
`flow/ooc/common.py` on seeds 1 to 4 side by side (nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --placer static --out-of-context), with
`clk_bb` at 82 MHz and `sclk` at 164 MHz. TICKS_PER_SECOND is 61,440,000.

## Cause and fix

The first routing met both clocks with room to spare, but the `clk_bb`
critical path (8.15 ns) started at the DOA output of a sine table EBR, whose
clock-to-output alone takes 4.10 ns, and ran through the carry chain of the
quadrant negation. The EBR data now goes into a register first, and the NCO
leads the output by one more tick (12 instead of 11), so the latency did not
change. `clk_bb` rose from about 122 MHz to about 160 MHz.

The first synthesis used 2,870 LUT against the estimate of 2,400. Most of it
sat in the integrators, which had a pre-add, the loop add and an even add in
every stage. The CIC now keeps only the odd sample of each stage and rebuilds
the even one at the end, which leaves one or two adders per stage (2,611 LUT).
Four smaller changes took it under the estimate. A three-input sum for the
mixer rounding had mapped to 72 LUT4 instead of a carry chain, so the half
LSB is now added to the top 20 bits after the subtraction. The mixer sample
had both an asynchronous and a synchronous reset, which pushed the zeroing into
LUTs, and now has only the synchronous one. The quadrant negation became
invert and add one, and the coefficients are folded on their symmetry.
Generating the tables as a ROM module for Icarus added 8 LUT (2,354). The
7-bit NCO correction, which the spur target needed, widened the slope path
and brought the unit to 2,389 LUT.

## Report lines

```
synth-upc: upc_upconverter MULT18X18D 8 of 8, DP16KD 2 of 2, LUT 2389 of 2400, 3014 FF
Info: 	        TRELLIS_COMB:    2697/  83640     3%
Info: 	          MULT18X18D:       8/    156     5%
Info: 	              DP16KD:       2/    208     0%
Info:      setup  0.00  6.44 Source mixer_even.product_q_TRELLIS_FF_Q_7.M
```

## Before and after

| Run | LUT (synthesis) | TRELLIS_COMB | FF | `clk_bb` seeds 1, 2, 3, 4 (MHz) | `sclk` seeds 1, 2, 3, 4 (MHz) |
|---|---|---|---|---|---|
| First | 2,870 | 3,214 | 3,040 | 122.68, 121.51, 122.07 | 417.71, 414.42, 405.02 |
| EBR data registered, filter rounding folded | 2,763 | 3,091 | 3,124 | 159.62, 159.54, 163.24 | 432.34, 401.45, 388.65 |
| Odd-sample integrators | 2,611 | 2,915 | 2,988 | 158.08, 155.42, 165.84, 163.11 | 383.44, 396.98, 399.36, 392.77 |
| Mixer rounding and reset, negation, symmetry | 2,346 | | | 156.69, 173.13, 166.81, 147.41 | 396.51, 384.17, 395.73, 400.96 |
| Tables as ROM module and case function | 2,354 | 2,662 | 2,990 | 167.48, 154.25, 162.76, 164.47 | 375.23, 407.17, 400.16, 391.24 |
| Same logic, two signals renamed | 2,354 | 2,662 | 2,990 | 161.81, 156.59, 156.74, 166.72 | 392.46, 408.00, 374.95, 397.46 |
| 7-bit NCO correction (committed) | 2,389 | 2,697 | 3,014 | 171.47, 169.75, 173.31, 155.18 | 351.00, 403.71, 363.24, 389.56 |

The first two rows ran three seeds. The TRELLIS_COMB and FF columns are from
seed 1. The fourth row was routed but its cell counts were not kept. The last
renamed row changes only net names, which moves the placement by a few
percent.

In the committed run the `clk_bb` critical path runs from a CIC output
register through a mixer MULT18X18D (5.83 ns, 5.89 ns and 6.44 ns on seeds
1, 2 and 4) or from the packed slopes through the correction MULT18X18D
(5.77 ns on seed 3). The `sclk` path runs from the
gearbox read pointer through the distributed RAM read into `gear_sample`.

## Open

nextpnr still places 2,697 logic cells, 12 % above the 2,400 estimate, while
the synthesis count is 2,389. The difference between the two counts was not
broken down. Hold was not reported separately by this flow.
The `clk_bb` to `sclk` paths of the gearbox are not timed by nextpnr and must
be bounded by the crossing report of the full design. Four copies together
were not placed.

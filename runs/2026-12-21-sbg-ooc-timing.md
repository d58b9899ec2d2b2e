# Sideband generator out-of-context timing

The unit was synthesized with `flow/ooc/sbg_synth.ys` and placed and routed
alone with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static
--out-of-context --freq 82`, seeds 1, 2 and 3 side by side (`make ooc-sbg`).
The target is 82 MHz, a third above the 61.44 MHz of `clk_bb`.

## Cause

The first run met 82 MHz on all three seeds, but with 8 % to 10 % of margin.
The critical path of every seed was the carrier mapping of the load phase.
The bin index was formed as `cycle - 2`, compared against four ranges, the
position added from the matching range and then compared with 640, all in the
cycle that sets `cbuf_rd_en`:

```
Info:    routing  1.01  1.41 Net u_engine.cycle[4] (60,60) -> (57,60)
Info:    routing  1.10  3.27 Net u_engine.bin[8] (58,60) -> (52,59)
Info:    routing  0.83  8.15 Net u_engine.position[7] (58,57) -> (56,59)
Info:    routing  0.54  11.27 Net u_engine.cbuf_rd_en_TRELLIS_FF_Q_DI (57,59) -> (55,60)
Info: 4.73 ns logic, 6.54 ns routing
Info: Max frequency for clock 'clk_bb': 88.72 MHz (PASS at 82.00 MHz)
```

## Fix

The bin index now comes from its own counter, and the range match and the
position are registered one cycle ahead of the read, so the read cycle only
compares a registered position with 640. The range parameters of a job are
latched in job cycle 0, which needs the symbol registers one cycle earlier,
so they are now taken at the end of the cycle with `time_phase` = 1. The
carrier reads keep their job cycles. The model follows the new take cycle,
and two testbench cases write `SCALE` in every frame at `time_phase` 0 and 1
(moving the model's take cycle by one tick makes the second case fail with
10,609 mismatched frames). The new critical path runs from the twiddle ROM
through the negated sine into the window weight:

```
Info:    routing  1.48  5.57 Net u_engine.twiddle_sin[2] (64,46) -> (70,51)
Info: 6.00 ns logic, 3.11 ns routing
Info: Max frequency for clock 'clk_bb': 109.78 MHz (PASS at 82.00 MHz)
```

## Results

The last column is the committed RTL after the range registers were
flattened for Icarus (runs/2026-12-21-sbg-unit-tests.md), run again with the
same three seeds.

| Seed | Before | After | Committed RTL |
|---|---|---|---|
| 1 | 88.72 MHz | 109.78 MHz | 113.78 MHz |
| 2 | 90.17 MHz | 110.77 MHz | 116.96 MHz |
| 3 | 89.81 MHz | 109.34 MHz | 110.89 MHz |

| Resource | Before | After | Committed RTL | Budget |
|---|---|---|---|---|
| LUT4 + 2 x CCU2C (Yosys) | 5,255 | 5,223 | 5,197 | 7,500 |
| TRELLIS_COMB (nextpnr) | 5,625 | 5,591 | 5,565 | |
| TRELLIS_FF | 4,082 | 4,117 | 4,117 | |
| DP16KD | 32 | 32 | 32 | 36 |
| MULT18X18D | 14 | 14 | 14 | 24 |

## Not checked

nextpnr reports no hold figure for this run, so hold was not checked. The
unit has no crossing and no I/O in this run. The placement is out of context,
so it says nothing about the upper-middle floorplan region of the full image.

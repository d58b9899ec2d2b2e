# Place and route of the head with the reply framer fix

`make synth pack` and then `make -k timing crossings placement bitstream` ran
in a clean clone of commit `27772f0`, which carries the reply framer change of
`d407893` on top of the release run of `bbc4b92`. The RTL, constraints and
flow settings of `27772f0` are those of the final head; only the crossing
checker changed after it.

## Result

```
PASS committed seed meets every clock, setup and hold
PASS 3 of 3 other seeds meet every clock
bitstream: build/flow/exciter.bit from seed 1
611 passed, 2 failed
```

| Seed | `clk_bb` | `clk_sys` | `sclk_l` | `sclk_r` | `clk_tx` | `rgmii_main_rxc` | `rgmii_backup_rxc` |
|---|---|---|---|---|---|---|---|
| target | 61.44 | 100.00 | 122.88 | 122.88 | 125.00 | 125.00 | 125.00 |
| 1 | 75.05 | 105.51 | 162.60 | 183.89 | 145.10 | 168.07 | 170.82 |
| 2 | 73.20 | 111.21 | 166.50 | 182.85 | 148.24 | 145.50 | 169.09 |
| 3 | 71.07 | 106.01 | 165.89 | 174.64 | 155.13 | 163.85 | 186.15 |
| 4 | 71.42 | 103.43 | 162.21 | 184.91 | 142.82 | 157.98 | 178.95 |

| Item | `bbc4b92` | `27772f0` |
|---|---|---|
| LUT4 after synthesis | 44,830 sites | 44,881 |
| worst `clk_sys` of four seeds | 100.53 MHz | 103.43 MHz |
| worst `clk_bb` of four seeds | 69.84 MHz | 71.07 MHz |
| seeds meeting every clock | 4 of 4 | 4 of 4 |
| bitstream | packed, seed 1 | packed, seed 1, 1,274,987 bytes |

No seed reported a hold violation. The run took 41 min 28 s of wall time
while CI ran beside it. `runs/2026-12-21-pnr-head.png` is the placement of
seed 1.

## Failed or not checked

The crossing check fails on the same two endpoints as the release run of
`bbc4b92`: the response error flag of the `clk_bb` register crossing, which
synthesis keeps only under a generated name, arriving at 2.02 ns and 4.11 ns,
inside one `clk_sys` period. The checker of the head was not rerun on this
result. The bitstream is not committed and was not loaded on a board.

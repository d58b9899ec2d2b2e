# Out-of-context timing of the configuration mirror

`make ooc-cfg` synthesizes `cfg_mirror` with `synth_ecp5` and places and
routes it alone with `nextpnr-ecp5 --out-of-context --placer static` at
133 MHz, a third above `clk_sys`, on seeds 1 to 3 side by side.

## Results

```
ooc_check: build/cfg/synth/cfg_mirror.stat: 268 LUT, 189 FF, 1 EBR
ooc_check: build/cfg/ooc/seed1.json: clk_sys 137.0 MHz, meets 133 MHz
ooc_check: build/cfg/ooc/seed2.json: clk_sys 135.8 MHz, meets 133 MHz
ooc_check: build/cfg/ooc/seed3.json: clk_sys 141.3 MHz, meets 133 MHz
```

| Figure | Value |
|---|---|
| LUT4 after synthesis | 268, plus 10 CCU2C |
| TRELLIS_COMB after placement (seed 1) | 298 |
| Flip-flops | 189 |
| EBR | 1 DP16KD (512 x 36, 33 bits used) |
| `clk_sys` on seeds 1, 2, 3 | 137.0, 135.8, 141.3 MHz against 133 MHz |

The worst path (seed 2, 7.36 ns) starts at the EBR output, which has no
output register (4.26 ns clock to output), and runs through the valid bit
into the state decision and the clock enable of the read address. Seed 1
reported 128.5 MHz after placement and 137.0 MHz after routing. The margin
on seed 2 is 2 %, so a register on the EBR output is the first step if the
block misses in the full design.

`cfg_commit` was not run alone. It is a decode of two addresses, two flags
and an answer multiplexer on `clk_bb`, timed in the full design.

## Not checked

The full design was not placed and routed with the mirror, so the crossing
check has not yet seen the new `cfg_loaded` synchronizer.

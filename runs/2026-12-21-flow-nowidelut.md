# Wide-LUT muxes on or off in synthesis

`synth_ecp5` was run with and without `-nowidelut` on the two largest units
that existed, the upconverter (`upc_upconverter`) and the sideband generator
(`sbg_top`), and each result was placed and routed out of context with
`flow/ooc/common.py` on two seeds (`clk_bb` at 82 MHz, `sclk` at 164 MHz).

## Result

| Unit | Mapping | LUT4 | CCU2C | PFUMX, L6MUX21 | TRELLIS_COMB after pack | Fmax `clk_bb`, seeds 1 and 2 |
|---|---|---|---|---|---|---|
| upconverter | wide LUTs | 996 | 903 | 71, 16 | 3,214 | 122.7, 121.5 MHz |
| upconverter | `-nowidelut` | 970 | 883 | 0, 0 | 3,140 | 121.1, 121.1 MHz |
| sideband generator | wide LUTs | 3,647 | 788 | 520, 50 | 5,591 | 109.8, 110.8 MHz |
| sideband generator | `-nowidelut` | 3,507 | 788 | 0, 0 | 5,451 | 109.5 MHz, seed 2 stalled |

`-nowidelut` took 2.3 % and 2.5 % fewer packed LUT sites and left Fmax within
1.3 %, and `sclk` of the upconverter stayed above 406 MHz. The flow therefore
maps with `-nowidelut`, and `FLOW_WIDELUT=1` turns the wide muxes back on.

## Stalled seed

Seed 2 of the sideband generator without wide LUTs did not finish its static
placement. After 7,700 iterations its penalty was still rising:

```
Info: iter=7745 steplen=1.807037 a=3875.489746 penalty=[7302.11, 7302.11, 7302.11, 7302.11]
```

The out-of-context helper ends a seed after 1,800 s and counts it as failed,
and the full run now ends each seed after `PNR_TIMEOUT` (3 h) for the same
reason. The seed is counted as a failure, not as a mapping result.

## Not checked

The comparison covers two units with the RTL of this day. The whole design was
not compared, because it did not exist yet.

# Router options on the committed seed

Seed 1 failed `clk_sys` with the floorplan regions (run
`2026-12-21-pnr-floorplan`), so the same packed design of commit `7e651b5`
was routed again on seed 1 with three router settings side by side. Placement
was the same static placement with the same regions in every run.

## Result

| Router setting | `clk_bb` | `clk_sys` | `sclk_l` | `clk_tx` | `rgmii_main_rxc` | Router time | Verdict |
|---|---|---|---|---|---|---|---|
| router1 (before) | 67.36 | 95.38 | 172.24 | 155.59 | 165.95 | 669 s | fail |
| router2 | 54.81 | 88.47 | 162.00 | 122.90 | 137.67 | 396 s | fail |
| router1 with `--tmg-ripup` | 67.47 | 101.51 | 172.24 | 151.75 | 166.42 | 899 s | pass |
| router2 with `--tmg-ripup` | 58.61 | 78.36 | 116.12 | 122.74 | 121.20 | | stopped |

```
Info: Max frequency for clock                        '$glbnet$clk_sys': 101.51 MHz (PASS at 100.00 MHz)
Info: Router1 time 898.77s
```

With timing-driven rip-up the router spent its extra time on the failing
`clk_sys` arcs and met every clock, with no hold violation. Router2 was worse
on every clock. The run of router2 with rip-up still had an overused wire after
374 iterations and was stopped by hand.

## Fix

The place-and-route command now passes `--tmg-ripup`. The router of seed 1 took 899 s
instead of 669 s.

## Not checked

Only seed 1 was tried with each setting, so the four-seed rule with
`--tmg-ripup` rests on the next full run. `--tmg-ripup` is marked experimental
in nextpnr 0.11.1.

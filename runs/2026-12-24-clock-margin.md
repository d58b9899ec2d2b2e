# Placement aimed at a tenth above the clocks, tried and left out

Release 1.1 (726cedc) leaves one `clk_sys` endpoint of its committed seed
within 10 % of the clock (router `out_word` bit 31, 9.21 ns against 10 ns,
run 2026-12-24-near-paths), and two RTL changes on that path family made the
seeds worse (runs 2026-12-24-sys-paths and 2026-12-24-net-ready-paths). This
run tried the flow instead: if the placer aims at 110 MHz, every path that
would leave less than a tenth becomes critical to it, while routing and
sign-off still judge the clock at 100 MHz.

## Change, not committed

A script run by nextpnr-ecp5 as a second `--pre-place` script constrained
`$glbnet$clk_sys`, `$glbnet$clk_bb` and both receive clocks to 1.1 times
their frequency with `ctx.addClock`, and the same script as a second
`--pre-route` script set them back. `flow/check_timing.py` gained a refusal
of a report whose constraint lies more than 1 % above the clock table, and
the flow self-test a pair of demo runs with and without the restore (29 of
29 steps, the run that kept the margin refused with "clk_a constrained at
110.01 MHz, above its 100.00 MHz").

The log shows the constraints taken:

```
Info: constraining clock net '$glbnet$clk_sys' to 110.00 MHz
Info: constraining clock net '$glbnet$clk_bb' to 67.58 MHz
...
Info: Max frequency for clock                        '$glbnet$clk_sys': 82.42 MHz (FAIL at 110.01 MHz)
...
Info: constraining clock net '$glbnet$clk_sys' to 100.00 MHz
```

## Result

The placement did not change at all. On the synthesized design of the
release run of 726cedc, seeds 4, 1, 2 and 3 printed the same static placer
potentials, the same legalised wire length and the same refinement
iterations (timing cost and wire length, 7 or 8 lines per seed) as in that
release run, line for line, and the same placement estimate of every clock
(seed 4: `clk_sys` 82.42 MHz, `clk_bb` 57.40 MHz in both).

| Seed | Refinement trace against the release run | Placement estimate of `clk_sys` |
|---|---|---|
| 4 | identical | 82.42 MHz in both |
| 1 | identical | 88.28 MHz with the margin |
| 2 | identical | 81.92 MHz with the margin |
| 3 | identical | 92.70 MHz with the margin |

The timing weights of nextpnr 0.11.1's placers depend on each path's delay
relative to the worst path of its clock, not on the constraint, so a
constraint raised evenly on a clock ranks the paths exactly as before. The
change was therefore left out of the flow, and seeds 4, 1, 2 and 3 were
stopped in routing, since with the same placement they would have repeated
the release run.

## Seeds 5 to 8 of the release design

Seeds 5 to 8 of the same run were routed to see how often a seed of the
release design keeps every endpoint out of the last tenth of its clock.
Their routing used the clock frequencies themselves, so they stand for what
the flow gives on those seeds.

| Seed | `clk_sys` | `clk_bb` | Registers within 10 % (`make near-paths`) |
|---|---|---|---|
| 5 | 100.14 MHz | 68.04 MHz | 5: main transmit FIFO's write data (9.99 ns, 32 bits), counter service, counter RAM, its read-pointer copy, framer frame fields |
| 6 | 104.03 MHz | 73.32 MHz | 3: time keeper's held word (9.61 ns), router payload word, backup receive MAC status (`rgmii_backup_rxc`, 7.36 ns) |
| 7 | 119.27 MHz | 68.52 MHz | none |
| 8 | not routed | | stopped after 6,690 s of processor, with 49,559 arcs still queued after 5,254 s of routing |

With seeds 1 to 3 of the release run, four of seven routed seeds of the
release design keep every endpoint out of the last tenth. Seed 5 passes
`clk_sys` by 0.14 MHz.

## Not run

No RTL was changed, and no crossing, I/O register or floorplan check was run
on seeds 5 to 8.

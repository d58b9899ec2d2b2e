# Release run of release 1.1.1 (76c000e)

`.ci/release` from a clean clone of 76c000e (RTL of 360bdc3, floorplan of
29603ff) into an empty build folder, `make -k -j12 release`, started at
21:08:31 UTC on 2026-12-26 on 15 processors. Nothing was done by hand to the
run. Beside it ran only the place and route of runs/2026-12-26-logic-region-stall.md,
two or three seeds at a time, and short nextpnr probes of the netlist.

```
load: 209 samples over 12483 s on 15 processors
load: one-minute load min 1.03 mean 28.58 max 61.39, mean 1.91 a processor
release: 76c000e87561f8eadee8cf9a067458ebe747ffc5 finished in 12518 s with status 0 at 2026-12-27T00:37:09Z
release: all stages passed
```

## Place and route

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
target           61.44      100.00      122.88      122.88      125.00          125.00            125.00
seed4            73.23      110.85      163.59      176.93      178.73          149.72            169.46  PASS
  seed4: 4647 s of processor in 4517 s, limits 12000 s and 24000 s
seed1                -           -           -           -           -               -                 -  FAIL
  seed1: nextpnr exit status 152, stopped by the processor-time limit of 12000 s
seed2            71.47      113.44      175.22      182.45      162.42          154.25            147.08  PASS
seed3            67.53      105.01      165.48      157.70      173.61          161.13            150.17  PASS
```

(`clk_tx90` 755.86, 850.34 and 983.28 MHz; the columns of clocks without a
register path are left out here.) Seed 1 stalled in the static placer's
strict legalisation from 21:26:57 and the flow's limit ended it after
12,004 s of processor; the cause is in runs/2026-12-26-logic-region-stall.md.
The judge passes the committed seed and 2 of the 3 other seeds. The
routed configuration of seed 4 is byte for byte that of the hand run of
29603ff (runs/2026-12-26-release-1.1.1.md), as nextpnr is deterministic
for one netlist, floorplan and seed.

| Check | Seed 4 | Seed 2 | Seed 3 |
|---|---|---|---|
| crossing check, endpoints | 1,290 of 1,290 | 1,290 of 1,290 | 1,290 of 1,290 |
| `clk_bb` to `sclk_l` falling (bound 1.53 ns) | 0.98 | 1.20 | 1.37 |
| `clk_bb` to `sclk_r` falling (3.57) | 0.97 | 1.38 | 1.21 |
| I/O registers | 109 of 109 | 109 of 109 | 109 of 109 |
| floorplan check | 15 of 15 | 15 of 15 | 15 of 15 |
| registers within 10 % of a clock (`flow/near_paths.py`, by hand on the run's seeds) | none | none | 5 on `clk_sys`, worst 9.52 ns |

The bitstream packed from seed 4 (63,732 LUT4, 47,257 flip-flops,
134 of 208 DP16KD, 90 of 156 MULT18X18D). `make iface-figures` wrote the
routed figures of seed 4, now doc/iface/routed_figures.inc: DAC lane words
1.32 to 3.34 ns, divider reset 0.75 to 4.24 ns, DQ enable route 1.79 to
4.29 ns (write data hold 5.41 ns or more), R10 1.11 to 1.17 ns (main) and
1.16 to 1.22 ns (backup). The placement picture of seed 4 is
runs/2026-12-26-release-76c000e.png.

## Other stages

| Stage | Result |
|---|---|
| out of context | every unit meets its aim on every seed; `net_core` `clk_sys` 150.94, 136.05, 145.26 MHz (133), `sched_top` 96.79, 88.16, 89.71 MHz (82), `regbridge` 183.62, 183.18, 178.06 MHz (133) |
| `test-top-release` | 17 of 17 cases; `drift-release-plus` and `drift-release-minus` 50 of 50 checks each in 10,965 and 10,952 s (7,744 and 7,703 s of processor), delay -270 to +304 and -304 to +258 ticks of 64,576, the figures of release 1.1; `slot-stop-wrap` 21 of 21 |
| `coverage-top` | 28 of 28 cases under coverage, 5,260 of 5,637 lines without the ROM tables (93.3 %), 11,999 of 12,379 with them (96.9 %), 88,702 of 122,214 toggle points (72.6 %) |
| `mutants-release` | row 16 caught by `drift-plus`, baseline passes |
| `netlist-shipped` | 3,706,608 compares from 5.2 us with no difference; the planted quiet counter caught |
| `netlist-smoke` | 37 passed, exactly the 17 listed misses failed, 4,476 s |
| `netlist-net` | 603 checks of the network bench on the unit's netlist, and the planted fault caught (604 passed in all) |
| long benches, measurements, four-state run | passed |

The CI case `reply-address-write` ran in coverage as a listed miss (21
passed, the named check failed as required).

## Not checked

- Seed 1 has no routed design, so nothing after placement was checked on it.
- The logic regions are not read after routing by any check; a late
  related endpoint is the only sign of a flip-flop outside its region.
- The near-path list was made by hand from the run's seeds, since
  `near-paths` is not a release stage.

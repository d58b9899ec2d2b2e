# Release run of 37d20ee

`.ci/release` from a clean clone of 37d20ee into an empty build folder,
`make -k -j12 release`, started at 17:16:16 UTC on 2026-12-27 on 15
processors. It finished at 19:52:18 UTC after 9,362 s with status 2, from
`test-top-release` and `coverage-top`, both for one check of one case
(below). Mean one-minute load 29.9, at most 73.9 in its first minutes, when
the processes of the stopped run of a1069a7 were still being ended.

Done by hand: at 18:40, after place and route had finished, the two 100 ppm
drift cases, the two 250 ppm drift cases under coverage and the netlist smoke
case were moved from autogroup nice 10 to 0, so that the run would end within
the session. The simulations are deterministic, so their results do not
depend on this. No seed was stopped. The run of a1069a7 before it was
stopped at 17:15, because every seed had ended at once in the floorplan
script (a generator expression over nextpnr's cell map, fixed in 37d20ee).

## Place and route

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
target           61.44      100.00      122.88      122.88      125.00          125.00            125.00
seed4            73.62      103.62      173.40      151.52      155.09          178.73            187.58  PASS
  seed4: 3822 s of processor in 3745 s, limits 12000 s and 24000 s
seed1            74.13      120.13      158.78      159.26      141.02          169.78            182.65  PASS
  seed1: 3488 s of processor in 3411 s, limits 12000 s and 24000 s
seed2            75.25      108.58      195.81      156.10      152.60          167.36            185.74  PASS
  seed2: 2034 s of processor in 1960 s, limits 12000 s and 24000 s
seed3            75.98      105.40      175.41      177.34      172.68          174.79            197.75  PASS
  seed3: 2560 s of processor in 2492 s, limits 12000 s and 24000 s
```

All four seeds meet every clock, setup and hold, with the logic-region
flip-flops locked to sites. Each seed logged `Strict legalising 486
cells...` and left the legalisation at once. The committed seed 4 has
`clk_sys` at 3.6 % and `clk_bb` at 19.8 %.

| Check | Seed 4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| crossing check, endpoints | 2,046 of 2,046 | 2,046 of 2,046 | 2,046 of 2,046 | 2,046 of 2,046 |
| `clk_bb` to `sclk_l` falling (bound 1.53 ns) | 1.07 | 1.07 | 1.07 | 1.01 |
| `clk_bb` to `sclk_r` falling (3.57) | 1.17 | 1.17 | 1.17 | 1.17 |
| tightest reset crossing, `clk_sys` to `clk_tx` (7.50) | 6.15 | 6.61 | 6.27 | 5.70 |
| I/O registers | 109 of 109 | 109 of 109 | 109 of 109 | 109 of 109 |
| floorplan check | 15 of 15 | 15 of 15 | 15 of 15 | 15 of 15 |
| registers within 10 % (by hand) | 1 on `clk_sys`, 9.65 ns | none | 1 on `clk_sys`, 9.21 ns | 4 on `clk_sys`, worst 9.49 ns |

The crossing check counts 2,046 endpoints (129 synchronizer, 317 Gray, 486
reset, 1,073 held data, 37 related, 4 clock control) against 2,059 on
ea7a7b3. The locked sites give the same related-window arrivals on every
seed. `flow/near_paths.py`, run by hand, lists on seed 4 the delay-line
register block's `selected` on a read path from the backup port's counter
RAM (9.65 ns, bound 9.09). The bitstream packed from seed 4: 64,770 LUT4,
47,721 flip-flops, 134 of 208 DP16KD, 90 of 156 MULT18X18D. The routed
figures of seed 4 are doc/iface/routed_figures.inc (DQ enable route R7 2.43
to 4.24 ns). The placement picture is runs/2026-12-27-release-37d20ee.png.

| | ea7a7b3 (release 1.1.2) | 37d20ee |
|---|---|---|
| seeds that meet every clock | 4 and 1; 2 and 3 stopped by hand | all four |
| committed seed `clk_sys`, `clk_bb` | 108.17, 75.29 MHz | 103.62, 73.62 MHz |
| wall time of the run | 15,418 s, status 2 | 9,362 s, status 2 |

## Other stages

| Stage | Result |
|---|---|
| out of context | every unit meets its aim on every seed; `net_core` `clk_sys` 138.22, 139.92, 133.74 MHz (133) |
| `test-top-release` | 16 of 17 cases; `exciter-restarts` failed one check of `slot-epochs` (below). `drift-release-plus` and `drift-release-minus` 50 of 50 checks each (delay -270 to +304 and -304 to +258 ticks of 64,576, the figures of release 1.1.2), `drift-plus` and `drift-minus` -391 to +543 and -530 to +351 ticks |
| `coverage-top` | 27 of 28 cases, `exciter-restarts` failed the same check; 5,323 of 5,701 lines without the ROM tables (93.4 %), 12,062 of 12,443 with them (96.9 %), 88,975 of 122,602 toggle points (72.6 %) |
| `mutants-release` | row 16 caught by `drift-plus`, baseline passes |
| `netlist-shipped` | 3,706,608 compares from 5.2 us with no difference; the planted quiet counter caught |
| `netlist-smoke` | 37 passed, exactly the 17 listed misses failed |
| `netlist-net` | 603 checks of the network bench on the unit's netlist, and the planted fault caught |
| `test-time-release` | 230 passed, 0 failed |
| `test-fourstate` | 20 passed, `led` known after reset |
| long benches, measurements, `test-spec2-time-release`, `test-dly-full` (4,102 s) | passed |

## The failed check

```
FAIL  every station held tag 1 in its current slot 1 at the reset, and restarts with no slot current: current slots 0x00000000 at the reset with slot 1 holding tag 1 on stations 0x0, 0x00000000 at the restart
49 passed, 1 failed
```

The testbench took the slot table at the rise of `rst_bb_sync`. That reset
now rises two or three `clk_bb` edges after `rst_bb`, and in those edges the
scheduler sees `time_running` low, which clears every station's slots
(`clear_station` in the stream supervision), so the table read empty. The
restart half of the check, the one that the slot-epoch fault breaks, held.
Since ec26379 the probe takes the table as `rst_bb` rises. Run by hand from a
clone of that commit, `exciter-restarts` passes 3 of 3 (480 s), and 3 of 3 in the
coverage build (2,417 s, its coverage data not merged into the figures
above):

```
pass  every station held tag 1 in its current slot 1 at the reset, and restarts with no slot current: current slots 0x1E7E0E06 at the reset with slot 1 holding tag 1 on stations 0xF, 0x00000000 at the restart
```

## Not checked

- No `make release` has ended with status 0 on this RTL. The testbench fix
  came after the run, and the next run from a clean checkout is still to be
  made.
- The near-path list was made by hand.
- No check reads the locked sites after routing.

Follow-up: the release run of d46d022, with the probe of ec26379 and the
same RTL, ended with status 0 (runs/2026-12-28-release-d46d022.md).

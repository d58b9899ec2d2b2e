# Place and route with the subcarrier

The first full place and route of the image with the auxiliary subcarrier,
the serial masters and the stale anchor fix (RTL of c427f67), run as
`make -k -j5 pnr crossings iocells check-floorplan` on a quiet machine with
six top-level cases beside it (load 6 to 11 on 15 processors). The four seeds
started together at 19:37:47 and ended at 20:10 (seed 1), 20:12 (seed 3),
20:35 (seed 4) and 20:43 (seed 2), all well inside the 10,800 s wall-clock
limit of that flow.

The flow's timing judge had been replaced by the processor-time version
(run 2026-12-23-release-under-load) while the seeds ran, so it failed every
seed on the missing `usage` file. The judge of c427f67 was then run by hand on
the same four directories:

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  verdict
target           61.44      100.00      122.88      122.88      125.00
seed4            73.55      108.61      172.09      180.93      167.64  PASS
seed1            76.39      111.77      180.54      176.30      146.37  PASS
seed2            72.13      112.69      172.27      177.46      149.34  PASS
seed3            72.19      108.57      169.75      180.31      161.63  PASS
PASS committed seed meets every clock, setup and hold
PASS 3 of 3 other seeds meet every clock
```

On every seed the crossing check passes 1,291 of 1,291 endpoints (1,259 in
release 1.0, the serial masters add the rest), the floorplan check 15 of 15
and the I/O register check 109 I/O logic cells on 134 pads. The regions of
release 1.0 hold the new EBR of the scheduler (36 cells in its region), so no
region had to grow. After packing the design takes 63,603 LUT4 of 83,640, 134
of 208 DP16KD and 90 of 156 MULT18X18D (release 1.0: 126 DP16KD, 90
MULT18X18D).

## Limiting paths

| Seed | Clock | Reached (MHz) | Path | Logic + routing (ns) |
|---|---|---|---|---|
| 4 | `clk_sys` | 108.61 | register fabric `target_addr` to `test_data` of the delay-line registers | 1.48 + 7.73 |
| 3 | `clk_sys` | 108.57 | `u_stream_flush.reset_stage` to the router's `out_word` | 2.02 + 7.20 |
| 1, 2 | `clk_sys` | 111.77, 112.69 | register fabric `target_addr` to its `busy` flag | 2.20 + 6.75, 2.02 + 6.86 |
| 4 | `clk_bb` | 73.55 | scheduler audio `pull_station` to the `position` LUT RAM | 3.39 + 10.21 |

The bridge's `same_session` compare and the time base's start decision,
which limited release 1.0, no longer limit any seed. `clk_bb` keeps at least
17 % on every seed. `clk_sys` comes within 10 % of its clock on seeds 4 and 3,
both through the register fabric's decode or the router's flush reset, so
those paths are to be pipelined before the release.

| Run | RTL | Seeds meeting every clock | Committed seed `clk_bb` / `clk_sys` (MHz) |
|---|---|---|---|
| 2026-12-23-release | 9b14ccb (release 1.0) | all four | 69.44 / 105.13 |
| this run | c427f67 | all four | 73.55 / 108.61 |

The placement of seed 4 is runs/2026-12-23-pnr-subcarrier.png.

## Not run

No bitstream was packed, and the seeds' processor time was not recorded
(the seed script that records it arrived after this run started).

# Place and route of the head RTL on four seeds

## Run

The four seeds ran side by side on 2b1b339, whose RTL is that of the head
(the restart fixes, the scheduler's next-packet field and the `clk_sys`
settings without reset) with the floorplan of run `2026-12-21-pnr-four-seeds`
and the capture region widened to column 104. The flow was
`make -j6 pnr crossings check-floorplan placement bitstream` in a clean
worktree with its own empty build folder, router1 without `--tmg-ripup`,
committed seed 1. The machine carried two top-level release cases, a
coverage run and one clean CI run beside it.

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
target           61.44      100.00      122.88      122.88      125.00          125.00            125.00
seed1            63.39      111.06      171.41      223.21      137.95          168.10            181.85  PASS
seed4                -           -           -           -           -               -                 -  FAIL
seed2            64.71      106.46      174.98      196.58      138.41          162.58            181.46  PASS
seed3                -           -           -           -           -               -                 -  FAIL
PASS committed seed meets every clock, setup and hold
PASS 1 of 3 other seeds meet every clock
crossings: 1115 crossing endpoints, 110357 same-clock, 49 pin endpoints
1115 passed, 0 failed
PASS capture holds its 24 cells (0 outside)
bitstream: build/flow/exciter.bit from seed 1
```

Seeds 1 and 2 routed in about 1,900 s of routing each. Seeds 3 and 4 did not
converge: after about 3,000 s of routing seed 3 still had about 45,000 arcs
queued and seed 4 about 138,000, and neither queue had fallen over the last
15 minutes, so both were stopped (status 143) and the judge counts them as
failed. The floorplan check passes with every region holding its cells, the
capture buffer's 24 EBR among them, which failed on seed 1 of the previous
run with one EBR at column 96.

After packing the design takes 63,467 of 83,640 logic cells (75 %), 44,043
flip-flops, 126 DP16KD and 90 MULT18X18D. Synthesis gives 34,912 LUT4,
10,510 CCU2C and 467 DPR16X4, or 58,734 LUT sites.

## Limiting paths

`clk_bb` on seed 1 (15.78 ns) starts at `time_start` of the time base at
X88/Y77 and spends 5.96 ns reaching the FM unit of station 0 near X12/Y20,
whose RDS and interpolator control it feeds. `clk_sys` on seed 1 (9.00 ns)
runs inside the register bridge, from `quiet` at X118/Y92 through the
session and cache comparisons. Neither path was pipelined in this run.

| Run | RTL | Seeds meeting every clock | Committed seed `clk_bb` / `clk_sys` | Floorplan check |
|---|---|---|---|---|
| `2026-12-21-pnr-congestion` | f7f58ff | 4 and 3 (1 and 2 stalled) | 67.03 / 107.60 MHz (seed 4) | pass |
| `2026-12-21-pnr-four-seeds`, run 3 | 68015fe | 1 and 2 (4 misses `clk_sys`, 3 stalled) | 67.68 / 104.47 MHz (seed 1) | fail, one capture EBR outside |
| this run | 2b1b339 | 1 and 2 (3 and 4 stalled) | 63.39 / 111.06 MHz (seed 1) | pass |

The placement of seed 1 is `runs/2026-12-21-pnr-final.png`.

## Not done

- Seeds 3 and 4 have no figures, so two of four seeds close the design, as
  in the two runs before. Why their routing stalls was not found. Their
  placements were not dumped.
- The `clk_bb` margin is 3.2 % on seed 1 and 5.3 % on seed 2. `time_start`
  is a single flop that fans out to every station, and pipelining it per
  station would change the cycle at which each unit starts, so it needs the
  model and the top-level cases again.
- `make release` as one target was not run. The judge, crossing check,
  floorplan check, picture and bitstream ran through their make targets.

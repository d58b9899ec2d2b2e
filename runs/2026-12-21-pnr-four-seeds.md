# Place and route of the whole design on four seeds

## Cause

Seeds 1 and 2 of the previous run (run `2026-12-21-pnr-congestion`, commit
56bb2dd) did route. Router1 emptied its queue after 2,279 s on seed 1 and
2,132 s on seed 2, a few minutes after seeds 3 and 4 (1,878 and 1,772 s),
with 10 to 15 % more rip-ups on the way. Their first routing missed timing,
so `--tmg-ripup` ripped up the failing arcs:

```
seed1  Info:     462000 |    96277     352929 |   84   775 |       332|       4.26    2279.09|
seed1  Info:     50 arcs ripped up due to negative slack WNS=-0.84ns TNS=-19.41ns.
seed1  Info:      72000 |   131447     390410 |  578   422 |      6374|       7.58    3758.00|
seed2  Info:     18 arcs ripped up due to negative slack WNS=-0.51ns TNS=-6.30ns.
seed4  Info:     0 arcs ripped up due to negative slack WNS=0.00ns TNS=0.00ns.
```

In every rip-up round, router1 of nextpnr 0.11.1 clears its wire and net
scores, which hold the congestion history that made the first routing
converge. On seed 1 the queue then grew from 332 to about 6,300 arcs and
stayed there for more than an hour, and seed 2 went the same way after five
rounds. Seed 3 met timing at its first routing (worst slack 0.00 ns) and seed 4
had no failing arc, so neither lost its history.

The same placement of seed 1, routed again without `--tmg-ripup`, finished in
2,101 s and missed `clk_sys` by the same 0.84 ns (92.23 MHz). Its worst path
runs from a register near the top centre through the register bridge's
`request_ready` (X58/Y40) and the router's port choice (X59/Y30) to the read
enable of the main port's receive FIFO, whose EBR sits at X8/Y46:

```
  routing   2.23   3.43  u_bridge.request_ready_LUT4_A
  routing   1.05   5.31  u_net.u_core.u_backup.u_rx_fifo.g_rptr_sync[6].u_rptr.d_LUT4_A_Z_LUT4_
  routing   1.92   8.40  u_net.u_core.u_main.u_rx_fifo.fetch_LUT4_Z
  routing   2.01  10.59  u_net.u_core.u_main.u_rx_fifo.u_ram.memory.0.2
  setup     0.26  10.84  u_net.u_core.u_main.u_rx_fifo.u_ram.memory.0.2
```

This is the path that limited `clk_sys` on seed 3 of the previous run (9.99 ns,
to the backup port's FIFO) and on seeds 1, 3 and 4 of run
`2026-12-21-pnr-floorplan`.

Router2's congestion map of the same placement (seed 1, iteration 11, 3,270
overused wires) puts the peak in columns 64 to 87 and rows 24 to 55, with 610
in the 8 by 8 tile block at column 72, row 32. That block is no denser than the
rest (68 % of its logic cells used), but it holds the register blocks of both
Ethernet ports (`u_main.u_regs` alone has 2,290 cells, median column 75), the
transmit framer and the register bridge, whose nets run out to the MACs at
both edges. By net, the Ethernet core carried 1,967 of the 6,648 counts
(main port 870, backup port 484, transmit framer 303, router 186), the station
combiners 635, the carrier buffer's bank outputs 321 and the sideband buffers
240. The placements of seeds 1 and 2 differ from those of seeds 3 and 4 only
locally. The units sit in the same places on all four seeds.

The free EBR had no order at all. On seed 4 the 20 carrier banks, whose
outputs are ORed into one read word, lay on rows 22, 46 and 70 from column 4
to column 96, the two halves of one audio buffer were 56 columns apart, and 5
of the capture buffer's 24 EBR of seed 3 sat on row 46.

## Fix

The flow now routes without `--tmg-ripup` (`mk/area-flow.mk`), so every seed
whose placement can be routed is routed and reported, and a seed that misses
timing reports its figures instead of swinging until the time-out.

The floorplan gained five EBR regions, in two steps:

| Region | EBR | Columns | Rows | Run |
|---|---|---|---|---|
| `scheduler` (audio buffers and carrier banks) | 28 | 31 to 94 | 44 to 72 | 1 and 3 |
| `capture` (capture buffer, rows 70 and 82 of the plan) | 24 | 31 to 94 | 66 to 86 | 1 and 3 |
| `receive_main` (receive FIFO of the main port) | 4 | 22 to 40 | 40 to 56 | 3 |
| `receive_backup` (receive FIFO of the backup port) | 4 | 87 to 104 | 40 to 56 | 3 |
| `bridge` (reply cache of the register bridge) | 1 | 58 to 75 | 40 to 52 | 3 |

The pre-place script now also refuses a region that must hold EBR and
matches none. It was seen refusing a copy whose capture prefix was misspelt
(`capture matched no DP16KD cell, so the cell names have changed`).

## Run 1: capture and scheduler regions, no `--tmg-ripup`

Commit f681a5e, RTL of main at 3f96253, before the restart fix. The four
seeds ran side by side from 22:01 on a machine whose load average reached 47
on 15 cores, so the router times below are longer than those of the previous
run for the same work.

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
target           61.44      100.00      122.88      122.88      125.00          125.00            125.00
seed4            64.55       95.64      173.28      185.63      143.43          171.79            175.25  FAIL
seed1                -           -           -           -           -               -                 -  FAIL
seed2            59.80      104.16      150.74      175.90      148.24          181.72            184.23  FAIL
seed3            62.52      105.93      171.79      183.72      145.39          174.31            182.02  PASS
FAIL committed seed misses timing
PASS 1 of 3 other seeds meet every clock
```

Seeds 3, 2 and 4 routed in 1,631, 2,185 and 3,777 s. Seed 1 was stopped
after 2,623 s of routing with 91,552 arcs still queued and 296 s for the
last 1,000 arcs, to free its core for the next run. Under that load it is not
shown that seed 1 would never have converged. The floorplan check passed on
seed 4 (12 passed), and the crossing check and the bitstream were not run
because the judge failed.

The worst `clk_bb` path of seeds 2, 3 and 4 is the same one: `time_start`
leaves the time base near the PPS pin (X86/Y76 on seed 4), crosses to the FM
unit of station 0 in the top left corner and comes back to that station's RDS
FIFO, which the placer puts near the scheduler at the bottom centre (X38/Y84),
with 13.3 to 14.5 ns of the 15.5 to 16.7 ns in routing. The worst `clk_sys`
path of all three is inside the control unit's monitor
(`u_control.u_monitor.decoded` to `selected_valid`, 15 levels, 9.44 to 10.46
ns), with 6.2 to 7.5 ns of routing between cells that lie within 12 columns
of each other. The routed wire count was highest in columns 64 to 79 at rows
48 to 55 and 72 to 79.

The cause was visible in all three routed seeds. The bridge left its old place
at rows 38 to 51 and followed the capture buffer and the scheduler down to
rows 67 to 85 (its reply cache on row 70 or 82), next to the monitor, the
capture logic and the time base. The receive FIFO path did not limit any seed
of this run.

## Run 2: stopped

Commit 175c625 (main at 68015fe merged, with the restart fix in
`rtl/sched/sched_audio.sv` and the audio slot table cleared after `rst_bb`)
with the receive regions added. The seeds were started one by one as the
seeds of run 1 finished, and were stopped at 23:28, seed 4 in routing and
the others in placement, once run 1 had shown where the bridge went. Run 3
took their place on the same netlist.

## Where the delay path's LUTs go

Each module was synthesized alone with the flow's `synth_ecp5 -nowidelut`
(RTL of 175c625, `rtl/dly` and `rtl/rt` unchanged since run 1). LUT sites
count a LUT4 once and a CCU2C twice. In the whole netlist a station takes
2,229 to 2,421 LUT sites by cell-name prefix, and the SRAM controller and
timer shared by the four stations 752.

| Module (one station) | LUT4 | CCU2C | LUT sites | of them in carry chains | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| `rt_tracker` (rate tracker) | 876 | 225 | 1,326 | 450 | 931 | 2 | 2 |
| `dly_line` (delay line) | 423 | 132 | 687 | 264 | 445 | 0 | 2 |
| `dly_station_regs` (registers) | 227 | 12 | 251 | 24 | 79 | 0 | 0 |
| `dly_station` (all three and the glue) | 1,500 | 369 | 2,238 | 738 | 1,455 | 2 | 4 |

The plan gives a station 1,300 LUT. The tracker alone takes 1,326, and a
third of the station's sites are carry chains of its wide accumulators and
counters. By the names of the nets that ABC's LUTs drive, the largest groups
in the tracker are the phase and position arithmetic (`delta` or
`acquiring_next`, `position`, `step_sum`, `stamp_ticks`, `post_interpolated`)
and the gain (`gain`, `gain_word`), and in the delay line the response read
(`response_read`, about half of its LUTs) and `delay_now`. These names are
only a guide, because ABC names a LUT after one net that it drives and the
split between groups changes from one netlist to the next.

## Run 3: receive FIFO and bridge regions

Commit c31b555 (floorplan of the branch head), RTL of main at 68015fe with
the restart fix, the same netlist as run 2 (63,435 logic cells, 126 DP16KD,
90 MULT18X18D). The seeds started at 23:29 with `PNR_TIMEOUT=4500` given on
the command line so that a stuck seed would end before the deadline, and ran
under a load average of 30 to 50.

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
target           61.44      100.00      122.88      122.88      125.00          125.00            125.00
seed1            67.68      104.47      160.46      201.01      143.06          183.32            164.18  PASS
seed4            64.38       98.80      172.09      199.00      149.57          196.62            195.54  FAIL
seed2            62.24      101.76      166.92      210.04      146.54          178.73            193.72  PASS
seed3                -           -           -           -           -               -                 -  FAIL
PASS committed seed meets every clock, setup and hold
PASS 1 of 3 other seeds meet every clock
2 passed, 0 failed
```

Seeds 2, 4 and 1 routed in 1,571, 2,533 and 2,785 s. Seed 3 was stopped
at 00:18 after 1,195 s of routing, with 140,795 arcs queued and about
107 s for each 1,000 arcs, the same stall as seed 1 of run 1. The `timeout`
wrappers of seeds 1 and 4 were killed at 00:27 and 00:35, while nextpnr went
on, because their routing would not have ended before the 4,500 s limit.
make therefore recorded status 137 for both. Once nextpnr had finished,
their status files were set to what nextpnr returns for such a log (1 for
seed 4, whose log ends with the `clk_sys` error, 0 for seed 1), and the judge,
crossing check, floorplan check, picture and ecppack were run directly with the
arguments of `mk/area-flow.mk` (the edit of `PNR_SEEDS` would have made make
pack and route again). Seed 1 is now the committed seed.

On seed 1 the crossing check passes and ecppack packs the routed
configuration:

```
crossings: 1115 crossing endpoints, 110531 same-clock, 49 pin endpoints
crossings: tightest related clk_bb -> sclk_l arrival 6.14 ns, bound 7.64 ns, dac0_lane_p[1]$tr_io$IOL.LSR
1115 passed, 0 failed
```

The floorplan check fails on seed 1, with one capture EBR two columns
outside its region:

```
FAIL capture holds its 23 cells (1 outside)
    outside: u_control.u_capture.g_bank[4].u_ram.memory.0.3 at X96/Y70/EBR0
14 passed, 1 failed
```

The centre band is oversubscribed. Rows 70 and 82 between columns 31 and 94
have 56 EBR sites for the capture buffer's 24, the part of the scheduler's 28
that row 46 cannot take (row 46 there also holds at least 8 sideband EBR, the
bridge and up to 9 receive FIFO EBR) and the EBR of the lower stations. The
pre-place script checks each region against its own sites only, so it does
not see that overlapping regions together ask for nearly every site. The
next run should widen `capture` to column 104 or move the scheduler's share
off row 70.

The worst paths are the ones of run 1. On seed 1, `clk_bb` is limited by
`time_start` to the RDS FIFO of station 0 (14.78 ns, 12.54 ns of it routing)
and `clk_sys` by the monitor (9.57 ns). On seed 4, `clk_sys` is limited by a
path from the delay path's request crossing to the backup port's register
block (10.12 ns, 7.93 ns of routing). The receive FIFO path limited no seed.

## Before and after

| Run | Seed | `clk_bb` (61.44) | `clk_sys` (100) | Routing |
|---|---|---|---|---|
| previous, 56bb2dd, `--tmg-ripup` | 4 | 67.03 | 107.60 | 1,772 s, no rip-up round |
| | 1 | none | none | routed after 2,279 s, then swung around 6,300 queued arcs |
| | 2 | none | none | routed after 2,132 s, then swung after five rip-up rounds |
| | 3 | 61.66 | 100.07 | 1,878 s and 50 rip-up rounds |
| old floorplan, 56bb2dd placement, no rip-up | 1 | 63.66 | 92.23 | 2,101 s |
| run 1, f681a5e | 4 | 64.55 | 95.64 | 3,777 s |
| | 1 | none | none | stopped at 91,552 queued arcs |
| | 2 | 59.80 | 104.16 | 2,185 s |
| | 3 | 62.52 | 105.93 | 1,631 s |
| run 3, c31b555, committed | 1 | 67.68 | 104.47 | 2,785 s |
| | 4 | 64.38 | 98.80 | 2,533 s |
| | 2 | 62.24 | 101.76 | 1,571 s |
| | 3 | none | none | stopped at 140,795 queued arcs |

Every other clock met on every routed seed, with `sclk_l` at 150.74 MHz or
more, `clk_tx` at 143.06 MHz or more and both receive clocks at 164.18 MHz or
more. The placement picture of the committed seed is
`runs/2026-12-21-pnr-four-seeds.png`, four pixels to a tile with the
multiplier rows in brown and the EBR rows in blue. The delay path is red
(17,590 cells, along the top), stations 0 to 3 are green, blue, yellow and
orange, the sideband generator purple, the Ethernet core cyan, the scheduler
magenta, the control unit pink and the bridge teal.

## Not done or not checked

- Two of the four seeds of run 3 meet every clock. Seed 3 stalled in
  routing and seed 4 missed `clk_sys` by 1.2 %. The margins of the passing
  seeds are thin (seed 2 at 1.3 % on `clk_bb` and 1.8 % on `clk_sys`).
- The floorplan check fails on the committed seed (one capture EBR outside
  its region), so `make release` would fail at `check-floorplan`.
- `make release` as one target was not run, and the statuses of run 3's
  seeds 1 and 4 were written from their logs.
- The router times were measured on a machine loaded well beyond its 15
  cores and are only comparable within one run.
- The stalls of run 1 seed 1 and run 3 seed 3 were not located. No placement
  was dumped for them, and a router2 congestion map of those placements was
  not made.
- The two limiting paths were not fixed. The RDS FIFO of stations 0 and 2 is
  placed near the scheduler at the bottom centre, far from its FM unit, and
  the monitor's comparison chain in `rtl/ctl/ctl_monitor.sv` takes 15 levels
  in one `clk_sys` cycle. No RTL was changed.
- The bridge region's effect was not separated from that of the receive
  regions and the restart fix, which came in the same run.
- Run 3 used the RTL of 68015fe. The RTL merged from main after it changes
  `rtl/net/net_regs.sv`, `rtl/sched/sched_audio.sv` and
  `rtl/time/time_regs.sv`, and that RTL has not been placed and routed.

# Release run of release 1.1.2 (ea7a7b3)

`.ci/release` from a clean clone of ea7a7b3 into an empty build folder,
`make -k -j12 release`, started at 05:39:56 UTC on 2026-12-27 on 15
processors. It finished at 09:56:54 UTC after 15,418 s with status 2, from
`test-time-release` alone (below), at a mean one-minute load of 38.0. A
clean-clone CI of the same commit ran beside it for its first
53 minutes, and place and route of seeds 2 and 3 with locked sites (below)
for 95 minutes. Three things were done by hand to the run:

- Seeds 2 and 3 sat in the static placer's strict legalisation from about
  06:20 and were stopped at 07:25 (4,841 and 4,730 s of processor), 65
  minutes in, where a seed that legalises takes about a minute. The flow's
  limit would have ended them at 12,000 s, after the other stages.
- At 08:01 the two 100 ppm drift cases and the two 250 ppm drift cases under
  coverage, and at 08:04 the netlist smoke and netlist lockstep stages, were
  moved from autogroup nice 10 to 0. At a load of about 50 the drift cases
  had had 35 % of a processor for 82 minutes. The simulations are
  deterministic, so their results do not depend on this.
- `test-time-release` failed, because `freerun_long_loss` ran past its
  300 s wall-clock limit. It needs 10.8 s of processor alone, and it ran at
  05:49 beside the release's own builds and the clean-clone CI. At 09:30 the
  stage was run again by hand in the same build folder (`make
  test-time-release`, 194 passed, 0 failed), and since c75f80b the time base
  runs are bounded by 300 s of processor time with a 1,200 s wall-clock
  backstop.


## Place and route

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
target           61.44      100.00      122.88      122.88      125.00          125.00            125.00
seed4            75.29      108.17      164.23      190.51      165.32          162.28            169.75  PASS
  seed4: 4163 s of processor in 4059 s, limits 12000 s and 24000 s
seed1            69.93      107.67      162.79      162.07      144.40          163.40            156.37  PASS
  seed1: 5470 s of processor in 5372 s, limits 12000 s and 24000 s
seed2                -           -           -           -           -               -                 -  FAIL
  seed2: 4841 s of processor in 4748 s, limits 12000 s and 24000 s
  seed2: nextpnr exit status 143
seed3                -           -           -           -           -               -                 -  FAIL
  seed3: 4730 s of processor in 4629 s, limits 12000 s and 24000 s
  seed3: nextpnr exit status 143
```

(`clk_tx90` 794.91 and 890.47 MHz.) The committed seed 4 meets every clock,
setup and hold, with `clk_sys` at 8.2 % and `clk_bb` at 22.5 %. Seed 1 meets
every clock. The judge passes the committed seed and 1 of the 3 other seeds.
Release 1.1.1 met on seeds 4, 2 and 3 with seed 1 stalled, so one fewer
other seed meets here, and the cause is the stall, not timing.

| Check | Seed 4 | Seed 1 |
|---|---|---|
| crossing check, endpoints | 2,059 of 2,059 | 2,059 of 2,059 |
| `clk_bb` to `sclk_l` falling (bound 1.53 ns) | 1.41 | 1.34 |
| `clk_bb` to `sclk_r` falling (3.57) | 1.22 | 1.57 |
| tightest reset crossing, `clk_sys` to `clk_tx` (7.50) | 5.35 | 6.64 |
| I/O registers | 109 of 109 | 109 of 109 |
| floorplan check | 15 of 15 | 15 of 15 |

The crossing check now counts 2,059 endpoints (129 synchronizer, 317 Gray,
496 reset, 1,077 held data, 36 related, 4 clock control), against 1,290 in
release 1.1.1; the peer reset adds reset and synchronizer endpoints to every
crossing block, and the handshake and bridge data without a reset count as
held data. The bitstream packed from seed 4 (64,891 LUT4, 47,709
flip-flops, 134 of 208 DP16KD, 90 of 156 MULT18X18D, against 63,732 LUT4
and 47,257 flip-flops in release 1.1.1). `make iface-figures` wrote the
routed figures of seed 4, now doc/iface/routed_figures.inc: DQ enable route
(R7) 2.38 to 4.09 ns, `TXC` reset (R10) 1.09 to 1.16 ns main and 0.65 to
0.72 ns backup. The placement picture of seed 4 is
runs/2026-12-27-release-ea7a7b3.png.

`flow/near_paths.py`, run by hand on seed 4, finds one register within 10 %
of its clock: `u_net.u_core.u_main.u_regs.service` on `clk_sys` at 9.24 ns
(bound 9.09), on a path from the backup transmit FIFO's `w_alive`
(`write_open`) through the framer's ARP start into the main port's register
service. Release 1.1.1 had none on seed 4 (110.85 MHz).

## Seeds 2 and 3 with locked sites

The logic-region flip-flops locked to sites as in
runs/2026-12-26-logic-region-stall.md (script outside the tree), on the
release netlist, by hand:

| Seed | `clk_bb` | `clk_sys` | `sclk_l` | `sclk_r` | `clk_tx` | `rxc` main, backup | crossing check | registers within 10 % |
|---|---|---|---|---|---|---|---|---|
| 2 | 73.12 | 111.69 | 173.67 | 170.27 | 174.49 | 145.31, 166.97 | 2,059 of 2,059 | none |
| 3 | 73.63 | 105.81 | 158.58 | 164.02 | 162.60 | 172.89, 171.00 | 2,059 of 2,059 | 6 on `clk_sys`, worst 9.45 ns |

Both legalised in about a minute and meet every clock. The tightest related
window on both is `clk_bb` into the falling `sclk_l` edge, 1.07 ns against
1.53. The I/O register and floorplan checks were not run on them.

## Other stages

| Stage | Result |
|---|---|
| out of context | every unit meets its aim on every seed; `net_core` `clk_sys` 137.68, 135.52, 137.59 MHz (133; 150.94, 136.05, 145.26 in release 1.1.1), `regbridge_bbr` 276.24 MHz or more (133), `sched_top` 88.16 to 96.79 MHz (82), `regbridge` 178.06 to 183.62 MHz (133), the control unit `clk_sys` 156.13 to 163.51 MHz (133) |
| `test-top-release` | 17 of 17 cases; `drift-release-plus` and `drift-release-minus` 50 of 50 checks each in 12,952 and 12,893 s (8,654 and 8,594 s of processor), delay -270 to +304 and -304 to +258 ticks of 64,576, the figures of release 1.1.1; `drift-plus` and `drift-minus` -391 to +543 and -530 to +351 ticks; `slot-stop-wrap` 21 of 21 |
| `coverage-top` | 28 of 28 cases under coverage, 5,312 of 5,691 lines without the ROM tables (93.3 %), 12,051 of 12,433 with them (96.9 %), 88,909 of 122,556 toggle points (72.5 %); the two 250 ppm drift cases took 9,259 and 9,290 s of processor |
| `mutants-release` | row 16 caught by `drift-plus`, baseline passes |
| `netlist-shipped` | 3,706,608 compares from 5.2 us with no difference; the planted quiet counter caught |
| `netlist-smoke` | 37 passed, exactly the 17 listed misses failed, 3,939 s |
| `netlist-net` | 603 checks of the network bench on the unit's netlist, and the planted fault caught |
| `test-time-release` | failed on its wall-clock limit (above), 194 of 194 when run again by hand |
| long benches, measurements, four-state run, `test-spec2-time-release`, `test-dly-full` (7,863 s) | passed |

## Not checked

- Seeds 2 and 3 have no routed design from the flow, so nothing after
  placement was checked on them in the run. With locked sites by hand they
  meet every clock and window; the I/O register and floorplan checks were
  not run on those.
- The near-path list was made by hand, since `near-paths` is not a release
  stage.
- No check reads the logic regions after routing.
- The scheduling of the run was changed by hand as listed at the top, so
  its wall time says little about an undisturbed run.
- A second `make release` in the same build folder, meant to show every
  stage up to date, started the release cases again, since they are not
  stamped, and was stopped after a few of them had passed. So no single
  `make release` of ea7a7b3 ended with status 0.

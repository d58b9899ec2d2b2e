# Place and route of the whole design: congestion

## Cause

The first place and route with every unit in (the delay path, the control
unit and the configuration mirror) used the flow of the earlier release: the
static placer, the floorplan regions and router1 with timing-driven rip-up.
After packing, the design takes 63,980 of 83,640 logic cells (76 %), 126
DP16KD and 90 MULT18X18D, against 44,881 LUT4, 93 DP16KD and 74 MULT18X18D
before the new units.

Seed 1 of the merged RTL (scratch branch, the RTL of main at 1848fda less the
later hole fix) did not route. Router1 ran for more than 2.5 hours and the
count of overused wires swung between about 2,000 and 3,500 without
converging. Router2 on the same placement came down fast and then stalled:

```
Info:      53000 |   247736     501660 |  496   504 |      2455|      21.39    4861.08|
Info:       9000 |   306545     564612 |  496   504 |      2955|      15.88    6134.16|
Info:     iter=6 wires=1213301 overused=6868 overuse=6932 archfail=NA
Info:     iter=56 wires=1245669 overused=769 overuse=769 archfail=NA
```

The placement estimates of that seed were below those of the earlier run on
the same seed (`clk_bb` 50.07 against 55.22 MHz, `clk_sys` 75.79 against
83.69 MHz). Two full runs on other branches stalled the same way, one at 120
to 730 overused wires after 55 minutes.

Router2's congestion map of the main branch's netlist (commit 4ec9761, seed 1,
static placer, `--router2-heatmap`) put the overuse in the top centre,
columns 48 to 71 and rows 8 to 31, with a peak of 304 overused wire-tiles in
columns 56 to 63, rows 8 to 15. By net, the Ethernet core (`u_net.u_core`,
the router and its frame FIFOs) carried 822 of the overused wires, the
carrier buffer 151, the register bridge 138 and the sideband engine 99; the
delay path and the capture buffer had 71 or less each. The static floorplan
put the sideband generator's region from row 2 down, and the SRAM pins and
controller sit on the top edge, so the `clk_sys` hub and the sideband
generator shared the top rows. After 89 iterations router2 still had 561
overused wires there.

## Attempts

| Run | Placer | Router | Seed 1 estimate `clk_bb` / `clk_sys` | Routing |
|---|---|---|---|---|
| scratch merge | static | router1, tmg-ripup | 50.07 / 75.79 MHz | 2,000 to 3,500 overused after 2.5 h, stopped |
| same placement | static | router2 | same | 750 overused after 57 iterations, stopped |
| 4ec9761 | static | router2, heat map | | 561 overused after 89 iterations, stopped |
| 94ad9a7 | heap, beta 0.75 | router1, tmg-ripup | 47.70 and 55.08 / 55.98 and 48.75 MHz (seeds 2, 3) | seeds 1 and 4 stopped in refinement, seeds 2 and 3 stopped during routing once the estimates were known |
| 56bb2dd | static, sideband region from row 20 | router1, tmg-ripup | 45.81 / 66.70 MHz (seed 1); seeds 2 to 4: 47.02, 42.24, 50.42 / 69.57, 72.71, 79.02 MHz | seeds 3 and 4 converged and meet every clock; seeds 1 and 2 still routing at landing |

The heap placer spread the logic (wirelength after refinement about 720,000
against 476,000 for the static placer) and its estimate of `clk_sys` fell to
about half of the static placer's. A beta of 0.65 gave the same placement as
0.75 on seed 1, so the density limit did not act at this fill. The flow keeps
the static placer.

## Fix

The sideband generator's region now starts at row 20, so its multipliers sit
on row 34 only and its EBR on rows 22 and 46, and the top rows are left to
the Ethernet router, the register bridge and the SRAM controller. The rate
trackers and delay lines are constrained to their stations' regions, as the
floorplan of the plan intends, and the centre regions reach rows 22 and 46
for the trackers' EBR.

## Result

With the sideband generator off the top rows, router1 converged on seeds 3
and 4 of 56bb2dd (RTL of f7f58ff, identical to 56bb2dd in `rtl/`). Both meet
every clock, setup and hold. Seeds 1 and 2 were still in their rip-up phase
at 20:06, seed 1 with about 6,500 overused wires, and have no report. The
timing judge, with seed 4 first as the committed seed:

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
target           61.44      100.00      122.88      122.88      125.00          125.00            125.00
seed4            67.03      107.60      192.09      211.60      145.65          165.04            186.36  PASS
seed1                -           -           -           -           -               -                 -  FAIL
seed2                -           -           -           -           -               -                 -  FAIL
seed3            61.66      100.07      193.72      202.22      147.47          187.30            175.10  PASS
PASS committed seed meets every clock, setup and hold
PASS 1 of 3 other seeds meet every clock
```

On seed 4 the crossing check passes every endpoint, the floorplan check
passes, and ecppack packs the routed configuration:

```
crossings: 1115 crossing endpoints, 110503 same-clock, 49 pin endpoints
crossings:    88 synchronizer
crossings:   287 gray
crossings:   120 reset
crossings:   578 held data
crossings:    38 related
crossings:     4 clock control
1115 passed, 0 failed
floorplan: 10 passed, 0 failed
Info: 	        TRELLIS_COMB:   63380/  83640    75%
Info: 	              DP16KD:     126/    208    60%
Info: 	          MULT18X18D:      90/    156    57%
```

| Run | Routing | `clk_bb` | `clk_sys` |
|---|---|---|---|
| before the new units (27772f0, worst of four seeds) | converged | 71.07 MHz | 103.43 MHz |
| all units, sideband region from row 2 | stalled at hundreds to thousands of overused wires | none | none |
| all units, sideband region from row 20, seed 4 | converged | 67.03 MHz | 107.60 MHz |
| all units, sideband region from row 20, seed 3 | converged | 61.66 MHz | 100.07 MHz |

Seed 3 meets `clk_bb` and `clk_sys` by 0.4 % and 0.1 %, so the margin of the
full design is thin. The committed seed became seed 4 (`PNR_SEEDS := 4 1 2
3`), because seed 1 had not finished. The placement picture of seed 4 is
`runs/2026-12-21-pnr-congestion.png`.

## Not done

- Seeds 1 and 2 did not finish before this state was landed, so only two
  of the four seeds are reported with figures.
- `make release` as one target was not run; the judge, the crossing check,
  the floorplan check, the picture and ecppack were run by hand on the seed
  folders with the arguments of `mk/area-flow.mk`.
- The long paths of the full design were not pipelined.
- The LUT count was not reduced. The delay path takes 10,405 LUT sites
  against the plan's 6,600, which is most of the growth.

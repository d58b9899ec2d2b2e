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
| 56bb2dd | static, sideband region from row 20 | router1, tmg-ripup | 45.81 / 66.70 MHz (seed 1); seeds 2 to 4: 47.02, 42.24, 50.42 / 69.57, 72.71, 79.02 MHz | still routing at 19:30 (router1 first pass, about 100,000 arcs left on each seed) |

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

The four seeds of 56bb2dd were still in their first routing pass at 19:30,
about an hour after they started, with about 100,000 of 271,000 arcs left on
each seed:

```
Info:     236000 |    33391     199831 |  120   784 |    106556|       5.04     585.73|
Info:     247000 |    36286     206907 |  252   729 |     96110|       9.27     587.01|
```

Their placement estimates are below those of the design that closed before
the new units (seed 1 `clk_bb` 55.22 and `clk_sys` 83.69 MHz there, which
routed at 71.07 and 103.43 MHz on the worst seed). If routing gains as much
as it did then, seed 4 would reach about 65 MHz on `clk_bb` and about 97 MHz
on `clk_sys`, so `clk_sys` is not expected to close on any seed without a
change to the RTL or the floorplan. This is an estimate, not a result.

## Not done

- No seed of the head has a routed result that the timing judge has read,
  so the crossing check, the floorplan check, the placement picture and the
  bitstream of the head are not available.
- The long paths of the full design were not pipelined, because no routed
  report of it named them.
- The LUT count was not reduced. The delay path takes 10,405 LUT sites
  against the plan's 6,600, which is most of the growth.

# Why the logic regions stall the static placer, and locked sites instead

The release run of 76c000e (started 21:08:31 UTC on 2026-12-26) placed the
image with the two logic regions of the floorplan, as the hand run of
29603ff did. Seed 1 stalled again in the static placer's strict
legalisation:

```
Info: Strict legalising 64149 cells...
```

was the last line of its log from 21:26:57, while seeds 2, 3 and 4 left the
legalisation in about a minute. The flow's processor-time limit of the seed
ends it; the run is not touched by hand.

## Cause

Read in the stored upstream source of the static placer of nextpnr
(`legalise_placement_strict` in `common/place/placer_static.cc`, at a later
commit than the installed 0.11.1, so the installed code may differ in
detail):

- Cells are legalised in order of cluster size, largest first, so every
  LUT and flip-flop pair (23,841 of them) is placed before any single
  flip-flop.
- A single cell may take a site held by another cell only when that cell
  is not in a cluster; a cluster may not take a site held by any cluster.
- A cell with a region looks for sites around the position that global
  placement gave it, which does not see the regions, and widens the search
  to the whole device, testing each site against its region.
- The search for one cell has no bound on its attempts, unlike the HeAP
  placer's legaliser, which gives up on a cell after a set number
  (`--placer-heap-cell-placement-timeout`).

A region-constrained flip-flop therefore waits forever when every flip-flop
site in its region is held by clusters placed before it, or sits in a tile
whose clock and set/reset wires serve other control sets: the falling-edge
samples are clocked by `sclk_l` and `sclk_r`, the launch flip-flops by
`clk_bb`. Whether a region fills depends on where global placement put the
surrounding logic, so it changes with the seed and with the size of the
region, which matches every stall seen so far (seed 4 of 867c15d, seed 1 of
the hand run of 29603ff and of this release run; either region alone
passed). Whether the regions were in fact full was not read out of the
placer.

The probe of the packed netlist shows that 7 of the 16 flip-flops take
their D input from a LUT (`bb_toggle`, `mark`, both `restart_toggle`, and
`state`, `eclk_stop`, `div_reset` of the left start-up sequencer), so they
are placed as LUT and flip-flop pairs; the other 9 take their input from a
flip-flop or a clock divider on the M input and are placed alone.

## Tried on the release netlist

Place and route by hand with the flow's nextpnr command, from the
synthesized netlist of the release run of 76c000e, on the two seeds that
have stalled, and then with the locked variant on seeds 2 and 3:

| Floorplan variant | Seed | Legalisation | Result |
|---|---|---|---|
| regions of 76c000e (release run) | 1 | stalled from 21:26:57 | ended by the processor limit |
| regions, and the LUT that drives each flip-flop held too | 1 | left in about a minute | stopped in refinement, not routed |
| same, with the start-up region at its first size (6 x 8 tiles) | 4 | stalled for 25 minutes, stopped | - |
| 16 flip-flops locked to sites, no logic region | 1 | left in about a minute | routed, every clock met |
| 16 flip-flops locked to sites, no logic region | 4 | left in about a minute | routed, every clock met |
| 16 flip-flops locked to sites, no logic region | 2 and 3 | left in about a minute | routed, every clock met |

Holding the driving LUT as well did not prevent the stall. Locking the
cells did: each named flip-flop is bound before placement, at user
strength, to flip-flop 0 of slice A in its own tile, taken from the centre
of its old region outwards, and a flip-flop whose D input comes from a LUT
takes that LUT into LUT 0 of the same slice. The placer treats bound cells
as fixed and never legalises them. Two flip-flops in slices of one tile
failed nextpnr's validity test (different clock or set/reset nets), so the
variant uses one slice per tile; the ten cells of the phase region sit in
ten tiles within two tiles of X63/Y81, and the six of the start-up region
within two tiles of X7/Y49.

| Locked variant | Seed 1 | Seed 4 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `clk_bb` (61.44 MHz) | 75.53 | 70.32 | 74.76 | 70.02 |
| `clk_sys` (100 MHz) | 111.57 | 114.71 | 111.98 | 100.25 |
| `sclk_l`, `sclk_r` (122.94 MHz) | 181.65, 174.73 | 167.28, 174.86 | 175.38, 178.86 | 171.44, 184.23 |
| crossing check, endpoints | 1,290 of 1,290 | 1,290 of 1,290 | 1,290 of 1,290 | 1,290 of 1,290 |
| `clk_bb` to `sclk_l` falling (bound 1.53 ns) | 1.01 | 1.07 | 1.12 | 1.01 |
| `clk_bb` to `sclk_l` rising, DAC cell reset (5.60) | 3.18 | 3.02 | 3.02 | 2.97 |
| `clk_bb` to `sclk_r` falling (3.57) | 1.17 | 1.17 | 1.17 | 1.17 |
| `clk_bb` to `sclk_r` rising (7.64) | 6.19 | 6.24 | 5.99 | 5.29 |
| `sclk_r` to `clk_bb`, PPS group (7.64) | 1.12 | 1.12 | 0.92 | 1.12 |
| registers within 10 % of a clock | none | none | none | 6 on `clk_sys`, worst 9.98 ns |
| router time | 2,064 s | 2,785 s | 2,130 s | 2,485 s |

Seed 3 meets `clk_sys` by 0.25 %. Its six registers within the last tenth
are the network transmit FIFO and capture paths that seed 3 also keeps with
the regions (five registers, worst 9.52 ns, in the release run of 76c000e),
now on a slower route; `flow/near_paths.py` listed them.

The crossing check is the flow's `flow/check_crossings.py` with the flow's
clocks and windows. The placement picture of the locked seed 1 is
runs/2026-12-26-logic-region-stall.png.

## Not done

- The locked variant is not in the flow. The release run of 76c000e was
  already placing with the regions when the cause was found, and a new
  release run does not fit before the end of this work, so the release
  keeps the regions and their known stall.
- On the four seeds of the locked variant only timing, the crossing check
  and the near-path list were read. The I/O register check and the
  floorplan check (which counts regions, and would need the locked sites
  instead) were not run on it.
- The sites are chosen from the register names of this netlist; a
  changed name or a LUT that is part of a larger cluster would need the
  script to refuse, which the variant does only through nextpnr's validity
  test.

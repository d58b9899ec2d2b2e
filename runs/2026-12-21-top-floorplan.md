# First floorplan of the wired exciter_top

## Cause

Review row R11 moves the sideband generator to the upper half and keeps only
the upconverter and FM multipliers of stations 1 and 3 on row 58, because the
lower half has a single multiplier row. The plan also wants each upconverter
next to its DAC bank and the MACs next to their RGMII banks. This run tries
to express that as nextpnr placement constraints and compares one seed with
and without them.

## What was run

The netlist is `make synth` of commit 1f405c8 (every unit but the rate
trackers wired, 45,915 LUT4, 93 DP16KD, 74 MULT18X18D). Both runs used the
flow's command on seed 1, `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--placer static --seed 1` with the committed LPF, one with
`--pre-place constraints/floorplan.py` and one without. The routed netlists
were read with `constraints/check_floorplan.py`.

## Faults found and fixed

The first script put every logic cell of the stations and the MACs into its
region as well (about 53,700 cells). The static placer's global placement
does not see regions, so its strict legalisation then had to pull each cell
back from wherever it had spread it. It was still legalising 45,556 cells
after 25 minutes and was stopped:

```
Info: overlap: COMB=10.6%, FF=4.9%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 45556 cells...
```

The script now constrains only the MULT18X18D and DP16KD cells of the units it
names (138 of the 167 hard blocks) and leaves the logic to follow them. Legalisation then took a few seconds and
the run finished in about 45 minutes on a loaded machine.

```
floorplan: station0         columns   2- 30 rows  2-44: 15 of 24 MULT18X18D,  5 of 12 DP16KD
floorplan: station1_output  columns   2- 63 rows 50-93: 13 of 28 MULT18X18D,  5 of 54 DP16KD
floorplan: sideband         columns  31- 94 rows  2-50: 14 of 56 MULT18X18D, 32 of 56 DP16KD
floorplan: 9 regions set
```

## Results

The check fails on the run without the floorplan, as it must, and passes on
the run with it:

```
FAIL sideband holds its 11 cells (35 outside)
1 passed, 9 failed
```

```
PASS sideband holds its 46 cells (0 outside)
10 passed, 0 failed
```

| Seed 1, routed | Without floorplan | With floorplan |
|---|---|---|
| constrained hard blocks inside their regions | 51 of 138 | 138 of 138 |
| MULT18X18D on row 58 | 38 | 26 (stations 1 and 3 only) |
| `clk_bb` (61.44 MHz) | 65.71 MHz | 66.14 MHz |
| `clk_sys` (100 MHz) | 88.37 MHz, fails | 86.66 MHz, fails |
| `sclk_l` (122.88 MHz) | 173.07 MHz | 180.77 MHz |
| `sclk_r` (122.88 MHz) | 211.69 MHz | 181.23 MHz |
| `clk_tx` (125 MHz) | 168.75 MHz | 148.46 MHz |
| `rxc_main`, `rxc_backup` (125 MHz) | 149.57, 164.26 MHz | 144.22, 164.61 MHz |

Without the floorplan the placer put 14 sideband multipliers, 3 of station 2
and the combiners of stations 1 and 3 on row 58, and left 5 upconverter and
FM multipliers of these two stations elsewhere. With it, row 58 holds exactly
the 13 upconverter and FM multipliers of each of stations 1 and 3.

`clk_sys` fails on both runs. Without the floorplan the worst path runs
through the register bridge's request decoding, with it through the read
decoding of the backup port's counter RAM, from the fabric's address register
(11.54 ns, 2.0 ns of it on one route across 17 columns).

## Not checked

- One seed each, so the timing differences between the two runs say little.
  The flow's four-seed run was not repeated with the floorplan.
- The routed crossings were not bounded for this netlist.
- The rate trackers and the capture buffer were not in the netlist, so their
  regions were not exercised.

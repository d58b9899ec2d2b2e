# Release run of the release 1.1 fixes

`.ci/release` from a clean clone of 867c15d (RTL of 360bdc3) into an empty
build folder, `make -k -j12 release`, started at 17:13:55 UTC on 2026-12-26
on 15 processors. Beside it ran two clean-clone CIs, the place and route
described below and, for its first 40 minutes, the tail of a stopped
release run; the one-minute load was 40 to 115 in its first 149 samples.

When this record was written (20:10 UTC) the run was still in its drift
cases, coverage and netlist runs, so it has no closing line. Its stage log
showed 711 recipes, of which six had failed, all of them stages that read
the committed seed.

## Place and route of 867c15d

Seeds 1, 2 and 3 routed and meet every clock, setup and hold. Seed 4, the
committed seed, did not leave the static placer's strict legalisation:

```
Info: Strict legalising 64149 cells...
```

was its last line for 50 minutes of processor time, while the other seeds
spent about a minute there. It was stopped by hand at 18:17 (status 143),
so every stage that needs the committed seed failed: `timing`,
`crossings`, `iocells`, `check-floorplan`, `placement` and
`iface-figures`, each with the other seeds checked.

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
seed4                -           -           -           -           -               -                 -  FAIL
  seed4: nextpnr exit status 143
seed1            72.83      111.59      175.32      160.03      176.03          162.05            154.32  PASS
seed2            71.27      111.91      179.73      181.26      184.06          158.98            157.98  PASS
seed3            73.76      105.57      167.67      197.01      169.00          151.81            166.69  PASS
```

With the related-clock windows, the crossing check passes 1,290 of 1,290
endpoints on each of seeds 1 to 3. The `clk_tx` to `clk_tx90` pair has no
endpoint, because each `TXC` cell now takes its reset from a synchronizer on
`clk_tx90`.

| Pair, capture edge | Bound (ns) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `clk_bb` to `sclk_l`, falling | 1.53 | 1.49 | 1.24 | 1.12 |
| `clk_bb` to `sclk_l`, rising (DAC cell reset) | 5.60 | 2.82 | 2.75 | 3.34 |
| `clk_bb` to `sclk_r`, falling | 3.57 | 1.13 | 1.28 | 1.17 |
| `clk_bb` to `sclk_r`, rising | 7.64 | 6.31 | 5.07 | 5.10 |
| `sclk_r` to `clk_bb`, rising (PPS group) | 7.64 | 0.94 | 0.92 | 1.02 |

## Which region stalls the legalisation

The committed seed was placed again from the same netlist, up to the end
of its legalisation, with one logic region at a time. With only the phase
region, and with only the left start-up region, seed 4 left the strict
legalisation after about a minute and went on to the annealing refinement.
With both regions at their first size it stalled again. The start-up
region was then widened from 6 x 8 to 12 x 16 tiles (29603ff).

## Place and route of 29603ff on the same netlist

The four seeds were placed and routed by hand with `flow/pnr_seed.sh`,
the limits and the nextpnr command of the flow, from the synthesized
netlist of the release run of 867c15d and the floorplan of 29603ff, from
18:43:47 UTC. The RTL and synthesis are those of the release run, so only
the placement differs. Seed 4 legalised in about a minute and routed, and
seeds 2 and 3 routed. Seed 1 now stalled in its strict legalisation (its
last line from 18:52:16) and was stopped by hand after 26 minutes of
processor time.

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
seed4            73.23      110.85      163.59      176.93      178.73          149.72            169.46  PASS
seed1                -           -           -           -           -               -                 -  FAIL
seed2            71.47      113.44      175.22      182.45      162.42          154.25            147.08  PASS
seed3            67.53      105.01      165.48      157.70      173.61          161.13            150.17  PASS
PASS committed seed meets every clock, setup and hold
PASS 2 of 3 other seeds meet every clock
```

The flow's stages were then run by make on these seeds in a checkout of
65bc077 (the floorplan of 29603ff), with the seed results taken as made:
`timing`, `crossings`, `iocells`, `check-floorplan`, `placement`,
`iface-figures`, `bitstream` and `near-paths`, all with status 0. Seed 1
is listed as not checked in each.

| Check | Seed 4 | Seed 2 | Seed 3 |
|---|---|---|---|
| crossing check, endpoints | 1,290 of 1,290 | 1,290 of 1,290 | 1,290 of 1,290 |
| `clk_bb` to `sclk_l` falling (bound 1.53 ns) | 0.98 | 1.20 | 1.37 |
| `clk_bb` to `sclk_l` rising, DAC cell reset (5.60) | 3.21 | 3.05 | 2.85 |
| `clk_bb` to `sclk_r` falling (3.57) | 0.97 | 1.38 | 1.21 |
| `clk_bb` to `sclk_r` rising (7.64) | 4.24 | 5.23 | 4.72 |
| `sclk_r` to `clk_bb`, PPS group (7.64) | 1.12 | 1.12 | 1.19 |
| I/O registers | 109 of 109 | 109 of 109 | 109 of 109 |
| floorplan check | 15 of 15 regions | 15 of 15 | 15 of 15 |
| registers within 10 % of a clock | none | none | 5 on `clk_sys` (worst 9.52 ns) |

The interface figures of seed 4 give R10, the route from each port's
`TXC` reset synchronizer to its `TXC` cell, as 1.11 to 1.17 ns (main) and
1.16 to 1.22 ns (backup) on `clk_tx90`. The bitstream packed from seed 4.
The placement picture of seed 4 is runs/2026-12-26-release-1.1.1.png. The
committed table of interface figures is still that of release 1.1, because
this seed did not come from a release run.

## Not met or not checked

- The release bar is not met as one target. The committed seed of the
  release run did not place, and in the hand run of 29603ff seed 1 did not
  place. Both stalls are in the static placer's strict legalisation of
  nextpnr 0.11.1 with region-constrained flip-flops, which the release 1.1
  floorplan without logic regions never met.
- The stages that read the committed seed ran on the hand run's seed 4 by
  make, not inside a release run.
- Seed 3 of the hand run keeps five `clk_sys` registers within 10 % of the
  clock (network transmit FIFO and capture crossing paths), so the aim that
  no path comes within a tenth is not met there.
- The two 100 ppm drift cases, coverage, the planted release bug, the image
  netlist in lockstep and the netlist smoke case of the release run had not
  ended when this record was written. By then every out-of-context unit, the
  full-length delay run, the long benches, the measurements, the four-state
  run, the Ethernet unit's netlist and 15 of the 17 release cases had passed,
  `drift-plus` and `drift-minus` (50 of 50 checks each) and `slot-stop-wrap`
  (21 of 21) among them.

## Later

`make release` was run again on 76c000e, with the floorplan of 29603ff, and
passed every stage as one target; its seed 4 is byte for byte the seed 4
of the hand run above (runs/2026-12-26-release-76c000e.md).

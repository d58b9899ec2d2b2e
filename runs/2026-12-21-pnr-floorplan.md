# Whole design with the floorplan regions

The release targets were run again on a copy of commit `7e651b5`, which passes
the regions of `constraints/floorplan.py` to nextpnr with `--pre-place`. The
regions place the multipliers and EBR of each station, of the sideband
generator and of the two MACs, and leave the logic free.

## Result

| Seed | `clk_bb` | `clk_sys` | `sclk_l` | `sclk_r` | `clk_tx` | `rgmii_main_rxc` | `rgmii_backup_rxc` | Verdict |
|---|---|---|---|---|---|---|---|---|
| target | 61.44 | 100.00 | 122.88 | 122.88 | 125.00 | 125.00 | 125.00 | |
| 1 | 67.36 | 95.38 | 172.24 | 173.76 | 155.59 | 165.95 | 193.76 | fail |
| 2 | 67.04 | 102.62 | 186.60 | 182.82 | 141.18 | 147.91 | 171.73 | pass |
| 3 | 69.93 | 95.57 | 178.76 | 184.47 | 149.30 | 145.77 | 171.35 | fail |
| 4 | 69.26 | 94.33 | 172.15 | 180.86 | 143.51 | 166.00 | 181.16 | fail |

```
FAIL committed seed misses timing
PASS 1 of 3 other seeds meet every clock
```

No seed reported a hold violation. The whole run took 39 min 27 s of wall
time, and one nextpnr used 1.9 GB at most.

| Worst seed of four | Without regions (`b724525`) | With regions (`7e651b5`) |
|---|---|---|
| `clk_bb` | 59.83 MHz | 67.04 MHz |
| `clk_sys` | 88.45 MHz | 94.33 MHz |
| `sclk_l` | 147.45 MHz | 172.15 MHz |
| seeds meeting every clock | 0 of 4 | 1 of 4 |

The RTL also changed between the two commits, so the gain is not the
floorplan's alone.

## Cause of the remaining failure

`clk_sys` now fails on a path from the register bridge into the read enable of
the main receive FIFO's block RAM, 10.48 ns with 8.21 ns of it in routing:

```
Info:   clk-to-q  0.40  0.40 Source u_bridge.state_TRELLIS_FF_Q_3.Q
Info:      setup  0.26  10.48 Source u_net.u_core.u_main.u_rx_fifo.u_ram.memory.0.2.CEB
Info: 2.27 ns logic, 8.21 ns routing
```

The bridge sits near the middle and the FIFO's EBR in the left MAC region, so a
register on the ready between them is the likely fix. It belongs to the
Ethernet and scheduler units.

## Placement

The multipliers landed as the plan gives them: the sideband generator on R10
(11) and R34 (3), stations 0 and 2 on R10 and R34 of their sides, stations 1
and 3 with 13 each on R58 and the 2 of each combiner on R34. The crossing check
of seed 1 found 613 crossings, of which the same 81 held-data transfers of
`regbridge_bbr` are unlisted under their present names.

## Not checked

The bitstream was not written, because the committed seed fails. Seed 2 shows
that the design can close with this floorplan, but a release needs seed 1.

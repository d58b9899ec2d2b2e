# Release run with timing-driven rip-up

The release targets were run on a copy of commit `bbc4b92`, the first with
`--tmg-ripup` in the place-and-route command, with the floorplan regions and
with the RTL of the units as committed at that time.

## Result

| Stage | Result |
|---|---|
| synthesis | 44,830 LUT sites, 33,758 registers, 93 DP16KD, 74 MULT18X18D in 486 s |
| four seeds side by side | every seed meets every clock, setup and hold |
| bitstream | `build/flow/exciter.bit` packed from seed 1 |
| crossings, seed 1 | 611 within bounds, 2 unlisted |
| whole release run | 44 min 25 s, 1.9 GB at most for one nextpnr |

| Seed | `clk_bb` | `clk_sys` | `sclk_l` | `sclk_r` | `clk_tx` | `rgmii_main_rxc` | `rgmii_backup_rxc` |
|---|---|---|---|---|---|---|---|
| target | 61.44 | 100.00 | 122.88 | 122.88 | 125.00 | 125.00 | 125.00 |
| 1 | 75.80 | 111.76 | 144.51 | 167.48 | 149.86 | 176.55 | 175.53 |
| 2 | 77.57 | 104.35 | 158.35 | 177.87 | 161.73 | 165.34 | 188.75 |
| 3 | 69.84 | 100.53 | 168.04 | 181.65 | 146.26 | 155.21 | 160.10 |
| 4 | 75.37 | 107.28 | 157.48 | 164.10 | 146.43 | 164.55 | 172.92 |

```
PASS committed seed meets every clock, setup and hold
PASS 3 of 3 other seeds meet every clock
bitstream: build/flow/exciter.bit from seed 1
```

| Seeds meeting every clock | Before (`7e651b5`, router1) | After (`bbc4b92`, `--tmg-ripup`) |
|---|---|---|
| committed seed | fail (`clk_sys` 95.38 MHz) | pass (`clk_sys` 111.76 MHz) |
| other seeds | 1 of 3 | 3 of 3 |

The RTL of the register bridge and the scheduler also changed between the two
commits, so the gain is not the router's alone.

## Crossings

The register bridge now names its held registers `xfer_hold_*`, and 296
held-data crossings are listed. Two endpoints remain unlisted:

```
FAIL UNLISTED clk_bb -> clk_sys: u_bbr.err_TRELLIS_FF_Q_DI_LUT4_Z_B[0] -> u_bbr.err_TRELLIS_FF_Q.DI arrival 4.38 ns (no allowed kind)
```

They are the error flag of the response. Synthesis merged `xfer_hold_err`
into logic and left its register under a generated name, so the checker cannot
see that it is held data. Its arrival of 4.38 ns is well inside one `clk_sys`
period. The checker now judges a crossing by the launching clock's registers
alone, which took the bridge's own `busy` and timer registers out of this
list. The flag should be registered under its `xfer_hold` name, or loaded with
a plain enable, so that the name survives.

## Not checked

The crossing check of the release fails on the two endpoints above, so
`make release` does not pass yet. The bitstream was packed but not loaded on a
board, which the project does not have.

# Place and route of one seed with the configuration mirror

`make synth pack` and `make build/flow/pnr/seed1/status` ran on commit
f24ad60, with the flow settings of the head. Only the committed seed (1) was
placed and routed, because the machine ran at a load average near 38. The
timing judge and the crossing check were then run directly on that seed with
the clock and related-clock lists of `mk/area-flow.mk`.

## Result

```
seed1   clk_bb 63.42  clk_sys 108.45  sclk_l 165.18  sclk_r 197.20  clk_tx 148.68  rxc 162.28, 171.29  PASS
PASS committed seed meets every clock, setup and hold
FAIL only one seed was run
synchronizer  clk_bb  clk_sys  1.43  9.50  cfg_loaded -> u_cfg_mirror.u_loaded.sync_stage_TRELLIS_FF_Q.M
held data     clk_sys clk_bb   1.66 15.78  u_bbr.xfer_hold_wdata[12] -> u_bbr.bbr_wdata_TRELLIS_FF_Q_12.M
614 passed, 2 failed
```

| Item | Head (27772f0, seed 1) | With the mirror (seed 1) |
|---|---|---|
| LUT4 after synthesis | 44,881 | 45,133 |
| DP16KD | 93 | 94 |
| `clk_bb` | 75.05 MHz | 63.42 MHz |
| `clk_sys` | 105.51 MHz | 108.45 MHz |
| crossing endpoints inside their bounds | 611 of 613 | 614 of 616 |

The `cfg_loaded` synchronizer is listed with a routed arrival of 1.43 ns, and
the reset-free `bbr_` fields stay held-data crossings from `xfer_hold_*`. The
two unlisted endpoints are the bridge's response error flag, as before.

`clk_bb` lost 11.6 MHz on seed 1. Its worst path is now inside the scheduler
(`u_scheduler.u_stream` to the `audio_arm_en` reset, 3.20 ns logic and 12.57
ns routing), not in the mirror, whose only `clk_bb` logic is `cfg_commit`. The
placement moved with the added EBR and logic. The seed still meets 61.44 MHz,
with 3 % to spare.

## Seeds 2 to 4

Seeds 2 to 4 ran afterwards on the netlist of f24ad60, whose only change
against seed 1's is a comment in `cfg_mirror`. The timing judge over all four:

```
seed1   63.42  108.45  165.18  197.20  148.68  162.28  171.29  PASS
seed2   69.52  109.82  150.99  187.79  147.25  156.67  186.29  PASS
seed3   71.96  104.40  168.58  187.48  165.81  161.55  171.03  PASS
seed4   69.28  100.59  155.91  192.90  148.28  160.26  173.55  PASS
PASS committed seed meets every clock, setup and hold
PASS 3 of 3 other seeds meet every clock
```

(columns `clk_bb`, `clk_sys`, `sclk_l`, `sclk_r`, `clk_tx`, `rgmii_main_rxc`,
`rgmii_backup_rxc` in MHz)

| Item | Head (27772f0), worst of four seeds | With the mirror, worst of four seeds |
|---|---|---|
| `clk_bb` | 71.07 MHz | 63.42 MHz (seed 1) |
| `clk_sys` | 103.43 MHz | 100.59 MHz (seed 4) |

The worst `clk_sys` path of seed 4 runs inside the main port's transmit FIFO
(`u_tx_fifo.w_alive` to its RAM, 1.29 ns logic and 8.65 ns routing), not
through the mirror. Both margins are smaller than the head's, so a later
change on either clock has less room.

The first attempt at seed 2 read the netlist while three synthesis runs
wrote it side by side and failed to parse it. It was run again alone.

## Not checked

The `make timing` and `make crossings` targets were not run as such, no
bitstream was packed from this routing, and the crossing check ran on seed 1
only.

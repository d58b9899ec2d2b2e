# First place and route of the whole design

The release targets were run on a copy of commit `b724525`, the first commit
with the four station chains, the sideband generator, the scheduler, the
register bridge and both Ethernet ports in `exciter_top`. The run used no
floorplan, because the flow did not pass `constraints/floorplan.py` to
nextpnr until the next commit.

## Result

| Stage | Result |
|---|---|
| synthesis | 44,874 LUT sites, 33,985 registers, 93 DP16KD, 74 MULT18X18D, 156 pins, in 408 s and 1.3 GB |
| share of the plan | above half of the planned LUTs, EBR and multipliers, so the release check passes |
| pack | 48,641 TRELLIS_COMB (58 %) |
| four seeds side by side | 33 min, 1.9 GB at most for one nextpnr |
| whole release run | 39 min 51 s of wall time |
| timing judge | fails on every seed |

| Seed | `clk_bb` | `clk_sys` | `sclk_l` | `sclk_r` | `clk_tx` | `rgmii_main_rxc` | `rgmii_backup_rxc` |
|---|---|---|---|---|---|---|---|
| target | 61.44 | 100.00 | 122.88 | 122.88 | 125.00 | 125.00 | 125.00 |
| 1 | 60.94 | 93.06 | 158.65 | 220.17 | 151.65 | 172.21 | 147.10 |
| 2 | 59.83 | 92.82 | 151.45 | 216.08 | 148.70 | 157.53 | 158.13 |
| 3 | 63.83 | 88.45 | 155.18 | 222.62 | 152.67 | 147.91 | 159.21 |
| 4 | 65.41 | 90.19 | 147.45 | 266.67 | 156.27 | 150.13 | 156.18 |

No seed reported a hold violation.

## Cause

`clk_sys` fails in the register bridge. On seed 1 its worst path runs 10.75 ns
from the session floor register through a carry chain of the sequence-window
compare into the bridge state:

```
Info:   clk-to-q  0.40  0.40 Source u_bridge.floor_TRELLIS_FF_Q.Q
Info:    routing  0.94 10.45 Net u_bridge.action_TRELLIS_FF_Q_DI_LUT4_Z_1_C[2] (107,23)
Info:      setup  0.00 10.75 Source u_bridge.state_TRELLIS_FF_Q_10.DI
```

`clk_bb` fails on two seeds in a path of 16.41 ns from the time base into the
early and late test of the stream scheduler:

```
Info:   clk-to-q  0.40  0.40 Source u_time_base.edge_in_window_TRELLIS_FF_DI_Q_LUT4_B_Z_CCU2C_S1_COUT...
Info:    routing  1.74 16.11 Net u_scheduler.u_stream.accepted_LUT4_C_D_LUT4_C_Z_LUT4_Z_C_LUT4_B_Z_LUT4_C_Z[2] (87,81)
Info:      setup  0.00 16.41 Source u_scheduler.u_stream.heard_TRELLIS_FF_Q_4.DI
```

Both are paths of the units, not of the flow. They go to the owners of the
register bridge and the scheduler, who can register the compares.

## Crossings

The crossing check on seed 1 read a detailed report of 24 MB and a routed
netlist of 183 MB in 93 s and found 584 crossings: 50 synchronizer, 134 gray,
60 reset, 217 held data, 38 related, 4 clock control and 81 unlisted. Every
unlisted one is a held-data transfer of `regbridge_bbr`, whose registers are
named `hold_we`, `hold_addr`, `hold_wdata`, `resp_err` and `resp_rdata`
instead of the `xfer_hold` prefix. The checker now takes any name that begins
with `xfer_hold`, so renaming those registers is enough. The tightest listed
crossing is the `clk_bb` reset of the DAC output cells of the left side at
6.04 ns against a bound of 7.64 ns.

## Fix in the flow

| Item | Before | After |
|---|---|---|
| floorplan | not applied | `constraints/floorplan.py` passed with `--pre-place` |
| held-data names | `xfer_hold` only | any name that begins with `xfer_hold` |
| hard rows in the picture | hidden under cells | drawn as lines over the cells |

## Not checked

No bitstream was written, because timing failed and the bitstream target
follows the timing judge. The run with the floorplan has not been made.
The multipliers landed as follows on seed 1 without a floorplan: the sideband
generator took 12 on R58 left, not the rows R10 and R34 that the plan gives it.

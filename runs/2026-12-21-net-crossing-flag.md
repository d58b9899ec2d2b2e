# Error flag of the clk_bb register crossing

## Cause

The crossing check of the routed design failed on two endpoints, both the
`err` flop of `regbridge_bbr` on `clk_sys`. Its data comes from the flag
`xfer_hold_err` on `clk_bb`, which is written only while the request and
acknowledge toggles agree and is therefore stable when `clk_sys` samples it.
The check accepts such a path as held data only when every launching flop is
named `xfer_hold...`, and synthesis had renamed this one.

Synthesis of `regbridge_bbr` alone shows the same loss, so the whole design
is not needed to reproduce it. Selecting the net after each label of
`synth_ecp5` shows that it goes in `map_luts`, the abc9 LUT mapping, where
the flop is already a TRELLIS_FF with `Q` on `xfer_hold_err`. After the step
its output is a new net:

```
before map_luts  cell TRELLIS_FF  connect \Q \xfer_hold_err
after            err_TRELLIS_FF_Q_DI_LUT4_Z_B_TRELLIS_FF_Q ['err_TRELLIS_FF_Q_DI_LUT4_Z_B']
```

`xfer_hold_rdata`, which has the same structure, kept its name.

## Fix

`xfer_hold_err` carries a `keep` attribute. Synthesis of the module alone
then gives `xfer_hold_err_TRELLIS_FF_Q` with `Q` on `xfer_hold_err`, and in
the synthesized whole design the `clk_bb` source of `u_bbr.err_TRELLIS_FF_Q`
is `u_bbr.xfer_hold_err`.

## Results

`make synth` and place and route of seed 1 (`build/flow/pnr/seed1/status`,
the flow's own command) ran on the RTL of `f35ad20` with the keep attribute,
which is the `regbridge_bbr` of `a90656d`. The crossing check and the timing
judge then ran with the clocks and related pairs of the flow.

```
crossings: 613 crossing endpoints, 82460 same-clock, 12 pin endpoints
crossings:   298 held data
held data   clk_bb   clk_sys   1.61   9.50  u_bbr.xfer_hold_err -> u_bbr.err_TRELLIS_FF_Q.DI
held data   clk_bb   clk_sys   4.91   9.50  u_bbr.xfer_hold_err -> u_bbr.err_TRELLIS_FF_Q.DI
613 passed, 0 failed
PASS committed seed meets every clock, setup and hold
```

| Item | Head run (`27772f0`) | This run |
|---|---|---|
| crossing endpoints listed and bounded | 611 of 613 | 613 of 613 |
| `xfer_hold_err` endpoints | unlisted, 2.02 and 4.11 ns | held data, 1.61 and 4.91 ns against 9.50 ns |
| seed 1 `clk_bb` | 75.05 MHz | 63.12 MHz (61.44) |
| seed 1 `clk_sys` | 105.51 MHz | 114.40 MHz (100) |
| seed 1 `sclk_l`, `sclk_r` | 162.60, 183.89 MHz | 159.74, 170.47 MHz (122.88) |
| seed 1 `clk_tx`, both `rxc` | 145.10, 168.07, 170.82 MHz | 145.58, 152.30, 173.82 MHz (125) |

The RTL of this run differs from the head run by the commits in between on
the main branch, so the `clk_bb` figure is not a result of the keep
attribute. The run took 66 min on a machine with a load of about 45.

## Not checked

Only seed 1 was placed and routed, so the timing judge also reports that one
seed was run and the release rule of one more passing seed is not shown. The
reply framer queue and the time base change that landed after `f35ad20` were
not placed and routed. They add no crossing, and the queue is distributed RAM
on `clk_sys`.

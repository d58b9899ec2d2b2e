# Control unit out of context

`make ooc-ctl` synthesizes `ctl_unit` (control block, clock and PPS monitors,
capture buffer) with Yosys 0.69 (`read_slang`, `synth_ecp5`) and places and
routes it with nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8
--placer static --out-of-context`), seeds 1 to 3 side by side through
`flow/ooc/common.py`. The targets are a third above each clock: `clk_sys`
133 MHz, `clk_bb` 82 MHz (the capture write side and the `clk_bb` monitor
half), `sclk_l` and `sclk_r` 164 MHz, `clk_tx` and both receive clocks
167 MHz. The last five clocks carry only the Gray counters of the monitors.

## First run, RTL of d250c32

```
seed         clk_sys        clk_bb        sclk_l        sclk_r        clk_tx      rxc_main    rxc_backup  verdict
1             140.59        171.12        316.36        302.57        331.35        320.00        323.00  PASS
2             140.53        169.23        311.14        330.69        322.68        317.56        326.69  PASS
3             140.21        174.73        321.75        327.55        320.10        307.03        323.83  PASS
```

Every seed met its targets, but with 5 % to spare on `clk_sys`. The worst
path of seed 3 started at the capture buffer's DP16KD output:

```
Info:   clk-to-q  4.26  4.26 Source u_capture.g_bank[1].u_ram.memory.0.2.DOB7
Info:    routing  0.86  5.13 Net u_capture.bank_data[61] (53,46) -> (55,45)
Info:    routing  1.53  6.83 Net u_capture.read_word_TRELLIS_FF_Q_DI_LUT4_Z_29_D[2] (55,45) -> (55,24)
Info: 4.62 ns logic, 2.51 ns routing
```

The EBR's clock-to-out without its output register is 4.26 ns, and the bank
select then crossed 21 rows to the read register. In the full design the
banks sit in EBR rows R70 and R82, farther from the register logic, so this
margin would not hold.

## Fix

The six bank outputs are registered on `clk_sys` before the bank select, and a
DATA read waits three settled cycles instead of two (commit 50fbf43). This
adds 216 flip-flops and no LUT. The read answer is one cycle later, which the
interface leaves free.

## Final run, RTL of 50fbf43

```
seed         clk_sys        clk_bb        sclk_l        sclk_r        clk_tx      rxc_main    rxc_backup  verdict
1             166.31        178.44        320.72        319.39        323.00        309.50        314.76  PASS
2             170.85        179.79        319.39        314.27        311.72        329.49        315.46  PASS
3             169.66        176.18        318.98        321.75        313.48        327.55        330.91  PASS
3 passed, 0 failed
```

The worst `clk_sys` path now runs from a monitor's decoded Gray count through
the window difference into the range compare (1.49 ns logic, 4.12 ns
routing).

## Shared judge, RTL of 89031d6 and of the final commit

The monitors still took 1,970 LUT sites alone. The six clocks that `clk_sys`
measures each had their own Gray decoder, window judge (a 16-bit difference
and two 16-bit range compares) and fault counter, which all work once per
window of 16,384 cycles. They now cross as raw Gray bits through one
`sync_bit` per bit, are sampled together at the window end and are decoded,
judged and counted one at a time by one shared judge (89031d6). This took the
monitors to 1,020 LUT4 and 225 CCU2C. The shared path from the index through
the six-way select and the decoder into the difference then set `clk_sys` at
143.47 MHz on seed 3:

```
Info: Critical path report for clock 'clk_sys' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_monitor.judging_TRELLIS_FF_DI_Q_..._TRELLIS_FF_Q.Q
Info: 1.80 ns logic, 5.17 ns routing
```

The selected Gray word is now registered before the decoder, so results
follow the window end by 3 to 9 cycles.

```
seed         clk_sys        clk_bb        sclk_l        sclk_r        clk_tx      rxc_main    rxc_backup  verdict
1             152.91        172.77        313.48        323.83        315.86        309.31        330.36  PASS
2             158.86        170.27        311.72        311.72        324.25        307.22        327.55  PASS
3             157.21        170.18        311.72        308.26        303.58        312.30        330.36  PASS
3 passed, 0 failed
```

## Final run

The capture now waits for its input registers to refill before a trigger and
resets its command crossing when a command times out, and every window judge
waits four cycles after the window end (smoke run record
2026-12-21-ctl-smoke). The final RTL gives:

```
seed         clk_sys        clk_bb        sclk_l        sclk_r        clk_tx      rxc_main    rxc_backup  verdict
1             150.56        185.56        330.69        321.65        315.96        317.26        327.55  PASS
2             156.99        182.18        319.69        352.24        326.58        311.72        317.56  PASS
3             157.04        185.39        326.58        308.74        320.31        320.82        308.64  PASS
3 passed, 0 failed
```

## Before and after

LUT sites are LUT4 + 2 x CCU2C from synthesis, as in the other unit records.

| Run | `clk_sys` (lowest seed) | `clk_bb` (lowest seed) | LUT4 | CCU2C | LUT sites | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| d250c32 | 140.21 MHz | 169.23 MHz | 2,791 | 409 | 3,609 | 3,827 | 2,844 | 24 |
| 50fbf43 | 166.31 MHz | 176.18 MHz | 2,560 | 409 | 3,378 | 3,596 | 3,063 | 24 |
| 89031d6, shared judge | 143.47 MHz | 168.12 MHz | 2,284 | 265 | 2,814 | 2,952 | 3,108 | 24 |
| Shared judge with the select registered (93b3ddf) | 152.91 MHz | 170.18 MHz | 2,218 | 265 | 2,748 | 2,886 | 3,128 | 24 |
| Capture fill wait and command abandon, judges four cycles late (final) | 150.56 MHz | 182.18 MHz | 2,284 | 265 | 2,814 | 2,952 | 3,166 | 24 |
| Plan | 133 MHz | 82 MHz | | | 2,600 | | | 24 |

The 24 DP16KD match the plan. Every one is in the 2,048 x 9 shape, four per
bank of 2,048 words. The final LUT count is 214 LUT sites (8.2 %) over the
plan's 2,600. Synthesized alone at 93b3ddf, the capture buffer takes 1,275 LUT4 and 35
CCU2C, mostly the 16-way selection of 37 bits, the 58-bit trigger compare, the
bank select and the register read. The monitors take 1,020 LUT4 and 225 CCU2C
and the control block 195 LUT4 and 5 CCU2C.

## Not done

The remaining overrun is not fixed. A place and route of the whole design
with the unit (RTL of 89031d6, seed 1, the flow's settings and floorplan) was
started to run the crossing check on the unit's crossings. Under a machine
load of about 40 the router had not converged after 55 minutes (overuse
between 120 and 730 wires over the last 10,000 iterations), and it was
stopped without a result. Its placement used 117 of 208 DP16KD and 51,808
TRELLIS_COMB. The crossing check has therefore not judged the unit's
crossings, including the reset of the command crossing added after 89031d6.
The unit has not been timed in the full design with a floorplan region of its own, and the capture buffer's EBR are
not yet constrained to rows R70 and R82 as the architecture places them.

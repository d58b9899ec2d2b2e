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

## Before and after

LUT sites are LUT4 + 2 x CCU2C from synthesis, as in the other unit records.

| Run | `clk_sys` (lowest seed) | `clk_bb` (lowest seed) | LUT4 | CCU2C | LUT sites | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| d250c32 | 140.21 MHz | 169.23 MHz | 2,791 | 409 | 3,609 | 3,827 | 2,844 | 24 |
| 50fbf43 | 166.31 MHz | 176.18 MHz | 2,560 | 409 | 3,378 | 3,596 | 3,063 | 24 |
| Plan | 133 MHz | 82 MHz | | | 2,600 | | | 24 |

The 24 DP16KD match the plan. Every one is in the 2,048 x 9 shape, four per
bank of 2,048 words. The LUT count is 778 LUT sites (30 %) over the plan's
2,600. Synthesized alone, the monitors take 1,224 LUT4 and 373 CCU2C: seven
16-bit Gray counters with their decoders, seven window judges with a 16-bit
difference and two range compares each, fourteen saturating 16-bit counters
and the 136-bit snapshot crossing. The capture buffer takes 1,363 LUT4 before
the fix, mostly the 16-way selection of 37 bits, the 58-bit trigger compare,
the bank select and the register read. The control block takes 195 LUT4.

## Not done

The overrun is not fixed. Sharing one window judge and one fault counter
between the six clocks that `clk_sys` measures would save an estimated 200
LUT sites, which was not tried. The unit has not been timed in the full
design with its floorplan region.

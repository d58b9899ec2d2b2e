# Delay path: smoke run of dly_top

A short Verilator run (`--binary --timing`) drove `dly_top` with the short
second of 655,360 ticks, studio samples answered 3 to 6 cycles after each
pull, and a plain pipelined SRAM model that drives a read word from 3.0 ns
after edge k + 1 to 1.5 ns after edge k + 2 of `sram_clk`. The bench and its
SRAM model are local files, not committed, because the unit testbench and
`sim/sram/sram_model.sv` are written separately from the specification. This
run only shows that the path works end to end, and it is not a verification
of the specification.

Each full-gain output was compared with the rate tracker's own sample of
period a - D, read from inside the design. The SRAM model counted contention
against the controller's drive, X on its controls while selected and X on
write data.

## Sequence and results

Stations 0 to 3 started with D = 0, 5, 100 and 500,000 (stored as 480,000).
After 300 periods `clk_sys` was held in reset for 20 periods, and later
station 1 was set from D = 5 to D = 20 while on air. At the end the test port
wrote 0x9DEADBEEF to word 0x1ABCDE and read it back.

```
station 0: outputs 586 checked 502 mismatched 0 late 0 stale 0 unwritten 19 missed 19 status 000 active 0 gain 48
station 1: outputs 586 checked 392 mismatched 0 late 5 stale 0 unwritten 24 missed 19 status 000 active 20 gain 48
station 2: outputs 586 checked 365 mismatched 0 late 19 stale 0 unwritten 119 missed 19 status 000 active 100 gain 48
station 3: outputs 586 checked 0 mismatched 0 late 0 stale 0 unwritten 586 missed 19 status 101 active 480000 gain 0
test read low deadbeef
test read high 00000009
SRAM reg 04 = 1875
SRAM reg 08 = 12
smoke: sram model errors 0 reads 1576 writes 2274
smoke: 0 errors
```

| Station | D | Full-gain outputs compared | Mismatches | Late | Unwritten | Missed |
|---|---|---|---|---|---|---|
| 0 | 0 | 502 | 0 | 0 | 19 | 19 |
| 1 | 5, then 20 | 392 | 0 | 5 | 24 | 19 |
| 2 | 100 | 365 | 0 | 19 | 119 | 19 |
| 3 | 480,000 | 0 | 0 | 0 | 586 | 19 |

The counts follow the rules of the specification. The `clk_sys` reset cost 19
missed writes on every station. Station 0 (D = 0) could send no read in those
periods, and its verdicts were unwritten because each missed write entered the
hole before its own verdict. Station 1 read words written before the reset in
the first five periods of it, which ended late, and met the hole five periods
later. Station 2 met the hole 100 periods later. The unwritten counts include
the D periods after the start. Station 1's change from 5 to 20 did not restart
the line.

In undisturbed periods the write of station 0 was acknowledged between ticks
656 and 659 and the read word arrived between ticks 669 and 672, against the
deadline at tick 1,208. The latest acknowledgement of the run, at tick 929,
came in the period in which the crossing reopened after the reset.
`SRAM_WAIT_MAX` read 12 cycles. These figures are from the build that takes
the read word at edge k + 2 (run `2026-12-21-dly-read-timing`).

## Period number at the image's second

A second local run drove `dly_timer` alone with TICKS_PER_SECOND =
61,440,000, because the short second of the benches has 512 periods per
second and makes the start product trivial. For 200 start seconds, 0 and
2^32 - 1 among them, the period number three periods and 700 ticks after
`time_start` was (S0 x 48,000 + 3) mod 2^19 and the phase 701 in every case
(`timer: 200 checks, 0 errors`). The same run with the expected number off by
one reported 200 errors.

## A check seen to fail

An earlier build registered the product as `21'(a * b >>> 15)`, which
truncated the multiplication to 21 bits before the shift. The comparison
reported 1,259 mismatches on the same run, so the check does catch a wrong
output.

## Not checked

Outputs below full gain were not compared with the ramp, the stale-tag path
was not exercised (stale 0), a `clk_bb` reset alone and an access in the first
cycle after each reset were not run, and the SRAM model checked no setup or
hold time. These are left to the unit testbench, which is written from the
specification and was not run here.

# Delay line: hole kept until no delay can reach it

## Cause

The listed miss `hole_then_longer` raised the delay of station 0 after a
`clk_sys` reset of 9,000 ticks had left a hole of 7 missed writes and the
reads had passed it. The line had emptied the hole as soon as the read index
reached `hole_high`, so the longer delay moved the reads back over the missed
words and the line played whatever the SRAM held there (the bench fills it
with random data at power-up).

## Fix

`dly_line` now empties the hole only after the verdict of the first period
that is more than 480,000 periods past `hole_high`. That is the largest delay
that `DLY_DELAY` stores, so no read can reach the missed words again. The
cost is one 20-bit compare against a constant, and `DLY_STATUS` [2] stays set
for 10 s after the last missed write. The bench reference follows the same
rule, and the case moved from the listed misses to the CI cases.

Both runs below use the bench of this commit. The old RTL was built from the
previous `dly_line.sv` in a scratch copy.

```
tb_dly: hole_then_longer: period 1825: rst_sys for 9000 ticks
tb_dly: hole_then_longer: tick 3073216 (period 2400, phase 1216): station 0 output 451 211, reference 0 0 (of 1), gain 0, delay 574
tb_dly: hole_then_longer FAILED in 11 s (rerun with +seed=20448)
```

```
tb_dly: hole_then_longer: period 2552: station 0 at the end: DLY_LATE 7 (reference 7) DLY_UNWRITTEN 513 (reference 513) DLY_MISSED 7 (reference 7) DLY_ACTIVE 574
tb_dly: hole_then_longer passed in 23 s (rerun with +seed=42343)
```

| `make test-dly-unit` | Before | After |
|---|---|---|
| CI cases | 7 of 7 pass | 8 of 8 pass, with `hole_then_longer` |
| Planted case `wrong_delay` | caught | caught |
| Listed misses | `hole_then_longer` fails as listed | none |
| `hole_then_longer`, station 0 | plays random SRAM words from period 2400 | 6 more unwritten verdicts than the other stations, muted |

`make lint-dly` (Verilator `-Wall`) passes. The whole `make test-dly-unit`
took 2 min 40 s on a loaded machine.

## Not run

The full-length case (`make test-dly-full`) and the S1 case at 100 short
seconds were not rerun. Synthesis and out-of-context timing of the path were
not rerun for the extra compare. The C++ chain model does not yet hold the
delay line's unwritten set and was not changed.

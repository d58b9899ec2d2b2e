# Delay line: line start moved past an emptied hole

## Cause

The listed miss `hole_then_longer` raised the delay of station 0 after a
`clk_sys` reset of 9,000 ticks had left a hole of 7 missed writes and the
reads had passed it. The line emptied the hole as soon as the read index
reached `hole_high` and kept nothing of it, so the longer delay moved the
reads back over the missed words and the line played whatever the SRAM held
there (the bench fills it with random data at power-up).

## Fix

When `dly_line` empties the hole, it now also moves the line start L to
`hole_high` + 1. Every read at or below the former hole is then unwritten,
whatever the delay, and L ages out past 480,000 periods like the start after
a restart. The change is one more assignment of the existing age register
`elapsed`, and the bench reference keeps the same floor.

A first version kept the hole until it was more than 480,000 periods old. It
passed the same unit cases, but two misses up to 10 s apart then joined into
one hole and muted every good word between them, against up to D before.
It was committed (3f4a3b6) and is replaced by this change.

The old RTL, built in a scratch copy with the bench of this change, fails on
the unwritten words:

```
tb_dly: hole_then_longer: period 1825: rst_sys for 9000 ticks
tb_dly: hole_then_longer: tick 3073216 (period 2400, phase 1216): station 0 output 368 -675, reference 0 0 (of 1), gain 0, delay 574
0 passed, 1 failed
```

The new RTL passes:

```
tb_dly: hole_then_longer: period 2552: station 0 at the end: DLY_LATE 7 (reference 7) DLY_UNWRITTEN 513 (reference 513) DLY_MISSED 7 (reference 7) DLY_ACTIVE 574
tb_dly: hole_then_longer passed in 11 s (rerun with +seed=15067)
8 passed, 0 failed
```

| `make test-dly-unit` | Before | After |
|---|---|---|
| CI cases | 7 of 7 pass | 8 of 8 pass, with `hole_then_longer` |
| Planted case `wrong_delay` | caught | caught |
| Listed misses | `hole_then_longer` fails as listed | none |
| `hole_then_longer`, station 0 | plays random SRAM words from period 2400 | 6 more unwritten verdicts than the other stations, muted |
| `make synth-dly`, whole `dly_top` | 10,437 LUT, 7,127 FF, 8 DP16KD, 16 MULT18X18D | 10,405 LUT, 7,127 FF, 8 DP16KD, 16 MULT18X18D |

The before column was synthesized from d778811 in the scratch copy and
equals the figure in runs/2026-12-21-dly-ooc.md. The first version
synthesized to 10,488 LUT.

`make lint-dly` (Verilator `-Wall`) passes. The whole `make test-dly-unit`
took 1 min 41 s on a loaded machine.

## Not run

The full-length case (`make test-dly-full`), the S1 case at 100 short
seconds (`make test-dly-s1`) and the out-of-context timing of the path were
not rerun. The C++ chain model does not yet hold the delay line's unwritten
set and was not changed.

# Delay path: full-length run at the image's second

`make test-dly-full` (release) builds the delay-path bench of
runs/2026-12-21-dly-unit-bench.md with `TICKS_PER_SECOND` = 61,440,000 and
runs the case `full` of `tests/cases/dly/release.txt`. All four stations run
at D = 480,000 samples (10 s) for 11.2 s of station time, with `clk_bb` at
16.276 ns, `clk_sys` at 10 ns and the SRAM model on the pins. The bench reads
SRAM_ACCESSES at every whole second of station time and once more one second
after the first period in which every line reads written words, and compares
every output word of every station with the reference.

The run was made on the merge of dly-rtl ff5cc93 into this branch (586fe15,
bench as of eca909d), with SRAM seed 55925, `clk_bb` phase 4,883 ps and
`clk_sys` phase 7,473 ps. It took 3,827 s (64 min) of wall time for 11.2 s of
station time, on a machine with a load average between 35 and 55 on 15
cores, which is about 340 s of wall time for each second.

## Cause and fix

Nothing had to be fixed for this run. A first start against dly-rtl 034073b,
with a copy of the SRAM model at the superseded read timing, was stopped once
ff5cc93 took the read word at the corrected time (see the unit-bench record),
because its figures would not have belonged to the committed model. Before
the run the case was changed to measure one whole second after the lines
became full, because at 11.2 s the last whole second of station time still
holds the period before the first read.

## Report lines

```
tb_dly: full: period 144000: second 1: SRAM_ACCESSES grew by 191996, 377 s wall time
tb_dly: full: period 192000: second 2: SRAM_ACCESSES grew by 192000, 827 s wall time
tb_dly: full: period 576000: second 10: SRAM_ACCESSES grew by 192000, 3422 s wall time
tb_dly: full: period 624000: second 11: SRAM_ACCESSES grew by 383996, 3753 s wall time
tb_dly: full: period 624003: SRAM_ACCESSES grew by 384000 in the second after every line became full
tb_dly: full: period 633600: station 0: 537599 outputs, 480019 muted, 57599 at a gain above 0
tb_dly: full: period 633600: station 0 at the end: DLY_LATE 0 (reference 0) DLY_UNWRITTEN 21248 (reference 480000) DLY_MISSED 0 (reference 0) DLY_ACTIVE 480000
tb_dly: full: period 633600: SRAM model at the end: 230396 reads, 2150397 writes, 0 errors
tb_dly: full: station 0: 537599 outputs compared, 480019 muted, 0 ambiguous, at most 1 reference states
tb_dly: full passed in 3827 s (rerun with +seed=55925)
```

## Results

| Quantity | Expected | Seen |
|---|---|---|
| SRAM_ACCESSES, seconds 2 to 10 of station time | 192,000 (four writes per period, no read of unwritten words) | 192,000 each, 191,996 in the first second, which has no write in the start period |
| SRAM_ACCESSES, second 11 | 383,996 (the first read comes one period after the window opens) | 383,996 |
| SRAM_ACCESSES, one second from the third period with full lines | 384,000 | 384,000 |
| Outputs compared per station | every period from the start to 11.2 s | 537,599, each equal to the reference |
| Muted outputs per station | the first 480,000 periods and the ramp | 480,019 (480,020 on station 3) |
| Delay on every station | 480,000 periods (10 s) | DLY_ACTIVE 480,000, and every output after the first 480,000 periods carries the tracker sample of 480,000 periods before |
| DLY_LATE, DLY_MISSED, DLY_STALE | 0 | 0 on every station |
| DLY_UNWRITTEN | 480,000, which the 16-bit counter shows as 21,248 | 21,248 on every station |
| SRAM model errors | 0 | 0 (230,396 reads, 2,150,397 writes) |

The line index is the period number modulo 524,288, and the run started at
period 96,000, so the write index wrapped to the start of every region at
8.92 s of station time. By the end the second lap had rewritten indices 0 to
109,312, among them the 13,312 indices from 96,000 that the reads had already
taken, each 44,288 periods after its read. The reads, at index 153,600 at the
end, never met a word of the second lap.

## Not checked

The reads cover 1.2 s of written words within the first lap, so a read never
meets a word of an earlier lap, and nothing tests the unwritten set against
old audio at this length. No reset, stop or
delay change happens during the run. The tracker's own delay (RT_TARGET_DELAY,
12,800 ticks) is checked only through its bit-exact model, not against the
studio stamps.

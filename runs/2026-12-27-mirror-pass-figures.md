# Configuration mirror: write-back figures

The write-back figures of the specification's configuration mirror chapter
were taken from the unit bench of c923321, before the register crossing's
toggles passed three synchronizer stages (13f1846). The extra stage on each
side adds about one `clk_bb` and one `clk_sys` cycle to every access, about
2.6 `clk_sys` cycles in all, so the chapter's 14 cycles a write, 416 and
1,126 cycles no longer held. Only the chapter changed, and no RTL or test
was touched.

`make test-cfg` was run on commit 37ecb22 (`clk_sys` at 100 MHz, `clk_bb` at
61.44 MHz in the bench). It passed with 108 checks. The same bench script was
run on trees exported from c923321, 679525f (just before 13f1846), 13f1846
and 9719161, each in its own build folder.

```
cfg: PASS write-back ends with an empty mirror (422 cycles)
cfg: PASS write-back ends after a clk_bb reset (1311 cycles)
cfg: 50 registers written back in 1311 cycles
cfg: PASS write-back ends after a clk_sys reset (1270 cycles)
cfg: PASS write-back ends after the clk_bb reset that follows (1274 cycles)
cfg: PASS write-back ends after both resets (1273 cycles)
108 passed, 0 failed
cfg: all checks passed
```

The bench prints these counts and checks only that each pass ends within
20,000 cycles, so no expectation depends on them. The empty pass and the pass
after a `clk_sys` reset both start at the end of a `clk_sys` reset, so their
difference over 50 entries gives the cost of one write, (1,270 - 422) / 50 =
17.0 cycles. The pass after a `clk_bb` reset (the line that gave 1,126) also
holds the wait for a first step that ended by time-out while `clk_bb` was in
reset, so the section no longer quotes it. A probe bound into `cfg_mirror` in
a scratch build folder (not committed) counted each crossing write of the
same run on 37ecb22. An entry write took 16 to 18 cycles and a closing write
15 or 16. An opening write took 15 or 16 cycles, or 25 right after a
`clk_sys` reset. On c923321 the same probe counted 14 or 15 cycles for an
entry write and 13 for a closing write.

| Figure | Before (c923321) | After (37ecb22) | Source |
| --- | --- | --- | --- |
| Empty pass | 416 cycles | 422 cycles | measured |
| 50 entries, after a `clk_sys` reset | 1,133 cycles | 1,270 cycles | measured |
| 50 entries, after a `clk_bb` reset | 1,126 cycles | 1,311 cycles | measured |
| Each entry and flag write | about 14 cycles | about 17 cycles | from the two passes |
| Pass of 91 words, 384 + 17 x 93 | 1,686 cycles (16.9 us) | 1,965 cycles (19.7 us) | derived |
| Pass of 143 entries, 384 + 17 x 145 | 2,414 cycles (24 us) | 2,849 cycles (28.5 us) | derived |
| Latest end of a 143-entry pass after a `clk_bb` release, 232 + 2,849 cycles | about 26 us | about 31 us | derived |

The trees of 679525f and 13f1846 gave 413 and 1,133 cycles, then 422 and
1,270 cycles, for the empty pass and the pass after a `clk_sys` reset.
9719161 gave the same figures as 37ecb22. `make docs-check` passes (5 of 5
documents, 657 of 657 files, 2 of 2 self-tests).

## Not checked

No committed top-level case measures the length of a write-back, so the
91-word and 143-entry figures are derived from the unit bench and were not
measured. The bench's blocks behind the crossing are the same `station_regs`
as in the image, with stand-ins for the scheduler and numerology blocks. The
host access time through the mirror (17 to 19 cycles in the register
fabric section of the interface document, from the bench of c923321) reads 20 to 22 cycles in
the same run and was left as it is.

# Host access times through the register fabric

The register fabric section of the interface document gave host access times
from the configuration mirror's unit bench of c923321 (run record
2026-12-21-cfg-unit). Since 13f1846 the register crossing's toggles pass three
synchronizer stages on each side, so the time of an access to a `clk_bb` block
no longer held. The section now gives all three times from one run of the
current tree and says how they are counted. No RTL or test was changed.

`make test-cfg` was run on commit f4489bc (`clk_sys` at 100 MHz, `clk_bb` at
61.44 MHz in the bench), niced and on two cores. It passed with 108 checks.
The same bench script was run on trees exported from c923321 and 9719161,
each in its own build folder. These lines of the f4489bc run give the times:

```
cfg: PASS read 0x10c0 (0x00000000, expected 0x00000000, err 0, 22 cycles)
cfg: PASS read 0x0000 (0x4e584531, expected 0x4e584531, err 0, 4 cycles)
cfg: PASS write 0x1040 (21 cycles)
cfg: PASS write 0x104c (20 cycles)
cfg: PASS write 0x0400 ends with an error (21 cycles)
cfg: PASS write 0x11c0 ends with an error (207 cycles)
cfg: PASS read 0x11c0 (0x174aaaab, expected 0x174aaaab, err 0, 20 cycles)
108 passed, 0 failed
cfg: all checks passed
```

The bench counts `clk_sys` edges from the one at which its access task raises
`rb_req` to the first one at which it reads `rb_ack` high. It prints no count
for the reads that check every written register, so a probe in a scratch copy
of the bench (not committed) timed each of the run's 524 answers from the rise
of the fabric's `busy` flag to the rise of `rb_ack`. `busy` rose at the same
instant as `rb_req` in every access, so the fabric takes the request at the
edge that the bench counts from. Every probe time was a whole number of cycles,
and in each of the 73 bench lines that print a count it was one less than
that count, because `rb_ack` is first sampled high one edge after it rises. Over all 512 answers from a `clk_bb` block, the mirror's own errors
during a write-back and the two ended by the crossing left out, the probe
saw 19 to 21 cycles (20 to 22 sampled), so the printed lines cover the full
range. A `clk_sys` block took 3 cycles to the rise (4 sampled), and the write
to a stopped `clk_bb` took 206 (207 sampled). The access cut by a `clk_bb`
reset also ended after 207 cycles.

The old section mixed two counts. Its 17 to 19 and 207 cycles were the
bench's sampled counts on c923321, and its 3 cycles for a `clk_sys` block
was counted to the rise of `rb_ack`. The bench prints 4 for that access on
every tree run here, so that figure moved with the count and not with the RTL.

| Figure | c923321, as the section gave it | c923321 | 9719161 | f4489bc |
| --- | --- | --- | --- | --- |
| Access to a `clk_sys` block | 3 cycles | 4 cycles | 4 cycles | 4 cycles |
| Access to a `clk_bb` block through the mirror | 17 to 19 cycles | 17 to 19 cycles | 20 to 22 cycles | 20 to 22 cycles |
| Access to a stopped `clk_bb`, ends with `rb_err` | 207 cycles | 207 cycles | 207 cycles | 207 cycles |

All counts are sampled counts from the probe and the bench, which agreed on
every tree. On c923321 reads and writes took 18 or 19 cycles and one write
that the block refused took 17. On 9719161 and f4489bc reads took 20 to 22
cycles, writes 20 or 21, and refused writes 20 or 21. The three trees ran 99,
108 and 108 checks with none failed. `make docs-check` passes.

## Not checked

The bench runs one pair of clock frequencies with a fixed phase at start-up,
so the spread of 3 cycles is the one that the drift between 100 MHz and
61.44 MHz gives over these 524 accesses. Other phases were not swept. The
blocks behind the crossing are the image's `station_regs` and stand-ins for
the scheduler and numerology blocks, and the register bridge is the bench's
access task. No top-level run measured these times.

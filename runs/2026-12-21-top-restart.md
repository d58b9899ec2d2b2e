# Release case restart-reference with every unit in

The release case `restart-reference` (the reference stopped for 20 us, both
PLLs relock, the configuration mirror writes the registers back) ran on the
testbench and RTL of commit 4e67ec6, started by hand with the plusargs of
`tests/cases/top/release.txt`. It had passed on the configuration branch
before the delay path was merged, and it was listed to fail its alarm check
after the control unit came in.

```
      station 0: aligned, delay 8 + -0.001 periods, 786433 compared, 0 differ
      station 3: no alignment found, delay 0 + 0.000 periods, 0 compared, 0 differ
FAIL  every sample of every station equals the model
FAIL  pulls of station 0 equal the model: 1628 RTL and 1640 model events, 322 differ, first event 1: RTL tick 658637448 req 0 ans 1 status 0 stamp 1005:523520, model tick 658637448 req 0 ans 1 status 0 stamp 1004:0
pass  rate tracker output of station 0 equals the model: 972 compared, 0 differ
pass  audio at the FM input of station 0 equals the model: 971 compared, 0 differ
FAIL  four channels aligned within one 122.88 MHz period: spread 7.999 periods
FAIL  pipeline delay equals the stated one: 8 periods against 8
40 passed, 4 failed
```

The alarm check now passes, because the monitor no longer judges the edge
that aligns the time base (2b06f1a). Stations 0 to 2 equal the model on
every DAC word after the restart, and so do the tracker output and the FM
input of station 0. The pulls of station 0 differ first in the stamp of an
answer with status 0, which the interface lets the tracker ignore, but the
RTL and the model also make a different number of pulls, and station 3
matches no alignment at all. The cause was not traced. The case stays in
the release list as a miss that must fail its DAC comparison.

The release case `reset-bb` (`exciter-restarts`, a `clk_bb` reset alone
forked from the common start) ran the same way afterwards and fails the same
checks, with the same first differing pull:

```
      station 3: no alignment found, delay 0 + 0.000 periods, 0 compared, 0 differ
FAIL  every sample of every station equals the model
FAIL  pulls of station 0 equal the model: 1628 RTL and 1640 model events, 322 differ, ...
35 passed, 4 failed
```

So the fault follows every `clk_bb` restart with the delay path in, not the
reference loss. Both rows stay in the release list as misses.

## Not checked

- Which of the reader model and the RTL reader answers wrongly after the
  restart.
- Why station 3 alone loses its alignment.

Both questions were answered later: the RTL's pull reader took sample 0 of
station 3's first packet as missing while the packet was being written, and
the testbench compared the stamps of status 0 answers, which the interface
leaves free (run record 2026-12-21-top-restart-fix).

# Top level with the delay path: CI cases, drift cases and the frozen tracker

This run put `dly_top` into `exciter_top`, ran every top-level CI case
against the chain model with the delay path, ran the drift cases that check
the studio delay at the rate tracker's limit (250 ppm, from
`runs/2026-12-21-rt-drift-limit.md`), and planted a fault that freezes the
tracker's loop. Every case writes `DLY_DELAY` = 40 for each station, so the
nominal delay at the FM input of station 0 is 12,800 + 1,280 x 40 + 576 =
64,576 ticks.

The machine was shared during the whole run, with a load of 22 to 44 on 15
cores, so every time below is longer than on an idle machine.

## CI cases

`make test-top` on commit 0c2c74c (18 min 24 s wall, of which about 3 min is
the testbench build):

```
pass  registers: 10 passed, 0 failed, exit 0, 174 s
pass  start-phases-2: 39 passed, 0 failed, exit 0, 1010 s
pass  start-phases-3: 39 passed, 0 failed, exit 0, 1015 s
pass  studio-drift: 32 passed, 0 failed, exit 0, 1018 s
pass  exciter: 12 passed, 0 failed, exit 0, 1024 s
pass  reset-tx: 34 passed, 2 failed, exit 1, 1027 s, 'every register request answered' must fail
10 passed, 0 failed
```

Every DAC word of all four stations equals the model in every case, with the
pipeline delay of 8 periods, and `reset-tx` still fails its listed check.
`oscillator-stop` is the one case in which the SRAM is lost in mid-traffic:

```
pass  unwritten periods of the model equal the RTL's: 364 unwritten, 0 differ, 0 without an RTL verdict
pass  delay-line verdicts fail exactly within the clk_sys outages: 2 outages, 3680 periods, 204 failed, 204 inside an outage (0 not failed), 0 failed away from one
```

The 0.1 s stop costs 51 periods per station, each a missed write, and the
reads of those periods 40 periods later are unwritten and muted (364 = 160 at
the start plus 204). `reset-sys` holds `clk_sys` in reset for 1,023 cycles
(10 us, half a period), which fell between the SRAM accesses of its periods,
so no period failed there.

| `make test-top` | Before (README) | After |
|---|---|---|
| Cases passing | 10 of 10 | 10 of 10 |
| Longest case | about 8.5 min under load | 1,027 s (17 min) under a load of 22 to 44 |
| Delay path | none, FM fed by the reader | tracker, delay line (D = 40) and SRAM model |

The CI budget is about twenty minutes for the whole of `make ci`, and the
top-level cases now take about 17 minutes of it on this machine. Part of the
increase is the load, which was not the same in the two measurements. The
SRAM model with its timed output, the board-delay processes and the probes
were not timed separately.

## Checks seen to fail

`studio-drift` with `+plant=delay,verdict,pull,tracker` fails every new check
of the delay path (22 passed, 10 failed):

```
FAIL  pulls of station 0 equal the model: 1480 RTL and 1492 model events, 1 differ, ...
FAIL  rate tracker output of station 0 equals the model: 921 compared, 1 differ, first in period 512973: -102730 5591 against -102729 5591
FAIL  unwritten periods of the model equal the RTL's: 161 unwritten, 1 differ, 0 without an RTL verdict
FAIL  delay-line verdicts fail exactly within the clk_sys outages: 1 outages, 3680 periods, 1 failed, 0 inside an outage (0 not failed), 1 failed away from one, ...
FAIL  delay line of station 0 plays the tracker sample of DLY_DELAY periods before: 200 outputs, lag 42 (200) periods against 40
FAIL  studio audio delay held within one 48 kHz sample: 512 samples in 8 blocks over 448 periods, delay +1230 to +1310 ticks from 64576
```

## Drift cases

`drift-minus` ran to its end on the testbench of commit 2d82676 (RTL as at
0c2c74c), 4,701 s wall:

```
pass  SRAM model saw no contention, unknown input or timing error: 0 errors (0 contention, 0 unknown, 0 timing), 82292 reads, 82452 writes
pass  every sample of every station equals the model
pass  studio audio delay held within one 48 kHz sample: 20160 samples in 315 blocks over 20096 periods, delay -530 to +351 ticks from 64576
pass  delay measured over the drift length: 20096 periods measured, 5.02 samples of slip without tracking
pass  drift-minus: 33 passed, 0 failed, exit 0, 4701 s
```

The delay at the FM input stayed between 64,046 and 64,927 ticks over 20,096
periods at -250 ppm, a spread of 0.69 sample, and so also within one sample
of RT_TARGET_DELAY + 1,280 x DLY_DELAY = 64,000 ticks. An untracked path
would have slipped by 5.02 samples over the same periods.

`drift-plus` ran as the unchanged baseline of `make mutants-release` on a
copy of commit 13434c9 (4,273 s):

```
pass  studio audio delay held within one 48 kHz sample: 20288 samples in 317 blocks over 20224 periods, delay -391 to +543 ticks from 64576
pass  delay measured over the drift length: 20224 periods measured, 5.06 samples of slip without tracking
pass  drift-plus: 33 passed, 0 failed, exit 0, 4273 s
```

The extremes come from the first blocks after the acquisition. The same case
cut to 4,000 samples gives the same range.

| Case | Studio clock | Periods measured | Delay from 64,576 ticks | Result |
|---|---|---|---|---|
| studio-drift (CI) | +100 ppm | 448 | -270 to -190 | pass |
| drift-minus | -250 ppm | 20,096 | -530 to +351 | pass |
| drift-plus | +250 ppm | 20,224 | -391 to +543 | pass |
| drift-plus, row 16 planted | +250 ppm | 20,224 | -362 to +441,647 | fails |
| drift-plus, cut to 4,000 samples | +250 ppm | 4,224 | -391 to +543 | pass |
| drift-plus, cut to 4,000 samples, row 16 planted | +250 ppm | 4,224 | -362 to +93,346 | fails |

## Frozen tracker (planted row 16)

Row 16 inverts the condition under which `rt_tracker` updates delta, so delta
keeps the value of the last acquisition job and no longer follows the phase
error. `make mutants-release` planted it and ran `drift-plus` on the mutated
copy and on an unchanged copy:

```
PASS baseline top:drift-plus on the unchanged tree
PASS row 16 caught by top:drift-plus: rtl/rt/rt_tracker.sv:470 if (!(timed && !acquiring && present)) begin
2 passed, 0 failed
```

On the mutated copy the delay check fails along with the comparisons with the
model:

```
FAIL  rate tracker output of station 0 equals the model: 20613 compared, 20349 differ, first in period 512769: 73 -1134 against 59 -1104
FAIL  studio audio delay held within one 48 kHz sample: 19968 samples in 312 blocks over 20224 periods, delay -362 to +441647 ticks from 64576
FAIL  drift-plus: 26 passed, 7 failed, exit 1, 4307 s
```

The first `make mutants-release` failed before any case ran, because the
testbench rule joined the current folder to an absolute build folder when it
linked the model library. The rule now takes the library's absolute path.

## Not checked

- `drift-release-plus` and `drift-release-minus` (100 ppm over 50,000
  samples, 66 M `clk_bb` cycles each) were not run, since each needs about
  two hours on this machine.
- `make mutants` with the CI rows 1 to 15 was not run in full. The runner's
  CI mode ran on a scratch copy with rows 1, 2 and 16 only: row 1 was caught
  by `test-common`, row 2 was listed as equivalent, and row 16 was reported as
  a release row.
- `make ci` as a whole, the coverage run and the netlist run were not run.
  The CI time above is that of `make test-top` alone.
- Place and route of the design with `dly_top` was not run on this branch.
- After the last merges of the main branch (control unit, captures and the
  configuration write-back ahead of the `clk_bb` decode), only the lint, the
  model tests and the `registers` case were rerun. The other top-level cases
  and the drift cases ran on the tree before those merges.
- `reset-sys` does not meet an SRAM access, so a `clk_sys` reset over the
  accesses is only covered by `oscillator-stop`. A change of `DLY_DELAY` on
  air runs only in the model test.

## Drift case in CI

The release drift cases are too long for CI, and the short `studio-drift`
case covers too few samples to fail without the tracker. CI therefore runs
`drift-ci`: the studio clock at +250 ppm, the specification's limit, over
17,000 samples, which an untracked path would slip by 4.25 samples. Every
drift case now checks its own length and fails when its samples times its
offset come to less than four samples. A run of the same case cut to 1,000
samples (commit 4e67ec6) failed that check as it must:

```
FAIL  case long enough to slip four samples without tracking: 0.250000 samples over 1000
```

The CI limit of one top-level case was raised to 2,700 s for it. Its time in
CI is in the CI record of the release (`runs/2026-12-21-ci-time.md`).

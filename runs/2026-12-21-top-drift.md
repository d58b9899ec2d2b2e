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

## Frozen tracker (planted row 16)

Row 16 inverts the condition under which `rt_tracker` updates delta, so delta
keeps the value of the last acquisition job and no longer follows the phase
error. `make mutants-release` planted it and ran `drift-plus` on the mutated
copy and on an unchanged copy. The run of the unchanged copy ended without a
summary line after about 18 min: its process was gone, with no out-of-memory
report, and the cause was not found. A run of 4,000 samples at +250 ppm (one
sample of slip without tracking) on the mutated testbench already fails the
delay check:

```
FAIL  studio audio delay held within one 48 kHz sample: 4224 samples in 66 blocks over 4224 periods, delay -362 to +93346 ticks from 64576
FAIL  rate tracker output of station 0 equals the model: 4613 compared, 4357 differ, first in period 512769: 73 -1134 against 59 -1104
26 passed, 7 failed
```

## Not checked

See the results section, which is filled in from the runs that finished by the
end of the session.

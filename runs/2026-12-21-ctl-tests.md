# Control unit tests from the specification

`make test-ctl` builds `tests/units/ctl/tb_ctl.sv` with Verilator 5.046
against `ctl_unit` and runs the cases of `tests/cases/ctl/cases.txt` side by
side. The bench was written from the interface document (control, monitors and
capture) and the control unit section of the specification, without reading
the RTL. It drives seven free-running clocks that can stop or run 1 % off,
the PLL lock inputs with the resets that the top level builds from them, a
station time base with a short second of 16,384 ticks, and capture points whose
value changes in every `clk_bb` cycle as a function of station, source and
tick, so a word taken one cycle early or from the wrong station is caught and
named.

Each passing case has planted variants that must fail a named check: a fault
not applied, applied before the baseline or never undone, a clear that writes
0, the wrong station or start expected, a command with two bits set, a missing
reset, an address shifted to the next register. The runner then lists every
check name of the passing cases that no planted run failed, and fails if there
is one.

## Faults found on the first RTL

The first run against the control RTL of d250c32 failed four capture cases.

```
ctl: FAIL re-armed capture takes the current values (12288 words from 0, 2 differ, 0 reads refused,
  word 0 read 0x0b88da78b, expected 0x085a3caaa (source 3 of station 3 at 0 ticks); word 1 ...)
ctl: FAIL capture after the second clk_sys reset: every word equals its source (12288 words from 0,
  12288 differ, ... word 0 read 0x09d02790e ... (source 3 of station 1 at 0 ticks) ...)
ctl: FAIL arm refused while clk_bb is stopped (write of offset 0x04 completed)
```

Words 0 and 1 of a capture came from the station of the capture before, and
after a `clk_sys` reset a stream capture took word 0 on the cycle of the old
IF source. A command written while `clk_bb` was stopped was answered without
`rb_err` and ran when the clock returned. Both were fixed in the RTL (every
trigger now waits until the new selection has filled the input registers, and
a command is answered only once `clk_bb` has taken it), and the interface
document states the trigger timing that follows.

The bench had its own faults, which these runs showed and which were fixed
before the final run. The baseline expected the PPS present right after the
reset, but the monitor is absent until the first edge, so the time base now
starts 4,096 ticks before a second. A stopped monitored clock was never
restarted. A stray edge placed right after a clear of MONITOR_ALARMS was taken
by that clear on its way to `clk_bb`, which the interface now states, so the
bench waits 2 us after a clear. With `clk_sys` stopped and PLL_S locked, the
alarms of bits 1 to 6 appear only when the window that spans the stop ends,
so the bench reads them 1.2 windows after `clk_sys` returns.

| Run | Passing cases | Planted faults caught | Check names never failing |
|---|---|---|---|
| First run, RTL d250c32 | 14 of 34 | 25 of 33 | 135 of 257 |
| RTL d250c32, bench fixed | 30 of 34 | 31 of 33 | 133 of 262 |
| RTL 0d8b8ec, final bench | 34 of 34 | 71 of 71 | 0 of 177 |
| RTL ffcf28d (monitor windows judged four cycles late), final bench | 34 of 34 | 71 of 71 | 0 of 177 |

```
ctl: running 105 cases of cases.txt
ctl: every one of 177 checks seen failing under a planted fault
106 passed, 0 failed
```

The 106 counts the 105 cases and the name check. The simulations take 364 s
of CPU in all, and the longest case (a stream capture of 12.8 ms) about 17 s.

## What the bench covers

| Area | Cases |
|---|---|
| Control block | ID, BUILD_INFO (0x00003401), BUILD_TPS, CLOCK_STATUS from its inputs, DOMAIN_HOLD and BOARD_RESETS on their outputs, the 1,023-cycle `clk_sys` reset of bit 1, holds kept through it, an access in its first cycle, refused writes and offsets |
| Summary and lights | Every ALARM_SUMMARY bit from its source, each light from its cause, including the parity change on `led[3]` |
| Clock monitors | Each of the seven clocks stopped or 1 % off: alarm, status, count, fault count once for consecutive windows and again for a later fault, clear by a write of 1, `led[3]`. Clocks within 100 ppm raise nothing |
| `clk_sys` alarm of R7 | `clk_sys` stopped with PLL_S locked: `led[3]` lit while stopped, bit 0 and bits 1 to 6 read back after it returns, cleared by a write. PLL_S lost with `clk_sys`: bit 10 only, the control block reset, and an access in the first cycle after |
| PLL latches | Each PLL lost with its clocks: its bit alone, its loss count, lock and latch status |
| PPS monitor | Absent after 1.5 s and not before, present again, missed, stray and offset alarms with their counts, one-tick offsets raise nothing, qualified from the time state, a `clk_bb` reset keeps the alarms and adds none, a clear while `clk_bb` is stopped |
| Capture | Every source, at once and at a time, all 12,288 words, trigger commands in every state, a trigger aimed at a timed trigger, a trigger during a read-out, writes while capturing, re-arm during a capture, arm in the done state, abort in every state, times that never come, a `clk_bb` reset while armed, capturing and during a read-out, a `clk_sys` reset while capturing and during a read-out, an arm in the first cycle after the `clk_bb` reset and a read in the first cycle after the `clk_sys` reset, refused accesses |

## Top-level cases

Three cases of the exciter testbench read the unit. `oscillator-stop` (CI)
and `restart-reference` (release) note the alarms left from the start, clear
them, require MONITOR_ALARMS to read 0 before the event, read the alarms
that the interface gives for the event, and clear them with a write of 1 in a
request that reads them back. The new `capture` case (CI, in the forked
exciter run) arms a capture of the combined sum of station 1 at second 1001,
tick 471,877, reads its start and all 12,288 words in 384 requests of 64
reads, then captures the IF of station 1 at once and reads its 12,288 words
in 192 requests. The model's combiner output (through the chain's probe,
stamped with the tick of its `comb_valid`) and its IF pairs give every word.
No model change was needed. Capture read-outs are sent 30 us apart instead of
the usual 100 us, which keeps the case to 7.84 short seconds.

```
pass  combined sum capture starts at the first sample from the trigger time: 656487280 against 656487280
pass  every word of the combined sum capture equals the model: 12288 words, 0 reads refused, 12288 compared, 0 differ
pass  every word of the IF capture equals the model: 12288 words, 0 reads refused, 12288 compared, 0 differ
pass  oscillator stop raises its alarms: read 0x00000400
pass  oscillator stop alarms clear on a write of 1: read 0x00000000
pass  one PLL_S loss and no clk_sys fault counted: read 0x00010000
FAIL  reference loss raises its alarms: read 0x00008300
pass  one loss each of PLL_R and PLL_L counted: read 0x00010001
```

The same cases with `+ctl_planted` (no clear written, and the model words of
station 2 one sample late) fail as they must: `no monitor alarm before the
event` (0x00008000), `oscillator stop raises its alarms` (0x00008400), both
clear checks, the start check (656487280 against 656487344) and both word
comparisons (12,288 of 12,288 differ).

| Case, control RTL 0d8b8ec | Checks passed | Checks failed |
|---|---|---|
| `oscillator-stop`, seed 1 | 38 | 0 |
| `capture`, seed 1 | 32 | 0 |
| `oscillator-stop` planted | 33 | 5 |
| `capture` planted | 29 | 3 |
| `restart-reference`, seed 4 | 33 | 1, bit 15 |

On the control RTL of ffcf28d, `make test-top` passes all 10 jobs, with the
forked exciter run (13 cases, `capture` and `oscillator-stop` among them) at
38 and 32 checks passed for these two cases, and the release case
`restart-reference` fails only its listed check, again with 0x00008300. The
exciter run took 867 s at a load average near 30, from other work on the
machine. The `capture` case runs 2.04 short seconds (about 22 ms) past the
other forked cases, so it now sets the length of that run.

Every start reads MONITOR_ALARMS 0x8000 before the clear: one PPS edge was
counted good with an offset outside one tick (PPS_OFFSET_ABSENT 0x00000001),
while TIME_PPS_OFFSET and MONITOR_STATUS show an offset of 0 for the later
edges, and the testbench PPS is exact. After the reference loss the same bit
comes back with the expected 0x0300, so `restart-reference` is listed as a
miss in the release cases until the time base or the monitor is settled.

## Not run or not checked

The full `make ci` and `make release` were not run. The coverage run was not
repeated with the new cases. The planted switch of the top level was run by
hand, not from a case file.

The parity term of `led[3]` is checked only in the unit bench. The unit bench
does not check that a capture in progress stops writing within 5 `clk_bb`
cycles of a `clk_sys` reset, except through the next capture being clean.
The FM and sideband capture points are compared with the model only in the
unit bench, against the bench's own values, and not at the top level.

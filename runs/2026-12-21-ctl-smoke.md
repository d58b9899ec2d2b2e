# Control unit smoke run and top-level cases

`make test-ctl-smoke` runs `tests/units/ctl_smoke/tb_ctl_smoke.sv` in Icarus
Verilog 13 against `ctl_unit`, with every clock at its nominal rate and a
short second of 100,000 ticks. It reads the control block, waits three
monitor windows, captures the IF of station 1 at once and reads 40 words back
against their start tick, refuses an arm while `clk_bb` is stopped, captures
station 2 right after, and stops `clk_sys` for 400 us with PLL_S still
locked. The same run with `+plant` makes `rxc_backup` 5 % slow and must fail
its range check. This is a smoke run of the RTL author, not the
specification bench of the unit.

## Faults found by the unit bench and fixed

The specification bench of the unit, written separately from the interface
document, reported two faults on d250c32.

The capture took word 0 and word 1 of a new capture from the selection of the
capture before it. The station and source are taken at the arm, and the two
input registers still held words of the old selection when the at-once
trigger fired in the next cycle. Every trigger now waits until both registers
have been refilled, which is the third `clk_bb` cycle after the arm reaches
`clk_bb`.

A command written while `clk_bb` was stopped was answered without `rb_err`,
because the idle crossing took it, and it ran when `clk_bb` returned. The
interface requires an error and no effect. A command write is now answered
only when the `clk_bb` half has taken it, and after 64 cycles without that the
command crossing is reset, which drops the command in both halves.

Both new checks were run against the capture RTL before the fix and failed:

```
FAIL arm with clk_bb stopped ends with an error
FAIL refused arm changed nothing
FAIL words 0 to 3 come from station 2
```

## Results

```
ctl-smoke: clk_sys stopped for 400 us
PASS led[3] lit while clk_sys is stopped
PASS clk_sys alarm latched on clk_bb reads back
PASS one more clk_sys fault counted
PASS the window spanning the stop faults every clock clk_sys measures
PASS one fault counted for each receive clock
```

| Run | Checks passed | Checks failed |
|---|---|---|
| Smoke, capture RTL before the fix | 24 | 3, the three capture checks above |
| Smoke, final RTL | 27 | 0 |
| Smoke with `+plant` (receive clock 5 % slow) | 3 | 1, `every clock in range`, as intended |

`make lint-ctl` passes Verilator `-Wall` on `ctl_unit`, `ctl_monitor`,
`ctl_capture` and `control_regs`, and `make lint` passes on the whole tree.

## Four-state run

`make test-fourstate` on 0d8b8ec (Icarus, whole top level) passed all 20
checks, among them `led known after reset`.

## Top-level testbench

`make test-top` on d250c32 (control unit wired, before the later changes of
the monitors and the capture read path) passed all ten CI cases, with
`reset-tx` failing its listed check as required. The identification at
0x0000 still reads 0x4E584531 in `registers` and `smoke`.

```
pass  registers: 9 passed, 0 failed, exit 0, 33 s
pass  exciter: 12 passed, 0 failed, exit 0, 487 s
pass  reset-tx: 26 passed, 2 failed, exit 1, 485 s, 'every register request answered' must fail
10 passed, 0 failed
```

The run on d8fa189, the final RTL of the unit, passed all ten cases as well
(`exciter` 12 checks in 707 s, `registers` 9 checks in 47 s, `reset-tx`
failing its listed check).

A run on 89031d6 under a machine load of about 45 timed out in its five long
cases at the 600 s limit, while `registers` took 127 s instead of 33 s. With
`TB_TIMEOUT=2700` the run on 93b3ddf passed all ten cases:

```
pass  start-phases-3: 31 passed, 0 failed, exit 0, 1089 s
pass  reset-tx: 26 passed, 2 failed, exit 1, 1156 s, 'every register request answered' must fail
pass  exciter: 12 passed, 0 failed, exit 0, 1181 s
pass  studio-drift: 24 passed, 0 failed, exit 0, 1207 s
10 passed, 0 failed
```

## PPS offset of the aligning edge

The top-level `restart-reference` case of the unit bench's author found the
offset alarm (bit 15) set after every start with an exact PPS. The edge that
aligns the time base increments its good count with an offset taken from the
search count, so the monitor now judges the offset only for edges seen while
the time base was already aligned or running (2b06f1a). On that commit the
smoke run passes its 27 checks, `make lint` passes and the unit bench passes:

```
ctl: every one of 177 checks seen failing under a planted fault
106 passed, 0 failed
```

The `restart-reference` release case itself was not rerun.

## Not checked

No top-level case reads the monitors or the capture buffer, so their
behaviour in the whole design rests on this smoke run and the unit bench.
The PPS alarms, the PLL loss latches and timed triggers are not exercised by
the smoke run.

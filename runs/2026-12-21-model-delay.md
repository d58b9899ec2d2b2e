# Chain model with the rate tracker and the delay line

This run brought the delay path into the bit-exact chain model and compared
it with the RTL through the top-level testbench (`smoke` case, fresh start,
seed 1, PPS 4.0 ns). Each station of `narval::Exciter` now runs its
`RateTracker` between the scheduler's pull port and a new `DelayLine` model,
and the FM unit takes the delay line's output at tick 1,216 of each period.

## Model

The tracker model's job was split into `begin()` (pull count), `take_pull()`
(one answer) and `finish()` (output), so that the chain issues each pull in the
cycle in which `rt_tracker` raises `pull_request`: three cycles after the
period's tick 640 for the first, two cycles after each answer for the next,
and a time-out 32 cycles after a request. The scheduler model answers these
pulls as `sched_top` does. `rt_measure` gives the same figures before and after
the split (`runs/2026-12-21-rt-drift-limit.md`).

`DelayLine` follows the delay-line section of the specification: the delay
is switched at the start of a period with g = 0, a missed write enters the
single hole, the verdict is missed write, unwritten, good or late in that
order, the gain counts up only on a good read without a pending change, and
the hole is emptied once the read index reaches its end. The model needs the
SRAM only for missed writes and late reads. It takes these from the RTL: the
testbench reads each line's verdict at tick 1,210 through a probe, and checks
the RTL's verdicts against the outage window of the specification (every
period wholly inside a `clk_sys` outage bad, none bad further than two
periods from one). The unwritten set is the model's own and must agree with
the RTL's in every period. `model/tests/test_dly.cpp` (21 checks) covers the
ramp, late reads, the start with a delay, the clamp, a change on air and one
withdrawn, the hole, and the example of the specification (D = 8 s,
`clk_sys` reset for 50 ms at 100 s).

## Cause and fix of the first mismatch

The first runs of `smoke` failed the DAC comparison. New checks of station 0
narrowed it down. The pulls (1,480 events) and the tracker output (921
periods) matched the model, but the delay line played words that were never
written:

```
pass  pulls of station 0 equal the model: 1480 RTL and 1492 model events, 0 differ
pass  rate tracker output of station 0 equals the model: 921 compared, 0 differ
FAIL  audio at the FM input of station 0 equals the model: 920 compared, 536 differ, first at tick 656406978: -1419 -1887 against 0 0
```

The SRAM model on the test branch had moved its read data to the cycle after
edge k + 1, while the controller still sampled after edge k + 2, so every
read took the bus one access late. The controller now takes the read word at
edge k + 2 of `sram_clk`, as the SRAM model holds it, and with both branches
merged the case passes:

```
pass  SRAM model saw no contention, unknown input or timing error: 0 errors (0 contention, 0 unknown, 0 timing), 3524 reads, 3684 writes
pass  every sample of every station equals the model
pass  audio at the FM input of station 0 equals the model: 920 compared, 0 differ
pass  unwritten periods of the model equal the RTL's: 160 unwritten, 0 differ, 0 without an RTL verdict
pass  delay-line verdicts fail exactly within the clk_sys outages: 1 outages, 3680 periods, 0 failed, 0 inside an outage (0 not failed), 0 failed away from one
pass  delay line of station 0 plays the tracker sample of DLY_DELAY periods before: 200 outputs, lag 40 (200) periods against 40
pass  pipeline delay equals the stated one: 8 periods against 8
39 passed, 0 failed
```

## Results

| Check of `smoke` | Before | After |
|---|---|---|
| DAC words equal to the model | none aligned | 786,433 per DAC, all equal |
| Audio at the FM input of station 0 | 536 of 920 differ | 0 of 920 differ |
| Delay-line lag of station 0 | not checked | 40 periods (`DLY_DELAY` 40) |
| Unwritten periods, model against RTL | 160, 0 differ | 160, 0 differ |
| SRAM model errors | 0 | 0 |
| Run time of the case | 7 min 27 s | see the top-level record |

The outage one counted is the power-up reset of `clk_sys`, before the
datapath starts.

## Not checked

The hole and the late verdict were only met in `reset-sys` and
`oscillator-stop` (see `runs/2026-12-21-top-drift.md`), where the model takes
the SRAM's part from the RTL. The model therefore does not predict from ticks
which periods an outage costs. A change of `DLY_DELAY` on air runs only in
the model test, not in a top-level case.

# Top-level testbench harness: capture cost, time steps and planted faults

The top-level testbench runs `exciter_top` in Verilator 5.046 with `--timing`
and the primitive models of `sim/ecp5`. These runs decided how the DAC lanes
are captured, how the clocks of the testbench are driven and how the cases
share their start.

## DAC capture

The first receiver sampled each word with its own delays, four bit centres
and a settle check after each, so every word cost eight timed wake-ups on
each of four DACs. A smoke run of 1.5 short seconds on the top with no units
wired took 73 s, against 29 s with the receivers removed. The receiver now
only reports each change of its five pins to the harness, which rebuilds the
words and applies the same framing rules in C++.

Verilator 5.046 showed two faults on the way. A process sensitive to a bit
select of a generate index (`always @(lane[l])`) never woke, so the receiver
watches the whole lane vector. `longint'($realtime * 1.0e6)` truncated the
time to whole nanoseconds, because `$realtime` was cast to an integer before
the product, so every time is taken through a `realtime` variable first.

| Smoke run, 1.5 short seconds, top without units | Wall time |
|---|---|
| no DAC receivers | 29.4 s |
| receiver with per-bit delays (before) | 73.1 s |
| receiver reporting pin edges (after) | 33.5 s |

## Time steps

With every unit wired, a profile of 3 ms showed 32 % of the time in
Verilator's trigger evaluation and 20 % in the clocked logic, so the cost
follows the number of distinct time steps. `ref_b_p` now changes in the same
time step as `ref_a_p` instead of 0.1 ns later, and the RGMII drivers no
longer wake between edges while the line is idle. The first PPS edge comes
0.1 s after time zero, which moves the datapath start 0.9 short seconds
earlier. Verilator `--threads 4` made the run fifteen times slower and `-O3`
with `--x-assign fast` changed nothing, so neither is used.

| 8 ms of the smoke case, all units wired | Wall time |
|---|---|
| before the time-step changes | 34.5 s |
| after | 31.0 s |

The shared start then takes 39.5 ms of simulated time (about 160 s), after
which the harness forks one process per case, so each case adds only its own
1.0 s of station time (about 43 s).

## Planted harness faults

Each run of `make test-top` checks the harness against a serializer of known
words before the exciter cases. Each planted fault must fail the named check.

```
pass  harness: 10 passed, 0 failed, exit 0, 0 s
pass  harness-lane-shift: 9 passed, 1 failed, exit 1, 0 s, 'words equal' must fail
pass  harness-lane-skew: 9 passed, 1 failed, exit 1, 0 s, 'lane framing' must fail
pass  harness-word-clock: 9 passed, 1 failed, exit 1, 0 s, 'lane framing' must fail
```

The sample comparison was checked the same way, on words with a known delay
of 37 periods (found, 0 differ) and on one changed word (1 differs). The
model runner of `make test-model` was shown to fail on a program whose last
line reports a failure and on an empty test folder, and the four-state run
must report an x planted on `led` in every run.

## Not checked

The run times above come from a machine shared with the other work of the
day, with a load average between 8 and 30, so they vary by about a third
between runs. The CI time of the whole top-level test on an idle machine was
not measured.

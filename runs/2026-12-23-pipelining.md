# Pipelining of the paths near their clock

The release bar for the next image asks that every path within 10 % of its
clock is pipelined (under 67.58 MHz reached on `clk_bb`, under 111.1 MHz on
`clk_sys`). In the release runs of 9b14ccb two such paths limited the
committed seed, and a place and route of c427f67 showed two more on
`clk_sys`. This record covers the first two. Both changes keep every DAC
word, counter and register reply in the same cycle, so the C++ model and the
top-level expectations are unchanged.

## Register bridge session compares

Cause. On seed 4 of 9b14ccb `clk_sys` reached 105.13 MHz (108.87 on seed 3)
on a path from the bridge's `header` through the `same_session` compare, a
carry chain and eight LUT levels (2.66 ns logic, 6.85 ns routing). The flags
`above_floor`, `above_session` and `same_session` subtracted the session word
from `session` and `floor` and tested the result in the cycle after the word
was written, and `in_cache` compared the 39-bit cache tag with
`(count - 5) >> 1` and the sequence number behind a subtraction of `count`.

Fix (5450955). The two differences are now subtracted from the session word
as it is taken into `header[3]`, and the flags test them for zero and sign a
cycle later, which is still the cycle before COMPARE. `same_session` shares
the subtraction, so the separate 32-bit equality is gone. The operation count
is registered from `count` every cycle, and the tag compare is taken in the
cycle the tag is read, so `in_cache` is one AND of registered terms. Every
flag has the same value in COMPARE as before. The split rests on `session`,
`floor` and `floor_valid` holding from the session word to the verdict (they
change only in JUDGE) and on `count` settling three cycles before the tag is
read, so the scheduler testbench now checks at every verdict that each flag
equals the compare of the held registers.

## Start decision of the time base

Cause. On seed 4 of 9b14ccb `clk_bb` reached 69.44 MHz (67.13 on seed 1,
within 10 %) on a path from `time_ticks` through the 26-bit last-tick compare,
the state decode, `start_next` and `running_next` to the run copy of the
upconverter of station 0 (`g_station[0].u_upc.live_TRELLIS_FF_DI_Q_TRELLIS_FF_Q`,
whose data input is the net `u_time_base.running_next`). It had 1.65 ns of
logic and 12.74 ns of routing, because the copies sit beside their consumers
in all four corners and the logic sat in the time base.

Fix (a9ce945). `last_tick`, `start_next` and `running_next` are now
flip-flops, loaded a cycle ahead from the next tick count, the next state and
the next search count. The flags and all 20 copies load from `start_next` and
`running_next`, so the route across the die carries no logic. For a start
decided by the PPS the flags are high in exactly the same cycles as before.
The decision takes `rearm`, `free_run_enable` and `free_run_timeout` as they
arrive, so these act one `clk_bb` cycle later than in release 1.0, which the
specification's time chapter now states. They come from the control crossing
of the time registers, whose latency already varies by a cycle with the clock
phase, and no case of the model or of the top-level testbench depends on that
cycle.

## Results

Out of context with `flow/ooc/common.py` (Yosys `synth_ecp5`, nextpnr-ecp5
0.11.1 `--placer static --out-of-context --threads 1`), seeds 1 to 3 side by
side. "Before" is an export of c427f67, "after" the branch head. The time base
was timed with `--param COPIES=20` against 82 MHz, the unit margin of
`clk_bb`, which is not one of its targets in `make`.

| Unit | Clock (target) | Before, seeds 1 / 2 / 3 (MHz) | After, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|
| `regbridge` | `clk` (133) | 180.90 / 176.87 / 179.08 | 178.44 / 158.86 / 175.81 |
| `time_base`, 20 copies | `clk_bb` (82) | 83.16 / 80.41 / 86.29 | 81.80 / 87.77 / 83.45 |

Neither unit alone shows the gain, because both paths were long for their
routes across the full device, which a unit placed alone does not have. The
limiting path of the bridge alone is the state register and `bus_timer` into
the bus request and the `result` enable, before and after (seed 2 after:
1.49 ns logic, 4.81 ns routing). That of the time base alone runs from
`edge_zero` of the PPS judgement, before and after, so the new start logic is
not the limit. The time base's seed 2 before and seed 1 after are below
82 MHz on that same path, which this change does not touch.

| Check | Commit | Result |
|---|---|---|
| `make lint-sched` | 5450955 | 3 passed, 0 failed |
| `make test-sched SCHED_JOBS=4` | 5450955 | 32 passed, 0 failed, 53 verdicts in 9 cases checked against the held inputs, 0 stale, 80 s |
| `verilator --lint-only -Wall --top-module time_base` | a9ce945 | no warning |
| `make test-time` | a9ce945 | 35 passed, 0 failed (11 cases on seeds 1 to 3, flag copies equal to the flags every cycle), 58 s |
| `make docs-check` | a9ce945 | pass |
| `make test-spec2-time` | a9ce945 | 861 passed, 0 failed, planted bench fault caught (2 checks failed), 98 s on one core |
| `make test-top TB_JOBS=3` | a9ce945 | 13 passed, 0 failed, every expectation unchanged (`exciter` 16 of 16 forked cases, `supervision` 3 of 3, `start-phases-2` and `-3` 58 checks each, `arrival-gap` 58, `studio-drift` 48, `reset-tx` 52, the harness faults fail where they must), 1,599 s on three cores, four for the last 4 minutes |

The new bench check was seen to fail on a bad input. With the differences
taken one header word early (on the sequence word, planted by hand and
removed), `replay_window` reported 13 verdicts with 12 stale and failed on
"bridge flags taken from inputs that did not hold", and `replay_reorder`
failed as well.

## Full device, c427f67

A four-seed place and route of c427f67 (the subcarrier units, without these
two changes) ran beside this work. Its timing judge printed no figure and
failed every seed on a missing `build/flow/pnr/seedN/usage` file, so the
figures below were read from each seed's `pnr.log` (every status 0).

| Seed | `clk_bb` (MHz) | `clk_sys` (MHz) | Limiting `clk_sys` path | Logic and routing (ns) |
|---|---|---|---|---|
| 4 | 73.55 | **108.61** | register fabric `target_addr` through the read multiplexer to `u_delay.u_controller.u_regs.test_data` | 1.48 + 7.73 |
| 1 | 76.39 | 111.77 | register fabric `target_addr` to `u_reg_fabric.busy` | 2.19 + 6.75 |
| 2 | 72.13 | 112.69 | register fabric `target_addr` to `u_reg_fabric.busy` | 2.02 + 6.86 |
| 3 | 72.19 | **108.57** | `u_stream_flush.reset_stage` through the router's `is_request`, the bridge's `request_ready` and the receive FIFO to the router's `out_word` | 2.02 + 7.20 |

`clk_bb` is limited on every seed by the scheduler's audio pull path
(`pull_station` through `pull_waits` and `pull_from` into the `position` RAM
write), 13.1 to 13.6 ns, outside the 10 % line. The other clocks are above
146 MHz.

## Not run or open

- No full place and route of the branch was run, so the gain on the two
  release 1.0 paths is not measured on the device.
- The `clk_sys` paths of seeds 3 and 4 of c427f67 above are within 10 % and
  were not pipelined.
- `net_core` missing 133 MHz on seed 1 (131.18 MHz, transmit FIFO read
  pointer synchronizer into `u_tx_framer.frame_bytes`) was not changed, and
  `make ooc-net` was not run again.
- `make check-time-copies` needs the synthesized image and was not run, so
  the count of kept copies on this RTL is not known. `make test-spec2-sched`,
  `make ooc-sched` (the mk recipe) and the release list of the top-level
  testbench were not run.

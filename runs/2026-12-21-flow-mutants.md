# Planted bugs: first rows and their runs

`tools/mutate/draw.py` drew rows into `tests/cases/mutants/table.csv`, each
committed before it was run, and `make mutants` planted every active row in
its own copy of the tree and ran the check that the row names.

## Cause and fix

The first run, with rows 1 to 6, missed three faults.

```
FAIL row 1 not caught by test-common (0): rtl/common/async_fifo.sv:54 always_ff @(posedge rclk) begin
FAIL row 2 not caught by test-common (0): rtl/common/async_fifo.sv:108 wire  [PTR-1:0] rbin_next = rbin + {{(PTR-2){1'b0}}, fetch};
FAIL row 4 not caught by test-common (0): rtl/common/handshake_xfer.sv:55 always_ff @(posedge src_clk) begin
```

Row 1 makes the read side's alive flag clear only on an `rclk` edge. With
`rclk` stopped, the write side then sees a stale alive flag and opens while the
read side is still in reset. The testbenches only compared `wready` with the
external resets and never stopped a clock. They now check ready and valid
against both internal holds, and they reset one side while the clock of the
other side is stopped, which catches row 1.

Row 2 narrows a zero vector that is zero-extended in the add, so it is
equivalent. Row 4 makes the request toggle clear on the first `src_clk` edge of
the hold, and the destination cannot capture until the source alive flag has
risen three edges later, so it is equivalent as well. Both stay in the table as
equivalent and rows 7 and 8 were drawn. Row 8 (the write side's alive flag held
high) opens the read side early, but onto an empty FIFO because the same reset
clears both pointers, so it is equivalent too, and row 9 was drawn.

## Result

| Row | File | Operator | Check | First run | Last run |
|---|---|---|---|---|---|
| 1 | `rtl/common/async_fifo.sv` | drop_reset_term | test-common | missed | caught |
| 2 | `rtl/common/async_fifo.sv` | off_by_one | test-common | missed | equivalent |
| 3 | `rtl/common/handshake_xfer.sv` | invert_condition | test-common | caught | caught |
| 4 | `rtl/common/handshake_xfer.sv` | drop_reset_term | test-common | missed | equivalent |
| 5 | `constraints/exciter.lpf` | change_io_type | pins | caught | caught |
| 6 | `mk/area-flow.mk` | halve_frequency | flow-settings | caught | caught |
| 7 | `rtl/common/async_fifo.sv` | off_by_one | test-common | | caught |
| 8 | `rtl/common/async_fifo.sv` | flip_bit | test-common | | equivalent |
| 9 | `rtl/common/handshake_xfer.sv` | flip_bit | test-common | | caught |

```
PASS row 6 caught by flow-settings: mk/area-flow.mk:16 ref_a_p=61.44 ref_b_p=122.88 osc_25m=25
PASS row 9 caught by test-common: rtl/common/handshake_xfer.sv:76 dst_valid  <= 1'b1;
9 passed, 0 failed
```

The nine passes are three baselines and six caught rows. The run takes 30 s
with six copies side by side. Row 6 halves the reference input in the clock
table, which the first version of the flow settings check did not compare, so
the check was extended to the reference and oscillator inputs before the first
run.

## Rows in the units

Rows 10 to 14 were drawn later, one in each unit that had a committed
testbench target, and each names that target as its check. The runner now
plants rows in copies of the committed tree and runs the baselines side by
side with the mutants, which took the run from 5 min 51 s to 3 min 46 s (ten
at a time on 15 cores).

| Row | File | Operator | Check | Result |
|---|---|---|---|---|
| 10 | `rtl/fm/fm_interp4.sv` | off_by_one | `test-fm-unit` | caught |
| 11 | `rtl/comb/comb_combiner.sv` | flip_bit | `test-comb-unit` | caught |
| 12 | `rtl/sbg/sbg_resampler.sv` | off_by_one | `test-sbg` | caught |
| 13 | `rtl/upc/upc_phase_multiplier.sv` | flip_bit | `test-upc` | not caught |
| 14 | `rtl/time/time_base.sv` | flip_bit | `test-time` | not caught |

```
FAIL row 13 not caught by make:test-upc (0): rtl/upc/upc_phase_multiplier.sv:32 done <= 1'b1;
FAIL row 14 not caught by make:test-time (0): rtl/time/time_base.sv:322 bb_parity_odd <= 1'b1;
17 passed, 2 failed
```

Row 13 raises `done` for one cycle after `clear`, so the NCO takes a stale
product as its load value and sets a load pending before the seed
multiplication of the next start. Row 14 starts a free-run second with the
`clk_bb` parity odd, which moves the output by one `sclk` period. Neither looks
equivalent, so both stay active and `make mutants` fails until the upconverter
and time base testbenches catch them. Row 14 was drawn from a working copy of
`time_base.sv` at line 289 and now follows the same text to line 322 of the
committed file. The drawer reads committed files since then.

A later run, after the time base testbench began to check that a free-run
start leaves `bb_parity_odd` clear, caught row 14:

```
FAIL row 13 not caught by make:test-upc (0): rtl/upc/upc_phase_multiplier.sv:32 done <= 1'b1;
18 passed, 1 failed
```

That run took 3 min 13 s.

Row 13 turned out to be equivalent. The multiplier takes `go` ahead of
`clear`, and `go` is high on every `time_start`, so the changed branch runs
only on a stop. The load that its extra `done` leaves pending is then cleared
by the `clear` of the next `time_start`, in a cycle where `start` still blocks
any load. Row 13 stays in the table as equivalent and row 15 was drawn in the
same unit:

```
PASS row 15 caught by make:test-upc: rtl/upc/upc_phase_multiplier.sv:44 if (!(go)) begin
19 passed, 0 failed
```

Every active row is now caught: 11 rows, with rows 2, 4, 8 and 13 listed as
equivalent.

## Not checked

The equivalence of rows 2, 4, 8 and 13 rests on the reasoning above, not on a
formal proof.

## Rows 16 to 23: the delay path, the control unit and the mirror

Row 16 freezes the rate tracker's loop and runs in `make mutants-release`
against the drift case (run record 2026-12-21-top-drift). Rows 17 to 22 were
drawn by `tools/mutate/draw.py` with seed 21, one per file, from the delay
line, the delay arbiter, the SRAM controller, the capture buffer, the
monitors and the configuration mirror, after `draw.py` learnt the checks of
those units (`make test-dly-unit`, `make test-ctl`, `make test-cfg`). The
table was committed (e2ed2d4) before `make mutants` ran on
main:

```
PASS row 17 caught by make:test-dly-unit: rtl/dly/dly_line.sv:90 6'd33: gain_of = 17'd43691;
PASS row 18 caught by make:test-dly-unit: rtl/dly/dly_arbiter.sv:46 if (!(rst_sys)) eligible <= '0;
PASS row 19 caught by make:test-dly-unit: rtl/dly/dly_sram_ctrl.sv:141 if (!(station_grant[station])) ...
PASS row 20 caught by make:test-ctl: rtl/ctl/ctl_capture.sv:180 if (!(write_address == '0))
FAIL row 21 not caught by make:test-ctl (0): rtl/ctl/ctl_monitor.sv:158 was_aligned <= 1'b1;
PASS row 22 caught by make:test-cfg: rtl/top/cfg_mirror.sv:107 store_value = {1'b0, host_wdata};
27 passed, 1 failed
```

Row 21 changes the reset value of `was_aligned` in the PPS monitor. The flop
takes `counts_live && time_state != 0` at every `clk_bb` edge, and an offset
event needs `good_event`, which needs `counts_live`. `counts_live` is cleared
by `rst_bb`, which is asserted whenever the monitor's own reset is, so it is
still low at the first edge after the reset, where the reset value of
`was_aligned` is replaced. The mutated value can therefore never take part
in a judgement, and the row is listed as equivalent. Row 23 was drawn from
the same file with seed 22 in its place; its result is in the CI run of the
release (runs/2026-12-21-ci-time.md).

| Rows | Before | After |
|---|---|---|
| active rows in CI | 11 | 16 (row 21 equivalent, row 16 in the release) |
| caught | 11 of 11 | 16 of 16 in this run, row 23 in the CI run |

The equivalence of row 21 rests on the reasoning above, not on a proof.

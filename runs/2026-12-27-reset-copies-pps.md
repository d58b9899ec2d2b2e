# Edge-aligned reset copies and the PPS group

In the release 1.1.2 RTL (9719161), `rst_bb_sync`, `rst_sclk_r` and
`rst_sclk_l` were three-stage `reset_sync` outputs. They asserted at the
moment their cause rose, at any phase of their clock, and `rst_bb_sync` is
read as a synchronous reset and `rst_sclk_r` cleared the PPS group, which
`clk_bb` reads without a synchronizer. The register bridges read `rst_sys` as
a synchronous reset in the same way. The group also stayed in place when
`sclk_r` stopped, and `clk_bb` decoded it again in every cycle.

The RTL of 37ecb22 makes each copy a one-stage catch flop followed by a
two-flop `sync_bit`, adds `rst_sys_sync`, clears the group on the `sclk_r`
edges between `clk_bb` edges only and adds the sequence bit `group_seq`, so
that `clk_bb` takes each group once. This run adds the cases that show both
and changes no RTL.

## New cases

`make test-time` (tests/units/time/run.sh, Verilator, seeds 1 to 3). The
bench now connects `rst_bb_sync` and `rst_sys_sync`, drives DOMAIN_HOLD bits
2 and 3 and runs the left start-up sequencer, which it held in reset before.

- `reset_copy_edges`: DOMAIN_HOLD bits 0 to 3 (100 ns) and a lock drop of
  PLL_R, PLL_S and PLL_L (200 ns, made by forcing LOCK of the model low) are
  each placed at (k + 0.5)/32 of their clock period after a rising edge (64
  points of the `clk_bb` period for PLL_R). A watch on each copy flags a change
  more than 0.01 ns after a rising edge of its clock, an assertion on another
  than the second or third edge after the cause, and a release more than
  0.01 ns from that of `rst_bb`, `rst_sys` or a bench `reset_sync` with the
  cause of `rst_sclk_r` or `rst_sclk_l`.
- `pps_group_reset_phase`: on air, DOMAIN_HOLD bit 3 for 20 ns at 32 points
  of a `clk_bb` period while the PPS is high and 32 more while it is low. Every
  change of `group`, `group_live` and `group_seq` must come in the time step of
  an `sclk_r` edge that samples `sclk_bb_phase` high, every reset must clear
  the group, and three seconds later the time base must have more good edges,
  the same stray and missing counts and offset 0.
- `pps_sclk_stop`: `eclk_r` and `sclk_r` stopped (the ECLKSYNCB stop flop of
  the model forced) on the first `eclk_r` falling edge after the group that
  holds a PPS edge, for 256 periods so that the `sclk_r` phase is kept, with
  `clk_bb` running. One `pps_edge` must follow in the next 0.3 s.

## Results

The release 1.1.2 RTL ran from a detached checkout of 9719161 with a copy of
the bench from which the `rst_sys_sync` connection and the `group_seq`
sensitivity were removed, since that RTL has neither. `rst_sys_sync` is then
undriven, so its checks fail for that reason alone. Seed 1:

```
time: tb_time.u_watch_bb copy went 1 at 9249.091 ns, 0.254 ns after a clock edge
time: tb_time.u_watch_bb copy asserted at 9249.091 ns on edge 0 after its cause
time: FAIL rst_bb_sync changes on its own clock edges only (96 changes off an edge)
time: FAIL rst_bb_sync asserts on the second or third edge after its cause (96 not)
time: FAIL rst_sys_sync asserted once for each of 64 causes (0 asserts, 64 releases)
time: FAIL rst_sys_sync releases with its three-stage reset (64 apart)
time: FAIL rst_sclk_r changes on its own clock edges only (96 changes off an edge)
time: FAIL rst_sclk_r asserts on the second or third edge after its cause (96 not)
time: FAIL rst_sclk_l changes on its own clock edges only (128 changes off an edge)
time: FAIL rst_sclk_l asserts on the second or third edge after its cause (128 not)
time: PPS group changed to 00000000 (live 0) 8.265 ns after the last sclk_r edge between clk_bb edges
time: FAIL PPS group changed on sclk_r edges between clk_bb edges only (64 of 131 changes not)
time: FAIL one PPS edge reported for the group held by the stopped sclk_r (65)
time: FAIL PPS edges right after the stop (good 5 to 11, stray 0 to 62, missed 0 to 0, offset 0)
```

On 37ecb22, seed 1:

```
time: PASS rst_bb_sync asserted once for each of 96 causes (96 asserts, 96 releases)
time: PASS rst_sclk_l asserted once for each of 128 causes (128 asserts, 128 releases)
time: PASS PPS group changed on sclk_r edges between clk_bb edges only (0 of 8553 changes not)
time: PASS one PPS edge reported for the group held by the stopped sclk_r (1)
```

| Case | 9719161, seeds 1 to 3 | 37ecb22, seeds 1 to 3 |
| --- | --- | --- |
| `reset_copy_edges` | 8 passed, 8 failed | 16 passed, 0 failed |
| `pps_group_reset_phase` | 10 passed, 1 failed | 11 passed, 0 failed |
| `pps_sclk_stop` | 9 passed, 2 failed | 11 passed, 0 failed |
| `make test-time` | not run | 59 passed, 0 failed |
| `make test-spec2-time` | not run | 862 passed, 0 failed |
| `make test-time-release`, seeds 1 to 12 | not run | 230 passed, 0 failed |

Every earlier time case passed with its own checks unchanged. The
specification bench of the time base was run on 37ecb22 with its own cases,
which this run did not change.

## Not checked

The sequencer `ready` is not swept as a cause, because it falls on a `clk_bb`
edge, which is also an `sclk_r` edge. A reset of the right sclk side that
overlaps the arrival of a PPS edge is not run, so what `clk_bb` decodes when
the group that holds the edge is cleared is not checked. The stop case holds
`sclk_r` high, so the sequencer sees no phase loss, and a stop with `sclk_r`
low, which restarts the side, is not run. The gearbox and the frame FIFO are
not in this bench.

## After this run

The RTL of 6529343 drops `rst_sys_sync` again, because the register bridges
then cleared their `clk_bb` half two or three `clk_sys` edges later, and the
top-level case `crossing-reset-050` no longer met its planned sampling window
(90 of 91 checks, the plan check failed). The bridges keep `rst_sys`. The
bench no longer connects or watches `rst_sys_sync`, and `reset_copy_edges`
no longer sweeps DOMAIN_HOLD bit 1 and the PLL_S lock, whose only watched copy
it was. The table above is of the bench before that change.

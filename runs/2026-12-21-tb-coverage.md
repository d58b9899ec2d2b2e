# Line coverage of the RTL from the top-level cases

`make coverage-top` ran on a clean export of commit cf9c08d. The testbench
was built with `--coverage-line`, every case wrote its own data file, and
`verilator_coverage --write-info` merged them. The figure counts lines of
files under `rtl/` only.

## Result

The CI cases (registers, the thirteen forked exciter cases, start-phases-2,
start-phases-3 and studio-drift) gave 17 data files:

```
coverage: 9054 of 9393 RTL lines hit, 96.4 % against a target of 90 %
pass  line coverage of rtl/ at least 90 %
```

The figure is carried by the six ROM tables (coefficients, sines, twiddles),
whose 5,716 case lines are all hit by a running datapath. Without them the
cases hit 3,341 of 3,677 lines, 90.9 %.

The release cases (reset-bb, restart-reference, start-phases-5) then added
three data files, although both restart cases failed their comparison in
that run:

```
coverage: merging 20 data files
coverage: 9060 of 9393 RTL lines hit, 96.5 % against a target of 90 %
```

| Cases | Lines hit | Share | Without the six `*_rom.sv` tables |
|---|---|---|---|
| CI cases, 17 data files | 9,054 of 9,393 | 96.4 % | 3,341 of 3,677 (90.9 %) |
| CI and release cases, 20 data files | 9,060 of 9,393 | 96.5 % | 3,347 of 3,677 (91.0 %) |

The files below 85 % are the register blocks and the error paths of the host
link, which the cases reach only in part:

| File | Lines hit |
|---|---|
| `rtl/sched/sched_top.sv` | 21 of 37 (56.8 %) |
| `rtl/top/station_regs.sv` | 52 of 77 (67.5 %) |
| `rtl/top/control_regs.sv` | 27 of 36 (75.0 %) |
| `rtl/sched/regbridge.sv` | 195 of 242 (80.6 %) |
| `rtl/sbg/sbg_regs.sv` | 56 of 69 (81.2 %) |
| `rtl/net/net_rx_mac.sv` | 88 of 107 (82.2 %) |
| `rtl/net/net_tx_framer.sv` | 106 of 126 (84.1 %) |

## Not counted

Verilator counts only modules that the top instantiates. `rtl/rt/rt_tracker.sv`
and `rtl/rt/rt_coef_rom.sv` are not wired into `exciter_top` and
`rtl/common/gray_count_sync.sv` is not used, so none of them enters the
figure. Files with no procedural line (`clock_core`, `reset_control`,
`dac_port`, `net_top`, `net_port`, `net_core`, `net_rgmii_tx` and the two
packages) have no coverage point either. The whole coverage run took 26 min 56 s
of wall time, and the instrumented testbench ran about three times slower than
the plain one (the registers case took 97 s against 30 s).

## With every unit in, CI cases only

The line-coverage testbench was built from 57d66a4 (the RTL of the image with
the delay path, the control unit, the mirror and the restart fixes) and ran
the six rows of the CI list `tests/cases/top/cases.txt`, every case passing.
The release list was not run with coverage, so the restart, drift and
carrier cases are not in this figure.

```
coverage: merging 18 data files
coverage: 11387 of 11823 RTL lines hit, 96.3 % against a target of 90 %
pass  line coverage of rtl/ at least 90 %
```

| Run | Lines hit | Without ROM tables |
|---|---|---|
| 9405a6e, CI and release lists | 96.5 % | 91.0 % |
| 57d66a4, CI list only | 96.3 % (11,387 of 11,823) | 91.5 % (4,648 of 5,081) |

The rate tracker now enters the figure (263 of 276 lines). The lowest files
of the new units are `rtl/dly/dly_sram_regs.sv` (36 of 52, 69.2 %),
`rtl/top/control_regs.sv` (28 of 39, 71.8 %) and `rtl/ctl/ctl_capture.sv`
(177 of 232, 76.3 %), whose register paths the unit benches exercise
instead. `rtl/sched/sched_top.sv` (21 of 37) and `rtl/top/station_regs.sv`
(49 of 77) are the lowest overall.

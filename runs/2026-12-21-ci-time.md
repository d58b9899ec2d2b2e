# CI time

`bash .ci/run` ran on clean clones of main, with an empty build folder and
`make -j15 ci`. Every simulation in it uses the short second of 655,360
ticks.

| Commit | Result | Wall time | Machine |
| --- | --- | --- | --- |
| `d407893` | failed in `test-top` (the reset-tx miss did not fail its named check) | 784 s | place and route of four seeds beside it |
| `e8be720` | all stages passed | 689 s | other work beside it |
| `fbff8c0` | all stages passed | 591 s | place and route of four seeds beside it |

Synthesis of the whole design (about 8 min) and the top-level testbench
(about 4.5 min per forked case, run side by side) set the time. The time on
an idle machine was not measured.

## With the delay path, the control unit and the mirror

`bash .ci/run` ran on a clean clone of 4ec9761 from 18:17 to 19:10, beside
four to six place-and-route runs and a netlist simulation (load 8 to 30 on
15 cores). It took 52 min 51 s and failed on three points:

```
FAIL cell types not counted: $scopeinfo
FAIL row 23 not caught by make:test-ctl (0): rtl/ctl/ctl_monitor.sv:609 mirror_present, 1'b1, ...
FAIL  drift-ci: timed out after 2700 s
```

| Point | Cause | Fix in f7f58ff |
|---|---|---|
| utilization check | Yosys now leaves two `$scopeinfo` cells, which hold hierarchy names and no logic, and the check refuses every cell type it does not know | the check knows `$scopeinfo` |
| planted row 23 | the row sets bit 15 of MONITOR_STATUS, which no check of the monitor bench read | the interface document states the unnamed bits of MONITOR_STATUS as 0, the bench reads them, and a planted fault of the bench shows the new check failing |
| `drift-ci` | 25 M `clk_bb` cycles at the top level did not finish in 45 minutes under that load | a top-level case may take 90 minutes |

The other top-level cases took 105 to 905 s each. The drift case sets the
length of CI, which is now well above the twenty-minute aim. A clean-clone
run of f7f58ff started at 19:25, beside four place-and-route runs, and
passed every stage:

```
PASS row 23 caught by make:test-ctl: rtl/ctl/ctl_monitor.sv:609 mirror_present, 1'b1, ...
28 passed, 0 failed
pass  drift-ci: 34 passed, 0 failed, exit 0, 2667 s
ci: all stages passed
ci: finished in 3116 s
```

| Commit | Result | Wall time |
|---|---|---|
| 4ec9761 | failed: utilization check, row 23, `drift-ci` time-out | 3,171 s |
| f7f58ff | all stages passed | 3,116 s |

`drift-ci` held the delay within -391 to +543 ticks of its nominal 64,576
over 17,216 periods, with 4.30 samples of slip untracked. The commits after
f7f58ff change documents, run records, the release case list and the seed
order of the release only; `make docs-check` and `make flow-settings` passed
on them, and CI was not run again.

# Shared out-of-context checker

The out-of-context results of every unit are now judged by one script,
`flow/ooc/ooc_check.py`. Before this change there were four judges. The
mirror's `tests/units/cfg/ooc_check.py` repeated the `timing()` function of
`tests/units/sched/ooc_check.py` line for line, `flow/ooc/sbg_check.py` had
its own, and `flow/ooc/common.py` judged its seeds inline. The copies of the
mirror and the scheduler gave every clock of a report one target, so a clock
that was missing from the report, or one that had no target of its own, could
not fail.

## Change

`ooc_check.py timing` takes each report with its own clocks
(`REPORT:CLOCK=MHZ,CLOCK=MHZ`). A report fails when it is missing or does not
parse, when it has no clock, when a target clock is not timed, when a timed
clock has no target, when the report's constraint differs from the target by
more than 0.5 %, and when a clock misses its target. `flow/ooc/common.py`
calls the same function for each seed and keeps its table. `ooc_check.py
synth` sums Yosys statistics over one or more reports and holds them to
`--max` and `--exact` budgets, with the LUT count weighted per unit
(`--lut LUT4=1,TRELLIS_DPR16X4=2` for the mirror and the scheduler,
`--lut LUT4=1,CCU2C=2` for the sideband generator, as their old checks
counted). The FM and upconverter synthesis checks use its stat parser.
`tests/units/cfg/ooc_check.py`, `tests/units/sched/ooc_check.py` and
`flow/ooc/sbg_check.py` are removed.

Two faults of the recipes came out while the targets were rerun. The mirror,
scheduler and sideband recipes left the last run's reports in place, so a
nextpnr run that stopped without a report was judged on the old one. Those
recipes and `common.py` now remove each report before nextpnr starts.
`ooc-sched` started all nine nextpnr runs at once. It now runs the three seeds
of one top side by side and the tops one after another.

## Runs

Every out-of-context target was run with the checker of `51658a2` on the RTL
of `923ddf1` (`ooc-common` with that of `dfef1b9`, before the report guard),
at most three nextpnr runs at a time beside the netlist simulation, and
`ooc-upc` with its four seeds alone.

| Target | Clocks and targets (MHz) | Seeds 1, 2, 3 (MHz) | Wall time | Verdict |
|---|---|---|---|---|
| `ooc-common`, `async_fifo` | `wclk`, `rclk` 167 | 177.68, 169.98, 180.73 and 179.34, 183.72, 182.82 | 61 s for both | pass |
| `ooc-common`, `handshake_xfer` | `src_clk`, `dst_clk` 167 | 538.21, 505.05, 504.54 and 492.37, 447.03, 495.05 | | pass |
| `ooc-cfg` | `clk_sys` 133 | 148.59, 140.94, 147.91 | 59 s | pass |
| `ooc-sched`, `sched_top` | `clk_bb` 82 | 94.60, 91.22, 84.58 | 178 s for all three | pass |
| `ooc-sched`, `regbridge` | `clk` 133 | 152.44, 149.72, 157.88 | | pass |
| `ooc-sched`, `regbridge_bbr` | `clk_bb`, `clk_sys` 133 | 328.84, 344.83, 352.36 and 307.13, 334.78, 306.47 | | pass |
| `ooc-sbg` | `clk_bb` 82 | 113.78, 116.96, 110.89 | 156 s | pass |
| `ooc-dly-sys` | `clk_sys` 133 | 191.68, 182.15, 178.48 | 60 s | pass |
| `ooc-dly-bb` | `clk_bb` 82 | 97.68, 100.68, 95.81 | 98 s | pass |
| `ooc-rt` | `clk_bb` 82 | 102.42, 102.27, 102.74 | 80 s | pass |
| `ooc-fm` | `clk_bb` 82 | 116.65, 116.71, 117.45 | 106 s | pass |
| `ooc-comb` | `clk_bb` 82 | 120.92, 128.11, 126.04 | 82 s | pass |
| `ooc-net` | `rxc_main`, `rxc_backup`, `clk_tx` 167, `clk_sys` 133, `clk_bb` 82 | `clk_sys` 133.55, 136.11, 142.80, the rest at least 173.97 | 140 s | pass |
| `ooc-upc` | `clk_bb` 82, `sclk` 164 | `clk_bb` 156.49, 166.47, 159.85 and 162.10 on seed 4, `sclk` 372.30, 400.48, 402.74 and 395.10 | 126 s | pass |
| `ooc-ctl` | `clk_sys` 133, `clk_bb` 82, `sclk_l`, `sclk_r` 164, `clk_tx`, `rxc_main`, `rxc_backup` 167 | `clk_sys` 159.11, 161.13, 156.91, the rest at least 164.39 | 654 s, 9 min of it paused | pass |

```
ooc_check: pass build/sched/ooc/regbridge_bbr.seed1.json: clk_bb 328.84 MHz, meets 133 MHz
ooc_check: pass build/sched/ooc/regbridge_bbr.seed1.json: clk_sys 307.13 MHz, meets 133 MHz
12 passed, 0 failed
seed         clk_sys        clk_bb        sclk_l        sclk_r        clk_tx      rxc_main    rxc_backup  verdict
target        133.00         82.00        164.00        164.00        167.00        167.00        167.00
3             156.91        182.18        320.31        305.25        308.74        296.38        311.72  PASS
```

`ooc-dly-sys`, `ooc-fm` and `sched_top` gave exactly the figures of their
own records, as the RTL is unchanged and nextpnr is deterministic for a seed.
The other units differ from their records because their RTL has changed since.
The lowest margin is `clk_sys` of `net_core` on seed 1 (133.55 MHz, 0.4 %),
which was 143.62 MHz in the Ethernet record before the reply queue.

`ooc-net` ran again after the port addresses lost their reset (commit
`5c52026`, runs/2026-12-21-sys-settings.md). It passes, with `clk_sys` at
136.78, 139.53 and 133.07 MHz. Seed 3 meets 133 MHz by 0.05 %, so this
clock of the Ethernet unit has no margin left out of context.

The synthesis checks give the same verdicts as the old copies on the same
statistics. `synth-cfg` passes (267 LUT, 1 EBR as planned), `synth-sbg` passes
(5,197 of 7,500 LUT, 32 of 36 EBR, 14 of 24 MULT18X18D), `synth-fm-check` and
`synth-upc` pass. `synth-sched` fails, as the old copy does on the same files:

```
ooc_check: FAIL LUT 3798 over 3500
ooc_check: pass DP16KD 29 within 36
ooc_check: pass MULT18X18D 0 within 0
2 passed, 1 failed
```

## Seen failing

On bad input the checker fails with these lines:

| Input | Result |
|---|---|
| `clk_sys` achieved 121.7 MHz against 133 (edited report) | `FAIL ...: clk_sys 121.70 MHz, misses 133 MHz` |
| report file missing | `FAIL ...: no timing report (FileNotFoundError ...)` |
| report cut after `{"fmax": ` | `FAIL ...: no timing report (JSONDecodeError ...)` |
| report with an empty `fmax` | `FAIL ...: no clock in the report` |
| `clk_sys` removed from the report | `FAIL ...: clk_sys not timed` |
| only `clk_bb` given for a two-clock report | `FAIL ...: clk_sys has no target` |
| targets of 82 MHz for a run constrained to 133 | `FAIL ...: clk_bb constrained to 133.00 MHz, not 82` |
| no targets after the report, or `clk_bb=fast` | `FAIL ...: no clock targets after the report`, `FAIL cannot read clock 'clk_bb=fast'` |
| `synth --exact DP16KD=2` on a one-EBR report | `FAIL DP16KD 1 instead of 2` |
| `synth` on a missing file, on a report without the named top, with no budget | each fails |

Through `common.py`, `handshake_xfer` with `dst_clk` at 600 MHz failed on both
seeds (`dst_clk 492.37 MHz, misses 600 MHz`), with only `dst_clk` given it
failed with `src_clk has no target` (the old judge passed that run), and with a
one-second time-out it failed with `synthesis of handshake_xfer (time-out)`.
With a stand-in `nextpnr-ecp5` that exits at once, `make ooc-cfg` failed with
`no timing report` on all three seeds, where the old recipe would have judged
the reports of the run before, and `common.py` failed both seeds the same way.

## Not checked

The checker has no self-test in CI, so the failing inputs above were tried
by hand. Hold is not judged, because the out-of-context reports give Fmax
only. `make release` as a whole was not run.

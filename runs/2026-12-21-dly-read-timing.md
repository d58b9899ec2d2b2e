# Delay path: SRAM read word taken one cycle earlier

The delay-path unit testbench (`make test-dly-unit`, cases in
`tests/cases/dly/ci.txt`) failed every case on commit 034073b. Writes reached
the SRAM model, but every read word came back as zero, so each output was muted
against a reference that played the delayed audio:

```
tb_dly: test_port: period 1020: power-up words through the test port: 0 of 4 as the model's seed gives
tb_dly: test_port: period 1021: test port write and read back: 0 of 32
tb_dly: test_port: tick 1721536 (period 1344, phase 1216): station 0 output 0 0, reference 190 536 (of 1), gain 19, delay 300
0 passed, 7 failed
```

## Cause

The controller took the read word at the falling edge of `clk_sys` that
coincides with edge k + 3 of `sram_clk`, as if the part put it out after edge
k + 2. A pipelined NoBL part registers the word at edge k + 1 and holds it to
its output hold after edge k + 2, and `sim/sram/sram_model.sv` does the same
(clock-to-output 3.0 ns after edge k + 1, hold 1.5 ns after edge k + 2). By the
sample point the model had released the bus.

## Fix

The metadata pipeline of `dly_sram_ctrl` is one stage shorter
(`RESPONSE_STAGE` 4), so the IDDRX1F's falling-edge sample at edge k + 2 is the
one taken, and the response leaves in cycle k + 4. The specification's pipeline
table and the interface budget follow. The budget figures keep their slack
(read setup 0.4 ns, hold 2.6 ns), because the window and the sample point
both moved by one period. In the unit bench's zero-delay simulation the word
is sampled 7 ns after it appears and 1.5 ns before it goes, and in the
top-level bench's 3.3 ns out and 0.5 ns back it is sampled 3.2 ns after and
5.3 ns before.

## Before and after

| Build | `make test-dly-unit` cases | Planted fault `wrong_delay` |
|---|---|---|
| 034073b, sample at edge k + 3 | 0 passed, 7 failed | not reached |
| Sample at edge k + 2 | 7 passed, 0 failed | fails as it must |

```
tb_dly: s1_short passed in 94 s (rerun with +seed=64208)
tb_dly: reset_sys passed in 31 s (rerun with +seed=46586)
tb_dly: stale passed in 22 s (rerun with +seed=17406)
7 passed, 0 failed
run_cases: wrong_delay failed as it must
```

The local smoke run (run `2026-12-21-dly-smoke`) was repeated with its own
SRAM model changed to the same read timing and gave the same counts.

## Release case s1

`make test-dly-s1` then ran the example of the specification at the bench's
short second: D = 4,096 samples and a `clk_sys` reset of 32,768 ticks after
100 seconds, to second 109. It passed in 405 s, with every output equal to the
reference.

```
tb_dly: s1: period 52249: TEST_COMMAND written in the first clk_sys cycle after the reset, answered after 1 cycles
tb_dly: s1: period 56832: station 0 at the end: DLY_LATE 25 (reference 25) DLY_UNWRITTEN 4121 (reference 4121) DLY_MISSED 25 (reference 25) DLY_ACTIVE 4096
tb_dly: s1: period 56832: SRAM model at the end: 206645 reads, 223140 writes, 0 errors
tb_dly: s1: station 0: 55807 outputs compared, 4115 muted, 0 ambiguous, at most 1 reference states
1 passed, 0 failed
```

## Release case full

`make test-dly-full` ran the bench at the image's second of 61,440,000 ticks
with D = 480,000 on every station for 11.2 s after the start, so the lines
wrap past index 524,287 and read their own words for the last 1.2 s. It
passed in 3,745 s on a loaded machine (RTL 41705da with the bench of
eca909d). `DLY_UNWRITTEN` wraps at 16 bits, so 480,000 reads as 21,248.

```
tb_dly: full: period 633600: station 0 at the end: DLY_LATE 0 (reference 0) DLY_UNWRITTEN 21248 (reference 480000) DLY_MISSED 0 (reference 0) DLY_ACTIVE 480000
tb_dly: full: period 633600: SRAM model at the end: 230396 reads, 2150397 writes, 0 errors
tb_dly: full: station 0: 537599 outputs compared, 480019 muted, 0 ambiguous, at most 1 reference states
1 passed, 0 failed
```

## Not run

The top-level testbench was not run on this build.

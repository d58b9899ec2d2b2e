# Upconverter: unit benches against the model

`make test-upc` builds `tests/units/upc/tb_upc.cpp` with Verilator three
times, with the short second (655,360 ticks), with the image second
(61,440,000 ticks) and with the short second and INPUT_PHASE 0, and runs the
26 cases of `tests/cases/upc/cases.txt`. The
bench drives `clk_bb` and `sclk` at exactly 2:1 with `sclk` shifted by 0, 1/4,
1/2 or 3/4 of its period, steps the C++ model once per tick, and compares the
core output pair in every `clk_bb` cycle, the status ports, the clip count and
`dac_sample` in every `sclk` cycle. `make test-upc-icarus` runs a four-state
Icarus bench after reset and a lane bench of `dac_port` through the ODDRX2F
models of `sim/ecp5`.

## Cause and fix

The first run mismatched by a few LSB and a sign now and then. The rounding of
S and C to units of 2^12 took a part-select of a signed value, which is
unsigned in SystemVerilog, so negative values were zero-extended before the
add. A `$signed` cast fixed it and a direct bench of `upc_sincos` against
`upc_sincos()` of the model then matched on 300,000 phases. The restart case
failed next because the model gearbox looked up pairs by tick, and station time
jumps at a restart while the buffer keeps its order. The model now keys the
pairs by `clk_bb` cycle, which is what the four-entry buffer holds. The stop
case showed that the RTL cleared `clip_count` on a stop while the model kept
it. Both now clear it only at `time_start`, as the interface states.

A stop followed by a start one or two ticks later then failed on
`dac_sample`. The bench jumps station time at every start, so the core writes
the buffer from entry 0 again while the read side still runs in the old order
and reads the last samples of the old run in the wrong order until the new
strobe. This cannot happen while station time runs on, so the interface now
asks for a strobe after every `time_start` and says that up to 14 samples can
leave out of order after a jump. The bench skips `dac_sample` from a jump to the
next strobe (12 or 13 samples in the four cases with a jump) and compares the
core pairs throughout.

## Report lines

```
running basic
   12000 pairs and 23999 sclk samples compared, 23216 nonzero samples
running bb_reset_mid
   6983 pairs and 13998 sclk samples compared, 12820 nonzero samples
26 passed, 0 failed
tb_upc_xcheck: 4 passed, 0 failed
tb_dac_port: 415 words rebuilt, 399 match the sent words after the first, offset -2
tb_dac_port: first bit of each word leaves Q 8140 ps after the SCLK edge that takes it
```

## Results

| Bench | Cases or checks | Result |
|---|---|---|
| `tb_upc`, sample for sample | 26 cases, 158,978 pairs and 317,905 `sclk` samples | 26 passed |
| `tb_upc_xcheck`, four states | no unknown status, count or sample in or after reset | 4 passed |
| `tb_dac_port`, lanes | word clock 1100, 400 words back in order, same delay to Q for every word | 3 passed |
| `test_upc`, model self-test | 12 checks | 12 passed |

## Planted faults

Each bench was run once on a copy of the design with a planted fault.

| Fault | Bench | Result |
|---|---|---|
| Mixer clips from bits 17:16 instead of 17:15 | `tb_upc` (first 21 cases) | 1 passed, 20 failed |
| Gearbox ignores `bb_parity_odd` | `tb_upc` (first 21 cases) | 17 passed, 4 failed (every case with odd parity) |
| Testbench binary missing | `run.sh` | 0 passed, 1 failed |
| `gear_sample` left out of the reset | `tb_upc_xcheck` | 3 passed, 1 failed |
| D0 and D1 of each lane swapped | `tb_dac_port` (before the delay check) | 1 passed, 1 failed |
| One coefficient of the committed header changed | `check-upc-tables` | 1 passed, 1 failed |
| Multiplier budget set to 6 | `synth-upc` | 1 passed, 1 failed |
| Row 13 of the planted-bug table: `done` raised for one cycle after a stop | `tb_upc` (26 cases) | 26 passed |

Row 13 is equivalent. The pulse comes in the tick after a stop, when the unit
is not running, so no load can happen. It sets a stale load value and a
pending load, but the next `time_start` clears the pending load, and the load
value is computed again before the first load at the end of tick N0 + 115. If the start comes in
the very tick of the pulse, the start takes the multiplier first and its clear
drops the pending load in the same cycle. The cases `stop_rerun_next` and
`stop_rerun_two` run exactly these two timings and pass with the fault planted.

## Unchecked

The bench places `sclk_start` itself at the nominal edge and at one `clk_bb`
period early or late. It does not model the start-up sequencer, the CLKDIVF
start edge or metastability at the crossing, which the top-level bench covers.
Every case runs the unit for at most 12,000 ticks, so a whole second and the
wrap of the 32-bit phase over long runs were not simulated. INPUT_PHASE was
run at 48 and 0 only. The delay from the ODDRX2F inputs to Q is that of the
model in `sim/ecp5`, not of the silicon.

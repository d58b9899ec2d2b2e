# Scheduler and bridge synthesis and out-of-context timing

`make synth-sched` synthesizes `sched_top`, `regbridge` and `regbridge_bbr`
each as its own top with Yosys 0.69 (`read_slang`, `synth_ecp5`) and checks
the resources against the budget. `make ooc-sched` places and routes each top
out of context with nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8
--placer static --out-of-context`, seed 1), at 82 MHz for `sched_top` and
133 MHz for the two `clk_sys` tops. LUT counts below include distributed RAM
at two LUTs per `TRELLIS_DPR16X4`.

## Final run

```
ooc_check: build/sched/synth/sched_top.stat: 3050 LUT (distributed RAM counted as two each), 28 EBR, 0 MULT18X18D
ooc_check: build/sched/synth/regbridge.stat: 744 LUT (distributed RAM counted as two each), 1 EBR, 0 MULT18X18D
ooc_check: build/sched/synth/regbridge_bbr.stat: 68 LUT (distributed RAM counted as two each), 0 EBR, 0 MULT18X18D
ooc_check: FAIL LUT 3862 over the budget of 3500
ooc_check: EBR 29 within 36
Info: Max frequency for clock 'clk_bb': 89.53 MHz (PASS at 82.00 MHz)
Info: Max frequency for clock 'clk': 150.97 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk_sys': 296.30 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock  'clk_bb': 334.67 MHz (PASS at 133.00 MHz)
```

## Cause and fix

The first synthesis of `sched_top` alone took 6,275 LUTs. `read_slang` turns
every unpacked array into a memory, and Yosys built the slot tables, the
reader state and the counters from them as wide decoders and multiplexers.
The buffer memories also carried collision logic for reads and writes of one
address in one cycle. The state arrays were made packed, the slot tables
moved to distributed RAM with one write port (a clear now steps a
per-station epoch), the carrier banks clear the outputs they do not read so
their data are ORed, and the memories are built without collision logic,
which the pipeline model shows is never needed. In the bridge, the cache
tags and the counters moved to distributed RAM.

The first place and route reached 67.8 MHz on `clk_bb`. Its worst path ran
from the packet's station field through the anchor multiplexer, the time
difference and the rounding into the divider. The anchor is now taken with
the header, the time differences and all verdict flags are registered a
cycle before the decision, the rounding subtracts one packet a cycle, and the
reader's time difference has its own step before the compare. The bridge
reached 122.9 MHz until its counters and cache tags moved to distributed RAM.

| Top | LUT first | LUT final | Fmax first | Fmax final | Target |
|---|---|---|---|---|---|
| `sched_top` | 3,528 | 3,050 | 67.8 MHz | 89.5 MHz | 82 MHz |
| `regbridge` | 1,307 | 744 | 122.9 MHz | 151.0 MHz | 133 MHz |
| `regbridge_bbr` | 68 | 68 | 296.3 MHz | 296.3 MHz | 133 MHz |
| total | 4,903 | 3,862 | | | 3,500 LUT |

(The first `sched_top` figure of 3,528 is after the move to packed arrays and
distributed RAM, when `make synth-sched` first existed.)

## Not met, not checked

The LUT total is 362 over the budget of 3,500 (10 %). The largest remaining
parts are the audio readers with their per-station state and serial
multiplier, the stream decisions with two time differences, and the OR of
the 20 carrier banks (about 220 LUTs). Only seed 1 was run. The logs carry
no hold violation line, and the crossing paths of `regbridge_bbr` are not bounded
here, because nextpnr does not time paths between clocks.

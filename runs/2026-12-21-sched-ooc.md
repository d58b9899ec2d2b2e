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
ooc_check: build/sched/synth/sched_top.stat: 2906 LUT (distributed RAM counted as two each), 28 EBR, 0 MULT18X18D
ooc_check: build/sched/synth/regbridge.stat: 744 LUT (distributed RAM counted as two each), 1 EBR, 0 MULT18X18D
ooc_check: build/sched/synth/regbridge_bbr.stat: 68 LUT (distributed RAM counted as two each), 0 EBR, 0 MULT18X18D
ooc_check: FAIL LUT 3718 over the budget of 3500
ooc_check: EBR 29 within 36
ooc_check: build/sched/ooc/sched_top.seed1.json: clk_bb 94.6 MHz, meets 82 MHz
ooc_check: build/sched/ooc/sched_top.seed2.json: clk_bb 91.2 MHz, meets 82 MHz
ooc_check: build/sched/ooc/sched_top.seed3.json: clk_bb 84.6 MHz, meets 82 MHz
ooc_check: build/sched/ooc/regbridge.seed1.json: clk 151.0 MHz, meets 133 MHz
ooc_check: build/sched/ooc/regbridge_bbr.seed1.json: clk_sys 296.3 MHz, meets 133 MHz
```

All nine place-and-route runs (three tops, seeds 1 to 3) meet their clocks.

| Top | Seed 1 | Seed 2 | Seed 3 | Target |
|---|---|---|---|---|
| `sched_top`, `clk_bb` | 94.6 MHz | 91.2 MHz | 84.6 MHz | 82 MHz |
| `regbridge`, `clk_sys` | 151.0 MHz | 154.2 MHz | 158.7 MHz | 133 MHz |
| `regbridge_bbr`, `clk_sys` | 296.3 MHz | 258.5 MHz | 263.9 MHz | 133 MHz |
| `regbridge_bbr`, `clk_bb` | 334.7 MHz | 332.4 MHz | 314.5 MHz | 133 MHz |

## Cause and fix

The first synthesis of `sched_top` alone took 6,275 LUTs. `read_slang` turns
every unpacked array into a memory, and Yosys built the slot tables, the
reader state and the counters from them as wide decoders and multiplexers.
The buffer memories also carried collision logic for reads and writes of one
address in one cycle. The state arrays were made packed, the slot tables, the
reader positions, the last good samples, the anchor times and the RDS
sequence numbers moved to distributed RAM with one write port each (a clear
now steps a per-station epoch, and a start that meets a write waits one
cycle), the carrier banks clear the outputs they do not read so their data
are ORed, and the memories are built without collision logic, which the
pipeline model shows is never needed. In the bridge, the cache tags and the
counters moved to distributed RAM.

The first place and route reached 67.8 MHz on `clk_bb`. Its worst path ran
from the packet's station field through the anchor multiplexer, the time
difference and the rounding into the divider. The anchor is now taken with
the header, the time differences and all verdict flags are registered a
cycle before the decision, the rounding subtracts one packet a cycle, and the
reader's time difference has its own step before the compare. The pull port
for the rate trackers then brought `clk_bb` back to 70.5 MHz through the
shared slot-table port, until the pull reader was split into a select, a
look-up and a judging step. The bridge reached 122.9 MHz until its counters
and cache tags moved to distributed RAM.

| Top | LUT first | LUT final | Fmax first | Fmax final, seed 1 | Target |
|---|---|---|---|---|---|
| `sched_top` | 3,528 | 2,906 (with the pull port) | 67.8 MHz | 94.6 MHz | 82 MHz |
| `regbridge` | 1,307 | 744 | 122.9 MHz | 151.0 MHz | 133 MHz |
| `regbridge_bbr` | 68 | 68 | 296.3 MHz | 296.3 MHz | 133 MHz |
| total | 4,903 | 3,718 | | | 3,500 LUT |

(The first `sched_top` figure of 3,528 is after the move to packed arrays and
distributed RAM, when `make synth-sched` first existed.)

## Not met, not checked

The LUT total is 218 over the budget of 3,500 (6 %). The largest remaining
parts are the stream decisions with their two time differences, the audio
readers with the serial multiplier, the pull readers, and the OR of the 20
carrier banks (about 220 LUTs). The logs carry no hold violation line. The
crossing paths of `regbridge_bbr` are not bounded here, because nextpnr does
not time paths between clocks.

# Scheduler and router with the subcarrier, out of context

`sched_top` was synthesized with Yosys (`read_slang`, `synth_ecp5`, the
commands of `make synth-sched`) and placed and routed out of context with
nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8 --placer static
--out-of-context --freq 82`) on seeds 1 to 3. `net_core` ran through
`make ooc-net` (167 MHz on the receive and transmit clocks, 133 MHz on
`clk_sys`, 82 MHz on `clk_bb`). Release 1.0 was measured again with the same
commands on an export of 7074ae1. LUT is LUT4 plus two per
`TRELLIS_DPR16X4`, as `flow/ooc/ooc_check.py` counts it.

## Figures

| Unit | Item | Release 1.0 | With the subcarrier | Growth |
|---|---|---|---|---|
| `sched_top` | LUT | 2,961 | 3,889 | +928 (+31 %) |
| `sched_top` | LUT4, DPR16X4, CCU2C | 2,723, 119, 601 | 3,555, 167, 785 | +832, +48, +184 |
| `sched_top` | TRELLIS_COMB after packing | 4,979 | 6,603 | +1,624 (+33 %) |
| `sched_top` | FF | 1,858 | 2,518 | +660 |
| `sched_top` | DP16KD, MULT18X18D | 28, 0 | 36, 0 | +8, 0 |
| `sched_top` | `clk_bb`, seeds 1 / 2 / 3 | 93.35 / 97.89 / 101.19 MHz | 93.73 / 93.50 / 96.54 MHz | target 82 MHz met on all |
| `net_core`, same tree | LUT4, CCU2C, FF | 4,057, 449, 3,495 | 3,959, 449, 3,495 | -98, 0, 0 |
| `net_core` | DP16KD, MULT18X18D | 12, 0 | 12, 0 | 0 |
| `net_core` | `clk_sys`, seeds 1 / 2 / 3 | 137.67 / 139.08 / 133.98 MHz | 131.18 / 138.37 / 137.16 MHz | seed 1 misses 133 MHz |

The `net_core` columns of LUT4, CCU2C and FF compare the same tree with the
release 1.0 payload check and with type 6 (synthesis only), because the
merges of the branch brought other network changes. Against the 7074ae1
export, `net_core` has 4,023 LUT4 and 3,335 FF. The timing rows of
`net_core` compare 7074ae1 with the branch.

The type-6 term of the payload check is lost in the noise of ABC. Synthesized
alone, `sched_aux` takes 719 LUT4, 48 DPR16X4, 95 CCU2C, 480 FF and 8 EBR, so
the remaining 113 LUT of the growth sit in the judgement and the counter
multiplexer of `sched_stream` and `sched_top`.

```
ooc_check: build/sched/synth/sched_top.stat: 3889 LUT (1 x LUT4 + 2 x TRELLIS_DPR16X4), 2518 FF, 36 EBR, 0 MULT18X18D
ooc_check: pass build/sched/ooc/sched_top.seed1.json: clk_bb 93.73 MHz, meets 82 MHz
ooc_check: pass build/sched/ooc/sched_top.seed2.json: clk_bb 93.50 MHz, meets 82 MHz
ooc_check: pass build/sched/ooc/sched_top.seed3.json: clk_bb 96.54 MHz, meets 82 MHz
1             213.90        187.83        193.46        131.18        175.90  FAIL clk_sys 131.18 MHz, misses 133 MHz
2             217.06        210.26        186.36        138.37        184.47  PASS
3             216.12        204.96        191.98        137.16        178.86  PASS
```

## What failed

The LUTs of the scheduler grow by 31 %, three times the plan's estimate of
about 300 and above the tenth that the requirements allow for a unit. Most of
it is the reader: 4 x 2 x 16 bits of results and outputs, the 4:1 sample
multiplexers in front of the shift-and-add, the ramp gain table, two 32-bit
number compares on the slot tables and the seed. The scheduler and bridge
now take 3,889 + 880 + 68 = 4,837 LUT against the budget of 3,500. No attempt
to reduce it was made in this run.

`net_core` misses 133 MHz on seed 1 at 131.18 MHz, on a path from the
transmit FIFO's read pointer synchronizer into `u_tx_framer.frame_bytes`,
which the change does not touch. Seeds 2 and 3 pass. Release 1.0 passed all
three seeds with 0.98 MHz to spare on seed 3.

## Not run

`regbridge` and `regbridge_bbr` were not placed again (unchanged RTL). No
full-chip place and route was run with the subcarrier.

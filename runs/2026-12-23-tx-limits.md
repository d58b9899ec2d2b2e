# Transmit path limits, review rows C10 to C12, scheduler spec bench

## Scheduler specification bench

`make test-spec2-sched` had timed out on c7d4d3e at a load near 60
(runs/2026-12-22-c2-config-kept.md). It was run again on 7074ae1, whose
`rtl/sched` and `rtl/common` are those of c7d4d3e and of the release, with
nice 10 at a load of 1 to 2 on 15 cores. It passes:

```
run.sh: sched: 104 passed, 0 failed
run.sh: sched_bridge: 146 passed, 0 failed
run.sh: sched_drift_plus: 9 passed, 0 failed
run.sh: sched_drift_minus: 9 passed, 0 failed
  FAIL audio_clean.audio_matches_reader 7212 of 32928 samples differ
run.sh: sched_plant: planted fault caught (1 checks failed)
269 passed, 0 failed
```

The target took 129 s of wall time with the build. Each list was then timed
alone with the same build:

| List | Wall time | Processor time |
| --- | --- | --- |
| `sched` | 60.4 s | 60.3 s |
| `sched_bridge` | 33.6 s | 33.6 s |
| `sched_drift_plus` | 51.5 s | 51.4 s |
| `sched_drift_minus` | 52.0 s | 51.9 s |
| `sched_plant` | 8.5 s | 8.5 s |

The lists run side by side under a limit of 900 s each (`SPEC2_TIMEOUT`).
The longest needs 60.3 s of a processor, so the limit holds as long as that
list gets 60.3 / 900 = 6.7 % of a core. At a load of 60 on 15 cores a job at
the default priority gets about a quarter of a core and would end in about
240 s, so the earlier time-out needed a smaller share than that, as a job at
a raised nice level gets beside busy jobs at the default one. The record of
that run does not give its nice level. The bench, not its limit, was the
question, and the limit was left at 900 s.

## Transmit entries below the Ethernet header

### Cause

`net_tx_mac` took the length word and sent the frame without looking at the
length. Its byte count `left` starts at the length and the last byte is
found at 2, so a length of 0 or 1 wraps the 11-bit count and runs on. Run
on the bench of 4fe6f2f, the RTL of 7074ae1 (given a tied-low
`short_dropped` output so that it builds) sends:

```
tx_mac: FAIL frame of 2060 wire bytes ended in cycle 219284 but none was offered
tx_mac: FAIL frame of 2061 wire bytes ended in cycle 221359 but none was offered
tx_mac: FAIL frame of 72 wire bytes ended in cycle 221445 but none was offered
tx_mac: FAIL short entries between frames: 26 frames still unsent after 100000 cycles
tx_mac: FAIL lengths 0 to 13 dropped (35 of 96 checks failed)
```

Lengths 2 to 13 left as padded 60-byte frames with part of a header, and
lengths 0 and 1 read past their entry, so the MAC lost step with the FIFO and
the frames behind went out wrong or not at all.

### Fix

An entry whose length is below 14 bytes is dropped whole and counted. The
MAC reads its ceil((n + 2) / 4) data words in a state of their own, at the
pace of the data state and from the same cycle as a frame's first word, sends
nothing and pulses `short_dropped`. Each port counts the pulses in `clk_tx`
and shows the count as `TX_SHORT` (offset 0x64, 16 bits, cleared by
`rst_tx`) through `net_event_count`, the crossing that `RX_OVERFLOW` already
uses. Padding was not chosen, because a frame with a cut header would go to
an address made of zeros and pad bytes.

### Results

| Check | 7074ae1 | 4fe6f2f |
| --- | --- | --- |
| `make test-net-tx-mac`, case 7 (lengths 0 to 13 alone and between frames, one cut by `rst`) | fails, 35 of 96 checks | passes, 223 checks |
| `make test-net-tx-mac`, all | not run with case 7 | 7,929 passed, the copies with `MIN_BYTES` 58, `GAP` 9 and without the length check caught (4 of 4) |
| `make test-net-regs` | 3 of 3 | 3 of 3, `TX_SHORT` read after reset and with a value |
| `make test-net` | 11 of 11 (release runs) | 11 of 11 cases with `reply_sys_reset_late`, the planted flush copy caught |
| `make test-spec2-net` | 604 | 604, the unmapped offsets moved to 0x68, 0x6C and 0x7C |
| `make lint-net`, `make lint` | pass | pass |

## Reset of `clk_sys` just before a waiting reply is taken

`reply_sys_reset_late` sends a reply of 20 operations and a reply of 2
behind it, then asserts `rst_sys` for 200 ns, 3 to 4 ns after the `clk_tx`
edge that begins each of the last six cycles before the MAC takes the
waiting length word. The RTL was not changed. The read side of the FIFO
learns of the reset through `reset_sync` (asserted at once) and `sync_bit`,
and `r_open` falls at the third edge after the assertion, so a take at one
of the first three edges still goes ahead and the frame leaves whole under
`frame_busy`:

```
note  rst_sys 1 clk_tx cycles before the take: 2 frames, the waiting reply sent whole
note  rst_sys 3 clk_tx cycles before the take: 2 frames, the waiting reply sent whole
note  rst_sys 4 clk_tx cycles before the take: 1 frames, the waiting reply dropped
note  rst_sys 6 clk_tx cycles before the take: TX_REPLY 0, DROP_REPLY 0 after the release
30 passed, 0 failed
```

A late reply is whole and equal to the model, so the documents now state the
window instead of a change to the RTL. An asynchronous reset cannot reach
the MAC's decision without a synchronizer, and a faster path into that
decision would trade the window for a metastable take. In hardware the
window can be four edges when the assertion meets the first flop's setup
window. The case also reads `TX_REPLY` and `DROP_REPLY` after each release,
and both are 0, as the interface document states.

A copy of the FIFO whose `r_open` falls one edge later (from
`write_reset_before`) fails the case at four cycles, where the flush then
meets the take and the waiting reply leaves changed:

```
note  rst_sys 4 clk_tx cycles before the take: 2 frames, the waiting reply sent changed
FAIL  rst_sys 4 clk_tx cycles before the take: waiting reply dropped
29 passed, 1 failed
```

## Review rows C10 to C12

Each case was run on the current RTL and on a copy without its row's fix,
built by hand in a scratch folder.

| Row | Case | Copy without the fix | Copy | Current RTL |
| --- | --- | --- | --- | --- |
| C10 | `make test-time` `bbreset_then_sys`, seeds 1 to 3 | `time_regs` never drops the `clk_bb` copy | fails on each seed: keeper copy kept, start at second 11 labelled 75 (76 expected), every later second one low | 11 of 11 checks on each seed |
| C11 | `make test-time` `freerun_lost`, seeds 1 to 3 | free-run start takes the label or the keeper's count, as before row C11 | fails on each seed: start labelled 0 (410 expected) | 9 of 9 on each seed, start at 410 |
| C11 | `make test-time` `freerun_long_loss`, seed 1, 1,024-tick second | own count restarted by labelled and good edges only | fails: start at second 271 labelled 0 (3,270 expected) | 10 of 10 on seeds 1 to 3 (seeds 2 and 3 by hand) |
| C12 | `make test-cfg`, dead oscillator at power-up | `cfg_ready = cfg_loaded \|\| sys_held` | fails: ready in 1,998 of 2,000 cycles, and the existing check 50 cycles after the release fails too | 108 of 108 |

`make test-time` passed 35 of 35 runs in 120 s on 4 cores with its two
builds. `freerun_long_loss` takes 17 s, and the other new runs 5 to 6 s each.
A build with a second of 512 ticks did not align to the PPS, so 1,024 was
kept and the reason was not looked into.

## Synthesis and out of context

`make synth` of the image on the RTL of 4fe6f2f passes the
utilization check. Against the release RTL of 9b14ccb:

| Cell | 9b14ccb | 4fe6f2f |
| --- | --- | --- |
| LUT4 | 35,371 | 35,458 |
| CCU2C | 10,523 | 10,577 |
| TRELLIS_DPR16X4 | 467 | 467 |
| LUT sites | 59,219 | 59,414 |
| TRELLIS_FF | 44,831 | 44,991 |

`make ooc-net` on 4fe6f2f, and the same command on the `rtl/net` files of
7074ae1 in a scratch folder (seed for seed the figures of the release run):

| Clock (aim) | 7074ae1, seeds 1 / 2 / 3 | 4fe6f2f, seeds 1 / 2 / 3 |
| --- | --- | --- |
| `clk_tx` (167 MHz) | 195.31 / 194.29 / 190.88 | 187.30 / 192.12 / 190.62 |
| `clk_sys` (133 MHz) | 137.67 / 139.08 / 133.98 | 137.04 / 139.04 / 142.53 |
| receive clocks (167 MHz) | 198.26 or more | 197.55 or more |
| `clk_bb` (82 MHz) | 170.65 or more | 179.40 or more |

`net_core` grows from 5,461 to 5,595 TRELLIS_COMB (4,023 to 4,057 LUT4 and
411 to 449 CCU2C), 5,199 to 5,309 LUT sites, and from 3,335 to 3,495
flip-flops. The two Gray counts and their synchronizers take most of it.

## Image level

On the RTL of 14dcc95, `make test-top TB_JOBS=4` passed all 11 cases of the
CI list in 788 s (`exciter` with its 16 forked cases 557 s, `reset-tx` 372 s,
`registers` 48 s), and `make test-fourstate` passed 20 of 20 with the
planted unknown reported.

## Not run

- Place and route of the image, the crossing check, `netlist-net` and the
  release cases of the top-level testbench were not run on this RTL. No port
  of `net_top` changed.
- The start of the time base on reset values that row C12 describes needs
  the gate in `exciter_top` and was not simulated. The configuration bench
  checks `cfg_ready` itself.
- `TX_SHORT` above 0 is read on the bus only in the register unit bench,
  because no producer of the image writes a short entry.

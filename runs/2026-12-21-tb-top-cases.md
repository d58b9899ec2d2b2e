# Top-level cases against the whole-chain model

`make test-top` and `make test-top-release` ran on a clean export of commit
0f14d18, with every unit wired into `exciter_top` except the SRAM path. The
exciter cases compare every DAC word of all four stations with the model over
0.6 s of station time, 786,433 words per DAC and case.

## Results

| Run | Checks | Result |
|---|---|---|
| harness and three planted faults | 10, and one named failure each | pass |
| registers | 9 | pass |
| smoke, short-frames, bad-fcs, stall-main, lost | 27 to 31 each | pass |
| reset-sys, reset-sclk-l, reset-sclk-r, reset-rx-main, reset-rx-backup | 28 or 29 each | pass |
| oscillator-stop, receive-ppm | 27 and 31 | pass |
| reset-tx | 18 passed, 10 failed | FAIL |
| start-phases-2 (PPS 1.6 ns), start-phases-3 (PPS 6.5 ns) | 31 each | pass |
| studio-drift (100 ppm) | 24 | pass |
| start-phases-5 (release, PPS 3.0 ns) | 31 | pass |
| reset-bb, restart-reference (release, 0f14d18) | 24 and 19 passed, 4 failed each | FAIL |
| reset-bb, restart-reference (release, 9405a6e) | 28 and 23 | pass |

Every passing case found the same delay on all four DACs:

```
      station 0: aligned, delay 8 + -0.032 periods, 786433 compared, 0 differ
      station 3: aligned, delay 8 + -0.032 periods, 786433 compared, 0 differ
pass  four channels aligned within one 122.88 MHz period: spread 0.000 periods
pass  pipeline delay equals the stated one: 8 periods against 8
pass  main port RX_RUNT: read 0x00000010
pass  main port RX_BAD_FCS: read 0x00000010
pass  request in the quiet time after the reset dropped
pass  studio audio delay held within one 48 kHz sample: 565 samples, delay -277 to -201 ticks
```

The CI set and the release set took 15 min of wall time side by side, at a
load average near 21. The CI set alone took 8 min 26 s on the export of
3a77aac, at a load near 20, of which about 1.5 min was the Verilator build.

## Causes and fixes on the way

The first smoke run received no register reply. The bridge holds every
request off for a quiet time of 16,777,216 `clk_sys` cycles after its reset
(168 ms), which is sixteen short seconds, because the top level keeps the
image value. Verilator takes no `defparam` below the top, so the testbench
cuts the count to 178,957 cycles each time the bridge leaves reset. The bridge
also refuses the first request of a session and executes only the next
number, so the testbench opens each session with a refused request, numbers
its requests in send order and spaces them 100 us apart. Two requests sent on
both ports in the same microsecond had reached the bridge out of order.

The first delay measured was 7 + 0.468 periods. The testbench had put the
reference rising edges half a period off the PPS grid, so the PPS came 0.07 ns
before a rising edge instead of 4 ns after it. With the edges on whole
periods the delay is 8 - 0.032 periods, as the clock plan states.

The lost case then matched on three DACs only. The sideband generator reads
the carriers of station s and decides its concealment state in its own job,
16,384 cycles after that of station 0, and the top level feeds that state into
the combiner's `station_lost`. The model had read and decided all four at the
start of the batch, so station 3 saw the returning stream 49,152 cycles early
and its level loop took another step. The chain now reads each station's
carriers at its job and lets the combiner see its state 256 x s slots later.

| Case | Before | After |
|---|---|---|
| smoke, register replies | 0 of 8 | 8 of 8 |
| smoke, delay on every DAC | 7 + 0.468 periods | 8 - 0.032 periods |
| lost, words of DAC 3 that differ | 291,645 of 1,310,720 | 0 |
| short-frames, register replies | 5 of 7 | all |
| reset-bb and restart-reference, words that match after the restart | none aligned | 786,432 of 786,432 on each DAC |

## Open

reset-tx fails. The request that holds `clk_tx` in reset is executed, but its
reply cannot leave, so the bridge waits on its reply stream and never takes
the request that releases the hold. Every later request goes unanswered, and
the stream words stop as well, so every station loses its audio and carriers
(stations 0 and 1 find no alignment, stations 2 and 3 differ in 516,098 and
485,416 words). A hold of a domain on the reply path cannot be undone through
the register path as built.

reset-bb and restart-reference first failed. They restart the datapath at
second 1,005, one second earlier than the cases expected, because the time
base aligns on the third PPS edge after the loss and starts at the next one.
The output after the restart matched no model, because a reset of `clk_bb`
returns the station and numerology registers to their reset values (the
upconverters come back disabled) while the model kept the configuration. The
cases now write the registers again 0.3 s after the loss, as a host must, and
on a clean export of 9405a6e both match on every word of all four DACs after
the restart, with the delay of 8 periods (8 - 0.035) and no spread:

```
pass  datapath start second read back: read 0x000003ED
      station 0: aligned, delay 8 + -0.035 periods, 786432 compared, 0 differ
pass  pipeline delay equals the stated one: 8 periods against 8
28 passed, 0 failed
```

The CI time on an idle machine was not measured. Coverage and the netlist
run have their own records.

# Spec2 benches of the Ethernet path, time base and scheduler

Three benches were written from the specification and the interface document
alone, to check the Ethernet receive path and router, the station time base
with its PPS qualification, and the stream scheduler with the register bridge.
Every expected value is worked out in the bench from the documented rules.
The scheduler bench keeps its own model of audio placement, the audio reader,
the carrier slots, the RDS order and the bridge's judgement table, and
compares every audio sample, carrier read, RDS block, reply word and register
write with it. `make test-spec2-net`, `make test-spec2-time` and
`make test-spec2-sched` run them, each followed by a planted case file that
must fail. The final run was on commit 63a0d85.

## Results

| Target | Bench | Checks passed | Failed | Expected failures | Planted fault |
|---|---|---|---|---|---|
| `test-spec2-net` | `net_top` with the RGMII cell models, 17 cases | 603 | 0 | 0 | caught (1 check) |
| `test-spec2-time` | clock core, PPS capture, time base and registers, 26 runs | 857 | 0 | 2 checks in 2 runs | caught (2 checks) |
| `test-spec2-sched` | `sched_top`, `regbridge`, `regbridge_bbr`, 27 cases | 251 | 0 | 17 | caught (1 check) |

The three targets took 3 min 33 s together with their builds on this
machine. Each runs its case files side by side, and the longest, the
scheduler, takes about 100 s after its 50 s build.

```
run.sh: net: 603 passed, 0 failed
run.sh: net_plant: planted fault caught (1 checks failed)
run.sh: time: 857 passed, 0 failed
run.sh: time_plant: planted fault caught (2 checks failed)
run.sh: sched: 92 passed, 0 failed
run.sh: sched_bridge: 143 passed, 0 failed
run.sh: sched_drift_plus: 8 passed, 0 failed
run.sh: sched_drift_minus: 8 passed, 0 failed
run.sh: sched_plant: planted fault caught (1 checks failed)
```

## Disagreements found

Two Ethernet faults were found by the first run and have since been fixed in
the RTL (commits dee15bc and e49abf6). With `rst_rx_main` or `rst_rx_backup`
asserted while the router was reading a frame of that port, the router
forwarded the frame with a tail taken from the next frame and then stopped,
so every later frame on both ports was lost without a count. Separately,
`reply_ready` was high during `rst_sys` although the host-link interface says
it is low. The bench kept both as expected failures until the fixes landed.

```
xfail reset_rx_main_reading.packets_whole_and_in_order rst_rx_main: 1 packets not matched
xfail reset_rx_main_reading.after_release_delivered rst_rx_main: port 0 lost 6 of 6 frames sent after the release, RX_OVERFLOW 0
xfail reset_sys.reply_ready_low_in_reset 322 cycles
```

| Check | Before the fixes | After |
|---|---|---|
| Ethernet checks passed | 591 | 603 |
| Expected failures | 10 | 0 |

Three disagreements remain and are kept as expected failures.

1. After a re-arm without a new label, the time base restarts two seconds
   ahead of the site second. The PPS was moved by 100 ticks while on air and
   then re-armed. The new start came at PPS second 13 with S0 = 315 where the
   last label (300 at second 0) gives 313. A label written after the re-arm
   is followed correctly (case `rearm_label`).
   `time: start at 1734.8 us, PPS second 13, S0 315, parity 1, free run 0`
2. The scheduler enters the lost state 9 to 10 ms after the last packet with
   the default stall time, and 11 to 12 ms with `STALL_TIME` 12, while the
   specification says between `STALL_TIME` and `STALL_TIME` + 1 ms. It shows
   in every scheduler case that ends in silence (17 entries).
   `station 0 lost 9.280 ms after its last packet`
3. An RDS block is offered only if `rds_write_ready` was high in the cycle
   when its word arrived, and it is counted in `RDS_DROP` only then. A block
   offered while ready is low is therefore lost without a count, and one that
   would have found ready high is not offered. With ready high half of the
   time, 40 blocks were taken where the interface rule gives 76.

## Points the documents leave open

The benches took the readings below and flag them here.

* `RX_GOOD` is taken to count every frame that passes the receive checks,
  also when the router then drops it.
* A preamble that ends in a byte other than 0xD5, and a burst without an SFD,
  are taken to count in `RX_RUNT`.
* The time documents do not say whether the candidate edge is one of the
  three agreeing edges. The bench counts it, so the counter aligns on the
  third edge and starts at the fourth (second 3 after the first), which the
  RTL does.
* The time documents do not say what `rst_sys` alone does to the time base.
  The bench requires that station time runs on without a jump and that the
  kept second count is relearned within three seconds, which holds.
* The scheduler documents do not give the silence counts at a start or after
  `rst_bb`. The RTL stays out of the lost state until the stall time after
  the start, and the bench checks the lost state only once a station has had
  a packet.
* The audio reader is documented against station time N, but the RTL phase
  only holds when `time_start` comes at T = 0. A mid-second restart (as in
  the unit case `pipeline_clear_write`) moves `audio_valid` off
  N mod 1280 = 640. The bench restarts the time base at the next second, as
  the interface requires.

## Not checked

The pull port of the scheduler and `audio_error` were not checked. The RGMII
transmit timing and the clock-to-data relations at the pins were not
checked. The time bench runs PLL models with no static phase error, so the
tick-zero alignment measured 0.000 ns in every run and the 0.05 ns tolerance
was never approached. The unit case files of the scheduler were replayed with
this bench's own checks, and their `expect` lines were only printed. For the
five register cases the bench's judgement counts agree with them. The
bridge's own registers at 0x0380 were read but their values were not
checked. Each check was shown to fail once on a planted case file
(`*_plant.txt`): an extra expected `DROP_HEADER`, labels one second off
with the parity inverted, and a reader gain step of 1/47.

# Scheduler and bridge unit testbench

`make test-sched` builds `tests/units/sched/sched_bench.sv` (scheduler,
bridge, bbr crossing and two local registers) in Verilator and runs the 26
cases of `tests/cases/sched/`, eight at a time. In every `clk_bb` cycle the
bench compares `stream_ready`, the audio outputs, the pull port, the RDS
port, the carrier read port, `station_lost`, `concealing` and the seven
counters with `narval::SchedModel`, and every bridge reply with
`narval::RegBridgeModel`. Each case also checks counters and results that it
states itself, such as the number of samples that reach the output exactly as
the host sent them, and the bench checks every sample of a pull answer
against its packet and stamp, and the time from the last packet of a station
to its lost state against the stall time. The full run takes about one
minute.

## Result

```
sched: case clean_audio ok (3149116 passed, 0 failed)
sched: case reset_bb ok (3148848 passed, 0 failed)
sched: case replay_reset ok (261443 passed, 0 failed)
sched: case stall_main ok (3149116 passed, 0 failed)
26 passed, 0 failed
tb_sched: 9833 pulls, 1716 samples with their stamps, 547 missing, longest answer 17 cycles
```

| Case | What it shows | Figure |
|---|---|---|
| clean_audio | both ports, every packet twice | 1,873 of 1,920 samples exact (47 in the ramp-up) |
| stall_main | main stops after packet 7 | 1,873 exact, no sample lost |
| lost_return | both ports silent for 20 ms | 1,466 exact, lost and returned |
| reorder | backup sends each pair reversed | 1,753 exact, packet 0 stored but not played |
| drift | timestamps 200 ppm apart from station time | 3,554 exact, one sample repeated |
| carriers | two stations, both ports | 23,680 hits checked against the packets |
| reset_bb | `clk_bb` reset in mid-traffic, reads across it | errors only during the reset |
| bbr_timeout | `clk_bb` held in reset for 6,000 cycles | writes time out and never run later |
| replay_reorder | 41 and 42 with backup copies after 42 | each write applied once |
| first_copy | backup sends other samples under the same stamps | 1,873 exact, all from main |
| every case | pulls of all four stations at once | longest answer 17 cycles |
| stall_register | `STALL_TIME` written as 12 | lost 12.7 ms after the last packet |
| random_soak | 4 stations, copies lost 20 %, doubled 10 %, leads 2 to 8 ms | 7,265,594 checks, 18,224 samples exact |
| random_heavy | copies lost 45 %, doubled 30 % | lost 10.5 to 10.6 ms after the last packet, 13,042 samples exact |

## Cause and fix

The first version of the bench judged a register request in the bridge model
only after the RTL had finished it, by which time the model had left its
quiet time. The model now takes the quiet state of the moment the request
was sent.

While `replay_reset` was being written, a comparison of the RTL with the
Murphi model showed that the RTL set its session floor from requests dropped
in the quiet time, which the model does not do. A delayed copy of an older
session could then lower the floor and let a retransmission of the host's
current session start it again. The bridge and its model were changed to
drop such requests without touching the floor before the case first ran, so
no run shows the old behaviour.

The scheduler entered the lost state 9 to 10 ms after the last packet with
the default stall time, a millisecond earlier than specified, because a
count that had just started could reach the stall time after only its
remaining fraction of a millisecond. This was found by the independent
scheduler bench, not by this one. A port is now silent only once its count
passes the stall time, and this bench measures the delay in every case that
ends in silence. In the same way, an RDS block was offered only when
`rds_write_ready` had been high in the cycle of its word, so a block could be
lost without a count. Every block is now offered, and a block that finds
ready low in its offer cycle is counted.

The first runs of `clean_audio` counted one accepted packet more than
expected. Packets that arrived before the time base ran were accepted and
then cleared. Every stream packet is now late while `time_running` is low.

| Check | Before | After |
|---|---|---|
| `lost_return`, last packet to lost state, `STALL_TIME` 10 | 9 to 10 ms (independent bench) | 10.7 ms |
| `clean_audio` with packets before the start, accepted, late and duplicate | 17, 0 and 15 | 16, 1 and 15 |

## Not checked

A planted fault that never detects an audio duplicate first passed every
case, because identical copies leave the same audio. The bench now compares
the counters in every cycle and has a case in which the backup carries other
samples, and the same fault then fails at the first duplicate.

The bench drives the stream port directly on `clk_bb`, so the stream FIFO
and the router are not part of it. The pull port is driven by a stand-in for
the rate tracker, not by `rt_tracker` itself. Every case runs with the short second of 655,360 ticks, and no
case covers a drift large enough to move a packet by a whole slot.

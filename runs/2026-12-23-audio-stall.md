# Stale audio anchor

A station whose audio alone stops for more than 16 packets (40 ms) while its
carriers keep arriving never went lost, because carrier packets count as port
activity, and kept its audio anchor. The first audio packet back then had a
rounded gap above 16 packets and was counted as malformed, like every packet
after it, so the audio never returned. This is row A2 of the review of the
subcarrier plan, and it holds for release 1.0.

The fix gives each station an audio silence count beside its port counts. Once
the count exceeds `STALL_TIME` and the audio reader conceals, the station drops
its anchor, and in the next cycle its audio and pull readers stop. The next
audio packet becomes the anchor as at a start and starts both readers, so the
audio plays again from that packet's presentation time with the usual ramp.
Waiting for the concealment matters when the host sends with a lead above the
stall time less one packet: dropping at the stall time alone stopped the reader
inside its last buffered packet. The RTL and the cycle model changed together
(specification, stream scheduler, audio stall).

The top-level chain model started its scheduler's millisecond count at its own
start, while the RTL's count runs from `rst_bb`. No earlier case reached the
stall time, so the phase never mattered. The testbench now records the RTL's
millisecond strobe, and the model takes its phase from it.

## Unit case

`audio_stall_return` of `make test-sched`: station 1 sends with a 5 ms lead
and stops for 0.5 s, station 2 with a 9.5 ms lead and stops for 50 ms, both
while their carriers flow on both ports.

```
7074ae1 (old rule)
FAIL expect malformed: got 80, want 0
FAIL expect played: got 2306, want 7012
37063993 passed, 2 failed
fixed
tb_sched: malformed = 0 as expected
tb_sched: played = 7012 as expected
37063995 passed, 0 failed
copy without the wait for concealment
FAIL expect played: got 6892, want 7012
```

The other 26 cases of `make test-sched` pass with the same check counts as on
7074ae1. `make test-spec2-sched` passes as before (104, 146, 9 and 9 checks,
the planted case caught), and so does `make test-model` (13 programs).

## Top-level cases

`audio-stall` (CI) drops the audio frames of station 2 on both ports for
1.4 s (14.9 ms) from 5.3 s, and `audio-return` (release list) for 4.7 s
(50.1 ms). Both were built once with the RTL and model of 7074ae1 and once with
the fix, with the same testbench.

| Case | Old rule | Fixed |
| --- | --- | --- |
| `audio-stall` | 51 passed, 6 failed: readers never stop, audio still zero at the end, no pull answered with a sample after the return, 6 packets malformed | 57 passed, 0 failed: readers stop 10.728 ms after the last audio packet, 186 of 186 samples zero in the outage, audio back by the end, every DAC word equal to the model |
| `audio-return` | 51 passed, 6 failed, the same checks | 57 passed, 0 failed: 1,876 of 1,876 samples zero in the outage, 146 pulls answered with a sample after the return |

With the short second of 10.67 ms, a gap of 14.9 ms already spans two station
seconds, so the old rule's gap saturates and `audio-stall` fails on it as well.
At the real second the old rule fails from 40 ms, which `audio-return` and the
unit case show.

## Synthesis

`make synth-sched` (Yosys, out of context) on 7074ae1 and on the fix:

| Top | LUT | FF | EBR |
| --- | --- | --- | --- |
| `sched_top`, 7074ae1 | 2,961 | 1,858 | 28 |
| `sched_top`, fixed | 2,961 | 1,886 | 28 |

The 28 flip-flops are the four audio silence counts of 5 bits, the audio
heard flags and the stop strobes. The target's LUT check still fails as
before, at 3,908 against 3,500 with the bridge (a known issue). The scheduler
was not placed and routed again, so its 84.6 MHz out-of-context figure was not
measured on the fix.

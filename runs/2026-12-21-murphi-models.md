# Murphi models of the redundancy and replay protocols

Three models were written and run before any scheduler or bridge RTL.
`murphi/ports.m` holds the audio packets of both ports against a two-slot
jitter buffer, with the stall timers, the active port and the lost state.
`murphi/replay.m` holds the register requests and replies of both ports
against the bridge's sequence number, session number and reply cache.
`murphi/pipeline.m` holds the jitter-buffer write pipeline cycle by cycle.
`make model` runs them with rumur 2025.02.02 (verifier built with
`gcc -O2 -mcx16`, 15 threads, `--deadlock-detection stuck`, five-minute limit
per run).

## Final runs

```
ports: pass in 0 s
replay_reset: pass in 22 s
replay_reboot: pass in 14 s
replay_three_sessions: pass in 122 s
pipeline: pass in 5 s
5 passed, 0 failed
```

| Run | Configuration | States | Rules fired | Time |
|---|---|---|---|---|
| ports | 2 packets in flight per port, stall time 2 packet periods | 16,269 | 116,231 | 0 s |
| replay_reset | 2 sessions, one bridge reset, with liveness | 346,839 | 3,449,863 | 22 s |
| replay_reboot | 2 sessions, one host reboot, with liveness | 220,959 | 2,177,974 | 14 s |
| replay_three_sessions | 3 sessions, reboot and reset, safety only | 6,255,461 | 63,976,831 | 122 s |
| pipeline | 2 slots, 2 payload words, reader advance at most every 4 cycles | 82,348 | 1,775,724 | 5 s |

A second run later in the day, with other jobs on the machine, found the same
state counts and took 162 s for `replay_three_sessions` and 4 min 44 s in
all.

## Size of the models

The first version held audio and register messages in one model, with two
messages in flight per port and direction. It had explored 129 million states
after ten minutes without finishing. The audio and register halves share no
variable, so they were split into two models, which check the same
properties in the sum of the two state spaces instead of their product. The
register model with two replies in flight per port was still running after
five minutes (37 million states), so replies were cut to one per port. The
liveness check of three sessions did not finish in five minutes, so three
sessions are checked for safety only and two sessions with liveness.

The reply cache of the models has two entries, with at most two requests
outstanding at the host. The cache only enters as the window `expected - 2`
to `expected - 1` and the index `sequence mod 2`, so two entries with a
window of two show the same collisions as eight entries with a window of
eight: a copy of the oldest outstanding request at the edge of the window, a
copy one past it, and an index reused by a newer request.

## Counterexamples found

The bounded host of the first register model stopped after its last request,
which rumur reported as a deadlock. A rest rule was added for that state
alone, deadlock detection was set to stuck states, and a liveness property
(the host completes its session from every state) took over the check of
progress.

The pipeline model found that entering the lost state while a packet was
being written cleared the slot claim but let the later words of that packet
land in the free slot (53 states, "RAM written without the claim"). The fix
drops the packet in flight and cancels its pending RAM write when the slots
are cleared.

## Alternatives checked

Each rule below was removed in a copy of a model to show why it is needed.
Every one of them fails, and each became a case in `tests/cases/sched/`.

| Rule removed | Model | Failure | States |
|---|---|---|---|
| Early packets dropped | ports | "reader slot holds the packet being read", a packet two ahead took the slot being read | 23 |
| Slot released after its packet is read | ports | "next slot holds the next packet" | 132 |
| A repeated session open answered without a restart (open-packet design) | replay | "write applied twice" | 2,800 |
| Quiet time after a bridge reset (open-packet design) | replay | "write applied twice" | 20,790 |
| First request of a session alone in flight | replay | "write applied before the one ahead of it" | 111 |
| First request after a reset refused | replay | "write applied before the one ahead of it" | 57 |
| Host window no larger than the cache | replay | "awaited request dropped as too old" | 1,368 |
| Quiet time after a bridge reset, three sessions | replay | "write applied twice" | 7,112 |
| Full written with the last RAM write | pipeline | "a full slot holds a whole packet" | 233 |
| Claim released by a cut packet | pipeline | "claim left behind by a cut packet" | 185 |

The open-packet design was the first register model. It used a separate
session-open packet. That packet type does not exist in the host link, so the
model was rewritten so that the first request of a newer session starts it.
The two open-packet failures carry over to the final design as the rules that
a request of the current session never restarts the sequence and that a
reset is followed by a quiet time.

## Not checked

The models use exact packet numbers, so the rounding of timestamp
differences under studio clock drift is not covered. The carrier halves, the
RDS path and the bbr crossing are not modelled. The quiet time is an
assumption (no request older than it is still in the network), not a
property that the models prove.

# Murphi model of the subcarrier stream

`murphi/ports_aux.m` was written before any subcarrier RTL. It holds the
type-6 packets of both ports against three subcarrier slots, with loss,
copies and reordering in the network and a stray packet whose w5 may be
anything while its stamp is inside the window. Audio and carrier packets
arrive on either port at any time. Audio comes one packet ahead of its
reader and is placed from its anchor, which is enough to show the stale
anchor. The stall timers, the lost state, the subcarrier reader and its
arming follow the subcarrier section of the specification, with the two
changes below.

Three slots is the smallest size at which the subcarrier collides: numbers
one and two ahead of the reader are taken, and number three shares the slot
being read, as number eight does with eight slots. Two slots would leave one
packet in the window and no reordering inside it. Four slots ran 5,527,400
states in 255 s, too close to the five-minute limit to keep.

## Run

`MODEL_THREADS=4 make model` with rumur 2025.02.02, verifier built with
`gcc -O2 -mcx16`, `--deadlock-detection stuck`, five-minute limit per run.
The whole target took 9 min 17 s, of which the two new configurations took
81 s. The ports, replay and pipeline configurations gave the same state
counts as in their first record, and every earlier configuration passed.

```
== ports_aux
   765012 states, 15238212 rules fired in 23s.
ports_aux: pass in 23 s
== ports_aux_long_stall
   1676211 states, 33388311 rules fired in 58s.
ports_aux_long_stall: pass in 58 s
...
22 passed, 0 failed
```

| Run | Configuration | States | Rules fired | Time |
|---|---|---|---|---|
| ports_aux | stall time 2 periods, audio gap limit 3, 3 slots, 2 packets in flight per port | 765,012 | 15,238,212 | 23 s |
| ports_aux_long_stall | stall time 3 periods, audio gap limit 4 | 1,676,211 | 33,388,311 | 58 s |
| replay_three_sessions | unchanged, now on 4 threads | 6,255,461 | 63,976,831 | 171 s |
| config_large | unchanged, now on 4 threads | 11,301,953 | 38,255,331 | 131 s |

## Planted rules

Each rule was changed in a copy of the model, and every copy fails. The
state counts at which a plant stops vary from run to run because the
verifier explores in parallel.

| Run | Change | Result | States |
|---|---|---|---|
| ports_aux_activity | a subcarrier packet resets its port's silence | "station goes lost when audio and carriers stop" | 1,144 |
| ports_aux_ends_lost | a subcarrier packet ends the lost state | "station goes lost when audio and carriers stop" | 5 |
| ports_aux_no_window | w5 not checked, stamp only | "subcarrier slot being read is overwritten" or "slot of a later subcarrier packet claimed" | 87 to 146 |
| ports_aux_no_duplicate | a copy claims its slot again | "second copy written over the first" | 40 |
| ports_aux_plays_lost | the reader plays while the station is lost | "lost station plays nothing" | 41 |
| ports_aux_anchor_kept | anchor never dropped, as in release 1.0 | "audio packet in time judged malformed" | 109,816 to 147,324 |
| ports_aux_anchor_alone | anchor dropped, audio reader left running | "audio packet numbered where its reader looks" | 2,211 to 3,979 |
| ports_aux_flag_kept | lost entry keeps the reader's record of a complete packet | "subcarrier reader plays only its own packet" | 714 to 2,989 |

The no-window plant stops on whichever of two collisions the threads reach
first: a stray packet with w5 three ahead lands on the packet being read, or
one with w5 three ahead takes an empty slot and a stray with w5 equal to the
reader's packet then meets it there.

## What the model found

The last two rows are the subcarrier section as written. Its anchor rule
drops the audio anchor after the stall time of audio silence but leaves the
audio reader running. The shortest trace plays one audio packet, keeps the
station running with one carrier packet, lets two periods pass without
audio, and then takes an audio packet. That packet is numbered after the
old anchor, while the reader has moved on by two packets, so it lands where
the reader never looks, and so does every later one while the carriers
flow. The model stops the audio reader with the anchor, so the next audio
packet starts it as at a return.

The reader's record that its packet was found complete survives the clear
at lost entry in the text as written. The trace stores a packet two ahead,
ends the lost state with a carrier packet, lets the reader reach the packet,
enters the lost state at that tick and leaves it with a carrier packet
before the next. The reader then plays from a slot that the clear has
emptied. The RAM still holds the right words, because no other packet can
claim that slot, but the text says that the subcarrier resumes with the
first good packet after the return. The model clears the record with the
slots.

## Not checked

Packets are written in one step, so the writing state of a slot and a clear
in mid-packet are left to the pipeline model. Stamps are only inside or
outside the window, so drift and the reach of 6.67 packets against w5 of
seven are not covered. Audio arrives only one packet ahead and in order
(`ports.m` covers audio reordering), the active port and the counters are
not modelled, and carriers and RDS are activity alone. The counterexamples
are not yet cases of the scheduler testbench, because the scheduler does
not yet judge type 6.

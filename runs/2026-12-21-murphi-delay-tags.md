# Murphi model of the delay-path tags

`murphi/delay_tags.m` was written after the delay-path RTL, so it checks the
built tag rule rather than shaping it. It holds one station's write and read,
the request and response crossings of depth 2, the controller pipeline as one
slot, resets of `clk_bb` and `clk_sys` at any step, and a deadline that can
fall at any step of a period. Each crossing is emptied and closed by a reset
of either side and opens only once both sides have released. The line takes
a response only if its kind and tag match its one outstanding request and the
period is still open, and counts every other response as stale.

Two model fields stand for what the RTL does not carry. `owner` marks a
message of the line's current period and is cleared at every new period and
at `rst_bb`. `written` records that the current period's write has reached
the SRAM. The checks are:

* an accepted acknowledgement or read word has `owner` set (data, and no
  stale response after a reset of either side),
* a read word is accepted only after the period's write reached the SRAM,
  and a good verdict has its word written (order),
* at most one request of each kind is outstanding, and the read is offered
  only after the acknowledgement,
* from every state a period can end and a good read can follow (liveness),
  with rumur's stuck-state deadlock detection on.

## Run

`make model` with rumur 2025.02.02, verifier built with `gcc -O2 -mcx16`,
five-minute limit per run. The whole target took 2 min 52 s on a loaded
machine (3 min 30 s in a first run), almost all of it in
`replay_three_sessions`.

```
== delay_tags
   271 states, 1100 rules fired in 0s.
delay_tags: pass in 0 s
== delay_tags_any_tag (planted, must fail)
delay_tags_any_tag: failed as it must
   Assertion failed: build/sched/murphi/delay_tags_any_tag.m:220.5-62: acknowledgement taken for another request
   93 states, 283 rules fired in 0s.
== delay_tags_alias (planted, must fail)
delay_tags_alias: failed as it must
   Assertion failed: build/sched/murphi/delay_tags_alias.m:220.5-62: acknowledgement taken for another request
   261 states, 918 rules fired in 0s.
== delay_tags_alias_data (planted, must fail)
delay_tags_alias_data: failed as it must
   Assertion failed: build/sched/murphi/delay_tags_alias_data.m:225.5-70: read word taken before the write reached the SRAM
   659 states, 2472 rules fired in 0s.
9 passed, 0 failed
```

The verifier explores in parallel, so the state count at which a planted
run stops differs slightly between runs (86 and 93 for the first plant, 143
and 261 for the second).

| Run | Change | Result | States explored |
|---|---|---|---|
| delay_tags | none | no error | 271 |
| delay_tags_any_tag | tag not compared | "acknowledgement taken for another request" | 93 |
| delay_tags_alias | tags may repeat while a message is in flight | "acknowledgement taken for another request" | 261 |
| delay_tags_alias_data | as above, without the owner check on acknowledgements | "read word taken before the write reached the SRAM" | 659 |

## What the writer had to decide

The RTL tag holds eight bits of the period. The model uses two tags and lets
a new period start only when no message of the period before the last is
still in flight. This stands for the bound that no request stays on the
`clk_sys` side for 256 periods, which the model assumes and does not prove.
The last plant shows why the bound matters. Without it a write acknowledged
two periods late (256 in the RTL) is taken for the current write, a
`rst_sys` then drops the real write, and the line goes on to read as if the
word were in the SRAM, although the write was neither done nor entered into
the hole.

A request already granted survives `rst_bb` in the controller pipeline. The
model lets the first sample after `rst_bb` come only once that slot is empty,
because the RTL line waits for the next `time_start`, which is far longer
than the pipeline.

No counterexample was found against the rules as built, so no new bench case
came from the model.

## Left out

The crossings are modelled as whole FIFOs that a reset empties at once. The
pointer and release handshake inside them, where the one-sided reset of
review row R6 did its harm, are covered by the crossing unit tests and not
here. The other stations, the arbiter's order, the test port, the tick of
each step, the withdrawal one tick before the deadline, the unwritten set,
the gain and the counters are not modelled. The two bounds above are
assumptions.

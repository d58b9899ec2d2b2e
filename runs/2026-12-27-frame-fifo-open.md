# Frame FIFO read side opening against a write-side reset

In the release 1.1.2 frame FIFO (9719161) the read side opened from one flop,
`r_open`, that took `r_alive & r_peer_alive`. `r_alive` is cleared by `r_down`,
a `reset_sync` whose asynchronous input includes `wrst`, and `u_r_peer` was
reset by `r_down` too. `r_open` and the read pointer registers are cleared by
`r_unit` only, so a write-side reset (`rst_sys` for a transmit FIFO,
`rst_rx_<p>` for a receive FIFO) changed two inputs of `r_open` between `rclk`
edges while `r_open` was out of reset. In 37ecb22 `r_open` takes
`r_alive_seen`, a `sync_bit` on `rclk` reset by `r_unit`, and `u_r_peer` is
reset by `r_unit`. `r_alive` still drops at once, because the write side reads
it through its own synchronizer. No RTL was changed in this work.

## Case

`fifo_open_phase` of `make test-net` first resets one side of a main FIFO
(`rst_tx` or `rst_sys` for the transmit FIFO, `rst_sys` or `rst_rx_main` for
the receive FIFO) with requests and stream packets on both ports, and finds
the read clock edge at which `r_open` first rises again. In a fresh bench for
each instant it then asserts the write-side reset at every 1/32 of the read
clock period, from half a period before that edge to 15/32 of a period after
it, 128 instants in all. After every event the bench compares `owe`,
`write_reset_seen`, `r_alive_seen`, `r_peer_alive`, `fetch`, `wptr_at_r`,
`read_busy`, `read_ready` and `ram_ready` of all four frame FIFOs with their
last values, and a change counts against the rule unless a rising read clock
edge came less than 0.01 ns before or `r_unit` is asserted. Where the model has
no `r_alive_seen`, the bench notes it, fails that check and watches `r_alive`,
which `r_open` then reads. The bench also follows every RAM word: a fetch must
take a word written since that address was last read or cleared, must not go
beyond the committed frame end, and must read back the word written, and
`rbin`, `rbin_plus`, `gray_plus` and `gray_rptr` must agree after every edge.

The case was run on 9719161 with the `rtl/net` and `rtl/common` files of that
commit (taken with `git show` into the build folder) and the new testbench.

```
main transmit after rst_tx: rst_sys swept over 32 phases of clk_tx, inputs moved off the edge at 32 of them
note  main transmit FIFO r_alive went from 1 to 0 at 5284.500 ns on the rise of rst_sys, 4.000 ns after the clk_tx edge, r_unit low
note  main transmit FIFO r_peer_alive went from 1 to 0 at 5284.500 ns on the rise of rst_sys, 4.000 ns after the clk_tx edge, r_unit low
main transmit after rst_sys: rst_sys swept over 32 phases of clk_tx, inputs moved off the edge at 32 of them
main receive after rst_sys: rst_rx_main swept over 32 phases of clk_sys, inputs moved off the edge at 32 of them
main receive after rst_rx_main: rst_rx_main swept over 32 phases of clk_sys, inputs moved off the edge at 32 of them
note  128 resets, 128 moved an input off its read clock edge, 197536 words read in all
FAIL  every watched input of r_open and of the read pointer registers found in the model
FAIL  inputs of r_open and of the read pointer registers move only on a rising read clock edge or while r_unit is asserted
8 passed, 2 failed
```

On 37ecb22:

```
rst_sys +0.000 ns from the opening edge: inputs moved off the edge 0 times, 1501 words read, 0 read twice, 0 past the frame end, 0 wrong, ok
note  128 resets, 0 moved an input off its read clock edge, 197536 words read in all
net: case fifo_open_phase ok (10 passed, 0 failed)
17 passed, 0 failed
```

| | 9719161 | 37ecb22 |
| --- | --- | --- |
| instants with an input of `r_open` moved off the read clock edge | 128 of 128 | 0 of 128 |
| words read twice, beyond the frame end or wrong | 0 | 0 |
| pointer registers out of step | 0 | 0 |
| `fifo_open_phase` checks | 8 passed, 2 failed | 10 passed, 0 failed |
| opening edge, transmit after `rst_tx` | 5288.500 ns | 5296.500 ns |
| opening edge, transmit after `rst_sys` | 5120.500 ns | 5120.500 ns |
| opening edge, receive after `rst_sys` | 5140.700 ns | 5150.700 ns |
| opening edge, receive after `rst_rx_main` | 5120.700 ns | 5130.700 ns |

The read side opens one read clock edge later on 37ecb22 in three of the four
runs, which is the added synchronizer stage. After `rst_sys` the transmit FIFO
opened on the same edge on both commits. `make test-net` on 37ecb22 passed 16
of 16 with the bench of 37ecb22 and 17 of 17 with the new case (15 and 16
cases and the planted flush copy). The other cases were not run on 9719161.

## Not checked

A zero-delay simulation never resolves a flop late, so the word and pointer
checks passed on both commits. They show that a reset at the opening edge
loses or repeats no word in simulation, not that a late `r_open` would be
safe. The sweep aims at the opening edge of the main FIFOs alone. The backup
FIFOs are watched through the same runs, but not swept at their own opening
edges. An event less than 0.01 ns after a read clock edge counts as
that edge. In the reference runs the first reset can fall in the time step of
a read clock edge, which is why the reference after `rst_sys` of the transmit
FIFO showed no move on 9719161. No RTL changed, so no out-of-context run was
made.

# Ethernet reset fixes

Two reset defects of the Ethernet path were found by the spec2 bench
(`make test-spec2-net`), which kept them as expected failures. This run fixes
both in the RTL, adds a unit testbench case for each and times the unit again
out of context.

## Cause and fix

`reply_ready` was high during `rst_sys`. The reply framer resets into its
idle state, where it swallows any word without `first` so that the tail of a
cut reply cannot stall the bridge. That term did not depend on the transmit
FIFO being open, so the framer took stray words while in reset (322 cycles in
case `reset_sys`). In idle the framer now takes a word only when the transmit
FIFO of the word's port is open, and both are closed during `rst_sys`.

A receive reset during a router read left a corrupt tail. The frame FIFO
cleared both halves asynchronously on a reset of either side, so the read
pointer went back to zero under a router that was forwarding a frame. The
router then took the first words of later frames as the rest of its packet
(word 131 of 186 onward in `reset_rx_main_reading`), or waited for words that
never came, which stopped both ports. Resetting the router instead would have
cut the packet on the stream output, which the bench does not allow for a
receive reset.

The write-side reset now closes the write side at once but keeps the frame
end and the shown pointer. The read side learns of it through `reset_sync`
and `sync_bit`, stops offering new frames, lets the router finish the frame
that it has begun (`frame_busy` from the router) and then clears both halves
with a one-cycle flush. Because a frame is shown only after it is written
whole, the router can finish it without the empty flag even if `rxc` stops.
The write side reopens after the flush and the release handshake, and frames
that start before then are counted in `RX_OVERFLOW`. A read-side reset still
clears both halves at once. The transmit FIFOs get the same logic with the
busy input tied low, so they flush as soon as the reset is seen.

## Report lines

```
FAIL reset_sys.reply_ready_low_in_reset is listed as an expected failure but did not fail
FAIL reset_rx_main_reading.packets_whole_and_in_order is listed as an expected failure but did not fail
592 passed, 10 failed
```

With the case file copied without its `xfail` lines:

```
case reset_rx_main_reading
asserting rst_rx_main for 8000 ns in mid-traffic
  36 packets delivered, 2 sent before the reset lost
  first frame after release: delivered, RX_OVERFLOW 0 and 0
603 passed, 0 failed
```

```
net: case reply_reset ok (5 passed, 0 failed)
net: case reset_reading ok (10 passed, 0 failed)
5 passed, 0 failed
1             209.21        218.91        174.76        138.26        200.00  PASS
2             201.45        199.60        179.53        140.49        196.58  PASS
3             199.08        220.56        176.96        140.02        200.48  PASS
Info:         TRELLIS_COMB:    5201/  83640     6%
```

The two new unit cases were also built against the RTL before the fix. Both
fail there:

```
  note  reply_ready high in 9 reset cycles, 3 words taken
  FAIL  reply_ready low while rst_sys is asserted
  FAIL  main packets whole, in order, and complete after rst_rx_main packet 14 is missing
  FAIL  backup packets whole, in order, and complete after rst_rx_backup packet 14 is missing
```

## Before and after

Frequencies are the lowest of seeds 1 to 3 in MHz. LUT sites are LUT4 + 2 x
CCU2C + 6 x TRELLIS_DPR16X4 from synthesis.

| Run | spec2 checks failed | test-net cases | LUT sites | TRELLIS_COMB | rxc | clk_tx | clk_sys |
|---|---|---|---|---|---|---|---|
| Before | 10 | 3 of 5 | 4,883 | 5,133 | 204.5 | 174.3 | 141.8 |
| Flush after the reset ends | 0 | 2 of 3 | not run | not run | not run | not run | not run |
| Flush as soon as the reader is idle, running flag in the framer | 0 | 5 of 5 | 4,968 | 5,218 | 189.6 | 177.4 | 132.0 |
| Pointers split between two resets, framer gated by the FIFO open flag | 0 | 5 of 5 | 4,951 | 5,201 | 199.1 | 174.8 | 138.3 |

The spec2 column counts failed checks with the `xfail` lines removed. The
first row runs the two new unit cases against the old RTL. In the second row
the flush waited for the write-side reset to end, which kept the FIFO closed
long enough to lose the first frame after a 200 ns `rst_rx_main` in the
`resets` case, and the new cases did not exist yet. The third row failed
`clk_sys` on seed 1. A variant of the last row that kept the running flag in
the framer gave 5,193 TRELLIS_COMB but failed `clk_tx` on seed 1
(166.7 MHz) and `clk_sys` on seed 3 (131.0 MHz).

## Open

The LUT count is 68 sites above the count before the fix, and the unit stays
above its budget of 4,800. Most of the difference moves from run to run of
Yosys with one-flop changes, so it was not chased further. Frames dropped
from a receive FIFO by a receive reset are not counted, because
`RX_OVERFLOW` clears with that reset and the counter RAM is full. The spec2
bench still fails as a whole until its ten `xfail` lines are removed. The
pins of the transmit path and hold times were not checked in this run.

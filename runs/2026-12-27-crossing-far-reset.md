# Far-side reset of async_fifo and handshake_xfer

In the release 1.1.1 RTL (52f46cd), `async_fifo` and `handshake_xfer` fed
`wrst | rrst` (and `src_rst | dst_rst`) to the asynchronous reset of both
sides' `reset_sync`. A reset of one side therefore cleared the alive flags,
pointers and output registers of the other side at the moment it rose, at any
phase of the other side's clock. `wready`, `rvalid`, `src_ready`, `dst_valid`
and `dst_data` of the side that was not in reset could change between its clock
edges, inside the setup window of logic that reads them and is not in reset
(review row B28). The old benches could not show it, because their checks
sampled the outputs on clock edges and expected every output of both sides to
be low at once.

The RTL of 679525f gives each side its own hold, set by its own reset alone.
`peer_reset` carries a reset of one side to the other on the other side's
clock: a four-stage `reset_sync` stretches it (`*_peer_hold`), and a two-flop
`sync_bit` turns it into a clear (`w_clear`, `r_clear`, `s_clear`, `d_clear`)
that empties the pointers, toggles and output registers of that side on its own
rising edge and gates `wready`, `fetch`, `src_ready` and `capture`. The
stretched reset also holds the reset side, so it stays held until the other
side has cleared, and both then reopen through the alive handshake as before.
The handshake toggles pass three synchronizer stages, so a toggle that a reset
clears is never taken before the other side has seen that side go down. No RTL
changed in this run.

## New cases

`make test-common` (tests/units/common/run.sh, Icarus):

- `tb_async_fifo`: "read reset in every wclk phase" and "write reset in every
  rclk phase". The reset of one side is asserted 32 times, at (k + 0.5)/32 of
  the other side's period after one of its rising edges, with traffic running.
  A monitor flags every change of `wready` (or of `rvalid` and `rdata`) that is
  not in the same time step as a rising edge of its own clock. Also "read reset
  with the read clock stopped".
- `tb_handshake_xfer`: "destination reset in every src_clk phase" and "source
  reset in every dst_clk phase" (`src_ready`, or `dst_valid` and `dst_data`),
  "source reset with the source clock stopped" (request toggle high, no offer
  until 20 `dst_clk` edges after the restart), and the clock pair 3.11 / 16.28 ns.

`make test-spec-common` (Verilator): `far_side_at_reset`, at each reset that
the bench asserts between edges, the other side's outputs (with `rdata` and
`dst_data`) are unchanged.

## Old RTL and new RTL

The benches of this branch run against a copy of the 52f46cd `rtl/common` in
the build folder:

```
async_fifo: wclk 10.00 ns, rclk 7.30 ns
  error: wready went 0 at 29115000, 0.156 ns after the wclk edge
  error: wready went 0 at 29465000, 0.469 ns after the wclk edge
  32 of 32 resets came with wready high, 32 moved it off the edge, low after wclk edge 1 at the latest
FAIL read reset in every wclk phase
  error: rvalid 0 rdata 2300 at 44581000, 0.114 ns after the rclk edge
  32 of 32 resets came with rvalid high, 32 moved it off the edge, low after rclk edge 1 at the latest
FAIL write reset in every rclk phase
10 passed, 2 failed
handshake_xfer: src_clk 10.00 ns, dst_clk 16.28 ns
  error: src_ready went 0 at 43085000, 0.156 ns after the src_clk edge
  error: dst_valid 0 dst_data 000000 at 58535000, 0.254 ns after the dst_clk edge
FAIL destination reset in every src_clk phase
FAIL source reset in every dst_clk phase
8 passed, 2 failed
1 passed, 8 failed                      (run.sh, every pairing fails the same two cases)
  fast_read/far_side_at_reset: FAIL, 3 of 4 wrong (reset of side a at 33334110 ps, between edges, moved the outputs of side b)
  slow_read/far_side_at_reset: FAIL, 3 of 3 wrong (reset of side b at 33334110 ps, between edges, moved the outputs of side a)
110 passed, 7 failed                    (spec bench, every clock case fails far_side_at_reset)
```

On the new RTL (679525f):

```
  32 of 32 resets came with wready high, 0 moved it off the edge, low after wclk edge 2 at the latest
PASS read reset in every wclk phase
  32 of 32 resets came with rvalid high, 0 moved it off the edge, low after rclk edge 3 at the latest
PASS write reset in every rclk phase
  32 of 32 resets came with src_ready high, 0 moved it off the edge, low after src_clk edge 2 at the latest
  32 of 32 resets came with dst_valid or dst_data high, 0 moved it off the edge, low after dst_clk edge 3 at the latest
9 passed, 0 failed                      (make test-common, 12 cases a FIFO pairing, 10 a handshake pairing)
117 passed, 0 failed                    (make test-spec-common)
```

| | 52f46cd | 679525f |
|---|---|---|
| far-reset phases that moved an output off its clock edge (32 a sweep) | 32 of 32, every sweep | 0, every sweep |
| `wready`, `src_ready` low after a far reset | at once | after the 2nd edge (bound: 3rd) |
| `rvalid`, `dst_valid` low after a far reset | at once | after the 3rd edge (bound: 4th) |
| handshake round trip, 8 / 8.01 ns | 5.0 cycles a word | 7.0 cycles a word |
| handshake round trip, 3.11 / 16.28 ns | 3.0 `dst_clk` cycles a word | 4.0 `dst_clk` cycles a word |
| `make test-common` | 1 passed, 8 failed | 9 passed, 0 failed |

The minimum of wready-high resets in a sweep is 22 of 32 (3.11 / 16.28 ns,
where the FIFO is often full) and of rvalid-high resets 19 of 32 (16.28 /
3.11 ns). The sweep fails below 8.

## Changed checks

The old checks encoded the old behaviour for the far side. Only the far-side
window and the fate of words in flight changed.

| Bench | Check | From | To | Why |
|---|---|---|---|---|
| `tb_async_fifo` | `wready` at a `wclk` edge | low while `wrst`, `rrst`, `w_hold` or `r_hold` | low while `wrst` or `w_hold`; low while `rrst` or `r_hold` from the 4th `wclk` edge after `rrst` rose | far reset closes `wready` by the 3rd edge |
| `tb_async_fifo` | `rvalid` at an `rclk` edge | low while any of the four | low while `rrst` or `r_hold`; while `wrst` or `w_hold` from the 5th `rclk` edge after `wrst` rose | far reset clears `rvalid` by the 4th edge |
| `tb_handshake_xfer` | `src_ready`, `dst_valid` | the same, both resets | the same split, 3 and 4 edges | as above |
| both | scoreboard | every word in flight dropped when either reset rises | words in flight, and words taken in the first 3 edges after the far reset, are each delivered or dropped, delivered ones an in-order prefix; every later word must arrive in order | rule of the new RTL |
| `tb_handshake_xfer` | stopped `dst_clk` | none | a word taken while `dst_clk` is stopped is never delivered | rule of the new RTL |
| spec bench | `hold_at_once` | all four outputs low at the reset | the reset side's two outputs low at the reset | the far side waits for its clock |
| spec bench | `closed_in_reset` | side a ready in its own reset, side b valid in either reset | own reset at once, far reset from a edge 4 and b edge 5 | as above |
| spec bench | `fifo_order`, `xfer_order` | expectations cleared at a reset | prefix rule as above | as above |
| spec bench | `xfer_hold` | skipped during a reset | also allows `dst_data` to clear to zero until b edge 4 after a reset of side a | `d_clear` clears it on a `dst_clk` edge |

Each changed check was seen to fail on a planted copy of `rtl/common` in the
build folder:

- Late outputs: `u_clear` of `peer_reset` and the four `u_*_peer` alive
  synchronizers at four stages. `make test-common` copy: 1 passed, 7 failed,
  with `wready asserted at wclk edge 4 after the read reset` (116 times),
  `rvalid asserted at rclk edge 5` (114), `src_ready asserted at src_clk edge 4`
  (58), `dst_valid asserted at dst_clk edge 5` (69). Spec bench: 105 passed,
  16 failed, with `closed_in_reset` (`side b valid at b edge 5 after the reset
  of side a`, `side a ready at a edge 4 after the reset of side b`) and
  `xfer_hold` (`dst_data moved from 0x27D5 to 0x0000 between words`).
- Broken prefix: `r_clear` no longer clears `rbin` and `gray_rptr`, and
  `d_clear` no longer clears `ack_toggle`. Unit copy: 1 passed, 7 failed
  (`got 296, expected 304`, `unexpected word 5a030a`). Spec bench: 108 passed,
  9 failed (`fifo_order`, `xfer_order`).
- `hold_at_once` is caught by the existing case `plant_hold`.

## Planted bugs

Rows 1, 2, 3, 4 and 8 of the mutant table got new context lines for the new
RTL, and row 3 its original line (`if (s_hold) req_toggle <= 1'b0;`), which it
had lost to the destination's `if (d_hold) begin`. Rows 7 and 9 matched as
they stood (row 9 takes the first of the two `dst_valid <= 1'b0` lines, in the
`d_hold` branch, whose context is the same as in the `d_clear` branch). The
test-common rows ran through `tools/mutate/run.py` with its row list cut to
`check == test-common` (a copy in the build folder, `--jobs 3`):

```
PASS baseline test-common on the unchanged tree
PASS row 1 caught by test-common: rtl/common/async_fifo.sv:67 always_ff @(posedge rclk) begin
PASS row 3 caught by test-common: rtl/common/handshake_xfer.sv:71 if (!(s_hold))                     req_toggle <= 1'b0;
PASS row 4 caught by test-common: rtl/common/handshake_xfer.sv:70 always_ff @(posedge src_clk) begin
PASS row 7 caught by test-common: rtl/common/async_fifo.sv:110 for (genvar i = 1; i < PTR; i++) begin : g_ptr_sync
PASS row 9 caught by test-common: rtl/common/handshake_xfer.sv:94 dst_valid  <= 1'b1;
6 passed, 0 failed
```

Row 1 was not caught by the benches before the stopped-read-clock case
(`r_alive` of the mutant stays high while `rclk` is stopped, so the write side
reopens while the read side is still held). Row 4 was listed as equivalent and
is not: with `src_clk` stopped through a source reset, the request toggle of
the mutant keeps its value until the clock restarts, and with `src_clk` over
three times faster than `dst_clk` the destination sees the source alive one
edge before the cleared toggle and delivers the last word again (`unexpected
word 5a0165`, 3.11 / 16.28 ns only). It is now active. Rows 2 and 8 were
planted as well and passed every case, and their equivalence notes are argued
from the new RTL.

## Other runs

`make flow-selftest` (crossing demo with two FIFOs and a handshake) passed in
114 s, and its crossing check classed the `peer_reset` paths as reset
crossings. `make test-spec2-net` (network unit, Verilator, 46 s) and
`make netlist-net` (the same bench on the synthesized `net_top`, 295 s) both
fail on 679525f with the same two lines, and the planted fault of each is
caught:

```
FAIL reset_sys.stream_valid_low_in_reset 3 cycles
FAIL reset_sys_again.stream_valid_low_in_reset 3 cycles
602 passed, 2 failed
```

That check counts `clk_bb` edges with `stream_valid` high while `rst_sys`, the
reset of the stream FIFO's write side, is asserted. Three such edges are within
the window of the new RTL (low from the fourth `rclk` edge), so the check
encoded the old far-side behaviour. It now starts counting after the first
three `clk_bb` edges of an `rst_sys` hold and still counts from the first edge
of an `rst_bb` hold. On the tree of this merge `make test-spec2-net` gives
603 passed, 0 failed, with its planted fault caught. With a grace of two edges
instead of three, the same bench failed both `reset_sys` cases with
`stream_valid_low_in_reset 1 cycles` (601 passed, 2 failed), so the check
still fails when the output stays high one edge longer.

## Not checked

- A synchronizer that resolves one edge late. Simulation shows the earliest
  edge only, so the bound of the third and fourth edge is the design's
  argument, not a measured figure.
- The delivery of a handshake request that had reached the second of the three
  stages when `dst_clk` stopped was seen once, in a directed bench in the build
  folder (delivered for stages 2 and 3, not for stage 1). No committed case
  sweeps the stage at the stop.
- The full `make mutants` and the release rows were not run.
- The network chapter still says that the stream FIFO closes its write side at
  once. That chapter and the README are outside this run.

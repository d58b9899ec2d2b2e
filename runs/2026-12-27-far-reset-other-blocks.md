# Far-side resets of the frame FIFOs, the register crossing and the gearbox

The fault of the shared crossing blocks, a reset of one side reaching the
other side's output flops through an asynchronous reset, sat in three more
blocks of release 1.1.1 (52f46cd). Commit 13f1846 changes their RTL. This
record covers the cases that test it, run against 13f1846 and against the
`rtl` tree of 52f46cd with the same testbench files (a detached checkout of
52f46cd with the new bench copied in). No RTL was changed in this work.

## Cause and fix in each block

`net_frame_fifo` fed `rrst | flush` into the asynchronous input of the write
side's `reset_sync` (`u_w_hold`, `u_w_unit`). A read-side reset, or the
one-cycle flush that follows a write-side reset, cleared `w_alive` and `room`
at once, so `write_open` and `write_room` fell at any phase of the write
clock while the framer or the receive MAC, not in reset, read them. In
13f1846 the read side's reset and flush go through `peer_reset`: a
four-stage stretch that asserts at once and holds the read side in reset,
and a `sync_bit` that gives the write side `w_clear` on its own edges.
`write_open` is gated by `~w_clear`, and `room`, `fill` and the frame end
clear synchronously.

`regbridge_bbr` reset both halves from one `either_rst = rst_sys | rst_bb |
abandon[2]`. `rst_sys` or a time-out cleared `bbr_req` at any phase of
`clk_bb`, also with `clk_bb` stopped, and `rst_bb` cleared the held response
that `clk_sys` samples. In 13f1846 each half has its own reset and clears on
its own clock through `peer_reset`, the toggles pass three stages, the held
request and response fields have no reset, and a completion needs the far
side's alive flag.

`upc_gearbox` held its `sclk` side in reset with `rst_sclk ||
bb_reset_sclk`, so `rst_bb` cleared `dac_sample` between `sclk` edges while
the DAC lanes read it. In 13f1846 `bb_reset_sclk` passes a `sync_bit`
(`bb_clear`), a synchronous clear, and only `rst_sclk` stays asynchronous.

## New cases

| Case | Target | What it sweeps |
| --- | --- | --- |
| `fifo_reset_phase` | `make test-net` | `rst_tx`, `rst_sys` and `rst_rx_main` at 16 phases of the write clock, traffic on both ports, read pointer placed so the flush meets a write side with room |
| reset phase sweep step of `tb_reg_fabric` | `make test-fabric` | second `regbridge_bbr`: `rst_bb` over 16 phases of `clk_sys` and `rst_sys` over 16 phases of `clk_bb`, each at 8 points of an access, then 8 accesses abandoned with `clk_bb` stopped |
| `bb_reset_phase_sweep` | `make test-upc` | `rst_bb`, then `rst_sclk`, at 16 steps of the `sclk` period after both `sclk` edges of a `clk_bb` cycle |

Lines from 52f46cd:

```
rst_tx swept over 16 phases of clk_sys: FIFO outputs moved 30 times off their write clock edge, 0 flushes took the room away
note  main transmit FIFO write_open 0 write_room 0 at 177424.500 ns on the rising clk_tx edge, 3.800 ns after the clk_sys edge
rst_sys swept over 16 phases of rxc_main: FIFO outputs moved 47 times off their write clock edge, 16 flushes took the room away
note  main receive FIFO write_open 0 write_room 0 at 1125610.700 ns on the rising clk_sys edge, 6.426 ns after the rxc_main edge
rst_rx_main swept over 16 phases of rxc_main: FIFO outputs moved 15 times off their write clock edge, 15 flushes took the room away
FAIL  write_open and write_room move only on a rising edge of the write clock, or at once on the FIFO's own write-side reset
FAIL  write_open and write_room read low from the second or third write clock edge after a read-side reset
fabric: note bbr_req 0, bbr_addr 0x0024 changed at 107829.517 ns, 1.017 ns after the clk_bb edge, clk_bb running
fabric: note bbr_req 0, bbr_addr 0x0010 changed at 181465.000 ns, 1956.996 ns after the clk_bb edge, clk_bb stopped
fabric: FAIL bbr_req, bbr_we, bbr_addr and bbr_wdata change only on rising clk_bb edges (62 changes off the edge)
  dac_sample moved from 395 to 0 at step 23793, 1 sixteenths after the sclk edge
  FAILED dac_sample changes only on a rising sclk edge, but for the clear by rst_sclk
```

Lines from 13f1846:

```
note  write_open read low at write clock edge 0, 1, 2, 3 after the read-side reset: 0, 0, 64, 0, later or never 0
pass  write_open and write_room move only on a rising edge of the write clock, or at once on the FIFO's own write-side reset
fabric: 535 accesses, 8 with an error, 282 target writes, 0 ack/err/rdata and 0 clk_bb output changes off their clock edge (0 with clk_bb stopped)
fabric: PASS no read ends without an error and a value other than the target's (0 reads)
  rst_bb cleared dac_sample by sclk edge 1, 2, 3: 0, 0, 32 runs
  pass dac_sample changes only on a rising sclk edge, but for the clear by rst_sclk
```

| Case | 52f46cd | 13f1846 |
| --- | --- | --- |
| `fifo_reset_phase` | 4 passed, 2 failed (92 moves off the edge) | 6 passed, 0 failed |
| `tb_reg_fabric` sweep step | 99 passed, 1 failed (62 moves, 4 with `clk_bb` stopped) | 100 passed, 0 failed |
| `bb_reset_phase_sweep` | failed (30 of 32 `rst_bb` runs off the edge) | passed |

## Changed checks

`bb_reset_mid` and `bb_reset_gap` of `make test-upc` failed on 13f1846 with
`mismatch dac_sample at cycle 2501 ...: expected 0, seen -32768` (and
`seen 16337`, `24869`), twice each. The bench reset its gearbox model when
`rst_bb` rose and expected 0 from the first `sclk` edge, which was the old
asynchronous clear. The comparison now skips the first two `sclk` edges
after the rise and expects the model's 0 from the third. A copy of
`upc_gearbox` with a three-stage `u_bb_clear` (zero from the fourth edge)
fails both: `mismatch dac_sample at cycle 2502 tick 1968382: expected 0,
seen -26650`. No other existing check changed.

## Existing targets on 13f1846

Run as one `make -j3 -k` of the targets below, with the new cases in.

| Target | Result |
| --- | --- |
| `make test-net` | 15 passed, 0 failed (14 cases, `fifo_reset_phase` among them, and the planted flush copy caught) |
| `make test-fabric` | 100 passed, 0 failed |
| `make test-cfg` | 108 passed, 0 failed |
| `make test-sched` | 38 passed, 0 failed |
| `make test-spec2-sched` | 412 passed, 0 failed (the four planted copies caught) |
| `make test-upc` | 27 passed, 0 failed (24 passed, 2 failed before the window change) |
| `make test-upc-icarus` | 2 passed, 0 failed |
| `make lint-sched`, `lint-upc`, `lint-net` | 3, 2 and 13 passed, 0 failed |

## Not checked

The read side of a frame FIFO staying in reset until the write side has
cleared is not observed directly, only through the flushes that still leave
packets framed and replies whole. No case stops `rxc` with a read-side reset
pending. The exception for an abandoned access whose request had reached the
last `clk_bb` synchronizer stage is not exercised; the sweep checks that
accesses started while `clk_bb` is stopped never run. A short `rst_bb` lets
the bridge send an access again and complete it normally (0 of 256 accesses
ended with an error in the `rst_bb` sweep), so the case checks only that no
read is answered with a value other than the target's, not that an access
cut by `rst_bb` ends with an error. The upconverter chapter's statement that
the `sclk` side ignores a strobe up to the fifth `sclk` edge after `rst_bb`
ends comes from reading the RTL and is not checked. A zero-delay simulation
shows only where an output changes, not a torn capture. No out-of-context timing was run,
since no RTL changed here.

# Router output buffer, tried and left out

The committed seed 4 of release 1.1 (726cedc) has one `clk_sys` endpoint
within 10 % of the clock: the router's `out_word` bit 31 at 9.21 ns. The
path starts at the stream FIFO's `w_alive` flag, crosses the device to the
FIFO's ready logic (column 54, row 71), passes the consumer select
`out_to_request ? request_ready : stream_ready` and comes back to the
router (row 42), where the ready picks what `out_word` loads (its own
payload word, the skid word or its old value). Two long hops of 1.91 and
2.03 ns make up most of it.

## Change, not committed

The output register and its skid register were replaced by a two-entry
buffer. A word goes into the slot that `write_slot` names, decided from
registered slot flags and the router's own state only, and the consumer is
offered the slot that `read_slot` names. The consumer's ready then moves
only the two slot flags and `read_slot`, and no longer selects what any
data register loads. The descriptor goes into an empty buffer only, so the
two slots never hold words of two packets; header word w0 and the payload
need one free slot. A stream flush clears both slots and sets `read_slot`
to `write_slot`. The descriptor can leave one cycle later than before, when
the last word of the previous packet is taken in the same cycle. Nothing
else visible changed.

| Run | Result |
|---|---|
| `make lint-net` | 13 of 13 |
| `make test-net` | 12 of 12, and 13 of 13 with the new `stream_reset_sweep` case (9691ef5) |
| `stream_reset_sweep` on two faulty copies of the change | flush without `read_slot <= write_slot`: failed at 72 of 229 instants; flush clearing only the offered slot: failed at 30; the eleven older cases passed both copies |
| `make ooc-net`, `clk_sys` (aim 133 MHz) | 139.63, 140.77, 138.22 MHz (726cedc: 140.59, 139.04, 138.12) |

The top-level testbench was not run on the change.

## Place and route

Eight seeds of the full design were routed side by side with the flow's
command (`make -j8 PNR_SEEDS="4 1 2 3 5 6 7 8"`), on a machine with no other
long run. The baseline is the release run of 726cedc for seeds 4, 1, 2 and
3, and seeds 5 to 8 of the same synthesized design from run
2026-12-24-clock-margin. `clk_sys` in MHz, with the registers within 10 %
from `make near-paths`:

| Seed | 726cedc | Within 10 % | Router buffer | Within 10 % |
|---|---|---|---|---|
| 4 | 108.55 | router `out_word` | 109.42 | main transmit FIFO's write data and its read-pointer copy, clock enables (9.14, 9.10 ns) |
| 1 | 113.38 | none | 112.87 | none |
| 2 | 111.58 | none | 110.27 | none |
| 3 | 111.94 | none | 116.18 | none |
| 5 | 100.14 | main transmit FIFO's write data, counter service, counter RAM, framer, read pointer (9.13 to 9.99 ns) | 109.04 | serial block's select (9.17 ns) |
| 6 | 104.03 | time keeper's held word, router payload word, backup receive MAC status | 106.88 | delay-line test register, capture read address, serial select (9.13 to 9.36 ns) |
| 7 | 119.27 | none | 112.92 | none |
| 8 | stopped in routing | none listed | failed, 96.73 | counter service, main transmit FIFO's write data, counter RAM, framer fields (9.10 to 10.34 ns) |

Every clock met on every seed of the change except seed 8, whose
`clk_sys` failed and whose run ended with nextpnr's timing error. `clk_bb`
was 69.99 to 72.65 MHz on seeds 1 to 7 (release: 70.71 to 76.61).

```
near-paths: seed4: 3 endpoints in 2 registers within 10 %
near-paths: clk_sys      9.14 ns ( 109.42 MHz, bound 9.09)   1 bits  u_net.u_core.u_main.u_tx_fifo.u_ram.wdata.CE from u_net.u_core.u_main.u_tx_fifo.u_w_peer.sync_stage, cone of 22 registers and 18 logic cells
near-paths: clk_sys      9.10 ns ( 109.83 MHz, bound 9.09)   2 bits  u_net.u_core.u_main.u_tx_fifo.u_w_peer.sync_stage.CE from u_net.u_core.u_main.u_regs.counter_ram.1.7_DO_3, cone of 18 registers and 14 logic cells
```

## Result

The router path left every seed, and on the release seeds three of four
keep every endpoint out of the last tenth, as in the release. The committed
seed moves from 9.21 to 9.14 ns and stays 0.05 ns inside the bound, now on
the main transmit FIFO's write side. The change leaves a path within 10 % on four of
its eight seeds and the release design on three of the seven that routed, in
about ten
registers of the network unit's transmit side and counters, the serial
block, the delay-line and capture registers and the time keeper. With the
device at 76 % of its logic cells, which of them lands within the tenth
depends on the seed, so removing one path at a time does not reach the aim.
The change was left out, so that the RTL of main stays that of release 1.1.
The placement picture of this record (2026-12-24-router-buffer.png) is seed 4 of the change.

## Not run

No top-level case, release stage, crossing, I/O register or floorplan check
was run on the change, and no formal check of the new buffer.

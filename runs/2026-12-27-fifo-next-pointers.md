# Dual-clock FIFO: next pointers in registers

The peer clear of the far-side reset fix put one more input on `fetch` and
`wready` and one more branch in front of the pointer and flag registers of
`async_fifo`. The out-of-context stage of CI (`ooc-common`, 36 x 512 entries,
167 MHz on both clocks, three seeds) then missed on every seed. The worst
`rclk` path ran from the alive synchronizer through `fetch`, the read
pointer's carry chain, its Gray code and the compare with the synchronized
write pointer into `empty` (6.62 ns on seed 1), the loop that the known issue
of the shared FIFO had named on the write side.

| Run | RTL | Seed 1 `wclk` / `rclk` | Seed 2 | Seed 3 |
| --- | --- | --- | --- | --- |
| clean-clone `make -k ci` of ae517f2 | peer clear in `fetch` and `wready` | 167.73 / 151.03 | 163.03 / 166.42 | 166.11 / 173.88 |
| by hand, same build folder | peer clear out of `fetch` and `wready` | 163.88 / 158.55 | 175.65 / 164.53 | 172.50 / 173.58 |
| by hand | next pointers in registers (27570b0) | 274.50 / 253.81 | 275.56 / 254.39 | 299.58 / 269.83 |

The fix keeps the next pointer (`wbin_plus`, `rbin_plus`) and its Gray code
(`gray_wplus`, `gray_rplus`) in registers, as the frame FIFOs of the network
unit already do. Each flag is chosen between two compares of registers, so
`write` and `fetch` drive only the last multiplexer and the clock enables of
the pointers. The peer clear stays out of `fetch` and `wready`: a word taken
or fetched on the edge of the clear is dropped with the rest, within the
rule of the crossing chapter. No cycle of the FIFO changed.
`make test-common` (9 of 9 pairings) and `make test-spec-common` (117 of 117)
pass on 27570b0, and `handshake_xfer` reached 367.51 to 513.08 MHz in the
same runs.

Mutant row 2 pointed at the read pointer's adder, which is gone. It now
plants `rbin_plus <= PTR'(2)` in the read side's reset branch, which starts
the read pointer one entry ahead. A copy of the tree with it fails 4 of the
9 pairings of `make test-common`, so the row is active.

Not checked here: the full-image effect, which the release run measures.

## Frame FIFO write side

The out-of-context Ethernet stage (`make ooc-net`, `net_core`, three seeds)
on 313a63b missed `clk_sys` on two seeds: 132.36, 121.36 and 138.60 MHz
against 133. The worst path of seed 2 (8.24 ns) ran from the transmit
FIFO's `w_clear` through `write_open` into the framer's ARP and queue logic.
`write_open` no longer takes `~w_clear`, since `w_peer_alive` already falls
on the second or third `wclk` edge after a read-side reset or flush, and the
clear branches of the write pointers drop a word written on the edge of the
clear. By hand in a scratch build folder: 137.68, 135.52 and 137.59 MHz, all
passing, with seed 2's worst path now the transmit FIFO's commit arithmetic
into the RAM data register (7.38 ns). `fifo_reset_phase` still sees
`write_open` low from the second edge in all 64 sweeps, and `make test-net`
passes 16 of 16. The release 1.1.1 figures were 150.94, 136.05 and 145.26
MHz, so seeds 1 and 3 lost 8 to 13 MHz to the framer's copy of the addresses
and the peer clear.

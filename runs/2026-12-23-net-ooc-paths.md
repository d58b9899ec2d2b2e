# Network unit out of context with the type-6 router

`make ooc-net` (nextpnr one thread, seeds 1 to 3, `clk_sys` aim 133 MHz,
receive and transmit clocks 167 MHz) failed on the RTL of c427f67. Each of
the first two changes removed the path that it was aimed at, and the
placement then found another path of about the same length. The third passes
every seed.

| RTL | `clk_sys` seeds 1 / 2 / 3 (MHz) | `rxc_backup` seeds 1 / 2 / 3 (MHz) | Verdict |
|---|---|---|---|
| c427f67 | 131.18 / 138.37 / 137.16 | 187.83 / 210.26 / 204.96 | seed 1 fails `clk_sys` |
| frame lengths registered with the descriptor | 149.90 / 148.21 / 142.80 | 188.93 / 160.03 / 177.68 | seed 2 fails `rxc_backup` |
| and the FCS residue compare registered with the CRC (afc706e) | 142.92 / 149.59 / 131.89 | 203.29 / 203.42 / 209.34 | seed 3 fails `clk_sys` |
| and the last payload word flagged in a register | 140.59 / 139.04 / 138.12 | 186.95 / 199.76 / 187.58 | pass |

## Changes

The limiting path of c427f67 ran from the transmit FIFO into the framer's
header word through the sums `28 + 4 x words`, `8 + 4 x words` and
`42 + 4 x words`. The framer now loads `total_length`, `udp_length` and
`frame_bytes` with the descriptor, in the cycle that used to load `words`,
and `words` is gone. Each register equals the old sum in every cycle, so the
frames do not change.

The receive MAC then limited `rxc_backup` on seed 2 (160.03 MHz) from
`seen_error` through the status priority, whose BAD_FCS test compared the
32-bit CRC with the residue, into the FIFO's commit. The MAC now keeps
`crc_residue` beside the CRC, loaded wherever the CRC is (reset and start
with false, each byte with `crc_next == RESIDUE`), so it equals
`crc == RESIDUE` in every cycle.

With both, seed 3 missed `clk_sys` by 1.11 MHz on a path from the transmit
FIFO's write side into the framer's `fifo_data`, whose enable took the 9-bit
compares `words_left == 1` and `words_left != 1`. The framer now keeps
`last_word` beside `words_left`, loaded with `descriptor == 1` and on each
decrement with `words_left == 2`, so it equals the old compare in every
cycle. All three seeds then pass. The closest figure is `rxc_main` of seed 3,
168.86 MHz against 167.

## Checks

`make test-net` 12 of 12 cases with the planted flush fault caught,
`make test-spec2-net` 604 of 604 with its planted fault caught,
`make test-net-tx-mac` and `make lint` pass after each change, the last time
on the RTL with `last_word`. The out-of-context runs took 100 s each.

## Open

No equivalence proof was run for the three registers; each rests on the
reading above and the unit benches. The full device was not placed again
before the release run.

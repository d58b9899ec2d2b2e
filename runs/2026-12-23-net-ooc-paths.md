# Network unit out of context with the type-6 router

`make ooc-net` (nextpnr one thread, seeds 1 to 3, `clk_sys` aim 133 MHz,
receive and transmit clocks 167 MHz) failed on the RTL of c427f67 and passed
on none of the changes that followed. Each change removed the path that it
was aimed at, and the placement then found another path of about the same
length.

| RTL | `clk_sys` seeds 1 / 2 / 3 (MHz) | `rxc_backup` seeds 1 / 2 / 3 (MHz) | Verdict |
|---|---|---|---|
| c427f67 | 131.18 / 138.37 / 137.16 | 187.83 / 210.26 / 204.96 | seed 1 fails `clk_sys` |
| frame lengths registered with the descriptor | 149.90 / 148.21 / 142.80 | 188.93 / 160.03 / 177.68 | seed 2 fails `rxc_backup` |
| and the FCS residue compare registered with the CRC | 142.92 / 149.59 / 131.89 | 203.29 / 203.42 / 209.34 | seed 3 fails `clk_sys` |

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

With both, seed 3 misses `clk_sys` by 1.11 MHz on a path from the transmit
FIFO's write side into the framer's `fifo_data`. Its cell names are those of
merged logic and were not traced in the time of this run.

## Checks

`make test-net` 12 of 12 cases with the planted flush fault caught,
`make test-spec2-net` 604 of 604 with its planted fault caught,
`make test-net-tx-mac` and `make lint` pass, all on the final RTL of this
record. The out-of-context runs took 100 s each.

## Open

`ooc-net` fails its aim on one seed with either RTL, so the release stage
`ooc-net` is expected to fail. The full device is not affected in the same
way: on c427f67 every seed met 125 MHz on the receive and transmit clocks
with 146 MHz or more, and `clk_sys` paths of the network unit reached
108.57 MHz on seed 3 (runs/2026-12-23-pnr-subcarrier.md).

# Ethernet ports out of context

`make ooc-net` synthesizes `net_core` (both ports, the router, the reply
framer and the stream FIFO, without the RGMII cells) with Yosys `synth_ecp5`
and places and routes it with `flow/ooc/common.py` on seeds 1 to 3
(nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static
--out-of-context). The targets are 167 MHz on `rxc_main`, `rxc_backup` and
`clk_tx`, 133 MHz on `clk_sys` and 82 MHz on `clk_bb`. The plan gives the two
ports 4,800 LUT and 12 EBR.

## Cause and fix

The first attempt timed `net_top` and stopped in packing, because an ODDRX1F
output must drive a top-level pin. The logic was moved into `net_core`, and
`net_top` only adds the RGMII cells around it.

The first `net_core` run missed every fast clock and used 6,246 TRELLIS_COMB.
The receive FIFO's room flag went from the synchronized Gray pointer through a
Gray-to-binary chain and a subtraction into the write enable, and the empty
flag did the same on the read side. The room flag now comes from registers and
keeps four words spare, and empty compares Gray codes into a register. The
register block was the largest part (about 1,500 LUT per port), almost all of
it counters and their read multiplexer, so its counters moved into a 16 x 32
distributed RAM with one incrementer.

That lifted `rxc` above 167 MHz but left `clk_tx` at 94 MHz and `clk_sys` at
106 MHz. The transmit side's last-byte compare and the FIFO's pointer
increment sat between the read enable and the empty register. The last-byte
flag became a register, the reply framer was shared by both ports, and bad
frames now leave a one-word record in the FIFO so that only the overflow count
crosses from `rxc`. The FIFO read side then keeps its next pointer and that
pointer's Gray code in registers, which brought `clk_tx` to 168-172 MHz.

The remaining `clk_sys` paths started at the EBR output, whose clock-to-output
is 4.26 ns without the output register. The router holds each frame word for a
cycle before any check, and now also registers the first word of a frame
before decoding its status. On `clk_tx` the same EBR output fed the transmit
byte multiplexer, so the transmit framing now takes frame words from a copy
register that does nothing else. An attempt to drop the second read port of
the counter RAM cost 124 more LUT4 than the 16 distributed RAMs that it saved
and pulled `clk_sys` down to 111-124 MHz, so it was reverted.

## Report lines

```
Info:               DP16KD:      12/    208     5%
Info:           MULT18X18D:       0/    156     0%
Info:           TRELLIS_FF:    3007/  83640     3%
Info:         TRELLIS_COMB:    5133/  83640     6%
Info:         TRELLIS_RAMW:      50/  10455     0%
Info: Max frequency for clock     'clk_tx': 179.37 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'rxc_backup': 207.47 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'rxc_main': 216.03 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    'clk_sys': 143.62 MHz (PASS at 133.01 MHz)
1             216.03        207.47        179.37        143.62        201.57  PASS
2             206.40        204.46        174.31        144.55        191.61  PASS
3             220.41        213.17        177.68        141.82        190.19  PASS
3 passed, 0 failed
```

Synthesis gave 3,785 LUT4, 399 CCU2C, 50 TRELLIS_DPR16X4, 3,007 TRELLIS_FF
and 12 DP16KD.

## Before and after

Each cell gives seeds 1, 2 and 3 in MHz.

| Run | TRELLIS_COMB | rxc_main | clk_tx | clk_sys |
|---|---|---|---|---|
| First net_core | 6,246 | 120.4, 117.6, 128.5 | 151.9, 127.5, 134.7 | 106.6, 96.6, 90.8 |
| Registered FIFO flags, counter RAM, router hold register | 5,770 | 187.6, 192.3, 184.0 | 94.7, 94.3, 95.6 | 107.4, 107.4, 106.0 |
| Shared framer, registered last byte | 5,357 | 204.5, 175.5, 186.0 | 129.3, 130.1, 119.4 | 114.9, 117.5, 111.6 |
| Status records for bad frames | 4,954 | 185.3, 189.9, 180.1 | 128.1, 130.9, 129.4 | 103.5, 108.4, 119.3 |
| Next read pointer in registers | 5,114 | 220.7, 219.8, 210.8 | 171.0, 171.8, 167.9 | 116.2, 119.8, 135.0 |
| First word registered in the router | 5,126 | 192.2, 212.6, 195.2 | 164.1, 169.2, 171.3 | 146.0, 142.5, 138.9 |
| Copy register after the transmit EBR | 5,133 | 216.0, 206.4, 220.4 | 179.4, 174.3, 177.7 | 143.6, 144.6, 141.8 |

`rxc_backup` stayed within 7 MHz of `rxc_main` after the second run, and
`clk_bb` stayed above 159 MHz in every run.

## Open

The unit is above its LUT budget. nextpnr packs it into 5,133 TRELLIS_COMB
against 4,800 (7 % over). Counted as the flow's utilization check counts LUT
sites (LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4) it is 4,883 (2 % over). The
EBR and multiplier budgets are met. Hold time was not reported separately by
this flow, and the RGMII cells and their pin timing are outside this run.

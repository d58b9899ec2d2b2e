# Flow self-test on the two-clock demo

`make flow-selftest` takes `tests/units/common/crossing_demo.sv` (two clocks
at 100 and 61.44 MHz, a 36 x 512 FIFO, a 16-entry FIFO, a handshake, a Gray
counter and a level synchronizer) through every stage of the flow, and feeds
each checker one planted bad input that it must refuse for the stated reason.

## Cause and fix

The first runs showed two faults of the flow itself. Yosys splits a `-p`
script at newlines, so a file list made with `ls` ended the `read_slang`
command after the first file, and the self-test now joins the list with
spaces. nextpnr applies an `IOBUF` statement only to a port bit whose name
matches exactly, never to a whole bus, so the demo constraints put a 3.3 V
default on the bus bits and nextpnr refused the bank. The pin checker now
requires an `IO_TYPE` on every bit by name and refuses a bus name.

## Result

```
PASS crossings with a raw crossing refused: FAIL UNLISTED clk_a -> clk_b: level_LUT4_A_Z[0], level_LUT4_A_Z[1] and 2 more -> raw_at_b_TRELLIS_FF_Q.DI arrival 1.82 ns (no allowed kind)
PASS crossings bounded by a 1 GHz window refused: FAIL gray LATE clk_a -> clk_b: u_count.gray_count[0] -> u_count.g_sync[0].u_bit.sync_stage_TRELLIS_FF_Q.M arrival 1.16 ns, bound 0.50 ns
PASS bitstream
19 passed, 0 failed
```

| Step | Good input | Planted bad input |
|---|---|---|
| lint | pass | unused signal refused, waiver without a reason refused |
| utilization | pass | statistics without a design section refused |
| pins | pass | unplaced port refused, 3.3 V standard in a 2.5 V bank refused |
| pack | pass | |
| timing, seeds 1 and 2 | pass (`clk_a` 168.9 and 173.9 MHz, `clk_b` 178.4 and 167.0 MHz) | 400 MHz target refused, missing seed refused |
| crossings | 75 crossings, all within bounds | raw crossing refused, 1 GHz window refused, no clock table refused |
| placement picture, bitstream | pass | |

The whole self-test takes 46 s of wall time with three nextpnr runs side by
side. The figures above are from the run after the demo was switched to the
flow's own synthesis script, with `-nowidelut` (run
`2026-12-21-flow-nowidelut`).

## Not checked

Hold violations were not planted, because the demo has none and nextpnr gives
no option to add one. The timing judge reads them from the log line that
nextpnr prints only when it finds one.

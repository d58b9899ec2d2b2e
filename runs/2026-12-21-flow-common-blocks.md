# Shared blocks: testbenches, RAM mapping and FIFO timing

The shared blocks in `rtl/common` were run through their Icarus testbenches
(`make test-common`), mapped with Yosys `synth_ecp5`, and timed out of context
with `flow/ooc/common.py` against 167 MHz on both clocks, the fastest
out-of-context target of the image.

## FIFO flags too slow for 167 MHz

The first FIFO compared binary pointers for its full and empty flags. The full
flag decoded the synchronized Gray read pointer, subtracted it from the write
pointer and compared the result, all in front of `wready`. A 36 x 512 FIFO
reached 143 to 155 MHz on `wclk` over three seeds.

The flags are now registers that compare the next Gray pointer with the
synchronized one, as in the usual Gray-pointer FIFO, and `wready` and `rvalid`
come straight from registers. The critical path of seed 2 after the change is
the full flag itself:

```
Info:   clk-to-q  0.40  0.40 Source u_w_peer.sync_stage_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.45 Source write_LUT4_Z.F
Info:      logic  0.35  2.79 Source wbin_next_CCU2C_S1_4$CCU2_COMB0.FCO
Info:      setup  0.00  5.88 Source u_w_peer.sync_stage_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
```

| FIFO 36 x 512, 3 seeds | `wclk` Fmax | `rclk` Fmax |
|---|---|---|
| binary compare (before) | 143.5 to 155.0 MHz | 186.1 to 209.3 MHz, `rclk` at 82 MHz target |
| registered Gray flags (after) | 170.0 to 180.7 MHz | 179.3 to 183.7 MHz |

`handshake_xfer` with 32 bits reached 447 to 538 MHz on both clocks.

## RAM mapping

| `sdp_ram` size | Cells after `synth_ecp5` |
|---|---|
| 36 x 512 | 1 DP16KD |
| 18 x 1,024 | 1 DP16KD |
| 72 x 512 | 2 DP16KD |
| 16 x 16 | 4 TRELLIS_DPR16X4 and 16 TRELLIS_FF |

## Testbenches

```
running tb_async_fifo +wperiod=3.11 +rperiod=16.28
  9 passed, 0 failed
running tb_handshake_xfer +src_period=16.28 +dst_period=3.3
  7 passed, 0 failed
8 passed, 0 failed
```

All eight runs pass (four FIFO clock pairs, three handshake clock pairs and the
synchronizer and RAM bench). The checks of ready and valid against both
internal holds, and the resets with one clock stopped, were added after the
planted-bug run of the same day showed that a synchronous `r_alive` went
unnoticed (run `2026-12-21-flow-mutants`).

## Not checked

The testbenches run without metastability, so they show the protocol and the
reset rules, not the resolution of a synchronizer. Reset with both clocks
stopped was not run.

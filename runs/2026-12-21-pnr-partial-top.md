# First pack and place and route of the partial exciter_top

The flow was run on `exciter_top` as it stood in the working tree, with the
clock core, the reset control, the start-up sequencers and the DAC lane
outputs in place and no unit datapath yet. The aim was to prove the stages on
the real pins and clocks and to learn the run time.

## Cause and fix

Three faults of the flow showed up.

`read_slang` refused the PLL parameters (`CLKOS_CPHASE` and others) because it
does not see the parameters of cells that `read_verilog -lib` loads. The flow
now passes the Yosys ECP5 cell library to `read_slang` as a library file
(`-v`) with `--empty-blackboxes`, and the PLL, CLKDIVF, ECLKSYNCB and ODDRX2F
cells come out as black boxes as before.

The crossing check stopped on a clock it did not know:

```
FAIL unknown clock in 'posedge clk_det' -> 'posedge $glbnet$clk_bb' at u_startup_l.u_det_sync.sync_stage_TRELLIS_FF_Q
FAIL untimed capture at u_clock_core.u_clkdiv_l.RST
```

`clk_det` is the phase-detector clock of PLL_R, one VCO cycle after `clk_bb`.
It is now in the clock table, with `clk_det` and `clk_bb` as a related pair.
The CLKDIVF reset and ECLKSYNCB stop pins are driven from `clk_bb` registers
and are now a crossing kind of their own (clock control), bounded by one
`clk_bb` period. Transfers between opposite edges get half a period.

## Result

| Stage | Result |
|---|---|
| synthesis | 121 LUT sites, 70 registers, 3 EHXPLLL, 20 ODDRX2F, 156 pins |
| pins | 134 port bits placed, 8 checks pass |
| pack | pass |
| place and route, seeds 1 to 4 | 35 s of wall time for all four side by side |
| timing judge | fails, as it must: `clk_tx`, `clk_tx90`, `rxc_main` and `rxc_backup` have no register yet |
| crossings, seed 1 | 34 crossings within bounds (2 synchronizer, 6 reset, 22 related, 4 clock control) |

```
seed1           324.04     1406.47      363.77      460.41  (clk_bb, clk_sys, sclk_l, sclk_r in MHz)
  seed1: clk_tx not timed (no constraint or no register on it)
FAIL committed seed misses timing
```

| Clock table | before | after |
|---|---|---|
| clocks known to the checks | 13 | 14 (`clk_det` added) |
| crossing kinds | 5 | 6 (clock control added) |

## Not checked

The timing, memory and run time of the full design are unknown until the units
are instantiated in `exciter_top`. The receive clocks will appear under the
names that the network unit gives them, and the clock table may need their
names (`rgmii_main_rxc` or `rxc_main`).

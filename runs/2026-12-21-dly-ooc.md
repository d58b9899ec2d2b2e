# Delay path: synthesis and out-of-context timing

`make ooc-dly` synthesizes two units with Yosys `synth_ecp5` and places and
routes each with `flow/ooc/common.py` on seeds 1 to 3 side by side
(nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static
--out-of-context). The `clk_sys` unit is `dly_sram_ctrl` (arbiter, command
pipeline, SRAM registers and test port) at 133 MHz. The `clk_bb` unit is
`dly_station` (one rate tracker, its delay line and the station register
block) at 82 MHz, with TICKS_PER_SECOND = 61,440,000. `make synth-dly`
synthesizes the whole `dly_top` with `-nowidelut`. LUTs are counted as the
other units count them, LUT4 plus two for each CCU2C plus six for each
DPR16X4.

## Cause and fix

The first `clk_sys` netlist missed 133 MHz on every seed (105.5 to 115.3 MHz).
The arbiter formed the eligible requesters, the round-robin choice and the
next round-robin mask in one cycle. The critical path of seed 1 ran from the
grant register through the eligibility logic, the carry chain that isolates
the lowest requester, and a second carry chain (`pick - 1`) into the mask
register (8.95 ns). The wait counters of all nine requesters also hung off the
choice.

The arbiter now decides in every second cycle. The cycle before a decision
registers the eligible requesters, including the bus-direction rule, and the
cycle after it updates the mask and the direction from the grant register.
The decision cycle holds only the priority chain. The wait counts were reduced
to one per station and one for the test port, since a station shows one
request at a time, and the controller's start-up flag became a register. An
intermediate build with only the alternate-cycle decision met 133 MHz by
1.5 % at worst (134.95 MHz on seed 1), which is why the eligible set was moved
into the cycle before. The rule that a read and a write are three idle cycles
apart holds in both builds.

The station unit met 82 MHz from the first run. Its critical path is inside
the rate tracker, from the phase error through the loop filter into `delta`
(10.71 ns on seed 3), as in the tracker's own record.

## Report lines

```
dly_sram_ctrl
       57   CCU2C
      644   LUT4
      577   TRELLIS_FF
seed         clk_sys  verdict
target        133.00
1             191.68  PASS
2             182.15  PASS
3             178.48  PASS
3 passed, 0 failed
Info:   clk-to-q  0.40  0.40 Source head_ready_LUT4_Z_2_D_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.60 Source u_arbiter.pick_LUT4_Z_5_C_TRELLIS_FF_Q.M

dly_station
      369   CCU2C
        2   DP16KD
     1652   LUT4
        4   MULT18X18D
     1455   TRELLIS_FF
seed          clk_bb  verdict
target         82.00
1              97.03  PASS
2              97.18  PASS
3              93.35  PASS
3 passed, 0 failed

synth-dly: 10437 LUT (6721 LUT4 + 2 x 1510 CCU2C + 6 x 116 DPR16X4), 7127 FF, 8 DP16KD, 16 MULT18X18D
```

## Before and after

| `dly_sram_ctrl` at 133 MHz | LUT (LUT4 + 2 x CCU2C) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| One-cycle arbiter, nine wait counts | 957 (811 + 2 x 73) | 111.78 MHz | 105.54 MHz | 115.31 MHz |
| Decision in every second cycle, five wait counts | 757 (643 + 2 x 57) | 134.95 MHz | 135.45 MHz | 135.28 MHz |
| Eligible set registered before the decision, start-up flag registered | 777 (663 + 2 x 57) | 184.60 MHz | 183.92 MHz | 190.48 MHz |
| Read word taken one cycle earlier (run `2026-12-21-dly-read-timing`) | 758 (644 + 2 x 57) | 191.68 MHz | 182.15 MHz | 178.48 MHz |

| `dly_station` at 82 MHz | LUT (LUT4 + 2 x CCU2C) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| First netlist | 2,435 (1,657 + 2 x 389) | 98.32 MHz | 96.94 MHz | 97.56 MHz |
| Rounding on bits [35:15] of the product, ages held at 2^19 | 2,390 (1,652 + 2 x 369) | 97.03 MHz | 97.18 MHz | 93.35 MHz |

The out-of-context runs map wide multiplexers to PFUMX (246 in the station,
54 in the controller), which the LUT figures above leave out. The last
controller row has the critical path from the grant register through the
eligible set of the station FIFO heads (5.60 ns on seed 3).

## Utilisation against the plan

Each part was also synthesized alone with `-nowidelut`. The crossings are
`async_fifo` with four entries, 66 bits towards `clk_sys` and 47 bits back.

| Part | LUT | EBR | MULT18X18D | Plan (LUT, RAM, multipliers) |
|---|---|---|---|---|
| Rate tracker (its own record) | 1,468 | 2 | 2 | |
| Delay line | 713 (449 + 2 x 132) | 0 | 2 | |
| Station register block | 251 (227 + 2 x 12) | 0 | 0 | |
| One station | 2,432 | 2 | 4 | 1,300, 2, 4 |
| Controller, arbiter, SRAM registers | 743 (629 + 2 x 57) | 0 | 0 | |
| Eight crossings | 880 (4 x 125 + 4 x 95, LUT RAM at 6) | 0 | 0 | |
| Period timer (shared, `clk_bb`) | 126 (76 + 2 x 25) | 0 | 0 | |
| Controller side with crossings | 1,623 | 0 | 0 | 1,400, 4, 0 |
| Whole `dly_top` (`make synth-dly`) | 10,437 | 8 | 16 | 6,600, 12, 16 |

The path is 3,837 LUTs (58 %) over the plan. The parts synthesized alone add
up to 11,477, because the flattened synthesis of `dly_top` shares and trims
some logic. The rate tracker alone already takes 168 more than the whole
station share, and the delay line and register block add about 960 per
station. The largest pieces of the delay line are the four 16-bit counters,
the three 20-bit ages with the line start, the four comparisons of the active
delay against them, the 66-bit request register and the rounding of both
channels. The controller uses no EBR, where the plan gave it four, because
the crossings are four entries deep and fit in LUT RAM. The multipliers match
the plan.

A separate full place and route of `dly_sram_ctrl` with `dly_sram_pads` on
the SRAM balls of the pin plan (test top not committed, seed 1, 100 MHz)
packed all 66 I/O registers, every one in mode `IDDRX1_ODDRX1`, and reached
134.28 MHz with the earlier arbiter.

## Open

The LUT count is over the plan as above, and no time-shared delay line was
tried. Hold was not reported separately by this flow. The four stations were
not placed together, and the path was not placed in the whole design, where
the floorplan puts the SRAM controller at the top. The routed delays of the
SRAM pins against the interface budget were not checked, because nextpnr
does not time paths to pins.

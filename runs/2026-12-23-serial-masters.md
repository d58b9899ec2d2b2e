# DAC serial bus and PHY management masters

Until this change the DAC serial bus and both PHY management buses were held
at rest, so the host could neither set up a DAC nor read a PHY. The block
`serial_regs` at 0x0800 now drives them on `clk_sys`: a three-wire master for
the four DACs at 10 MHz (16-bit instruction with a read bit and a 15-bit
address, one data byte, the frame assumed for the DAC) and a clause 22 master
for each PHY at 2.5 MHz. The top level keeps the tristate buffers and the
reset pins as they were.

## Unit bench

`make test-serial` runs `tests/units/serial/tb_serial.sv` in Icarus with a
model of each DAC port and each PHY port on the pins (`sim/serial`):

```
serial: PASS seed 1 (23 passed, 0 failed)
serial: PASS seed 2 (23 passed, 0 failed)
serial: PASS seed 3 (23 passed, 0 failed)
serial: PASS planted sample-late caught by 'dac sampling point'
serial: PASS planted release-late caught by 'no bus contention'
serial: PASS planted busy-ignored caught by 'command while busy refused'
serial: PASS planted select-early caught by 'dac frame on the pins'
serial: PASS planted reset-synchronous caught by 'pins at rest in reset'
8 passed, 0 failed
```

Seed 1 compared 38,393 DAC and 123,951 management pin states with the frame
tables and ran 150 random commands on all three masters at once. The models
measured setup and hold of 50 ns (40 ns for the last instruction bit of a
DAC read) and 200 ns, and `sclk` and `mdc` high and low times of 50 and 200 ns.
Data that settle 89 ns after the DAC's falling edge and 389 ns after the
PHY's rising edge are taken, and 91 ns and 391 ns are not.

| Planted fault | Checks that failed |
|---|---|
| DAC read sampled one cycle late | dac sampling point, dac frame on the pins, dac timing at the device |
| Management turnaround released one bit late | no bus contention (30 of 31), mdio frame on the pins |
| DAC command accepted while busy | command while busy refused (3 of 7) |
| DAC select raised one bit early | dac frame on the pins, one select at a time |
| Management master reset synchronously | pins at rest in reset (2 of 101) |

A plant line whose text is no longer found in the RTL fails the target
(tried on a copy). The same bench built in Verilator as a trial decoded every
frame, returned the read data and met every model timing check. It failed
the first-cycle checks on the order of the reset release and the 391 ns check,
because Verilator has no unknown value, so it stays an Icarus bench.

## Image

| Figure | Release RTL (9b14ccb) | With the block |
|---|---|---|
| LUT sites, flow's count | 59,219 | 59,436 |
| LUT4 | 35,371 | 35,562 |
| Flip-flops | 44,831 | 45,170 |
| Logic cells after packing | 63,954 | 64,197 |

Out of context (`make ooc-serial`, 429 LUT4, 337 flip-flops):

```
seed         clk_sys  verdict
target        133.00
1             219.78  PASS
2             219.35  PASS
3             217.72  PASS
```

`make lint`, `lint-serial`, `pins`, `synth`, `pack`, `test-fourstate`
(20 passed, every serial pin known after reset), `docs-check` and `test-top`
with 4 jobs (11 of 11 cases, 1,040 s) passed. Every one of the 22 case runs
of `test-top` reports that the DAC and PHY models on the top-level pins saw
no fault and no frame.

## Not run

No case of the top-level testbench sends a DAC or management frame, so the
block runs only in its unit bench. Place and route, the crossing, I/O
register and floorplan checks, the netlist runs and the coverage run were not
repeated with the block, so the routed delays of its pins are not known and
the line coverage of the top-level cases was not measured again. The lines of
the block that only a frame reaches count as uncovered until a top-level case
sends one. No board was tried.

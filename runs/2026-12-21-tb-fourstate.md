# Four-state start-up run in Icarus

`make test-fourstate` elaborates `exciter_top` with Yosys (`read_slang`,
`proc`) into plain Verilog and runs it in Icarus 13 with the primitive models
of `sim/ecp5`. The testbench waits for the seven domain resets to end and then
watches every output group for 40 us. It ran first on the top with only its
clocks and I/O, and again with every unit wired.

## Cause and fix

Icarus 13 does not parse several constructs of the units (unpacked array
parameters, assignment patterns to unpacked arrays), so the RTL goes through
Yosys first, which keeps the vendor cells as instances for the models. The
first elaboration of the full top then failed in Icarus on 20 and more
`$bwmux` cells, which `read_slang` makes for bit-wise muxes and which
`write_verilog` leaves as cell instances. Running `bwmuxmap`, `bmuxmap` and
`demuxmap` before the netlist is written lowers them to gates. `opt_clean`
removed reset nets that no unit used yet, so the reset nets of the top carry
a keep attribute.

```
fourstate: running with an unknown planted on led
pass  planted unknown on led reported
pass  domain resets ended at 5370.000 ns
pass  dac0_lane_p known after reset
pass  rgmii_main_tx known after reset
pass  sram_control known after reset
pass  led known after reset
pass  resets stayed released
20 passed, 0 failed
```

| Top | Elaboration | Checks | Wall time |
|---|---|---|---|
| clocks, time base and I/O only (committed top of the morning) | `proc` | 19 passed, 0 failed | 3 s |
| every unit wired, before the mux lowering | `proc` | did not compile | 47 s |
| every unit wired, after | `proc`, mux lowering | 20 passed, 0 failed | 3 min 25 s |

## Not checked

The run covers 40 us after the resets end, which includes the PLL lock, the
edge clock start-up and the register fabric at rest, but no host traffic and
no datapath start, because the first PPS edge would come much later. The
netlist that Yosys writes for this run is not the synthesized netlist, so an
x that only synthesis would create is not looked for. The SRAM data bus is
left out because the design releases it.

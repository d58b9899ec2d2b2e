# Netlist smoke run

`make netlist-smoke` ran on a clean export of commit 8f63305. It synthesizes
`exciter_short`, a wrapper that sets `TICKS_PER_SECOND` to the short second,
with the flow's own `flow/synth.tcl`, writes the netlist as Verilog with Yosys
and builds the top-level testbench on it with the Yosys ECP5 cell models in
place.

```
       93   DP16KD
    25583   LUT4
       74   MULT18X18D
    33733   TRELLIS_FF
```

## Causes and fixes

The Yosys cell library has no simulation model of MULT18X18D and none of the
`$_TBUF_` cell that synthesis leaves on the inout pins, so `tests/netlist`
holds a model of each. The multiplier model covers only the unregistered mode
that synthesis uses and stops the run on any other. Verilator took about 45
minutes to compile the 55 MB netlist, and the first link failed because the
model library was named by a relative path while Verilator links inside its
own folder. The script now passes the absolute path, and the run below was
linked by hand from the same objects.

## Result

The registers case ran to its end on the netlist, 6 ms of simulated time in
284 s, about twelve times slower than the RTL testbench (about 4 s per ms at
the same load). No request was answered:

```
      request at 2.200 ms on port 0, session 1, sequence 1: no reply
      request at 3.000 ms on port 1, session 2, sequence 3: no reply
FAIL  every register request answered: 0 of 4
3 passed, 6 failed
```

The bridge in the netlist keeps the image's quiet time of 16,777,216
`clk_sys` cycles (168 ms). The RTL testbench cuts that count inside the
bridge, which the flattened netlist does not allow, and 168 ms would take more
than two hours at this speed. The smoke case therefore cannot configure the
stations on the netlist until the top level scales the quiet time with
`TICKS_PER_SECOND`.

| Step | Result |
|---|---|
| synthesis of the short-second top | done, figures above |
| Verilator build of the netlist | done after the link fix, about 45 min |
| registers case, 6 ms | ran, 0 of 4 requests answered |
| smoke case, 58 ms | not run (no register access, about 45 min) |

## Not checked

The smoke case was not run on the netlist, so nothing is known yet about the
DAC words of the synthesized design. The image netlist with 61,440,000 ticks
per second was not simulated.

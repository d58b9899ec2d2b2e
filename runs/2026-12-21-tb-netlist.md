# Netlist smoke run

`make netlist-smoke` synthesizes `exciter_short`, a wrapper that sets
`TICKS_PER_SECOND` to the short second, with the flow's own
`flow/synth.tcl`, writes the netlist as Verilog with Yosys and builds the
top-level testbench on it with the Yosys ECP5 cell models in place. The Yosys
library has no model of MULT18X18D and none of the `$_TBUF_` cell that
synthesis leaves on the inout pins, so `tests/netlist` holds one of each.
The multiplier model covers only the unregistered mode that synthesis uses
and stops the run on any other.

## Quiet time of the register bridge

The first netlist run (registers case, commit `8f63305`) answered no
request. The bridge kept the image's quiet time of 16,777,216 `clk_sys`
cycles (168 ms), which the RTL testbench cut by writing the counter and the
flattened netlist did not allow. The bridge now derives the quiet time from
`TICKS_PER_SECOND` (2^24 x TPS / 61,440,000, rounded up), so the image keeps
2^24 cycles and the short-second top gets 178,957 cycles (1.79 ms), and the
testbench no longer writes the counter. In the synthesized netlist of this
run the counter `u_top.u_bridge.quiet_count` has 18 bits, where the image
has 25.

## Run

`make netlist-smoke` ran in a clean export of commit `f35ad20`, from
15:14 to 17:00 on a machine with a load of about 45 on 15 cores. Synthesis
took 7 min, the Verilator build of the 55 MB netlist 34 min, and the smoke
case (58 ms of simulated time, limit 80 ms) 65 min.

```
    25530   LUT4
    33893   TRELLIS_FF
       93   DP16KD
       74   MULT18X18D
```

The case ran to its end but failed:

```
pass  case ran to its end
pass  simulation free of errors
      request at 2.200 ms on port 0, session 1, sequence 1: no reply
      request at 2.400 ms on port 0, session 2, sequence 2: no reply
FAIL  every register request answered: 0 of 7
pass  reply frames well formed: 0 bad
pass  DAC 0 lane framing against the word clock
pass  DAC 0 word clock steady at 122.88 MHz
      DAC 0: 0 of 786433 words not zero
FAIL  every sample of every station equals the model
15 passed, 16 failed
```

| Step | Run of `8f63305` | This run (`f35ad20`) |
|---|---|---|
| quiet time in the netlist | 16,777,216 cycles (168 ms) | 178,957 cycles (1.79 ms) |
| Verilator build of the netlist | about 45 min | 34 min |
| case run | registers, 6 ms: 0 of 4 answered | smoke, 58 ms: 0 of 7 answered |
| DAC lanes and word clocks | not judged | framed and steady on all four DACs |
| DAC words against the model | not run | every word zero, no station configured |

## Failed and not checked

The smoke case fails on the netlist, and the cause is not the quiet time.
The first request leaves at 2.2 ms, 0.4 ms after the quiet time, and even it
(which the bridge must refuse with status 3) got no reply. No reply frame
left either port at all (no frame, not a bad one). Because no register
write arrived, no station was configured, and every DAC word is zero while
the lanes and word clocks behave. The PLLs lock, since the word clocks run
at 122.88 MHz.

The fault therefore lies on the register path of the netlist: the receive
path, the router, the bridge or the transmit path, or a cell model on that
path. It was not traced. The testbench of the netlist has no access to
internal signals, and one more build and run takes about 100 minutes. The
Verilator build reported 33 modules declared twice (the Yosys ECP5 I/O and
flop cells of `cells_io.vh` and `cells_ff.vh`), and the testbench's own
primitive models in `sim/ecp5` stand beside the Yosys cells. A netlist run of
the Ethernet unit alone, with a trace of `request_valid` and `reply_valid`,
is the next step.

The image netlist with 61,440,000 ticks a second was not simulated. The
reply framer queue and the time base change that landed after `f35ad20`
were not in this netlist.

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

The fault therefore lies on the register path of the netlist. To narrow it,
the Ethernet unit alone (`net_top`, with the reply queue of `677f0a1`) was
synthesized with `flow/synth.tcl` in 35 s, written as Verilog and built with
the independent network bench (`tests/spec2/net/tb_spec2_net.cpp`, which
uses only the ports) and the same cell models. It ran the CI case file
`tests/cases/spec2/net.txt` in 20 s:

```
FAIL checks.stream_all_delivered port 0: 10 missing
FAIL checks.counter_RX_GOOD port 0 read 3 expected 42
FAIL checks.counter_RX_BAD_FCS port 0 read 0 expected 2
289 passed, 168 failed
```

Every case fails, while the register block of the unit answers and reads
its reset values correctly. The receive path takes 3 of 42 good frames and
counts none of the bad ones, so the bytes that reach the receive MAC of the
netlist are wrong. The RTL of the same unit passes the same file (604
passed). The likely place is the RGMII receive capture, where the
testbench's IDDRX1F model from `sim/ecp5` feeds Yosys TRELLIS_FF models whose
clock passes through a continuous assignment (`muxclk`), but this was not
traced. The Verilator build of the whole netlist also reported 33 modules
declared twice in the Yosys cell files (`cells_io.vh`, `cells_ff.vh`). This
unit netlist run was done by hand and is not a make target.

The image netlist with 61,440,000 ticks a second was not simulated. The
reply framer queue and the time base change that landed after `f35ad20`
were not in this netlist.

## Block RAM model

The unit netlist fails because every block RAM in it reads zero. The
Yosys ECP5 library `cells_sim.v` declares DP16KD as an empty black box, so
Verilator builds the cell with undriven outputs. Both frame FIFOs of the
Ethernet unit sit in DP16KD cells (four 2048 x 9 cells for each receive FIFO,
two 1024 x 18 cells for each transmit FIFO). The receive MAC wrote every frame
correctly, but the router read back all-zero length and status words. The
counters are raised by the router from those words, so they all went wrong
together, and no request reached the register bus. The register block has no
block RAM, which is why it still answered. The suspects named above were
ruled out. The IDDRX1F, TRELLIS_FF and TRELLIS_DPR16X4 models are unchanged
and pass once the RAM is modelled, so the receive capture has no clock-edge
race. This is an artefact of the netlist simulation, and the RTL needs no
change.

`tests/netlist/dp16kd_model.sv` now models DP16KD. It covers the shapes that
synthesis gives the whole image (the netlist of `f35ad20` has 58 cells of
18 bits, 8 of 9 bits and 27 of 36 bits, 19 of them with initial contents and
20 with a synchronous read clear). It stops the run on mixed port widths, on
the 1, 2 and 4 bit modes, on output registers and on any chip select decode
other than `0b000`. Both netlist scripts now read `common_sim.vh` and
`ccu2c_sim.vh` in place of `cells_sim.v`. This also removes the second copy
of the `cells_ff.vh` and `cells_io.vh` modules that `cells_sim.v` included.

`make test-netlist-bram` (in CI) checks the model. It synthesizes a small
block with one RAM of each shape, builds the RTL and the netlist side by side
and compares every output on each read edge. It passes, and it fails with the
empty black box (28,570 of 28,571 cycles differ) and with the two halves of a
36-bit word swapped in the model.

```
bram: comparing the DP16KD model against the RTL
pass  DP16KD model equals the RTL on 28571 read cycles
1 passed, 0 failed
```

## Unit netlist on the network bench

`make netlist-net` synthesizes `net_top` with `flow/synth.tcl` (35 s), builds
the network bench on the netlist with the DP16KD model (about 90 s) and runs
the CI case files through `tests/spec2/run.sh`. The whole target took 3 min
20 s.

```
       12   DP16KD
       10   IDDRX1F
     3661   LUT4
       59   TRELLIS_DPR16X4
     3141   TRELLIS_FF
run.sh: net: 603 passed, 0 failed
  FAIL checks.counter_DROP_HEADER port 1 read 10 expected 11
run.sh: net_plant: planted fault caught (1 checks failed)
604 passed, 0 failed
```

| Run on the unit netlist | Before (empty DP16KD) | After (DP16KD model) |
|---|---|---|
| `net.txt`, all 17 cases | 289 passed, 168 failed | 603 passed, 0 failed |
| `checks` and `checks_slow` alone | 28 passed, 64 failed | 188 passed, 0 failed |
| good frames counted on port 0 (`checks`) | 3 of 42 | 42 of 42 |
| planted counter fault | not run | caught |

The RTL of the unit passes the same files with the same count.

## Whole netlist, registers case

`NETLIST_CASE=registers make netlist-smoke` ran in this worktree at commit
`02d82e1`, from 17:45 to 18:25 on a machine with a load of 8 to 24 on 15
cores. Synthesis of `exciter_short` took 9 min, the Verilator build of the
netlist 25 min and the 6 ms case 284 s. The build log no longer reports
modules declared twice. Synthesis gave the same block RAM shapes as the
netlist of `f35ad20`, all within what the model covers.

```
       93   DP16KD
    25533   LUT4
       74   MULT18X18D
    33938   TRELLIS_FF
```

```
      request at 2.200 ms on port 0, session 1, sequence 1: status 3
pass  identification reads back on backup: read 0x4E584531
pass  station 0 frequency reads back: read 0x164AAAAB
pass  station 3 frequency reads back: read 0x194AAAAB
pass  numerology prefix reads back: read 0x00000070
pass  every register request answered: 4 of 4
9 passed, 0 failed
```

| Registers case on the whole netlist | Run of `8f63305` | This run (`02d82e1`) |
|---|---|---|
| requests answered | 0 of 4 | 4 of 4 |
| first request of a session refused with status 3 | no reply | yes |
| result | failed | 9 passed, 0 failed |

## Failed and not checked, block RAM model

The smoke case was not rerun on the netlist. At the 47 s for each simulated
millisecond of the registers case, its 58 ms would take about 46 min after a
35 min synthesis and build, which did not fit the time left. The release
therefore still lacks a passing smoke run on the netlist, and the DAC words of
the netlist have not yet been compared with the model. The ROM contents
(FM coefficients, sine and quarter-wave tables, resampler coefficients and
twiddles) are covered only by the model check of `make test-netlist-bram`,
which uses its own contents of the same shapes. The run used the worktree,
not a clean export.

## Smoke case on the netlist

The smoke case then ran on the netlist binary built from commit `02d82e1`
(the RTL of the network and time-base fixes, before the delay path, the
control unit and the configuration mirror were merged), started by hand with
the plusargs of `make netlist-smoke` (`+case=smoke +ecp5_seed=1
+pps_offset_ns=4.0 +limit_ms=80`). It ran from 18:22 to 19:11 beside the
place-and-route runs and passed:

```
pass  every register request answered: 7 of 7
      station 0: aligned, delay 8 + -0.032 periods, 786433 compared, 0 differ
      station 3: aligned, delay 8 + -0.032 periods, 786433 compared, 0 differ
pass  every sample of every station equals the model
pass  pipeline delay equals the stated one: 8 periods against 8
31 passed, 0 failed
```

| Run | Requests answered | DAC words equal to the model |
|---|---|---|
| `f35ad20` netlist, library DP16KD | 0 of 7 | every word zero |
| `02d82e1` netlist, DP16KD model | 7 of 7 | 786,433 of 786,433 on each DAC |

The netlist of the head, with the delay path, the control unit and the
mirror, has not been simulated. Its multipliers in the delay line and any
registered multiplier mode would also need the MULT18X18D model of
`tests/netlist` to cover them, which was not checked.

## Netlist of the head

`make netlist-smoke` ran in this worktree on the RTL and testbench of commit
`923ddf1`, which has the delay path (with the SRAM model behind the pads), the
control unit and the configuration mirror. It ran from 21:09 to 22:43 (94 min)
on a machine shared with other builds (load 16 to 21 on 15 cores). Synthesis
took 8 min, the Verilator build of the 76 MB netlist 22 min and the smoke case
62 min.

```
      126   DP16KD
    35012   LUT4
       90   MULT18X18D
    44146   TRELLIS_FF
```

The DAC words of all four stations equal the model, every request is
answered and the SRAM model sees no error:

```
pass  SRAM model saw no contention, unknown input or timing error: 0 errors (0 contention, 0 unknown, 0 timing), 3524 reads, 3684 writes
pass  every register request answered: 7 of 7
      station 0: aligned, delay 8 + -0.001 periods, 786433 compared, 0 differ
      station 3: aligned, delay 8 + -0.001 periods, 786433 compared, 0 differ
pass  every sample of every station equals the model
FAIL  pulls of station 0 equal the model: 0 RTL and 1492 model events, 0 differ
FAIL  rate tracker output of station 0 equals the model: 0 compared, 0 differ
FAIL  audio at the FM input of station 0 equals the model: 0 compared, 0 differ
FAIL  delay-line verdicts fail exactly within the clk_sys outages: 0 outages, 0 periods, 0 failed, 0 inside an outage (0 not failed), 0 failed away from one
FAIL  delay line of station 0 plays the tracker sample of DLY_DELAY periods before
34 passed, 5 failed
```

### Cause of the five failures

The five failed checks came with the delay path and compare points inside
the design with the model: the pulls of the scheduler, the tracker output,
the audio at the FM input and the delay-line verdicts of each period. The
testbench takes them from RTL probes, which it leaves out when it builds on
the netlist (`TB_NETLIST`), because the flattened netlist keeps only some of
those names (`u_top.pull_left` and `u_top.audio_left` survive, the delay
line's `phase`, `in_period`, `write_done` and `in_set`, `audio_valid` and
`pull_status` do not). The checks therefore see no events and fail, as a check
that cannot run must. The netlist itself is not at fault. The end-to-end
comparison of every DAC word, which these points feed, passes.

`tests/netlist/judge_netlist.py` now judges the log. The five checks are
listed misses of the smoke case on the netlist. The run passes only if exactly
those five fail, every other check passes and the summary agrees with the
FAIL lines. It fails on a log with an unlisted failure (`check failed: every
sample of every station equals the model`), on one where a listed check
passes (`listed miss did not fail, so the list is out of date`) and on a log
cut before its summary.

### Cell types and their models

`tests/netlist/cell_models.py` lists every cell type of the netlist with the
file that models it and fails on a type without a model or with a black box.
`make netlist-smoke` and `make netlist-net` run it before they build. On the
head netlist:

| Cell | Count | Model |
|---|---|---|
| `$_TBUF_` | 39 | `tests/netlist/tbuf_model.sv` |
| `$scopeinfo` | 3 | not written to the simulation netlist |
| CCU2C | 10,462 | Yosys `ccu2c_sim.vh` |
| CLKDIVF | 2 | `sim/ecp5/CLKDIVF.sv` |
| DP16KD | 126 | `tests/netlist/dp16kd_model.sv` |
| ECLKSYNCB | 2 | `sim/ecp5/ECLKSYNCB.sv` |
| EHXPLLL | 3 | `sim/ecp5/EHXPLLL.sv` |
| IDDRX1F | 46 | `sim/ecp5/IDDRX1F.sv` |
| IDDRX2F | 1 | `sim/ecp5/IDDRX2F.sv` |
| LUT4 | 35,012 | Yosys `common_sim.vh` |
| MULT18X18D | 90 | `tests/netlist/mult18x18d_model.sv` |
| ODDRX1F | 78 | `sim/ecp5/ODDRX1F.sv` |
| ODDRX2F | 20 | `sim/ecp5/ODDRX2F.sv` |
| TRELLIS_DPR16X4 | 466 | Yosys `common_sim.vh` |
| TRELLIS_FF | 44,146 | Yosys `common_sim.vh` |

Given the library's `cells_sim.v` instead, it fails DP16KD (`is an empty
box`) and MULT18X18D (`no model`). The 126 DP16KD are 62 of 18 bits, 32 of 9
bits and 32 of 36 bits, 23 with initial contents and 20 with a synchronous
read clear, all without output registers and with chip select decode `0b000`,
which the model covers. All 90 MULT18X18D have every register bypassed and use
only the P outputs (no C input, cascade or bypass). 89 multiply signed by
signed and one unsigned by unsigned.

### Multiplier model check

The multiplier model had only run inside whole-netlist cases. `make
test-netlist-mult` (CI) now checks it as `test-netlist-bram` checks the block
RAM. It synthesizes the image's product shapes with `flow/synth.tcl` (18 x 18
signed, signed by a zero-extended gain, 17 x 17 unsigned, 18 x 18 unsigned,
signed by a 10-bit fraction, 8 x 18 as in the packed slopes, an unregistered
product and a 24 x 20 product split over four cells, 11 MULT18X18D with all
four sign settings) and compares the netlist on the model with the RTL.

```
mult: synthesis gave 11 MULT18X18D
pass  MULT18X18D model equals the RTL on 49999 cycles
1 passed, 0 failed
```

| Model under test | Cycles that differ |
|---|---|
| `tests/netlist/mult18x18d_model.sv` | 0 of 49,999 |
| SIGNEDB ignored (B always signed) | 28,018 of 49,999 |
| empty box (outputs undriven) | 47,855 of 49,999 |

## Merged head with the listed misses

After main was merged into this branch (commit `f0e3562`: the pull reader and
slot table fixes, and the `clk_sys` settings of runs/2026-12-21-sys-settings.md),
`make netlist-smoke` ran again from a fresh synthesis, from 23:00 to 00:47
(108 min) in this worktree. Synthesis with the rebuild of the model library
took 18 min, the Verilator build 28 min and the smoke case 60 min. The merged
testbench compares the pulls, the tracker output and the FM input of all four
stations and the DLY_STATUS bit through RTL probes as well, so the smoke case
has 15 listed misses on the netlist. The cell list was the same as above
(14 types, each with a model), with 35,085 LUT4, 10,463 CCU2C and 44,157
TRELLIS_FF.

```
pass  SRAM model saw no contention, unknown input or timing error: 0 errors (0 contention, 0 unknown, 0 timing), 3524 reads, 3684 writes
pass  every register request answered: 7 of 7
      station 0: aligned, delay 8 + -0.001 periods, 786433 compared, 0 differ
      station 3: aligned, delay 8 + -0.001 periods, 786433 compared, 0 differ
pass  every sample of every station equals the model
FAIL  DLY_STATUS unwritten bit of the model equals the RTL's: 0 periods compared, 0 set, 0 differ
34 passed, 15 failed
netlist: smoke case took 3612 s
netlist: listed miss failed as expected: pulls of station 3 equal the model
netlist: listed miss failed as expected: delay line of station 0 plays the tracker sample of DLY_DELAY periods before
1 passed, 0 failed
```

| Netlist | Requests answered | DAC words equal to the model | Checks | Verdict |
|---|---|---|---|---|
| `02d82e1`, before the delay path | 7 of 7 | 786,433 of 786,433 on each DAC | 31 passed | pass |
| `923ddf1`, head before the merge | 7 of 7 | 786,433 of 786,433 on each DAC | 34 passed, 5 failed, all five probe checks | pass under the judge |
| `f0e3562`, merged head | 7 of 7 | 786,433 of 786,433 on each DAC | 34 passed, 15 failed, all fifteen probe checks | pass |

No fault of the RTL was found on the netlist.

## Failed and not checked, head netlist

The fifteen probe checks (pulls, tracker output and FM input of each station,
the DLY_STATUS bit, the delay-line verdicts and the line lag) do not run on
the netlist, so those points are compared with the model on the RTL only.
The check `unwritten periods of the model equal the RTL's` passes on the
netlist without a single RTL verdict, because the smoke case has no unwritten
period, so it says nothing there. Only the short-second top `exciter_short`
was simulated, not the image with 61,440,000 ticks a second, and no reset case
ran on the netlist. The ROM contents of the image are covered by the DAC
comparison, not by a check of their own. Both runs used this worktree, not a
clean export, and the branch was merged with main again after the second run
without a third.

After these runs the check `unwritten periods of the model equal the RTL's`
was changed to need at least one compared period (b131d1b). On the
`start-phases-2` case it passes with 3,680 periods compared and fails with 0
when the testbench drops every RTL verdict (`+plant=verdicts`). On the
netlist it can no longer pass without a verdict, so `tests/netlist/run_netlist.sh`
lists it as a sixteenth miss. The netlist was not simulated again after this
change.

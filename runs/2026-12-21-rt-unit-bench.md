# Rate tracker: unit testbench against the model

`make test-rt-unit` builds `tests/units/rt/tb_rt.cpp` with Verilator around
`rt_tracker` (short second of 655,360 ticks) and runs the cases of
`tests/cases/rt/ci.txt`. The bench answers every pull from a studio stream
with a fixed clock offset, after a random 1 to 24 cycles, and records the
answers of each job. When the RTL presents a sample, the model runs the same
job on the recorded answers, and the bench compares both channels, the five
status bits, both counters, the ratio and the phase error. It also fails when
the model wants a different number of pulls than the RTL made. Independently
of the model, the delay is read from the phase of the 375 Hz test tone at
every output at full gain and must stay within one 48 kHz sample.
`make test-rt-long` runs the longer cases of `tests/cases/rt/release.txt`,
one process per case.

## Cause and fix

The first run failed in three of four cases with the phase error 1,024 ticks
off the model, for example

```
tb_rt: drift_minus_100: tick 5127040: period 4005 status 10000 jumps 1 missing 0 ratio -1419 error 881, model 10100 1 0 -1450 -143
```

The RTL formed 5 x f[31:22] in 12 bits, which overflows above 4,095. The sum
is now 13 bits wide, and all four cases pass. A planted fault (the filter
offset 11,515 changed to 11,516 in a copy of the RTL) fails the first case
at its first locked period (`error -4895, model ... -4896`), and a changed
word in the coefficient ROM makes `make check-rt-tables` report
`rtl/rt/rt_coef_rom.sv differs from the generator` and fail.

## Report lines

```
tb_rt: drift_plus_100: 24599 outputs compared, 23996 at full gain, worst delay error 0.2492 samples, 24577 pulls, 2 jumps
tb_rt: drift_minus_100: 24599 outputs compared, 22801 at full gain, worst delay error 0.1888 samples, 24423 pulls, 2 jumps
tb_rt: reset_mid_traffic: rst_bb at tick 11519370 with a pull outstanding
tb_rt: reset_mid_traffic: answer given in the first cycle after the reset
tb_rt: reset_mid_traffic: pull 21000 left unanswered
tb_rt: reset_mid_traffic: 24382 outputs compared, 24222 at full gain, worst delay error 0.3288 samples, 24596 pulls, 2 jumps
tb_rt: pause_and_restart: 24294 outputs compared, 24053 at full gain, worst delay error 0.1686 samples, 25005 pulls, 3 jumps
4 passed, 0 failed
```

## Results

| Case | Offset | Events | Outputs compared | Worst delay error |
|---|---|---|---|---|
| drift_plus_100 | +100 ppm | three packets dropped, target delay to 40,000 ticks | 24,599 | 0.249 sample |
| drift_minus_100 | -100 ppm | stream stopped for 1,500 periods, gains to 12 and 8 | 24,599 | 0.189 sample |
| reset_mid_traffic | +20 ppm | rst_bb with a pull outstanding, its answer in the first cycle after the reset, two pulls unanswered | 24,382 | 0.329 sample |
| pause_and_restart | -20 ppm | time_running low for more than a second, target delay to 0 | 24,294 | 0.169 sample |

The long cases ran side by side in 2 min 36 s (build included), each against the model
sample for sample with no difference.

| Long case | Offset | Events | Outputs compared | Worst delay error |
|---|---|---|---|---|
| long_plus_100 | +100 ppm | packets 700-701 and 1200-1209 dropped | 191,999 | 0.173 sample |
| long_minus_100 | -100 ppm | stream stopped for 5,000 periods | 191,999 | 0.470 sample |
| long_plus_20 | +20 ppm | rst_bb at period 40,000 | 95,550 | 0.169 sample |
| long_minus_20 | -20 ppm | target delay to 200,000 ticks | 95,999 | 0.243 sample |
| long_zero | 0 ppm | one pull unanswered | 95,999 | 0.169 sample |

Every case also writes the target delay in the first cycle after the
initial reset. The four cases run in 46 s, and the Verilator build takes
about 15 s more.

## Not checked

The bench drives the reader side from the model of the studio stream, not
from the scheduler's reader, which does not have the pull interface yet. The
reader's own rules (slot deadlines, packet placement, restarts) are therefore
not exercised, and a reader that answers outside the 1 to 24 cycle window
was only run as a missing answer. Line coverage was not measured. The Icarus
four-state run and the netlist smoke test do not include the unit yet.

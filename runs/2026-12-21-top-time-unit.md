# Time base unit runs and first clk_bb timing

## Cause

Station time must start on the same reference edge after every PLL lock,
whatever the PPS position and the lock phase (review row R1), must never be
stepped on air (R5), and must come back with the right second after a loss of
the reference (S4). These runs check that with the primitive models, and
place the clock and time logic once to see whether `clk_bb` meets 61.44 MHz.

## What was run

`make test-time` builds `tests/units/time/tb_time.sv` with Verilator and runs
eight cases with seeds 1 to 3 at 8,192 ticks per second. The seeds draw the
PLL_R lock phase, the CLKDIVF start edges and the PPS offset (1.5 to 6.6 ns
after its reference edge). Each run checks that every tick zero starts on the
reference edge after the PPS to within 0.05 ns, parity included.

```
time: PASS 4 tick zeros on the reference edge after the PPS (parity 1, -0.000 ns)
time: parity 0, sequencer attempts 1
time: PASS both clk_bb parities covered
25 passed, 0 failed
```

To show that the check bites, a copy of the design with `IDDR_LATENCY` set to
3 was run. Every case failed on the alignment check, one reference period off,
which is the fault of review row R1:

```
time: FAIL 4 tick zeros on the reference edge after the PPS (parity 1, -8.138 ns)
```

The clock cells, sequencers, time base and registers were synthesized alone
and placed and routed on four seeds with the pin plan.

## Faults found and fixed

- The testbench first built its reference from a half period rounded to 1 ps
  while the PPS grid used the exact period, so tick zero drifted 0.34 ns per
  second. The PPS is now counted in reference edges.
- Verilator reported an edge at time 0 that the period measurement counted.
  Measurement starts at edge 10.
- The models drew `$random(seed)` inside an automatic task, and under
  Verilator the lock phase did not follow the seed. The models now step their
  own xorshift state, which acts the same in both simulators.
- The first qualifier restarted its count on every edge, so one glitch per
  second kept it searching forever. A candidate is now replaced only after its
  predicted edge has passed unseen.
- `read_slang` refused the time base because a wire was used before its
  declaration, which Verilator had accepted. The declaration moved up.
- `clk_bb` missed 61.44 MHz: the subtraction of the PPS tick count fed the
  qualification logic in the same cycle. The edge is now registered with its
  tick zero first, and then once more with the window and candidate compares
  registered, before the state logic acts on it.

| `clk_bb` Fmax, clock and time logic only | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Before the edge register | 48.58 MHz | 49.69 MHz | not run | not run |
| Tick zero registered | 62.83 MHz | 67.59 MHz | 79.40 MHz | 77.91 MHz |
| Compares registered too | 81.18 MHz | 77.05 MHz | 81.29 MHz | 82.67 MHz |

All 25 runs passed again after each of these changes.

Related-clock paths of the top level on the last four runs (largest of four
seeds): `clk_bb` to the falling edge of `sclk_r` 1.57 ns against a 4.07 ns
window, `sclk_r` to `clk_bb` 1.26 ns against 8.14 ns.

## Open

- `clk_bb` passes 61.44 MHz on all four seeds and the 82 MHz unit target on
  seed 4 only. The worst path now runs from the registered tick zero through
  the offset subtraction into the status and light logic.
- One of the runs after the edge register change reported 5 failed runs of 25.
  Four later runs passed 25 of 25 and the logs of the failing run had been
  overwritten, so the cause is not known.
- The route from the `sclk` clock nets into the `clk_det` flops was not read
  from the report, so the 2.03 ns detector window is unchecked.
- The IDDRX2F latency of the silicon is assumed equal to the model's.

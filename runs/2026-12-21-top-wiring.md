# Wiring the units into exciter_top

## Cause

`exciter_top` held the pins, clocks, resets, time base and control registers,
with no unit wired in. The full place and route and the top-level testbench
need the real top. The four station chains (FM, combiner, upconverter with
its gearbox and `dac_port`), the sideband generator and both Ethernet ports
went in first, then the stream scheduler, then the register bridge as each
landed. A register fabric decodes the bus into the blocks of the register map.

`rtl/top/dac_lanes.sv` and `rtl/upc/dac_port.sv` were the same cells with the
same lane order. The upconverter's `dac_port` was kept, because it defines the
lane order together with its unit, and `dac_lanes.sv` was deleted.

## What was run

- `make lint` on the working tree after each step.
- `make test-fabric`: `tests/units/top/tb_reg_fabric.sv` runs the fabric, the
  scheduler's crossing `regbridge_bbr`, the `clk_bb` decoder and four
  `station_regs` against stand-in blocks. It reads and writes every kind of
  block, checks each error case, stops `clk_bb`, holds it in reset, resets
  each domain in mid-access and makes an access in the first cycle after each
  release.
- `make synth` in a clean clone at each step.
- `make test-time` after the change to the time base bench.

```
fabric: PASS write 0x0404 ends with an error (204 cycles)
fabric: PASS read 0x0404 (0x000000c8, err 0, 21 cycles)
fabric: PASS write cut by a clk_bb reset ends (err 0, 30 cycles)
fabric: PASS read 0x1344 (0x00004444, err 0, 15 cycles)
91 passed, 0 failed
```

## Faults found and fixed

The first fabric had its own crossing built from two `handshake_xfer`. When
`clk_bb` was stopped without a reset, a write timed out with `rb_err`, but the
request was already held in the crossing and ran when the clock came back:

```
fabric: FAIL read 0x0404 (0xdeadbeef, err 0, 17 cycles)
85 passed, 2 failed
```

A time-out now resets the crossing. The scheduler's `regbridge_bbr` landed
later with the same rule, so the fabric now uses it and there is a single
`clk_bb` register crossing. Its time-out (200 cycles) must stay below the
fabric's (254). With the fabric's set to 100 in a copy of the tree, the bench
fails as it must, because the late answer of a failed write is taken for the
next read:

```
fabric: FAIL read 0x0404 (0x00000000, err 0, 10 cycles)
90 passed, 1 failed
```

The CI run of the planted bugs showed that row 14 (forced `bb_parity_odd` on a
free-run start) was not caught by `make test-time`. The free-run case now
checks that the parity stays clear, and a copy with the row planted fails
that case (8 passed, 1 failed with seed 1). The unplanted bench passes 25 of
25 runs.

The upconverter now asks for a gearbox strobe after every `time_start`. The
start-up phase logic only issued one after a reset, a step of the tick count
or a parity change, and the alignment step comes before the start, so no
strobe followed it. `sclk_phase` now also carries a toggle of `time_start`
to the falling `sclk` edge, beside the tick mark, and asks for a strobe when
it changes. The time base bench checks the tick of every strobe and that one
follows each start. Without the change, every case fails that check:

```
time: FAIL gearbox strobe after each of 1 starts, 2 strobes, 0 off N mod 4 = 2
```

With it, all 25 runs pass, with 2 to 6 strobes a run and none off
N mod 4 = 2.

Wiring the rate trackers made Verilator report `rst_bb` as both a
synchronous and an asynchronous reset at a port of the FM unit, where no
pragma of the top can reach it. The sideband generator and the scheduler now
take `rst_bb_sync` from a second synchronizer with the same inputs, and
`make lint` passes without that pragma.

The rate trackers themselves were wired between the scheduler's pull port and
the FM units in a copy of the tree, with their registers at station offsets
0x00 to 0x14 (fabric bench 103 passed, 0 failed). The top-level smoke case
then found no alignment with the model on any DAC, because the model's chain
has no rate tracker stage yet:

```
      station 0: no alignment found, delay 0 + 0.000 periods, 0 compared, 0 differ
29 passed, 3 failed
```

That change was therefore not committed. The FM units take the reader's
audio, and the pull port is tied idle, as the scheduler's interface allows
while no tracker is fitted. The same smoke case (seed 2, PPS 1.6 ns after its
reference edge) on the committed top matches the model on every word and
finds the stated delay:

```
      station 1: aligned, delay 8 + -0.032 periods, 786433 compared, 0 differ
pass  pipeline delay equals the stated one: 8 periods against 8
32 passed, 0 failed
```

## Results

| `make synth` | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| Clocks and time only (earlier record) | 121 LUT sites | 70 | 0 | 0 |
| Units wired, bus and streams idle | 3,657 | 2,399 | 12 | 0 |
| Scheduler and register bridge wired | 45,915 | 34,657 | 93 | 74 |

With the register bus idle, every station register kept its reset value, the
upconverter output enable stayed 0 and Yosys removed the whole datapath. Only
the bridge brings the resources up to the real design. The utilization check
passes against the plan (54,200 LUT, 152 EBR, 120 multipliers).

## Open

- `make lint` failed on `read_slang exciter_top` with a warning in
  `rtl/comb/comb_combiner.sv` until the combiner fix landed. It now passes
  (4 passed, 0 failed).
- `make test-fourstate` fails because Icarus does not know the `$bwmux` cells
  that Yosys writes for the Ethernet router. The four-state script needs a
  `bwmuxmap` step.
- The rate trackers are not wired, because the chain model has no rate
  tracker stage and the top-level testbench would lose its comparison.
  Station offsets 0x00 to 0x3F end with `rb_err`.
- Only the smoke case was run on the top-level testbench here. The other
  cases of `make test-top` ran in the CI run of the clean clone.

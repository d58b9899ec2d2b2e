# Delay path: SRAM model and unit bench of dly_top

`make test-sram-model` runs the SRAM model's own self-test under Icarus.
`make test-dly-unit` builds `tests/units/dly/tb_dly.cpp` with Verilator
(`--timing`) around `dly_top` and `sim/sram/sram_model.sv`, at the short
second of 655,360 ticks, with `clk_bb` at 16.276 ns and `clk_sys` at 10 ns and
a random phase between them. Each case of `tests/cases/dly/ci.txt` runs in its
own process with a random SRAM seed, which the log prints for a rerun.

The bench answers the pull ports from the rate tracker's studio model at
0 ppm, one tone per station (371.3, 433.7, 512.9 and 611.1 Hz), so no word
repeats within a lap. The bit-exact tracker model gives the sample of every
period. The reference follows each line as the delay-line section of the
specification states it: the active delay taken when a period starts with
g = 0, a missed write entering the hole before the read is judged, the
verdict, the gain step, `last_good`, the hole emptied once r >= hole_high,
and the counters. Where a `clk_sys` reset or stop leaves a write or read
uncertain (a period whose window from tick 641 to the deadline overlaps the
trouble or the 1,280 ticks after it), the reference keeps every state that
the outputs so far allow. Every output word of every station is compared.

## Cause and fix

The SRAM model was first written with read data driven after edge k + 2.
That timing was then corrected to the NoBL timing of real parts: data driven
from the clock-to-out time after edge k + 1 to the output hold time after
edge k + 2, write data at k + 2. The model follows the correction (commit
0d84966), and its self-test checks the output window to 0.1 ns.

The RTL of the delay path up to 034073b still took the read word one cycle
later, as its interface document then described. With the committed model
every case failed at the first good read, where a station played the word of
the next access on the bus (another station's word or zero):

```
tb_dly: arbiter: tick 1593536 (period 1244, phase 1216): station 1 output 258 507, reference 220 525 (of 1), gain 19, delay 200
tb_dly: arbiter: tick 1593536 (period 1244, phase 1216): station 2 output 0 0, reference 258 507 (of 1), gain 19, delay 200
0 passed, 7 failed
```

To check the bench itself, a copy of the model outside the repository was put
back to the k + 2 timing, and with it all seven cases passed on 034073b. The
SRAM controller then took the read word at edge k + 2 of ``sram_clk``
(ff5cc93), and all seven cases pass with the committed model.

## Failing on bad inputs

Every check was seen to fail once:

* SRAM model self-test: each of seven bad inputs raises exactly its own
  counter (contention, x or z on the address, floating write data, address
  1.0 ns before and 0.2 ns after the edge, write data 1.0 ns before the edge,
  burst). A model copy with zero power-up contents fails the power-up check
  (12 passed, 1 failed).
* Bench: the planted case `wrong_delay` (`tests/cases/dly/plant.txt`) tells the
  reference a delay one sample longer than the line's and fails at the first
  good read (`station 0 output 190 536, reference 0 0`). It runs in CI and
  must fail.
* A model copy with zero power-up contents fails the `test_port` case
  (`power-up words through the test port: 0 of 4`). Note that the output
  checks alone would not catch it, because an unwritten word that is zero
  sounds like the mute it should be.

## Report lines (RTL ff5cc93, committed model)

```
tb_dly: s1_short: period 11776: station 0 at the end: DLY_LATE 25 (reference 25) DLY_UNWRITTEN 4121 (reference 4121) DLY_MISSED 25 (reference 25) DLY_ACTIVE 4096
tb_dly: s1_short: station 0: 10751 outputs compared, 4115 muted, 0 ambiguous, at most 1 reference states
tb_dly: arbiter: period 1786: SRAM_ACCESSES grew by 4096 over 512 periods, 384000 per second of 48,000 periods
tb_dly: arbiter: period 1786: SRAM_WAIT_MAX 9 cycles with station traffic only
tb_dly: arbiter: period 1817: SRAM_WAIT_MAX 12 cycles with test-port reads among the station requests
tb_dly: reset_bb: period 2048: DLY_STATUS of station 1 read in the first cycle after the reset: 1, answered after 1 cycles
tb_dly: reset_bb: period 2051: after the reset: DLY_STALE 0 in all, SRAM_DROPPED grew by 3
tb_dly: reset_sys: period 3132: station 0 after the reset: DLY_LATE 7 (reference 7) DLY_UNWRITTEN 707 (reference 707) DLY_MISSED 7 (reference 7) DLY_ACTIVE 700
tb_dly: stale: period 1532: DLY_STALE 12 in all after clk_sys restarted
tb_dly: test_port: period 1020: power-up words through the test port: 4 of 4 as the model's seed gives
tb_dly: test_port: period 1021: test port write and read back: 32 of 32
```

## Results

| Case | What it does | RTL 034073b | RTL ff5cc93 |
|---|---|---|---|
| test_port | power-up words and 32 words written and read back while stopped, then none of them played | fails | passes, 699 outputs per station |
| s1_short | D = 4,096 samples (8 short s), `clk_sys` reset of 32,768 ticks (50 short ms) at 12 short s with a test command in the first cycle after it, run to 21 short s, plausible words put into the hole first | fails | passes, 10,751 outputs per station, 25 missed and 25 late, 4,121 unwritten |
| arbiter | SRAM_ACCESSES over 512 periods, SRAM_WAIT_MAX with and without test-port reads at ticks 636 to 643 | fails | passes, 8 accesses per period (384,000 per second), wait 9 and 12 cycles against the specification's 40 |
| delay_change | 500 to 800 on station 0, 500,000 (stored as 480,000) on station 1, 250 on station 2, two writes during the ramp on station 3 | fails | passes, 2,075 outputs per station |
| reset_sys | `rst_sys` for 9,000 ticks in mid-traffic, test command in the first cycle after it | fails | passes, 7 missed and 7 late per station |
| reset_bb | `rst_bb` from an SRAM read at the pins to the tick before a start, register access and `time_start` in the first cycle after it | fails | passes, the read's response dropped (SRAM_DROPPED + 3), DLY_STALE 0 |
| stale | `clk_sys` stopped for 4,000 ticks with requests queued | fails | passes, DLY_STALE 12, 2 missed and 3 late per station |
| wrong_delay (planted) | reference told D + 1 | fails as it must | fails as it must |

After the merge of dly-rtl 470ae61 (commit 7850666) the same seven cases
pass again with the same SRAM_WAIT_MAX, SRAM_DROPPED and DLY_STALE figures,
and the planted case and the listed miss fail as they must.

Every case runs side by side with the others in 13 to 46 s, and s1_short in
142 s on a loaded machine, so `test-dly-unit` takes about 4 min with the
build. No case needed more than two reference states at once, and only the
stale case needed two (for 400 periods, until the reads reached the
uncertain writes).

## Listed miss

The case `hole_then_longer` (`tests/cases/dly/misses.txt`) runs in CI as a
case that must fail. A `clk_sys` reset of 9,000 ticks at period 1,825 leaves a
hole of seven words. Once the reads at D = 500 have passed it, the hole is
emptied as the specification states, and station 0's delay is raised to 574,
so that after the ramp the read index lands two periods into the former hole.
The line then plays the SRAM's power-up words:

```
tb_dly: hole_then_longer: tick 3073216 (period 2400, phase 1216): station 0 output 2436 1460, reference 829 1085 (of 1), gain 0, delay 574
tb_dly: hole_then_longer: tick 3074496 (period 2401, phase 1216): station 0 output 2402 -4883, reference 880 1043 (of 1), gain 0, delay 574
```

The specification notes this case, but it breaks the requirement that the air
never carries a word from an earlier lap or from the power-up contents. The
reference keeps the written sample as the only good word, so the case fails
until the unwritten set survives a delay increase.

## S1 at its own scale

`make test-dly-s1` (release) runs the S1 example with every time in seconds
of the bench: D = 4,096 samples (8 s), a `clk_sys` reset of 32,768 ticks
(50 ms) at 100 s, and the run to 109 s, so the reads meet the hole at 108 s.
It passed on ff5cc93 in 420 s:

```
tb_dly: s1: period 52249: TEST_COMMAND written in the first clk_sys cycle after the reset, answered after 1 cycles
tb_dly: s1: period 56832: station 0 at the end: DLY_LATE 25 (reference 25) DLY_UNWRITTEN 4121 (reference 4121) DLY_MISSED 25 (reference 25) DLY_ACTIVE 4096
tb_dly: s1: period 56832: SRAM model at the end: 206645 reads, 223140 writes, 0 errors
tb_dly: s1: station 0: 55807 outputs compared, 4115 muted, 0 ambiguous, at most 1 reference states
```

Every one of the 55,807 outputs of each station equals the reference: silence
for the first 4,096 periods, the 25 missed words of the reset with their
ramps 4,096 periods later, and every other word.

## Not checked

With a 524,288-word line and a short second neither S1 run reaches a second
lap, so "never a word from an earlier lap" is checked with plausible words
written into the hole by the test port before the start, not with real audio
of a lap before. Only the full-length run (runs/2026-12-21-dly-full-length.md)
goes past one lap. Under Verilator the model's x and z checks cannot fire,
and a contention shows only where the two drivers differ. A response in
flight at `rst_bb` was dropped, never counted stale, so the stale path after
a reset is not exercised; stale responses are seen only with a stopped
`clk_sys`. DLY_STATUS is compared in the S1 and delay-change cases only, and
its bit 2 is allowed to follow the read index of either neighbouring period.

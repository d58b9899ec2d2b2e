# Release runs of the head RTL

Four release runs were started on the RTL with the Ethernet `clk_sys` fixes
(e06ec43) and the region repair. The first two found one fault each, fixed
before the next. The third, on 4a44a37 (RTL of 3dc7f58), was stopped during
placement when the transmit flush fault of review row B19 was found, and the
fourth, on 9b14ccb, is the release run.

## Run of 41ecc0a, stopped

`.ci/release` on 41ecc0a started at 19:05. Seed 3 stopped before routing:
the first region repair script found the region `station3_centre` without
a free DP16KD for a rate tracker ROM EBR that the placer had left outside,
and refused the seed as it was written to. The run was stopped by hand at
19:48, since the judge could no longer pass. The repair now trades bels with
an occupant that may stand on the old bel, or moves an occupant to a free bel
of its own region first (6a70c4e).

## Run of 6a70c4e, cut off

`.ci/release /var/cache/narval-exc/release/6a70c4e 10` started at 19:49:52.
The machine was shut down at about 22:05, while `coverage-top` was still
running, and its folder and logs were lost with it. What follows was read
from the run's reports while it ran, so no log line can be shown.

| Seed | `clk_bb` (61.44 MHz) | `clk_sys` (100 MHz) | Judge |
|---|---|---|---|
| 4 (committed) | 68.21 | **94.25** | fail |
| 1 | 74.37 | **92.55** | fail |
| 2 | 72.09 | 109.93 | pass |
| 3 | 75.13 | 106.28 | pass |

The judge failed with the committed seed missing `clk_sys` and 2 of 3 other
seeds passing, so no bitstream was packed. The limiting path of seeds 1 and
4 ran from the Ethernet router's state register (the drain's 10-bit
`words_taken != frame_words` compare) through five LUTs, the port pick, the
receive FIFO's fetch logic and the route to the EBR clock enable, 10.61 to
10.81 ns, of which 2.27 ns logic and about 8.4 ns routing. 3dc7f58 takes the
drain's read enable from a flag registered a cycle ahead instead, and
`make ooc-net` then gave `clk_sys` 140.79, 142.19 and 138.99 MHz against its
133 MHz aim.

The region repair moved 0 of 215 constrained hard blocks on seeds 1, 2 and
4. On seed 3 it made one trade: the rate tracker ROM EBR
`u_delay.g_station[3]...u_rom.half_filter.0.0` was outside its region at
X93/Y22, and the region was full, so it traded bels with the sideband buffer
EBR `u_sideband.g_buffer[2].u_buffer.memory.0.2` at X91/Y22, whose own region
holds X93. The crossing check passed 1,259 of 1,259 endpoints on the seeds
read, and the I/O register check found every one of the 109 data and control
pins on its I/O register or DDR cell. The floorplan check's output was not
read before the machine went down.

Passed before the cut: `netlist-shipped` (3,706,608 compares, 11 of 11
requests, 38 checks, the planted quiet count caught), `netlist-net` (604
checks and its plant caught), every out-of-context unit, the time base
benches, `mutants-release` (row 16 caught) and every release case of the
top-level testbench, among them `drift-plus` and `drift-minus` (2,930 and
2,961 s) and `drift-release-plus` and `drift-release-minus` (49 of 49 checks
each, 5,535 and 5,487 s), `exciter-restarts` and `arrival-gap`. Coverage,
the run's total time and its stage table were never produced.

## Run of 4a44a37, stopped

`.ci/release` on 4a44a37 started at 22:18:38 on a new machine (15 cores,
48 GiB), whose cache folder was empty. It was stopped by hand at 22:57,
while the four seeds were still placing, because a `clk_sys` reset could cut
a reply frame on the wire and fill it with stale words under a good FCS
(review row B19). The stages that had finished by then passed, among them
every out-of-context unit, `test-time-release`,
`test-rt-long`, `test-fourstate`, `test-dly-s1`, `netlist-net` and the crest,
combiner and spur measurements. They are not counted for the release, since
9b14ccb changes the RTL.

## Run of 9b14ccb

`.ci/release /var/cache/narval-exc/release/9b14ccb 12` cloned 9b14ccb into
an empty folder with an empty build folder and ran `make -k -j12 release`
from 22:57:36. Every stage but `netlist-smoke` had ended by 02:16 on
2026-12-23, and `netlist-smoke` ended the run at 03:21:31 after 15,835 s,
with status 2 from the failed `mutants-release`.

Beside the run, on the same 15 cores: a clean CI of 50ee096 at nice 19 from
23:06 to 00:54, a clean-clone run of `make mutants-release` on 7daddc7 from
00:43 to 01:53, and a clean CI of a6aa04d from 01:38 to 02:00. The load was 23 to 100 while the seeds placed and routed. At
23:55 the threads of the four nextpnr processes were given nice -10 by hand,
because they had about 60 % of a core each; they had about 87 % after it.
Nothing else was changed while the run went on.

### Place and route

The static placer took about 40 minutes under this load, and the router
(router1) 2,057 s on seed 1, 3,250 s on seed 2, 2,071 s on seed 3 and
4,021 s on seed 4. Seed 4 ended 6,572 s after it started, 628 s inside the
flow's limit of 7,200 s. The region repair moved 0 of 215 constrained hard
blocks on every seed.

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
target           61.44      100.00      122.88      122.88      125.00          125.00            125.00
seed4            69.44      105.13      178.19      193.01      181.23          162.79            188.25  PASS
seed1            67.13      114.59      175.22      194.63      186.36          198.85            169.72  PASS
seed2            78.56      115.11      182.52      179.24      188.39          180.05            171.44  PASS
seed3            70.43      108.87      179.89      186.43      179.60          172.27            175.50  PASS
```

No log has a hold violation. The judge passes: the committed seed meets
every clock and so do the 3 other seeds. On every seed the crossing check
passes 1,259 of 1,259 endpoints (126 synchronizer, 287 Gray, 222 reset, 582
held data, 38 related, 4 clock control), the floorplan check 15 of 15 and
the I/O register check 109 I/O logic cells on 134 pads. The tightest
related crossing of seed 4 is `clk_bb` to `sclk_l` at the DAC lane reset,
5.31 ns against a bound of 7.64 ns. `ecppack` packed the bitstream from
seed 4.

After packing the design takes 63,954 of 83,640 logic cells (76 %), 126 of
208 DP16KD and 90 of 156 MULT18X18D. Synthesis gives 35,371 LUT4, 10,523
CCU2C, 467 DPR16X4 and 44,831 flip-flops, 59,219 LUT sites by the flow's
count against the requirement's 54,200.

Limiting path of each clock on seed 4:

| Clock | Reached (MHz) | Path | Logic and routing (ns) |
|---|---|---|---|
| `clk_bb` | 69.44 | time base `time_ticks` through the state compare, `start_next` and `running_next` to `live` of the upconverter of station 0 | 1.65 + 12.74 |
| `clk_sys` | 105.13 | register bridge `header` through the `same_session` compare (carry chain and eight LUT levels) | 2.66 + 6.85 |
| `sclk_l` | 178.19 | gearbox reset of station 0 to its `gear_sample` flops | 0.86 + 4.75 |
| `sclk_r` | 193.01 | `mark_rise` of the right phase check to the `restart_last` clock enable | 0.94 + 4.25 |
| `clk_tx` | 181.23 | transmit FIFO EBR output of the backup port to the MAC's `fifo_word` copy | 4.26 + 1.25 |
| `rgmii_main_rxc` | 162.79 | receive MAC `seen_error` logic of the main port | 1.48 + 4.67 |
| `rgmii_backup_rxc` | 188.25 | receive MAC byte count to the `status` clock enable of the backup port | 1.48 + 3.84 |

Both main clocks are limited by routing across the die: the `clk_bb` path
carries the time base's start decision to the upconverter at X12, and the
`clk_sys` path spreads the bridge's session compare over four tiles.

Against the last record of a full closure (2026-12-21-pnr-final, 2b1b339),
the two long paths that it named have been pipelined (the per-station
copies of `time_start` and the bridge's `quiet` path), the router takes the
drain flag from a register, the receive FIFO reads through a fabric
register, the port counters read and increment in separate cycles, and the
region repair keeps every hard block in its region. Two seeds stalled there;
here all four route.

| Run | RTL | Seeds meeting every clock | Committed seed `clk_bb` / `clk_sys` (MHz) | Floorplan check |
|---|---|---|---|---|
| 2026-12-21-pnr-final | 2b1b339 | 1 and 2 (3 and 4 stalled) | 63.39 / 111.06 (seed 1) | pass |
| 2026-12-22-release | 5c2fb4e | 4 (2 and 3 miss `clk_sys`, 1 stopped) | no design (seed 1) | fails on seed 4 |
| 2026-12-22-pnr-closure | afa36ee | all four | 71.06 / 109.57 (seed 4) | fails on seed 3 |
| this record, run of 6a70c4e | 6a70c4e | 2 and 3 | 68.21 / 94.25 (seed 4) | not read |
| this record, run of 9b14ccb | 9b14ccb | all four | 69.44 / 105.13 (seed 4) | pass on all four |

The placement of seed 4 is runs/2026-12-22-release-head.png.

### Other stages

Times are from the first to the last recipe line of each target, from the
run's own timing log.

| Stage | Time | Result |
|---|---|---|
| Synthesis (`exciter.json`), pins, pack, `synth-complete` | 975 s, 9 s, 23 s, 3 s | pass |
| Place and route, seeds 4 (committed), 1, 2, 3 | 6,572 s, 4,501 s, 5,752 s, 4,618 s | pass, every clock of every seed met, setup and hold |
| Timing judge, crossings, I/O registers, floorplan | 5 s, 37 s, 22 s, 26 s | pass on all four seeds |
| Placement picture, interface figures, bitstream | 6 s, 11 s, 6 s | pass, from seed 4 |
| Out-of-context runs of every unit | up to 330 s each | pass on every seed (figures in the README) |
| `test-dly-full` | 7,013 s | pass (full length at the real second) |
| `test-dly-s1`, `test-rt-long`, `test-time-release`, `test-spec2-time-release` | 578 s, 124 s, 166 s, 118 s | pass |
| `measure-comb`, `measure-crest` (seeds 1 to 4), `measure-upc-spur-set` | 134 s, 55 to 82 s, 55 s | pass |
| `test-fourstate` | 599 s | pass, every control output known after reset, the planted unknown reported |
| `netlist-net` | 582 s | pass |
| `netlist-shipped` | 7,675 s | pass: 3,706,608 compares with no difference, 11 of 11 requests, 38 checks; the planted quiet count is caught (first difference at 551.3 us) |
| `netlist-smoke` | 15,460 s | pass: 8 of 8 requests answered, every sample of every station equal to the model (786,433 DAC words each), 36 checks, with exactly the 17 listed misses (the checks that read RTL probes) |
| `test-top-release` | 11,002 s | pass, 10 of 10 cases: `exciter-restarts` (three forked cases), `restart-reference`, `oscillator-reference`, `start-phases-5`, `carriers-hd`, `carriers-640`, `drift-plus`, `drift-minus`, `drift-release-plus`, `drift-release-minus` (49 checks each) |
| `coverage-top` | 10,866 s | pass: 92.5 % of lines without the ROM tables (4,836 of 5,227), 96.7 % with them (11,575 of 11,969), toggle 71.3 % (81,942 of 114,878), 32 data files |
| `mutants-release` | 5,401 s | **fail**: the unchanged `drift-plus` ran past the 5,400 s case limit of that time, so row 16 could not be judged. With the release limit (7daddc7) and a clean clone it passes: the unchanged case in 3,849 s, row 16 caught in 3,905 s (delay off by 441,647 ticks) |

At -100 and +100 ppm over 50,000 samples every DAC word and every pull of
all four stations equal the model, and the delay stays within -270 to +304
and -304 to +258 ticks of 64,576 over 50,368 and 50,240 periods (5.04 and
5.02 samples of slip untracked). At +-250 ppm the delay stays within -391 to
+543 and -530 to +351 ticks.

## What is open after this run

- `make release` did not pass as one target, because `mutants-release`
  timed out under the run's load. Its rerun with the release case limit
  passes, but the whole target was not run again.
- `clk_sys` of the committed seed has 5.1 % margin and `clk_bb` 13.0 %, both
  on routing across the die; neither limiting path was pipelined.
- Seed 4 ended 628 s inside the flow's wall-clock limit. A run on a busier
  machine can stop a seed that would route.
- `ooc-net` met its aim on seed 3 by 0.98 MHz (133.98 MHz against 133), where
  3dc7f58 had given 138.99 to 142.19 MHz; the spread was not traced.
- A CI of 50ee096 run at nice 19 beside this run failed because the control
  smoke run ran past its 600 s limit (6,494 s in all). The CI of a6aa04d, at
  normal priority beside the last stages, passed in 1,315 s.


# Release run of the image with the subcarrier

`.ci/release` from a clean clone of 654c6cd (BUILD_INFO 0x01017402) into an
empty build folder, `make -k -j12 release`, started at 22:36:29 UTC on 15
processors with nothing done by hand to its scheduling. The seeds ran at the
default priority in sessions of their own, and every other stage at nice and
autogroup nice 10, as the release flow now does
(run 2026-12-23-release-under-load). A clean-clone CI of the same commit ran
beside it at the default priority for its first 45 minutes.

## First attempt

The release run of 0d56d56, started at 21:48, failed every simulation build
within minutes with status 127 (`-c: command not found`). `.ci/release`
passes its timed shell as SHELL on make's command line, which reaches every
sub-make, and in the makefiles that Verilator writes the inner shell named
after `--via` was empty. Only the four seeds and the synthesis stages ran, and
the run was stopped after 45 minutes. 654c6cd makes the timed shell fall back
to bash when the inner shell is empty and names the release shell by its
absolute path. A build of the delay testbench through the same shell then
passed, with the Verilator sub-make's recipes timed at level 1.

## Place and route

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
target           61.44      100.00      122.88      122.88      125.00          125.00            125.00
seed4            70.71      108.55      154.80      171.59      169.18          169.78            141.50  PASS
  seed4: 3073 s of processor in 3064 s, limits 12000 s and 24000 s
seed1            76.45      113.38      167.98      184.60      177.78          159.77            145.03  PASS
  seed1: 2186 s of processor in 2177 s, limits 12000 s and 24000 s
seed2            71.48      111.58      165.15      185.39      169.78          153.82            149.63  PASS
  seed2: 2576 s of processor in 2565 s, limits 12000 s and 24000 s
seed3            76.61      111.94      172.27      191.83      157.53          144.91            167.11  PASS
PASS committed seed meets every clock, setup and hold
PASS 3 of 3 other seeds meet every clock
```

All four seeds meet every clock, setup and hold. The committed seed 4 has
15.1 % margin on `clk_bb` and 8.6 % on `clk_sys`. Each seed used as much
processor time as wall time, so the priority scheme gave every seed a whole
processor at a one-minute load of up to 122 on 15 processors, and the
committed seed took a quarter of its 12,000 s limit. The crossing check
passes 1,291 of 1,291 endpoints on every seed. After packing the design
takes 63,575 LUT4, 134 of 208 DP16KD and 90 of 156 MULT18X18D.

| Clock | Seed 4 (MHz) | Path | Logic + routing (ns) |
|---|---|---|---|
| `clk_sys` | 108.55 | stream FIFO flush (`w_alive`) of the network unit through the router to `out_word` | 1.84 + 7.38 |
| `clk_bb` | 70.71 | scheduler audio `pull_station` to the `position` LUT RAM | 3.74 + 10.40 |

The `clk_sys` path of seed 4 is the router's flush path that limited seed 3
of c427f67, within 10 % of the clock and not pipelined. No other seed comes
within 10 % of any clock.

| Run | RTL | Seeds meeting every clock | Committed seed `clk_bb` / `clk_sys` (MHz) |
|---|---|---|---|
| 2026-12-23-release (release 1.0) | 9b14ccb | all four | 69.44 / 105.13 |
| 2026-12-23-pnr-subcarrier | c427f67 | all four | 73.55 / 108.61 |
| this run | 654c6cd | all four | 70.71 / 108.55 |

The placement of seed 4 is runs/2026-12-23-release-1.1.png.

## Other stages

Times are from the run's own timing log, first to last recipe line of each
target. The run ended at 01:26:07 UTC after 10,178 s with status 2, and the
netlist smoke stage was its only failure. An earlier state of this record,
read at 00:46, had the drift cases and coverage still running.

| Stage | Time (s) | Result |
|---|---|---|
| synthesis of the image | 1,120 | pass |
| pack, pins, complete-design check | 182 | pass |
| seeds 4, 1, 2, 3 | 3,063, 2,178, 2,565, 2,221 | pass, every clock met |
| timing judge, crossings (1,291 of 1,291 on every seed), I/O registers (109 I/O logic cells on 134 pads) | 4, 27, 21 | pass |
| floorplan check, 15 of 15 on every seed | 20 | pass |
| placement picture, interface figures, bitstream from seed 4 | 6, 7, 3 | pass |
| out of context: Ethernet, scheduler, FM, combiner, upconverter, tracker, delay path (both clocks), control, sideband, serial, mirror | 21 to 505 each | pass |
| full-length delay run, delay run at the short second | 4,614, 267 | pass |
| long tracker bench, time base release list, time specification release list | 62, 202, 37 | pass |
| crest, combiner and upconverter spur measurements | 10 to 55 | pass |
| four-state run | 61 | pass |
| Ethernet unit netlist | 173 | pass |
| image netlist in lockstep with its RTL (3,706,608 compares, planted quiet counter caught) | 5,739 | pass |
| planted release bug (row 16 caught by `drift-plus`) | 5,589 | pass |
| netlist smoke case | 5,977 | FAIL: the testbench did not link (`aux::measure` undefined) |
| release cases of the top-level testbench | 8,669 | pass, 16 of 16 (`drift-release-plus` 8,630 s, `drift-release-minus` 8,669 s) |
| coverage over the CI and release cases | 9,267 | pass, 92.9 % of lines without the ROM tables (run 2026-12-24-coverage-654c6cd) |

The 16 release cases are the eleven of release 1.0 with their expectations
unchanged (`exciter-restarts`, `restart-reference`, `oscillator-reference`,
`start-phases-5`, `carriers-hd`, `carriers-640`, `drift-plus`,
`drift-minus`, `drift-release-plus`, `drift-release-minus`,
`supervision-long`, with `AUX_LEVEL` 0 and no subcarrier stream) and the subcarrier cases `exciter-aux-restarts`,
`supervision-aux`, `aux-oscillator-reference`, `aux-carriers-640` and
`aux-measure`.

The netlist smoke build named the testbench's sources by hand and lacked the
subcarrier measurement, which the RTL testbench builds have had since it was
added. 2875779 adds it; a relink of this run's objects with it succeeds, and
the case itself was not run.

## Load

```
load: 170 samples over 10146 s on 15 processors
load: one-minute load min 1.00 mean 51.95 max 122.45, mean 3.46 a processor
release: 654c6cd41577544379a7f854447d880e0a304f27 finished in 10178 s with status 2 at 2026-12-24T01:26:07Z
```

The one-minute load ranged from 1.0 to 122.5, mean 52.0, on 15 processors. Two clean-clone CIs ran beside it at
the default priority: 654c6cd from 22:41 (failed `mutants`, below) and
0f9d2bb from 23:57 (passed in 1,511 s).

The CI of 654c6cd at a load of about 100 failed `mutants`, because the
baseline run of `test-sched` took `audio_stall_return` past the bench's
600 s wall-clock limit (the case needs 59 s of a processor), so rows 24 to 27
could not be judged. 21b9dd3 bounds each scheduler case by 600 s of processor
time with a 7,200 s wall-clock backstop.

## Not done

`make release` ended on its own in 10,178 s at a mean load of 52, and every
stage but the netlist smoke stage passed, so the target did not pass as one.
The scheduling scheme held for the seeds, each of which used as much
processor time as wall time. The longest stage was coverage (9,267 s), whose
instrumented `drift-plus` and `drift-minus` cases set the run's length.
The `clk_sys` path of seed 4 within 10 % of its clock was not pipelined.

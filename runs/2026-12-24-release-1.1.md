# Release run of release 1.1

`.ci/release` from a clean clone of 726cedc (BUILD_INFO 0x01017402, the RTL
of 654c6cd) into an empty build folder, `make -k -j12 release`, started at
03:04:14 UTC on 2026-12-24 on 15 processors with nothing done by hand to
its scheduling. It ended at 07:12:15 after 14,881 s with status 0 and
`release: all stages passed`.

```
release: 726cedcc17ecfe88bb3763d42712555efe6d4c52 finished in 14881 s with status 0 at 2026-12-24T07:12:15Z
```

The commits after 654c6cd up to 726cedc change no RTL: they link the
subcarrier measurement into the netlist smoke build (2875779, the only
failure of the release run of 654c6cd), bound each scheduler bench case by
processor time, and add documents and run records.

The seeds ran at the default priority in sessions of their own and every
other stage at nice and autogroup nice 10, as the release flow does. For its
first 108 minutes the machine also ran the release run of 9d854c7 (stopped
at 04:52, run 2026-12-24-sys-paths) and a `make ci` of that RTL at -j7,
then `make growth` twice (7 minutes each) and from 05:57 to 06:22 the
clean-clone CI of fa1d1bc.

## Place and route

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
target           61.44      100.00      122.88      122.88      125.00          125.00            125.00
seed4            70.71      108.55      154.80      171.59      169.18          169.78            141.50  PASS
  seed4: 4472 s of processor in 4501 s, limits 12000 s and 24000 s
seed1            76.45      113.38      167.98      184.60      177.78          159.77            145.03  PASS
  seed1: 3233 s of processor in 3261 s, limits 12000 s and 24000 s
seed2            71.48      111.58      165.15      185.39      169.78          153.82            149.63  PASS
  seed2: 3897 s of processor in 3924 s, limits 12000 s and 24000 s
seed3            76.61      111.94      172.27      191.83      157.53          144.91            167.11  PASS
  seed3: 3153 s of processor in 3178 s, limits 12000 s and 24000 s
PASS committed seed meets every clock, setup and hold
PASS 3 of 3 other seeds meet every clock
```

(The columns of the unused clocks `clk_det`, `eclk_l`, `eclk_r`, `clk_tx90`
and the input clocks, which nextpnr reports without a path, are left out.)

All four seeds meet every clock, setup and hold, with the same figures to
the hundredth of a MHz as the release run of 654c6cd, and the placement
picture of seed 4 is byte for byte that of the earlier run
(runs/2026-12-23-release-1.1.png), so it is not committed again. The
committed seed 4 has 15.1 % margin on `clk_bb` and 8.6 % on `clk_sys`. Its
`clk_sys` path, the network unit's stream FIFO flag `w_alive` through the
router's send decision to `out_word` (1.84 ns logic, 7.38 ns routing), is
the only path of any seed within 10 % of its clock. It is not pipelined
(run 2026-12-24-sys-paths).

Each seed used as much processor time as wall time, but more processor
time than the same seed in the run of 654c6cd (seed 4: 4,472 against
3,073 s) at the higher load, so the processor time of a seed depends on the
load of the machine. The limit of 12,000 s is 2.7 times the largest figure.

On every seed the crossing check passes 1,291 of 1,291 endpoints (128
synchronizer, 317 gray, 222 reset, 582 held data, 38 related, 4 clock
control), the floorplan check 15 of 15 with no hard block outside its
region (the scheduler's 36 EBR in its 56 sites), and the I/O register check
finds all 109 data pins on their I/O logic cells (134 pads, 25 exempt). The
bitstream packs from seed 4 (`ecppack --compress`), and the interface
figures that it generates are those of 654c6cd.

The LPF's clock and pin sections and the pin plan are those of release 1.0:
`git diff 1c95cd4 726cedc -- constraints tools/pins` is empty. The floorplan
script is unchanged too, because the scheduler's region held the 8 EBR of
the subcarrier in its free sites.

## Other stages

Times are from the run's own timing log, first to last recipe line of each
target of the top make.

| Stage | Time (s) | Result |
|---|---|---|
| synthesis of the image | 432 | pass |
| pack, pins, complete-design check | 16, 2, 12 | pass |
| seeds 4, 1, 2, 3 | 4,501, 3,261, 3,924, 3,178 | pass, every clock met |
| timing judge, crossings (1,291 of 1,291 on every seed), I/O registers (109 I/O logic cells on 134 pads) | 22, 161, 105 | pass |
| floorplan check, 15 of 15 on every seed | 103 | pass |
| placement picture, interface figures, bitstream from seed 4 | 34, 35, 21 | pass |
| out of context: Ethernet, scheduler and bridges, FM, combiner, upconverter, tracker, delay path (both clocks), control, sideband, serial, mirror | 40 to 1,751 each | pass |
| full-length delay run, delay run at the short second | 8,631, 785 | pass |
| long tracker bench, time base release list, time specification release list | 421, 1,273, 167 | pass |
| crest measurement on four seeds, combiner and upconverter spur measurements | 86 to 94, 179, 27 | pass |
| four-state run | 459 | pass |
| Ethernet unit netlist (603 network checks, planted fault caught) | 605 | pass |
| image netlist in lockstep with its RTL (3,706,608 compares, planted quiet counter caught; its Verilator build took 10,976 s) | 11,546 | pass |
| planted release bug (row 16 caught by `drift-plus`) | 9,996 | pass |
| netlist smoke case on the short-second netlist (37 checks pass, exactly the 17 listed misses fail; the case itself took 4,304 s) | 14,140 | pass |
| release cases of the top-level testbench | 13,736 | pass, 16 of 16 |
| coverage over the CI and release cases (46 data files) | 12,410 | pass, 92.9 % of lines without the ROM tables |

The longest stages were the netlist smoke stage (its Verilator build of the
gate-level netlist waited and ran for most of the first three hours), the
release cases, whose two 100 ppm drift cases took 13,676 and 13,735 s, and
coverage, whose instrumented
`drift-plus` and `drift-minus` took 12,399 and 12,385 s.

## Release cases

The 16 release cases are the eleven of release 1.0 with their expectations
unchanged and the five subcarrier cases, and every one passes with every
DAC word of the four stations equal to the model:

| Case | Checks | Time (s) |
|---|---|---|
| `drift-release-plus`: +100 ppm over 50,368 periods, delay -270 to +304 ticks of 64,576, 5.04 samples of slip untracked, every pull of every station equal to the model (101,282 to 101,418 each) | 50 | 13,676 |
| `drift-release-minus`: -100 ppm over 50,240 periods, delay -304 to +258 ticks, 5.02 samples untracked | 50 | 13,735 |
| `drift-plus`: +250 ppm over 20,416 periods, delay -391 to +543 ticks, 5.10 samples untracked | 50 | 9,289 |
| `drift-minus`: -250 ppm over 20,288 periods, delay -530 to +351 ticks, 5.07 samples untracked | 50 | 9,239 |
| `exciter-restarts`, `restart-reference`, `oscillator-reference`, `start-phases-5`, `carriers-hd`, `carriers-640`, `supervision-long` | 2 to 66 each | under 8,000 each |
| `exciter-aux-restarts`, `supervision-aux`, `aux-oscillator-reference`, `aux-carriers-640`, `aux-measure` | 2 to 87 each | under 5,400 each |

The delay ranges of the four drift cases are those of the release runs of
9b14ccb and 1c95cd4.

## Coverage

```
coverage: 11943 of 12343 RTL lines hit, 96.8 %
coverage: 5204 of 5601 RTL lines hit without the ROM tables, 92.9 % against a target of 90 %
coverage: 88238 of 122232 RTL toggle points hit, 72.2 %
pass  line coverage of rtl/ without the ROM tables at least 90 %
```

The figures and the unit table equal those of the coverage run of 654c6cd.
Each of the 149 line ranges of this run's `uncovered.txt` was looked up in
the table of run 2026-12-24-coverage-654c6cd, and every one is there (four
of them split over two rows), so that table, with the reason for each
uncovered block of control logic, holds for the release RTL.

## Load

```
load: 248 samples over 14823 s on 15 processors
load: one-minute load min 0.00 mean 62.68 max 163.44, mean 4.18 a processor
```

| Minutes from the start | 0 to 30 | 30 to 60 | 60 to 90 | 90 to 120 | 120 to 150 | 150 to 180 | 180 to 210 | 210 to 248 |
|---|---|---|---|---|---|---|---|---|
| Highest one-minute load | 163.4 | 137.5 | 109.3 | 98.5 | 55.2 | 62.2 | 96.5 | 5.2 |

The load was highest in the first 108 minutes, with the second release run
and a CI beside this one. The seeds still got a whole processor each. The
long simulations at nice 10 got about a fifth of a processor each until the
other release run was stopped, which is why the drift cases took 13,700 s
here against 8,630 s in the run of 654c6cd. The case limit of the release
list and of coverage is 18,000 s of wall time, and the longest case used
13,735 s of it.

## Not checked

The placement picture was not committed again, because it is byte for byte
that of run 2026-12-23-release-1.1. The case limits of the release and of
CI are wall-clock limits, and a heavier load than this run's would take the
drift cases closer to them. The netlist smoke case and the lockstep case
compare the netlist only where their listed checks say so (known issues).

# Station output after a clk_bb restart, cause and fix

The release cases `exciter-restarts` (`reset-bb`, a `clk_bb` reset alone) and
`restart-reference` failed their DAC comparison on station 3 after the
restart, and the pulls of station 0 differed from the model
(runs/2026-12-21-top-restart.md). Both were rerun on the head at the start of
this work (923ddf1) with the same result, then with more probes, and then
with the fix.

## Cause

The testbench was given a record of the pulls, the rate tracker output and
the FM input of every station, not only station 0. On the RTL of 923ddf1 the
`reset-bb` case then showed that stations 0 to 2 equal the model at every
step and that station 3 parts from it at its first pull that meets a packet:

```
pass  pulls of station 0 equal the model: 1624 RTL and 1624 model events, 0 differ
FAIL  pulls of station 3 equal the model: 1700 RTL and 1702 model events, 1459 differ, first event 241: RTL tick 658791056 req 0 ans 1 status 1 stamp 1005:307200, model tick 658791056 req 0 ans 1 status 0 stamp 1004:0
FAIL  rate tracker output of station 3 equals the model: 972 compared, 716 differ, first in period 514817: 0 0 against -1512 -1808
FAIL  audio at the FM input of station 3 equals the model: 971 compared, 675 differ, first at tick 659018178: 0 0 against -1512 -1808
```

The datapath restarts at second 1005 (tick 658,636,800). A tracker without a
stamp pulls once in every period, at tick 643 of the period. The pull trace
of station 3 around its first packet reads:

| Tick | RTL | Model |
|---|---|---|
| 658,791,043 | request | request |
| 658,791,056 | answer, status 1, stamp 1005:307200 | answer, status 0 |
| 658,792,336 | (no request, the tracker holds a stamp) | answer, status 2, sample 0 (62750), stamp 1005:307200 |
| 658,947,208 | answer, status 2, sample 1, stamp 1005:308480 | the same |

The first audio packet of station 3 after the restart had been accepted, and
its pull reader armed, when the pull came, but its payload was still being
written. The reader answers status 1 for every slot that is not complete, so
it took sample 0 as missing although the packet was 119 periods ahead of its
stamp. The model's packet reaches the scheduler a fixed 128 ticks after the
frame's last byte, which is only meant to be right to within the lead, so in
the model the packet was not yet accepted and the pull got status 0. From
then on the RTL tracker held a missing sample where the model held sample 0,
and its state never met the model's again, so the FM input and the DAC words
of station 3 differed to the end of the run.

Nothing in this is special to station 3 or to the restart. Any tracker whose
first pull falls between the claim and the completion of its station's first
packet loses sample 0, at a fresh start too, and which station it hits
depends on where the packets fall against tick 643. Before the delay path,
the FM units took the audio reader's output, which waits for the packet's
start time, so the pull reader was not in use.

The pulls of station 0 differed for another reason. The pull reader keeps its
position in distributed RAM without a reset, so after `rst_bb` an answer with
status 0 carries a stamp from before the reset (1005:523520), where the
model gives 1004:0. The pull interface says that the stamp and data of a
status 0 answer are ignored, so the testbench was wrong to compare them. The
count of 1628 against 1640 events came from the model running 8,192 ticks
past the end of the RTL's record.

## Fix

A pull reader that has just been armed now holds at its first packet while
that packet is being written. A pull in that time answers status 0 and leaves
the position alone. The first pull that finds the slot complete or empty
ends the hold. The RTL (`sched_audio`) and the scheduler model do the same,
and the scheduler specification and the pull status table of the interface
say so. With status 0 the tracker takes sample 0 one period later, and its
state is the same once it has waited for the stamp, so the outcome no longer
depends on the cycle in which the first packet arrives.

The testbench compares the pulls of every station over the same span on both
sides (from the start to tick 600 of the period before the window closes,
where no job pulls), the stamp only with status 1 or 2 and the sample only
with status 2, and it requires the same number of events. It compares the
tracker output and the FM input of every station. The fix was committed as
3a93568.

## Two further faults found on the way

The slot table of the audio buffers has no reset, and its epochs restart at
zero with `rst_bb`. While station time is not running the epochs step once a
cycle, so at the next start they can equal the ones of the old slots. A new
packet that meets its own packet number in such a slot is then taken for a
duplicate, and a station whose first packet meets one stays silent. The table
is now cleared one entry a cycle in the 32 cycles after the reset ends, in
the RTL and the model. A model check resets the scheduler and starts it again
from the same tick, so the epochs repeat. Without the clearing it fails:

```
slot table after a reset
  FAIL no packet after the reset taken for a duplicate
  FAIL every packet after the reset accepted
  FAIL every sample after the reset played
15 passed, 3 failed
```

With it, 18 of 18 pass. The restart cases did not meet this fault, because
their epochs happened to differ.

The model's `DLY_STATUS` [2] compared the read of the period just taken with
the line start, which the verdict had already moved past it, so the bit read
1 for one period after a hole emptied and for one period after the read
reached the line start. The RTL looks at the read of the next period. The
model now does the same (70294a8), its two new checks fail on the old rule
(25 passed, 2 failed), and the testbench compares the bit of every line with
the model five ticks after each verdict.

## Results

| Case | Before (923ddf1) | After |
|---|---|---|
| exciter-restarts (release, `reset-bb`, seed 4) | 35 passed, 4 failed, station 3 no alignment | 49 passed, every DAC word of all four stations equal, delay 8 periods, spread 0.000 (717 s) |
| restart-reference (release, seed 4) | 40 passed, 4 failed, station 3 no alignment | 54 passed, the same (677 s) |
| `reset-bb` with seed 1, as the CI fork would run it | not run | 49 passed, the same (695 s alone) |
| sched unit bench | not rerun | 26 cases pass |
| model tests | 13 pass (test_dly 25, test_sched_model 15 checks) | 13 pass (test_dly 27, test_sched_model 18 checks) |

The final runs used the RTL and testbench of 68015fe (main of 8a62752 with
the slot-table clearing), built once and run side by side. The release case
`restart-reference` ended with:

```
pass  station 3 frequency written back: read 0x194AAAAB status 0
      station 3: aligned, delay 8 + -0.001 periods, 786433 compared, 0 differ
pass  every sample of every station equals the model
pass  pulls of station 3 equal the model: 1702 RTL and 1702 model events, 0 differ
pass  audio at the FM input of station 3 equals the model: 971 compared, 0 differ
pass  DLY_STATUS unwritten bit of the model equals the RTL's: 3884 periods compared, 156 set, 0 differ
pass  four channels aligned within one 122.88 MHz period: spread 0.000 periods
54 passed, 0 failed
```

The CI list ran in groups of at most four forked cases, to keep within five
processes on the shared machine, with the same plusargs as
`tests/cases/top/cases.txt` (load 9 to 20 on 15 cores):

| Cases | Checks passed | Wall time of the group |
|---|---|---|
| smoke, short-frames, bad-fcs, stall-main | 49, 49, 49, 45 | 469 s |
| lost, reset-sys, reset-sclk-l, reset-sclk-r | 45, 48, 46, 46 | 394 s |
| reset-rx-main, reset-rx-backup, oscillator-stop, receive-ppm | 47, 47, 56, 49 | 395 s |
| capture | 50 | 616 s |
| reset-bb (seed 1, as in the CI fork) | 49 | 695 s |
| reset-tx | 46 | 411 s |
| registers | 10 | 33 s |
| start-phases-2, start-phases-3 | 49, 49 | 424 s, 492 s |
| studio-drift | 42 | 404 s |
| drift-ci | 44, delay -391 to +543 ticks from 64,576 over 17,216 periods | 3,285 s |
| harness and its three planted faults | pass, each fault fails its named check | 0 s |

The release cases `start-phases-5` (49 passed), `carriers-hd` and
`carriers-640` (51 passed each) pass on the same build, in 473 to 493 s, and
so do `drift-minus` and `drift-plus` (44 passed each, 4,262 and 4,276 s at a
load near 40), with the delay within -530 to +351 and -391 to +543 ticks of
its nominal and the pulls of every station equal to the model.

`oscillator-stop` compares the status bit through its holes: 3,680 periods,
516 set, 0 differ.

`reset-bb` was added to the common fork of CI in 4814daa and taken out again
before landing. A restart waits four PPS edges, so the case runs to PPS time
9.9 against 5.8 for the other forked cases, and alone it took 695 s against
469 s for a fork of four standard cases at the same load. That was below
`drift-ci` when it was measured, but main has since moved `drift-ci` to the
release, and the common fork now sets the length of CI with synthesis, so
`reset-bb` would make CI about half as long again. CI instead has the
scheduler model check `first pull while the first packet is written`, which
fails without the hold (18 passed, 2 failed), and compares the pulls of every
station in every top-level case.

The new comparisons were seen to fail. The per-station pull, tracker and FM
input checks failed on station 3 with the RTL of 923ddf1 (lines above). A
testbench built with the delay-line model of 923ddf1 failed the status
comparison in `smoke` (seed 2), once per station where the read reaches the
line start:

```
FAIL  DLY_STATUS unwritten bit of the model equals the RTL's: 3680 periods compared, 160 set, 4 differ, first at station 0 period 512552: RTL 0, model 1
48 passed, 1 failed
```

The scheduler was synthesized alone again (2,647 LUT4, 118 DPR16X4, 610
CCU2C, 1,853 FF, 28 DP16KD, which is 2,883 LUTs counting each DPR16X4 as
two, against 2,906 before) and placed out of context at 82 MHz. Seed 1
reached 79.3 MHz and missed the aim.

The critical path of seed 1 runs from `station` through the audio reader's
position RAM, the adder that forms the next packet number, the slot table
read of the entry step and `next_full` to `next_s`, 3.15 ns of logic and
9.46 ns of routing. Neither change touches that path, and the audio reader's
output is not used at the top level, but the path was already within 3 % of
the aim at seed 3. The position RAM now keeps the next packet number beside
the current one, so the entry step reads the slot table without the adder.
The change leaves every cycle as it was (scheduler unit bench 26 cases, RTL
against the model in every cycle), and all three seeds meet the aim again:

| Seed | Before (sched-ooc record) | With the pull rule and the clearing | With the next packet number kept |
|---|---|---|---|
| 1 | 94.6 MHz | 79.3 MHz | 94.0 MHz |
| 2 | 91.2 MHz | 88.8 MHz | 94.2 MHz |
| 3 | 84.6 MHz | 84.5 MHz | 91.1 MHz |

The scheduler then takes 2,896 LUTs (each DPR16X4 counted as two) against
2,906 before. On this RTL the release cases `exciter-restarts` (49 passed,
950 s) and `restart-reference` (54 passed, 938 s, load near 44) again match
the model on every DAC word of all four stations; the CI list and the other
release cases above ran on 68015fe, before this change. The status comparison
then also fails a period that has a verdict but no status from the RTL. With
that, `smoke` (seed 2, 49 passed) and `reset-bb` (seed 1, 49 passed) ran once
more:

```
pass  DLY_STATUS unwritten bit of the model equals the RTL's: 3884 periods compared, 156 set, 0 differ, 0 without an RTL status
```

After the merge of main at c389939 (netlist, place-and-route and `clk_sys`
settings work), both release rows ran once more with `run_cases.py` on the
committed list: `exciter-restarts` 49 passed (757 s) and `restart-reference`
54 passed (760 s).

## What failed or went unchecked

- The two 100 ppm drift cases of the release were not run with these
  changes, nor `make test-top` or `make test-top-release` as one target.
- The fork of all 14 CI cases was not run as one row, so its time is the
  estimate above.
- No top-level case meets old slots whose epochs repeat, so the slot-table
  clearing is checked only in the model and the scheduler unit bench.
- The model still takes each stream packet 128 ticks after its frame ends.
  A build with a probe on the scheduler's stream input (not committed)
  found the RTL taking the last word of a packet 84 to 89 ticks before or
  60 to 100 ticks after the model, in `smoke` (seed 2) and in `reset-bb`
  (seed 4). A tracker's first pull that falls in that gap would now only
  move its first sample by one period, but the pull comparison of that
  station would fail. No run met it.
- The full place and route, the netlist run, line coverage and the planted-bug table
  were not rerun; no planted row lies in the changed lines.

# Audio return in aux-oscillator-reference

`aux-oscillator-reference` equalled the model in every DAC word and probe but
failed "audio back after clk_sys returns" for stations 0 and 2, with 195
samples against the 435 of `oscillator-reference`. Stations 1 and 3 read 315
in both cases.

## Cause

The behaviour is what the specification asks for, and the RTL is not at
fault. The case picks the return of the oscillator as the first time from
8.6 s with no frame on either port 60 us before it and 200 us after it, and
every frame that ends before the return plus 100 us is lost, because the PHYs
are held in reset with `rst_sys`. The subcarrier frames on both ports fill
the wire, so the quiet time moved 0.80 ms later (the kept window holds
753,296 DAC words against 655,360). The host sends audio packets 4292 and
4293 of stations 0 and 2 together, since the in-order rule of the host
holds 4293 back to the send of 4292, and both fell inside that 0.80 ms. The
first audio packet of those stations after the outage was therefore 4294,
two packets later, and by the lost-state and audio placement rules of the
stream scheduler it became the anchor and the reader waited for its stamp.
Stations 1 and 3 start at 4293 in both cases.

No audio packet of any station was judged late, early or malformed after the
return, and the silence count played no part. Lines from a build with a
print of every audio verdict (not committed), time in fs, `ev` the counter
pulse (000001 accepted):

```
oscillator-reference
DBG audio t=82446516927083 fs st=0 ev=000001 seq=4292 stamp=1005.614400 now=1005.412457 lost=1101
DBG audio t=82526546223958 fs st=2 ev=000001 seq=4292 stamp=1005.614400 now=1005.417374 lost=1100
aux-oscillator-reference
DBG audio t=83876871744792 fs st=0 ev=000001 seq=4294 stamp=1006.266240 now=1005.500338 lost=0101
DBG audio t=87021435546875 fs st=2 ev=000001 seq=4294 stamp=1006.266240 now=1006.38180 lost=0000
```

In the subcarrier case 4292 and 4293 of stations 0 and 2 reach the scheduler
in no form, and the first packet taken has a lead of 421,262 ticks.

## Fix

The check kept a fixed count of 200 samples, which depends on where the
return falls among the host's sends. It now takes the first audio frame of
the station that ends after the outage window from the wire, with its stamp
P. The tracker lifts its gain once its history holds 16 good samples, with
its output 7.5 samples behind the newest, so the first sound reaches the FM
input at P + 9,600 + 12,800 + 1,280 x 40 + 576 ticks. The check requires no
sound before that tick, sound in every period from it to the end, and at
least 100 such periods. The derivation is in the comment of the check, and
the verification chapter states it in the row of the case. The traffic of
the case is unchanged.

## Results

Commands: `make tb-exciter` with Verilator at `-j 3`, then
`python3 tests/top/run_cases.py --cases tests/cases/top/release.txt --logs
LOGS --jobs 2 --timeout 18000 --binary exciter=build/tb/exciter/Vtb --only
aux-oscillator-reference oscillator-reference`, RTL and model of 248cc98 and the
testbench of ae5c83b.
The old check ran in the build with the verdict print.

| Case | Check of 248cc98 (more than 200 samples) | Check from the first packet |
| --- | --- | --- |
| `oscillator-reference` | 66 passed, 0 failed in 416 s; 435, 315, 435, 315 | 66 passed, 0 failed in 392 s; packets 4292, 4293, 4292, 4293, heard in 435, 315, 435, 315 of 435, 315, 435, 315 periods |
| `aux-oscillator-reference` | 85 passed, 2 failed in 408 s; 195, 315, 195, 315 | 87 passed, 0 failed in 384 s; packets 4294, 4293, 4294, 4293, heard in 195, 315, 195, 315 of 195, 315, 195, 315 periods |

```
pass  station 0 audio back after clk_sys returns from its first packet: packet 4294 stamped 659558400, 195 samples not zero from tick 659632576, 0 zero after it, 0 not zero before
pass  station 1 audio back after clk_sys returns from its first packet: packet 4293 stamped 659404800, 315 samples not zero from tick 659478976, 0 zero after it, 0 not zero before
```

A first try without the 7.5 samples of the tracker found the first sound
exactly 9,602 ticks after the tick it expected in every station of both
cases, so all eight checks failed there by 7 periods.

The check was seen to fail on a bad input. A copy of the testbench that
ends the outage window 1 ms early (the return of `oscillator-reference`),
built into its own folder, expects packet 4292 for stations 0 and 2 in
`aux-oscillator-reference`, and it stands for a design that drops the first
two packets after the return:

```
FAIL  station 0 audio back after clk_sys returns from its first packet: packet 4292 stamped 659251200, 195 samples not zero from tick 659325376, 240 zero after it, 0 not zero before
FAIL  station 2 audio back after clk_sys returns from its first packet: packet 4292 stamped 659251200, 195 samples not zero from tick 659325376, 240 zero after it, 0 not zero before
85 passed, 2 failed
```

Stations 1 and 3 pass in that run, since their first packet is 4293 either
way.

## Not run

Only these two cases ran on the new check, which no other case uses. The CI
list and the other release cases were not run, and the check was not run on
a seed other than 4.

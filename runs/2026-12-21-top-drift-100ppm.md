# Top-level drift cases at +-100 ppm

The release cases `drift-release-plus` and `drift-release-minus` run the
studio clock 100 ppm fast and slow for 50,000 samples at the FM input, with
`DLY_DELAY` 40 on every station. They ran for the first time on the
testbench and RTL of 68015fe (restart fixes in, sched out-of-context fix
a075b33 not yet), two side by side, with `tests/top/run_cases.py --only`:

```
pass  drift-release-plus: 44 passed, 0 failed, exit 0, 9778 s
FAIL  drift-release-minus: 42 passed, 2 failed, exit 1, 9904 s
```

Both hold the studio delay within one 48 kHz sample, and every DAC word of
all four stations equals the model with delay 8 periods and spread 0.000:

| Case | Delay from the nominal 64,576 ticks | Periods measured | Slip untracked | Pulls | Tracker output and FM input |
|---|---|---|---|---|---|
| plus | -270 to +304 ticks | 50,112 | 5.01 samples | equal on all four stations | equal, 50,613 each |
| minus | -304 to +258 ticks | 49,984 | 5.00 samples | station 2 differs | equal, 50,613 each |

## Failures of the minus case

```
FAIL  pulls of station 2 equal the model: 101014 RTL and 101016 model events, 100855 differ, first event 159:
      RTL tick 656117132 req 0 ans 1 status 2 stamp 1001:229464, model tick 656117132 req 0 ans 1 status 0 stamp 1001:229464
FAIL  delay measured over the drift length: 49984 periods measured, 5.00 samples of slip without tracking
```

The first is the gap listed in the README known issues as the arrival of
stream packets in the model: the model takes a stream packet 128 ticks after
the end of its frame, while the RTL scheduler takes it up to about 100 ticks
from there. Here the RTL had the first packet of station 2 complete at its
first pull and answered a sample, while the model answered none and gave
the sample one period later. Every later pull is then one event apart. As
the specification of the pull rule says, the tracker state does not change,
and the tracker output, the FM input and the DAC words of station 2 equal
the model. The case stays in the release list as a miss that must fail
this check, until the model takes packets at the RTL's tick.

The second is a fault of the case set-up. With the studio 100 ppm slow, 1,200
ms of simulation hold 782 audio blocks, 49,984 periods, which is 16 short of
the 50,000 that the case asks for. The case now runs 1,210 ms (about 50,460
periods).

## Not run

The minus case with the longer window was not run again (about 2.75 hours
here), so the length check of the new setting has no run. Neither case ran
on the RTL of the head, whose scheduler change keeps every cycle, as its
unit bench shows.

# Subcarrier at the top level

The scheduler's subcarrier outputs (`aux_valid`, `aux_i`, `aux_q` of
`sched_top`) now drive the FM units of `exciter_top` in place of the zero
tie, and the chain model hands the scheduler model's subcarrier samples to
its FM units in the ticks in which the scheduler presents them, with the
audio of the same period. The top-level testbench gained the subcarrier
cases of the verification chapter, a probe of the subcarrier at every FM
input, a probe of the fields that each FM unit samples (so that registers
written on air reach the model in the right composite sample), a probe of
station 0's oscillator index, records of the composite, frequency word and
output, and the measurement functions of `tests/top/aux_measure.cpp`.

## What was run

| Command | Result | Time |
|---|---|---|
| `make test-top TB_JOBS=4` on 9a0ccde, before the merge | 11 of 11 cases pass | 22 min 6 s (load average about 37 on 15 cores) |
| `make test-aux-measure` | 9 of 9 pass: a clean record meets every target, six planted lines and a short record each fail their own figure and no other | 0.2 s |
| `make tb-exciter` after the merge and the integration | builds | 1 min 28 s |
| `make docs-check` | passes after two comments of the FM synthesis check were reworded (they named the known issues as a list) | |

Lines from the baseline:

    pass  exciter: 16 passed, 0 failed, exit 0, 1250 s
    pass  reset-tx: 52 passed, 0 failed, exit 0, 728 s
    pass  studio-drift: 48 passed, 0 failed, exit 0, 539 s
    11 passed, 0 failed

## What was not run

The scheduler side of the subcarrier reached main about an hour before
this record was closed, and the merge, the integration and the testbench
build took most of it. When the record was written, the CI list on the
integrated design (`make test-top TB_JOBS=4`) and a direct run of
`aux-air` and `aux-faults` had been started. Their results were added when
they finished, and the rest stands as known misses:

| Item | Status |
|---|---|
| CI list with `AUX_LEVEL` 0 and no subcarrier stream, bit identity with release 1.0 | 13 of 13 pass with unchanged expectations on the integrated design (build of e89bc03), 34 min 8 s with the load of other runs. `exciter` 16 of 16 in 2,025 s, `supervision` 1,169 s, `arrival-gap` 761 s, `studio-drift` 711 s, `start-phases-3` 618 s, `start-phases-2` 610 s, `reset-tx` 554 s |
| aux-air, aux-faults (forked run, about 10 min) | every DAC word of the four stations equal to the model, every register read back clamped, counters equal to what was sent (aux-faults: accepted 28, late 4, early 3, duplicate 25, malformed 3, empty 4). Each failed the subcarrier check at the FM inputs on its count alone (1,126 RTL against 1,133 model samples, 0 differ), because the model runs past the end of the simulation. 62ddc28 counts only up to the RTL's last period and has not been run again |
| aux-stall-switch, aux-lost-return, aux-reset-bb, aux-oscillator-reference, aux-carriers-640, aux-measure | not run |
| Subcarrier targets measured from the RTL's records (level, mirror, image at fc - 48 kHz, image at 240 kHz - (fc + B), spurs, peak deviation) | not measured, no figure |
| Host traffic with the subcarrier at 640 carriers, measured at the top level | not measured. The specification's arithmetic gives 4.79 % of a port |
| Release list | no release case was run |

For that reason every subcarrier case is in the release list
(`tests/cases/top/release.txt`) and none is in the CI list yet. The two
compact cases, aux-air and aux-faults, are meant to join the forked
`exciter` line of the CI list once they have passed and been timed.

## Choices that a run must confirm

The on-air writes reach the model through the probe of `aux_level_slot` and
`aux_freq_slot`. Each change is given to the composite sample whose start
lies nearest to it, which assumes that the FM unit samples its fields within
128 ticks of tick 256c. The counter check judges each copy 140 ticks after
its frame and fails rather than guess when an event lies within 300 ticks
of a bound. The forked cases send the subcarrier with leads of 20,480 to
61,440 ticks, so their streams start soon after the fork.

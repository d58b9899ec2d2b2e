# Release under load without a hand on the scheduling

## Cause

In the release run of 1c95cd4 the committed seed 4 ended 7,046 s after it
started, 154 s inside the flow's wall-clock limit of that time (7,200 s),
and only because its nextpnr threads were given nice -10 by hand and the
other busy stages were stopped for 317 s (runs/2026-12-23-release.md). Two
effects stack up there. The kernel's automatic session groups give every
session an equal share of the processor, and the four seeds shared make's
session with every stage that starts no session of its own, so they had
about 67 % of a core each at a load of about 30. The router was also slower
at a full core, 4,837 s against 4,021 s for the same work in the run of
9b14ccb, which that record puts down to the memory system. A wall-clock
limit counts both, so a run left alone could fail the committed seed on
the load of the machine alone.

## Fix

08e92d7 changes three things.

- Each seed runs through `flow/pnr_seed.sh` in a session of its own, under
  `prlimit --cpu=12000:12060 --core=0` inside `timeout 24000`. The script
  writes the seed's status and its processor and wall time (`usage`), and
  the timing judge names the limit that ended a seed and fails it.
- In `make release` every recipe but synthesis, pins, packing and the seeds
  runs through `flow/stage_share.sh`, which puts it in a new session at
  autogroup nice 10 and nice 10. `.ci/release` passes the same shell
  through its timed shell. The top-level case runner already lowers its
  case sessions to autogroup nice 10 (b2ec8bd), and it is the only script
  of the release that starts sessions. No negative nice value is used.
- `.ci/release` samples `/proc/loadavg` every 60 s into `load.txt` beside
  `processors.txt` and prints the minimum, mean and maximum one-minute load
  at the end (`.ci/load_summary.py`).

## Derivation of the limits

No record holds a seed's processor time, so the processor limit is taken
from the largest time that the run of 1c95cd4 allows for seed 4. Router1 is
single-threaded and had a full core, so its 4,837 s are processor time. The
static placer took at most 1,032 s of wall time on seeds that had one to two
cores while placing (runs/2026-12-22-pnr-closure.md), so it used at most
2,064 s. The other steps took the remaining 1,177 s of the seed's 7,046 s on
one thread. That gives 8,078 s, and half again is 12,117 s, rounded to
12,000 s. The router's growth under load is already in that figure.

The static placer runs a pool of eight threads, and the limit counts all of
them. On the flow's demo (`taskset -c 13,14`, one seed) the processor time
hardly depends on the thread count:

| nextpnr option | Wall | User | System |
|---|---|---|---|
| default (eight threads) | 10.51 s | 11.38 s | 0.78 s |
| `--threads 1` | 12.12 s | 11.63 s | 0.36 s |
| `--threads 8` | 10.53 s | 11.65 s | 0.54 s |

The wall-clock backstop of 24,000 s is twice the processor limit, so it ends
only a seed that had less than half a core on average. The longest release
run so far took 16,891 s.

| | Before (1c95cd4) | After (08e92d7) |
|---|---|---|
| Seed limit | 10,800 s of wall time (7,200 s in that run) | 12,000 s of processor time, 24,000 s wall backstop |
| Seed session | make's, shared with every stage that has no session | one each, autogroup nice 0 |
| Other release stages | make's session at nice 0, cases at autogroup nice 10 | own sessions at nice 10 and autogroup nice 10 |
| Seed over a limit | status 124, judged as "missing report.json" | status 124 or 152, judged with the limit named |
| Machine load | one figure at the start | sampled every 60 s, summarized at the end |

## What was shown

`taskset -c 13,14 make flow-selftest` on 08e92d7 passed 26 of 26 steps in
79 s. Two of them route the demo under limits that it cannot meet (it needs
about 12 s of processor):

```
PASS timing with a seed over its processor limit refused: seed2: nextpnr exit status 152, stopped by the processor-time limit of 2 s
PASS timing with a seed over its wall-clock bound refused: seed2: nextpnr exit status 124, stopped by the wall-clock bound of 3 s
```

A copy of the judge that drops the limit's name fails the processor-limit
step, because the judge's output then ends in `missing .../report.json`.

A probe makefile run with `SHELL='$(RELEASE_SHELL)'` and once through
`.ci/timed-shell ... --via $(RELEASE_SHELL) --` gave these lines, with the
recipe's exit status passed back and timed:

```
probe-low: nice  10 session  8998 make session 21985 /autogroup-25 nice 10
probe-full: nice   0 session 21985 make session 21985 /autogroup-12 nice 0
```

SIGTERM to make ended a lowered stage's `sleep 40` with its session, and
make reported status 143. `.ci/load_summary.py` passed a two-sample file and
failed an unreadable line, an empty file and a missing file. `make
flow-settings` passed 5 of 5 and `make docs-check` passed.

## What was not run

No full release and no place and route of the image were run, so neither
limit nor the priority scheme has been seen on the full design, and no
seed's processor time has been measured yet. The next release records it
in each seed's `usage` and in the judge's summary, and the limits should be
derived again from those figures. The whole of `make ci` and `.ci/run` were
not run. `.ci/release` itself was not run, only its timed shell and the load
summary. The seeds are in sessions of their own and an interrupt from the
terminal does not reach them, so they end at their limits if make is
interrupted; that was not tried on a seed.

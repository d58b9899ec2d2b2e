# Re-arm of the time base without a new label

## Cause

After a re-arm the time base searches again, and it labels the first edge of
the search with the label of the last accepted edge plus the whole seconds
counted since then (`status_edge_seconds + edge_gap`). The gap counter
(`since_ticks`, `since_seconds`) was restarted only by edges taken in the
search, while `status_edge_seconds` also moved on every good edge of the
running flywheel. The two therefore disagreed once the time base had run for
a while. In the rearm case of the independent time bench (PPS moved by 100
ticks at second 4, re-arm at 9.5) the new start came at second 13 with S0 315
where the label of second 0 (300) gives 313.

```
time: start at 1734.8 us, PPS second 13, S0 315, parity 1, free run 0
xfail rearm.rearm_start_label S0 315 at second 13
xfail rearm.second_labels 2 of 9 tick zeros
```

## Fix

A good edge of the flywheel now restarts the gap counter together with the
edge label. The gap counter stops at 255 s, so an edge that comes 255 s or
more after the last labelled one takes the clk_sys keeper's count instead.
The keeper already labels the first edge after a `clk_bb` reset or a loss of
the reference.

The new bench case `rearm_late` removes the PPS for 258 s, brings it back
moved by 100 ticks, and re-arms. With only the first part of the fix it fails:

```
time: start at 33483.3 us, PPS second 267, S0 562, parity 1, free run 0
FAIL rearm_late.rearm_late_start_label S0 562 at second 267, expected 567
```

With the keeper fallback it passes with S0 567 at second 267.

## Results

| Check | Before | After |
|---|---|---|
| `make test-spec2-time`, time cases | 857 passed, 2 expected failures | 861 passed, no expected failure |
| rearm, seed 1 | S0 315 at second 13 | S0 313 at second 13 |
| rearm_late, seed 3 (new) | S0 562 at second 267 | S0 567 at second 267, 28 passed |
| planted fault of the time bench | caught | caught |
| `make test-time` (unit bench, seeds 1 to 3) | not rerun | 25 passed, 0 failed |

The rearm_late case simulates 34 ms and took 129 s of wall time on a loaded
machine, so it runs in the release list of the time bench and not in CI.

## Not checked

The time base was not timed out of context after the change. It adds a
reset of the gap counter on the good-edge path and one compare of
`since_seconds` in front of the label mux. A re-arm during free-run with
edges that never became good was not simulated.

# Subcarrier slot table after a clk_bb reset, planted row 24

Planted row 24 sets the default of `update_en` in `sched_aux` to 1, so the
subcarrier slot table is written back in every cycle and the scrub after
`rst_bb` never runs. Slots stored before a reset then survive it, and the
slot epochs, which restart at zero, can make them current again. No
scheduler case showed it, and the row was a listed miss.

## Why a reset alone plays nothing after it

A case with `reset_bb` alone ran in the `make test-sched` bench on c427f67
(`Vsched_bench reset_only.txt`, station 0 audio 0 to 15, subcarrier 2 to 24,
`reset_bb 18.5 296`, counters read through `expect` lines):

```
FAIL expect aux_accepted: got 0, want -1
FAIL expect aux_late: got 11, want -1
FAIL expect aux_played: got 514, want -1
```

Every one of the 11 subcarrier packets after the reset was late, and the 514
samples in their place all came before it. The bench drives `time_running`
from the case's start and stops only, so time keeps running through a
`clk_bb` reset and no `time_start` follows. `rst_bb` clears the reader's
`ready`, which only the seed after a `time_start` sets again, and the
judgement takes a subcarrier packet as late while `ready` is low. In the image
the time base stops with `rst_bb` and the datapath starts again with
`time_start` (specification, time base), so the case must put a `stop` over
the reset.

Two more things decide whether the fault can show:

- While the time base is stopped, every station counts as entering the lost
  state in each cycle, so the slot epochs step once per stopped cycle. A slot
  from before the reset looks current only when the stopped cycles between
  the end of the reset and the restart equal, modulo 16, those before the
  first start (199,992 in this bench, so 8).
- With the short second of 655,360 ticks, a stamp two seconds ahead saturates
  the lead and the packet is early, so the stored packets must be sent in the
  second before the one in which they are presented.

## Case

`tests/cases/sched/aux_reset_bb.txt` stores subcarrier packets 8 to 12 (the
bench's numbering, 13 to 17 absolute) of station 0 ahead of time, stops the
time base at 18.5 ms and resets `clk_bb` in the same cycle for 296 cycles.
The time base starts again at second 3 after 173,784 more stopped cycles
(8 modulo 16). Audio returns, and packets 8 and 9 are sent again with a lead
of 300 us and 10 to 16 with 5 ms. Every cycle compares the subcarrier
outputs, `aux_missing` and all counters with the model, and the case expects
9 accepted subcarrier packets, no duplicate and 1,652 samples in their grid
place (1,018 after the restart, the grid samples 1,560 to 2,624 less 47
ramp samples).

## Results

`make test-sched` on 71ffa1a, pinned to two cores (`taskset -c 13,14 make
test-sched SCHED_JOBS=2`), with the build: 33 passed, 0 failed, 149 s
(127 s on c427f67 for 32 cases in the same way). The new case takes 4.1 s of
a processor.

Row 24 was planted by hand in a copy of 71ffa1a (`git archive`, line 81 of
`rtl/sched/sched_aux.sv`) and `make test-sched` run on it the same way:

```
  FAIL aux_missing at tick 1978379: rtl 0x0, model 0x1
  FAIL counter at tick 1978379: rtl 0x70000, model 0x1
  FAIL counter at tick 1978379: rtl 0xa0001, model 0x0
sched: case aux_reset_bb FAILED (exit 1, last line '124985 passed, 2778081 failed', ...)
32 passed, 1 failed
```

The first copy sent again after the restart is counted in `AUX_DUPLICATE`
instead of `AUX_ACCEPTED` and does not arm the reader. The old slot holds the
same samples, so the played samples are equal and only the counters and
`aux_missing` show the fault.

`tools/mutate/run.py` has no option to run one row, so it ran in a throwaway
clone of c4fc15f whose table was cut to rows 24 to 27 and committed there
(the script needs three active rows and a committed table):
`taskset -c 13,14 python3 tools/mutate/run.py --table tests/cases/mutants/table.csv --work ... --netlist /dev/null --jobs 2`,
8 min 36 s.

```
PASS baseline make:test-sched on the unchanged tree
PASS row 24 caught by make:test-sched: rtl/sched/sched_aux.sv:81 update_en = 1'b1;
PASS row 25 caught by make:test-sched: rtl/sched/sched_aux.sv:298 seeding  <= 1'b0;
PASS row 26 caught by make:test-sched: rtl/sched/sched_aux.sv:327 ...
PASS row 27 caught by make:test-sched: rtl/sched/sched_aux.sv:325 ...
5 passed, 0 failed
```

The new case fails on rows 25, 26 and 27 as well. Its reset length was then
varied on the RTL and on the row 24 build:

| Reset cycles | Stopped cycles mod 16 | RTL | Row 24 |
| --- | --- | --- | --- |
| 295 | 9 | pass | pass |
| 296 | 8 | pass | fail, 2,778,081 checks |
| 297 | 7 | pass | pass |
| 300 | 4 | pass | pass |
| 312 | 8 | pass | fail, 2,778,081 checks |

| Row 24 | Before | After |
| --- | --- | --- |
| `make test-sched` on the planted copy | 32 of 32 pass, missed | 32 of 33 pass, caught by `aux_reset_bb` |
| Status in the table | missed | active |

## Not run and limits

The full `make mutants` and `make ci` were not run. Only rows 24 to 27 went
through `tools/mutate/run.py`.

The case catches row 24 only while the epoch counts agree, which holds for
one reset length in 16. A change to its timing or to the bench's 200,000
cycles before the first start can make it pass on row 24 again, and `make
mutants` then fails on row 24.

In the image the time base starts again only after it has found the PPS
again, seconds after the reset, and packets stored before the reset are then
behind the reader unless the new start carries an earlier second. The case
tests the table clearing by the scheduler's own rules with a restart one
short second later, and it does not show a sequence that the image's timing
makes likely. The audio table has the top-level release case `slot-epochs`,
and no top-level case does the same for the subcarrier table.

The `expect` lines read the model's counters, not the RTL's, so on row 24
the case still prints `aux_duplicate = 0 as expected`. It fails through the
comparison in every cycle. This was left as it is.

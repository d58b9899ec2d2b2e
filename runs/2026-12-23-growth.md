# Unit growth of release 1.1 in the synthesized image

The requirements allow the later release to grow each existing unit by less
than a tenth. Until now only the FM unit and `sched_top` had been measured,
each out of context, and the station registers, the register fabric and the
network unit were not measured at all. `make growth` (`flow/growth.py`)
now synthesizes the RTL of release 1.0 (1c95cd4, exported with `git archive`)
and the RTL of the working tree side by side with `flow/synth.tcl`. It keeps
every instance below `exciter_top` whole. `flow/synth.tcl` gained an optional
`FLOW_KEEP` list for this purpose, which elaborates with `read_slang
--keep-hierarchy` and sets `keep_hierarchy` on the listed modules. Without
`FLOW_KEEP` the script runs as before.

## Result

`make growth` on 9c2450c (RTL of c427f67), Yosys 0.69, both syntheses at
once on two cores:

```
growth: release: synthesis ended with status 0 after 214 s
growth: now: synthesis ended with status 0 after 222 s
growth: release 1c95cd4: LUT4 36,469, LUT sites 60,385, CCU2C 10,530, FF 45,276, EBR 126, MULT 90
growth: now 9c2450c: LUT4 39,796, LUT sites 65,058, CCU2C 11,059, FF 47,593, EBR 134, MULT 90
growth: 27 units, 1 new, 4 over a tenth: g_station[*].u_fm, g_station[*].u_regs, u_reg_fabric, u_scheduler
growth: table written to doc/spec/growth_table.inc after 227 s
```

The file was then moved to `doc/spec/tables/unit_growth.rst`, where the make
target now writes it. Its figures are the same as those of the first full
run on c427f67, so the synthesis is repeatable.

| Unit | LUT sites, 1.0 | LUT sites, now | Growth | FF, 1.0 to now | EBR | Verdict |
|---|---|---|---|---|---|---|
| `u_scheduler` | 4,546 | 6,058 | +33.3 % | 1,858 to 2,518 | 28 to 36 | over |
| `g_station[*].u_fm`, four copies | 10,864 | 12,891 | +18.7 % | 5,656 to 6,620 | 12 | over |
| `g_station[*].u_regs`, four copies | 1,124 | 1,620 | +44.1 % | 816 to 1,008 | 0 | over |
| `u_reg_fabric` | 368 | 465 | +26.4 % | 108 to 110 | 0 | over |
| `u_net` | 5,028 | 5,210 | +3.6 % | 3,355 to 3,515 | 12 | under |
| `u_delay` (RTL unchanged) | 10,418 | 10,392 | -0.2 % | 7,211 | 8 | under |
| `u_serial` | none | 388 | new | 339 | 0 | not judged |

The register fabric grows because of its eighth target, the serial block,
not because of the subcarrier. The breakdown of the scheduler and FM unit
comes from `make growth-detail`, which keeps the instances below those two
units whole as well. In that run `sched_aux` takes 1,185 LUT sites, 480 FF
and 8 EBR, and `sched_stream` and `sched_top` itself add 180 and 204 LUT
sites. The FM composite path grows by 419 and the modulator by 126 LUT sites
per copy. The specification gives the arithmetic of each unit.

## Boundary cost and noise

A flattened synthesis of c427f67 with the unchanged script (`FLOW_KEEP`
unset, 315 s) gives 63,603 LUT sites, and the release run of 1c95cd4 gave
59,219. The kept boundaries therefore add 1,455 and 1,166 LUT sites (2.3 %
and 2.0 %). Units with unchanged RTL move by up to 26 LUT4 (`u_delay`) and
1 CCU2C (`u_sideband`) between the two trees. Copies of one unit also differ
by a few LUT4 (station 0 of the FM unit has 2,027 LUT4, the others 2,032), so
the table gives the sum over the copies.

## Failures on the way

The first `make growth` failed after synthesis with `unit
exciter_top.u_clock_core has no LUT4, TRELLIS_FF or TRELLIS_IO line`. The
clock core holds only PLLs and clock dividers, so the check now refuses only
a unit that holds no cell at all. The first `make growth-detail` failed on
`unit exciter_top.g_station[0].u_fm still holds fm_coef_rom$...`, because
the nested-module check did not accept the kept parts. After that fix it
failed on `unit u_scheduler.u_aux is not in the release`, because parts were
held to the rule for new units. Parts may now come and go, and units may not.
The detail figures above come from a second full `make growth-detail` on
5bff95f with the committed generator (syntheses 210 s and 239 s, 244 s in
all), which gave the same counts as the first.

## Bad inputs

`make growth-selftest` copies the RTL and statistics of the last run and
breaks them. The generator must exit with status 1 and name the fault:

```
growth-selftest: scheduler missing in the release ok (exit 1, 'growth: FAILED, release: unit exciter_top.u_scheduler (sched_top$exciter_top.u_scheduler) missing from the synthesis statistics')
growth-selftest: count that is no number ok (exit 1, 'growth: FAILED, now: count LUT4 of exciter_top.g_station[1].u_fm is '12a', not a number')
growth-selftest: units not adding up ok (exit 1, 'growth: FAILED, now: LUT4 adds up to 39797 over the units, the design has 39796')
growth-selftest: cut statistics ok (exit 1, 'growth: FAILED, now: cannot read build/growth-selftest/now/utilization.json: Expecting ',' delimiter: line 159 column 2 (char 5000)')
8 passed, 0 failed
```

The other cases are a unit without counts, a new unit that is not listed
with `--new`, a listed unit that is not new, and the unchanged copy, which
must pass.

## Not run

No place and route and no out-of-context timing were run, so the table says
nothing about clock margins. The self-test was not run against a generator
with a check removed. Noise was measured only as the difference between the
two trees, not over several runs of one tree. The `make growth-detail` table
is not committed, because its extra boundaries change the counts of the two
units it details. The RTL of the register bridge and time base that is being
pipelined at the time of writing was not included.

## Release 1.1 RTL

`make growth` on b4d94bd, whose RTL is that of 654c6cd and of the release
commit 726cedc, both syntheses at once on two cores beside the release run
of 726cedc:

```
growth: release: synthesis ended with status 0 after 395 s
growth: now: synthesis ended with status 0 after 436 s
growth: release 1c95cd4: LUT4 36,469, LUT sites 60,385, CCU2C 10,530, FF 45,276, EBR 126, MULT 90
growth: now b4d94bd: LUT4 39,920, LUT sites 65,164, CCU2C 11,050, FF 47,656, EBR 134, MULT 90
growth: 27 units, 1 new, 4 over a tenth: g_station[*].u_fm, g_station[*].u_regs, u_reg_fabric, u_scheduler
```

Against the table of 5b705ae only the network unit moved beyond the noise,
from 5,233 to 5,271 LUT sites (+4.8 % against release 1.0) and from 3,515
to 3,538 FF, with the framer's registered lengths and FCS residue of
0d56d56. The scheduler, FM unit, station registers and register fabric have
the figures of 5b705ae, and the same four units stay over a tenth.

# Independent bench of the scheduler with the subcarrier

The scheduler bench of `tests/spec2/sched` now judges subcarrier packets
(type 6) from the specification's auxiliary subcarrier section, the stream
scheduler section and the host link document. The bench gained a model of
the eight subcarrier slots of each station, the judgement by stamp and by w5,
and the reader with its seed, gain ramp and arming. `spec2_sched_top` brings
out `aux_valid`, `aux_i` and `aux_q`, and every presented I and Q sample is
compared with the model. The scheduler's subcarrier RTL (`sched_aux.sv`),
its unit bench and the cycle model were not read. The existing cases and
their checks are unchanged, and only the new cases apply the subcarrier
rules.

## Cases

| Case | What it drives | Checks of its own |
| --- | --- | --- |
| `aux_play` | Start at second 1 (reader seeded at packet 4, sample 33), packets 6 to 24 on both ports with the port that sends first alternating and different data per port, packet 14 missing, RDS keeping the station out of the lost state | every sample with the ramp down and back up, first copy wins (18 accepted, 18 duplicates), `STATUS` bit 4 high in packet 14 and low in packet 16, `AUX_EMPTY` 3 (packets 5, 14 and 25), at least three packets that straddle a second of 655,360 ticks played |
| `aux_seed` | Start at second 3 (reader at packet 12, sample 97), packet 12 late by w5, packet 13 judged 28,700 ticks before its time | every sample, 13 plays from sample 0 and 12 never does |
| `aux_verdicts` | 16 packets judged while the reader is in packet 10: late by stamp (lead 1,500), late by w5 (0, -1 and 2^31 ahead), early by stamp (lead 1,100,000), early by w5 (8 and 2^31 - 1 ahead), w5 7 ahead with a stamp that disagrees, length 125, length field 127, ticks beyond the second, cut after 8 words, unknown by station, site and type 7, lead 2,600, and copies on the backup port | six `AUX_` counters and six general counters read back and compared with the model and with the hand count |
| `aux_lost` | RDS stops at 3.0 M ticks and comes back at 4.38 M while the subcarrier keeps flowing, packets 12 and 33 missing | station lost at 3.56 M and still at 4.37 M, all 562 samples between 3.65 M and 4.37 M zero, playback resumes, `AUX_EMPTY` 3 |
| `aux_arming` | Station 3 with RDS only, station 0 with packets 6 to 15, a gap of 6 packets, then 22 to 30 without 24 | `AUX_EMPTY` 5 (5, 16, 17, 21, 24), `STATUS` bit 4 high in packet 16, low after the disarm and never high on station 3 |

Each case also checks `aux_valid` at every period and only at N mod 1280 =
640, the model against the hand count of the case, and that no missing
packet is looked up inside the disarm window of 1 ms, where the documents
allow either outcome.

## Results

`make test-spec2-sched` on ae59a48 from a clean checkout took 185 s of wall
time with its four builds (107 s with one build before the subcarrier cases),
and 124 s with the four benches rebuilt in the worktree. The subcarrier list
runs alone in 29 s, side by side with the existing lists, which take longer.

```
xfail aux_verdicts.aux_counter_accepted 16, expected 15
run.sh: sched_aux: 139 passed, 0 failed
run.sh: sched_aux_plant_late: planted fault caught (3 checks failed)
run.sh: sched_aux_plant_window: planted fault caught (3 checks failed)
run.sh: sched_aux_plant_lost: planted fault caught (3 checks failed)
411 passed, 0 failed
```

## Planted faults

Three copies of `sched_stream.sv` are made by sed in the build folder, and
the target fails unless the bench fails on each.

| Copy | Checks that fail |
| --- | --- |
| subcarrier late limit 1,024 ticks | `aux_matches_reader` (83 of 8,000 samples), `aux_counter_late` 3 for 4, `aux_counter_duplicate` 6 for 5 |
| no w5 window on the early side | `aux_matches_reader` (173 samples), `aux_counter_early` 1 for 3, `aux_counter_duplicate` 6 for 5 |
| accepted subcarrier packet taken as port activity | `lost_by_stall_plus_one`, `lost_with_only_subcarrier`, `muted_while_lost` (562 of 562 samples not zero) |

A copy of the bench with seven faults in its own expectations (no arming in
the `AUX_EMPTY` rule, the seed one sample later, the `STATUS` bits inverted,
no ticks rule, type 6 counted in the general counters, samples taken at 641)
failed 36 checks, among them every `status_`, `general_counter_` and
`aux_counter_empty` check, `aux_every_period`, `aux_at_640` and
`bench_model_empty`. The checks `bench_seed_position`,
`bench_straddling_played`, `bench_ramp_exercised`, `bench_w5_plays_own_slot`,
`bench_resumed_after_lost`, `bench_empty_unambiguous` and
`general_counter_unknown` check the stimulus and were not seen to fail.

## Disagreement

A subcarrier packet cut short after its header counts in `AUX_ACCEPTED` as
well as in `AUX_MALFORMED`. `AUX_ACCEPTED` reads 16 against 15, and 15
against 15 in a copy of the case without the cut packet. The judgement order
gives a cut packet the single verdict malformed, and the counter table says
that `AUX_ACCEPTED` counts accepted packets. The check stays in the case list
as `xfail aux_verdicts.aux_counter_accepted`. Whether the general `ACCEPTED`
counter does the same for a cut audio or carrier packet was not checked.

## Questions on the documents

1. `aux_valid`, `aux_i` and `aux_q` of `sched_top` are not in the port table
   of the interface document, and the `AUX_` counters and `STATUS` bit 4 are
   not in its register table. The bench reads them like the audio outputs.
2. The reader's lookup at sample 0 while the station is lost: steps 1 and 2
   look up the slot whatever the state and read only when not lost, but the
   lost rule says that the reader takes no packet. Does a packet found
   complete while lost play its remaining samples after the station
   returns? The bench says yes, and the RTL agrees in `aux_lost`.
3. Does leaving the lost state disarm the reader, and does a packet accepted
   while lost arm it? The cases are built so that both readings give the
   same counts.
4. The judgement time of a type 6 packet (the cycles after the descriptor)
   is not given, and the lead depends on it. The bench takes 8 cycles and
   keeps 400 ticks from every limit.
5. After a start, packet q0 can never be accepted, because (p - q) is 0, so
   the first 120 - k0 samples are always silent. Is that intended, and is
   `STATUS` bit 4 high during them? The bench reads no `STATUS` then.
6. The first copy of a packet wins "complete or being written", but the
   scheduler takes one packet at a time from one stream FIFO, so a copy
   cannot arrive while the first is written. Only the complete case is
   tested.

## Not checked

The router's handling of type 6 (the network bench was not extended), a
`rst_bb` or time-base stop in the middle of a subcarrier stream, the 16-bit
wrap of the counters and stations other than those named above. The
`malformed` case of this bench still sends type 6 as its unknown type, which
under release 1.1 is a subcarrier packet of length 185 and so malformed. That
case does not read the counters, so its checks are unaffected.

## Cut subcarrier packet

The one expected failure of the first run, `aux_verdicts.aux_counter_accepted`
(16 against 15), came from the bench, not the RTL. The scheduler chapter
(section on malformed packets) states that an accepted packet that is cut is
counted as accepted and as malformed, and the subcarrier judgement changes only
the rules of the table, not that count. The bench judged a cut subcarrier
packet malformed before reading its header. It now judges a packet cut after
its header by the header, counts the cut as malformed as well, and for an
accepted copy leaves the slot empty and arms the reader, as the header
verdict does in the RTL. The hand count of `aux_verdicts` goes from 15 to 16
accepted, and the three `xfail` lines are gone.

| Run (`make test-spec2-sched`, RTL of c427f67) | Checks | Listed misses | Planted faults caught |
|---|---|---|---|
| before | 411 passed, 1 expected failure | 1 | 4 of 4 |
| after | 412 passed, 0 failed | 0 | 4 of 4 |

The run took 95 s beside a place and route and six top-level cases.

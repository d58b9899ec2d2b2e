# Stall and loss at the top level

The scheduler counts its stall time in milliseconds of 61,440 ticks, while the
top-level testbench runs with a short second of 10.67 ms. `lost` is quiet for
4.3 ms and `stall-main` ends about when the stall time has passed, so before
this change neither the backup switch nor the lost state was reached at the
top level. The supervision cases keep a port quiet for longer than the stall
time and judge the outcome from the scheduler's `STATUS` register, probes of
`station_lost`, `active_port`, `concealing` and the readers, the pulls, the
audio at the FM input, the sideband samples at the combiner input and the DAC
words, every DAC word compared with the model.

Two things had to be found first. After the start every station takes its
stream from the backup port (`STATUS` 0x06060606), because the backup copy of
its first packet reaches the scheduler first, so a stall of main alone
switches nothing; the stall cases therefore silence the backup first. And at
4.8 s, where the other cases act, station 0 was still waiting for its first
packet and the sidebands had not reached their level, so these cases act from
5.3 s and fork from 45 ms. A first run of `lost-return` also differed from the
model on every DAC from the lost state on, because the model's millisecond
count started with the model; the fix of the stale-anchor record makes the
model take the RTL's phase.

## Results

Every case on de5a8d1 with the cases of this change, seed 1, PPS 4.0 ns.

| Case | Stimulus | Result |
| --- | --- | --- |
| `stall-switch` (CI) | backup quiet 12.3 ms from 5.3 s, then main quiet 13.3 ms | 66 passed. Every station moves to main 10.464 to 10.731 ms after its last backup packet and back to the backup 10.150 to 10.704 ms after its last main packet, once each, and stays there. `STATUS` 0x06060606, 0x04040404, 0x06060606, 0x06060606. No station lost or concealing, 1,408 of 1,408 pulls of each station answered with their sample |
| `stall-main-30` (release) | backup quiet 12.3 ms, then main quiet 29.9 ms | 66 passed, the same moves and reads |
| `lost-return` (CI) | both ports quiet 15.5 ms | 64 passed. Lost 10.431 to 10.728 ms after the last packet, for 5.4 to 8.7 ms. 668,846 to 1,068,638 DAC words while lost, at most 20 of them zero. Audio at the FM input zero in every sample from 3 ms after the entry (214 to 370 samples), back by the end. Sideband energy falls from half its level to zero in 1.65 to 2.00 ms, reaches zero between 2.64 ms before and 0.25 ms after the entry, and is back by the end |
| `audio-stall` (CI), `audio-return` (release) | audio of station 2 quiet 14.9 ms and 50.1 ms | 57 passed each (stale-anchor record) |

The whole CI list of the top level (`make test-top TB_JOBS=3`, 12 cases) passed
in 1,305 s at nice 19 with little other load: every existing case with the same
check counts as in the CI of 5eb49d8, each of the 16 forks of `exciter` with
the same summary, and `supervision` in 502 s beside `exciter` (576 s). The
release line `supervision-long` took 851 s alone.

## Planted faults

One run of the three CI cases with
`+plant=switch,lostlate,mute,ramp,reader,conceal,pullstatus`, which corrupts the
records after the simulation, failed every check of these cases that a plant
aims at:

```
FAIL  station 0 moves to the backup port once, after the stall time and within 20 ms: 0 moves
FAIL  station 0 never lost or concealing through both stalls
FAIL  every pull of station 0 answered with its sample: 1407 samples, 1 missing or without a stream
FAIL  station 0 lost between the stall time and a millisecond more after its last packet: lost 12.556 ms after its last packet
FAIL  station 0 audio muted while lost and back afterwards: 0 of 48 samples zero before, 0 of 222 while lost
FAIL  station 0 sidebands ramp off by the lost state and return: ... from half energy to zero in 0.021 ms
FAIL  station 2 readers stop after the stall time and start again with the audio: 0 stops, 0 starts
FAIL  case stall-switch: 45 passed, 21 failed
FAIL  case lost-return: 44 passed, 20 failed
FAIL  case audio-stall: 44 passed, 13 failed
```

## Not run

CI was not run from a clean clone with these cases, so its total time is not
measured. The supervision line ran beside the other lines without lengthening
`test-top` on this machine, but under the load of synthesis it may; the CI
time record gives 1,022 s for `exciter` under that load. The cases were not run
under coverage or on the netlist (their probes are RTL signals).

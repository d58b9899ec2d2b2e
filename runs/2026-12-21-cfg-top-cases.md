# Top-level reset cases with the configuration mirror

`make test-top TB_TIMEOUT=3000` and `make test-top-release` ran on the RTL of
commit bd7aa7e with the cases of b899de5. The reset cases now read registers
of known value right after each reset, and `reset-bb` and
`restart-reference` write no register after the restart.

## Cause and fix

Every host-written station, numerology and scheduler register sits on
`clk_bb` and returned to its reset value on every `rst_bb`. The release cases
`reset-bb` and `restart-reference` passed only because the host wrote its
configuration again 0.3 s after the reset. The configuration mirror (its
section of the specification) now writes the registers back, and the host
sends nothing after the reset. The read right after the reset used to accept
any value, so it could not fail on what it read. Each reset case now names
the value and status of every read in that request.

```
pass  access right after the clk_bb reset ends, 0x10C0 status 1: read 0x00000000 status 1
pass  station 0 frequency written back: read 0x164AAAAB status 0
pass  numerology prefix written back: read 0x00000070 status 0
      station 0: aligned, delay 8 + -0.035 periods, 786432 compared, 0 differ
pass  station 3 frequency written back: read 0x194AAAAB status 0        (restart-reference)
pass  access right after the clk_sys reset ends, 0x10C0 status 0: read 0x164AAAAB status 0
pass  access right after the rxc_main reset ends, 0x0230 status 0: read 0x00000000 status 0
```

| Case | Before (9405a6e, host rewrites) | After (no host write after the restart) |
|---|---|---|
| reset-bb (release) | 28 passed | 31 passed, every word of all four DACs equal, delay 8 periods |
| restart-reference (release) | 23 passed | 25 passed, every word equal, delay 8 periods |
| start-phases-5 (release) | 31 passed | 31 passed |
| exciter fork, 12 cases (CI) | all pass | all pass, reset-sys 30, reset-sclk-l and -r 28, reset-rx-main and -backup 29 checks |
| registers, start-phases-2 and -3, studio-drift (CI) | pass | pass |
| reset-tx (CI, listed miss) | fails `every register request answered` | the same, and its read right after the reset gets no reply |

## Check seen to fail

A copy of the cases with the `reset-sclk-l` probe expecting 0x164AAAAB + 1
was built in a separate folder and run alone:

```
FAIL  access right after the sclk_l reset ends, 0x10C0 status 0: read 0x164AAAAB status 0
27 passed, 1 failed
```

## What failed or went unchecked

The first CI run at the default `TB_TIMEOUT` of 600 s timed out on five cases
(exciter, reset-tx, start-phases-2 and -3, studio-drift) at a load average
near 38 on 15 cores. With 3,000 s they took 997 to 1,057 s and passed. The
release cases took 785 s and 1,544 s. No case writes a label while `clk_bb` is
down and the keeper is empty (design review row C1), and no case resets
`clk_bb` while the oscillator is stopped (row C2).

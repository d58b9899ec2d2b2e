# Specification benches

These benches check the RTL of each unit against the specification and the
interface document alone. They do not link the C++ model. Where a document
gives the arithmetic bit for bit, the bench computes the expected samples
itself and compares every one. Where it gives only a level, a phase or a
timing, the bench measures that figure on the RTL output.

## Running

You run one unit with its make target, or all of them through `make ci`.

| Target | Top | Builds | Cases | Checks |
|---|---|---|---|---|
| `test-spec-upc` | `upc_upconverter` | short and image second | 36 and 5 | 260 |
| `test-spec-sbg` | `sbg_top` | short and image second | 21 and 4 | 174 |
| `test-spec-fm` | `fm_modulator` | short and image second, planted copy | 36, 6 and 4 | 214 |
| `test-spec-comb` | `comb_combiner` | short and image second | 21 and 3 | 108 |
| `test-spec-common` | `spec_common_top` | one | 11 | 110 |

Each bench prints every case and check as it runs and ends with
`N passed, N failed`. `tests/spec/run.sh` adds up the benches of a target,
kills a bench after `SPEC_TIMEOUT` seconds (150 by default) and counts a
missing bench, a crash, a time-out or a missing tally as a failure. Logs are
written to `build/ver/logs/<unit>/`.

To run a single case, you call the bench with the case file and the case
name, for example
`build/ver/upc_short/Vupc_upconverter tests/cases/spec/upc_short.txt restart`.

## Case files

The cases are in `tests/cases/spec/`, one line each:

    case NAME key=value key=value ...

A `#` starts a comment. A bench refuses a line that does not start with
`case` and a key that it does not read, so a misspelt setting cannot pass
silently. Two keys have the same meaning in every bench:

| Key | Meaning |
|---|---|
| `expect=fail` | the case carries a planted fault (`plant=...`) and passes only if at least one check fails |
| `xfail=CHECK,...` | checks that the RTL is known to miss; each must fail, and a listed check that passes counts as a failure so that the list is kept current |

Every bench holds at least one planted case, so each CI run shows that its
checks can fail.

## What is compared

| Unit | Exact against the documents | Measured |
|---|---|---|
| Upconverter | every DAC sample, status flags, clip count | gain error, image rejection, largest spur |
| Sideband generator | every carrier read (cycle, station, symbol, position), symbol buffer through its own transform, register rules | stream samples against a double resampler built from the stated prototype |
| FM | valid phase, carrier at zero composite, every carrier sample with the subcarrier (from the table listings), RDS block read ticks, FIFO level and underruns | pilot level and phase, deviation, audio latency, pre-emphasis gain |
| Combiner | every output sample, gain, clip count and loop status | |
| Shared blocks | FIFO order and capacity, handshake, RAM, synchronizer and reset release edges | |

The sideband generator resampler uses a prototype that the specification
describes but does not list. The bench builds it in double precision and
allows 1.5 LSB plus 2^-15 of the summed tap magnitudes for each sample, which
is four times the worst rounding of 16 coefficients to Q2.16.

The FM subcarrier cases (`kind=aux`) read the coefficient and tone listings
of the specification from `doc/spec/tables/` when they run, so you must start
the bench from the top of the checkout. A missing listing fails the `tables`
check. A case with a restart leaves the idle ticks between the stop and the
next start unsimulated, because the unit sees only `time_start` and
`time_start_seconds` and no tick count while it is stopped. The planted copy
of the FM unit is the RTL with `fm_modulator` renamed under a wrapper
(`tests/spec/fm/plant_aux_q.sv`) that negates `aux_q`, and both of its
subcarrier cases must fail.

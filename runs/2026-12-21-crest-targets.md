# Crest and sideband error-ratio targets from the model chain

This run fixed the peak-reduction and sideband MER targets of the crest
control from the project's own bit-exact models of the uncrested sum. It
replaces the first measurement in `runs/2026-12-21-comb-crest.md`, which used
a stand-in signal. The tool is `model/tools/crest_targets.cpp`. `make -j4
measure-crest` runs seeds 1 to 4 with 1,000 symbols each (2.79 million samples
at 960 kS/s, about 100 s), and `make measure-crest-quick` runs seed 1 with 400
symbols at the default threshold only (about 10 s).

## Cause

The stand-in sidebands were QPSK OFDM built in double precision directly at
960 kS/s, on 380 carriers of a 2,640-sample grid, with a prefix and no window.
They did not pass through the sideband generator model, its HD numerology, its
IFFT rounding, window or resampler. The two targets had to be fixed again from
the real chain.

## Set-up

Station 0 of the chain is built from the models at the short second, started at
second 1. The FM model runs with its register defaults (carrier at 0.5 of full
scale) and a stereo program of 12 tones a channel with RDS. The sideband
generator model is loaded from `tests/cases/numerology_hd.txt` and reads QPSK
carriers from the host packet generator (`PacketGenerator::carrier`, +-0x5A82
in Q1.15). Its own resampler gives the 960 kS/s stream. At unit digital gain
the HD set lands at -14.92 dBc. The combiner runs with the level loop off and
the digital gain fixed at the value that meets the sideband target (0.5574,
1.1122 and 1.7627 for -20, -14 and -10 dBc). The first three symbols after the
start are skipped.

The MER is read on the carriers. The digital part of the combiner output
(output minus the FM input) is resampled back to the OFDM grid by a 96-tap
Kaiser-windowed sinc in double precision, and a 2,048-point FFT is taken over
offsets 112 to 2,159 of each symbol. One complex gain per sideband is fitted
to the sent carriers, and the residual is the error. The demodulator alone
reaches 117.8 dB on ideal carriers.

## Report lines

```
crest_targets: 534 carriers (267 lower, 267 upper), prefix 112, ratio 3969/5120, symbols 6 to 1005
crest_targets: 2792934 samples at 960 kS/s, 2786395 measured
crest_targets: carrier rms 0.5000 of full scale, sidebands at unit gain -14.92 dBc
crest_targets: demodulator on ideal carriers 117.8 dB, kernel DC error 3.7e-06
crest_targets:     dBc     gain threshold  PAPR@1e-4    clipped   MER low    MER up  crest lo  crest up
crest_targets:  -14.00   1.1122       off       3.55     0.000%      70.7      70.8     exact     exact
crest_targets:  -14.00   1.1122    0.7000       2.75     0.277%      42.8      42.8      42.8      42.8
crest_targets:  -10.00   1.7627       off       4.95     0.000%      70.4      70.5      81.8      81.8
crest_targets:  -10.00   1.7627    0.7000       2.56     4.531%      28.4      28.4      28.4      28.4
measure-crest-seed-4: pass at -14 dBc MER 42.6 dB and 42.6 dB against 42.0
measure-crest: seeds 1 2 3 4 passed
```

## Before and after

Figures at the default threshold of 0.70 (0xB333). The model chain column
gives the range over seeds 1 to 4.

| Quantity | Stand-in | Model chain |
|---|---|---|
| PAPR at 1e-4 without crest control, -20, -14, -10 dBc | 2.00, 3.52, 4.91 dB | 2.00 to 2.01, 3.54 to 3.55, 4.93 to 4.95 dB |
| PAPR at 1e-4, crest on, -20, -14, -10 dBc | 2.00, 2.75, 2.56 dB | 2.00 to 2.01, 2.75, 2.56 dB |
| Clipped samples, -14 and -10 dBc | 0.28 %, 4.5 % | 0.28 %, 4.5 % |
| MER, -14 dBc | 44.2 dB | 42.6 to 42.8 dB |
| MER, -10 dBc | 27.9 dB | 28.3 to 28.4 dB |
| MER at threshold 0.65, -14 and -10 dBc | 33.1, 22.2 dB | 32.6 to 32.7, 23.8 to 23.9 dB |
| MER without clipping | exact (crest error only) | 70.7 dB (against the sent carriers) |

The peak figures agree with the stand-in. The MER at -14 dBc is 1.4 to 1.6 dB
lower, and at -10 dBc it is 0.4 dB higher. The cause of these differences was
not isolated. Both sidebands measure the same within 0.1 dB.

## Targets

The targets were set just inside the worst of the four seeds at the default
threshold.

| Sidebands | PAPR at 1e-4 | MER of each sideband |
|---|---|---|
| -20 dBc | at most 2.1 dB | at least 70 dB |
| -14 dBc | at most 2.8 dB | at least 42 dB |
| -10 dBc | at most 2.6 dB | at least 28 dB |

The stand-in targets asked for at least 43 dB at -14 dBc. The default
threshold misses that figure on every seed (42.6 to 42.8 dB), so the -14 dBc
MER target is 1 dB below the stand-in figure. A threshold of 0xB400 (0.7031)
meets all four stand-in figures on seed 1, with almost no margin on the peaks:

```
crest_targets:  -14.00   1.1122    0.7031       2.79     0.243%      43.5      43.5      43.5      43.5
crest_targets:  -10.00   1.7627    0.7031       2.59     4.271%      28.7      28.7      28.7      28.7
```

The default threshold was not changed by this run.

## Checks shown to fail

- `crest_targets --quick --threshold 0.75` fails both peak targets (3.35 dB at
  -14 dBc, 3.12 dB at -10 dBc) and ends with 6 passed, 2 failed.
- `crest_targets --quick --threshold 0.65` fails the MER target at all three
  levels (67.5, 32.7 and 23.8 dB) and ends with 5 passed, 3 failed.
- A copy of the tool with the stream index one baseband sample late reads
  14.6 dB on ideal carriers and on every level, and ends with 4 passed,
  4 failed.
- `make measure-crest-quick CREST_NUMEROLOGY=tests/cases/absent.txt` and
  `make measure-crest-seed-1 CREST_SYMBOLS=4` stop with an error line and
  fail.
- The first version of `measure-crest` declared its seed targets phony with a
  pattern rule. Make skips implicit rules for phony targets, so it reported
  all four seeds passed in 37 s without running any. The seed targets now use
  a static pattern rule.

## Not checked

The level loop was off, so gain steps of the loop inside a symbol are not in
these figures. Only station 0 was measured. The RTL was not run, because the
combiner bench already compares it with the model sample for sample. The
spectrum of the clip error outside the sidebands was not compared with an
emission mask, and the upconverter was not in the chain. Only the short
second and start second 1 were used. At 1e-4, each seed has about 280 samples
above the reported point.

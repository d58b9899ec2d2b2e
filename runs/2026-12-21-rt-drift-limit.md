# Rate tracker: drift limit

This run set the studio-clock range that the rate tracker's specification
states as its limit. `make measure-rt` had measured the delay loop at -100,
-20, 0, +20 and +100 ppm only, and a top-level case at 100 ppm needs 40,000
samples before an untracked path is four samples off. The drift list of
`model/tools/rt_measure.cpp` was widened, and the tool now takes other drifts
on its command line (`build/model/bin/rt_measure -500 500`) without changing
what `make measure-rt` checks.

## Cause and choice

Every target of the tracker holds to +-275 ppm and fails from +-300 ppm on.
The first target to fail is the delay error after 0.5 s (below 0.02 sample).
The stamps inside a packet are nominal, so at an offset x the stamp steps by
153,600 x ticks at each packet start (77 ticks at 500 ppm), and the loop
passes part of that sawtooth into the output position. The residual grows in
proportion to the offset, 0.0069 sample per 100 ppm. At +-400 ppm the error
at full gain after acquisition also passes 0.5 sample. This is the loop as
designed and not a fault of `rt_tracker`, so the RTL stays as it is and the
stated limit is reduced instead of the targets.

The stated limit is +-250 ppm. At +275 ppm the binding figure is 0.0198
sample, 1 % under its target, and 250 ppm keeps a tenth of margin on it.
`make measure-rt` checks -250, -100, -20, 0, +20, +100 and +250 ppm.

With the limit at 250 ppm, an untracked path slips one sample in 4,000, so
four samples take 16,000 samples and five take 20,000 samples (25.6 M
`clk_bb` cycles, 39 short seconds).

## Report lines

```
rt_measure:      ppm   full (s) settle (s)        worst  after 0.5 s      ratio
rt_measure:     -500     0.0021     0.2238       0.6083       0.0338   -500.016
rt_measure:     -400     0.0021     0.2162       0.4972       0.0276   -399.945
rt_measure:     -300     0.0021     0.2062       0.4520       0.0201   -300.027
rt_measure:     -275     0.0021     0.2036       0.4520       0.0187   -275.008
rt_measure:     +275     0.0021     0.1335       0.4663       0.0198    275.008
rt_measure:     +300     0.0021     0.1411       0.4706       0.0214    299.996
rt_measure:     +400     0.0021     0.1661       0.5337       0.0281    400.008
rt_measure:     +500     0.0021     0.1836       0.6270       0.0347    500.031
rt_measure: delay within 0.5 sample at every output at full gain         FAILED
rt_measure: delay within 0.02 sample after 0.5 s                         FAILED
```

`make measure-rt` at the stated range:

```
rt_measure:     -250     0.0021     0.1988       0.4520       0.0167   -250.012
rt_measure:     -100     0.0021     0.1711       0.4520       0.0069   -100.000
rt_measure:      -20     0.0021     0.1264       0.4520       0.0027    -20.012
rt_measure:       +0     0.0021     0.0386       0.4520       0.0008      0.000
rt_measure:      +20     0.0021     0.0420       0.4520       0.0030     19.996
rt_measure:     +100     0.0021     0.0619       0.4520       0.0082     99.980
rt_measure:     +250     0.0021     0.1236       0.4632       0.0181    250.012
7 passed, 0 failed
```

## Results

| Quantity | Target | +-100 ppm (before) | +-250 ppm (stated) | +-500 ppm |
|---|---|---|---|---|
| Worst delay error at full gain | below 0.5 sample | 0.452 | 0.463 | 0.627 (fails) |
| Worst delay error after 0.5 s | below 0.02 sample | 0.0082 | 0.0181 | 0.0347 (fails) |
| Full gain after the first sample | within 20 ms | 2.1 ms | 2.1 ms | 2.1 ms |
| Settling to 0.1 sample | within 0.25 s | 171 ms | 199 ms | 224 ms |
| RT_RATIO at 10 s | within 1 ppm | 0.02 ppm | 0.02 ppm | 0.03 ppm |

The figures at +-100 ppm are the same as in `runs/2026-12-21-rt-targets.md`,
also after the tracker model's job was split into its pull count, its pulls
and its output for the chain model.

## Not checked

Only fixed offsets were run, in steps of 25 to 100 ppm, each for 10 s of
audio. A studio clock that wanders, and jitter on the packet stamps, were not
run. The RTL bench (`make test-rt-unit`) still runs at +-100 and +-20 ppm.

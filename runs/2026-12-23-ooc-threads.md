# Out-of-context runs on one nextpnr thread

The clean-clone CI of 7e2957d failed `ooc-common` at a load of 25 to 40 on
15 cores. Seed 3 of `async_fifo` reached 166.00 MHz on `wclk` against its aim
of 167 MHz. The synthesized netlist was the same file as in the CI of
5eb49d8 (same MD5), where seed 3 reached 180.73 MHz, and `rtl/common` had not
changed. The two logs part at the static placer's first step:

```
5eb49d8  Info: initial density penalty: 0.019150
7e2957d  Info: initial density penalty: 0.035157
```

So the threaded start of the static placer gave another placement on the
same input. The shared out-of-context script now runs nextpnr with
`--threads 1`. Each unit already routes its seeds side by side, so the
machine stays busy.

| Run | Seed 1 `wclk` | Seed 2 `wclk` | Seed 3 `wclk` |
| --- | --- | --- | --- |
| CI of 5eb49d8, default threads | 177.68 | 169.98 | 180.73 |
| CI of 7e2957d, default threads, loaded | 177.68 | 169.98 | 166.00 (fail) |
| `--threads 1`, twice by hand on the 7e2957d netlist (seed 3) | | | 180.73, 180.73 |
| `make ooc-common` with `--threads 1` | 177.68 | 169.98 | 180.73 |

The other out-of-context units share the script and were not run again with
one thread. The full place and route of the image is unchanged.

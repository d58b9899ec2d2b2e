# Top-level cases with 534 and 640 carriers

The top-level testbench took its numerology from `numerology_test.txt` and
sent 24 carriers a station, so no case had run the host link, the carrier
buffer and the IFFT with a full symbol. Two release cases now do, on all four
stations at once:

| Case | Numerology | Carriers a station |
|---|---|---|
| carriers-hd | `tests/cases/numerology_hd.txt`, scale 4.0 | 534 (bins -546 to -280 and 280 to 546) |
| carriers-640 | `tests/cases/numerology_640.txt`, scale 4.0 | 640, the limit (bins -546 to -227 and 227 to 546) |

The testbench reads the file named by `+numerology` and sends `+carriers`
positions a symbol, in two packets. Both cases run the case `carriers`, which
is the smoke case plus a read of the sideband STATUS (running, every station
in run) and of the last range of station 0 near the end. The case also
reports the line rate of one port for the host traffic it sends, with
preamble, SFD, FCS and the 12-byte gap included.

## Results

`tests/top/run_cases.py --cases tests/cases/top/release.txt --only
carriers-hd carriers-640` on the testbench of commit `fcb183d` (RTL of
`677f0a1`), seed 1, PPS 4.0 ns:

```
station 0: aligned, delay 8 + -0.032 periods, 786433 compared, 0 differ
pass  sideband unit running, every station in run: read 0x00000001
pass  last carrier range of station 0 reads back: read 0x00C8015B
host traffic of one port: 40.96 Mb/s, 4.10 % of 1 Gb/s
pass  carriers-640: 33 passed, 0 failed, exit 0, 902 s
pass  carriers-hd: 33 passed, 0 failed, exit 0, 953 s
```

| Case | DAC words compared a station | Differ | Delay | Host traffic of one port |
|---|---|---|---|---|
| carriers-hd | 786,433 on each of 4 | 0 | 8 periods | 36.26 Mb/s, 3.63 % |
| carriers-640 | 786,433 on each of 4 | 0 | 8 periods | 40.96 Mb/s, 4.10 % |
| 640 ranges, no carrier packets (bad input) | 786,433 on each of 4 | 0 | 8 periods | 10.46 Mb/s, 1.05 % |

The host traffic of 640 carriers on four stations is 4.10 % of one gigabit
port against the limit of 5 %, the figure that the host link section of the
specification gives. Audio and RDS alone take 10.46 Mb/s.

The status check was run once on a bad input: the 640-carrier numerology
with `+carriers=0`, so that no carrier packet is sent and every station
conceals to mute. The DAC words still equal the model, because the model
mutes the sidebands in the same way, and only the status read catches it:

```
FAIL  sideband unit running, every station in run: read 0x0000FF01
32 passed, 1 failed
```

## Not checked

Each case ran on one seed and one PPS position. The wall times (15 to 16
minutes) come from a machine with a load of about 45 on 15 cores. Line
coverage was not rerun with the two cases.

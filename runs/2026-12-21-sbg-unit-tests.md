# Sideband generator model and unit testbench

This run brought the model self-tests and the Verilator unit testbench of the
sideband generator to a pass. It was made with `make test-model`,
`make test-sbg`, `make lint-sbg` and `make tables-sbg` on the committed RTL at
the short second of 655,360 ticks.

## Cause and fix

The first testbench run passed seven of eight cases. The restart case failed
in one frame:

```
tb_sbg: restart: restart at second 2
tb_sbg: frame 20480 valid 1/1 station 0 rtl (3202,-4164) model (0,0)
tb_sbg: FAIL restart: 16754 frames compared, 1 mismatches, 483 carrier reads, batches 6
```

At a `time_start` while running, the resampler still held the results of the
old run and presented them in the start frame, and three stations of the MAC
in flight finished after the pulse. The start now clears the held results and
drops the seeded flag of every result still in the pipeline, as the
interface requires (zero streams up to the frame of m_s).

## Results

| Test | Checks | Result |
|---|---|---|
| `test_sbg_ifft` | 10 | pass, HD load SNR 61.9 dB against a double DFT, worst case 640 full-scale carriers without wrap |
| `test_sbg_resampler` | 9 | pass, worst error against ideal interpolation -80.6 dB |
| `test_sbg_unit` | 18 | pass, grid equal to floor(m x 3969 / 5120) after starts at 4 seconds, restart equal to an uninterrupted run |
| `tb_sbg` steady | 19,541 frames | 0 mismatches |
| `tb_sbg` conceal | 25,115 frames | 0 mismatches |
| `tb_sbg` numerology change | 22,328 frames | 0 mismatches |
| `tb_sbg` restart | 16,754 frames | 0 mismatches (1 before the fix) |
| `tb_sbg` stop | 24,130 frames | 0 mismatches |
| `tb_sbg` reset | 23,907 frames | 0 mismatches |
| `tb_sbg` scale at phase 0 and 1 | 2 x 13,967 frames | 0 mismatches |
| `tb_sbg` long prefix (256, window 128) | 16,754 frames | 0 mismatches |
| `tb_sbg` hd | 13,967 frames, 10,700 carrier reads | 0 mismatches |
| `tb_sbg_xcheck` (Icarus, four-state) | 76,804 cycles, 12 carrier reads | no unknown control output |

The testbench takes about 20 s to build and 15 s to run all ten cases.

## Checks shown to fail

Each check was run once on a bad input:

- A rounding constant of the coefficient interpolation changed from 512 to
  511 in a copy of the RTL gives 859 mismatched frames in the steady case.
- Moving the model's register take cycle by one tick gives 10,609 mismatched
  frames in the scale at phase 1 case.
- `sbg_check.py synth` on a stat report edited to 30 multipliers fails the
  multiplier budget, and on a missing file fails.
- `sbg_check.py timing` on a report without a `clk_bb` figure fails.
- `gen_tables.py --check` fails when one coefficient of the committed ROM is
  changed.
- `tb_sbg_xcheck` reports one unknown control output when the reset of
  `bbr_ack` is removed in a copy of the RTL.

The four-state run first failed to elaborate, because Icarus cannot select a
bit of a variable element of a multi-dimensional packed array. The range
registers became two-dimensional and are read through local signals, with no
change in behaviour (the Verilator cases above were run again on the changed
RTL).

## Not covered

The carrier buffer is a behavioural stand-in inside the testbench that
answers every read two cycles later. The scheduler's own buffer, the register
crossing from `clk_sys` and the full-length second of 61,440,000 ticks were
not run. No line coverage was measured. The window change of the numerology
case is applied to a station with few carriers, and no spectrum of the
windowed output was measured.

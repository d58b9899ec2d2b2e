# Independent bench of the serial bus masters

The serial bus block (`serial_regs`) had only its own unit bench, written
with the RTL. A second bench, `tests/spec2/serial/tb_spec2_serial.cpp`, now
checks it from the interface document alone: the DAC serial bus and PHY
management section, its timing budget and the rows where requests meet. It
carries its own DAC model (four DACs with the assumed 16-bit instruction and
one byte) and clause 22 PHY models (addresses 1 and 16 on the main bus, 2 and
31 on the backup bus). The unit bench, its models and the RTL were not read
while it was written.

Every pin is compared in every `clk_sys` cycle with the frame tables, and
monitors measure the pins against the budget: `sclk` and `mdc` high, low and
period, data setup and hold at each rising edge, select setup, hold and high
time, the release of `dac_spi_sdio` one cycle before the falling edge, the
release of `mdio_<p>` 20 cycles before the rising edge of bit 46, and a new
drive at least 61 cycles after the last rising edge of `mdc_<p>`. The device
models drive a read bit either with the right value only in the one cycle
that the FPGA must sample (cycle 169 + 10j, 40k + 19) or late within their
budget (20 ns and 300 ns), so a sampling point one cycle off reads the
inverted bit.

## Results

`make test-spec2-serial` on 88b566d, from an empty bench folder, 153 s with
the seven builds:

```
run.sh: serial: 963 passed, 0 failed
plants.sh: row 1 caught, 953 passed, 10 failed
plants.sh: row 2 caught, 941 passed, 22 failed
plants.sh: row 3 caught, 852 passed, 99 failed
plants.sh: row 4 caught, 936 passed, 27 failed
plants.sh: row 5 caught, 948 passed, 15 failed
plants.sh: row 6 caught, 865 passed, 90 failed
```

The 18 cases cover every register and its reset value, every other offset
read and written, write and read frames on each select and on both
management buses with several PHY and register addresses, commands and data
reads while busy and in the cycles in which busy clears, the three masters at
once, `rst_sys` at 15 cycles of DAC frames and 13 cycles of management frames
(pins checked at once, before the next edge), `rst_sys` with `clk_sys`
stopped, an access of each kind in the first cycle after `rst_sys`, PHYs that
do not answer or leave the turnaround high, a DAC held in reset, and 1,200
random accesses, one run of them with resets.

One disagreement with the documents remains, and its ten checks are listed
as expected failures in `tests/cases/spec2/serial.txt`:

```
xfail mdio_read.answered_bit_while_busy 56 of 224 wrong, first at cycle 2009: read 0x18 in frame cycle 2001: rdata 00000005, expected 00000001
xfail busy.answered_bit_while_busy 12 of 22 wrong, first at cycle 3936: read 0x18 in frame cycle 2590: rdata 00000005, expected 00000001
```

`MDIO_<p>_STATUS` bit 2 reads 1 while busy is set, from a read taken at
frame cycle 1,902 on (1,899 still reads 0), so it follows the turnaround
sample. The frame table sets the status with done at cycle 2,600, bits 1 and
2 clear when a command is taken, and a status read in the cycle in which
busy clears must return busy set and done clear. A host that polls until busy
clears sees the right value, so the fault is only in the document's promise.
The RTL or the document must change. The unit bench passes on this RTL.

The master was then changed to keep the turnaround sample in a flop of its
own and copy it into the status bit with done. The ten expected failures were
taken out of the case list, and `make test-spec2-serial` (973 checks, six
plants caught) and `make test-serial` (three seeds, 23 checks each) pass on
that RTL.

## Planted faults

`tests/spec2/serial/plant.py` drew six lines of `rtl/serial` on seed 1, each
with an operator from its fixed list, into `tests/cases/spec2/serial_plants.txt`
before the first run. Only the drawn lines were looked at.

| Row | Fault | First checks that failed |
|---|---|---|
| 1 | read data of a refused access 32'd1 instead of 0 | other_offset_read, data_read_refused, data_main_busy |
| 2 | constant upper half of a management data read 16'd1 instead of 0 | reset_value, data_after_read |
| 3 | `==` to `!=` in the slot test of the management release | mdio0.frame_table, release_before_turnaround, answered_bit |
| 4 | DAC `sdio` enable set to 1 where the line clears it | dac.frame_table at rest |
| 5 | condition of the DAC read bit capture negated | dac_read.data, data_after_read |
| 6 | `last_phase` condition of the DAC master negated | dac.frame_table, sdio_setup, sdio_hold |

No draw fell on the sampling point, the bit order or the busy refusal, so
those faults are caught only in the unit bench's aimed plants. Draws on
later seeds add rows.

## Top-level case

The case `serial-registers` writes DAC 1 register 0x0123 and main PHY
register 16, reads them back together with backup PHY register 3 and an
unwritten register of DAC 3, all through host register packets, and compares
each value with the register that the device model holds at the end (an
exported function of the testbench). It passes with 17 checks in 36 s, and
`registers` still passes beside it. Its first build failed all four model
comparisons because the scope of the exported function was named wrongly,
which showed that a missing model value fails the case.

## Questions for the documents

The bench had to guess at these points, and each belongs in the interface
document:

| Point | Reading used by the bench |
|---|---|
| `dac_spi_sdio` in a write from cycle 240 to 250, after the last falling edge | Driven, any value, changed at most at cycle 240 (the RTL drives 0 from 240) |
| When status bit 2 of a management master is set | With done at cycle 2,600, as the frame table says (the RTL disagrees, above) |
| Write data field of a command register after a read command | Reads back as written |
| `rb_req` still high in the cycle of `rb_ack` | Not a new request, and exactly one `rb_ack` |
| Read data of an access that ends with `rb_err` at another offset | 0, as for the register bus in general |
| Select high time between frames | At least 110 ns between any two selects, not only the same DAC |
| Preamble length | Exactly 32 ones, not at least 32 |
| A PHY's registers across its reset | Kept by the bench's model, so a write cut after cycle 2,540 is read back |

## Not checked

The bench runs `serial_regs` alone in Verilator, two-state, without the
fabric, the synthesized netlist or any clock other than `clk_sys`. Pin skew and
routes are taken as zero, so the margins of the budget are checked only as
cycle counts. The top-level case checks the values and leaves the pin timing
to the device models of the testbench.

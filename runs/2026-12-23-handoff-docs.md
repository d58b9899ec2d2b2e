# Hand-off documents for the image with the subcarrier

The interface document, the specification's subcarrier and scheduler
sections, the bring-up chapter and the clock and reset plan were brought up
to the head, which carries the subcarrier, the serial bus masters, the
transmit length check and the audio stall fix. Every outcome added was read
from the RTL of the head (c427f67) and, for the scheduler, from the cycle
model `model/src/sched_model.cpp`, which agrees with the RTL on each point
below. No simulation was run. Where a case checks an outcome, the document
names it. Where none does, the document says so.

## Cause

The three independent benches of the subcarrier and the serial block had to
guess at 19 points and left one disagreement, and the judgement table of the subcarrier said only "cut
short" for a packet that the RTL counts twice. The table of requests that
meet had no row for subcarrier copies, and the bring-up chapter had no
subcarrier. Two statements were wrong against the RTL and the other
sections:

- The alignment rule told the host to add the audio offset plus 640 ticks
  to the subcarrier stamps. The FM unit takes the subcarrier sample stamped
  T at tick T (presented in period b - 1, taken at 1,280 b) and the audio at
  its stamp plus `RT_TARGET_DELAY` + 1,280 `DLY_DELAY` + 640 (delay line
  section), so the extra 640 ticks put the subcarrier half a sample late.
- The subcarrier section said that the reader "takes no packet" while the
  station is lost. `sched_aux` still looks the packet up at sample 0
  (`good[station] <= reader_hit` whatever `station_lost` says), so a packet
  complete at that look-up plays its rest after the return.

## Questions and where they are answered

| Bench and question | Answer | Where |
| --- | --- | --- |
| spec2 sched 1: `aux_` ports, `AUX_` counters and `STATUS` bit 4 missing | Already in the port and register tables of the scheduler | interface, stream scheduler (ports, registers) |
| spec2 sched 2: packet found complete while lost | Plays its remaining samples after the return (case `aux_lost` of the bench) | specification, auxiliary subcarrier, lost state |
| spec2 sched 3: arming at the return and by a packet accepted while lost | Neither arms. Only a packet accepted while not lost arms, entering the lost state disarms | specification, auxiliary subcarrier, reader |
| spec2 sched 4: judgement cycle | The cycle after the last header word that the type needs, 7 cycles after the descriptor for type 6 without gaps. q is taken in the same cycle | specification, stream scheduler, packet judgement |
| spec2 sched 5: q0 never accepted, `STATUS` bit 4 then | Intended (late rule). 119 samples in the image, k0 = (32 S0 + 1) mod 120 with the short second. Bit 4 high from arming until q0 + 1 is found complete. No case reads it against an expected value | specification, auxiliary subcarrier, resets and start, and interface, stream scheduler, subcarrier |
| spec2 sched 6: "being written" never met by a copy | Unreachable, so only "complete" applies | specification, auxiliary subcarrier, buffer |
| spec2 sched disagreement: cut packet in `AUX_ACCEPTED` | Counted in both, as for every accepted packet that is cut (`aux_verdicts` of `make test-sched`). The general `ACCEPTED` does the same for audio (`pipeline_cut`) | specification, auxiliary subcarrier, packet and judgement, and stream scheduler |
| spec fm 1: products and lookup against the FM resources | The table is the estimate. As built: four products, the modulator's rotator | specification, auxiliary subcarrier, sizes |
| spec fm 2: the 0.99 limit and wideband input | Holds only for a signal filtered to B. Tap magnitudes of each phase of h add to 1.90 to 2.00 (computed from `kFmCoefficientRom`) | specification, auxiliary subcarrier, band |
| spec fm 3: `AUX_LEVEL` unsigned | Bits [15:0] unsigned, [31:16] ignored. `AUX_FREQ` unsigned 32 bits | interface, FM registers |
| spec fm 4: fixed-tick table | Subcarrier sample taken at N = 1280a with the audio | specification, FM unit, fixed ticks |
| spec fm 5: phase jump on a retune | c x (F_new - F_old) mod 2^32, not ramped. Write `AUX_LEVEL` to 0 around a retune | interface, FM registers, and bring-up |
| serial 1: `dac_spi_sdio` from 240 to 250 in a write | Driven low | interface, DAC serial frame |
| serial 2: status bit 2 | Set only at cycle 2,600 (the RTL fixed by the bench's record) | interface, serial bus registers |
| serial 3: write data of a read command | Reads back as written | interface, serial bus registers |
| serial 4: `rb_req` high in the `rb_ack` cycle | Not a second access | interface, serial bus registers |
| serial 5: read data with `rb_err` | 0 in every error case | interface, serial bus registers |
| serial 6: select high time | 110 ns between any two frames, every select high | interface, DAC serial frame |
| serial 7: preamble | Exactly 32 ones | interface, PHY management frame |
| serial 8: PHY registers across the PHY's reset | PHY data sheet, the image relies on neither | interface, serial requests that meet |

## Fix

| Item | Before | After |
| --- | --- | --- |
| Rows of the table of requests that meet on the subcarrier | 0 | 4 (copies on one or both ports, a write cut by the lost state, the seed and the move of q, a look-up of a slot being written), and `AUX_FREQ` named in the write-back and on-air rows |
| Bench questions and disagreements answered in the documents | 0 of 20 | 20 of 20 |
| Cut subcarrier packet in the judgement table | "cut short" | counted in `AUX_ACCEPTED` and `AUX_MALFORMED` after acceptance, only in `MALFORMED` in the header |
| Bring-up chapter on the subcarrier | none | set-up order, counters, on-air targets, symptoms, serial probe points |
| `clk_sys` users in the clock plan | without the serial masters | with them, and the subcarrier path delay 69,253.5 periods (derived) |

The pin and bank plan needed no change. `pinplan.py --check` passes:

```
pinplan: 134 ports on 156 balls, 0 plan errors
pinplan: constraints/exciter.lpf matches the plan
pinplan: doc/pinout.rst matches the plan
3 passed, 0 failed
```

The pins section names the serial and management pins with their frames
and gives their rest state between frames and in `rst_sys` only, which is
what the RTL does. The clock plan's `clk_sys` users and `rst_sys` row were
the only stale points found there.

## Findings left in the RTL

- A descriptor that cuts a packet in its header is taken as a header word
  (`sched_stream`, state HEADER), so the packet it starts is dropped and
  counted nowhere. The cycle model does the same. The scheduler section now
  states it. A `rst_sys` reset while the scheduler reads a header can
  cause it. No case cuts a header.
- The slot tables match entries by a 4-bit epoch, and `clear_station` steps
  the epoch in every cycle while the time base is stopped, so a stop that
  steps it by a multiple of 16 makes an entry written before the stop
  current again. For the subcarrier only a restart at an earlier second can
  meet such an entry by its 32-bit number. The audio table uses the same
  epochs and was not analysed. This was not written into the documents.

## Checks

`make docs-check` passed before each commit, about 27 s (5 documents
rendered, 577 files read for words, self-test 2 of 2). With the first new
row of the interface table cut short by hand, `check_docs.py` reported
4 passed, 1 failed, and passed again once the row was restored. No new
check was written.

## Read and not read

Read: `doc/interface.rst` and every file under `doc/iface/` that the
subcarrier or the serial block touches (host link, scheduler, FM, serial,
pins, registers), `doc/spec/subcarrier.rst`, `scheduler.rst`, `serial.rst`,
`clocking.rst`, `delay_line.rst` (opening), `targets.rst` (subcarrier
targets), `fm.rst` (fixed ticks, resources), `doc/bringup.rst`, the
subcarrier rows of `doc/design_review.rst`, `doc/pinout.rst` (serial pins),
`rtl/sched/sched_aux.sv`, `sched_stream.sv`, `sched_top.sv` (status and
counters), `rtl/top/station_regs.sv`, `cfg_mirror.sv` (recording),
`rtl/fm/fm_composite.sv` (capture and clamps), `rtl/serial/*.sv`, the
subcarrier and start parts of `model/src/sched_model.cpp`, the scheduler
unit cases and the checks of `tests/units/sched/tb_sched.cpp`.

Not read: `rtl/net` (type 6 in the router and `TX_SHORT`, whose documents
were left as they are), `fm_modulator.sv` beyond its ports, the rest of the
model, the top-level subcarrier cases beyond their names, and the timing
and floorplan sections other than the serial budget's headings. The
subcarrier path delay in the clock plan is derived from the stage latencies
and was not measured. No figure in the documents changed from a new run.

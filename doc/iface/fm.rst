FM composite and modulator
--------------------------

Each station has one ``fm_modulator``. It takes the station audio at 48 kHz,
the auxiliary subcarrier as complex baseband at 48 kS/s and RDS blocks from
the stream scheduler, and gives the frequency-modulated
carrier as a complex baseband stream at 960 kS/s. Every port is on ``clk_bb``.
The numeric behaviour is in the specification under the FM composite and
modulator.

The unit counts its own ticks from ``time_start``. In this section, N is the
station tick count and the phase of a tick within a baseband sample is
N mod 64, which equals ``time_phase``.

.. list-table:: ``fm_modulator`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk_bb``, ``rst_bb``
     - 1
     - in
     - baseband clock and its reset
   * - ``time_start``
     - 1
     - in
     - one-cycle pulse at tick N0
   * - ``time_running``
     - 1
     - in
     - the datapath runs while high
   * - ``time_start_seconds``
     - 32
     - in
     - S0, sampled in the cycle of ``time_start``
   * - ``audio_valid``
     - 1
     - in
     - one stereo sample
   * - ``audio_left``, ``audio_right``
     - 18
     - in
     - signed Q1.17
   * - ``aux_valid``
     - 1
     - in
     - one complex subcarrier sample
   * - ``aux_i``, ``aux_q``
     - 16
     - in
     - signed Q1.15, valid with ``aux_valid``
   * - ``rds_write_valid``
     - 1
     - in
     - RDS block offered
   * - ``rds_write_block``
     - 26
     - in
     - one encoded block, bit 25 sent first
   * - ``rds_write_ready``
     - 1
     - out
     - the FIFO accepts a block in this cycle
   * - ``cfg_*``
     - see the registers
     - in
     - register fields, held by the register block
   * - ``rds_fifo_level``
     - 6
     - out
     - blocks held in the FIFO, 0 to 32
   * - ``rds_underrun_count``
     - 16
     - out
     - block starts that found the FIFO empty, saturating
   * - ``fm_valid``
     - 1
     - out
     - asserted at time_phase 40 of every baseband sample while running
   * - ``fm_i``, ``fm_q``
     - 18
     - out
     - carrier, signed Q1.17, valid with ``fm_valid``

The parameter ``TICKS_PER_SECOND`` must match the time base.

Audio input
~~~~~~~~~~~

You deliver one stereo sample per audio period, where audio period a covers
1280a <= N < 1280(a + 1). The sample may arrive at any tick of its period,
and the output does not depend on where. The preferred phase is
N mod 1280 = 640. If two samples arrive in one period, the last one is used.
A period without ``audio_valid`` counts as a zero sample. The unit takes the
sample of period a at tick 1280(a + 1). It never back-pressures the audio,
and it ignores ``audio_valid`` while it is not running.

Subcarrier input
~~~~~~~~~~~~~~~~

The subcarrier follows the rule of the audio with its own strobe. You
deliver one sample of I and Q per audio period with ``aux_valid``, at any
tick of the period, and the unit takes the last sample of period a at tick
1280(a + 1), in the same cycle as the audio. A period without ``aux_valid``
counts as a zero sample, and ``aux_valid`` is ignored while the unit is not
running. The scheduler presents its sample at N mod 1280 = 640, as it does
for the audio, but the audio of the image reaches the unit through the rate
tracker and the delay line, so the two strobes are not in the same cycle.
Keep the magnitude of I + jQ at or below 0.99. The unit converts the sample
to Q1.17, interpolates it by 5, mixes it to ``AUX_FREQ`` and adds the real
part, scaled by ``AUX_LEVEL``, into the composite, as the auxiliary
subcarrier section of the specification states.

RDS block port
~~~~~~~~~~~~~~

The scheduler writes 26-bit blocks (16 information bits followed by the
10-bit checkword with its offset word already added) into a FIFO of 32
blocks. A block is transferred in a cycle where both ``rds_write_valid`` and
``rds_write_ready`` are high. ``rds_write_ready`` is low while ``rst_bb`` is
asserted and while the FIFO is full, and it is high in the first cycle after
the reset ends if the FIFO has room. The FIFO keeps its contents through
``time_start`` and is emptied only by ``rst_bb``.

The unit takes one block from the FIFO at the start of each block period of
the RDS bit clock (26 bits, about 21.9 ms). The block is read at tick
256c + 48, where c is the composite sample in which the block starts. A
block written in that same cycle is not seen until the next block period.
If the FIFO is empty at a block start, the unit sends 26 zero bits,
increments ``rds_underrun_count`` and keeps the subcarrier on, so the
receiver keeps bit synchronization and resumes block synchronization with
the next real block. Keep at least one group (four blocks) in the FIFO to
avoid this.

Output stream
~~~~~~~~~~~~~

``fm_valid`` is asserted in the cycle with N mod 64 = 40 of every baseband
sample m >= N0 / 64 while the unit is running, and carries sample m. It stays
low while ``rst_bb`` is asserted, before the first ``time_start`` and while
``time_running`` is low. A new ``time_start`` restarts the unit from its
start state.

Registers
~~~~~~~~~

The FM block of station s is at 0x1000 + 0x100 x s + 0x40. The unit samples
the composite fields at every tick with N mod 256 = 0, and the carrier
amplitude at every tick with N mod 64 = 0, so you can change them at any time
and a change takes effect from a whole sample. The carrier amplitude present
in the cycle of tick 64m scales output sample m, which leaves at 64m + 40. A
change in any later tick of that sample first affects sample m + 1. At a
start, the value in the cycle of ``time_start`` scales sample m0.

Every register without "read only" in the table is read/write. The station
block answers one cycle after ``bbr_req``. A write to a read-only register,
and an access to an offset from 0x40 to 0xFF that none of the FM, combiner
and upconverter tables names, ends with ``bbr_err`` and changes nothing.

.. list-table:: FM registers (offsets within the block)
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Port and meaning
   * - 0x00
     - FM_CONTROL
     - [1:0], [2]
     - 0
     - ``cfg_preemphasis``: 0 is 75 us, 1 is 50 us, 2 and 3 are off.
       ``cfg_mono``: 1 sends L+R only, without pilot or L-R
   * - 0x04
     - FM_DEVIATION
     - [15:0]
     - 0x8B33
     - ``cfg_deviation``: peak deviation of full-scale audio, in units of
       120 kHz / 65,536 (0x8B33 is 65.25 kHz)
   * - 0x08
     - FM_PILOT_LEVEL
     - [15:0]
     - 0x0E66
     - ``cfg_pilot_level``: pilot deviation in the same units (0x0E66 is
       6.749 kHz, 9.0 %)
   * - 0x0C
     - FM_RDS_LEVEL
     - [15:0]
     - 0x0666
     - ``cfg_rds_level``: deviation of the RDS subcarrier at the largest
       shaped-symbol sum, same units (0x0666 is 2.999 kHz, 4.0 %)
   * - 0x10
     - FM_CARRIER_AMPLITUDE
     - [16:0]
     - 0x10000
     - ``cfg_carrier_amplitude``: carrier amplitude, unsigned Q0.17
       (0x10000 is 0.5 of full scale)
   * - 0x14
     - FM_RDS_STATUS
     - [5:0], [31:16]
     - 0
     - read only: ``rds_fifo_level`` and ``rds_underrun_count``
   * - 0x18
     - AUX_LEVEL
     - [15:0]
     - 0
     - ``cfg_aux_level``: subcarrier deviation at full-scale magnitude, same
       units, clamped to 0x1000 (7.5 kHz)
   * - 0x1C
     - AUX_FREQ
     - [31:0]
     - 0x47777777
     - ``cfg_aux_freq``: subcarrier NCO step, fc x 2^32 / 240,000
       (0x47777777 is 67 kHz), clamped to 0x40000000 to 0x6AAAAAAA

A write to ``AUX_LEVEL`` takes bits [15:0] as an unsigned value and ignores
bits [31:16], so 0x1001 to 0xFFFF store and read back 0x1000. A write to
``AUX_FREQ`` is compared as an unsigned 32-bit value, and a value outside
0x40000000 to 0x6AAAAAAA stores and reads back the nearer end. The unit
applies both clamps again when it samples the fields, so a value torn by a
reset that meets a write stays inside the range. A write that meets the
mirror's write-back after a reset is refused (requests that meet).

``AUX_LEVEL`` and ``AUX_FREQ`` are composite fields. The value present at tick
256c applies to composite sample c, so a write takes effect from the first
whole composite sample after it reaches the station block. Two writes sent as
consecutive operations of one request reach the block well under a microsecond
apart (register fabric), so they take effect in their order and at most one
composite sample apart. The FM specification bench (``aux_on_air``) checks
writes at 256c - 1, 256c, 256c + 1 and 256c + 255.

The subcarrier phase of sample c is c x ``AUX_FREQ`` mod 2^32 from the
absolute composite index, so a new frequency starts on the phase it would
have had since the epoch. The phase therefore jumps by c x (F_new - F_old)
mod 2^32 at a retune, which can be any value, and neither register is
ramped. To avoid a click in the receivers, write ``AUX_LEVEL`` to 0 before a
retune and back after it.

With ``AUX_LEVEL`` at 0, every output sample is the same as without the
subcarrier. When you set ``AUX_LEVEL`` to 0x1000, lower ``FM_DEVIATION`` to
0x8667 so that the peak stays within 80.25 kHz.

Reset and start
~~~~~~~~~~~~~~~

``rst_bb`` clears the FIFO, the underrun count and every datapath state, and
holds ``fm_valid`` and ``rds_write_ready`` low. ``time_start`` clears the
datapath state but not the FIFO, seeds the pilot phase and the RDS bit clock
from S0, seeds the subcarrier's composite index from c0 = S0 x CPS mod 2^32
and sets the FM phase to zero. Every register, ``AUX_LEVEL`` and
``AUX_FREQ`` among them, keeps its last write through ``rst_bb``. The first output sample is
m0 = N0 / 64, at tick N0 + 40.

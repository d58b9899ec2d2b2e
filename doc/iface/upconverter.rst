Upconverter
-----------

Each station has one ``upc_upconverter`` and one ``dac_port``. The
upconverter takes the combiner output at 960 kS/s on ``clk_bb`` and gives one
real IF sample per ``sclk`` cycle of its DAC side. The ``dac_port`` puts each
sample on the four LVDS data lanes and the word clock in the lane order of the
DAC lanes section. The numeric behaviour and the latency are in the
specification under the upconverter.

.. list-table:: ``upc_upconverter`` ports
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
     - the unit runs while high
   * - ``time_start_seconds``
     - 32
     - in
     - S0, sampled in the cycle of ``time_start``
   * - ``in_valid``, ``in_i``, ``in_q``
     - 1, 18, 18
     - in
     - combiner output, signed Q1.17, valid at time_phase ``INPUT_PHASE``
   * - ``cfg_freq``
     - 32
     - in
     - frequency word F
   * - ``cfg_enable``
     - 1
     - in
     - output enable
   * - ``status_running``
     - 1
     - out
     - high from the tick after ``time_start`` to the tick after ``time_running`` falls
   * - ``status_nco_valid``
     - 1
     - out
     - high in the ticks from N0 + 128 on, when the output follows the input
   * - ``status_input_error``
     - 1
     - out
     - an ``in_valid`` arrived at another phase since the last ``time_start``,
       set from the next tick
   * - ``status_output_started``
     - 1
     - out
     - the ``sclk`` half has taken a strobe and is out of reset (see Gearbox
       start for its timing)
   * - ``clip_count``
     - 32
     - out
     - output samples clipped since the last ``time_start``, wrapping, with
       the samples of tick N counted from tick N + 1
   * - ``sclk``, ``rst_sclk``
     - 1
     - in
     - 122.88 MHz clock of the DAC side and its synchronous reset, which
       changes on ``sclk`` edges only
   * - ``sclk_start``
     - 1
     - in
     - one-cycle start strobe on ``sclk`` (see Gearbox start)
   * - ``bb_parity_odd``
     - 1
     - in
     - on ``sclk``, delays the output by one ``sclk`` period when high
   * - ``dac_sample``
     - 16
     - out
     - IF sample on ``sclk``, connect straight to ``dac_port``
   * - ``tap_even``, ``tap_odd``
     - 16 each
     - out
     - on ``clk_bb``, the IF pair that the gearbox takes in the same cycle,
       earlier sample in ``tap_even``, for the capture buffer

.. list-table:: ``upc_upconverter`` parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``TICKS_PER_SECOND``
     - 61,440,000
     - must match the time base and be a multiple of 64
   * - ``INPUT_PHASE``
     - 48
     - time_phase of ``in_valid``

.. list-table:: ``dac_port`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``sclk``
     - 1
     - in
     - ODDRX2F SCLK, the ``sclk`` of the side
   * - ``eclk``
     - 1
     - in
     - ODDRX2F ECLK, the edge clock of the side
   * - ``oddr_rst``
     - 1
     - in
     - ODDRX2F RST, driven by the start-up sequencer of the side
   * - ``sample``
     - 16
     - in
     - IF sample, from ``dac_sample``
   * - ``dac_data``
     - 4
     - out
     - lanes 0 to 3, to the LVDS output pins
   * - ``dac_word_clock``
     - 1
     - out
     - word clock, to the LVDS output pins

Registers
~~~~~~~~~

The upconverter block of station s is at 0x1000 + 0x100 x s + 0xC0. The unit
samples the writable fields at N mod 64 = 0, as the specification states
under register timing. The error rule of the FM registers holds for this
block too.

.. list-table:: Upconverter registers (offsets within the block)
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Port and meaning
   * - 0x00
     - UPC_FREQ
     - [31:0]
     - read/write
     - 0x00000000
     - ``cfg_freq``: F = round(f x 2^32 / 122.88 MHz)
   * - 0x04
     - UPC_CONTROL
     - [0]
     - read/write
     - 0x0
     - ``cfg_enable``: output enable
   * - 0x08
     - UPC_STATUS
     - [3:0]
     - read only
     - 0x8
     - bit 0 ``status_running``, bit 1 ``status_nco_valid``, bit 2
       ``status_input_error``, bit 3 ``status_output_started``
   * - 0x0C
     - UPC_CLIP_COUNT
     - [31:0]
     - read only
     - 0x00000000
     - ``clip_count``

For a 10.7 MHz IF you write UPC_FREQ = 0x164AAAAB.

Gearbox start
~~~~~~~~~~~~~

The core writes the sample pair of tick N into entry N mod 4 of a four-entry
buffer at the end of that tick. The ``sclk`` half reads one entry every two
``sclk`` cycles. It is a related-clock transfer, so no synchronizer is placed
on the data, and the top level must provide the following:

* ``sclk`` and ``clk_bb`` come from PLLs locked to the same 122.88 MHz
  reference, and the start-up sequencer has set the ``sclk`` phase.
* ``sclk_start`` is high for exactly one ``sclk`` cycle. That cycle must start
  at the ``sclk`` edge nearest to the ``clk_bb`` edge that starts a tick N_x + 2
  with N_x mod 4 = 0. The gearbox drives zero in the next cycle, then y[2 N_x]
  onto the ODDRX2F inputs two ``sclk`` cycles after the strobe cycle, and one
  sample per cycle from then on.
* ``bb_parity_odd`` is steady from at least one cycle before ``sclk_start``
  until the next start. When it is high, one more zero sample is driven and
  every sample leaves one ``sclk`` cycle later.
* After any reset of either domain and after every ``time_start``,
  ``sclk_start`` is issued again. A strobe while running restarts the read
  side. Until it comes, the read side keeps its old order, which holds only if
  station time ran on without a jump. After a jump, up to 14 samples between
  the ``time_start`` and the strobe can leave out of order.

The read side takes a strobe only when it is out of reset at the ``sclk``
edge that ends the strobe cycle. After ``rst_sclk``, which must be released
on an ``sclk`` edge, a strobe in the first cycle after the release is taken.
After ``rst_bb``, count the ``sclk`` edge that coincides with the ``clk_bb``
edge releasing ``rst_bb`` as edge 0. The read side leaves reset at edge 3, and
a strobe is taken when its cycle ends at edge 4 or later, which is two
``clk_bb`` periods after the release. An earlier strobe is ignored and must
be issued again. In practice the strobe after a ``rst_bb`` waits for the next
``time_start`` anyway.

``status_output_started`` is ``started`` of the read side through a two-flop
synchronizer on ``clk_bb``. ``started`` is set at the ``sclk`` edge that ends
the strobe cycle, which lies half a ``clk_bb`` period after the edge of tick
N_x + 2, so with the strobe in place the flag is high from tick N_x + 4. A
strobe one period early or late moves it by the same period. A later strobe
while running leaves it high. ``rst_bb`` clears the flag at once.
``rst_sclk`` alone clears ``started`` at the first ``sclk`` edge at which it is
high, and the flag falls at the second ``clk_bb`` edge after that and stays
low until the next strobe after the release. ``time_start`` and a stop do not
change it.

The strobe may be placed one ``clk_bb`` period early or late without losing
data. The latency then follows the strobe, so the top level must place it
identically after every restart. With the strobe in place, each entry is read
2 ``clk_bb`` periods after it is written and 2 periods before it is written
again, or 2.5 and 1.5 periods when ``bb_parity_odd`` is set. Yosys maps the
buffer (``gear_entry``) onto distributed RAM, which is written on ``clk_bb``
and read without a clock. The crossing report must bound the routed delay
from the RAM write to the read registers (``gear_sample``, ``gear_hold``) by
one ``clk_bb`` period (16.28 ns) less the clock skew between the two domains.

``dac_port`` registers nothing itself. The ODDRX2F takes D0 to D3 from
``sample`` at the rising edge of SCLK and sends D0 first. Lane L carries
sample bits [4L+3:4L] with the most significant bit first, and the word clock
lane sends 1, 1, 0, 0.

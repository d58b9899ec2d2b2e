Serial bus masters
------------------

``serial_regs`` gives the host the DAC serial bus and the management bus of
each PHY. It holds the register block and three masters, ``dac_serial`` for
the DAC bus and one ``mdio_master`` for each port, all on ``clk_sys``. The
frames, registers and outcomes are in the interface document under the DAC
serial bus and PHY management, and the pin budget under interface timing.

Frame engine
~~~~~~~~~~~~

Each master counts the ``clk_sys`` cycles of a bit in a phase counter and the
bits of its frame in a slot counter. Every pin is a flop whose next value is
decoded from the next phase and slot, so each pin changes exactly at the
cycle of its frame table and never glitches. The outgoing bits come from a
shift register that is loaded with the command and moves one place on every
falling clock edge. The bits that the device drives are taken into a second
shift register one cycle before the falling edge of ``dac_spi_sclk``, or one
cycle before the rising edge of ``mdc_<p>``, and copied to the data register
when the frame ends.

.. list-table:: Frame sizes
   :header-rows: 1

   * - Bus
     - Bit
     - Slots
     - Frame
   * - DAC
     - 10 cycles (100 ns)
     - 24 bits, one slot with the select held low, one with it high
     - 260 cycles (2.6 us)
   * - Management
     - 40 cycles (400 ns)
     - 32 preamble and 32 frame bits, one slot with ``mdc_<p>`` low and the
       pin released
     - 2,600 cycles (26 us)

The last slot of each frame keeps the next frame away from a device that may
still drive the pin. A DAC releases ``dac_spi_sdio`` when its select rises,
and a PHY within 300 ns of the last rising edge of ``mdc_<p>``.

A read releases ``dac_spi_sdio`` one cycle before the falling edge after the
instruction, so the FPGA's driver is off before the DAC starts to drive. The
management masters release ``mdio_<p>`` for the turnaround half a bit before
the PHY may drive it, as clause 22 sets it.

The block answers every access one cycle after the request, which the fabric
allows. A command is checked against the busy flag of its own master in the
cycle that takes it, and the master starts the frame on the same edge that
raises ``rb_ack``.

Resets
~~~~~~

The block runs on ``clk_sys`` alone and is reset by ``rst_sys``, not by the
power-up reset of the control block, so a ``DOMAIN_HOLD`` reset of
``clk_sys`` ends every frame. A reset of any other domain does not reach it.

Every flop of the block has ``rst_sys`` as an asynchronous reset. The pins
therefore go to rest as ``rst_sys`` rises, also when PLL_S has lost lock and
``clk_sys`` has stopped, which is when ``rst_sys`` rises without a clock.
The block gives no ``rb_ack`` while in reset, and it takes an access in the
first cycle after ``rst_sys`` ends as any other.

A reset leaves the devices as follows. The DAC resets are not driven by
``rst_sys``, so a DAC sees its select rise in the middle of a frame and, as
assumed for the DAC, drops a frame that has not had its 24th rising edge. The
PHY resets are driven by ``rst_sys`` (pins at rest), so a PHY is held in
reset for the whole ``rst_sys`` and drops the frame with it. Because the
masters start every frame from the select or from a full preamble, the next
frame after a reset is framed correctly in both devices.

Sizes
~~~~~

Out of context the block takes 429 LUT4 and 337 flip-flops and reaches
217.7 to 219.8 MHz on three seeds against the ``clk_sys`` target of 133 MHz
(``make ooc-serial``, run record 2026-12-23-serial-masters). Synthesized
alone, the DAC master takes 66 LUT4 and each management master 100 LUT4. The
rest is the register decode and the read multiplexer of nine registers. In
the image, synthesis finds 217 more LUT sites by the flow's count and 339
more flip-flops than on the release RTL.

DAC serial bus and PHY management
---------------------------------

The block at 0x0800 (``serial_regs``) runs on ``clk_sys`` and holds three
masters: one for the serial bus that the four DACs share and one clause 22
management master for each PHY. You start a frame by writing the master's
command register, poll its status register until busy clears, and then read
the result of a read frame from its data register. Each master runs one frame
at a time, and the three are independent, so a DAC frame and a frame on each
management bus can run at once.

Every pin of the block is driven from a ``clk_sys`` flop and changes only at
the ``clk_sys`` edges that the frame tables below give. Cycle n of a frame is
the ``clk_sys`` edge n cycles after the edge that takes the command write,
which is the edge at which the block raises ``rb_ack``. The inout pins are
released outside a frame and are pulled up on the board.

.. list-table:: ``serial_regs`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk_sys``, ``rst_sys``
     - 1
     - in
     - clock and reset
   * - ``rb_req``, ``rb_we``, ``rb_addr``, ``rb_wdata``
     - 1, 1, 8, 32
     - in
     - register access, offset within the block
   * - ``rb_ack``, ``rb_rdata``, ``rb_err``
     - 1, 32, 1
     - out
     - completion, one cycle after the request
   * - ``dac_sclk``, ``dac_cs_n``
     - 1, 4
     - out
     - ``dac_spi_sclk`` and ``dac_spi_cs_n``
   * - ``dac_sdio_out``, ``dac_sdio_enable``, ``dac_sdio_in``
     - 1 each
     - out, out, in
     - ``dac_spi_sdio``, driven by the top level while the enable is high
   * - ``mdc``, ``mdio_out``, ``mdio_enable``, ``mdio_in``
     - 2 each
     - out, out, out, in
     - ``mdc_<p>`` and ``mdio_<p>``, bit 0 the main port and bit 1 the backup
       port

DAC serial frame
~~~~~~~~~~~~~~~~

The DAC bus is a three-wire bus at 10 MHz (``clk_sys`` / 10) with one select
for each DAC and a shared bidirectional ``dac_spi_sdio``. A frame is a 16-bit
instruction followed by one data byte, most significant bit first: the read
bit (1 for a read), address bits A14 to A0, then data bits D7 to D0. The
frame and every DAC figure of this section are assumed, as the frame of a
typical 16-bit high-speed DAC, and must be checked against the DAC chosen for
the board.

``dac_spi_sclk`` is low outside a frame and rises in the middle of each bit.
The FPGA changes ``dac_spi_sdio`` on the falling edge, so the DAC takes each
bit on the rising edge. In a read the FPGA releases ``dac_spi_sdio`` after the
instruction, the DAC drives each data bit from a falling edge, and the FPGA
samples it 10 ns before the next falling edge.

.. list-table:: DAC frame in ``clk_sys`` cycles
   :header-rows: 1

   * - Cycle
     - Pins
   * - 0
     - the select of the DAC falls, ``dac_spi_sdio`` is driven with the read
       bit
   * - 10k + 5, k = 0 to 23
     - ``dac_spi_sclk`` rises for bit k
   * - 10k, k = 1 to 23
     - ``dac_spi_sclk`` falls and bit k is placed on ``dac_spi_sdio``
   * - 159 (read only)
     - ``dac_spi_sdio`` is released
   * - 169 + 10j, j = 0 to 7 (read only)
     - ``dac_spi_sdio`` is sampled for data bit 7 - j
   * - 240
     - ``dac_spi_sclk`` falls for the last time. In a write the FPGA drives
       ``dac_spi_sdio`` low from here to cycle 250
   * - 250
     - the select rises, and a write releases ``dac_spi_sdio``
   * - 260
     - busy clears and done is set. After a read, DAC_SPI_DATA holds the byte

A frame therefore takes 2.6 us, and a new command can be taken from cycle 261
on. Every select is high from cycle 250 until the next frame starts, so any
two frames are at least 110 ns apart, whichever DACs they address.

PHY management frame
~~~~~~~~~~~~~~~~~~~~

Each management bus runs at 2.5 MHz (``clk_sys`` / 40) with the clause 22
frame: exactly 32 preamble bits of 1, the start bits 01, the operation (10
read, 01 write), the PHY address and the register address of five bits each,
two turnaround bits and 16 data bits, most significant bit first. Every frame
carries the whole preamble. In a write the FPGA drives the turnaround as 10.
In a read it releases ``mdio_<p>`` for the turnaround and the data, and the
PHY drives the second turnaround bit low and then the data.

``mdc_<p>`` is low outside a frame. The FPGA changes ``mdio_<p>`` on the
falling edge of ``mdc_<p>``, and samples the bits that the PHY drives 10 ns
before the next rising edge.

.. list-table:: Management frame in ``clk_sys`` cycles
   :header-rows: 1

   * - Cycle
     - Pins
   * - 0
     - ``mdio_<p>`` is driven with the first preamble bit
   * - 40k + 20, k = 0 to 63
     - ``mdc_<p>`` rises for bit k
   * - 40k, k = 1 to 63
     - ``mdc_<p>`` falls and bit k is placed on ``mdio_<p>``
   * - 1,840 (read only)
     - ``mdio_<p>`` is released for the turnaround (bit 46)
   * - 40k + 19, k = 47 to 63 (read only)
     - ``mdio_<p>`` is sampled for bit k. Bit 47 is the second turnaround
       bit, bits 48 to 63 are data bits 15 to 0
   * - 2,560
     - ``mdc_<p>`` falls for the last time, and a write releases ``mdio_<p>``
   * - 2,600
     - busy clears and done is set. After a read, the data register holds the
       word and the status register whether the PHY answered

A frame therefore takes 26 us, and a new command for the same port can be
taken from cycle 2,601 on, 610 ns after the last rising edge of ``mdc_<p>``.

Serial bus registers
~~~~~~~~~~~~~~~~~~~~

A write to a command register starts a frame with the fields of the written
word. Bits outside the listed fields are ignored and read as 0. The listed
fields read back as written, also the write data of a read command. The
block takes a request in a cycle in which ``rb_req`` is high and ``rb_ack``
is low, as the register fabric does, so ``rb_req`` still high in the cycle
of ``rb_ack`` is not a second access.

.. list-table:: Serial bus registers (offsets within block 0x0800)
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - DAC_SPI_COMMAND
     - [7:0], [22:8], [25:24], 31
     - read/write
     - 0
     - [7:0] write data, ignored in a read, [22:8] address A14 to A0,
       [25:24] DAC, bit 31 read. A write starts a frame, and a read returns
       the last command taken.
   * - 0x04
     - DAC_SPI_DATA
     - [7:0]
     - read only
     - 0
     - byte of the last read frame that ended. A write frame leaves it
       unchanged.
   * - 0x08
     - DAC_SPI_STATUS
     - [1:0]
     - read only
     - 0
     - bit 0 busy, bit 1 done (the last frame has ended). Done clears when
       the next command is taken.
   * - 0x10
     - MDIO_MAIN_COMMAND
     - [15:0], [20:16], [28:24], 31
     - read/write
     - 0
     - [15:0] write data, ignored in a read, [20:16] register address,
       [28:24] PHY address, bit 31 read. A write starts a frame on the main
       port, and a read returns the last command taken.
   * - 0x14
     - MDIO_MAIN_DATA
     - [15:0]
     - read only
     - 0
     - word of the last read frame that ended. A write frame leaves it
       unchanged.
   * - 0x18
     - MDIO_MAIN_STATUS
     - [2:0]
     - read only
     - 0
     - bit 0 busy, bit 1 done, bit 2 the PHY drove the second turnaround bit
       low in the last frame, which was a read. Bits 1 and 2 are set only at
       cycle 2,600 and clear when the next command is taken.
   * - 0x20, 0x24, 0x28
     - MDIO_BACKUP_COMMAND, MDIO_BACKUP_DATA, MDIO_BACKUP_STATUS
     - as for the main port
     - as for the main port
     - 0
     - the same registers for the backup port

When no PHY answers at the address, the pull-up leaves the turnaround bit
high, so status bit 2 reads 0 and the data read 0xFFFF. Read status bit 2
before you use the data.

An access ends with ``rb_err``, read data 0, and changes nothing in these
cases: a write to a command register while its master is busy, a read of a
data register while its master is busy, a write to a data or status register,
and an access to any other offset from 0x00 to 0xFF. A refused command is not
queued, so write it again once busy has cleared.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table:: Serial bus outcomes where requests meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - A command to a busy master, also in cycle 260 of a DAC frame or cycle
       2,600 of a management frame, when busy clears
     - The write ends with ``rb_err`` and the frame in progress goes on
       unchanged. The command register keeps the command of that frame. A
       command taken in the next cycle starts at once.
   * - Commands to different masters
     - Each master takes its own command and the frames run at the same
       time. A status or data read of one master is not held up by the
       others.
   * - A data read while its master is busy
     - The read ends with ``rb_err`` and returns 0, so a stale value is never
       taken for the new one.
   * - A status read in the cycle in which busy clears
     - The read returns the value before the update, busy set and done clear.
   * - ``rst_sys`` in mid-frame
     - Every pin of the block goes to rest as ``rst_sys`` rises, without
       waiting for a ``clk_sys`` edge, so also while ``clk_sys`` is stopped:
       ``dac_spi_sclk`` and ``mdc_<p>`` low, every select high,
       ``dac_spi_sdio`` and ``mdio_<p>`` released. Every register returns to
       its reset value, so the result of the frame is lost and the status
       reads 0. A DAC whose select rises before the 24th rising edge of
       ``dac_spi_sclk`` (before cycle 235) drops the frame, and one cut after
       it has already written the register (assumed DAC behaviour). A DAC
       that drives a read bit stops when its select rises. ``rst_sys`` also
       holds both PHYs in reset (pins at rest), so a PHY drops the frame and
       releases ``mdio_<p>``. A management write whose last rising edge came
       before the reset (cycle 2,540) has reached the PHY, but the PHY's own
       reset can return the register to its reset value. Whether it does is
       in the PHY's data sheet, and the image relies on neither.
   * - An access in the first cycle after ``rst_sys`` ends
     - It is answered one cycle after the request, as any other access. A
       command starts its frame in the cycle that takes it. The PHYs leave
       reset with ``rst_sys`` and need their own start-up time before they
       answer (PHY data sheet). The register bridge drops host requests for
       168 ms after ``rst_sys``, which covers it for host access.
   * - A frame to a DAC or PHY held in reset through ``BOARD_RESETS``
     - The frame runs on the pins and the device ignores it. A DAC read
       returns 0xFF from the pull-up, and a management read returns 0xFFFF
       with status bit 2 at 0.
   * - A reset of any domain other than ``clk_sys``
     - No effect on the block or its pins.

The block gives no ``rb_ack`` while ``rst_sys`` is asserted, so it takes no
access in reset.

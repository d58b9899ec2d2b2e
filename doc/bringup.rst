Board bring-up
==============

The exciter image needs four things from the board before a station can go
on the air: the 122.88 MHz station reference on both reference inputs, the
25 MHz oscillator, the site 1PPS and a gigabit link to at least one studio
host. The reference drives PLL_R and PLL_L, which make the baseband clock and
the edge clocks of the two DAC sides. The oscillator drives PLL_S, which
makes the register clock and the Ethernet transmit clock, so without it the
image cannot be reached at all. The PPS sets station time, and every sample
leaves the DACs at a fixed delay from it. Register names, fields and packet
formats are those of the interface document.

Loading the image
-----------------

``make release`` builds the bitstream from the committed files and writes it
to ``build/flow/exciter.bit``, placed and routed with the committed seed.
``make bitstream`` builds the same file without the other release stages.
Either way the file is written only after the timing judge has passed, so
all four seeds of the flow are placed and routed first. Load the file with
the JTAG tool of your choice. With openFPGALoader, for example, this command
loads it into the configuration memory until the next power cycle:

.. code-block:: sh

   openFPGALoader --cable <your cable> build/flow/exciter.bit

Add ``--write-flash`` to keep it in the board's configuration flash. The
cable name depends on your adapter.

The image carries no DAC or PHY set-up of its own, so both parts start from
their power-up or strapped settings. You can read and write their registers
through the serial bus block once the register bridge answers (DAC and PHY
registers below). The PHYs must delay their own receive clock and not their
transmit clock, by strap or by a register write.

Reaching the registers
----------------------

Every register is reached with register packets on either Ethernet port, as
the host link section describes. The addresses below hold from configuration
until you write new ones, and a reset of ``clk_sys`` does not change them.

.. list-table:: Ethernet addresses after configuration
   :header-rows: 1

   * - Port
     - MAC address
     - IPv4 address
     - UDP port
   * - Main
     - 02:4E:56:58:00:00
     - 192.168.10.10
     - 50000
   * - Backup
     - 02:4E:56:58:00:01
     - 192.168.11.10
     - 50000

The port answers ARP, so your host can find the MAC address itself. After
configuration, and after every reset of ``clk_sys``, the register bridge
drops every request for 168 ms and then refuses the first one with status 3.
Send your first request again with a greater session number, and it opens the
session. A reply with status 3 later on means the same thing, so your tool
must handle it at any time.

The PHYs are held in reset until PLL_S locks and ``clk_sys`` has left reset,
so the link comes up only once the oscillator runs.

First reads
-----------

Read these registers as soon as the bridge answers. Each one tells you
whether a part of the board works before you go further.

.. list-table:: First register reads
   :header-rows: 1

   * - Address
     - Register
     - Value to expect
     - If it differs
   * - 0x0000
     - IDENTIFICATION
     - 0x4E584531
     - You are not talking to this image.
   * - 0x0010
     - BUILD_INFO
     - bits [11:8] read 4, bits 12, 13 and 14 read 1
     - The image is not a full four-station build. The other fields are in
       the control block table.
   * - 0x0014
     - BUILD_TPS
     - 0x03A98000 (61,440,000)
     - 0x000A0000 (655,360) marks an image built for simulation.
   * - 0x0004
     - CLOCK_STATUS
     - bits [4:0] read 0x1F and bits [8:5] read 0. The start-up attempts in
       [23:16] and [31:24] stay the same from one read to the next.
     - See the clock rows of the symptom table.
   * - 0x0704
     - MONITOR_STATUS
     - bits [6:0] read 0x7F a few milliseconds after power-up, [10:8] and
       [14:12] read 7, bit 19 reads 1. With the PPS connected, bit 16 reads
       1, and bit 17 reads 1 once the time base has aligned.
     - A clear bit in [6:0] names the clock whose last window was out of
       range. Bit 19 at 0 means that ``clk_bb`` is stopped.
   * - 0x0700
     - MONITOR_ALARMS
     - 0 once you have cleared the alarms of the power-up
     - Bit 12 (PPS absent) is normal while the PPS is not connected. Every
       other bit points to a clock, a PLL or the PPS.
   * - 0x0020
     - ALARM_SUMMARY
     - bits [19:0] read 0 once every station is on the air
     - Bit 2 stays set until station time runs, [11:8] until the streams
       arrive, [15:12] until the sidebands run.
   * - 0x0104
     - TIME_STATUS
     - state [1:0] reads 2 (running), bit 4 reads 1, bit 5 reads 0, bits 9
       and 10 read 1
     - State 0 means that the time base is still searching for the PPS.
       Bit 5 at 1 means a free-run start without the PPS.
   * - 0x0118
     - TIME_PPS_OFFSET
     - [7:0] reads -1, 0 or +1, and [10:8] reads 2 or 3
     - The PPS edge is near the edge of its window (interface timing, PPS).
   * - 0x011C
     - TIME_PPS_COUNTS
     - the good count in [7:0] rises by one each second, the stray and
       missing counts stay the same
     - Stray or missing edges point to the PPS signal or its timing.
   * - 0x0500
     - SRAM_STATUS
     - 1
     - The SRAM controller is not running, because ``clk_sys`` is in reset.

DAC and PHY registers
---------------------

Each DAC or PHY register access takes three steps. Write the command register
of the bus, read its status register until bit 0 (busy) reads 0, then read
its data register. A DAC frame takes 2.6 us and a management frame 26 us, so
a single request usually finds the status still busy. Send the status and
data reads in a second request. A command or data read sent while the bus is
busy ends with status 1 and does nothing, so read the status and send it
again. The command words are laid out in the serial bus registers table of
the interface document.

The masters keep the serial pins at rest outside a frame, so you can see each
frame on ``dac_spi_sclk`` and ``mdc_<p>`` (probe points below). A status
read in the same request as its command reads 0x1 (busy). Start with the
PHYs, because their identifier registers have values that the PHY's data
sheet gives. The examples use PHY address 1. Use the address that
your board straps.

.. list-table:: First DAC and PHY accesses
   :header-rows: 1

   * - Step
     - Write
     - Then read
     - Value to expect
   * - Main PHY, identifier 1
     - 0x81020000 to 0x0810 (read, PHY 1, register 2)
     - 0x0818, then 0x0814
     - 0x0818 reads 0x6 (done, the PHY answered). 0x0814 holds bits 3 to 18
       of the PHY maker's OUI, as its data sheet gives.
   * - Main PHY, identifier 2
     - 0x81030000 to 0x0810 (register 3)
     - 0x0818, then 0x0814
     - the rest of the OUI, the model and the revision of the PHY
   * - Main PHY, link
     - 0x81010000 to 0x0810 (register 1), twice
     - 0x0814 after each
     - bit 2 reads 1 in the second read once the link is up. The first read
       clears a latched link loss.
   * - Backup PHY
     - the same commands to 0x0820
     - 0x0828, then 0x0824
     - the same values for the backup PHY
   * - DAC d, a register
     - 0x80000000 + d x 0x01000000 + A x 0x100 to 0x0800 (read, DAC d,
       address A)
     - 0x0808, then 0x0804
     - 0x0808 reads 0x2 (done). 0x0804 holds the byte, for example the
       DAC's chip identification at the address that its data sheet gives.
   * - DAC d, write and read back
     - d x 0x01000000 + A x 0x100 + V to 0x0800, then the read above
     - 0x0804
     - V, for a register of the DAC that reads back what you write

Only 16-bit instructions with a 15-bit address and one data byte are sent,
which is the frame assumed for the DAC. Check that the DAC chosen for the
board uses this frame, and that it is set for three-wire operation, before
you trust a DAC read.

.. list-table:: DAC and PHY access symptoms
   :header-rows: 1

   * - Symptom
     - Check
   * - A management read reads 0xFFFF with status bit 2 at 0
     - No PHY answered at that address. Check the address that the board
       straps, ``phy_<p>_reset_n`` (high, and BOARD_RESETS bits 0 and 1 at 0)
       and ``mdc_<p>`` at 2.5 MHz during the frame.
   * - Every DAC read reads 0xFF
     - The DAC does not drive ``dac_spi_sdio``. Check ``dac_reset_n`` of
       that DAC (BOARD_RESETS bits [7:4] at 0, and the side's clocks
       started), its select during the frame, and whether the DAC expects
       this frame and three-wire operation.

Status lights
-------------

The four lights are driven high to light them. They show live levels and
latched monitor alarms, so a light driven from an alarm stays lit until you
clear the alarm.

.. list-table:: Status lights
   :header-rows: 1

   * - Light
     - Ball
     - Lit when
     - In normal operation
   * - ``led[0]``
     - L19
     - all three PLLs are locked and both edge clock sides have started
     - lit
   * - ``led[1]``
     - M19
     - station time runs from the PPS, not in free-run
     - lit
   * - ``led[2]``
     - L18
     - station time runs in free-run, or a PPS alarm (MONITOR_ALARMS bits 12
       to 15) is set
     - dark
   * - ``led[3]``
     - M18
     - a clock or PLL alarm (MONITOR_ALARMS bits 0 to 10) is set, a side has
       lost its ``sclk`` phase or reports a phase error, or the PPS parity
       changed while aligned
     - dark

The ``clk_sys`` and PLL_S alarms light ``led[3]`` straight from ``clk_bb``,
so the light also comes on while ``clk_sys`` is stopped and the registers
cannot be read.

Bring-up order
--------------

Bring the board up in this order. Each step needs the ones before it.

#. Reference clock. Apply 122.88 MHz to ``ref_a_p`` and ``ref_b_p``. PLL_R
   and PLL_L lock, and each side runs its edge clock start-up until the
   ``sclk`` phase is right. ``ref_a_p`` alone runs the baseband and the right
   side (DACs 2 and 3). ``ref_b_p`` runs the left side (DACs 0 and 1). Once a
   side has started, its DAC word clocks run at 122.88 MHz.
#. Oscillator. With 25 MHz on ``osc_25m``, PLL_S locks, ``clk_sys`` leaves
   reset and the PHYs are released. ``led[0]`` lights when the reference
   sides have started as well.
#. PPS. Connect the site 1PPS to ``pps_in``. Its rising edge must fall in
   the window after a ``ref_a_p`` rising edge that the interface timing
   section gives, and the time base aligns after three edges one second
   apart. Without a written label, station time then
   starts from the second count that ``clk_sys`` keeps, which is 0 after
   configuration. That is enough for the checks of this step. Without a PPS,
   station time starts in free-run after 5 s, with the FM carrier only, and
   ``led[2]`` lights.
#. Ethernet link. Once the PHY reports its link, check that ``RX_GOOD`` of
   the port rises and that ARP is answered. Then make the first reads above.
#. Label and configuration. To set the right second, write 1 to
   TIME_CONTROL bit 0 (re-arm) together with the free-run bits that you want
   (0x0503 re-arms and keeps free-run on with its 5 s timeout). Wait until TIME_STATUS
   reads state 0, then write the number of the next second to
   TIME_SET_SECONDS between 0.2 s and 0.8 s after a PPS edge. The time base
   aligns again and starts at the next second boundary. Write the numerology
   (for example the lines of ``tests/cases/numerology_hd.txt``) and the
   station registers, at least ``UPC_FREQ`` and ``UPC_CONTROL`` of each
   station, then any levels and ``DLY_DELAY``. The configuration mirror keeps
   every value and writes it back after a reset of ``clk_bb``.
#. Streams. Start the audio, carrier and RDS streams of each station with
   presentation times 2 ms to 8 ms ahead of station time. The scheduler's
   ``STATUS`` byte of the station clears its lost bit, ``ACCEPTED`` rises and
   ALARM_SUMMARY bits 8 + s and 12 + s clear. RT_STATUS shows locked no
   earlier than 43 ms (2,048 audio periods) after the stream starts. Add a
   subcarrier only after that (auxiliary subcarrier, below).

Auxiliary subcarrier
--------------------

Bring a subcarrier up only once its station is on the air with its audio.
The subcarrier is complex baseband at 48 kS/s that the studio has already
modulated, centred on 0 Hz, and the FM unit moves it to ``AUX_FREQ``. Choose
the centre fc and the one-sided band B of your signal so that the band rule
of the specification holds (fc - B >= 60 kHz and fc + B <= 100 kHz, see the
auxiliary subcarrier, band and host traffic), and keep the magnitude of every
sample within the limit given there.

#. Lower the audio deviation first. With ``AUX_LEVEL`` at 0x1000, write
   ``FM_DEVIATION`` (0x1044 + 0x100 s) as 0x8667 or below, and for a lower
   level follow the rule of the subcarrier's register section.
#. Write ``AUX_FREQ`` (0x105C + 0x100 s) as fc x 2^32 / 240,000, rounded.
   67 kHz is 0x47777777 and 92 kHz is 0x62222222. Read it back. A value
   outside the range reads back as the nearer end.
#. Start the subcarrier stream (type 6) of the station with w5 set to the
   packet number of its stamp and the same lead as the audio. Read the
   scheduler's counters twice a few seconds apart. They are shared by the
   four stations and wrap at 16 bits, so take the difference modulo 65,536.
   ``AUX_ACCEPTED`` (0x0340) rises by 400 a second for each station that
   sends, and ``AUX_DUPLICATE`` (0x034C) by the same amount when both ports
   send. ``AUX_LATE``, ``AUX_EARLY``, ``AUX_MALFORMED`` and ``AUX_EMPTY``
   (0x0344, 0x0348, 0x0350, 0x0354) stay where they are, and ``STATUS``
   bit 4 + 8 s reads 0.
#. Write ``AUX_LEVEL`` (0x1058 + 0x100 s) last, so that the subcarrier comes
   on at the right frequency. 0x1000 gives 7.5 kHz of deviation at full-scale
   magnitude, 10 % injection.

Both registers take effect within one composite sample of the write and are
not ramped, and a new ``AUX_FREQ`` moves the phase by an arbitrary step.
Write ``AUX_LEVEL`` to 0 around a retune to avoid a click. Both registers
keep their values through a ``clk_bb`` reset, and the station comes back
with its subcarrier without a new write.

Measure the subcarrier on a modulation analyzer or an FM receiver with a
composite output. The subcarrier targets of the specification (targets,
subcarrier targets) that you can check there are the composite peak
deviation with the audio at full scale, the subcarrier level against
``AUX_LEVEL``, the pass-band ripple across fc +- B, the mirror of a test
tone at fc - f, the images of the interpolator by 5 and the image of the
interpolator by 4 at 240 kHz - (fc + f), 140 kHz at the top of the band,
which also shows as RF sidebands. Send the test tones that the targets
section names, at the magnitude that it gives. The NCO spurs lie 80 dB or
more below the subcarrier at 0x1000 and may be under the floor of your
analyzer. With ``AUX_LEVEL`` at 0 the carrier must be exactly that of a
station without the subcarrier, whatever the host sends.

.. list-table:: Subcarrier symptoms
   :header-rows: 1

   * - Symptom
     - Check
   * - ``AUX_ACCEPTED`` does not rise
     - ``DROP_PAYLOAD`` of the port (length field against the payload),
       then ``UNKNOWN`` (site and stream ID with type 6) and
       ``AUX_MALFORMED`` (length 126).
   * - ``AUX_LATE`` or ``AUX_EARLY`` rises
     - The stamp or w5 against station time. w5 must name the packet of the
       stamp, one to seven packets ahead of the packet on the air, and the
       lead must lie inside the subcarrier window of the stream scheduler.
   * - ``AUX_EMPTY`` rises or ``STATUS`` bit 4 + 8 s is set
     - Packets arrive too late for their slot or are missing. Compare
       ``AUX_ACCEPTED`` with the 400 packets a second that the host sends.
   * - The subcarrier is silent for about 2.5 ms after every start
     - Normal. The packet in which the start falls is never accepted.
   * - The subcarrier is silent while the audio plays
     - ``AUX_LEVEL`` of the station, then the counters above. The
       subcarrier is muted with the station when the station is lost.

When a station does not come up
-------------------------------

Read the registers first. They name the failing part in most cases, and the
probe points below tell you where to measure it.

.. list-table:: Symptoms and checks
   :header-rows: 1

   * - Symptom
     - Check
   * - No ARP reply and no register reply on either port
     - The 25 MHz oscillator at ball A6, then ``phy_<p>_reset_n`` (high once
       ``clk_sys`` runs) and the PHY link. Measure ``RXC`` of the port at
       125 MHz.
   * - ARP is answered but register requests are not
     - A request in the first 168 ms after a reset is dropped, and the first
       one after that is refused with status 3. Open a session with a
       greater number. ``DROP_ADDRESS``, ``DROP_HEADER`` and ``DROP_PAYLOAD``
       of the port count frames with a wrong address or header.
   * - ``RX_BAD_FCS`` or ``RX_ERROR`` rises on a port
     - The RGMII receive timing. The PHY must delay its own ``RXC``, and the
       nibble order on ``rxd`` has not been confirmed on a board yet.
   * - ``led[0]`` dark, CLOCK_STATUS bit 0 at 0
     - ``ref_a_p`` at balls U16 and T17. Nothing on ``clk_bb`` runs without
       it, and the ``clk_bb`` blocks answer every access with an error.
   * - CLOCK_STATUS bit 1 at 0, stations 0 and 1 silent
     - ``ref_b_p`` at balls P3 and P4.
   * - CLOCK_STATUS bit 3 or 4 at 0, or a start-up attempt count that keeps
       rising
     - The side keeps restarting its edge clock. Measure the word clocks of
       that side, which must run at 122.88 MHz, and the reference jitter and
       duty cycle.
   * - CLOCK_STATUS bits 5 to 8 set
     - A side lost its ``sclk`` phase after it had started. Check the
       reference for glitches or dropouts.
   * - ``led[1]`` dark, TIME_STATUS state stays 0
     - The PPS at ball P19, as a rising edge at 2.5 V levels. A rising stray
       count in TIME_PPS_COUNTS means edges that do not follow the last one
       by one second within two ticks, such as glitches or an edge that
       moves against the reference.
   * - ``led[2]`` lit
     - TIME_STATUS bit 5 shows a free-run start. MONITOR_ALARMS bits 12 to
       15 show an absent, missing, stray or offset PPS edge.
   * - ``led[3]`` lit
     - MONITOR_ALARMS bits 0 to 10 name the clock or PLL. The COUNT register
       of that clock (0x0710 to 0x0728) gives its edges over the last
       window, which the clock monitors table turns into a frequency. Measure
       that clock at its ball.
   * - Station lost (scheduler ``STATUS`` bit 0 of the station's byte)
     - ``RX_STREAM`` of each port, then ``UNKNOWN`` (site or stream ID),
       ``LATE`` and ``EARLY`` (presentation times against station time, and
       the label) and ``MALFORMED`` of the scheduler.
   * - Sidebands not running (ALARM_SUMMARY bit 12 + s)
     - The numerology writes and the ratio error bit of the sideband
       ``STATUS``, then ``MISSED`` of the station, which counts symbols whose
       carriers did not arrive in time.
   * - Audio muted (``DLY_STATUS`` bit 0, ``RT_STATUS`` bit 4)
     - ``SRAM_STATUS`` and the SRAM clock at ball D13. Before the streams
       start, you can write and read back words with the SRAM test port.
   * - No signal from a DAC while ``UPC_STATUS`` shows running
     - ``UPC_CONTROL`` bit 0 and ``UPC_FREQ`` of the station,
       ``BOARD_RESETS`` bits [7:4] and the DAC's reset pin, then the word
       clock and the four lanes of that DAC.
   * - The four DAC outputs are not aligned
     - TIME_PPS_OFFSET and the PPS window. The delay through the ODDRX2F
       cells in silicon is not documented, so measure it once against the
       PPS and record it.

.. list-table:: Probe points
   :header-rows: 1

   * - Signal
     - Balls (true / complement)
     - Expected
   * - ``ref_a_p``
     - U16 / T17
     - 122.88 MHz LVDS, duty cycle 40 % to 60 %
   * - ``ref_b_p``
     - P3 / P4
     - 122.88 MHz LVDS, same copy of the reference
   * - ``osc_25m``
     - A6
     - 25 MHz at 2.5 V levels
   * - ``pps_in``
     - P19
     - one rising edge a second, 1.5 ns to 6.6 ns after a rising edge of
       ``ref_a_p``
   * - ``rgmii_main_rxc``, ``rgmii_backup_rxc``
     - F2, J20
     - 125 MHz from the PHY at 1 Gb/s
   * - ``rgmii_main_txc``, ``rgmii_backup_txc``
     - G3, J19
     - 125 MHz from the FPGA, its edges in the middle of each nibble
   * - ``dac0_wclk_p`` to ``dac3_wclk_p``
     - E4 / D5, N3 / M3, F17 / G18, P20 / R20
     - 122.88 MHz LVDS once the side has started, rising at the start of
       each word
   * - DAC lanes
     - see the pinout
     - 491.52 Mb/s LVDS, four lanes a DAC
   * - ``sram_clk``
     - D13
     - 100 MHz
   * - ``phy_main_reset_n``, ``phy_backup_reset_n``
     - E18, F18
     - high once ``clk_sys`` runs, unless ``BOARD_RESETS`` holds them
   * - ``dac_reset_n[3:0]``
     - J1, K2, K3, J3 (bit 3 to 0)
     - high once ``clk_sys`` runs, unless ``BOARD_RESETS`` holds them
   * - ``dac_spi_sclk``, ``dac_spi_sdio``
     - G2, F1
     - low and released (pulled up) between frames, 24 clock pulses at
       10 MHz in each DAC frame
   * - ``dac_spi_cs_n[3:0]``
     - J5, J4, G1, H2 (bit 3 to 0)
     - high between frames, low for 2.5 us in a frame to that DAC
   * - ``mdc_main``, ``mdio_main``
     - H1, K1
     - low and released (pulled up) between frames, 64 clock pulses at
       2.5 MHz in each management frame
   * - ``mdc_backup``, ``mdio_backup``
     - E16, F16
     - as for the main port

Interface timing
----------------

Every data pin of the DAC lanes, the RGMII ports, the SRAM and the PPS is
driven or sampled by a register or DDR cell in its own I/O logic, so the
timing at these pins depends only on the I/O cells, the clock networks and
the board. The release checks this on every routed seed (flow document, I/O
registers). The budgets below combine three kinds of figure:

* Routed figures come from the nextpnr report of one seed. They are collected
  in the table of routed figures, so that a new run changes only that table.
* Model figures are the I/O cell delays of the Trellis timing database for
  speed grade 8, which nextpnr uses. They are not data sheet figures.
* Assumed figures are marked. The device figures among them must be
  confirmed against the ECP5 and ECP5-5G Family Data Sheet, section External
  Switching Characteristics, which was not read for this document. Where a
  figure is quoted from the ECP5 and ECP5-5G High-Speed I/O Interface
  technical note, the table says so, and it is still marked assumed.

nextpnr times every path between two registers of one clock, including the
paths from the fabric into the I/O cells. It treats the global and edge clock
networks as ideal and reports no delay for them, so the insertion delay and
the skew of a clock at the I/O cells is never a routed figure here.

Device figures
~~~~~~~~~~~~~~

.. list-table:: I/O cell figures, speed grade 8 (ns)
   :header-rows: 1

   * - Cell
     - Figure
     - Value
     - Source
   * - ODDRX2F
     - ECLK to output
     - 0.973 to 0.977
     - model
   * - ODDRX2F
     - D0 to D3 setup to SCLK
     - 0.092
     - model
   * - ODDRX1F
     - SCLK to output
     - 0.739 to 0.743
     - model
   * - IDDRX1F
     - setup and hold to SCLK
     - 0.305 and 0.197
     - model
   * - IDDRX2F
     - setup and hold to ECLK
     - 0.284 and 0.098
     - model
   * - LVDS driver and receiver
     - to pad and from pad
     - 0.957 to 0.959, 0.437
     - model
   * - LVCMOS25 driver, receiver, enable
     - to pad, from pad, enable to pad
     - 1.736 to 1.766, 0.826 to 0.876, 1.747 to 1.940
     - model
   * - ODDRX2F, clock and data aligned
     - data invalid before and after the forwarded clock (tDIB, tDIA)
     - 0.16 each
     - assumed, quoted for 400 MHz in the technical note
   * - IDDRX1F, clock from a PCLK pin
     - window at the pins
     - 0.60 setup, 0.60 hold
     - assumed
   * - PLL output
     - period jitter
     - 0.10 peak to peak
     - assumed
   * - PLL
     - static phase error, input to output
     - 0.30
     - assumed
   * - PLL input
     - duty cycle and period jitter accepted
     - 40 % to 60 %, 0.40 peak to peak
     - assumed

Routed figures
~~~~~~~~~~~~~~

These figures are the largest and smallest routed delays of each group in
the routed report of the committed seed, written by ``make iface-figures``
(``flow/report_iface.py``) into the table below. The table names its seed and
commit. The script fails when a group has no endpoint in the report.

.. include:: routed_figures.inc

Two paths at the SRAM pins are missing from the report. The route from the
``pad_dq_drive`` flop to the 36 enable inverters is not listed, and neither is
the route from the read-data IDDRX1F outputs (Q1) to the controller, so
neither has a routed figure. Both are ``clk_sys`` paths of one whole period.

DAC lanes
~~~~~~~~~

Each lane carries 491.52 Mb/s, so a bit lasts 2.035 ns, and the word clock
runs at 122.88 MHz with the pattern 1100. Lanes and word clock of one DAC
leave ODDRX2F cells on the same edge clock in one bank, so the word clock
rises with the first bit of each word and every other bit edge is also a
lane edge. The DAC must therefore place its sampling point half a bit
(1.02 ns) after the bit edges, with its input delay or its clock
multiplier. The budget below assumes that it does.

.. list-table:: Eye of one lane at the DAC pins (ns)
   :header-rows: 1

   * - Item
     - Amount
   * - Bit time at 491.52 Mb/s
     - 2.035
   * - Data against the word clock leaving the FPGA, tDIB + tDIA (assumed)
     - 0.32
   * - Spread of ODDRX2F and LVDS driver delays among the five outputs (model)
     - 0.01
   * - Edge clock jitter (assumed) and duty-cycle distortion (assumed)
     - 0.10 + 0.10
   * - Board skew within one lane group, plus or minus 0.05 (assumed)
     - 0.10
   * - DAC setup and hold, typical of a 16-bit LVDS DAC (assumed)
     - 0.30 + 0.30
   * - Margin, shared by both sides of the sampling point
     - 0.805

Inside the FPGA the word reaches the ODDRX2F inputs as an ordinary ``sclk``
path of 8.14 ns, which nextpnr times (R1 against 0.092 ns setup, clocks in
R9). The divider reset (R2) is no timing path, because the start-up
sequencer releases it while the edge clock is stopped and lets the edge
clock run only 8 ``clk_bb`` cycles (130 ns) later (clocking specification,
edge clock start-up).

Alignment of the four DACs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The four channels must align within one 122.88 MHz period (8.14 ns). Each
side starts its gearboxes on a tick with N mod 4 = 2 and has the same
latency, so the same IF sample leaves every DAC on the same ``sclk`` edge
count from tick zero. What remains is the offset of the edge clocks at the
pins.

Both DACs of one side share one ECLKSYNCB and one CLKDIVF. The two sides
have their own PLL and divider. CLKDIVF can start on either of two edge clock
edges, so ``sclk`` may rise with the reference edge or 4.07 ns later. The
sequencer of each side samples its ``sclk`` with ``clk_det``, 2.03 ns after
each ``clk_bb`` edge, and restarts the side until sixteen samples in a row
read high. A side is therefore accepted only when its ``sclk`` rose less
than 2.03 ns before or after ``clk_bb``, less the route from the ``sclk``
net to the detector flop, which the report does not give. This bounds the
offset between the sides to 4.07 ns by construction, whatever the PLLs do.
The budget below gives the offset expected from the parts.

.. list-table:: Offset between the left and right DACs (ns)
   :header-rows: 1

   * - Item
     - Amount
   * - Fanout buffer of the reference, output to output (assumed)
     - 0.05
   * - Board mismatch of the two reference copies (assumed)
     - 0.10
   * - Static phase error of PLL_R and PLL_L, 0.30 each (assumed)
     - 0.60
   * - Output jitter of both PLLs, 0.10 each (assumed)
     - 0.20
   * - Edge clock trees and bank buffers, side to side (assumed)
     - 0.30
   * - ODDRX2F and LVDS driver, same cells on both sides (model)
     - 0.01
   * - Board mismatch of the DAC word clocks (assumed)
     - 0.10
   * - Total
     - 1.36
   * - Margin against 8.14
     - 6.78

The two DACs of one side differ only by their bank buffers and board traces,
about 0.41 ns with the same figures. The DAC's own latency from its pins to
its analogue output must also be equal in the four DACs, which the DAC
chosen for the board must guarantee with its synchronization input.

PPS
~~~

The time base takes the second boundary from the first rising edge of
``ref_a_p`` after the rising PPS edge (edge 0). You must deliver the PPS
rising edge at the pins between 1.5 ns and 6.6 ns after a rising edge of
``ref_a_p``. The IDDRX2F on ``eclk_r`` samples the PPS every 2.03 ns, sample
0 on the reference edge, so the edge must keep away from the sample that
decides which reference edge is edge 0.

.. list-table:: PPS keep-out around a reference rising edge (ns)
   :header-rows: 1

   * - Item
     - Amount
   * - IDDRX2F setup and hold at 245.76 MHz (assumed, model 0.284 and 0.098)
     - 0.5
   * - Static phase error of PLL_R between ``ref_a_p`` and ``eclk_r``
       (assumed)
     - 0.3
   * - Clock and data paths from the pins to the I/O cell (assumed)
     - 0.4
   * - Board skew between PPS and reference (assumed)
     - 0.3
   * - Keep-out on each side of the edge
     - 1.5

The reference period is 8.14 ns, which leaves the window from 1.5 ns to
6.64 ns. The pad buffers alone differ by 0.39 ns to 0.44 ns (LVCMOS25 against
LVDS, model), which uses the whole path allowance. The delay from
``ref_a_p`` through PLL_R and the edge clock tree to the IDDRX2F is not
reported, so the position of the window at the pins is assumed. You can
check it on the board, because TIME_PPS_OFFSET shows where each edge fell.

If the board retimes the PPS with a flop on the falling edge of its 122.88
MHz clock, the edge arrives 4.07 ns plus the flop's clock to output after
the reference edge. With 0.5 ns to 2.5 ns (assumed) that is 4.57 ns to
6.57 ns, inside the window with 0.07 ns to spare at the late end.

Bits [10:8] of TIME_PPS_OFFSET give the first high sample of the last edge
within a group of eight. Its value mod 4 is p, counted as 4 when it is 0,
and the edge passed the sampling point between (p - 1) x 2.03 ns and
p x 2.03 ns after the reference edge. Edge 0 follows 8.14 ns after that reference edge, so tick zero of the
labelled second starts 8.14 - p x 2.03 ns to 8.14 - (p - 1) x 2.03 ns after
the PPS edge. An edge inside the window reads p = 1 to 4, and an edge
between 2.03 ns and 6.10 ns reads 2 or 3. When ``clk_bb`` does not rise on
edge 0, tick zero starts one period earlier and every sample leaves one
period later, so the DAC output against the PPS is the same. The IDDRX2F
latency that the decode assumes is in the time base specification.

Reference clock inputs
~~~~~~~~~~~~~~~~~~~~~~

``ref_a_p`` and ``ref_b_p`` are LVDS inputs at 122.88 MHz that feed only
PLL_R and PLL_L. The board must deliver a duty cycle between 40 % and 60 %
and a period jitter below 0.40 ns peak to peak at the pins (both assumed PLL
limits). The edge clocks take the reference jitter through the PLLs, so the
DAC eye and the PPS keep-out above carry it in their jitter terms.

A loss of the reference is seen in two ways. A PLL that loses lock sets its
loss latch once its lock output has passed a two-flop synchronizer on
``clk_sys``, about 30 ns after the lock output falls. How long the PLL keeps
its lock output high after the reference stops is not documented, and the
PLL model drops it 2.5 reference periods (20 ns) after the last edge. A
reference that stays locked but runs off frequency is found by the
``clk_bb`` monitor, which counts ``clk_bb`` over 16,384 ``clk_sys`` cycles
(163.84 us) and accepts 10,027 to 10,105 edges, plus or minus 0.39 %. A
larger error is reported four cycles after the first window that it fills,
at most two windows (327.7 us) after the error begins.

25 MHz oscillator
~~~~~~~~~~~~~~~~~

``osc_25m`` is an LVCMOS25 input that feeds only PLL_S. It must meet the
same assumed PLL input limits as the reference. The transmit clock of both
Ethernet ports comes from it, so it must hold 125 MHz to 100 ppm, and an
oscillator of 50 ppm (assumed) leaves half of that. The ``clk_sys`` monitor
on ``clk_bb`` counts over 8,192 ``clk_bb`` cycles (133.3 us) and accepts
plus or minus 0.39 %, and a stopped oscillator unlocks PLL_S, which resets
``clk_sys``.

RGMII
~~~~~

The PHY must be set to delay its own receive clock and not its transmit
clock. The figures marked assumed must be confirmed against the PHY chosen
for the board.

.. list-table:: RGMII timing budget at the FPGA pins (ns, 125 MHz, 4 ns per nibble)
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - Receive data valid around ``RXC``, PHY with clock delay (assumed)
     - 1.20
     - 1.20
   * - IDDRX1F window with the clock from a PCLK pin (assumed)
     - 0.60
     - 0.60
   * - Board skew, ``RXD`` and ``RX_CTL`` against ``RXC`` (assumed)
     - 0.10
     - 0.10
   * - Receive margin
     - 0.50
     - 0.50
   * - Transmit ``TXC`` edge after data change, 90 degrees
     - 2.00
     - 2.00
   * - ODDRX1F output skew within one bank (assumed)
     - 0.30
     - 0.30
   * - Board skew, ``TXD`` and ``TX_CTL`` against ``TXC`` (assumed)
     - 0.10
     - 0.10
   * - PHY input requirement without clock delay (assumed)
     - 1.00
     - 0.80
   * - Transmit margin
     - 0.60
     - 0.80

Against the routed design of the committed seed (routed figures above):

* Transmit data and ``TXC`` leave identical cells (ODDRX1F and LVCMOS25
  driver, 2.475 ns to 2.509 ns from the clock at the cell, model), so the
  cells add 0.034 ns of skew to the 0.30 ns allowed. The rest of that
  allowance is the skew between the ``clk_tx`` and ``clk_tx90`` networks,
  which is not reported. The 90 degrees are one VCO cycle of PLL_S (2.0 ns).
* The transmit words reach the ODDRX1F inputs within one ``clk_tx`` period
  (R4, clock in R9).
* The ``TXC`` ODDRX1F of each port runs on ``clk_tx90`` and takes its reset
  from a reset synchronizer on ``clk_tx90`` beside it, so the release is a
  ``clk_tx90`` path that nextpnr times (R10). ``rst_tx`` reaches that
  synchronizer as a reset crossing, which the crossing check bounds to a
  ``clk_tx90`` period less 0.5 ns. The forwarded clock therefore starts three
  ``clk_tx90`` edges after ``rst_tx`` is released.
* On receive, data and clock pins have the same LVCMOS25 receiver (0.826 ns
  to 0.876 ns, model), and the IDDRX1F needs 0.305 ns setup and 0.197 ns hold
  at the cell (model). The clock then passes the ``RXC`` network from the
  PCLK pin to the IDDRX1F cells, whose insertion delay I nextpnr does not
  report. At the pins the cell needs 0.36 - I setup and 0.25 + I hold, which
  leaves a receive hold margin of 0.85 - I ns against the PHY and board
  figures above. The assumed data sheet window includes this delay and must
  decide it. If I is longer than 0.85 ns, an input delay (DELAYG) on the
  data pins moves the data with the clock. Without it the cells sample the
  following nibble and the receive framing would pair the nibbles of two
  bytes, so bring-up must confirm the nibble order on the first frames.
* The received nibbles reach the fabric within one receive clock period
  (R5, clocks in R9).

SRAM
~~~~

Every figure in the first table is assumed and must be replaced by the
figures of the fitted device and board. The SRAM figures are those of the
simulation model.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Min (ns)
     - Max (ns)
   * - FPGA I/O register, ``clk_sys`` to pad, every output and ``sram_clk``
     - 2.0
     - 4.5
   * - FPGA DQ enable, fabric register to pad
     - 2.0
     - 7.0
   * - FPGA input register setup and hold at the pad
     - 0.5 setup
     - 1.5 hold
   * - Board trace, each direction
     - 0.3
     - 0.8
   * - SRAM setup and hold of address, controls and data
     - 1.4 setup
     - 0.4 hold
   * - SRAM clock to output
     - 1.5 (output hold)
     - 3.0
   * - SRAM clock to output off (high Z), and to output on
     - 1.0 (on)
     - 3.0 (off)

Times below are from the rising ``clk_sys`` edge at which the command enters
its I/O registers, with the worst combination of minimum and maximum figures.

.. list-table:: Budget at 100 MHz
   :header-rows: 1

   * - Path
     - Arrival
     - Required
     - Slack (ns)
   * - Address, controls and write data to the SRAM, setup
     - 4.5 + 0.8 = 5.3
     - ``sram_clk`` 5 + 2.0 + 0.3 - 1.4 = 5.9
     - 0.6
   * - Address, controls and write data to the SRAM, hold
     - next change 10 + 2.0 + 0.3 = 12.3
     - ``sram_clk`` 5 + 4.5 + 0.8 + 0.4 = 10.7
     - 1.6
   * - Read data to the FPGA, setup
     - edge k + 1 at 15 + 4.5 + 0.8, + 3.0 + 0.8 = 24.1
     - falling edge 25 - 0.5 = 24.5
     - 0.4
   * - Read data to the FPGA, hold
     - edge k + 2 at 25 + 2.0 + 0.3, + 1.5 + 0.3 = 29.1
     - 25 + 1.5 = 26.5
     - 2.6
   * - Read to write turnaround, SRAM off before the FPGA drives
     - SRAM off at 25 + 4.5 + 0.8 + 3.0 + 0.8 = 34.1
     - FPGA on at 50 + 2.0 = 52.0 (write four cycles later)
     - 17.9
   * - Write data held after ``sram_clk`` with the enable falling
     - enable off at 30 + 2.0 = 32.0
     - ``sram_clk`` edge k + 2 at 25 + 4.5 + 0.8 + 0.4 = 30.7
     - 1.3

The read setup slack is the smallest. If the board is slower than assumed,
a fixed input delay (DELAYG) in the DQ input cells moves the sample later,
and the hold slack of 2.6 ns leaves room for it. In simulation every FPGA and
board delay is zero, so the SRAM model sees 5 ns of setup and hold on its
inputs, and the read data are sampled 7 ns after they change and 1.5 ns before
they go.

The same budget with the model figures of the I/O cells is below. Every output,
``sram_clk`` included, leaves an ODDRX1F and an LVCMOS25 driver, 2.475 ns to
2.509 ns after the clock reaches the cell. Referred to the same clock, the
IDDRX1F and its receiver need 0.305 + 0.876 = 1.181 ns setup and
0.197 - 0.826 = -0.629 ns hold at the pad. Because every path starts and ends
at the I/O cells, the insertion delay of ``clk_sys`` cancels, and only its
skew across the top and left banks remains (0.3 ns, assumed, taken against
each path). Board and SRAM figures are those assumed above.

.. list-table:: Budget at 100 MHz with model I/O figures
   :header-rows: 1

   * - Path
     - Arrival
     - Required
     - Slack (ns)
   * - Address, controls and write data to the SRAM, setup
     - 2.509 + 0.3 + 0.8 = 3.609
     - ``sram_clk`` 5 + 2.475 + 0.3 - 1.4 = 6.375
     - 2.77
   * - Address, controls and write data to the SRAM, hold
     - next change 10 + 2.475 + 0.3 = 12.775
     - ``sram_clk`` 5 + 2.509 + 0.3 + 0.8 + 0.4 = 9.009
     - 3.77
   * - Read data to the FPGA, setup
     - 15 + 2.509 + 0.8 + 3.0 + 0.8 + 0.3 = 22.409
     - falling edge 25 - 1.181 = 23.819
     - 1.41
   * - Read data to the FPGA, hold
     - 25 + 2.475 + 0.3 + 1.5 + 0.3 - 0.3 = 29.275
     - 25 - 0.629 = 24.371
     - 4.90
   * - Write data held after ``sram_clk`` with the enable falling
     - enable off at 30 + 0.40 + 0.18 + 2.43 + 1.747 = 34.757 at the earliest
     - ``sram_clk`` edge k + 2 at 25 + 2.509 + 0.8 + 0.4 = 28.709
     - 6.04 or more

The address, control and write-data words reach their ODDRX1F inputs within
one ``clk_sys`` period (R6, clock in R9). The DQ enable passes a fabric flop,
a route to an inverter LUT next to each pad, the LUT, the route to the pad
(R7) and the enable buffer (1.747 ns to 1.940 ns, model). The first route is
not reported, so the earliest enable above counts only the reported parts
and the assumed maximum of 7.0 ns is not confirmed. The enable is launched
one cycle before the write data, and it must drive the pads 1.4 ns before
the ``sram_clk`` edge that takes the first word, 16.4 ns after its launch
with the model figures. The reported parts add up to 6.76 ns (flop 0.40 ns,
LUT 0.18 ns, R7 4.24 ns, buffer 1.94 ns), so the unreported route may take
up to 9.6 ns. The read data leave the IDDRX1F on Q1 and must reach the
controller within one ``clk_sys`` period, a route that is not in the report
and is not checked.

DAC serial bus and PHY management
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The serial bus block drives these pins from ``clk_sys`` flops in the fabric
and samples the inout pins with ``clk_sys`` flops, at the cycles of its frame
tables (DAC serial bus and PHY management). The budget is therefore counted
in ``clk_sys`` cycles, and the few nanoseconds of fabric routing matter only
against the margins below, the smallest of which is 5 ns. The pins need no
I/O register. The routes from the flops to
the pads and from the pads to the sampling flops are not in the routed
figures above, so the skew between two pins of one bus is taken as 5 ns at
most and the route of a read bit from its pad to its flop as 5 ns at most
(both assumed). Every DAC figure is assumed. The PHY figures are those of
clause 22 and must be checked against the PHY chosen for the board.

.. list-table:: DAC serial bus at 10 MHz (ns)
   :header-rows: 1

   * - Item
     - Given by the FPGA
     - Required by the DAC (assumed)
     - Margin
   * - ``dac_spi_sclk`` high and low
     - 50 and 50, less 5 of skew
     - 20 and 20
     - 25
   * - ``dac_spi_sdio`` setup to the rising edge
     - 50, less 5 of skew
     - 5
     - 40
   * - ``dac_spi_sdio`` hold after the rising edge
     - 50, and 40 for the last instruction bit of a read, less 5 of skew
     - 5
     - 30
   * - Select setup to the first rising edge
     - 50, less 5 of skew
     - 5
     - 40
   * - Select hold after the last rising edge
     - 150, less 5 of skew
     - 5
     - 140
   * - Select high between frames
     - 110 or more
     - 20
     - 90
   * - Read bit valid at the FPGA flop, from the falling edge at the pin
     - sampled 90 after the edge, less 5 of skew and 5 of route
     - the DAC drives within 20
     - 60
   * - Read bit held at the FPGA flop, to the next falling edge at the pin
     - sampled 10 before the edge, and the DAC changes after it
     - output hold 0 or more
     - 10 or more
   * - FPGA releases ``dac_spi_sdio`` before the DAC drives it
     - released 10 before the falling edge, less 5 of skew
     - the DAC drives from the edge
     - 5
   * - DAC releases ``dac_spi_sdio`` before the FPGA drives it again
     - drives again 110 or more after the select rises
     - the DAC releases within 20 of the select
     - 90

.. list-table:: PHY management at 2.5 MHz (ns)
   :header-rows: 1

   * - Item
     - Given by the FPGA
     - Required by clause 22
     - Margin
   * - ``mdc_<p>`` high and low, and period
     - 200 and 200, less 5 of skew, and 400
     - 160 and 160, and 400
     - 35, and 0
   * - ``mdio_<p>`` setup to the rising edge
     - 200, less 5 of skew
     - 10
     - 185
   * - ``mdio_<p>`` hold after the rising edge
     - 200, less 5 of skew
     - 10
     - 185
   * - Read bit valid at the FPGA flop, from the rising edge at the pin
     - sampled 390 after the edge, less 5 of skew and 5 of route
     - the PHY drives within 300
     - 80
   * - Read bit held at the FPGA flop, to the next rising edge at the pin
     - sampled 10 before the edge, and the PHY changes after it
     - output hold 0 or more
     - 10 or more
   * - FPGA releases ``mdio_<p>`` before the PHY drives the turnaround
     - released 200 before the rising edge of bit 46
     - the PHY drives from that edge
     - 200
   * - PHY releases ``mdio_<p>`` before the FPGA drives it again
     - drives again 610 or more after the last rising edge
     - the PHY releases within 300 of that edge
     - 310

The read hold rows hold whatever the routes are, because the device changes
its output only after the clock edge that the FPGA sends, and every route
delays that change further. The release of ``dac_spi_sdio`` has the smallest
margin: the enable falls one cycle before ``dac_spi_sclk``, and only the skew
between the two paths to their pads can eat the 10 ns between them. If the
DAC chosen for the board drives ``dac_spi_sdio`` before its falling edge, the
two drivers meet for that time. ``mdc_<p>`` runs exactly at the 400 ns period
of clause 22, the fastest that the clause allows, and its high and low times
keep 35 ns of margin.

Static pins
~~~~~~~~~~~

The status lights (``led``), ``phy_<p>_reset_n`` and ``dac_reset_n`` are
levels, asynchronous to every device that reads them, and have no budget.
Their routed delays from flop to pad (R8) are given only for completeness.

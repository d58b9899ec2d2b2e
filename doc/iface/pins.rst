Pins and clock signals
----------------------

The top level ``exciter_top`` holds the pins, the PLLs, the edge clocks and the
domain resets. The ball of every port, its I/O standard and its bank are in
the pinout document, which is generated from the pin plan together with the
LPF. Every bank runs at 2.5 V.

A differential port is named after its true pin and ends in ``_p``. The LPF
sets ``IO_TYPE=LVDS`` on it, and the complement ball of the pair is driven or
terminated by the I/O cell, so it is not a port. A testbench drives or watches
only the ``_p`` port.

Ports
~~~~~

.. list-table:: ``exciter_top`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Standard
     - Meaning
   * - ``ref_a_p``
     - 1
     - in
     - LVDS, 100 ohm on die
     - 122.88 MHz reference for PLL_R, on the LRC PLL input
   * - ``ref_b_p``
     - 1
     - in
     - LVDS, 100 ohm on die
     - second copy of the reference for PLL_L, on the LLC PLL input
   * - ``osc_25m``
     - 1
     - in
     - LVCMOS25
     - 25 MHz oscillator for PLL_S, on a ULC PLL input
   * - ``pps_in``
     - 1
     - in
     - LVCMOS25, pull-down
     - site 1PPS, rising edge, in the window of the interface timing section
   * - ``dac<d>_lane_p``
     - 4
     - out
     - LVDS
     - DAC d data lanes, d = 0 to 3 (DAC lanes section)
   * - ``dac<d>_wclk_p``
     - 1
     - out
     - LVDS
     - DAC d word clock, pattern 1100
   * - ``dac_spi_sclk``, ``dac_spi_sdio``
     - 1, 1
     - out, inout
     - LVCMOS25
     - DAC serial bus (DAC serial bus and PHY management section),
       ``sdio`` pulled up
   * - ``dac_spi_cs_n``
     - 4
     - out
     - LVCMOS25
     - DAC selects, bit d for DAC d
   * - ``dac_reset_n``
     - 4
     - out
     - LVCMOS25
     - DAC resets, bit d for DAC d
   * - ``rgmii_<p>_*``
     - 12 pins
     - in and out
     - LVCMOS25
     - RGMII port p (``main`` or ``backup``), as in the RGMII ports section
   * - ``mdc_<p>``, ``mdio_<p>``
     - 1, 1
     - out, inout
     - LVCMOS25
     - PHY management of port p, ``mdio`` pulled up
   * - ``phy_<p>_reset_n``
     - 1
     - out
     - LVCMOS25
     - PHY reset of port p
   * - ``sram_dq``
     - 36
     - inout
     - LVCMOS25, fast
     - SRAM data
   * - ``sram_a``
     - 21
     - out
     - LVCMOS25, fast
     - SRAM address
   * - ``sram_clk``, ``sram_adv_ld_n``, ``sram_we_n``, ``sram_ce_n``, ``sram_oe_n``
     - 1 each
     - out
     - LVCMOS25, fast
     - SRAM clock and controls
   * - ``sram_bw_n``
     - 4
     - out
     - LVCMOS25, fast
     - SRAM byte writes
   * - ``led``
     - 4
     - out
     - LVCMOS25
     - status lights, high is lit

The status lights are described with the control unit.

Station outputs
~~~~~~~~~~~~~~~

Each station leaves on its own DAC, driven from the edge clock of the side
that holds that DAC. The upconverter of a station runs its gearbox on the
``sclk`` of the same side and takes that side's start strobe and parity.

.. list-table:: Station to DAC
   :header-rows: 1

   * - Station
     - DAC ports
     - Bank
     - Side clocks
   * - 0
     - ``dac0_lane_p``, ``dac0_wclk_p``
     - 7
     - ``eclk_l``, ``sclk_l``
   * - 1
     - ``dac1_lane_p``, ``dac1_wclk_p``
     - 6
     - ``eclk_l``, ``sclk_l``
   * - 2
     - ``dac2_lane_p``, ``dac2_wclk_p``
     - 2
     - ``eclk_r``, ``sclk_r``
   * - 3
     - ``dac3_lane_p``, ``dac3_wclk_p``
     - 3
     - ``eclk_r``, ``sclk_r``

Until its upconverter has started, a DAC receives sample 0 with the word
clock running.

Pins at rest
~~~~~~~~~~~~

The DAC serial bus and the PHY management pins rest between frames and while
``rst_sys`` is asserted. Their frames are given in the section on the DAC
serial bus and PHY management. The SRAM pins belong to the delay path, whose
section gives their state in reset.

.. list-table:: Pins at rest
   :header-rows: 1

   * - Pins
     - Value
   * - ``dac_spi_sclk``, ``dac_spi_cs_n``, ``dac_spi_sdio``
     - low, all high, released, between frames and from the moment
       ``rst_sys`` rises
   * - ``dac_reset_n``
     - low while the clocks of the DAC's side start (PLL_R for DACs 2 and 3,
       PLL_R and PLL_L for DACs 0 and 1) or the control register holds it,
       never for ``rst_sys``, so a stopped oscillator leaves the carrier on
       the air
   * - ``phy_<p>_reset_n``
     - low while ``rst_sys`` is asserted or the control register holds them
   * - ``mdc_<p>``
     - low, between frames and from the moment ``rst_sys`` rises
   * - ``mdio_<p>``
     - released, between frames and from the moment ``rst_sys`` rises

Gearbox start signals
~~~~~~~~~~~~~~~~~~~~~

Each side gives its gearboxes three signals on its own ``sclk``.

.. list-table:: Start signals of one side (``x`` is ``l`` or ``r``)
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``rst_sclk_x``
     - asserted while the side's PLL is unlocked, while its start-up sequencer
       runs, and while the control register holds the domain
   * - ``sclk_x_start``
     - high for exactly one cycle, the one that starts at the ``clk_bb``
       edge that starts a tick N with N mod 4 = 2
   * - ``sclk_x_parity_odd``
     - ``bb_parity_odd`` through a two-flop synchronizer

A strobe is issued after ``rst_sclk_x`` ends, after ``rst_bb`` ends, after
every ``time_start``, after the tick count steps (alignment to the PPS), and
after the parity changes. In each case it comes at a tick with N mod 4 = 2
within eight ticks of the event, and the parity has been steady for at least
eight ``sclk`` cycles before it. After a ``time_start`` at tick N0 the strobe
comes at N0 + 2 or N0 + 6. Both keep the same latency, because the gearbox
only needs the strobe on a tick with N mod 4 = 2. The time base testbench
checks the tick of every strobe and that one follows each start (run record
2026-12-21-top-wiring).

The ODDRX2F cells of the DAC lanes take ``sclk_x`` and ``eclk_x`` of their
side and are reset by the side's divider reset, which the start-up sequencer
drives from a ``clk_bb`` flop.

Register fabric
~~~~~~~~~~~~~~~

The register fabric (``reg_fabric``) takes the ``clk_sys`` register bus from
the register bridge and passes each access to one block of the register map.
Blocks on ``clk_sys`` see the bus directly. Blocks on ``clk_bb`` are reached
through the scheduler's register crossing (``regbridge_bbr``), and a decoder on
``clk_bb`` (``reg_fabric_bb``) selects the block there.

.. list-table:: Blocks reached by the fabric
   :header-rows: 1

   * - Addresses
     - Block
     - Clock
   * - 0x0000 to 0x00FF
     - control
     - ``clk_sys``
   * - 0x0100 to 0x01FF
     - station time and PPS
     - ``clk_sys``
   * - 0x0200 to 0x02FF
     - Ethernet ports (main from 0x0200, backup from 0x0280)
     - ``clk_sys``
   * - 0x0300 to 0x03FF
     - stream scheduler
     - ``clk_bb``
   * - 0x0400 to 0x04FF
     - sideband numerology
     - ``clk_bb``
   * - 0x0500 to 0x05FF
     - SRAM and delay arbiter
     - ``clk_sys``
   * - 0x0600 to 0x06FF
     - capture buffer
     - ``clk_sys``
   * - 0x0700 to 0x07FF
     - clock and PPS monitors
     - ``clk_sys``
   * - 0x0800 to 0x08FF
     - DAC serial bus and PHY management
     - ``clk_sys``
   * - 0x1000 + 0x100 x s + 0x00 to 0x3F
     - station s: rate tracker and delay line registers
     - ``clk_bb``
   * - 0x1000 + 0x100 x s + 0x40 to 0xFF
     - station s: FM, combiner and upconverter registers
     - ``clk_bb``

The bus serves one access at a time. The fabric takes a request in a cycle in
which ``rb_req`` is high and ``rb_ack`` is low, so the bridge must drop
``rb_req`` in the cycle after ``rb_ack``. Because accesses never overlap, two
requests cannot meet on one register. Each unit samples its fields at the
ticks that its own section states.

Access times are counted in ``clk_sys`` cycles from the edge at which the
fabric takes the request to the first edge at which ``rb_ack`` is sampled
high. The unit bench of commit f4489bc, with ``clk_sys`` at 100 MHz and
``clk_bb`` at 61.44 MHz, measured these times (run record
2026-12-27-host-access-cycles):

.. list-table:: Host access times
   :header-rows: 1

   * - Access
     - ``clk_sys`` cycles
   * - ``clk_sys`` block
     - 4
   * - ``clk_bb`` block, through the mirror
     - 20 to 22
   * - ``clk_bb`` stopped, ends with ``rb_err``
     - 207

An access ends with ``rb_err`` and read data 0 in these cases:

* The address is not word aligned or lies outside the blocks above, for
  example in 0x0900 to 0x0FFF. The error comes in the cycle after the fabric
  takes the request.
* The block answers with an error, for example at an unlisted offset or on a
  write to a read-only register. Such a write changes nothing.
* No answer has come 256 ``clk_sys`` cycles after the fabric took the
  request. The crossing gives up first, after about 200 cycles, when
  ``clk_bb`` is stopped or held in reset.

When the crossing gives up, it resets its ``clk_sys`` half, and the ``clk_bb``
half drops the request on its first edges, even after ``clk_bb`` was stopped.
An access that ended with ``rb_err`` never runs later, unless its request had
already passed the first of the three stages of the ``clk_bb`` synchronizer
when ``clk_bb`` stopped (crossing into clk_bb section). An access cut by a short
reset of ``clk_bb`` is sent again once both halves have left reset, and it
then completes normally. A reset of ``clk_sys`` also resets the bridge and the
fabric, so the access in progress is dropped without an answer. After either
reset the configuration mirror writes the host's ``clk_bb`` registers back,
and until it is done it ends every access to a ``clk_bb`` block with
``rb_err`` in the cycle after the fabric takes it (register bridge section).

The station blocks are held on ``clk_bb`` by ``station_regs``, one per
station. They take the reset values of the FM, combiner and upconverter
register tables on every ``rst_bb``, and then the values that the mirror
writes back.

Simulation models
~~~~~~~~~~~~~~~~~

The ECP5 primitives that the top level instantiates have models in
``sim/ecp5`` for Verilator (with ``--timing``) and Icarus (with ``-g2012``).
Each model carries ``timescale 1ns / 1ps``. Their random choices come from the
plusarg ``+ecp5_seed=N`` mixed with the instance path, so a seed repeats a run
exactly in either simulator.

With Verilator you must add ``--x-initial-edge``. Without it a reset
synchronizer whose asynchronous input is already high at time 0 never sees an
edge, and the domain starts out of reset before its PLL has locked. That
option runs every clocked process once at time 0. Start from Verilator's
zero state, because registers without a reset rely on the values that
configuration loads.

.. list-table:: Model behaviour that a testbench sees
   :header-rows: 1

   * - Model
     - Behaviour
   * - EHXPLLL
     - Measures the CLKI period and starts its outputs at the fourth input
       edge. The divider phase is drawn at random in steps of one input period
       (for PLL_R, ``clk_bb`` rises on an even or odd reference edge). LOCK
       rises 100 to 163 input cycles later. The outputs stop and LOCK falls
       when no input edge arrives for 2.5 periods or a period changes by more
       than 1 %.
   * - ECLKSYNCB
     - STOP takes effect on the second falling ECLKI edge, so the gated clock
       never has a short high phase.
   * - CLKDIVF
     - DIV "2.0" or "4.0". After RST, CDIVX first rises on the first or the
       second CLKI edge, drawn at random for every reset.
   * - ODDRX2F
     - The word taken on an SCLK edge leaves from the next SCLK edge on, D0
       first, one bit per ECLK edge.
   * - IDDRX2F
     - The four bits of one SCLK period (Q0 first) appear on Q0 to Q3 two SCLK
       periods later.
   * - ODDRX1F, IDDRX1F
     - D0 leaves in the high half and D1 in the low half of the cycle after
       the capture. Q0 is the rising-edge sample, Q1 the falling-edge sample
       of the previous cycle.

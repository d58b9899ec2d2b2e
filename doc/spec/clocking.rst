Clocks and resets
-----------------

Three PLLs make every clock of the image. PLL_R and PLL_L each take one copy
of the 122.88 MHz station reference from the board's fanout buffer and drive
the edge clocks of their own side, because an ECLKSYNCB can only take a PLL,
a PCLK pin or fabric routing of its own side. PLL_R also makes ``clk_bb``, so
the baseband, station time and the right edge clock share one VCO. PLL_S runs
from the 25 MHz oscillator and keeps the control plane alive when the
reference is lost.

Clocks
~~~~~~

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Users
   * - ``clk_bb``
     - 61.44 MHz
     - PLL_R CLKOS, VCO / 8
     - station time, baseband units, IFFT, upconverter cores, scheduler read
       side, start-up sequencers
   * - ``clk_det``
     - 61.44 MHz
     - PLL_R CLKOS2, VCO / 8, one VCO cycle (2.03 ns) after ``clk_bb``
     - the two sclk phase detectors only
   * - ``eclk_r``, ``eclk_l``
     - 245.76 MHz
     - PLL_R and PLL_L CLKOP through one ECLKSYNCB per side
     - ODDRX2F of the DAC lanes on that side, IDDRX2F of the PPS (right)
   * - ``sclk_r``, ``sclk_l``
     - 122.88 MHz
     - CLKDIVF (DIV "2.0") of each edge clock
     - gearboxes, PPS pairing (right)
   * - ``clk_sys``
     - 100 MHz
     - PLL_S CLKOP, VCO / 5
     - register bus, packet router, register bridge, configuration mirror,
       SRAM controller and delay arbiter, control, capture, monitor and time
       registers, second keeper, DAC serial bus and PHY management masters
   * - ``clk_tx``, ``clk_tx90``
     - 125 MHz, 0 and 90 degrees
     - PLL_S CLKOS and CLKOS2, VCO / 4
     - RGMII transmit of both ports
   * - ``rxc_main``, ``rxc_backup``
     - 125 MHz
     - PHY receive clocks on PCLK pins F2 and J20
     - RGMII receive

.. list-table:: PLL settings (feedback from CLKOP in every PLL)
   :header-rows: 1

   * - PLL
     - Site
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Outputs (DIV, CPHASE)
   * - PLL_R
     - LRC
     - ``ref_a_p`` on U16
     - 1
     - 2
     - 491.52 MHz
     - CLKOP (2, 0), CLKOS (8, 0), CLKOS2 (8, 1)
   * - PLL_L
     - LLC
     - ``ref_b_p`` on P3
     - 1
     - 2
     - 491.52 MHz
     - CLKOP (2, 0)
   * - PLL_S
     - ULC
     - ``osc_25m`` on A6
     - 1
     - 4
     - 500 MHz
     - CLKOP (5, 2), CLKOS (4, 2), CLKOS2 (4, 3)

The CPHASE values follow the convention of the Trellis PLL calculator
(``ecppll``), which puts the zero phase of each output at (DIV - 1) / 2 for the
primary output and adds whole VCO cycles for the secondary outputs. nextpnr
derives the output frequencies from these dividers and the FREQUENCY of each
input in the LPF.

Pins and banks
~~~~~~~~~~~~~~

Every clock input sits on a dedicated PLL or PCLK pin of its bank. The ULC
PLL has two dedicated input pairs in this package: GPLL0 on A4 and A5
in bank 7, and GPLL1 on A6 and B6 in bank 0. The oscillator uses GPLL1 (A6),
which keeps it in bank 0 as planned and leaves the bank 7 pair at row 11 free
for DAC 0. nextpnr routes A6 to the ULC PLL over its dedicated path
(``REFCLK1``), as the routed netlist of the probe design shows (run record
2026-12-21-top-pinplan).

Each side uses a single ECLKSYNCB. nextpnr carries its output to both banks
of the side through the bank edge clock buffers (``eclk_r`` to banks 2 and 3,
``eclk_l`` to banks 6 and 7), so no ECLKBRIDGECS is placed. ``ref_a_p`` and
``ref_b_p`` sit on the C/D pair of row 92 of their banks, so the A/B pair of
the same row still takes a DAC lane. The generated pinout lists every ball.

Edge clock start-up
~~~~~~~~~~~~~~~~~~~

CLKDIVF can start on either of two ``eclk`` edges, so ``sclk`` may rise with
the reference rising edge or 4.07 ns later. Each side has one sequencer on
``clk_bb`` that repeats these steps until the phase is right:

#. Set STOP of the ECLKSYNCB and RST of the CLKDIVF for 16 cycles.
#. Release RST while the edge clock is stopped, and wait 8 cycles.
#. Release STOP from a ``clk_bb`` flop, and wait 32 cycles.
#. Sample ``sclk`` with ``clk_det``. The specified phase has ``sclk`` rising
   with ``clk_bb``, so it reads high 2.03 ns after each ``clk_bb`` edge. Sixteen
   high samples in a row end the start-up, and one low sample restarts it.

After the start-up the sequencer keeps sampling, and a low sample restarts the
side and sets the phase-lost flag. ``rst_sclk_x`` stays asserted until the
side has started.

Each ``sclk`` domain also samples a ``clk_bb`` toggle and a mark of every tick
with N mod 4 = 1 on its falling edges. These come 4.07 ns after a ``clk_bb``
edge on the right side and 2.03 ns to 6.10 ns after it on the left. From these it knows which of its cycles start on a ``clk_bb`` edge, and
it places the gearbox start strobe (interface document, gearbox start
signals).

Resets
~~~~~~

Every domain has one reset, asserted asynchronously and released after three
edges of its own clock. The control block can hold each domain alone.

The ``sclk`` resets ``rst_sclk_l`` and ``rst_sclk_r`` are edge-aligned instead,
because the phase trackers, the gearboxes and the PPS group take them as
synchronous resets while the DAC cells and ``clk_bb`` read their outputs. A
catch flop takes the cause at once and two synchronizer stages follow it, so
each reset changes on edges of its own ``sclk`` only. It is high after the
second ``sclk`` edge after its cause, or after the third when the cause falls
in the setup window of the first edge, and it is released after three edges
like the others. The sweeps of runs 2026-12-27-gearbox-sclk-reset and
2026-12-27-reset-copies-pps found it high after the second edge at every step.
The third edge needs a first stage that resolves late, which no simulation
shows.

.. list-table:: Domain resets
   :header-rows: 1

   * - Reset
     - Asserted while
     - A reset of this domain alone
   * - ``rst_bb``
     - PLL_R unlocked, DOMAIN_HOLD bit 0
     - Station time returns to search and the datapath stops. The crossings
       to ``clk_sys`` and ``sclk`` clear their ``clk_sys`` or ``sclk`` side on
       that clock's own edges. The host's registers keep
       their values. The configuration mirror writes them back, and while
       ``clk_sys`` runs the time base takes no PPS edge until it has. The
       second count survives in the ``clk_sys`` keeper, or in the time base's
       own count while ``clk_sys`` is stopped, and labels the first accepted
       PPS edge, and the datapath restarts at the next qualified second. The
       sclk sides keep their phase, and a new gearbox strobe follows.
   * - ``rst_sys``
     - PLL_S unlocked, DOMAIN_HOLD bit 1 (1,023 cycles)
     - The register bus, router and time registers restart, the keeper loses
       its count until ``clk_bb`` reports the next second, and the PHYs are
       held in reset. A DAC serial or management frame ends at once with its
       pins at rest. The DACs stay out of reset, and station time on
       ``clk_bb`` runs on, so the stations stay on the air. The port
       addresses and the free-run setting keep the host's last write. The
       mirror keeps its entries and writes them back after the release.
   * - ``rst_sclk_l``, ``rst_sclk_r``
     - that side's PLL unlocked or its sequencer running, DOMAIN_HOLD bit 2 or
       3
     - The gearboxes of that side restart from the next strobe. The edge
       clock and its phase are kept.
   * - ``rst_tx``
     - PLL_S unlocked, DOMAIN_HOLD bit 4
     - Transmit framing of both ports restarts.
   * - ``rst_rx_main``, ``rst_rx_backup``
     - PLL_S unlocked, DOMAIN_HOLD bit 5 or 6
     - Receive framing of that port restarts.

The sequencers and the ``clk_bb`` toggle have their own resets, held only while
their PLLs are unlocked, so a test reset of ``clk_bb`` does not restart the
edge clocks. The control block and the ``clk_sys`` half of the monitors use
``rst_sys_por``, held only while PLL_S is unlocked, and the ``clk_bb`` half of
the monitors uses the reset of the right sequencer. A domain hold from the
control block therefore clears neither the holds nor the monitor alarms.

The sideband generator, the scheduler and the delay lines use ``rst_bb`` as
a synchronous reset. They take an edge-aligned copy with the same inputs
(``rst_bb_sync``), built like the ``sclk`` resets. It releases on the same edge
as ``rst_bb``, or one cycle apart when the release meets a ``clk_bb`` edge, and
every unit waits for a later ``time_start`` anyway. The register bridges take
``rst_sys`` itself as a synchronous reset as well as an asynchronous one.

While a clock is stopped its edge-aligned reset cannot assert, so the ``sclk``
logic keeps its state until the clock starts again, with the reset still
asserted. The PPS group therefore carries a sequence bit, and ``clk_bb`` takes
each group once.

Crossings owned by the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These paths leave one clock and enter a related one without a synchronizer.
nextpnr does not time them, so the crossing report must bound each routed
delay inside its window.

.. list-table:: Related-clock paths of the top level
   :header-rows: 1

   * - From
     - To
     - Signal
     - Window
   * - ``clk_bb`` flop
     - ``sclk_x`` falling edge
     - ``bb_toggle``, ``mark``
     - 4.07 ns into ``sclk_r`` and 2.03 ns into ``sclk_l``, less the skew of
       the two clock trees (clock-domain crossings, related clocks)
   * - ``sclk_r`` flop, updated between ``clk_bb`` edges
     - ``clk_bb``
     - ``group`` (PPS samples)
     - 8.14 ns less the skew
   * - ``sclk_x`` clock net
     - ``clk_det`` flop
     - ``det_sample``
     - 2.03 ns less the skew, on either side of the sample

The phase detectors take ``sclk`` as data, so the route from the clock net to
the ``det_sample`` flop is part of this window. With the clock and time logic
alone, the largest routed delays over four seeds were 1.57 ns into the falling
edge of ``sclk_r`` and 1.26 ns from ``sclk_r`` into ``clk_bb`` (run record
2026-12-21-top-time-unit). The detector route was not read.

Output latency
~~~~~~~~~~~~~~

Every unit on the air path starts from ``time_start``, or from a copy of it
that is high in the same cycle, and works at fixed ticks. The delay from a
sample's presentation time to the DAC pins is therefore the sum of the unit
latencies below and is the same after every start, reset or clock loss. Each figure is taken from the unit's own section. Delays through
filters are counted to the centre of the impulse response.

.. list-table:: Latency of each stage
   :header-rows: 1

   * - Stage
     - From
     - To
     - Delay
   * - Sideband generator
     - OFDM grid position of a sample
     - ``sb_valid`` carrying it (time_phase 32)
     - 96 + 512 x 5120 / 3969 = 756.48 ticks
   * - FM composite and modulator
     - first tick of audio period a at the FM input
     - ``fm_valid`` (time_phase 40)
     - 35,208 ticks
   * - Combiner, sideband input
     - ``sb_valid``
     - ``comb_valid`` (time_phase 48 of the next sample)
     - 80 ticks
   * - Combiner, FM input
     - ``fm_valid``
     - ``comb_valid``
     - 72 ticks
   * - Upconverter and gearbox
     - start of the input tick
     - centre of the impulse response at the ODDRX2F inputs
     - 1,251.5 periods
   * - ODDRX2F
     - start of the ``sclk`` cycle that holds the word on D0 to D3
     - first bit of the word at the pins
     - 2 periods

A period here is one 122.88 MHz period (8.14 ns), and a tick is two periods.
The gearbox adds one period when ``bb_parity_odd`` is set, but tick zero then
starts one period earlier, so against the reference edge after the PPS the
delay does not depend on the parity.

.. list-table:: Pipeline delay from presentation time to the DAC pins
   :header-rows: 1

   * - Path
     - Presentation time
     - Delay
   * - Sidebands
     - OFDM grid position, N = p x 327,680 / 3969
     - 2 x (756.48 + 80) + 1,251.5 + 2 = 2,926.46 periods (23.82 us)
   * - FM carrier
     - first tick of the audio period at the FM input
     - 2 x (35,208 + 72) + 1,251.5 + 2 = 71,813.5 periods (584.42 us)

In the image, the rate tracker of each station pulls the audio from the
jitter-buffer reader and presents each sample at N mod 1280 = 640 of an audio
period, its target delay D (RT_TARGET_DELAY, 12,800 ticks at reset) after the
sample's stamp, plus its phase error. The delay line then
presents the sample at tick 1,216 of the period DLY_DELAY periods later, and
the FM unit takes it as the audio of that period. The FM path delay from the
stamp is therefore 2 x (D - 640 + 1,280 x DLY_DELAY + 35,208 + 72) + 1,253.5
periods, which is 96,133.5 periods (782.34 us) with the reset values
(DLY_DELAY 0). The delay line adds nothing to the sideband path.

The auxiliary subcarrier takes the FM path without the rate tracker and the
delay line. The scheduler presents the sample stamped T in the audio period
that starts at T - 1,280, so its delay from the stamp is 2 x (35,208 + 72 -
1,280) + 1,253.5 = 69,253.5 periods (563.59 us). This figure is derived from
the stage latencies above and has not been measured on its own.

The top-level testbench compares every DAC word with the model's
upconverter output for the same tick, so it measures only the last part of
the path. The sample that the core computes for IF index 2N + j leaves the
pins at the start of tick N plus 8 + j periods: 6 periods to the ODDRX2F
inputs and 2 through the cell. The testbench therefore must find a delay of
exactly 8 periods on every DAC, for both parities. Its smoke case with seed 2
and the PPS 1.6 ns after its reference edge found 8 periods (less 0.032 of
the word clock edge) on all four DACs, with all 786,433 words of each equal to
the model (run record 2026-12-21-top-wiring). The 2 periods of the
ODDRX2F are the behaviour of the primitive model. The silicon latency is not
documented, so bring-up must measure it once, as for the PPS capture.

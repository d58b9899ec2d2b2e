Exciter specification
=====================

The exciter image serves four FM stations from one LFE5U-85F-8BG381. Each
station receives stereo audio, RDS blocks and mapped OFDM carriers from its
studio host over UDP and leaves as a real IF at 122.88 MS/s on its own LVDS
DAC. Every station follows the same path:

#. The stream scheduler writes audio, RDS and carriers from both Ethernet ports
   into the station's jitter buffers, and the first copy of each slot wins.
#. The audio is read at the station's 48 kHz rate, delayed by the diversity
   delay in external SRAM, pre-emphasized, multiplexed into the stereo
   composite with pilot and RDS, and frequency-modulated to complex baseband
   at 960 kS/s.
#. The carriers go through a 2,048-point IFFT that all four stations share,
   get their cyclic prefix and window, and are resampled from 744,187.5 S/s
   to 960 kS/s.
#. The combiner adds the analog and digital signals under level loops and
   crest control.
#. The upconverter interpolates by 128 and mixes the sum to the station's IF.

All timing is taken from station time, which counts ``clk_bb`` ticks since the
epoch and is aligned to the site 1PPS. Every packet carries a presentation time
in station time, and a sample presented at time T leaves the DAC pins at T plus
the fixed pipeline delay of this specification. You will find the boundaries
between units in the interface document and the numeric behaviour of each unit
below.

Sizes and margins
-----------------

The main sizes follow from the rates below. You can recompute each of them from
the figures in this section.

Host link
~~~~~~~~~

Every packet carries 86 bytes of framing: 38 bytes of Ethernet preamble,
header, FCS and inter-frame gap, 28 bytes of IPv4 and UDP headers and the
20-byte host-link header. With 640 carriers per station the rates are as
follows.

.. list-table:: Host traffic per station
   :header-rows: 1

   * - Stream
     - Packets per second
     - Bytes per packet
     - Rate
   * - Audio, 120 stereo samples of 24 bits
     - 400
     - 720 + 86
     - 2.58 Mb/s
   * - Carriers, two packets per symbol
     - 689.06
     - 1,280 + 8 + 86
     - 7.57 Mb/s
   * - RDS, one group per packet
     - 11.42
     - 16 + 4 + 86
     - 0.01 Mb/s
   * - Total
     -
     -
     - 10.16 Mb/s

Four stations need 40.7 Mb/s, which is 4.1 % of one gigabit port and inside
the 5 % that the requirements allow. Both hosts send every stream, so each port
carries the same 4.1 %.

Jitter buffers
~~~~~~~~~~~~~~

A packet must arrive between 2 ms and 8 ms before its presentation time. An
audio packet spans 2.5 ms, so its slots must be held from 8 ms before its first
sample to the end of its last one, which is 10.5 ms. The audio buffer holds
1,024 stereo words at 48 kHz, which is 21.3 ms, so it has a margin of 10.8 ms.
An OFDM symbol lasts 2,160 / 744,187.5 = 2.9025 ms, so a carrier slot is held
for 8 + 2.9 = 10.9 ms, which is 3.76 symbols. Four slots of 640 carriers are
2,560 words of 32 bits and fit five EBR of 512 x 36 bits per station.

Delay line
~~~~~~~~~~

The 72-Mbit x36 SRAM holds 2,097,152 words of one stereo sample each (left and
right at 18 bits). Each station owns 524,288 words, which is 10.92 s at 48 kHz,
and the image offers delays up to 10 s. Each station writes and reads one word
per 48 kHz sample, so the four stations make 384,000 accesses per second
against 100,000,000 ``clk_sys`` cycles, a load of 0.38 %.

Resources
~~~~~~~~~

The unit estimates of the requirements are the plan's starting point.

.. list-table:: Resource plan by unit
   :header-rows: 1

   * - Unit
     - Copies
     - LUT
     - EBR
     - MULT18
   * - Gigabit MAC with UDP and FIFOs
     - 2
     - 2,400
     - 6
     - 0
   * - Stream scheduler, jitter buffers, register bridge
     - 1
     - 3,500
     - 8
     - 0
   * - FM composite and modulator
     - 4
     - 2,600
     - 3
     - 6
   * - Audio rate tracker and delay loop
     - 4
     - 1,300
     - 2
     - 4
   * - Sideband generator
     - 1
     - 7,500
     - 60
     - 24
   * - Hybrid combiner
     - 4
     - 2,300
     - 4
     - 6
   * - Upconverter
     - 4
     - 2,400
     - 2
     - 8
   * - SRAM controller and delay arbiter
     - 1
     - 1,400
     - 4
     - 0
   * - Control, PPS and clock monitors, capture buffer
     - 1
     - 2,600
     - 24
     - 0
   * - Total
     -
     - 54,200 of 83,640
     - 152 of 208
     - 120 of 156

The requirements quote two figures that disagree. Their unit rows add up to
4 x 6 + 4 x 4 + 24 + 4 x 6 + 4 x 8 = 120 multipliers, which is 77 % of the
device, while their total line gives 96 of 156 (62 %). The device's 156
MULT18X18D is the external figure, so this specification plans the 120 of the
unit rows against that limit and treats the 96 as an error of the total line.
The sideband generator holds four EBR more than the 56 of the requirements,
because the extended hybrid mode needs 534 carriers and a four-slot buffer of
534 carriers does not fit four EBR (2,136 words against 2,048). That takes the
EBR total from 148 to 152 of 208 (73 %).

Every multiplier stays within 18 x 18 bits, because Yosys splits a wider
product into several MULT18X18D.

Timing margins
~~~~~~~~~~~~~~

Each unit is placed and routed alone with nextpnr ``--out-of-context`` and
must close about a third above its clock, because routes across the full
device take that margin back.

.. list-table:: Clock targets
   :header-rows: 1

   * - Clock
     - Period
     - Out-of-context target
   * - ``clk_bb``
     - 16.28 ns
     - 82 MHz
   * - ``sclk_l``, ``sclk_r``
     - 8.14 ns
     - 164 MHz
   * - ``clk_sys``
     - 10.00 ns
     - 133 MHz
   * - ``clk_tx``, ``rxc_main``, ``rxc_backup``
     - 8.00 ns
     - 167 MHz

.. include:: spec/time.rst

.. include:: spec/clocking.rst

.. include:: spec/configuration.rst

.. include:: spec/floorplan.rst

.. include:: spec/network.rst

.. include:: spec/scheduler.rst

.. include:: spec/redundancy.rst

.. include:: spec/rate_tracker.rst

.. include:: spec/fm.rst

.. include:: spec/subcarrier.rst

.. include:: spec/sideband.rst

.. include:: spec/combiner.rst

.. include:: spec/upconverter.rst

.. include:: spec/delay_line.rst

.. include:: spec/control.rst

.. include:: spec/serial.rst

.. include:: spec/targets.rst

.. include:: spec/crossings.rst

.. include:: spec/verification.rst

.. include:: spec/flow.rst

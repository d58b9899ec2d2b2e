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

Growth in release 1.1
~~~~~~~~~~~~~~~~~~~~~

The requirements allow the later release to grow each existing unit by less
than a tenth. ``make growth`` measures this on the whole image. It takes the
RTL of release 1.0 (1c95cd4) from git and the RTL of the working tree, and
synthesizes both side by side with the flow's synthesis script. Every instance
directly below ``exciter_top`` is kept whole, and the logic inside it is
flattened as usual. A unit is therefore counted with the parameters,
submodules and neighbours that the image gives it. Out-of-context synthesis
was not used, because it counts a module alone with its own parameters, and
the module is not always the unit of the image (``sched_top`` leaves out the
bridge, for example).

No logic is optimized across a kept boundary, so the counts are slightly
higher than in the flattened image. The boundaries add 1,166 LUT sites (2.0 %)
to release 1.0, which has 60,385 here against 59,219 in the flattened
synthesis of its release run. They added 1,455 (2.3 %) to the RTL of
c427f67, which had 65,058 against 63,603 in a flattened synthesis of the
same tree.
Units whose RTL did not change move by up to 26 LUT4 (``u_delay``, 0.4 %)
between the two runs, because ABC sees other names. Changes of that size are
noise.

LUT sites are LUT4 plus two per CCU2C and six per TRELLIS_DPR16X4, as the
flow's utilization check counts them. A unit is under a tenth only when each
of its six counts grows by less than 10 %. The DAC serial bus and PHY
management block (``u_serial``) is a new unit and is not judged. The table
below comes from ``make growth`` on b4d94bd, whose RTL is the release 1.1 RTL
of 654c6cd (release commit 726cedc).

.. include:: spec/tables/unit_growth.rst

Four units grow by more than a tenth, so the image with the subcarrier does
not meet the growth limit of the requirements. The parts of the scheduler and
of the FM unit were taken from ``make growth-detail``, which also keeps the
instances directly below those two units whole. Its totals for them are
slightly higher than in the table above for that reason.

.. list-table:: Units over a tenth
   :header-rows: 1

   * - Unit
     - Growth
     - Where it sits
   * - Scheduler (``u_scheduler``)
     - 4,546 to 6,048 LUT sites (+33.0 %), 1,858 to 2,518 FF (+35.5 %),
       28 to 36 EBR (+28.6 %)
     - The subcarrier buffer and reader (``sched_aux``) take 1,185 LUT sites
       (707 LUT4, 95 CCU2C, 48 TRELLIS_DPR16X4), 480 FF and the 8 EBR of the
       slot buffer. The type 6 judgement and counters add 180 LUT sites and
       83 FF to ``sched_stream``, and the counter multiplexer and outputs
       add 204 LUT sites and 97 FF to ``sched_top`` itself. That is
       1,185 + 180 + 204 = 1,569 of the 1,570 LUT sites of growth in the
       detailed run on the RTL of c427f67.
   * - FM unit (``g_station[*].u_fm``)
     - 10,864 to 12,871 LUT sites over the four copies (+18.5 %), 5,656 to
       6,620 FF (+17.0 %), LUT4 +23.7 %, CCU2C +12.2 %, no EBR or multiplier
     - Per copy, the composite path grows from 1,522 to 1,941 LUT sites and from 748
       to 952 FF with the capture of I and Q, the 32-bit composite index and
       its seed, the clamps at use and the operand multiplexers of the
       composite multiplier. The modulator grows from 413 to 539 LUT sites
       and from 257 to 294 FF with the subcarrier's cosine, sine and mix on
       its rotator. That is 419 + 126 = 545 LUT sites, the whole growth of
       the unit in the detailed run on the RTL of c427f67 (2,725 to 3,270).
   * - Station registers (``g_station[*].u_regs``)
     - 281 to 405 LUT sites per copy (+44.1 %), 204 to 252 FF (+23.5 %),
       0 to 15 CCU2C
     - ``AUX_LEVEL`` (16 bits) and ``AUX_FREQ`` (32 bits) are the 48 new
       flip-flops. The 15 CCU2C are the range compares of their clamps on
       write, and the two words widen the read multiplexer. The estimate
       of the subcarrier section was about 60 LUT, and 124 were measured.
   * - Register fabric (``u_reg_fabric``)
     - 368 to 465 LUT sites (+26.4 %), 9 to 24 CCU2C, 108 to 110 FF
     - The growth comes from the eighth target, the serial bus and PHY
       management block, whose registers the fabric decodes and reads back.
       The subcarrier adds nothing here.

The network unit grows from 5,028 to 5,271 LUT sites (+4.8 %) and from
3,355 to 3,538 FF (+5.5 %) with the transmit length check, the framer's
registered lengths and type 6 in the router, which is under a tenth. The
pipelined compares of the bridge and the early start decision of the time base
add 28 and 40 LUT sites (+2.4 % and +3.0 %). Every other unit is unchanged
apart from the noise. Over the whole image the LUT
sites grow from 60,385 to 65,164, the flip-flops from 45,276 to 47,656 and the
EBR from 126 to 134, and the multipliers stay at 90.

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

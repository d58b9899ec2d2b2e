Exciter interfaces
==================

This document gives what is seen at the pins, in the host packets, at the
register bus and at the boundaries between units of the exciter image. It is
complete enough to write a testbench from. Numeric behaviour inside each unit
is in the specification.

Conventions
-----------

Every value on a unit boundary is two's complement unless a table says
otherwise. Fixed-point formats are written Qm.n, with m integer bits including
the sign and n fraction bits. Multi-byte fields in host packets are big-endian.

Each clock domain has one active-high reset, asserted asynchronously and
released synchronously to its own clock. The ``sclk`` resets and the copy of
``rst_bb`` that units take as a synchronous reset (``rst_bb_sync``) assert and
release on edges of their own clock.

The Reset column of a register table gives the value after configuration of
the device. The registers that the host writes in the ``clk_bb`` blocks
(0x0300, 0x0400 and 0x1000 to 0x13FF), the port addresses and the free-run
setting keep their last write through the reset of their domain. Read-only
registers, commands and every other state take their reset value with it.

.. list-table:: Clock and reset names
   :header-rows: 1

   * - Clock
     - Reset
     - Frequency
   * - ``clk_bb``
     - ``rst_bb``
     - 61.44 MHz
   * - ``clk_sys``
     - ``rst_sys``
     - 100 MHz
   * - ``sclk_l``, ``sclk_r``
     - ``rst_sclk_l``, ``rst_sclk_r``
     - 122.88 MHz
   * - ``eclk_l``, ``eclk_r``
     - none (stopped by the start-up sequencer)
     - 245.76 MHz
   * - ``clk_tx``, ``clk_tx90``
     - ``rst_tx``
     - 125 MHz
   * - ``rxc_main``, ``rxc_backup``
     - ``rst_rx_main``, ``rst_rx_backup``
     - 125 MHz

Station time
------------

Station time is the tick count N of ``clk_bb`` since the epoch, kept as whole
seconds S (32 bits) and the tick within the second T (26 bits), so that
N = S x TPS + T. TPS, the number of ticks per second, is the parameter
``TICKS_PER_SECOND`` of the time base, the PPS monitor, every unit that seeds
a phase and the model. The image uses 61,440,000. Simulations in CI use the
short second of 655,360 ticks, which holds a whole number of audio samples
(512) and of OFDM samples (7,938).

Every phase in the datapath is a function of N alone.

.. list-table:: Phases derived from station time
   :header-rows: 1

   * - Quantity
     - Value
   * - Baseband sample index (960 kS/s)
     - m = floor(N / 64)
   * - Audio sample index (48 kHz)
     - a = floor(N / 1280)
   * - Composite sample index (240 kS/s)
     - c = floor(N / 256)
   * - OFDM sample position (744,187.5 S/s)
     - p = N x 3969 / 327,680 (integer part and remainder)
   * - OFDM symbol number and offset
     - floor(p / 2160) and p mod 2160 for the HD set
   * - IF sample index (122.88 MS/s)
     - k = 2N + j, j = 0 or 1 within a ``clk_bb`` cycle
   * - NCO phase of IF sample k
     - k x FREQ mod 2^32

The time base starts the datapath only at a second boundary (T = 0), so every
unit seeds its counters from the start second S0 alone, with N0 = S0 x TPS.
The time base exports:

.. list-table:: Time base outputs (``clk_bb``)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``time_seconds``
     - 32
     - S of the current tick
   * - ``time_ticks``
     - 26
     - T of the current tick
   * - ``time_phase``
     - 6
     - N mod 64, the position within one baseband sample
   * - ``time_start``
     - 1
     - one-cycle pulse in the cycle of tick N0
   * - ``time_start_seconds``
     - 32
     - S0, valid while ``time_running`` is high
   * - ``time_running``
     - 1
     - the datapath is running from N0
   * - ``start_copies``, ``running_copies``
     - ``COPIES``
     - copies of ``time_start`` and ``time_running``, high in the same cycles
   * - ``time_free_run``
     - 1
     - the datapath started in free-run from a register-set time, with the FM
       carrier only

Baseband streams
----------------

Streams between ``clk_bb`` units carry one sample per 64 clock cycles and have
no back-pressure. A stream is ``<name>_valid`` with ``<name>_i`` and
``<name>_q``, each signed 18 bits in Q1.17 (full scale is +-1.0). A unit
asserts valid at a fixed ``time_phase`` that the specification states for
that unit, so every latency through the chain is a constant number of ticks.

.. list-table:: Sample formats at unit boundaries
   :header-rows: 1

   * - Boundary
     - Rate
     - Format
   * - Jitter buffer to FM composite, audio left and right
     - 48 kHz
     - signed 18 bits, Q1.17
   * - FM modulator to combiner
     - 960 kS/s
     - complex, 18 + 18 bits, Q1.17
   * - Sideband generator to combiner
     - 960 kS/s
     - complex, 18 + 18 bits, Q1.17
   * - Combiner to upconverter
     - 960 kS/s
     - complex, 18 + 18 bits, Q1.17
   * - Upconverter to gearbox
     - 122.88 MS/s, two samples per ``clk_bb`` cycle
     - real, signed 16 bits
   * - Host carriers
     - per OFDM symbol
     - complex, 16 + 16 bits, Q1.15

DAC lanes
---------

Each DAC takes four data pairs and one word clock pair from ODDRX2F cells on
the edge clock of its side. One 16-bit sample leaves every 8.14 ns. Lane L
(0 to 3) carries sample bits [4L+3:4L], most significant bit first, so ODDRX2F
input D0 holds bit 4L+3 and D3 holds bit 4L. The word clock is driven from an
ODDRX2F with D0 to D3 set to 1, 1, 0, 0, so it rises at the start of each word
and falls half way through it. The data are two's complement.

Register bus
------------

The register bus runs on ``clk_sys`` and carries one access at a time.

.. list-table:: Register bus signals
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``rb_req``
     - 1
     - to target
     - access request, held until ``rb_ack``
   * - ``rb_we``
     - 1
     - to target
     - write when high
   * - ``rb_addr``
     - 16
     - to target
     - byte address, word aligned
   * - ``rb_wdata``
     - 32
     - to target
     - write data
   * - ``rb_ack``
     - 1
     - from target
     - one-cycle completion
   * - ``rb_rdata``
     - 32
     - from target
     - read data, valid with ``rb_ack``
   * - ``rb_err``
     - 1
     - from target
     - error response, valid with ``rb_ack``

An access to an unmapped address, or to a block whose clock is stopped or
whose domain is in reset, ends with ``rb_err`` after at most 256 ``clk_sys``
cycles and never stalls the bus. Blocks on ``clk_bb`` are reached through one
handshake crossing with the same signals prefixed ``bbr_``.

.. list-table:: Register map blocks
   :header-rows: 1

   * - Base
     - Block
   * - 0x0000
     - Control, identification, build, status, domain resets and alarm
       summary
   * - 0x0100
     - Station time base and PPS monitor
   * - 0x0200
     - Ethernet port main
   * - 0x0280
     - Ethernet port backup
   * - 0x0300
     - Stream scheduler and register bridge
   * - 0x0400
     - Sideband generator numerology
   * - 0x0500
     - SRAM controller and delay arbiter
   * - 0x0600
     - Capture buffer
   * - 0x0700
     - Clock, PLL and PPS monitors
   * - 0x0800
     - DAC serial bus and PHY management
   * - 0x1000 + 0x100 x s
     - Station s: rate tracker and delay line (+0x00), FM composite (+0x40), combiner
       (+0x80), upconverter (+0xC0)

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed
as follows. The register bus carries one access at a time, so two host
accesses never meet inside a block. The rows therefore set each host access
against the unit's own update of the same register, against the traffic that
uses it and against resets. The sections named in the last column give the
details.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Section
   * - Frames waiting on both Ethernet ports at once
     - The router takes whole frames and alternates between the ports while
       both have one waiting, so a port never waits for more than one frame
       of the other. Stream and register packets share this order, which
       decides which copy of a duplicated packet comes first.
     - Host link
   * - Two copies of one audio packet or carrier half, one from each port
       or both from one port
     - The first copy that reaches a free slot owns it. The later copy is
       counted in ``DUPLICATE`` and its payload is discarded, even when its
       samples differ. An RDS packet is taken only when its sequence number
       is newer than the last one taken for the station, so its copies are
       counted in ``DUPLICATE`` as well.
     - Redundancy and replay rules
   * - Two copies of one subcarrier packet (same station and w5), one from
       each port or both from one port
     - The first copy that the scheduler judges claims slot w5 mod 8, so the
       router's order decides between the ports. A later copy that finds the
       slot complete counts in ``AUX_DUPLICATE`` and its payload is
       discarded, even when its samples or its stamp differ. It keeps the
       reader armed but is no port activity. A later copy is accepted when
       the first was cut (the slot was released) or when the station entered
       the lost state in between (the slot was cleared). It counts in
       ``AUX_LATE`` when the reader has reached packet w5 by its judgement,
       because the late rule is tried first. Scheduler cases ``aux_ports``
       and ``aux_verdicts`` and the specification bench's ``aux_play`` check
       the first copy, the duplicate, the copy after a cut and the copy of the
       packet being read. The copy after a lost state is read from the RTL.
     - Auxiliary subcarrier, buffer
   * - A subcarrier packet being written when its station enters the lost
       state
     - The packet stays counted in ``AUX_ACCEPTED`` and nowhere else. The
       rest of its payload is dropped and its slot is cleared with the
       others, so a later copy is accepted. Read from the RTL and the cycle
       model, no case.
     - Stream scheduler, stall time and lost state
   * - A subcarrier packet judged as the reader is seeded or moves on
     - A packet judged in the cycle of ``time_start`` or in the 33 cycles
       after it is late. The reader's packet q steps at N mod 1280 = 408,
       and a packet judged from 409 on is held against the new q. No case
       aims at either cycle.
     - Stream scheduler, subcarrier buffer and reader
   * - The reader's look-up at sample 0 of a packet whose slot is still being
       written
     - The look-up alone decides, so the whole packet is taken as missing
       (``AUX_EMPTY`` when armed) and is not played once it completes. A
       packet that keeps the w5 window is judged at least 1,129 cycles before
       that look-up and is written in about 130, so this needs a stream that
       stalls for about 1,000 cycles inside one packet. Read from the RTL, no
       case.
     - Stream scheduler, subcarrier buffer and reader
   * - A write of ``MAC_HIGH``, ``MAC_LOW``, ``IP_ADDRESS`` or ``UDP_PORT``
       while frames arrive
     - The router takes the port's addresses at the first word of each
       frame, so a frame already started is judged against the old values.
       The MAC address spans two registers, and a frame started between the
       two writes is judged against the mix of both.
     - Port registers
   * - Register requests from two hosts on one port
     - Every request that the router passes to the bridge replaces the
       port's peer, before the bridge judges it. A reply goes to the peer
       held when the framer starts the reply, which can be the host of a
       later request. Use one host per port.
     - Port registers
   * - An ARP reply and a register reply waiting for the reply framer at once
     - The ARP reply leaves first, and the ARP replies of the two ports take
       turns. The register reply follows. An ARP request that arrives while
       its port's ARP reply is still pending is counted in ``DROP_ARP``.
     - Frame acceptance
   * - A counter read in the cycle of its update
     - The read returns the value before the update, in every block. An
       Ethernet counter is incremented a few cycles after its event, because
       one pending counter of the port is served per cycle.
     - Ethernet port registers
   * - A write of ``STALL_TIME`` while a port is silent
     - The new time is compared with the silence already counted from the
       next ``clk_bb`` cycle. A lower value can therefore switch the active
       port or make the station lost at once, and a higher value can return
       a lost station whose ports have been silent for less than the new
       time.
     - Stream scheduler registers
   * - A write of ``SITE_ID`` while stream packets arrive
     - Each packet is checked against the value held in the cycle of its
       decision. Packets decided after the write must carry the new site,
       and those with the old one are counted in ``UNKNOWN``.
     - Stream scheduler registers
   * - A register request and its retransmission on the other port
     - Only the next sequence number executes. A copy of any of the last eight
       is answered from the reply cache and never executed twice.
     - Register bridge
   * - A read of a bridge register by the request that it counts
     - ``EXECUTED`` counts a request once its reply is complete, so a read
       inside the request does not include it. ``NEXT_SEQUENCE`` already
       holds the number after the request.
     - Bridge registers
   * - A register access and a reset of the domain behind it
     - The access ends with ``rb_err`` within 256 ``clk_sys`` cycles and is
       never executed later. An access to a ``clk_bb`` block that a
       ``clk_bb`` reset shorter than the crossing's time-out cuts is sent
       again after the release and runs on the registers, which have kept
       their values.
     - Register bus
   * - A register access in the first cycle after a reset ends
     - A ``clk_sys`` block answers it. An access to a ``clk_bb`` block after
       a reset of ``clk_bb`` or ``clk_sys`` ends with ``rb_err`` until the
       mirror has written the registers back, because the mirror passes no
       host access before it sees ``cfg_loaded``.
     - Configuration mirror
   * - A request that writes 1 to ``DOMAIN_HOLD`` bit 1
     - The write is executed, and ``clk_sys`` is reset for 1,023 cycles. The
       bridge, the router and the reply framer reset with it, so the reply
       can be lost, and both PHYs and all four DACs are held in reset while
       ``rst_sys`` is asserted. The bridge then drops requests for its quiet
       time and refuses the first one after it. Read ``DOMAIN_HOLD`` in a new
       session to confirm the reset.
     - Control block, register bridge
   * - A host access to a ``clk_bb`` block and the write-back of the
       configuration mirror after a reset
     - The access ends with ``rb_err`` in the cycle after the fabric takes it
       and never runs. The write-back then leaves every register at the last
       value that the host wrote successfully. A write of ``AUX_FREQ`` in
       that time, for example, is refused, and the register holds the value
       written back, clamped again by the register. No case writes ``AUX_FREQ``
       during a write-back.
     - Configuration mirror
   * - A host write to a ``clk_bb`` block that ends with an error
     - The mirror puts back the entry that it held before the write, so a
       later write-back never writes a value that the register refused.
     - Configuration mirror
   * - A ``clk_sys`` reset while the mirror is idle or writing back
     - The entries are kept. After the release the mirror writes every
       entry back again, and host accesses to ``clk_bb`` blocks end with
       ``rb_err`` until it is done.
     - Configuration mirror
   * - A PPS edge and a label write in the same ``clk_bb`` cycle
     - The edge takes the new label, in search as in the aligned state, and
       the label is used up.
     - Second labels
   * - Two label writes before the next accepted edge
     - The last value written labels the edge.
     - Second labels
   * - A label write that passes the check on ``clk_sys`` as the station
       starts
     - The write is refused only while the ``clk_sys`` copy of
       ``time_running`` is high, which follows ``clk_bb`` by a few hundred
       nanoseconds. A label that reaches ``clk_bb`` after the start never steps
       station time. It stays pending (TIME_STATUS bit 8) and labels the
       first accepted edge after the next re-arm.
     - Second labels
   * - Two ``TIME_CONTROL`` writes before the first reaches ``clk_bb``
     - ``clk_bb`` takes the last free-run setting. Re-arm requests written
       before the next transfer to ``clk_bb`` starts run as one re-arm.
     - Time registers
   * - A re-arm and a label in one transfer to ``clk_bb``
     - Both apply. The time base returns to search, and the label waits for
       the first accepted edge of the new search.
     - Second labels
   * - A re-arm and a PPS edge in the same ``clk_bb`` cycle
     - The re-arm wins. The edge is counted as usual, but the search restarts
       with no agreeing edge, so it does not count toward alignment.
     - Station time and PPS
   * - A re-arm in the cycle of the start tick
     - The re-arm wins and ``time_running`` stays low. ``time_start`` and its
       copies still pulse once in that cycle, and ``TIME_START_SECONDS``
       takes the second that would have started.
     - Station time and PPS
   * - A write of an FM, combiner or upconverter register and the sample
       that uses it
     - The station block stores the write in the ``clk_bb`` cycle after the
       ``bbr_`` request. Each unit samples its registers at fixed ticks (the
       composite fields, ``AUX_LEVEL`` and ``AUX_FREQ`` among them, at
       N mod 256 = 0, the carrier amplitude and every
       combiner and upconverter field at N mod 64 = 0), so a write applies
       from the first sampling tick after the store and never to part of a
       sample. The crossing does not let you choose that sample, so read the
       effect in a capture if you need it.
     - FM, combiner and upconverter registers
   * - A write of ``COMB_DIGITAL_GAIN`` while the level loop runs
     - The gain in use is not moved. The value is loaded at the next
       ``time_start``, and in every sample while the loop is off.
     - Combiner registers
   * - A write of ``RT_TARGET_DELAY`` or ``RT_LOOP_GAIN``
     - The tracker takes both at tick 640 of each audio period, so a write
       applies from the first tick 640 after it is stored.
     - Rate-tracker registers
   * - A write of ``DLY_DELAY`` on the air
     - The requested delay changes at once and the line ramps its gain down
       by one step a period. The active delay takes the new value at tick 641
       of the first period that starts with gain step 0, and the gain ramps
       up again. A write while a change is pending replaces the requested
       value, and a value equal to the active delay ends the change.
     - Delay path, requests that meet
   * - A numerology write while a symbol is being built
     - The write goes to a shadow copy. The sideband generator takes the
       whole symbol set at a fixed cycle before each symbol, so a write before
       that cycle applies to the next symbol and a write in that cycle or later
       to the one after. Prefix length and resampler ratio apply at the next
       start.
     - Sideband generator registers
   * - A carrier half that completes during the job of its symbol
     - The probe in job cycle 0 alone decides the concealment state, so the
       symbol counts as missed in ``MISSED`` s. Each later read of the job
       places its carrier only if that read hits.
     - Sideband generator, carrier reads
   * - A host write to a ``clk_bb`` register and a ``clk_bb`` reset in the
       cycle that the write reaches it
     - The register can keep a mix of old and new bits, and no other
       register changes. If the crossing sends the write again, it
       completes. If it ends with ``rb_err``, the write-back returns a
       register that the host had written before to that value, and a
       register never written before keeps the mix. Write it again after
       the error.
     - Configuration mirror
   * - Two SRAM requests in one cycle
     - Round robin over the eight station requests and the test port. A test
       access that meets a station access to the same word is served in grant
       order, and a read returns the word as left by every earlier grant.
     - Delay path, requests that meet
   * - A write of ``TEST_ADDRESS`` or ``TEST_DATA_*`` while a test access is
       in flight
     - The access keeps the address and data taken at its command. A test
       read then writes its word over ``TEST_DATA_LOW`` and
       ``TEST_DATA_HIGH``.
     - Registers of the SRAM
   * - A ``TEST_COMMAND`` write while busy, also in the cycle in which the
       access completes
     - Ignored, without an error. Read busy before each command.
     - Registers of the SRAM
   * - A write to ``SRAM_WAIT_MAX`` in the cycle of a grant
     - The clear reaches the arbiter in the cycle after the request, and the
       clear wins over a grant in that cycle, so the wait of that grant is
       not recorded.
     - Registers of the SRAM
   * - A capture trigger command during a read-out, or in any state but
       armed
     - The trigger is ignored and counted. A done capture keeps its data.
       Arm again after the read-out.
     - Capture buffer
   * - A capture arm command during a capture
     - The capture in progress is dropped and a new one is armed.
     - Capture buffer
   * - A reset of ``clk_bb`` or ``clk_sys`` during a capture or a read-out
     - A reset of either domain ends a capture in progress. A ``clk_bb``
       reset leaves a read-out unchanged, and a ``clk_sys`` reset returns the
       capture registers to idle.
     - Capture buffer
   * - A write of 1 to a monitor alarm bit and an event of that alarm that
       your last read did not show
     - The bit stays set, on ``clk_sys`` and ``clk_bb`` alike.
     - Clock and PPS monitors
   * - A DAC held in reset through ``BOARD_RESETS`` while its station is on
       the air
     - Only the DAC's reset pin changes. The upconverter and the gearbox keep
       driving the lanes and the word clock, and only ``BOARD_RESETS`` shows
       the hold.
     - Control block
   * - A serial bus or management command while its master is busy
     - The write ends with ``rb_err`` and the frame in progress goes on.
       The three masters are independent, so commands to different masters
       run at once.
     - DAC serial bus and PHY management
   * - A ``clk_sys`` reset in the middle of a serial bus or management frame
     - The pins go to rest at once, the select rises and the frame's result
       is lost. The PHYs are held in reset with ``rst_sys``. A DAC keeps a
       write only if its last rising ``dac_spi_sclk`` edge came before the
       reset.
     - DAC serial bus and PHY management
   * - A PHY held in reset through ``BOARD_RESETS`` while frames arrive
     - Only the PHY's reset pin changes. The port judges whatever the PHY
       delivers with its usual receive checks. The receive clocks are judged
       always, so if the PHY stops ``RXC`` in reset, the monitor reports a
       fault of that clock (MONITOR_ALARMS bit 5 or 6).
     - Control block, clock and PPS monitors

.. include:: iface/pins.rst

.. include:: iface/timing.rst

.. include:: iface/time.rst

.. include:: iface/host_link.rst

.. include:: iface/registers.rst

.. include:: iface/scheduler.rst

.. include:: iface/rate_tracker.rst

.. include:: iface/delay_line.rst

.. include:: iface/fm.rst

.. include:: iface/sideband.rst

.. include:: iface/combiner.rst

.. include:: iface/upconverter.rst

.. include:: iface/control.rst

.. include:: iface/serial.rst

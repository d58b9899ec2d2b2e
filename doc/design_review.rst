Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan only and working concrete cases through it. Each row gives the failing
case, its severity, the fix that the design now carries (or the reason for
none) and the test or run that covers it. A test marked open is named but not
yet written or not yet passing, and the known issues of the README list it.
Every case of the second review held for the plan.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - PPS sampled on ``clk_bb`` (VCO / 8) starts station time one reference
       period later after about half of all PLL_R relocks, and a whole tick
       later when the edge falls near a ``clk_bb`` edge.
     - High
     - 1PPS is captured by an IDDRX2F on ``eclk_r`` in 4.07 ns bins fixed to
       the reference. The same capture gives the ``clk_bb`` parity, and the
       gearboxes add one ``sclk`` period when it is odd. The board's PPS window
       is in the interface document.
     - ``make test-time`` (eight cases on three seeds of lock phase and PPS
       position), ``make test-spec2-time`` (both ``clk_bb`` parities), the
       odd-parity cases of ``make test-upc``, and the top-level runs
       ``start-phases-2`` and ``start-phases-3``, which must find the stated
       delay of 8 periods.
   * - R2
     - An OFDM grid and NCO started at "the next PPS" land on a different grid
       and phase after each reset, because one second holds 744,187.5 OFDM
       samples and a 10.7 MHz IF steps 3.43 degrees per second.
     - High
     - Every phase is a function of the absolute tick count N, and carrier
       packets name the absolute symbol number.
     - Restart checks of ``test_upc``, ``test_sbg`` and ``test_fm`` (model),
       the restart cases of the upconverter, sideband and FM unit benches and
       of their spec benches, and the top-level ``restart-reference`` case of
       ``make test-top-release``, equal to the model on every DAC word after
       the restart since 3a93568 (run record 2026-12-21-top-restart-fix).
   * - R3
     - CLKDIVF starts on either of two ``eclk`` edges and moves ``sclk`` by
       4.07 ns, two bits per lane, so a forwarded bit clock misframes the DAC
       word.
     - High
     - One start-up sequencer per side resets CLKDIVF from a ``clk_bb`` flop
       and repeats until a detector sampling away from the edges reports the
       specified phase. Each DAC gets a forwarded word clock (pattern 1100).
     - ``tests/units/upc/tb_dac_port.sv``, and every top-level run, whose
       CLKDIVF model starts on a random edge per seed and whose lane framing
       and delay are checked against the word clock.
   * - R4
     - With a 2 ms lead the buffers run dry 4.5 ms (audio) and 4.9 ms
       (carriers) after the last packet, long before a 10 ms stall time
       switches ports, and writing only the active port throws the backup
       copies away.
     - High
     - Both ports write the jitter buffers, and the first copy of a slot wins.
       An empty slot at its read deadline starts concealment at once. The
       stall time only moves the active-port report and enters the lost
       state, clamped to 9 to 15 ms.
     - Murphi model ``ports`` (``make model``), the ``stall_main`` and
       ``lost_return`` cases of the scheduler benches, and the top-level
       ``stall-main`` and ``lost`` cases. The ramp shapes are measured in the
       scheduler spec bench (48-sample ramps).
   * - R5
     - A glitch 0.37 s after the true PPS edge sets station time 0.37 s behind
       the host, so every packet lands in a slot that is due sooner.
     - High
     - An edge counts only within two ticks of the predicted second after
       three agreeing edges. The time base flywheels and is never stepped on
       air. Packets beyond the buffer's reach are dropped as early. A PPS
       timeout gives a free-run start.
     - Glitched, missing and early edges in ``make test-time`` and
       ``make test-spec2-time``, the ``late_early`` scheduler cases, and the
       Murphi alternative that shows a packet two ahead taking the slot being
       read when early packets are not dropped.
   * - R6
     - A ``clk_sys`` reset alone leaves an SRAM response FIFO with 11 stale
       entries, and a register toggle left set by a ``clk_bb`` reset runs an
       access that the host was told had failed.
     - High
     - Every crossing is reset as a unit from both sides with a release
       handshake. SRAM responses carry a tag, and a missed delay-line sample
       is muted and counted.
     - ``tests/units/common`` and ``make test-spec-common`` (each side reset
       alone in mid-traffic, a transfer in the first cycle after release), the
       reset cases of the Ethernet, scheduler and fabric benches, and the
       top-level ``reset-*`` cases. The SRAM response tags are covered by the
       delay-path cases ``stale``, ``reset_sys`` and ``reset_bb`` and by the
       Murphi model ``delay_tags`` (``make model``).
   * - R7
     - Losing the 25 MHz oscillator stops the router, the delay line and the
       monitors, so the air carries stale audio with no ramp and no alarm.
     - Medium
     - ``clk_sys`` is held in reset while PLL_S is unlocked, ``clk_bb``
       monitors ``clk_sys``, and concealment mutes and ramps by itself.
     - Top-level ``oscillator-stop`` case for the air path. The control
       unit's smoke run stops ``clk_sys`` for 400 us and reads the alarm
       latched on ``clk_bb`` back afterwards (run record 2026-12-21-ctl-smoke),
       and the top-level ``oscillator-stop`` case reads the alarms before and
       after the stop and clears them (run record 2026-12-21-ctl-tests).
   * - R8
     - The 534 carriers of the extended hybrid mode overrun a four-slot buffer
       of four EBR (2,136 words against 2,048).
     - Medium
     - Five EBR per station and a limit of 640 carriers. EBR total 152 of 208.
     - The HD-set case of the sideband unit bench and the crest-target run,
       both with 534 carriers. Release cases ``carriers-hd`` (534 carriers)
       and ``carriers-640`` (640) on all four stations at the top level, every
       DAC word equal to the model (run record 2026-12-21-top-640).
   * - R9
     - Sequence 41 and 42 arrive on the main port and the backup copy of 41
       after 42. With one stored reply, 41 is executed again or never
       answered.
     - Medium
     - One sequence space, only the next number executes, the last eight
       replies are cached, older numbers are dropped and counted.
     - Murphi model ``replay`` (``make model``) and the ``replay_*`` cases in
       ``tests/cases/sched``, run by the scheduler bench and replayed by
       ``make test-spec2-sched``.
   * - R10
     - A restart that waits for the next PPS takes up to 61.44 M ``clk_bb``
       cycles, and five such cases do not fit a 20-minute CI run.
     - High
     - Ticks per second is a parameter of the time base, the PPS monitor and
       the model. CI uses a short second of 655,360 ticks.
     - Every CI simulation uses the short second, and the CI time is in the
       CI run record.
   * - R11
     - The lower half holds only row R58 of multipliers (28 left of column 63,
       24 right), which cannot take two full stations and the sideband
       generator.
     - Medium
     - The sideband generator is placed in the upper middle, and stations 1
       and 3 keep only their upconverter and FM multipliers on R58.
     - Floorplan run, in which row R58 holds only the upconverter and FM
       multipliers of stations 1 and 3, checked by ``make check-floorplan``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - With an 8 s diversity delay, the first 8 s after power-up read SRAM
       words that were never written. After a 50 ms ``clk_sys`` reset the
       reads 8 s later return audio from one lap (10.92 s) earlier.
     - High
     - Each delay line keeps its unwritten index range and mutes every read
       inside it. Once the reads pass a hole of missed writes, the line start
       moves past it (delay-line section of the specification).
     - Delay-path cases ``s1_short`` and ``hole_then_longer``
       (``make test-dly-unit``) with a random-filled SRAM model, and ``s1``
       with a 50 ms ``clk_sys`` reset (``make test-dly-s1``).
   * - S2
     - With the studio clock 20 ppm slow, audio slots taken from the station
       timestamp leave one empty slot about every 417 packets, and with it
       20 ppm fast a good sample is dropped as a duplicate.
     - High
     - Each audio packet is placed relative to the last accepted one by the
       timestamp difference rounded to whole packets. The exact timestamp
       only steers the reader.
     - ``audio_drift_plus`` and ``audio_drift_minus`` of
       ``make test-spec2-sched`` (420 packets at +-20 ppm, no hole and no
       overlap), the scheduler bench ``drift`` case, and the top-level
       ``studio-drift`` run.
   * - S3
     - A delayed copy of the session-start packet restarts the sequence,
       writes level = 1 again and blocks the host's next number.
     - High
     - Every register packet carries a session number. Only a newer number
       restarts the sequence, an equal one follows the replay rule and an
       older one is dropped.
     - Murphi model ``replay`` with its session cases, and
       ``replay_session_start`` in ``tests/cases/sched`` run by both scheduler
       benches.
   * - S4
     - After a reference loss, nothing supplies the second number for the
       restart, so station time comes back thousands of seconds low.
     - High
     - The second count is kept in ``clk_sys`` through the loss and reloads
       ``clk_bb``. The specification states which PPS edge a host-written
       second labels, and the host can read it back.
     - Reference-loss cases of ``make test-time`` and ``make test-spec2-time``,
       and the top-level ``restart-reference`` case, which restarts at second
       1,005 with the same delay (run record 2026-12-21-top-restart-fix).

Review of the configuration path
--------------------------------

The configuration mirror of the specification changed the architecture after
the reviews above, so it was reviewed in the same way before its RTL, from
the specification section and the RTL that it meets, by working concrete
cases through them without a part in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Both PLLs lose lock, ``rst_sys`` ends first and the keeper is empty.
       The host writes the second label, which ``time_regs`` sends to
       ``clk_bb`` about 12 cycles after ``rst_bb`` ends. A time base held in
       reset until ``cfg_loaded`` misses the pulse, labels the first edge
       with second 0, and every packet is dropped as early.
     - High
     - The time base and the time registers keep ``rst_bb`` as their reset.
       ``cfg_loaded`` low instead masks the PPS edge and the free-run enable
       of the time base, so it cannot align or start, but a label or re-arm
       sent across the reset is taken as before.
     - Top-level ``reset-bb`` and ``restart-reference`` (release), which
       must start at the expected second with every DAC
       word equal to the model (3a93568, run record
       2026-12-21-top-restart-fix). Release case ``label-empty-keeper``
       writes the label while ``clk_bb`` is down and the keeper is empty.
       The label reaches ``clk_bb`` 9 cycles after ``rst_bb`` ends, the time
       base holds it, and the datapath starts at the labelled second plus 3
       with every DAC word equal to the model (43944c0, run record
       2026-12-22-config-cases).
   * - C2
     - The oscillator has stopped, then a reference glitch resets
       ``clk_bb``. The write-back cannot run without ``clk_sys``, so the
       station stays off the air until the oscillator returns, although both
       streams are lost and the carrier should stay on.
     - Medium
     - Every host-written ``clk_bb`` register is a flop without a reset,
       initialized to its reset value at configuration and enabled only by a
       bus write, like the ``clk_sys`` settings of row C3. The start hold is
       lifted while ``rst_sys`` is seen asserted on ``clk_bb`` after a first
       configuration, and while the time base runs, and the time base keeps
       its own second count through ``rst_bb`` to label the first edge when
       no keeper count can come. The DACs no longer follow ``rst_sys`` (row
       C9). The mirror stays and rewrites equal values. The Murphi
       model keeps the registers through a ``clk_bb`` reset and checks that
       they hold the host's values while ``clk_sys`` is held.
     - Release case ``oscillator-reference``, which fails on the old RTL
       (no start, every DAC word zero) and passes on c7d4d3e with every DAC
       word equal to the model, the carrier on the air and the audio muted
       while ``clk_sys`` is down. ``make test-cfg``, ``make test-fabric``,
       ``make test-time`` case ``bbreset_nosys`` and ``make model`` (run
       record 2026-12-22-c2-config-kept).
   * - C3
     - PLL_S unlocks for 1 ms. The port addresses and the free-run setting
       on ``clk_sys`` return to their reset values, so the hosts' packets to
       the configured address are dropped and every station goes lost.
     - Medium
     - The settings live in ``net_regs`` (MAC, IP address and UDP port of
       each port) and ``time_regs`` (free-run enable and timeout), and
       ``rst_sys`` cleared them, which PLL_S unlock and DOMAIN_HOLD bit 1
       both assert. Mirroring them would have needed the mirror in front of
       the whole fabric. They now have no reset instead. Their initial values
       become the flops' REGSET, which the device loads at configuration, and
       an ECP5 flop holds its value while its clock is slow or stopped. Only
       a bus write enables them, and every bus master on ``clk_sys`` is held
       by ``rst_sys``. A write cut by the unlock can leave mixed bits, but it
       gets no answer, so the host writes it again.
     - ``make test-net`` case ``addresses_kept`` and ``make test-time``
       case ``freerun``, which read the written values back after a
       ``clk_sys`` reset and fail on the old blocks. No top-level case
       resets ``clk_sys`` after writing either setting.
   * - C4
     - A testbench written from the interface document expects the reset
       value and an answer in the first cycle after ``rst_bb``, and an access
       that meets a reset never to run. The mirror answers ``err`` during the
       write-back and then the written value, and the crossing resends an
       access cut by a short reset.
     - Medium
     - The interface document states the outcomes of a host access against a
       write-back and against a ``clk_bb`` reset, and the reset paragraphs of
       the mirrored blocks and of the register bus follow the mirror.
     - Top-level reset cases, which read a register of known value and
       status right after each reset, and ``make test-cfg``.
   * - C5
     - The write-back is a replay protocol, and no model of it was planned.
     - Medium
     - ``murphi/config.m`` models the mirror, the crossing, the flags and
       both resets at any step. Its first run found C6.
     - ``make model`` (configurations ``config`` and ``config_large``).
   * - C6
     - The host writes F2 over a recorded F1. ``rst_sys`` comes after the
       write reaches the register and before its answer is recorded, so the
       write-back returns the register to F1. To a register with no entry,
       the write stays in ``clk_bb`` only and a later ``clk_bb`` reset loses
       it.
     - Low
     - A write is recorded before it goes out, and the old entry is written
       back if the answer carries ``err``.
     - ``make test-cfg`` steps that cut a write with ``rst_sys`` before and
       after it reaches ``clk_bb``, then reset ``clk_bb``, and ``make model``.
   * - C7
     - ``rst_sys`` clears ``bbr_we``, ``bbr_addr`` and ``bbr_wdata``
       asynchronously while the target on ``clk_bb`` still samples a
       write-back write, which can write a half-cleared address or data.
     - Low
     - The far half drives the three fields from flops without a reset, so
       only the request is cleared.
     - ``make test-fabric`` and ``make test-cfg`` for function. Top-level
       ``crossing-reset-050``, ``-150`` and ``-250`` (CI) cut the write-back
       write of 0x1118 with ``rst_sys``. In ``-150`` the reset meets the
       window in which the station block has not yet sampled the write
       (probe count 1), and every register reads its written value. A copy
       with the address and data flops under the crossing reset fails it,
       with 0x1100 read as 0 and station 1 off the model (43944c0, run record
       2026-12-22-config-cases).
   * - C8
     - The write-back times were wrong: a pass reads all 384 entries, there
       are 79 writable words and not 352, and after ``rst_bb`` the pass waits
       for the next retry of its first step.
     - Low
     - The specification derives the times from the scan, the word count and
       the retry, and the retry wait is 32 cycles instead of 256.
     - ``make test-cfg``, which reports each write-back length.

The change of row C2 was reviewed before its RTL by working concrete cases
through it, from the specification change and the RTL that it meets. Rows C9
to C15 give what that review found, and each fix went into the design before
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C9
     - The oscillator stops. ``dac_reset_n`` followed ``rst_sys``, so every
       DAC was held in reset for the whole outage, and for every PLL_S
       unlock or ``clk_sys`` test reset, whatever the ``clk_bb`` registers
       held. No case looked at the pin.
     - High
     - Each DAC is held only while the clocks of its side start, or by its
       BOARD_RESETS bit, which now keeps its last write through a PLL_S
       unlock.
     - Top-level ``oscillator-stop`` and ``oscillator-reference``, which
       check that every ``dac_reset_n`` stays high.
   * - C10
     - A reference glitch resets ``clk_bb`` while ``clk_sys`` runs, and the
       oscillator stops 0.2 s later. The keeper's copy on ``clk_bb`` kept its
       last count and stayed valid, so the next edge was labelled one second
       low and station time stayed wrong until a re-arm.
     - Medium
     - The copy is dropped while ``rst_sys`` is seen asserted and when no
       count has arrived for 0.6 s. Only the first edge after a reset takes
       the keeper's count.
     - ``make test-time`` case ``bbreset_nosys`` for the own count, and
       case ``bbreset_then_sys``: ``clk_bb`` reset 0.1 s into a second with
       ``clk_sys`` running, ``rst_sys`` held from 0.3 s. It passes on three
       seeds, and a copy that never drops the copy restarts one second low
       on each (run record 2026-12-23-tx-limits).
   * - C11
     - The PPS is lost with the oscillator, or was absent for more than
       255 s on air, and the reference then glitches. A free-run start took
       second 0, and the own count had stopped at 255 s, so the first edge
       was labelled 0.
     - Medium
     - Every second boundary of an aligned or running counter restarts the
       own count, and a free-run start takes its label from the same list
       as an edge. Its phase stays that of the free-running counter, because
       starting on the own count's boundary raced the PPS alignment in the
       re-arm case of ``make test-time``.
     - ``make test-time`` cases ``freerun_lost`` (PPS and ``rst_sys`` lost
       together, then ``clk_bb`` reset) on three seeds and
       ``freerun_long_loss`` (260 s on air without PPS first, 1,024-tick
       second) on one. A copy whose free-run start takes the keeper's count
       or 0 fails the first, and a copy whose own count restarts only on
       edges fails the second, both at second 0 (run record
       2026-12-23-tx-limits).
   * - C12
     - The oscillator is dead at power-up. The lifted start hold let the
       time base start on reset values with label 0, and the host's label
       was then refused.
     - Low
     - The hold is lifted on ``rst_sys`` only once ``cfg_loaded`` has been
       set since configuration.
     - ``make test-cfg`` step "dead oscillator at power-up": ``rst_sys``
       held from power-up through 2,000 ``clk_bb`` cycles and a ``clk_bb``
       reset, ``cfg_ready`` low in every cycle. A copy of ``cfg_commit``
       that lifts the hold on ``rst_sys`` alone has it high in 1,998 of them
       (run record 2026-12-23-tx-limits). The start of the time base that
       follows in the image is not simulated.
   * - C13
     - ``rst_bb`` clears the block's request inside the setup window of the
       write enables, so a register can keep a mix of old and new bits, not
       the whole word or none.
     - Low
     - The specification and the interface document state the mix. The
       Murphi model tears such a write into any value, and its exceptions
       cover it.
     - ``make model`` (``config``, ``config_large``).
   * - C14
     - The write-back after the oscillator returns was said to change
       nothing on the air, but a write that the stop cut, or one that ended
       with ``err`` after it had landed, takes its entry then.
     - Low
     - The reset table of the specification names both exceptions.
     - Murphi model exceptions ``unknown`` and ``landed``.
   * - C15
     - The write-back figures counted 14 words per station, but the rate
       tracker and delay line have three, and writes to their read-only
       offsets are recorded.
     - Low
     - 83 words and 1,574 cycles, at most 135 entries and about 26 us after
       the release.
     - Arithmetic in the specification only.

Findings from the built design
------------------------------

These faults were found by reading and running the design once every unit of
the main path was in. They follow the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - The 20 us reference stop of ``restart-reference``, or any PLL_R
       unlock, returns every station, numerology and scheduler register to
       its reset value, so each station restarts with its reset frequency
       and levels and stays off the air until the host writes again.
     - High
     - The configuration mirror keeps every host write to the ``clk_bb``
       blocks on ``clk_sys`` and writes it back after each reset, before the
       time base may take a PPS edge (rows C1 to C8).
     - Release cases ``reset-bb`` and ``restart-reference``, in which the
       host writes nothing after the restart and every DAC word equals the
       model, and ``make test-cfg`` (run records
       2026-12-21-cfg-top-cases and 2026-12-21-top-restart-fix).
   * - B2
     - The top-level check of an access in the first cycle after a reset
       accepted any value, so it could not fail on what was read.
     - Medium
     - Every reset case reads a register whose value it knows (its reset
       value or a value written before the reset) and compares it.
     - Top-level ``reset-*`` cases. A copy expecting a wrong value failed
       its check (run record 2026-12-21-cfg-top-cases).
   * - B3
     - Holding ``clk_tx`` in reset and releasing it lost the reply to the
       request that released the hold. The framer took no reply word for a
       closed port, so the write that opened the port waited on its own
       reply until the framer's 64-cycle wait dropped it.
     - Medium
     - A 16-word queue in front of the framer takes reply words in any port
       state, and the 64-cycle wait starts when the descriptor reaches its
       head.
     - Network bench case ``reply_opens_tx`` (fails on the old framer) and
       the top-level ``reset-tx`` case, now expected to pass (run record
       2026-12-21-net-reply-queue).
   * - B4
     - The crossing check of the routed design found two unlisted
       endpoints, because synthesis renamed the response error flag of the
       ``clk_bb`` register crossing.
     - Low
     - The flag keeps its name through a ``keep`` attribute.
     - Crossing check of a full place and route, 613 of 613 endpoints (run
       record 2026-12-21-net-crossing-flag).
   * - B5
     - A re-arm of the time base without a new label restarted station time
       two seconds ahead of the site second, because the count of seconds
       since the last edge restarted only on edges taken during the search.
     - Medium
     - Every good edge restarts that count, and an edge more than 255 s
       after the last one takes the ``clk_sys`` keeper's count.
     - ``rearm`` in ``make test-spec2-time`` (no longer an expected failure)
       and ``rearm_late`` in the release (run record 2026-12-21-time-rearm).
   * - B6
     - After a ``clk_sys`` reset left a hole of missed writes and the reads
       had passed it, a raised diversity delay brought the read index back
       over the hole and played words from an earlier lap or from power-up.
     - High
     - Emptying the hole moves the line start past it, so those words stay
       unwritten for every later delay (delay-line section of the
       specification).
     - Delay-path case ``hole_then_longer`` (``make test-dly-unit``), which
       failed on the old rule, and the model test of the delay line (run
       record 2026-12-21-dly-hole-fix).
   * - B7
     - After a ``clk_bb`` restart of ``reset-bb``, the first pull of station
       3's rate tracker met its first packet while the payload was written.
       The pull reader, armed when the packet was accepted, answered it as
       missing, so sample 0 was lost although it was 119 periods early, and
       the tracker's state hung on the cycle in which the packet arrived.
       Station 3 then matched the model on no DAC word.
     - High
     - A newly armed pull reader answers status 0 and holds its position
       while its first packet is being written (scheduler section of the
       specification).
     - Release cases ``reset-bb`` and ``restart-reference``, with the pulls,
       tracker output and FM input of every station compared with the model,
       and the scheduler model test ``first pull while the first packet is
       written``, which fails without the hold (3a93568, run record
       2026-12-21-top-restart-fix).
   * - B8
     - The audio slot table has no reset, and its epochs restart at zero
       with ``rst_bb`` and step once a cycle until the next start. When they
       reach the old value, a packet that meets its own number in an old
       slot is taken for a duplicate, and a station whose first packet does
       stays silent.
     - Medium
     - The table is cleared one entry a cycle in the 32 cycles after the
       reset ends, in the RTL and the model. The epochs have since given way
       to a current flag per slot, which ``rst_bb`` and every clear drop, in
       the audio, carrier and subcarrier tables, because a stop of a
       multiple of 16 cycles repeated the epochs without a reset (run record
       2026-12-26-slot-current-flags).
     - Model test ``slot table after a reset``, which fails without the
       clearing, and the scheduler unit bench (run record
       2026-12-21-top-restart-fix). Release case ``slot-epochs`` releases a
       ``clk_bb`` hold on the cycle that made the epochs repeat, and every
       DAC word equals the model (43944c0, run record
       2026-12-22-config-cases). Scheduler cases ``slot_stop_wrap`` and
       ``slot_stop_short`` and release case ``slot-stop-wrap`` stop the time
       base for a multiple of 16 cycles.
   * - B9
     - The chain model handed each stream packet to its scheduler 128 ticks
       after the last byte of its frame, but the RTL scheduler takes the
       descriptor about 21 ticks after it. In ``drift-release-minus`` the
       first pull of station 2 fell between the two, so the RTL answered a
       sample and the model answered none, and every later pull of that
       station was one event apart, while the tracker output and the DAC
       words still matched.
     - Medium
     - The testbench records every stream word that the RTL scheduler takes
       and offers it to the model's scheduler from that tick. The records
       must equal the packets judged from the wire and fall in the arrival
       window of the specification (16 to 265 ticks after the frame, or
       after a register request that held the router), and the model must
       take every word in the same tick (verification section of the
       specification).
     - CI case ``arrival-gap``, which fails the pulls of station 2 on the
       old rule, and the window check of every case, which fails on its
       records moved one tick past either bound (run record
       2026-12-22-model-arrival). ``drift-release-minus`` now expects a
       pass but has not been run again.
   * - B10
     - A missed PPS edge that reached its ``clk_bb`` latch while a clear of
       MONITOR_ALARMS was crossing to ``clk_bb`` was cleared with it and
       never shown, although its count rose. An edge between the host's read
       and its write of 1 was lost the same way, on either clock.
     - Medium
     - A write of 1 clears a bit only if no event has come since the last
       read of MONITOR_ALARMS. The ``clk_bb`` half sends every event in one
       snapshot, and its latch keeps any bit with an event after the
       snapshot that the clear names (control section of the
       specification).
     - Control bench case ``clear-meet``, which loses 4 of 16 edges and the
       edge after the read on the old monitor, and its planted faults (run
       record 2026-12-22-alarm-clear).
   * - B11
     - The delay-path drift bench was a cut-down copy of the delay-path unit
       bench (clock step, pull driver, SRAM hookup, top instance), and the
       netlist checks of DP16KD and MULT18X18D were one script written
       twice. A fix made in one copy would have left the other testing the
       old behaviour. The drift bench also always ran SRAM seed 1.
     - Low
     - Drift is a case type of the delay-path unit bench, and one script
       checks a netlist cell against its model, given the cell, count rule
       and model. Each drift case line carries its SRAM seed.
     - ``make test-drift`` (seeds 1 and 2, planted row 16 fails the delay
       check), ``make test-netlist-bram`` and ``make test-netlist-mult``
       (each fails on its bad model), run record
       2026-12-22-test-harness-merge.
   * - B12
     - One ``time_start`` flop at X88/Y77 fed every station's units, and its
       route of 5.96 ns to station 0's FM unit set ``clk_bb`` at 63.39 MHz
       (3.2 % margin) on the committed seed.
     - Medium
     - The time base keeps 20 copies of the start and run flags, each
       loaded from the same next state, so every copy is high in exactly the
       cycles of the original and sits beside its consumers. The RDS bit
       start compares are registered.
     - Time bench compares three copies with the flags every cycle,
       ``make check-time-copies`` counts the kept flops in the netlist and
       fails without the keep attribute, and every top-level case is
       unchanged (run record 2026-12-22-time-start-copies). Routed figures
       in run record 2026-12-22-pnr-closure.
   * - B13
     - The register bridge's ``request_ready`` and the stream FIFO's ready
       ran through the router's output register into the receive FIFO's read
       enable and EBR clock enable in one ``clk_sys`` cycle, across the
       device from the bridge to the port's FIFO. Seeds 2 and 3 of the release
       run missed ``clk_sys`` on it (96.05 and 89.60 MHz).
     - High
     - A skid register behind the router's output register. Payload words
       are taken from the receive FIFO on the registered skid flag alone; the
       descriptor and first header word wait until both registers are free,
       so they never hold words of two packets.
     - ``make test-net`` and ``make test-spec2-net`` (ready at random on both
       outputs), ``make ooc-net`` on three seeds; on the routed seeds of the
       new RTL the chain is no longer a limiting path (run records
       2026-12-22-router-skid and 2026-12-22-pnr-closure).
   * - B14
     - Synthesis merged equal flops of different blocks: the reset
       synchronizers and alive flags of every clock-crossing FIFO and
       handshake with the same two resets became one flop, placed at one of
       them. On seeds 1 and 4 after the router fix, that flop in the top rows
       gated the stream FIFO's write near the bridge and set ``clk_sys`` at
       94.64 and 98.86 MHz. The merge also hid a raw crossing in the flow's
       demo design from the crossing check.
     - Medium
     - The reset synchronizer, the bit synchronizer and the alive flags of
       the crossing FIFO and handshake carry the keep attribute, so each
       block keeps its own (206 more flops). The demo design's raw crossing
       is removed.
     - ``make flow-selftest`` passes the corrected demo and refuses its raw
       variant; place and route of the new RTL with the crossing check on
       every routed seed (run record 2026-12-22-pnr-closure).
   * - B15
     - The CLKDIVF simulation model drew a new start edge on every input
       edge while its reset was high, so a divider reset that started at its
       set value (the netlist, as after configuration) drew more often than
       the RTL simulation and started the divider on the other edge. The
       netlist-against-RTL run stopped at 853.7 us on the start-up attempt
       count.
     - Medium
     - The model draws once per reset release, at the first input edge after
       the reset falls, where the silicon decides its start edge.
     - ``make netlist-shipped``: 3,706,608 compares with no difference, and
       the planted quiet count is caught; ``make test-time`` and
       ``make test-spec2-time`` and every CI case pass with the new model
       (run record 2026-12-22-netlist-shipped).
   * - B16
     - Constrained EBR were left outside their floorplan regions (two on
       seed 4 of 5c2fb4e, three on seed 3 of afa36ee), so the floorplan check
       failed. The annealing refinement of nextpnr 0.11.1 swaps the cell that
       sits on the chosen bel into the moving cell's old bel without testing
       that cell's region, and the EBR regions overlap.
     - Medium
     - A pre-route script (``constraints/region_repair.py``) moves each
       constrained hard block that lies outside its region to the nearest
       free bel of its type inside; where the region is full, it trades bels
       with an occupant allowed on the old bel, or first moves an occupant to
       a free bel of its own region. It prints every move and stops the run
       when no bel can be taken or freed.
     - ``make flow-selftest`` plants a RAM outside its region before routing:
       the floorplan check fails on it and passes after the repair, and with
       a region box that holds no EBR site the repair stops the run.
       ``make check-floorplan`` on every routed seed of the release run
       (run record 2026-12-22-release-head).
   * - B17
     - On the RTL with the kept synchronizers, the out-of-context
       Ethernet run missed its 133 MHz ``clk_sys`` aim at 128.34 to 131.87
       MHz, on the EBR clock-to-output (4.26 ns) of the receive FIFO into the
       router's output-word multiplexer. With that path registered, one seed
       still missed at 130.98 MHz on the port counters' RAM read and 32-bit
       increment in one cycle.
     - Medium
     - The receive FIFO reads through a fabric register behind its EBR,
       filled whenever it is empty or being read, so the reader still takes
       a word every cycle. The counters read the RAM into a register and
       increment in the next cycle, and a counter picked while its own write
       is in flight takes the written value.
     - ``make ooc-net`` (``clk_sys`` 145.67 to 152.30 MHz on three seeds),
       ``make test-net``, and ``make test-net-regs``, whose back-to-back case
       fails on a copy without the forwarding (run record
       2026-12-22-net-sys-paths).
   * - B18
     - The network specification said the lowest pending counter is served
       first without saying which counter is lowest, and the counter unit
       bench, written from the documents, took the register order and failed
       on 16 counters.
     - Low
     - The specification gives the service order by RAM entry and register
       offset.
     - ``make test-net-regs``, all sixteen pending, each counter written in
       its stated cycle; a copy that serves the highest entry first fails.
   * - B19
     - A ``clk_sys`` reset flushed the transmit FIFO at once, while
       ``net_tx_mac`` reads a frame's words without looking at
       ``fifo_valid``. A reset during a reply on the wire would send the
       rest of the frame from the stale RAM output under a good FCS, and the
       UDP checksum is not sent, so the host would take it as a reply. Found
       by reasoning from the questions of the transmit MAC bench, which also
       found the transmit length word unstated.
     - Medium
     - ``net_tx_mac`` drives the FIFO's ``read_busy`` with ``frame_busy``,
       so the flush waits for the frame on the wire to end, as the receive
       FIFO already waits for the router. The specification states the
       length word and the lengths that the framer writes.
     - ``make test-net-tx-mac`` (lengths 14 to 1,514 bytes, and 0 to 13
       dropped whole) and ``reply_sys_reset`` of ``make test-net``, which
       also fails on a copy with ``read_busy`` tied low. Case
       ``reply_sys_reset_late`` asserts ``rst_sys`` in each of the last six
       ``clk_tx`` cycles before a waiting reply is taken.
   * - B20
     - A register operation at an address that is not word aligned (read
       0x0002, write 0x0613) ran on the aligned word with status 0, because
       the bridge passed only bits [15:2] to the fabric, and the bridge's
       own block decoded bits [6:2] alone.
     - Medium
     - The bridge passes all 16 address bits, so the fabric's alignment
       check ends the access with ``rb_err`` and data 0, and a misaligned
       address in its own block is answered as unknown. The model does the
       same.
     - Top-level case ``registers-misaligned`` in CI and model test
       ``test_regbridge``, both failing on the release 1.1 bridge (run
       record 2026-12-26-regbridge-misaligned).
   * - B21
     - A free-run start left the time base's own second count invalid, and
       the keeper heard of the first free-run second only at its end. A
       re-arm or a ``clk_bb`` reset in that second restarted at second 0, or
       at the keeper's count of an older run.
     - High
     - The free-run start restarts the own count with its label, makes it
       valid and sends its second to the keeper, as a labelled edge does.
     - ``make test-time`` cases ``freerun_rearm``, ``freerun_hold``,
       ``freerun_hold_nosys``, ``freerun_relabel`` and
       ``freerun_relabel_hold`` on three seeds, each failing on the release
       1.1 time base (run record 2026-12-26-time-freerun).
   * - B22
     - The network unit's stream flush came from a reset synchronizer, so
       it rose asynchronously to ``clk_sys`` when ``rst_bb`` rose, while the
       router used it as a level in the receive FIFO's read enable. A torn
       cycle could leave the FIFO's empty flag low and replay about 4,000
       stale words.
     - High
     - The flush comes from a ``sync_bit`` of a ``clk_bb`` flag that
       ``rst_bb`` clears, so it moves on ``clk_sys`` edges only. No other
       reset synchronizer output is used as data in another domain.
     - ``flush_phase_sweep`` of ``make test-net`` asserts ``rst_bb`` at ten
       phases of ``clk_sys`` over 180 instants and fails on the release 1.1
       RTL (run record 2026-12-26-net-stream-flush).
   * - B23
     - The crossing check gave every related clock pair a whole capture
       period less 0.5 ns, while the real windows are 8.14 ns for the PPS
       group into ``clk_bb``, 2.0 ns for ``rst_tx`` into the ``TXC`` cells,
       and the ``sclk_l`` pairs carry the PLL_L to PLL_R phase range.
     - Medium
     - Each related pair has its own window, derived in the crossing
       chapter from the PLL phases and dividers, and the routed figure of
       the ``TXC`` reset route is published.
     - Flow self-test cases with routes over the new windows, and the
       crossing check on seeds 4, 2 and 3 of the release run of 76c000e,
       1,290 of 1,290 endpoints on each (run records
       2026-12-26-crossing-windows and 2026-12-26-release-76c000e).
   * - B24
     - A stop of the time base, or clears, that stepped the 4-bit slot
       epochs by a multiple of 16 made slots from before the stop look
       current, so a new first packet could be taken for a duplicate.
     - High
     - Every slot of the audio, carrier and subcarrier tables has a current
       flag, which every clear and ``rst_bb`` drop.
     - Scheduler cases ``slot_stop_wrap`` and ``slot_stop_short``, a model
       test over stops of 16, 17, 48 and 174,080 cycles, and release case
       ``slot-stop-wrap``, each failing on release 1.1 (run record
       2026-12-26-slot-current-flags).
   * - B25
     - A descriptor that cut a packet inside its header was taken as a
       header word, so the next packet was lost and counted nowhere. A clear
       in the cycle of a descriptor or ``last`` word did the same or counted
       a phantom cut.
     - Medium
     - The cut packet is counted malformed and the descriptor starts the
       next packet, in the RTL and the model, and a clear never overrides a
       word that ends the packet.
     - Scheduler cases ``header_cut``, ``clear_cut_descriptor`` and
       ``clear_last_word`` and two model tests, failing on release 1.1 (run
       record 2026-12-26-header-cut).
   * - B26
     - ``DROP_STREAM`` rose by one when ``rst_bb`` gave up two stream
       packets of one port in the same cycle, because the counter keeps one
       pending event per counter.
     - Low
     - The router sends the second event 7 ``clk_sys`` cycles after the
       first, and the bench checks that no other give-up of the port comes
       within those cycles.
     - ``stream_reset_sweep`` of ``make test-net`` with an exact count over
       242 instants, 7 of which fail on the release 1.1 router (run record
       2026-12-26-net-stream-flush).
   * - B27
     - The reply to a request that writes the port's address registers was
       framed while the write landed. A unit-level probe of the bridge,
       fabric, port registers and framer found a reply with the old MAC
       address, the new IP address and the header checksum of the old one,
       which a host drops, and an ARP reply could mix old and new MAC
       addresses.
     - Medium
     - The framer copies the port's MAC address, IP address and UDP port
       when it starts a frame and builds every header word and the checksum
       from the copy, so a reply leaves with the addresses that the port
       held when it was started.
     - Top-level case ``reply-address-write`` in CI, which failed its
       checksum, host and address-set checks on release 1.1.1, and network
       bench case ``reply_address_write``, which sweeps each write over the
       first 16 cycles of its register or ARP reply (run record
       2026-12-27-reply-address-write-fixed).
   * - B28
     - A reset of the far side of an ``async_fifo`` or ``handshake_xfer``
       reached the near side through its reset synchronizer, so ``wready``,
       ``rvalid``, ``src_ready`` or ``dst_valid`` changed between the near
       clock's edges while the near-side logic was not in reset. The router
       reads the stream FIFO's ``wready`` this way when ``rst_bb`` rises. The
       frame FIFOs, the ``clk_bb`` register crossing and the gearbox had the
       same fault.
     - Medium
     - Each side is held by its own reset only. ``peer_reset`` stretches the
       reset of the other side, holds that side until this one has cleared,
       and clears this side through a two-flop synchronizer on its own clock.
       The handshake toggles pass three stages. The same change is in
       ``net_frame_fifo``, ``regbridge_bbr`` and ``upc_gearbox``.
     - Sweeps of the far reset over the near clock's period with traffic,
       failing on release 1.1.1: four cases of ``make test-common``,
       ``far_side_at_reset`` of ``make test-spec-common``,
       ``fifo_reset_phase`` of ``make test-net``, the sweep step of
       ``make test-fabric`` and ``bb_reset_phase_sweep`` of ``make test-upc``
       (run records 2026-12-27-crossing-far-reset and
       2026-12-27-far-reset-other-blocks).
   * - B29
     - The read side of a frame FIFO opened from ``r_alive``, which a
       write-side reset drops between ``rclk`` edges, so ``r_open`` and the
       read pointer registers, which are not in that reset, could take the
       drop in their setup window. ``r_peer_alive`` was cleared by the same
       reset.
     - Medium
     - ``r_open`` takes ``r_alive`` through a synchronizer on ``rclk``, and
       ``r_peer_alive`` is reset by the read side's own reset only. The
       writer takes a copy of the open flag that is a flop, equal to the
       FIFO's own flag in every cycle.
     - ``fifo_open_phase`` of ``make test-net`` sweeps a write-side reset
       over the ``rclk`` period at the opening edge of each of four setups,
       and the inputs moved off the edge at 128 of 128 instants on release
       1.1.2 and at none now (run record 2026-12-27-frame-fifo-open).
   * - B30
     - ``rst_sclk_l`` and ``rst_sclk_r`` were ``reset_sync`` outputs, which
       assert between ``sclk`` edges, and cleared the gearbox output while
       the DAC cells read it and the PPS group while ``clk_bb`` read it.
       ``rst_bb_sync``, which three units take as a synchronous reset, had
       the same form.
     - Medium
     - The reset block makes these resets edge-aligned: a catch flop and two
       synchronizer stages without a reset. The phase trackers, gearboxes
       and PPS group take the ``sclk`` resets as synchronous resets, and the
       PPS group changes only on the ``sclk_r`` edges between ``clk_bb``
       edges.
     - ``sclk_reset_phase_sweep`` and ``bb_reset_phase_sweep`` of ``make
       test-upc`` (``dac_sample`` moved off a rising ``sclk`` edge for each
       cause on release 1.1.2), ``reset_copy_edges`` and
       ``pps_group_reset_phase`` of ``make test-time`` (run records
       2026-12-27-gearbox-sclk-reset and 2026-12-27-reset-copies-pps).
   * - B31
     - A PPS group stayed in place when ``sclk_r`` stopped without its reset,
       and ``clk_bb`` decoded it again in every cycle, so a group that held a
       PPS edge gave an edge in each cycle of the stop.
     - Medium
     - The group carries a sequence bit that flips with each new group, and
       ``clk_bb`` takes a group only when the bit has changed.
     - ``pps_sclk_stop`` of ``make test-time`` reports exactly one edge for
       the stopped group, where release 1.1.2 reported 65 (run record
       2026-12-27-reset-copies-pps).

Review of the subcarrier plan
-----------------------------

The auxiliary subcarrier of the next release changes the architecture, so its
plan was reviewed in the same way before its RTL. One of its findings holds
for release 1.0 as well, and its fix went into the scheduler ahead of the
subcarrier.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - The router's payload check accepts only types 1 to 4 and its stream
       FIFO carries types 1 to 3, so a 125-word subcarrier packet for
       station 0 is dropped as a bad payload on both ports and the
       subcarrier never plays.
     - High
     - The router accepts type 6 and routes it with the stream types, and
       the scheduler's unknown rule becomes "type not 1, 2, 3 or 6". The
       router is one of the units that the change touches.
     - Case ``subcarrier`` of ``make test-net`` (17 type-6 packets a port
       routed, a bad length field, a partial word and type 7 dropped), which
       fails on the release 1.0 router with ``DROP_PAYLOAD`` 20 of 3, and
       scheduler case ``aux_ports``. The top-level subcarrier cases from
       both ports are open.
   * - A2
     - The audio of one station stops for 0.5 s while its carriers keep
       arriving. Carrier packets count as port activity, so the station is
       never lost and keeps its audio anchor. The first audio packet back
       lies 200 packets from the anchor, beyond the limit of 16, and is
       counted as malformed, like every packet after it, so the audio never
       returns. Any audio outage above 40 ms with the carriers flowing does
       the same.
     - High
     - Each station counts the silence of its audio like that of a port.
       Once it exceeds ``STALL_TIME`` and the audio reader conceals, the
       station drops its anchor and stops its audio and pull readers, and
       the next audio packet becomes the anchor as at a start (specification,
       stream scheduler, audio stall). Waiting for the concealment lets a
       packet sent with a lead above the stall time play out.
     - Unit case ``audio_stall_return`` of ``make test-sched`` (0.5 s and
       50 ms outages, the second with a 9.5 ms lead): on the old rule 80
       packets malformed and 2,306 of 7,012 samples played, with the fix
       every sample. A copy that drops the anchor at the stall time without
       waiting for the concealment plays 6,892. Top-level ``audio-stall``
       (CI, 14.9 ms) and ``audio-return`` (release, 50.1 ms) fail on the old
       rule with the audio of station 2 never back, and pass with the fix,
       every DAC word equal to the model (run record 2026-12-23-audio-stall).
   * - A3
     - A subcarrier of +-15 kHz on 67 kHz spans 52 to 82 kHz over RDS, and
       one on 92 kHz puts a tone at 107 kHz, where the interpolator by 4 is
       down 0.65 dB and its image at 133 kHz (-29.8 dB) falls inside the
       primary digital sidebands, which start at 129.4 kHz.
     - Medium
     - The band must satisfy fc - B >= 60 kHz and fc + B <= 100 kHz,
       ``AUX_FREQ`` is clamped to 60 to 100 kHz, and a target is fixed for
       the image at 240 - (fc + B).
     - Subcarrier targets of the model (``make measure-fm-aux``) and the
       top-level cases at both ends of the range (open until their runs are
       recorded).
   * - A4
     - Without a packet number, the scheduler must divide (S x TPS + T) by
       153,600. The shortcut p = 400 S + floor(T / 153,600) is wrong at the
       short second of 655,360 ticks (4.267 packets), so CI would never test
       the mapping of the image.
     - Medium
     - w5 carries p mod 2^32, the slot comes from w5 and the lead from the
       stamp, and the reader's packet index is seeded at the start from N.
     - Scheduler cases ``aux_ports`` (packets across four short seconds),
       ``aux_restart`` (start again at second 3) and ``aux_far`` (a start at
       second 4,000,000,000, where w5 wraps), each checking every sample
       against its grid place. The real-second case is open.
   * - A5
     - The first text of the subcarrier specification left out the audio
       anchor rule of row A2, so an audio outage above 40 ms with the
       subcarrier or the carriers flowing kept the audio muted.
     - High
     - The specification names the rule of row A2.
     - As row A2.
   * - A6
     - The specification let the composite peak at 82.5 kHz (110 %) with the
       subcarrier at 10 % injection. The FCC rule on modulation levels
       allows 0.5 % for each 1 % of injection, so with RDS at 4 % the peak
       may reach 107 % (80.25 kHz), and the default levels exceed it.
     - Medium
     - The specification states the rule and tells you to lower
       ``FM_DEVIATION`` to 0x8667 with the subcarrier at 0x1000. The peak
       target is 80.25 kHz at those settings.
     - ``make measure-fm-aux`` (peak target).
   * - A7
     - The targets of the subcarrier were not yet fixed when the
       specification was written, so the fix of row A3 was not carried.
     - Medium
     - The targets were fixed from the model before the RTL (targets
       section).
     - ``make measure-fm-aux``.
   * - A8
     - A complex tone of magnitude 1.0 at 7 kHz saturates vI in 326 of
       19,500 composite samples, because the interpolator by 5 has a
       passband gain of up to 1.0017.
     - Low
     - The host keeps the magnitude at or below 0.99.
     - The subcarrier test signals of the host generator stay within 0.99.
   * - A9
     - The specification said that a subcarrier sample is presented with
       the audio of the same stamp. The audio of the image reaches the FM
       unit through the rate tracker and the delay line, at its stamp plus
       ``RT_TARGET_DELAY`` + 1,280 ``DLY_DELAY`` + 640 ticks, so on air the
       two are not aligned.
     - Medium
     - The specification states the alignment on air and the offset that the
       host adds if it needs them aligned.
     - None, a documentation change.
   * - A10
     - The host link, the port and register tables, the configuration
       mirror's word count (83, now 91) and the redundancy rules did not yet
       carry type 6, and the port protocol had not been model-checked with a
       stream that neither counts as activity nor ends the lost state.
     - Medium
     - The interface document and the specification carry type 6, and the
       port model was extended with the subcarrier stream before the RTL.
     - ``make model`` (``ports_aux``, eight planted rules caught, run record
       2026-12-23-murphi-subcarrier) and ``make docs-check``.
   * - A11
     - A station without a subcarrier counted 400 empty slots a second in
       ``AUX_EMPTY`` and showed concealment in ``STATUS`` bit 4 for good.
     - Low
     - The reader is armed by an accepted subcarrier packet and disarmed
       after the stall time without one. Arming gates only the count and
       the status bit.
     - Scheduler cases ``aux_verdicts`` and ``aux_lost``, which compare
       ``STATUS`` bit 4 with the model in every cycle and expect the
       ``AUX_EMPTY`` count.
   * - A12
     - The host traffic counted the 20-byte host-link header twice, giving
       4.82 % of a port instead of 4.79 %.
     - Low
     - The specification gives 1.824 Mb/s per station and 4.79 %.
     - Top-level host traffic case at 640 carriers (open until its run is
       recorded).
   * - A13
     - A packet with a stamp inside the window and w5 eight ahead of the
       reader claimed the slot being read and overwrote the packet on air.
     - Low
     - A packet is late unless w5 is 1 to 7 packets ahead of the reader, and
       early if it is 8 or more ahead.
     - ``make model`` (planted rule without the w5 window caught) and case
       ``aux_verdicts`` of ``make test-sched``, which fails on a copy of the
       RTL that takes a packet with w5 equal to the reader's packet.
   * - A14
     - The port model found that the reader's record of the packet in play
       survived entering the lost state, so after a short lost state the
       reader went on playing from an emptied slot.
     - Low
     - Entering the lost state also clears that record.
     - ``make model`` (planted rule caught).
   * - A15
     - The port model found that dropping the audio anchor alone leaves the
       next audio packet numbered where the running reader never looks.
     - High
     - The audio readers stop with the anchor (row A2).
     - ``make model`` (planted rule caught) and the cases of row A2.

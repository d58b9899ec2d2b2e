Station time base
-----------------

The time base counts ``clk_bb`` ticks T within the second and whole seconds S,
aligns them to the site PPS, and starts the datapath at a second boundary. The
number of ticks per second is the parameter ``TICKS_PER_SECOND`` (TPS). The
image uses 61,440,000, CI uses the short second of 655,360, and the unit
testbench uses 8,192 so that a case of twenty seconds runs in a few seconds.
Its one case of 260 seconds runs on a copy built with 1,024.

PPS capture
~~~~~~~~~~~

An IDDRX2F on ``eclk_r`` samples ``pps_in`` every 2.03 ns, four samples per
``sclk_r`` period, Q0 on the reference rising edge. The ``sclk_r`` domain pairs
two periods into a group of eight samples and updates it only on its edges
between ``clk_bb`` edges (those on which ``sclk_bb_phase`` is high), so
``clk_bb`` takes one whole group per tick. The first high sample after a low
one marks an edge.

``rst_sclk_r`` clears the group on the same edges, so the group, its valid
flag ``group_live`` and its sequence bit ``group_seq`` change on no other
``sclk_r`` edge and never between edges. ``group_seq`` flips with every new
group. ``clk_bb`` decodes a group only when its sequence bit differs from
that of the group before, or when it is the first valid group after
``rst_bb``. A group left in place by a stopped ``sclk_r`` therefore gives at
most one PPS edge, however long ``clk_bb`` goes on reading it.

Tick zero of a second is placed by this rule. Edge 0 is the first reference
rising edge after the PPS edge. If ``clk_bb`` rises on edge 0, tick zero
starts there and ``bb_parity_odd`` is 0. Otherwise ``clk_bb`` rose one
reference period earlier, tick zero starts there and ``bb_parity_odd`` is 1,
so the gearboxes delay every sample by one ``sclk`` period. Either way a
sample of tick N leaves the DAC at the same time against the reference, for
every PLL lock phase.

The decode assumes that an IDDRX2F presents a period's samples two ``sclk``
periods later (parameter ``IDDR_LATENCY`` of ``pps_capture``). The models
behave this way. The silicon latency is not documented, and a wrong value
moves tick zero by exactly one reference period, so bring-up must compare the
DAC output against the PPS once and set the parameter.

Qualification and flywheel
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a reset or a re-arm the time base searches. The first edge becomes the
candidate. An edge that comes one second later within two ticks of the
candidate's position agrees with it, and three agreeing edges align the
counter: T is set so that it reads 0 at tick zero of the last edge, and S
takes the edge's label. A different edge replaces the candidate only once the
candidate's next predicted edge has passed unseen, so stray edges between true
ones are counted and ignored. The datapath starts at the next T = 0 with
``time_start`` and ``time_start_seconds``.

Once aligned, the counter is never stepped. An edge within two ticks of the
predicted second counts as good, and its offset is reported. Any other edge
counts as stray. A second whose window passes without a good edge counts as
missing, and the counter runs on. Only a re-arm returns the time base to
search, which drops ``time_running``.

If no alignment happens and free-run is enabled, the time base starts in
free-run at the first boundary of its own counter more than the PPS timeout
(5 s by default) after the search began. It starts with the written label, or
with the kept second count when there is none, and sets ``time_free_run``.
No PPS edge fixes the reference edge of tick zero, so a free-run start clears
``bb_parity_odd`` and the gearboxes add no delay. It stays in free-run until a
re-arm. In free-run every second without a good edge counts as missing.

Second count
~~~~~~~~~~~~

Every accepted edge, every free-run start and every aligned second boundary
report their second number to a keeper on ``clk_sys``. In free-run the keeper
takes the second of the start and each second boundary after it. The keeper
counts ``clk_sys`` cycles (TPS x 625 / 384 per second) and carries the count
on while ``clk_bb`` is in reset or has no clock. The time base takes the label of its first accepted
edge after a reset from the keeper, rounding to the nearer second, so a loss
of the reference for ten seconds leaves S correct. The oscillator error
(50 ppm assumed) would need 10,000 s of loss to reach half a second.

The time base also keeps its own count through ``rst_bb``: the label of the
last labelled edge, free-run start or second boundary and the ticks and
seconds since it. Its flops have no reset and count whenever ``clk_bb`` runs,
also during the reset. A labelled edge, a good edge, a free-run start and
every second boundary of an aligned or running counter restart it with their
label, so on air it is never older than a second.

After a reset the first accepted edge takes, in this order:

#. a host label sent across the reset,
#. the keeper's count, if a valid one has arrived since the reset,
#. the own count (its label plus the whole seconds since it, rounded),
#. 0, when the own count is older than 255 s or was never started.

The copy of the keeper's count on ``clk_bb`` is valid only while it is fresh.
It is dropped while ``rst_sys`` is asserted, as seen through a two-flop
synchronizer, and when no new count has arrived for 0.6 s, because the
keeper sends one at least twice a second. A copy frozen by a stopped
oscillator therefore never labels an edge. Once an edge has been labelled or
the time base has started in free-run, later edges and free-run starts take
the own count, as before the reset.

The own count covers a ``clk_bb`` reset while ``clk_sys`` is stopped, when no
keeper count can arrive. It stops while ``clk_bb`` is stopped, so its label is
right when ``clk_bb`` stopped for less than half a second in all since its
last restart. A free-run start takes
its label from the same list, rounded at the boundary of the free-running
counter where it starts, so it keeps the second of the run before a reset. Its
phase is that of the free-running counter, because no PPS fixes it.

A re-arm without a new label keeps the second count. The search labels its
first edge, or its free-run start, from the own count, which the free-run
start, every good edge and every second boundary on air restart, so a re-arm
in the first second of a free-run start also keeps the second. The count stops
at 255 s of search, so an edge that comes later than that takes the keeper's
count instead. When the PPS has moved while on air, you can therefore re-arm
and the station restarts on the same second numbering. The independent time
bench checks this with a PPS moved by 100 ticks (run record
2026-12-21-time-rearm).

Start distribution
~~~~~~~~~~~~~~~~~~

``time_start`` and ``time_running`` reach every unit on the air path, and these
units lie in all four corners of the device. The time base therefore drives
each group of consumers from a flip-flop of its own (outputs ``start_copies``
and ``running_copies``, parameter ``COPIES``). Every copy loads the same next
state as the flag, so it is high in exactly the same cycles and no latency
changes. The placer puts each copy beside the logic that it drives. The image
uses 20 copies, and the scheduler and the time registers take the flags
themselves.

That next state is itself a register. The time base decides the start a cycle
ahead, from the next tick count, state and search count, so the route from
the time base to a copy in a far corner carries no logic. The decision uses
``rearm``, ``free_run_enable`` and ``free_run_timeout`` as they arrive, and
the state follows a re-arm one ``clk_bb`` cycle after it arrives, so these
three inputs act one cycle later than in release 1.0. They come from the
control crossing of the time registers, whose own latency varies by a cycle
with the clock phase, so no start that the PPS decides moves.

.. list-table:: Copies of the start and run flags in exciter_top
   :header-rows: 1

   * - Copy
     - Consumer
   * - 0, 1
     - ``sclk_phase`` of the right and the left side
   * - 2
     - sideband generator
   * - 3
     - audio period timer of the delay path
   * - 4 + k
     - rate tracker and delay line of station k
   * - 8 + 3k, 9 + 3k, 10 + 3k
     - FM unit, combiner and upconverter of station k

The copies carry the keep attribute, because Yosys merges flip-flops with equal
inputs into one. The ``sclk_phase`` blocks read no run flag, so synthesis
removes their two run copies. ``make check-time-copies`` reads the synthesized
netlist and fails unless each flag has at least 19 kept flip-flops from the
time base (21 for the start flag and 19 for the run flag in run record
2026-12-22-time-start-copies).

The other outputs are not copied. ``time_start_seconds`` and the rate
trackers' ``time_ticks`` are loaded into registers one LUT after the time base.
``time_ticks`` and ``time_phase`` feed deeper logic only in the scheduler and
the sideband generator, each of which is placed as one block.

Results
~~~~~~~

The unit testbench builds the three PLLs, both start-up sequencers, the PPS
capture, the time base and its registers from the primitive models, and checks in
every case that each tick zero starts on the reference edge after the PPS
(to 0.05 ns, parity included), that running time never jumps, that every
second carries the label written for it, and that three flag copies equal
``time_start`` and ``time_running`` in every cycle (run record
2026-12-22-time-start-copies for the last check). Eight cases ran with seeds 1 to 3,
which drew both parities (run record 2026-12-21-top-time-unit). The cases of
rows C2, C10 and C11 of the design review were added later, and
``freerun_long_loss`` runs on the first seed only (run record
2026-12-23-tx-limits). The last five cases of the table came with run record
2026-12-26-time-freerun, which also placed the time base alone with 20 flag
copies at 84.74, 83.87 and 83.55 MHz on seeds 1 to 3. With the
clock and time logic alone, ``clk_bb`` reached 77.05 MHz to 82.67 MHz on four
seeds (same run record), so the 82 MHz unit target is met on one seed of four.
The last three cases of the table came with run record
2026-12-27-reset-copies-pps. A PLL lock drop is made there by forcing the LOCK
output of the PLL model low, so that the clocks run on and the drop can be
placed anywhere in a period.

.. list-table:: Time base cases
   :header-rows: 1

   * - Case
     - Stimulus
     - Result
   * - normal
     - PPS 1.5 to 6.6 ns after a reference edge, label written mid-second
     - start after three edges, 3 of 3 seeds pass
   * - glitch
     - one 40 ns pulse at a random time in every second
     - aligned to the true edges, glitches counted stray, 3 of 3 pass
   * - missing
     - three edges dropped while running
     - flywheel, three missing counted, 3 of 3 pass
   * - early
     - one edge 1 tick early, later one 40 ticks early
     - no step, the second counted stray, 3 of 3 pass
   * - rearm
     - PPS moved 100 ticks while running, then re-arm
     - shifted edges ignored until the re-arm, then a new start, 3 of 3 pass
   * - freerun
     - no PPS, label 4242
     - free-run start with S0 = 4242, label refused on air, 3 of 3 pass
   * - refloss
     - reference stopped for 10.3 s
     - restart with the kept second count, 3 of 3 pass
   * - bbreset
     - ``clk_bb`` held in reset alone for 1 us
     - restart with the kept second count, 3 of 3 pass
   * - bbreset_nosys
     - ``rst_sys`` held, then ``clk_bb`` reset for 1 us, as after an
       oscillator stop and a reference glitch
     - no keeper copy, restart on the own count with the right second,
       3 of 3 pass
   * - bbreset_then_sys
     - ``clk_bb`` reset for 1 us at 0.1 s into a second while ``clk_sys``
       runs, ``rst_sys`` held from 0.3 s on, as an oscillator stop
     - keeper copy renewed after the reset and dropped once ``rst_sys`` is
       held, restart with the right second, 3 of 3 pass. A copy that keeps
       the keeper's copy valid restarts one second low
   * - freerun_lost
     - PPS and ``rst_sys`` lost together at 0.2 s into a second on air,
       ``clk_bb`` reset 1 s later
     - free-run start with the second of the run before, 3 of 3 pass. A copy
       whose free-run start takes the keeper's count or 0 starts at second 0
   * - freerun_long_loss
     - on air through 260 s without the PPS (1,024-tick second), then as
       ``freerun_lost``
     - flywheel throughout, free-run start with the second of the run
       before, seed 1 passes. A copy whose own count is restarted only by
       edges starts at second 0
   * - freerun_rearm
     - no PPS, label 3144 and a PPS timeout of 0, re-arm without a label
       0.4 s into the first free-run second
     - free-run start again with S0 = 3145, also read from
       TIME_START_SECONDS, 3 of 3 pass. A copy whose free-run start does not
       restart the own count starts at second 0
   * - freerun_hold
     - as ``freerun_rearm``, but ``clk_bb`` held in reset for 10 to 50 us
       (drawn by seed) early in the first free-run second instead of the
       re-arm
     - free-run start again with S0 = 3145, 3 of 3 pass. The same copy starts
       at second 0
   * - freerun_hold_nosys
     - free-run from label 3144 with no PPS ever, ``rst_sys`` held 3.3 s
       later, then ``clk_bb`` reset for 1 us
     - free-run start with the second of the run before, 3 of 3 pass. The
       same copy starts at second 0
   * - freerun_relabel
     - free-run from 3144 and a ``clk_bb`` reset leave the keeper a valid
       count, then re-arm, label 5000, free-run start, and a re-arm 0.4 s
       later
     - free-run start again with S0 = 5001, 3 of 3 pass. A copy in which the
       keeper's count still goes first after the free-run start starts at
       the keeper's second (3149)
   * - freerun_relabel_hold
     - as ``freerun_relabel`` without the first reset, but ``clk_bb`` held
       in reset for 10 to 50 us early in the first second of the start on
       5000 instead of the re-arm
     - free-run start again with S0 = 5001, 3 of 3 pass. A copy whose
       free-run start sends no second to the keeper starts at the keeper's
       older second (3148)
   * - reset_copy_edges
     - DOMAIN_HOLD bits 0, 2 and 3 and a lock drop of PLL_R and PLL_L, each
       placed at 32 points of its clock period (64 for PLL_R over the
       ``clk_bb`` period)
     - ``rst_bb_sync``, ``rst_sclk_r`` and ``rst_sclk_l``
       change only on a rising edge of their own clock, assert on the second
       or third edge after their cause, and release on the same edge as a
       three-stage ``reset_sync`` of the same cause, 3 of 3 pass. Release
       1.1.2 asserts them between edges
   * - pps_group_reset_phase
     - DOMAIN_HOLD bit 3 for 20 ns on air at 64 points of a ``clk_bb``
       period, half while the PPS is high and half while it is low
     - the PPS group changes only on ``sclk_r`` edges between ``clk_bb``
       edges and is cleared by every reset, the next edges are good with
       offset 0 and no stray, 3 of 3 pass. Release 1.1.2 clears it between
       edges
   * - pps_sclk_stop
     - ``eclk_r`` and ``sclk_r`` stopped for 256 ``eclk_r`` periods just
       after the group that holds a PPS edge, ``clk_bb`` running
     - one PPS edge reported, the next edges good with no stray, 3 of 3
       pass. Release 1.1.2 reports the edge in every ``clk_bb`` cycle of the
       stop (65 times)

Verification
------------

The image is verified against a bit-exact C++ model of the whole station
chain. The top-level testbench drives the pins of ``exciter_top`` with the
clocks, the PPS and host packets, rebuilds every DAC word from the LVDS lanes,
and compares each sample of each station with the model. Each unit also has
its own testbench, which is described with the unit.

Reference model
~~~~~~~~~~~~~~~

The library ``build/model/libnarval.a`` is built from ``model/src``. The class
``narval::Exciter`` chains the unit models per ``clk_bb`` tick, in the order
and at the time phases that the interface document gives:

.. list-table:: Model chain in tick N = 64m + p
   :header-rows: 1

   * - Phase p
     - Step
   * - every tick
     - the scheduler runs one cycle, seeing which FM units have room for an
       RDS block as the cycle starts
   * - 0
     - the combiner adds FM and sideband samples m - 1 with ``station_lost``
       (the scheduler's flag, or a sideband state other than run, as the top
       level wires it) and presents the sum at phase 48 of the next slot
   * - 0
     - the sideband generator computes frame m, presented at phase 32
   * - 48
     - the FM unit computes sample m, after taking the audio of every earlier
       slot and the RDS blocks written before this cycle
   * - every tick
     - the upconverter core takes the sum at phase 48 and gives y[2N] and
       y[2N + 1]

The scheduler stage (``narval::SchedFeed``) runs the cycle model of the
stream scheduler on the stream packets that the receive path accepts. The
testbench judges every frame it sent with the host-link model, and each
stream packet reaches the model's scheduler word by word at the ticks at
which the RTL scheduler took those words (stream arrival below). The sideband
generator reads the carriers of station s in its own job, 16,384 cycles (256
slots) after the job of station 0, and its concealment state for that station
changes there too. The feed therefore answers each read from a copy of the
scheduler run on to that job, and the combiner sees the state of station s
256 x s slots after the batch. Neither disturbs the cycle sequence of the
chain. The chain reports every stage that has no model through
``missing_stages()``, and a comparison against an incomplete chain fails and
names the missing stages. The chain is never completed with a stand-in.

You run the model self-tests with ``make test-model``. Every program in
``model/tests`` must exit with zero and end with a line ``N passed, 0 failed``,
so a crash, a time-out of 600 s or a missing summary fails the target, and so
does an empty test folder.

The program ``build/model/bin/exciter_model`` runs the chain with every sample
delivered on time and writes the host frames of both ports and the IF samples
of each station into ``build/model/vectors``. It reports the IF peak, the peak
FM deviation and the sideband level at the combiner input of each station.

.. list-table:: ``exciter_model`` options
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--tps N``
     - 655,360
     - ticks per second of station time
   * - ``--numerology FILE``
     - ``tests/cases/numerology_test.txt``
     - register writes of the numerology set
   * - ``--start S``
     - 2
     - start second S0
   * - ``--seconds X``
     - 0.25
     - length of the run in seconds of station time
   * - ``--frequency WORD``
     - 0x164AAAAB
     - ``UPC_FREQ`` of every station (10.7 MHz)
   * - ``--seed N``, ``--out DIR``, ``--no-frames``
     - 1, ``build/model/vectors``
     - generator seed, output folder, skip the frame file

Top-level testbench
~~~~~~~~~~~~~~~~~~~

The testbench in ``tests/top`` is built by Verilator 5 with ``--timing`` and
runs ``exciter_top`` with ``TICKS_PER_SECOND`` at the short second of 655,360
ticks (10.67 ms). The primitive models of ``sim/ecp5`` give the PLL lock
phases, the CLKDIVF start edges and the I/O cells. You run it with
``make test-top``.

``tests/top/run_cases.py`` runs the cases side by side, each in a session
of its own, and bounds each by the processor time of its busiest process:
5,400 s in CI and 18,000 s in the release and coverage runs. Each forked
case is a process of its own and is bounded like a case. A case also has
four times its limit in wall time as a backstop against a process that
waits without using the processor. A busy machine therefore stretches a
case without failing it. ``make test-top-runner`` (CI) checks the runner on
a stand-in binary: a case within its limits passes, a case past its
processor time and one past the backstop fail with that reason, two forked
processes that each stay within the limit pass although together they use
more, and a limit of zero is refused. With the processor-time limit taken
out, the second case passed and the check failed.

The testbench drives these pins:

.. list-table:: Stimulus at the pins
   :header-rows: 1

   * - Pins
     - Stimulus
   * - ``ref_a_p``, ``ref_b_p``
     - 122.88 MHz on a fixed grid of absolute time, both in the same time
       step. A reference loss gates the edges and keeps the grid.
   * - ``osc_25m``
     - 25 MHz, with a ppm offset or a stop per case
   * - ``pps_in``
     - one 1 us pulse per short second, placed 2 x 655,360 reference periods
       apart and a case-set offset after a reference rising edge, the first
       0.1 s after time zero
   * - ``rgmii_<p>_rxc``, ``rx_ctl``, ``rxd``
     - frames of the host packet generator and register requests, data
       changing a quarter period before each clock edge, clock at 125 MHz
       with a ppm offset per case
   * - ``rgmii_<p>_txc``, ``tx_ctl``, ``txd``
     - decoded into frames, and register replies matched to their requests

The testbench is its own register host. It numbers its requests in the order
they leave, so the bridge always finds the next number. Each session starts
with a request that the bridge must refuse (status 3), which sets the session
floor, and the requests after it use the next session number. The first
request leaves 2.2 ms after time zero, after the bridge's quiet time.

The bridge's quiet time scales with ``TICKS_PER_SECOND``. It is 16,777,216
``clk_sys`` cycles (168 ms) in the image and 178,957 cycles with the short
second, the same fraction of a second, so the RTL and the netlist of the
short-second top behave alike.

Times in this section are given on the PPS grid, where PPS edge k comes at
k seconds. The PPS offsets of the cases lie inside the window of the interface document
(1.5 ns to 6.6 ns after a reference rising edge). The aligning PPS edge (the
third) is labelled 1,000 through ``TIME_SET_SECONDS`` 2.5 s after time zero,
so the datapath starts at second 1,001 and the host sends every stream for
the seconds 1,001 to 1,010 on both ports (a drift case sends them to its end). The numerology is the test set of
``tests/cases/numerology_test.txt`` with 24 carriers per station, and the
stations run at 10.70, 11.18, 11.66 and 12.14 MHz (``UPC_FREQ`` 0x164AAAAB
plus 0x01000000 per station).

Stream arrival
~~~~~~~~~~~~~~

The tick at which the scheduler takes a stream word is not computed. It
depends on the order of the edges of the receive clock, ``clk_sys`` and
``clk_bb`` at the frame FIFO and the stream FIFO, on the router's turn
between the two copies of a packet, which both ports deliver at the same
time, and on how long the register bridge holds the router with a request.
The testbench records every word that ``sched_top`` takes (``stream_valid``
and ``stream_ready`` high at a ``clk_bb`` edge) and offers each word to the
model's scheduler from the tick of its record on. The model's scheduler must
then take it in that same tick. With an odd ``clk_bb`` parity the edges fall
half a tick after the grid, so the tick of a record is rounded from a quarter
tick after its edge, which gives the right tick for either parity. The
testbench also records the ``clk_sys``
edge at which the bridge takes the last word of each request. These checks
hold the records to the wire and to the arrival window:

.. list-table:: Stream arrival checks
   :header-rows: 1

   * - Check
     - Rule
   * - Packets equal those judged from the wire
     - every complete packet that the RTL took equals one stream packet that
       the host-link model passed. A packet that the RTL never took, or cut
       before its ``last`` word, must end its frame earlier than the second
       before the start, or between 0.2 ms before and 1 ms after a ``clk_sys``
       outage or a domain hold of a reset case
   * - Arrival window
     - the descriptor of every packet is taken at least 16 ticks after the
       last byte of its frame leaves the wire. It is taken at most 265 ticks
       after that, or after the last word of the latest register request
       before it if that is later, unless it comes at most two ticks after
       the last word of the packet before it
   * - Model at the RTL's tick
     - from the second before the start to the end of the model run, the
       model's scheduler takes every word in the tick of its record

The model's scheduler leaves reset in the second before the start. A packet
whose last word the RTL took before then is not offered to it, and a packet
that the RTL is taking at that moment starts the model's scheduler at its
descriptor instead. Note that a case that restarts the datapath takes
packets for several seconds before this point. The time base is not running
then, so the RTL scheduler skips them as late and keeps none of their
contents.

The window follows from the receive path. The last byte passes the input
register, the byte register, the MAC's flush and commit and the FIFO's frame
end in 8 receive clock periods (64 ns, 3.9 ticks). The router needs 20
``clk_sys`` cycles from the capture of the first shown word to the write of
the descriptor (12.3 ticks), and the stream FIFO at least 3 ``clk_bb`` cycles
from that write to the take, which is 19.2 ticks in all. The early bound of
16 ticks leaves 3 ticks for the rounding of the frame end and the phases of
the synchronizers, and the RTL took the fastest descriptors of run record
2026-12-22-model-arrival 21 ticks after their frames. The late bound adds to
an idle path of at most 24 ticks one frame of the other port that the router
serves first, at most 392 ``clk_sys`` cycles for a frame of 1,518 bytes (241
ticks). The router passes a register request only as fast as the bridge
executes it, so a frame behind a request is counted from the request's last
word. A descriptor queued in the stream FIFO behind a longer packet is taken
right after that packet's last word, so the rule for the packet before it
bounds it.

Each case also moves its stream records just past each bound and judges
them again. The move puts the latest descriptor that was not queued one tick
after the late bound, or the earliest descriptor one tick before the early
bound, and the window check must fail on both.

The netlist has no probe of the stream words, so on it each packet follows
the last byte of its frame by a fixed 128 ticks, and the arrival window check
fails as a listed miss. The plusarg ``+arrival=wire`` applies the same rule
to an RTL run, where the model check then fails. A station whose first pull
falls between the RTL's arrival and that fixed one is answered one period
later in the model, which fails only its pull comparison.

Delay path
~~~~~~~~~~

The SRAM pins drive ``sram_model`` (``sim/sram/sram_model.sv``, seed 7)
through board delays inside the interface document's timing budget: every
FPGA output, ``sram_clk`` included, reaches the SRAM 3.3 ns after its I/O
register switches, and read data take 0.5 ns back. The model's error counter
must be zero at the end of every case.

Every case writes ``DLY_DELAY`` = 40 for each station with its start-up
registers, so the first 40 periods of every line are unwritten and muted,
exactly as the model's unwritten set says. The model of the delay lines
predicts every verdict except the ones that depend on the SRAM. For those,
the testbench takes each line's verdict from the RTL at tick 1,210 of the
period (write acknowledged or missed, read word taken or not, read index
unwritten) and gives the model the missed writes and the late reads. The
model then forms its own unwritten set, which must agree with the RTL's in
every period. The RTL's verdicts are checked against the window of the
specification: each period that lies wholly inside a ``clk_sys`` outage
(from the reset, or from the oscillator stop that caused it, to the release
of ``rst_sys``) must miss its write and take no read word, and no period more
than two periods away from an outage may do either. Cases without an outage
must therefore show no missed write and no late read at all.

The delay of the studio audio is measured on the RTL at the FM input of
station 0. The rate tracker interpolates, so each block of 64 samples is
located among the studio samples by correlation, with the peak refined by a
parabola. The delay of a block is the tick at which its first sample reaches
the FM unit less the stamp of that studio position. The delay line presents
its output at tick 1,216 of the period, 576 ticks after the tracker's
``audio_valid``, so the nominal delay there is
``RT_TARGET_DELAY`` + 1,280 x ``DLY_DELAY`` + 576 = 64,576 ticks, and every
block must lie within one 48 kHz sample (1,280 ticks) of it.

Every station is also compared step by step with the model: its pulls and
answers, the rate tracker's output and the delay line's output. A pull
answer must match in tick and status, its stamp only with status 1 or 2 and
its sample only with status 2, because the pull interface leaves the rest
free, and both sides must make the same number of pulls from the start to the
end of the window. Bit 2 of each line's ``DLY_STATUS`` is compared with the
model five ticks after every verdict. For station 0 the lag between the
tracker and the line output must be exactly ``DLY_DELAY`` periods at full
gain. The plusarg ``+plant=delay,verdict,pull,tracker`` corrupts the records
of station 0 behind these checks after the run, so that you can see each of
them fail.

DAC lane checks
~~~~~~~~~~~~~~~

Every edge of the four lanes and the word clock of each DAC goes to the
harness, which rebuilds the words. A word starts at a rising edge of the word
clock, and its four bits are sampled at the bit centres, 0.5, 1.5, 2.5 and
3.5 bit periods (2.03 ns each) after that edge. Lane L gives sample bits
4L + 3 down to 4L in that order. The checks below hold for every word inside
the case's window.

.. list-table:: Rules of the DAC checks
   :header-rows: 1

   * - Check
     - Rule
   * - Lane framing
     - the word clock reads 1, 1, 0, 0 at the four centres, and no lane or
       word-clock edge lies within a quarter bit (0.51 ns) of a centre
   * - Word clock
     - consecutive words start 8.138 ns apart, within 0.5 %
   * - Samples
     - each word equals the model sample of its IF index
   * - Alignment
     - the delays of the four DACs, in 122.88 MHz periods with their
       fraction, lie within one period of each other
   * - Latency
     - the word of IF index 2N + j starts 8 + j periods after tick N at the
       pins, as the clock plan states, for every DAC

The IF index of a word is its start time less tick zero of the start second,
divided by the word period and rounded to the nearest period, less the delay.
Tick zero is the first reference rising edge after the PPS edge. The harness
finds each DAC's delay by matching the first 512 words of the window against
the model (at least 500 must agree) and then compares every word with that
delay.

Cases
~~~~~

Every exciter case shares one start. The testbench runs to 4.6 s, after the
datapath has started, and then forks one process per case, so the start is
simulated once. Two more runs start afresh with other seeds of the
primitive models and other PPS offsets. Every run checks its delay against the
stated pipeline delay, so a delay that moves with the lock phase, the divider
start edge or the PPS position fails.

The times of the cases are seconds of the short second of 655,360 ticks
(10.67 ms), but the stall time counts milliseconds of 61,440 ticks. The outage
of ``lost`` is therefore shorter than the stall time, and ``stall-main`` ends
about when the stall time has passed. The backup switch, the lost state and
the audio stall are reached at the top level only by the supervision cases:
``stall-switch``, ``lost-return`` and ``audio-stall`` in CI, and
``stall-main-30`` and ``audio-return`` in the release run. They fork from
45 ms and act from 5.3 s, when every station plays. After the start every
station takes its stream from the backup port, because the backup copy of its
first packet reaches the scheduler first, so the stall cases silence the
backup first to bring every station to the main port. The model's scheduler
takes the phase of its millisecond count from a probe of the RTL's, which has
counted since the reset, long before the model starts.

.. list-table:: Top-level cases
   :header-rows: 1

   * - Case
     - Stimulus from 4.8 s
     - Checks beyond the DAC checks
   * - registers
     - run alone to 6 ms, without the DAC checks
     - identification, station and numerology registers read back over
       both ports
   * - registers-misaligned
     - run alone to 6 ms, without the DAC checks. Reads of 0x0002, 0x0101,
       0x0203, 0x0502, 0x1003, 0x1041, 0x10C2 and 0x0311, writes of 0x0613
       and 0x1002, then reads and a write at 0x0381 to 0x03A3
     - every misaligned operation ends with status 1 and every such read
       with data 0. ``TRIGGER_SECONDS`` and ``RT_TARGET_DELAY`` of station
       0 keep their reset values
   * - reply-address-write, reply-address-same
     - run alone to 5 ms, without the DAC checks. Requests at 3.0, 3.2 and
       3.4 ms on the main port write ``IP_ADDRESS`` with 192.168.10.20,
       ``UDP_PORT`` with 50010 and ``MAC_LOW`` with 0x56580010, each sent
       to the address that the port has before it, and a request at 3.6 ms
       to the final address reads the four address registers. In
       reply-address-same every write carries the value that the register
       holds
     - the reply to each write comes back once, is addressed to the host,
       has a valid IP header checksum, is taken by the host (the host-link
       model's link, address and IP header checks, then a register reply of
       the request's session and sequence) and leaves with the source MAC
       address, IP address and UDP port held before the write. Each check
       says whether these are old or new. The registers read back the
       values written
   * - smoke
     - none
     - port counters, identification register
   * - short-frames
     - 16 frames of 44 to 51 bytes on the main port
     - ``RX_RUNT`` of main is 16, output unchanged
   * - bad-fcs
     - FCS broken on every main frame for 0.3 s
     - ``RX_BAD_FCS`` of main equals the broken frames, output unchanged
   * - stall-main
     - main port silent to the end
     - output unchanged from the backup copies
   * - lost
     - both ports silent for 0.4 s
     - carrier kept, audio and sidebands as the model conceals them
   * - stall-switch, stall-main-30
     - from 5.3 s, backup port silent for 1.15 s (12.3 ms), then main port
       silent for 1.25 s (13.3 ms), or 2.8 s (29.9 ms, release run)
     - every station moves to the main port and then back to the backup,
       each time once and 10 to 11 ms after the last packet of the port that
       stalled, and stays on the backup after main returns. ``STATUS`` reads
       0x06060606, 0x04040404, 0x06060606 and 0x06060606 at the start and
       after each step, no station is lost or concealing, and every pull is
       answered with its sample
   * - lost-return
     - from 5.3 s, both ports silent for 1.45 s (15.5 ms)
     - every station enters the lost state 10 to 11 ms after its last
       packet and leaves it once the packets return, and ``STATUS`` reads
       each station lost with its reader stopped. While it is lost, fewer
       than 1 % of its DAC words are zero (the FM carrier is on the air), the
       audio at the FM input is zero from 3 ms after the entry, and the
       sideband energy at the combiner input is zero, after a fall from half
       its level to zero that takes at least 10 audio periods and ends no
       later than 3 ms after the entry. By the end the audio and the
       sidebands are back
   * - audio-stall, audio-return
     - from 5.3 s, audio packets of station 2 dropped on both ports for
       1.4 s (14.9 ms), or 4.7 s (50.1 ms, release run), while its carriers
       and RDS flow
     - station 2 is never lost, its readers stop once, at least 10 ms after
       its last audio packet, and start again with the first audio packet
       back, its audio is zero during the outage and back by the end, no
       further packet is counted as malformed, and the other stations answer
       every pull with a sample. The DAC words are compared from 0.2 s
       before the audio returns
   * - reset-bb, reset-sys, reset-sclk-l, reset-sclk-r, reset-tx,
       reset-rx-main, reset-rx-backup
     - one domain held through register 0x0008 for 0.05 s, then released
       by a request that reads registers of known value in the same packet
       (table below). The host writes no register after a ``clk_bb`` reset
     - each read after the release returns its value and status, counters,
       output as the model gives it
   * - restart-reference
     - reference stopped for 20 us, no register written after it
     - both PLLs relock with new phases, the station 3 frequency and the
       numerology prefix read back as written before the loss, the time base
       aligns on the third edge after the loss and the datapath restarts at
       second 1,005, same delay as before (release run)
   * - oscillator-stop
     - 25 MHz oscillator stopped for 0.1 s
     - ``clk_sys`` held in reset, air path as the model conceals it
   * - crossing-reset-050, crossing-reset-150, crossing-reset-250
     - ``clk_sys`` held through register 0x0008, then, in the write-back
       that follows, an extra rising edge on ``osc_25m`` 0.5, 1.5 or 2.5
       ``clk_bb`` periods after the far half of the crossing raises the
       write of 0x1118. The edge unlocks PLL_S at once, so ``rst_sys`` rises
       at exactly that time
     - a probe counts the crossing resets by ``rst_sys`` that find a block
       request raised and not yet answered (one for 150, none for 050 and
       250), every register written at the start reads its value, offset 0
       of each station's delay block and of the scheduler reads as before
   * - label-empty-keeper
     - reference and oscillator stopped together at 4.62 s, the oscillator
       back after 0.02 s and the reference 0.3 s later. Between them the host opens a
       session and writes the label of the first edge after the reference
       returns (release run)
     - keeper empty and a ``clk_bb`` block refused when the label is
       written, the label reaches ``clk_bb`` after ``rst_bb`` ends and the
       time base holds it, the datapath starts at the labelled second plus 3
   * - slot-epochs
     - ``clk_bb`` held through register 0x0008 and released 0.05 s later on
       the ``clk_bb`` cycle that made the 4-bit slot epochs of release 1.1
       repeat (release run)
     - slot 1 of every station holds tag 1 and is current at the reset, no
       slot is current at the restart, and then as reset-bb
   * - receive-ppm
     - ``rxc_main`` 100 ppm fast, ``rxc_backup`` 100 ppm slow
     - no receive errors, output unchanged
   * - start-phases-2, start-phases-3
     - fresh start, primitive seeds 2 and 3, PPS 1.6 ns and 6.5 ns after the
       reference edge
     - same delay as the other cases
   * - arrival-gap
     - fresh start, primitive seed 10, PPS 6.0 ns after the reference edge,
       studio sample clock 100 ppm slow
     - the first pull of station 2 comes after the RTL has taken the
       station's first audio packet and before a packet handed on 128 ticks
       after its frame, and the pulls of every station equal the model
   * - studio-drift
     - fresh start, studio sample clock 100 ppm fast from the first packet
     - the delay from each studio sample's stamp to the FM input of station
       0 stays within one 48 kHz period (1,280 ticks) of its nominal value
       over the run
   * - drift-plus, drift-minus
     - fresh start (release run), studio sample clock 250 ppm fast or
       slow, the rate tracker's limit, for 20,000 samples at the FM input
       (to 44.3 s)
     - the studio-drift check over at least 20,000 periods, over which a
       path that did not track would slip by five samples, and the DAC
       checks in the window from 43.7 s

.. list-table:: Reads right after each reset ends
   :header-rows: 1

   * - Case
     - Address
     - Value and status
   * - reset-bb
     - 0x10C0
     - status 1, because the configuration mirror is writing back. Ten
       milliseconds later 0x10C0, 0x13C4 and 0x0404 read the values written
       before the reset
   * - reset-sys
     - 0x0000, 0x10C0
     - the identification 0x4E584531, and the station 0 frequency written
       before the reset (0x164AAAAB)
   * - reset-sclk-l, reset-sclk-r
     - 0x10C0, 0x13C0
     - the frequency of a station on that side, written before the reset
   * - reset-tx
     - 0x0000
     - the identification (the reply is lost, a listed miss)
   * - reset-rx-main, reset-rx-backup
     - 0x0230 and 0x0204, 0x02B0 and 0x0284
     - ``RX_OVERFLOW`` 0 after its reset, and the reset value of ``MAC_LOW``

Every case compares the window from 5.2 s to 5.8 s. The supervision cases compare from 0.1 s before they
act, or from 0.2 s before the audio returns, to their end at 7.8 s to
11.1 s. A case that restarts the
datapath (reset-bb, restart-reference, slot-epochs) needs four more PPS
edges, so it runs to 9.9 s and compares from 9.3 s. The reference of
label-empty-keeper returns after edge 5, so it runs to 10.9 s and compares
from 10.3 s. Such a case alone takes about one and a half times
as long as a fork of the other cases, and the common fork sets the length of
CI, so it belongs to the release run (``make test-top-release``, cases in
``tests/cases/top/release.txt``) together with a third fresh start. CI covers
the rule behind its failure in the scheduler model test and compares the
pulls of every station in every case.

The studio-drift run covers little drift (100 ppm over 1.8 short seconds is
0.09 of a sample). The drift cases run long enough for the delay loop to
matter, 28.5 M ``clk_bb`` cycles each, so they belong to the release run
together with ``drift-release-plus`` and ``drift-release-minus`` (100 ppm
either way over 50,000 samples). The planted fault that freezes the rate
tracker's loop (row 16 of the planted-bug table) is checked by
``drift-plus`` in ``make mutants-release``.

CI keeps the tracker's limit at the scope of the delay path
(``make test-drift``). The drift cases are a kind of case (``drift``) of the
delay-path testbench and run on the same build as its unit cases
(``make test-dly-unit``), from their own case file. The testbench contains
``dly_top`` with the SRAM model, and the model's studio stream and
jitter-buffer reader answer the pulls of the four stations. Each drift case
runs every station at the tracker's limit for 17,600 periods with
``DLY_DELAY`` at 40. Every output must match the delay-path reference, which
plays the tracker model's sample of ``DLY_DELAY`` periods earlier through the
gain ramp, and its delay, measured from the tone phase against the studio
stamps, must stay within one sample. A station measured over fewer than four
samples of slip fails.

.. list-table:: Drift cases
   :header-rows: 1

   * - Case
     - Stations 0 and 2
     - Stations 1 and 3
     - SRAM seed
     - Builds
   * - ``drift_limit``
     - +250 ppm
     - -250 ppm
     - 1
     - unit build, row 16 planted
   * - ``drift_limit_swapped``
     - -250 ppm
     - +250 ppm
     - 2
     - unit build

The seed also sets the clock phases and the jitter of the pull answers. A
seed given on the command line (``+seed=N``) overrides the one of the case
line, and a case without either draws its own and prints it. The testbench is
built a second time with row 16 planted, and ``drift_limit`` must fail the
delay check on that build. A drift case runs on past the twelfth failure,
where the unit cases stop, so that a frozen tracker is still judged on its
delay. The scheduler and the rest of the image are not in the testbench.

Subcarrier cases
~~~~~~~~~~~~~~~~

The subcarrier cases run the top-level testbench with the type-6 stream of
the auxiliary subcarrier on every station, sent on both ports by the host
packet generator, each station in a band of its own. The model's scheduler
hands its subcarrier samples to the model's FM units in the ticks in which
it presents them, so every DAC word of every station is compared with the
model as in the other cases. In addition, every subcarrier sample that
reaches an FM unit is compared with the model's (``aux_valid``, ``aux_i`` and
``aux_q`` of the scheduler), and a station whose samples are all zero fails.

A register written on air reaches the model through a probe of the fields
that each FM unit samples (``aux_level_slot`` and ``aux_freq_slot``). Each
new value is written to the model's FM unit before the composite sample that
first used it in the RTL. The forked cases send the subcarrier with leads of
20,480 to 61,440 ticks instead of 2 ms to 8 ms, so that the stream is whole
soon after the fork. Both bounds lie inside the judgement windows. With
``AUX_LEVEL`` at 0 and no subcarrier stream, every other case runs with
unchanged expectations.

The counter check reads the six counters from ``AUX_ACCEPTED`` on and
computes what they must hold from the frames that both ports sent. Each copy
is judged 140 ticks after its frame by the rules of the subcarrier section,
and each deadline while the reader is armed counts in ``AUX_EMPTY`` unless
its packet was written 200 ticks before it. The check fails when a
judgement, a deadline or a bound lies within 300 ticks of the read or of the
tick that decides it, because its outcome would then be uncertain. It is
used only where no station is lost.

.. list-table:: Subcarrier settings of the cases
   :header-rows: 1

   * - Station
     - ``AUX_LEVEL`` written
     - ``AUX_FREQ`` written
     - Centre
     - Band B
   * - 0
     - 0x1000
     - 0x3FFFFFFF (reads 0x40000000)
     - 60 kHz
     - 0
   * - 1
     - 0x0800
     - none (reset 0x47777777)
     - 67 kHz
     - 7 kHz
   * - 2
     - 0xFFFF (reads 0x1000)
     - 0x62222222
     - 92 kHz
     - 8 kHz
   * - 3
     - 0x0C00
     - 0xFFFFFFFF (reads 0x6AAAAAAA)
     - 100 kHz
     - 0

A band of 0 sends a constant baseband, which is the only signal that the
band rule allows at either end of the range.

.. list-table:: Subcarrier cases
   :header-rows: 1

   * - Case
     - Stimulus
     - Checks beyond the DAC checks
   * - aux-air (CI, forked)
     - registers of the settings table written at 4.61 s, the stream from
       the fork, and at 5.6 s station 1 moved to 75 kHz at 0x1000 and
       station 0 turned to 0, all on air
     - every register reads back clamped, the subcarrier at each FM input
       equals the model, the counters equal what was sent, to 6.2 s
   * - aux-faults (CI, forked)
     - as aux-air without the later writes, with fifteen faults from the
       first packet P after 5.0 s: lost on one port and on both, late on
       one port and on both, duplicated on either port, malformed on one
       port and on both, delayed by 100,000 ticks, and early by 1,100,000
       ticks on one port and on both near 6.5 s
     - the counters equal what was sent, the subcarrier at each FM input
       equals the model through every ramp, to 6.8 s
   * - aux-stall-switch (release run)
     - stall-switch with the stream on both ports
     - the checks of stall-switch, the subcarrier at each FM input and the
       counters
   * - aux-lost-return (release run)
     - lost-return with the stream on both ports
     - the checks of lost-return, and the subcarrier at every FM input is
       zero in the last 0.2 s of the outage and plays again by 0.45 s after
       it
   * - aux-reset-bb (release run)
     - reset-bb with the registers written at the fork and the stream on
       both ports
     - the checks of reset-bb, the subcarrier registers read back after the
       restart without a host write, and the oscillator index of station 0
       equals floor(N / 256) before the reset and after the restart at
       second 1,005
   * - aux-oscillator-reference (release run)
     - oscillator-reference with the registers written at the start
     - as aux-reset-bb, for a restart in which ``clk_sys`` stays down, and
       the audio of each station is heard at its FM input from sample 7.5
       of its first audio packet after the outage on, as in
       oscillator-reference
   * - aux-carriers-640 (release run)
     - carriers-640 with the stream of every station
     - the mean line rate of the main port stays under 5 % of 1 Gb/s. Each
       stream's mean frame on the wire, preamble and gap included, is taken
       from every frame that the port sent and multiplied by the stream's
       packet rate (400 audio, 689.06 carrier, 11.42 RDS and 400 subcarrier
       packets a second per station), and all 16 streams must be seen. A
       plain count over 12.8 ms is no mean, because the leads vary from 2 to
       8 ms and a symbol lasts 2.9 ms, and it read 5.62 %
   * - aux-measure (release run)
     - fresh start, the measurement settings below, 40 ms of records from
       5.0 s
     - the subcarrier targets, measured on the RTL's records
   * - slot-stop-wrap (release run)
     - six subcarrier packets of every station stored at 4.602 s, then the
       time base re-armed into a free-run start with a timeout of 0, timed so
       that it stops for a multiple of 16 ``clk_bb`` cycles and runs again at
       the next second of its counter. The packets still ahead of the reader
       are sent again at 5.02 s, one of them twice
     - every copy after the restart counts in ``AUX_ACCEPTED`` and only the
       second copy of the one sent twice in ``AUX_DUPLICATE``, every copy is
       judged inside the lead and packet windows, and the stop lasts a
       multiple of 16 cycles. The output is not compared, because a
       free-run start keeps the sidebands off

The index check is what shows that a restart at another second lands on the
NCO phase of an uninterrupted run, because the phase is c x ``AUX_FREQ``
with c the index. The model derives c from N, so the DAC comparison after
the restart checks the same thing through every output word.

Subcarrier measurement
~~~~~~~~~~~~~~~~~~~~~~

With ``+aux_record`` the testbench records, for every station, the composite
``comp[c]`` as the FM unit pushes it into the interpolator by 4, and the
frequency word and the I/Q output with ``fm_valid``. The functions in
``tests/top/aux_measure.cpp`` read each figure of the subcarrier targets
from these records with a Kaiser window (beta 20) as the model's measurement
does, and the case fails on a missed target. A line is read only where it
lies at least 12 bins from every tone and mirror, and a record too short for
a guard of 500 Hz fails.

.. list-table:: Stations of aux-measure
   :header-rows: 1

   * - Station
     - Settings
     - Figures
   * - 0
     - 72 kHz (0x4CCCCCCD), ``AUX_LEVEL`` 0x1000, constant baseband,
       ``FM_DEVIATION``, pilot and RDS at 0
     - level, interpolator-by-5 images, worst spur of a 8,192-point FFT
   * - 1
     - 67 kHz, 0x1000, three tones in +-7 kHz, audio, pilot and RDS at 0
     - level of each tone, mirror, interpolator-by-5 images (the image at
       fc - 48 kHz among them), interpolator-by-4 images of the top tone
   * - 2
     - 92 kHz, 0x1000, three tones in +-8 kHz, audio, pilot and RDS at 0
     - as station 1, with the top tone near 98.2 kHz
   * - 3
     - 92 kHz, ``AUX_LEVEL`` written as 0xFFFF, one tone of magnitude 0.99
       at +3 kHz, a 1 kHz tone at full scale on both channels,
       pre-emphasis off, ``FM_DEVIATION`` 0x8667, default pilot and RDS
     - level, peak deviation from the phase steps of the output

``make test-aux-measure`` (CI) runs the functions on synthetic records. A
clean record meets every target, and each of six planted lines (a tone
0.2 dB high, a mirror at -80 dB, an image at fc + f - 48 kHz at -75 dB, an
image at 240 kHz - f at -55 dB, a spur at -75 dBc and one phase step of
90 kHz) fails its own figure and no other, as does a record of 1,000
samples.

Harness self-check
~~~~~~~~~~~~~~~~~~

Each run of ``make test-top`` first checks the harness with a serializer of
known words and a decoder of its own RGMII frames. Three planted faults must
each fail the named check, so a harness that stops catching faults fails the
target.

.. list-table:: Planted harness faults
   :header-rows: 1

   * - Case
     - Fault
     - Check that must fail
   * - harness-lane-shift
     - data one bit late against the word clock
     - words equal the serialized words
   * - harness-lane-skew
     - lane 2 moves 0.2 ns before a sampling centre
     - lane framing
   * - harness-word-clock
     - word clock pattern 1, 0, 0, 0
     - lane framing

The self-check also aligns words with a known delay of 37 periods and must
count exactly one changed word.

Serial bus bench
~~~~~~~~~~~~~~~~

``make test-serial`` runs ``serial_regs`` in Icarus with a model of each
DAC serial port and each PHY management port on its pins
(``sim/serial``), pulled up as on the board. The models decode every frame
bit by bit, answer reads from their own registers and fail on a setup, hold,
clock width or protocol fault against the device figures of the interface
timing section. The bench also compares every pin and the busy flag, in
every ``clk_sys`` cycle of every frame, with the frame tables of the
interface document. It fails when the FPGA and a device drive one pin at
once, when two selects are low together and when ``dac_spi_sclk`` moves with
no select low.

The cases write and read each DAC and both PHYs, read the identifier
registers and an address without a PHY, and move the time at which the
device's data settle to 89 ns and 91 ns after the DAC's falling edge and to
389 ns and 391 ns after the PHY's rising edge, so that the data are taken in
the first case and not in the second. They send commands and data reads to
a busy master, also in the cycle in which busy clears and the one after it,
cut frames with ``rst_sys`` in the instruction, after the last rising edge,
in the read data and in the preamble, make an access in the first cycle
after each reset, and finish with 150 random commands on all three masters at
once. Each run prints one line for each of its 23 check names. The target
runs seeds 1 to 3 and then five planted faults in copies of the RTL
(``tests/cases/serial/plants.txt``), each of which must fail its named check.

The top-level testbench carries the same models on the pins of
``exciter_top`` and checks at the end of every case that they saw no fault.

Four-state run
~~~~~~~~~~~~~~

``make test-fourstate`` elaborates ``exciter_top`` with Yosys into plain
Verilog, because Icarus does not parse every construct of the units, and runs
it in Icarus with the primitive models. Registers without a reset start as x.
The run waits until every domain reset has ended (at most 400 us) and then
watches every output group for 40 us. An x or z on any output fails the run.
The inout pins (``sram_dq``, ``mdio_*``, ``dac_spi_sdio``) carry board
pull-ups where the board has them and are checked through them, except the
SRAM data bus, which is released by design. Each run also plants an x on
``led`` and must report it.

Coverage and netlist
~~~~~~~~~~~~~~~~~~~~

``make coverage-top`` builds the testbench with line and toggle coverage
(``--coverage-line --coverage-toggle``) and runs the exciter cases of both
case files as one list, longest simulation first. Coverage is switched off in
the primitive models, the SRAM model and the testbench
(``tests/top/coverage.vlt``), so every point lies under ``rtl/``. Each case
must meet the verdict that its list expects and leave its data file, one for
each forked case. A failed case, a crash, a time-out of 5 h or a missing data
file fails the target, and the figures are reported all the same.

The target is 90 % of the RTL lines outside the ROM tables, and the target
fails below it. The ROM tables are the seven files ``rtl/*/*_rom.sv``
(``fm_coef_rom``, ``fm_sine_rom``, ``fm_tone_rom``, ``rt_coef_rom``,
``sbg_coef_rom``, ``sbg_twiddle_rom`` and ``upc_sine_rom``), whose lines are
table entries. A line counts as hit when a line or branch point on it was
hit, as ``verilator_coverage --write-info`` counts them. Toggle coverage
counts the rising and the falling edge of every bit of every signal up to
256 bits wide, once for each module rather than for each instance. It is
reported for each unit of ``rtl/`` without a target, because many of its
points are address, label and configuration bits that keep one value through
a run, and a missed edge there does not show an untested path. You can find the figures of each file in
``build/tb/coverage/coverage.txt`` and the line ranges that no case reached in
``build/tb/coverage/uncovered.txt``.

The drift cases of 50,000 samples (``drift-release-plus`` and
``drift-release-minus``) are left out of the coverage run by name. They take
2.4 h each without coverage (8,630 and 8,669 s in the release run of
654c6cd), and the instrumented testbench ran 1.7 times slower on the 250 ppm
drift cases of that run (9,255 against 5,461 s), so each would take about
4 h. They run
uninstrumented in ``make test-top-release``. Every block of control logic that
no case reaches is listed with its reason in the run record of the coverage
run (run record 2026-12-24-coverage-654c6cd).

``make netlist-smoke`` synthesizes a wrapper of ``exciter_top`` with the short
second (``tests/netlist/exciter_short.sv``) with the flow's own synthesis
script, writes it as Verilog and runs the smoke case on it with the Yosys ECP5
cell models in place. The image netlist counts 61,440,000 ticks a second, and
the smoke case needs four PPS edges, which a gate-level run of full seconds
cannot reach. The Yosys library has no model of MULT18X18D, so
``tests/netlist`` holds one for the unregistered mode that synthesis uses, and
one of the Yosys tristate cell. Both are release targets.

``make netlist-shipped`` simulates the netlist that place and route reads
(``build/flow/exciter.json`` of ``make synth``, the image with 61,440,000
ticks a second) against its own RTL. It writes the netlist as Verilog under
the name ``exciter_top_net`` and builds it beside ``exciter_top`` in one
Verilator testbench (``tests/netlist/tb_lockstep.sv``). Both copies take the
same reference, oscillator, PPS and RGMII receive pins, and each has its own
SRAM model with the same seed. The PLL and divider models seed from the
instance path below the copy (``+ecp5_seed_skip=3``), so both copies lock
and start their dividers on the same edges. From the release of the
``clk_sys`` reset on, every output and inout pin of the netlist (118 bits) is
compared with the RTL 0.2371 ns after each edge of the eight internal clocks
that drive outputs and after each pin change. The run stops at the first
difference and reports its time and ports. The testbench counts the edges of
each clock and the toggles of each pin, and it fails unless both transmit
ports, all four DAC word clocks and ``sram_clk`` toggle.

With the image's second no PPS edge can start the datapath inside a run
that a gate-level simulation can reach, so the case covers what runs without
a started second. It runs for 3.9 ms:

.. list-table:: Lockstep case of the image netlist
   :header-rows: 1

   * - Time
     - Stimulus
     - Checked from the netlist replies
   * - 0.30 ms
     - register request on the main port in the quiet time
     - dropped, no reply
   * - 0.40 ms
     - bridge quiet counter written to 4,000 in both copies
     - bridge out of reset and quiet before the write
   * - 0.55 to 0.95 ms
     - refused request, numerology, station frequencies, output enables,
       PHY and DAC resets held and released
     - status 3, then reads on the backup port of ID, ``BUILD_TPS``
       (61,440,000), ``BUILD_INFO``, ``CLOCK_STATUS`` (PLLs locked) and the
       written values
   * - 1.05 to 1.70 ms
     - IF capture of station 1 armed on the main port, triggered on the
       backup port, status read and 128 words read out
     - capture done, every operation status 0
   * - 1.2, 2.2, 3.2 ms
     - PPS edges 1 ms apart
     - counted by the time base
   * - 2.5 ms
     - ARP request on the backup port
     - one ARP reply
   * - 3.0 to 3.5 ms
     - reads of the clock monitors, ``TIME_STATUS``, the PPS counts and the
       receive counters
     - monitor counts of ``clk_sys``, ``clk_bb``, ``clk_tx`` and both
       ``rxc`` in their ranges

The image keeps register requests out for 16,777,216 ``clk_sys`` cycles
(168 ms) after ``rst_sys``, longer than the run. The testbench therefore
writes the bridge's ``quiet_count`` in both copies at one ``clk_sys`` falling
edge, in the RTL by name and in the netlist through the 25 TRELLIS_FF cells
behind the net ``u_bridge.quiet_count``, which ``tests/netlist/net_deposit.py``
finds in the JSON netlist. Nothing else is written. The target then runs the
case again with ``+plant=quiet``, which sets bit 20 of the value written into
the netlist only, and it fails unless the comparison catches the difference.
``+plant=flip`` inverts ``led[0]`` of the netlist from 1 ms on.

No station goes on air in this run, so the DAC lanes stay at their idle level,
the captured IF words are zero and the SRAM controller issues no access. The
sideband, FM, combiner and upconverter datapaths of the image netlist are
therefore compared only in their idle state. Because both copies use the same
PLL, DDR and SRAM models, a fault in those models cannot show here.

Note that the two copies do not start from the same power-up state. A
netlist flop with a set-type reset holds 1 from time zero, as the device does
after configuration, while the same RTL flop holds 0 until its reset arrives.
The divider reset of each side is such a flop, and the CLKDIVF model draws a
new start phase on every rising edge of its reset, so the netlist can need
one more start-up attempt than the RTL. CLOCK_STATUS then differs in its
attempt counts, which the comparison reports (run record
2026-12-22-netlist-shipped).

``make test-netlist-bram`` and ``make test-netlist-mult`` (CI) check the
DP16KD and MULT18X18D models. For each cell one script synthesizes a block of
the image's shapes with the flow's own script, and fails unless synthesis
gives exactly 4 DP16KD or at least 11 MULT18X18D, so that every shape sits in
the cell. It then runs the RTL and the netlist on the model side by side and
compares every output on each cycle. The script takes the model as an
argument, so a faulty copy can be checked the same way.

Results
~~~~~~~

.. list-table:: Verification results
   :header-rows: 1

   * - Run
     - Result
     - Run record
   * - Top-level CI cases
     - The 12 cases of the common fork, the registers case, both fresh starts and
       studio-drift match the model on every word of all four DACs, with a
       delay of 8 periods
     - 2026-12-21-tb-top-cases
   * - Top-level reset-tx
     - the request that releases ``clk_tx`` is answered, every word equal
       to the model
     - 2026-12-21-net-reply-queue
   * - Top-level supervision cases
     - stall-switch, lost-return and audio-stall (CI) and stall-main-30 and
       audio-return (release list) pass with every DAC word equal to the
       model. Each station moves to the backup 10.150 to 10.704 ms after its
       last main packet and is lost 10.431 to 10.728 ms after its last
       packet. On the old audio rule audio-stall and audio-return fail, and
       planted record faults fail every new check
     - 2026-12-23-top-supervision, 2026-12-23-audio-stall
   * - Top-level release cases
     - all 16 cases of the release list pass on the release 1.1 RTL (726cedc)
       with every DAC word of all four stations equal to the model, the four
       drift cases with the delay held within one 48 kHz sample
     - 2026-12-24-release-1.1, 2026-12-21-tb-top-cases
   * - Top-level restarts with the delay path in
     - reset-bb (seeds 1 and 4) and restart-reference match the model on
       every word of all four DACs after the restart, with a delay of 8
       periods, and every CI case passes with the pulls, tracker output and
       FM input of every station compared
     - 2026-12-21-top-restart-fix
   * - Top-level cases with 534 and 640 carriers
     - every word of all four DACs equal to the model, host traffic of
       640 carriers 4.10 % of one gigabit port
     - 2026-12-21-top-640
   * - Line and toggle coverage, CI and release cases
     - 96.8 % of RTL lines, 92.9 % without the ROM tables, 72.2 % of
       toggle points, over 46 data files of the release 1.1 RTL, every
       case passing under coverage, in the release runs of 654c6cd and
       726cedc
     - 2026-12-24-release-1.1, 2026-12-24-coverage-654c6cd
   * - Serial bus bench
     - 23 check names pass on seeds 1 to 3, and each of the five planted
       faults fails its check
     - 2026-12-23-serial-masters
   * - Four-state run
     - 20 checks pass, no unknown output after the resets
     - 2026-12-21-tb-fourstate
   * - Netlist smoke
     - passes on the release 1.1 netlist (726cedc) with 37 checks and
       exactly its 17 listed misses, every DAC word of all four stations
       equal to the model
     - 2026-12-24-release-1.1, 2026-12-21-tb-netlist
   * - Image netlist in lockstep with its RTL
     - passes on the release 1.1 netlist (726cedc): 3,706,608 compares to
       the end of the case with no difference, and the planted quiet count
       is caught. It first failed on a power-up value of the divider reset,
       until the CLKDIVF model drew its start edge once per reset release
     - 2026-12-24-release-1.1, 2026-12-22-netlist-shipped
   * - Harness self-check
     - three planted faults caught
     - 2026-12-21-tb-harness
   * - Drift bench at +-250 ppm
     - delay within -0.301 to +0.294 samples over 17,600 periods, every
       output equal to the model; with row 16 planted, -2.000 to +2.001
       samples
     - 2026-12-21-ci-time

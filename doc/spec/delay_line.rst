Rate tracker and delay line
---------------------------

The rate tracker of each station converts the studio's sample rate to the
station's and holds the sample stamped T at station time T plus its target
delay. Its output is written into the delay line, which adds a whole number
D of 48 kHz samples, the diversity delay. A studio sample stamped T therefore
reaches the FM composite at T + RT_TARGET_DELAY + 1,280 D + 640 ticks,
because the tracker presents it at tick 640 of its period and the FM
composite takes the delay-line sample of period a at tick 1,280 (a + 1).

The delay line runs on ``clk_bb`` and keeps its words in the external SRAM.
Its requests cross into ``clk_sys``, where the delay arbiter and the SRAM
controller serve them, and the responses cross back. Every name of a port,
a register or a pin is in the interface document under the delay path.

Delay line
~~~~~~~~~~

Audio period a covers the ticks 1,280 a <= N < 1,280 (a + 1), and p = N mod
1,280 is the tick within the period. Each station owns the 524,288 SRAM
words from s x 524,288, and the line index of period a is a mod 524,288. One
word holds one stereo sample, left in bits [35:18] and right in [17:0], both
signed Q1.17.

In every period in which the rate tracker gives a sample, the delay line
writes that sample at the line index of a and reads the word of period
r = a - D, where D is the active delay (0 to 480,000). The read is sent only
after the write has been acknowledged, so with D = 0 it returns the word just
written. In the table, "at tick p" means the register loaded at the clock
edge that ends tick p, which is how the rate tracker's ``audio_valid`` is
timed.

.. list-table:: One audio period of a delay line
   :header-rows: 1

   * - Tick p
     - Step
   * - 640
     - The rate tracker presents its sample of period a.
   * - 641
     - The active delay takes the written delay if the gain step g is 0. The
       write request of period a is offered to the crossing, and r is formed.
   * - 641 to 1,207
     - The write request is offered until the crossing takes it. Once the
       write is acknowledged, the read request is offered in the same way,
       unless r lies in the unwritten set, in which case no read is sent.
   * - 1,208
     - Deadline. A request that the crossing has not taken is withdrawn. The
       write is missed if its acknowledgement has not been taken.
   * - 1,210
     - The period's verdict and gain step.
   * - 1,216
     - ``audio_valid`` with the output of period a.

A response counts only if the delay line takes it from the crossing at a tick
below 1,208. The eight ticks from the deadline to the output hold the verdict,
the gain look-up and the multiply. In the smoke run the write
was acknowledged between ticks 656 and 659 and the read word came back between
ticks 669 and 672, so the deadline leaves more than 500 ticks for a stalled
crossing (run ``runs/2026-12-21-dly-smoke.md``).

Tags and verdict
~~~~~~~~~~~~~~~~

Every request carries a tag of the station number, the kind (write or read)
and the low eight bits of a. The SRAM controller returns the tag with the
response. The delay line has at most one request of each kind outstanding,
and it accepts a response only if its tag equals that of the outstanding
request of the same kind and it arrives before the deadline. Every other
response is stale: it is counted in ``DLY_STALE`` and otherwise ignored. This
includes an acknowledgement or read word that arrives after the deadline of
its period, and a response to a request sent before a reset.

The tag rule was model-checked in Murphi only after the RTL had been
written (run ``runs/2026-12-21-murphi-delay-tags.md``). The model holds one
station's write and read, both crossings, each reset as a unit from both
sides, the controller pipeline, a reset of either side at any step and a
deadline at any step. It found no response taken for another request, no
stale response accepted after a reset and no period without its verdict, so
no new test came from it. The model empties both crossings at once on a
reset of either side, as the crossings of release 1.1.1 did. The crossings
now clear the other side on its own clock edges, so a few responses in
flight can still reach ``clk_bb`` after ``rst_sys`` rises, and the model has
not been changed or run for that. It relies on two bounds that it does not prove.
Tags repeat every 256 periods, so no request may stay on the ``clk_sys``
side for 256 periods (5.3 ms). This holds because the arbiter answers within
about 40 cycles (SRAM arbitration below) and a loss of ``clk_sys`` unlocks
PLL_S, which asserts ``rst_sys`` and empties the crossings (Clocks and
resets, Resets). Without the bound, the model takes the late acknowledgement
of an earlier period with the same tag for the current write, and a
``rst_sys`` that then drops the real write leaves a word that is neither
written nor in the hole. The
other bound is that the controller pipeline drains before the first sample
after ``rst_bb``, which is far later because the line waits for the next
``time_start``.

Each period ends with exactly one verdict, taken at the deadline in this
order:

#. If the write is missed, it is counted in ``DLY_MISSED`` and entered into
   the unwritten set (below).
#. Unwritten, if r lies in the unwritten set as it stands after step 1.
   Counted in ``DLY_UNWRITTEN``.
#. Good, if the matching read word was taken before the deadline.
#. Late otherwise. Counted in ``DLY_LATE``. A read whose only response was
   stale ends late.

Gain and output
~~~~~~~~~~~~~~~

The output has a gain step g from 0 to 48 with G(g) = round(65,536 g / 48),
the table of the rate tracker's ramp. At the deadline:

.. list-table:: Gain step at the deadline
   :header-rows: 1

   * - Condition
     - g
     - Word played
     - ``last_good``
   * - Good, no delay change pending
     - min(g + 1, 48)
     - the read word
     - the read word
   * - Late or unwritten, no delay change pending
     - max(g - 1, 0)
     - ``last_good``
     - unchanged
   * - Good, delay change pending
     - max(g - 1, 0)
     - the read word
     - the read word
   * - Late or unwritten, delay change pending
     - max(g - 1, 0)
     - ``last_good``
     - unchanged

Each channel of the output is rnd(word x G(g), 16) with the new g, that is,
the product plus 2^15, shifted right arithmetically by 16 and saturated to 18
bits. After 48 good reads in a row the line passes the tracker's sample
unchanged.

Unwritten set
~~~~~~~~~~~~~

Every word that the line plays must have been written in the current lap,
because the SRAM holds the audio of an earlier lap, or random data after
power-up, everywhere else. The line keeps, per station on ``clk_bb``:

* the line start L, at first the first period in which the rate tracker
  gave a sample after the last restart, and
* one hole [hole_low, hole_high] of periods, possibly empty.

A read index r is unwritten if r < L or if r lies in the hole. A missed write
of period m sets the hole to [m, m] if it was empty, and otherwise sets
hole_high = m. The hole therefore only grows, and good words between two
misses are muted as well, which is safe.

At each verdict, once the verdict is taken, the hole is emptied if
r >= hole_high, and L is moved to hole_high + 1. Moving L keeps the missed
words unwritten when a later increase of the delay brings the read index
back over them, because their SRAM contents are from an earlier lap or from
power-up. Such an increase also mutes the good words written before the
hole, which is safe, and a new miss starts a new hole instead of joining the
old one.

The C++ chain model must treat r as unwritten at the verdict of period a
exactly when r < L or hole_low <= r <= hole_high, where a miss in period a
enters the hole first. After that verdict, a hole with r >= hole_high is
emptied and L becomes hole_high + 1.

The line restarts, with L moved to the next sample, an empty hole, g = 0 and
``last_good`` = 0, at ``rst_bb``, at every ``time_start`` and whenever
``time_running`` is low. A reset or stop of ``clk_sys`` does not restart the
line. Its writes are missed and enter the hole instead.

The line keeps L and the hole as ages in periods, counted back from the
current period and held once they reach 2^19, which is beyond every delay.
The tests then compare only against D and need no wrap of the period number.

As an example, take D = 8 s and a ``clk_sys`` reset of 50 ms at t = 100 s.
The air is muted for the first 8 s after the start. At t = 108 s the reads
meet the hole left by the reset and the air is muted for those 50 ms, plus up
to two periods at each edge and the 1 ms ramps. No word from an earlier lap or
from the SRAM's power-up contents is played, and every other word is.

Delay change
~~~~~~~~~~~~

A write to ``DLY_DELAY`` stores the requested delay, limited to 480,000. A
change is pending while the requested and the active delay differ. While it
is pending the line keeps reading at the active delay and g falls by one
every period, whatever the verdict. When a period starts with g = 0 (tick
641), the requested delay becomes active, and the normal rule ramps the gain
back up over 48 good reads. The words already written stay valid, so a change
never restarts the line. With g already 0, as after a restart, the new delay
applies from the next tick 641.

SRAM arbitration
~~~~~~~~~~~~~~~~

The delay arbiter on ``clk_sys`` serves nine requesters in a fixed order:
station 0 write, station 0 read, station 1 write, and so on to station 3
read, then the register test port. A station's requests arrive through its
own request crossing, whose head is either a write or a read. The arbiter
decides in every second cycle, so it grants at most one request in two
cycles, to the first eligible requester after the one granted last. The
eligible requesters are registered in the cycle before each decision, and
the round-robin order and the bus direction are updated in the cycle after
it, which leaves the priority chain alone in the decision cycle. A requester
is eligible for a decision when, in the cycle before it, it has a request
and:

* its station was not granted in the decision before, because the head of its
  crossing is taken one cycle after the grant, and
* its kind equals that of the last grant, or at least three cycles will have
  passed since the last grant. A change between read and write needs these
  idle cycles on the SRAM data bus (interface timing budget).

A station's write comes before its read of the same period, because the read
is only sent after the write's acknowledgement. Nine requests that alternate
in kind are served four cycles apart, so no request waits more than about 40
cycles, which is far inside one period of 20.8 us. ``SRAM_WAIT_MAX`` shows the
longest wait seen, 12 cycles in the smoke run (run
``runs/2026-12-21-dly-smoke.md``).

SRAM controller
~~~~~~~~~~~~~~~

The controller is pipelined and sends one access per cycle. Every access loads
a new address (ADV/LD# low), and all four byte writes are enabled. Cycle k is
the ``clk_sys`` cycle in which the address and controls leave the I/O
registers.

.. list-table:: Controller pipeline
   :header-rows: 1

   * - Cycle
     - Step
   * - k - 2
     - grant
   * - k - 1
     - head of the crossing taken, command registered
   * - k
     - address and controls in the I/O registers, sampled by the SRAM at the
       next rising edge of ``sram_clk`` (falling edge of ``clk_sys``)
   * - k + 1 and k + 2
     - write: ``sram_dq`` driven, with the data in the I/O registers in cycle
       k + 2
   * - k + 2
     - read: data sampled at the falling edge of ``clk_sys`` in the DQ input
       registers
   * - k + 4
     - response written into the station's response crossing, or into
       ``TEST_DATA`` for the test port

A write is acknowledged only after its data have been on the bus, so a read
that follows the acknowledgement always finds the new word. A response whose
crossing is closed by a reset is dropped and counted in ``SRAM_DROPPED``, as is
a granted request whose crossing was reset before its head was taken.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The plan gives 1,400 LUTs and 4 EBR for the SRAM controller and the delay
arbiter, and 1,300 LUTs, 2 EBR and 4 multipliers per station for the rate
tracker and the delay loop. The delay line uses two multipliers, one per
channel, and the crossings use LUT RAM, so the controller needs no EBR.

.. list-table:: Delay path after synthesis (run ``runs/2026-12-21-dly-ooc.md``)
   :header-rows: 1

   * - Unit
     - LUT
     - EBR
     - MULT18X18D
     - Out-of-context Fmax, three seeds
   * - One station (tracker, delay line, registers)
     - 2,432
     - 2
     - 4
     - 93.4 to 97.2 MHz against 82 MHz
   * - Controller, arbiter and SRAM registers, with the eight crossings
     - 1,623
     - 0
     - 0
     - 178.5 to 191.7 MHz against 133 MHz (without the crossings)
   * - Whole ``dly_top``
     - 10,437
     - 8
     - 16
     -

The path is 58 % over the plan's 6,600 LUTs. The rate tracker alone takes
1,468 of a station's 1,300, and the delay line with its register block adds
about 960.

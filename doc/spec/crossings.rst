Clock-domain crossings
----------------------

Every signal that passes from one clock domain to another goes through one of
the shared blocks in ``rtl/common`` or through a related-clock transfer that
the clock plan lists. nextpnr does not time paths between two clocks, and its
``set_false_path`` has no effect, so the flow lists every crossing of the
routed design and bounds its routed delay with its own checker
(``flow/check_crossings.py``).

Shared blocks
~~~~~~~~~~~~~

.. list-table:: Shared blocks in rtl/common
   :header-rows: 1

   * - Module
     - Parameters
     - Use
   * - ``reset_sync``
     - ``STAGES`` (3)
     - Asserts ``rst`` at once with ``arst`` and releases it on the third
       ``clk`` edge after ``arst`` falls.
   * - ``sync_bit``
     - ``STAGES`` (2)
     - Two-flop synchronizer for a level that comes straight from a register
       of another domain.
   * - ``async_fifo``
     - ``WIDTH``, ``DEPTH_LOG2`` (2 or more)
     - Dual-clock FIFO with Gray pointers and a registered output, valid and
       ready on both sides.
   * - ``handshake_xfer``
     - ``WIDTH``
     - One word at a time by toggle request and acknowledge. ``dst_valid`` is
       a one-cycle pulse and ``dst_data`` holds until the next word.
   * - ``gray_count_sync``
     - ``WIDTH``
     - Free-running count of ``src_clk`` in Gray code, decoded in
       ``dst_clk``. The clock monitors compare its steps.
   * - ``sdp_ram``
     - ``WIDTH``, ``DEPTH_LOG2``
     - Simple dual-port RAM with a registered read. The read data hold while
       ``re`` is low.

A FIFO holds 2^DEPTH_LOG2 words in its RAM and one more in its output
register. A word written in a ``wclk`` cycle passes two ``rclk`` synchronizer
stages as a Gray pointer, then one cycle for the empty flag and one for the RAM
read, before ``rvalid`` rises. The handshake toggles pass three synchronizer
stages, one more than the alive flags, and each side registers the toggle it
receives. The handshake therefore moves one word per round trip of four edges
on each side. With near-equal clocks (8 and 8.01 ns) that is one word every 7
cycles, and when one clock is about five times faster than the other (3.11 and
16.28 ns) it is one word every 4 cycles of the slower clock (run
``2026-12-27-crossing-far-reset``).

``sdp_ram`` maps to block RAM when it is deep enough. Yosys gave one DP16KD for
36 x 512 and for 18 x 1,024, two for 72 x 512, and four TRELLIS_DPR16X4 for
16 x 16 (run ``2026-12-21-flow-common-blocks``).

Reset of a crossing
~~~~~~~~~~~~~~~~~~~

Each side of ``async_fifo`` and ``handshake_xfer`` has its own hold, which its
own reset (``wrst``, ``rrst``, ``src_rst`` or ``dst_rst``) asserts at once. The
outputs of that side go low with it, which is safe because the logic that reads
them is in the same reset.

A reset of one side reaches the other side through ``peer_reset``, which runs
on the other side's clock. It stretches the reset over four edges of that clock
and passes it through a two-flop synchronizer, so the other side clears its
pointers, toggles and outputs at one of its own rising edges. Its outputs
therefore change on its own clock edges only, even though the logic that reads
them is not in reset. The stretched reset is also fed back to the hold of the
reset side, so that side stays held until the other side has cleared, and its
hold is released three of its own clock edges after the stretched reset falls.
Both sides then raise their alive flags, and each side opens only when it sees
the alive flag of the other side through a two-flop synchronizer. Until both
sides are open, ``wready``, ``rvalid``, ``src_ready`` and ``dst_valid`` stay
low, even when one clock has stopped.

When the reset of the other side rises, the outputs of a side fall on the
rising edges of its own clock given below, counted from the reset. The bound
allows one edge of spread in each two-flop synchronizer. In simulation, where a
synchronizer never resolves late, every output fell one edge earlier, in every
phase of a sweep of the reset over the period of the side's clock (run
``2026-12-27-crossing-far-reset``).

.. list-table:: Outputs after a reset of the other side
   :header-rows: 1

   * - Block
     - Output
     - Falls on, at the latest
     - Falls on, in simulation
   * - ``async_fifo``
     - ``wready``
     - third ``wclk`` edge
     - second
   * - ``async_fifo``
     - ``rvalid``
     - fourth ``rclk`` edge
     - third
   * - ``handshake_xfer``
     - ``src_ready``
     - third ``src_clk`` edge
     - second
   * - ``handshake_xfer``
     - ``dst_valid``
     - fourth ``dst_clk`` edge
     - third

Until ``wready`` or ``src_ready`` falls, the side keeps taking words. These
words, and the words in flight when either side is reset (taken and not yet
read), are each delivered or dropped. The words that are delivered are the
oldest of them, in order, with no gap, duplicate or corrupt word, and every
word taken after the crossing reopens is delivered in order. A reset of the
read side or of the destination drops every word in flight, because its own
outputs clear at once. After a reset of the write side or of the source, the
other side can still deliver the first few words in flight before it clears.

While the clock of one side is stopped, a reset of the other side takes effect
there on the first edges after the clock starts again, and the reset side is
held until then. A handshake transfer whose request had reached the second or
third synchronizer stage before the stop can then be delivered. A transfer
offered after the stop is never delivered.

A ``reset_sync`` output asserts asynchronously, so it may drive asynchronous
resets only. A register that is not in a reset must never sample a signal
that this reset changes between clock edges. Logic that takes a reset of its
own domain as data (a synchronous reset) therefore gets an edge-aligned copy
from the reset block, and so do the ``sclk`` sides, whose outputs the DAC
cells, the gearbox and ``clk_bb`` read (section Resets of the clocking
chapter). Logic that reads the reset of another domain as a level, such
as the network router, which gives up stream packets while ``rst_bb`` holds
the stream FIFO, is shown a flop of that domain that is low during its reset,
through a ``sync_bit``. The level then changes on the reader's clock edges
only.

You can offer a transfer in the first cycle after a reset ends. It is held
until the crossing opens and is then taken like any other. The testbenches in
``tests/units/common`` check this for a reset of each side alone in mid-traffic,
for a one-cycle reset, for overlapping resets and for a reset while either
clock is stopped. They also sweep a reset of each side over every 1/32 of the
other side's clock period with traffic running, and check that every output of
the other side changes in the same time step as a rising edge of its own clock.

.. list-table:: Shared block testbenches (run ``2026-12-27-crossing-far-reset``)
   :header-rows: 1

   * - Testbench
     - Clock pairs
     - Cases
     - Result
   * - ``tb_sync_blocks``
     - 100 MHz and 307 MHz
     - 4
     - pass
   * - ``tb_async_fifo``
     - 10 / 7.3, 7.3 / 10, 16.28 / 3.11, 3.11 / 16.28 ns
     - 12 each
     - pass
   * - ``tb_handshake_xfer``
     - 10 / 16.28, 16.28 / 3.3, 8 / 8.01, 3.11 / 16.28 ns
     - 10 each
     - pass

Held values and RAM collisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the destination side of ``handshake_xfer`` clears ``dst_data`` to
zero at once, together with ``dst_valid``. A reset of the source side clears
both on the ``dst_clk`` edge given in the table above, so the last word is not
held through a reset of either side. ``async_fifo`` does not clear ``rdata``.
After a reset of either side it keeps the last word read, with ``rvalid`` low.

A read of ``sdp_ram`` in the cycle in which the same address is written
returns the old word when ``wclk`` and ``rclk`` are one clock. Yosys keeps
this on the DP16KD with bypass logic, which cost 53 LUT4 and 83 flip-flops
for 36 x 512 (run ``2026-12-21-docfix-spec-gaps``). To avoid that logic, a
user that never reads and writes one word in the same cycle can mark its
memory ``no_rw_check`` as ``sched_ram`` does. When the two clocks differ, the
DP16KD is used alone, and a read that meets a write to the same address has
no defined result, so you must keep such a read and write apart.

Naming rules
~~~~~~~~~~~~

The checker recognizes a crossing by the registers at its two ends, and it
looks only at the registers of the launching clock. A unit
that writes its own synchronizer instead of using the shared blocks must follow
the same names, because any other crossing fails the check.

nextpnr reports the net behind a LUT under one launching clock, even when the
LUT's inputs come from registers of two clocks. A gate that combines registers
of two clocks ahead of a synchronizer therefore hides the crossing from the
check (run ``2026-12-26-net-stream-flush``), so you must feed each
synchronizer from one register.

.. list-table:: Register names that mark a crossing
   :header-rows: 1

   * - Name
     - Meaning
   * - ``sync_stage`` (or a register in ``sync_bit.sv``)
     - First synchronizer stage in the capturing domain
   * - ``reset_stage`` (or a register in ``reset_sync.sv``)
     - Reset synchronizer stage, reached through its asynchronous reset
   * - ``gray_*``
     - Gray-coded pointer or count in the launching domain
   * - ``xfer_hold`` or a name that begins with it
     - Data held stable by a handshake in the launching domain

Crossings of the control unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control unit crosses between ``clk_sys`` and ``clk_bb`` and reads five
more clocks. Every crossing uses a shared block, so each endpoint falls in one
of the kinds of the crossing check.

.. list-table:: Control unit crossings
   :header-rows: 1

   * - From
     - To
     - Signal
     - Block and kind
   * - ``clk_bb``, ``sclk_l``, ``sclk_r``, ``clk_tx``, ``rxc_main``,
       ``rxc_backup``
     - ``clk_sys``
     - monitor counts
     - ``gray_count`` register and one ``sync_bit`` per bit, gray
   * - ``clk_sys``
     - ``clk_bb``
     - monitor count of ``clk_sys``
     - ``gray_count_sync``, gray
   * - ``clk_sys``, ``clk_bb``
     - each monitored clock
     - reset of its Gray counter
     - ``reset_sync``, reset
   * - ``clk_bb``
     - ``clk_sys``
     - monitor snapshot, capture reports
     - ``handshake_xfer``, held data and synchronizer
   * - ``clk_sys``
     - ``clk_bb``
     - alarm clears, capture commands
     - ``handshake_xfer``, held data and synchronizer
   * - ``clk_bb``
     - ``clk_sys``
     - ``rst_bb`` for the capture, summary levels with ``active_port``
     - ``sync_bit`` from one register, synchronizer
   * - ``clk_sys``
     - ``clk_bb``
     - ``rst_sys`` for the capture, ``pll_s_locked``
     - ``sync_bit``, synchronizer
   * - ``clk_bb``
     - ``clk_sys``
     - capture words
     - DP16KD written on ``clk_bb`` and read on ``clk_sys``, never at one
       address at once, no timed path

The PLL lock outputs and the clock status flags enter ``clk_sys`` through
``sync_bit``. The summary levels from ``clk_bb`` are registered once on
``clk_bb`` before their synchronizer, because the check allows a single
launching register per synchronizer.

Crossing check
~~~~~~~~~~~~~~

nextpnr writes, with ``--detailed-timing-report``, the arrival time of every
timed endpoint from the edge of its launching clock, with clock-to-out, logic
and routing included. The checker takes every endpoint whose launch and capture
clocks differ, follows its driver back through the combinational cells of the
routed JSON to the launching registers, and classifies it as follows.

.. list-table:: Allowed kinds of crossing
   :header-rows: 1

   * - Kind
     - Rule
     - Window
   * - reset
     - asynchronous reset pin of a reset synchronizer stage
     - one capture period
   * - synchronizer
     - data pin of a first synchronizer stage fed by one register
     - one capture period
   * - gray
     - as a synchronizer, fed by a ``gray_*`` register
     - the shorter of the two periods
   * - held data
     - every launching register is named ``xfer_hold*``
     - one capture period
   * - related
     - a pair of related clocks listed below
     - the window of the pair for that capture edge
   * - clock control
     - control pin of a CLKDIVF, ECLKSYNCB, PLL or clock buffer
     - one launch period

For the other kinds, the window is halved when launch and capture use
opposite edges. The maximum arrival must not exceed the window less 0.5 ns,
which covers the setup time of the capturing register and the clock skew that
the arrival leaves out.

Related clocks
~~~~~~~~~~~~~~

A related pair is timed from a rising edge of the launching clock to the first
edge of the capturing clock that must take the data. The windows are whole
cycles of the VCO (2.034 ns in PLL_R at 491.52 MHz, 2.000 ns in PLL_S at
500 MHz), and ``FLOW_RELATED`` in the flow makefile gives each one to the
check in nanoseconds. An endpoint on a capture edge without a window fails as
unlisted.

``clk_bb`` and ``clk_det`` come from one VCO, and ``clk_det`` rises one cycle
after ``clk_bb`` (CLKOS2_CPHASE 1 against CLKOS_CPHASE 0). ``sclk_r`` comes
from the same VCO through the right edge clock, and the start-up sequencer
keeps the CLKDIVF phase in which ``sclk_r`` rises with ``clk_bb``. ``clk_tx90``
rises one PLL_S cycle after ``clk_tx`` (CLKOS2_CPHASE 3 against CLKOS_CPHASE
2).

``sclk_l`` comes from PLL_L, whose phase against PLL_R depends on the two
reference copies on the board and on both PLLs. The left detector samples
``sclk_l`` at ``clk_det``, one cycle after ``clk_bb``, and accepts the side
only when it reads high, so ``sclk_l`` rises from one cycle before ``clk_bb``
to one cycle after it. Every ``sclk_l`` window is therefore one cycle shorter
than its right-side counterpart. A capture edge of ``sclk_l`` comes as early
as one cycle before the nominal edge, and a launching edge as late as one
cycle after it.

.. list-table:: Related-clock windows
   :header-rows: 1

   * - Launch
     - Capture edge
     - Endpoints
     - Window (cycles)
     - Window (ns)
     - Bound (ns)
   * - ``clk_bb``
     - ``sclk_r`` rising
     - RST of the right DAC ODDRX2F and of the PPS IDDRX2F
     - 4
     - 8.138
     - 7.64
   * - ``clk_bb``
     - ``sclk_r`` falling
     - ``bb_toggle``, ``mark`` and the restart toggle into ``sclk_phase``
     - 2
     - 4.069
     - 3.57
   * - ``sclk_r``
     - ``clk_bb`` rising
     - ``group``, ``group_live`` into ``bb_group``, ``bb_group_valid``
     - 4
     - 8.138
     - 7.64
   * - ``clk_bb``
     - ``sclk_l`` rising
     - RST of the left DAC ODDRX2F
     - 4 - 1
     - 6.103
     - 5.60
   * - ``clk_bb``
     - ``sclk_l`` falling
     - ``bb_toggle``, ``mark`` and the restart toggle into ``sclk_phase``
     - 2 - 1
     - 2.034
     - 1.53
   * - ``sclk_l``
     - ``clk_bb`` rising
     - none
     - 4 - 1
     - 6.103
     - 5.60
   * - ``clk_bb``
     - ``clk_det`` rising
     - none
     - 1
     - 2.034
     - 1.53
   * - ``clk_det``
     - ``clk_bb`` rising
     - none besides the detector's synchronizer, which is its own kind
     - 7
     - 14.241
     - 13.74
   * - ``clk_tx``
     - ``clk_tx90`` rising
     - none, because each port's ``TXC`` ODDRX1F takes its reset from a
       synchronizer on ``clk_tx90``, which ``rst_tx`` reaches as a reset
       crossing
     - 1
     - 2.000
     - 1.50

The ``sclk`` falling edge comes two cycles after a ``clk_bb`` edge. An
``sclk`` rising edge meets every ``clk_bb`` edge, so a transfer into
``sclk`` on its rising edge is taken one ``sclk`` period (four cycles) after
launch. The PPS group changes only at the ``sclk_r`` edge between two
``clk_bb`` edges (``sclk_bb_phase``), which leaves four cycles to the next
``clk_bb`` edge. The DAC ODDRX2F reset is released only while the edge clock
is stopped, but the check still holds its route to the window of its pair.

The check fails on an unclassified crossing, a crossing over its bound, a
clock that is not in the clock table, a record of the report that it cannot
read, and a report without detailed net timing. Paths from and to pins are
counted but not judged, because the interface budgets cover them. The contents
of a distributed RAM that is written in one clock and read in another are not a
timed path in nextpnr, so the Gray pointers that guard the read address are what
the check sees of such a FIFO.

.. list-table:: Crossing check results
   :header-rows: 1

   * - Design
     - Crossings
     - Kinds
     - Result
     - Run
   * - Two-clock demo, seed 1
     - 75
     - 6 synchronizer, 39 gray, 6 reset, 24 held data
     - pass
     - ``2026-12-21-flow-selftest``
   * - Demo with a raw crossing
     - 76
     - one unlisted
     - fails as intended
     - ``2026-12-21-flow-selftest``
   * - Partial ``exciter_top``, seed 1
     - 34
     - 2 synchronizer, 6 reset, 22 related, 4 clock control
     - pass
     - ``2026-12-21-pnr-partial-top``
   * - Whole ``exciter_top``, seed 1
     - 584
     - 50 synchronizer, 134 gray, 60 reset, 217 held data, 38 related,
       4 clock control, 81 unlisted
     - fails, the 81 are held data of ``regbridge_bbr`` under other names
     - ``2026-12-21-pnr-first-full``
   * - Whole ``exciter_top`` with floorplan, seed 1
     - 613
     - 52 synchronizer, 134 gray, 87 reset, 217 held data, 38 related,
       4 clock control, 81 unlisted
     - fails for the same 81
     - ``2026-12-21-pnr-floorplan``
   * - Whole ``exciter_top`` with ``--tmg-ripup``, seed 1
     - 613
     - 52 synchronizer, 134 gray, 87 reset, 296 held data, 38 related,
       4 clock control, 2 unlisted
     - fails on the error flag of the register bridge, whose held name is lost
       in synthesis
     - ``2026-12-21-pnr-release-tmg-ripup``

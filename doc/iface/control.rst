Control, monitors and capture
-----------------------------

The control unit ``ctl_unit`` holds three register blocks on ``clk_sys``:
the control block at 0x0000, the capture buffer at 0x0600 and the clock and
PPS monitors at 0x0700. Each has a half on ``clk_bb`` that takes the station
signals, and the halves talk only through the shared crossing blocks. The
unit's sizes and the monitor arithmetic are in the specification under the
control unit.

.. list-table:: ``ctl_unit`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk_sys``
     - 1
     - in
     - register clock
   * - ``rst_sys_por``
     - 1
     - in
     - ``clk_sys`` reset held only while PLL_S is unlocked, for the control
       block and the monitors
   * - ``rst_sys``
     - 1
     - in
     - ``clk_sys`` domain reset, for the capture buffer
   * - ``ctl_req``, ``cap_req``, ``mon_req``
     - 1 each
     - in
     - register requests of the control, capture and monitor blocks
   * - ``rb_we``, ``rb_addr``, ``rb_wdata``
     - 1, 8, 32
     - in
     - shared write flag, offset within the block and write data
   * - ``ctl_ack``, ``ctl_rdata``, ``ctl_err`` (and ``cap_``, ``mon_``)
     - 1, 32, 1
     - out
     - completion of each block
   * - ``clk_bb``
     - 1
     - in
     - baseband clock
   * - ``rst_bb_por``
     - 1
     - in
     - ``clk_bb`` reset held only while PLL_R is unlocked, for the monitors
   * - ``rst_bb``
     - 1
     - in
     - ``clk_bb`` domain reset, for the capture buffer and the summary
   * - ``sclk_l``, ``sclk_r``, ``clk_tx``, ``rxc_main``, ``rxc_backup``
     - 1 each
     - in
     - monitored clocks
   * - ``pll_r_locked``, ``pll_l_locked``, ``pll_s_locked``
     - 1 each
     - in
     - PLL lock outputs, asynchronous
   * - ``clock_flags``, ``attempts_r``, ``attempts_l``
     - 9, 8, 8
     - in
     - clock status as read in ``CLOCK_STATUS``, asynchronous
   * - ``pps_edge``
     - 1
     - in
     - ``clk_bb`` pulse of each captured PPS edge (``pps_capture``)
   * - ``time_seconds``, ``time_ticks``
     - 32, 26
     - in
     - station time (``clk_bb``)
   * - ``time_running``, ``time_free_run``, ``time_state``, ``time_edge_offset``
     - 1, 1, 2, 8
     - in
     - time base status (``clk_bb``)
   * - ``time_parity_changed``
     - 1
     - in
     - time base parity flag, for ``led[3]`` only
   * - ``time_good``, ``time_stray``, ``time_missed``
     - 8 each
     - in
     - edge counts of the time base (``clk_bb``)
   * - ``station_lost``, ``sideband_off``, ``upc_input_error``, ``on_backup``
     - 4 each
     - in
     - per-station levels for the alarm summary (``clk_bb``), the last from
       ``active_port`` of the scheduler
   * - ``rx_error_seen``, ``overflow_seen``
     - 2 each
     - in
     - receive events of the Ethernet ports for the alarm summary
       (``clk_sys``)
   * - ``fm_valid``, ``fm_i``, ``fm_q``
     - 4, 4 x 18, 4 x 18
     - in
     - FM modulator outputs of the four stations
   * - ``sb_valid``, ``sb_i``, ``sb_q``
     - 4, 4 x 18, 4 x 18
     - in
     - sideband streams of the four stations
   * - ``comb_valid``, ``comb_i``, ``comb_q``
     - 4, 4 x 18, 4 x 18
     - in
     - combiner outputs of the four stations
   * - ``if_even``, ``if_odd``
     - 4 x 16 each
     - in
     - IF taps of the four upconverters
   * - ``domain_hold``, ``phy_main_reset``, ``phy_backup_reset``, ``dac_reset``
     - 7, 1, 1, 4
     - out
     - domain and board holds of the control block (``clk_sys``)
   * - ``led``
     - 4
     - out
     - status lights

``ctl_unit`` has three parameters: ``TICKS_PER_SECOND`` (61,440,000), which
sets the PPS absent time and BUILD_TPS, ``BUILD_TAG`` (0), which is read
in BUILD_TAG, and ``SUMMARY_HOLD_LOG2`` (23), which sets the hold period of
the receive events in ALARM_SUMMARY. The unit contains ``control_regs``, ``ctl_capture`` and
``ctl_monitor``. Their
ports are the ports above that they use, with ``rb_req``, ``rb_ack``,
``rb_rdata`` and ``rb_err`` in place of the prefixed names. ``ctl_monitor``
also has the parameters ``TICKS_PER_SECOND``, ``SYS_WINDOW_LOG2`` (14) and
``BB_WINDOW_LOG2`` (13), and gives the alarm levels ``alarms`` (16 bits,
``clk_sys``, the bits of ``MONITOR_ALARMS``), ``bb_clock_alarm`` and
``bb_pps_alarm`` (``clk_bb``) and ``rx_clock_bad`` (2 bits, ``clk_sys``,
the inverse of MONITOR_STATUS bits 5 and 6). ``ctl_capture`` gives ``aborted``
(``clk_sys``).

Control block
~~~~~~~~~~~~~

The control block at 0x0000 runs on ``clk_sys`` and is reset only while
PLL_S is unlocked, so its domain holds outlive a reset of ``clk_sys``.

.. list-table:: Control registers (offsets within block 0x0000)
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - [31:0]
     - read only
     - 0x4E584531
     - identification
   * - 0x04
     - CLOCK_STATUS
     - [8:0], [23:16], [31:24]
     - read only
     - 0
     - bit 0 PLL_R locked, 1 PLL_L locked, 2 PLL_S locked, 3 right side
       started, 4 left side started, 5 right phase lost, 6 left phase lost,
       7 right sclk phase error, 8 left sclk phase error, [23:16] right
       and [31:24] left start-up attempts, which count the failed start-up
       attempts of the side since a PLL unlock last reset its sequencer (0
       when the first attempt finds the phase, at most 255)
   * - 0x08
     - DOMAIN_HOLD
     - [6:0]
     - read/write
     - 0
     - holds a domain in reset while its bit is 1: bit 0 ``clk_bb``, 2
       ``sclk_l``, 3 ``sclk_r``, 4 ``clk_tx``, 5 ``rxc_main``, 6
       ``rxc_backup``. Writing 1 to bit 1 resets ``clk_sys`` for 1,023 cycles
       and the bit reads 0.
   * - 0x0C
     - BOARD_RESETS
     - [1:0], [7:4]
     - read/write
     - 0
     - bit 0 holds the main PHY in reset, bit 1 the backup PHY, [7:4] the
       DACs. Bits [7:4] take their reset value only at configuration and
       keep the last write through a PLL_S unlock
   * - 0x10
     - BUILD_INFO
     - [31:0]
     - read only
     - see meaning
     - [7:0] register map revision (2), [11:8] number of stations (4), bit 12
       capture buffer fitted (1), 13 monitors fitted (1), 14 delay line
       fitted (1), [23:16] minor version of the image (1), [31:24] major
       version (1). Release 1.1 reads 0x01017402. Release 1.0 read
       0x01007401, and revision 2 of the map adds the subcarrier and serial
       registers.
   * - 0x14
     - BUILD_TPS
     - [31:0]
     - read only
     - see meaning
     - ``TICKS_PER_SECOND`` of the image (61,440,000, or 655,360 in the CI
       simulations)
   * - 0x18
     - BUILD_TAG
     - [15:0]
     - read only
     - see meaning
     - the ``BUILD_TAG`` parameter of the top level (0 unless the flow sets
       it)
   * - 0x20
     - ALARM_SUMMARY
     - [29:0]
     - read only
     - 0
     - live levels, listed below

The attempt counts are copied bit by bit into ``clk_sys``, so a read taken
while a side is still starting may mix two counts.

.. list-table:: ALARM_SUMMARY bits
   :header-rows: 1

   * - Bit
     - Set while
   * - 0
     - any bit of MONITOR_ALARMS is set
   * - 1
     - the last capture was ended by a reset (CAPTURE_STATUS bit 4)
   * - 2
     - station time is not running (``time_running`` low)
   * - 3
     - station time runs in free-run
   * - 4
     - a side has lost its ``sclk`` phase or reports a phase error
       (CLOCK_STATUS bits 5 to 8)
   * - [11:8]
     - station s is lost, with both host streams silent for the stall time
   * - [15:12]
     - the sidebands of station s are not in their run state (``sb_state``
       not 0)
   * - [19:16]
     - the upconverter of station s reports an input error
   * - 20, 21
     - the link of the main (20) or backup (21) port is down, which is read
       from its receive clock. The bit is set while the last window of
       ``rxc_main`` or ``rxc_backup`` was out of range or none has been
       judged (MONITOR_STATUS bit 5 or 6 low).
   * - 22, 23
     - the main (22) or backup (23) port has counted a receive error
       (``RX_ERROR``) within the hold time
   * - 24, 25
     - the main (24) or backup (25) port has counted a frame FIFO overflow
       (``RX_OVERFLOW``) within the hold time
   * - [29:26]
     - station s takes its stream from the backup port (scheduler status
       bit 1 of the station)

Bits 2, 3, [19:8] and [29:26] come from ``clk_bb`` through one register and
a two-flop synchronizer each, so they follow their source about 50 ns late
and keep their last value while ``clk_bb`` is stopped. The receive events
of bits [25:22] are held for one to two periods of 2^23 ``clk_sys`` cycles,
which is 84 to 168 ms, so a single event is seen by a host that polls the
summary every 80 ms. Bits 20 and 21 read the receive clock alone, so they show a
lost link only with a PHY that stops its receive clock, or slows it below
the gigabit rate, while it has no link. Such a clock leaves the monitor's
range within two windows (328 us). Every other offset from
0x00 to 0xFF ends with ``rb_err``, as does a write to a read-only register.

Capture buffer
~~~~~~~~~~~~~~

The capture buffer records 12,288 words of one capture point into block RAM
on ``clk_bb``, and you read them over the register bus once the capture is
done. You choose the station and the point in CAPTURE_CONTROL, arm the
capture with a command, and it starts at a given station time or at once.

.. list-table:: Capture points
   :header-rows: 1

   * - Source
     - Signals of station s
     - Words taken
     - Length of a capture
   * - 0
     - ``fm_i``, ``fm_q`` (FM modulator output)
     - one per ``fm_valid``
     - 786,432 ticks (12.8 ms)
   * - 1
     - ``sb_i``, ``sb_q`` (sideband stream)
     - one per ``sb_valid``
     - 786,432 ticks (12.8 ms)
   * - 2
     - ``comb_i``, ``comb_q`` (combined sum)
     - one per ``comb_valid``
     - 786,432 ticks (12.8 ms)
   * - 3
     - ``if_even``, ``if_odd`` (IF pair ahead of the gearbox)
     - one per ``clk_bb`` cycle
     - 12,288 ticks (200 us, 24,576 IF samples)

A word of sources 0 to 2 holds I in bits [35:18] and Q in bits [17:0]. A word
of source 3 holds the IF sample 2N in bits [15:0] and the sample 2N + 1 in
bits [31:16], with bits [35:32] zero. Each word is the value on its signals
in the ``clk_bb`` cycle in which it is taken, so word k of a stream belongs
to the k-th valid cycle from word 0 on, and word k of the IF is taken k ticks
after word 0.

The capture moves through four states: idle (0), armed (1), capturing (2) and
done (3). A capture triggers in one of three ways:

* Trigger mode 0 (at once) triggers in the third ``clk_bb`` cycle after the
  arm command reaches ``clk_bb``, once the new capture point has filled the
  two input registers.
* Trigger mode 1 (at a time) triggers in the ``clk_bb`` cycle in which
  ``time_seconds`` equals TRIGGER_SECONDS and ``time_ticks`` equals
  TRIGGER_TICKS. Station time counts in every state of the time base, but a
  time that it never takes (one in the past, or a tick beyond the second)
  never triggers, and the capture stays armed. A time that falls in the
  first two cycles after the arm reaches ``clk_bb`` does not trigger either.
* A trigger command while armed triggers in the first ``clk_bb`` cycle after
  it reaches ``clk_bb``, but not before the third cycle after the arm.

Word 0 is taken in the trigger cycle for source 3, and in the first valid
cycle at or after the trigger cycle for sources 0 to 2. START_SECONDS and
START_TICKS give the station time of the cycle of word 0. When word 12,287 is
written, the state becomes done and READ_ADDRESS returns to 0. A command
reaches ``clk_bb`` about 10 ``clk_sys`` cycles after its write.

.. list-table:: Capture registers (offsets within block 0x0600)
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - CAPTURE_CONTROL
     - [1:0], [5:4], [8]
     - read/write
     - 0
     - [1:0] station, [5:4] source, bit 8 trigger mode. Taken at the next
       arm command.
   * - 0x04
     - CAPTURE_COMMAND
     - [2:0]
     - write only, reads 0
     - 0
     - bit 0 arm, bit 1 trigger, bit 2 abort. Set exactly one of them.
       Bits [31:3] are ignored.
   * - 0x08
     - CAPTURE_STATUS
     - [1:0], [4], [31:16]
     - read only
     - 0
     - [1:0] state, bit 4 the last capture was ended by a reset (cleared by
       the next arm), [31:16] ignored trigger commands (stops at 65,535)
   * - 0x10
     - TRIGGER_SECONDS
     - [31:0]
     - read/write
     - 0
     - second of a timed trigger. Taken at the next arm command.
   * - 0x14
     - TRIGGER_TICKS
     - [25:0]
     - read/write
     - 0
     - tick of a timed trigger. Taken at the next arm command.
   * - 0x18
     - START_SECONDS
     - [31:0]
     - read only
     - 0
     - second of word 0, valid in the done state
   * - 0x1C
     - START_TICKS
     - [25:0]
     - read only
     - 0
     - tick of word 0, valid in the done state
   * - 0x20
     - READ_ADDRESS
     - [13:0]
     - read/write
     - 0
     - index of the word that the next DATA read returns
   * - 0x24
     - DATA
     - [31:0]
     - read only
     - 0
     - bits [31:0] of the word at READ_ADDRESS. The read copies bits [35:32]
       to DATA_HIGH and advances READ_ADDRESS by one, from 12,287 back to 0.
   * - 0x28
     - DATA_HIGH
     - [3:0]
     - read only
     - 0
     - bits [35:32] of the word of the last DATA read

To read a capture of source 3 you need only DATA, once per word. For sources
0 to 2 read DATA and then DATA_HIGH for each word. A request of 64
operations reads 64 IF words or 32 stream words.

An access ends with ``rb_err`` and changes nothing in these cases: a DATA
read while the state is not done, a write of READ_ADDRESS of 12,288 or more,
a CAPTURE_COMMAND write with other than exactly one of bits [2:0] set, a write to a
read-only register and any other offset. An arm, trigger or abort command
must pass a crossing to ``clk_bb``, and its write is answered once the
``clk_bb`` half has taken it. When that has not happened within 64
``clk_sys`` cycles, because ``clk_bb`` is stopped or in reset, the write ends
with ``rb_err`` and the state does not change. The ``clk_sys`` half of the
crossing is then reset, and the ``clk_bb`` half drops the command on its first
edges, also when ``clk_bb`` was stopped and starts again. A refused command
therefore never runs later, unless ``clk_bb`` stopped while the command had
passed the first of the three stages of the ``clk_bb`` synchronizer.

.. list-table:: Capture outcomes where requests meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - A trigger command in the idle, capturing or done state, including one
       during a read-out
     - The trigger is ignored and counted in CAPTURE_STATUS [31:16]. A done
       capture keeps its data and its read-out goes on. Arm again after the
       read-out for a new capture.
   * - A trigger command written while CAPTURE_STATUS shows armed that
       reaches ``clk_bb`` after a timed trigger has fired
     - One capture, which the timed trigger started. The command is not
       counted.
   * - An arm command while armed or capturing
     - The capture in progress is dropped with the words written so far, and
       a new one is armed with the current CAPTURE_CONTROL and TRIGGER
       values.
   * - An arm command in the done state
     - The old data are given up, and DATA reads end with ``rb_err`` until
       the new capture is done.
   * - An abort command in any state
     - The state becomes idle. The data of a done capture can no longer be
       read.
   * - A write of CAPTURE_CONTROL or TRIGGER_* while armed or capturing
     - The capture keeps the values it was armed with. The new values apply
       at the next arm.
   * - A reset of ``clk_bb`` while armed or capturing
     - The capture ends. The state becomes idle and CAPTURE_STATUS bit 4 is
       set, within 5 ``clk_sys`` cycles of the reset's assertion.
   * - A reset of ``clk_bb`` in the done state (during a read-out)
     - None. The buffer is written only while capturing, so the read-out
       goes on with the same data.
   * - A reset of ``clk_sys`` in any state
     - Every capture register returns to its reset value and the state is
       idle. A capture in progress stops writing within 5 ``clk_bb`` cycles.
       The old data cannot be read until a new capture is done.

Clock and PPS monitors
~~~~~~~~~~~~~~~~~~~~~~

Each monitor counts the rising edges of its clock during a fixed window of
an independent clock, and reports a fault when the count leaves its nominal
range. ``clk_sys`` measures ``clk_bb`` (and through it the station
reference), both ``sclk`` and the three Ethernet clocks, and ``clk_bb``
measures ``clk_sys``. This last monitor raises its alarm even while
``clk_sys`` is stopped or off frequency, and it latches the alarm on
``clk_bb``, so you can read it once ``clk_sys`` returns.

.. list-table:: Clock monitors
   :header-rows: 1

   * - Bit
     - Clock
     - Window
     - Nominal count
     - Allowed range
     - Judged while
   * - 0
     - ``clk_sys``
     - 8,192 ``clk_bb`` cycles
     - 13,333
     - 13,281 to 13,385
     - PLL_R and PLL_S are locked
   * - 1
     - ``clk_bb``
     - 16,384 ``clk_sys`` cycles
     - 10,066
     - 10,027 to 10,105
     - PLL_R is locked
   * - 2
     - ``sclk_l``
     - 16,384 ``clk_sys`` cycles
     - 20,132
     - 20,054 to 20,210
     - the left side has started
   * - 3
     - ``sclk_r``
     - 16,384 ``clk_sys`` cycles
     - 20,132
     - 20,054 to 20,210
     - the right side has started
   * - 4
     - ``clk_tx``
     - 16,384 ``clk_sys`` cycles
     - 20,480
     - 20,400 to 20,560
     - PLL_S is locked
   * - 5
     - ``rxc_main``
     - 16,384 ``clk_sys`` cycles
     - 20,480
     - 20,400 to 20,560
     - always
   * - 6
     - ``rxc_backup``
     - 16,384 ``clk_sys`` cycles
     - 20,480
     - 20,400 to 20,560
     - always

A window is judged only when its condition has held through the whole
window and the four cycles after it, and the first window after the
monitor's reset is never judged. The extra cycles cover the synchronizer of
the condition, so a clock that stops in the same instant as its lock output
falls is never judged on a short count. A
judged window outside the range is a fault. It sets the clock's alarm bit,
and the count of faults rises by one when a fault follows a window that was
judged in range or not judged.

Each PLL has a lock latch, set when its lock output is first seen high after
the monitor's reset, and a loss latch (the alarm), set when the lock output
falls while the lock latch is set.

The PPS monitor follows the time base's status on ``clk_bb``:

* The PPS counts as present while an edge (``pps_edge``) has come within the
  last 1.5 s of station ticks (1.5 x ``TICKS_PER_SECOND``). It is absent
  after a reset until the first edge. The absent alarm sets once 1.5 s pass
  without an edge, counted from the monitor's reset or the last edge.
* The missed and stray alarms set when the time base's missing and stray
  edge counts rise.
* The offset alarm sets when the good edge count rises with a
  ``time_edge_offset`` outside -1 to +1 ticks while the time base was
  already aligned or running in the cycle before. The edge that aligns the
  time base is not judged, because its offset is taken from the search
  count.
* The PPS is qualified while the time base is aligned or running
  (``time_state`` 1 or 2) and not in free-run.

Changes of the time base's counts are ignored while ``rst_bb`` is high and
in the cycle after, because the counts clear with it.

A write to any offset but 0x00, and a read of an offset that the table does
not name, end with ``rb_err``.

.. list-table:: Monitor registers (offsets within block 0x0700)
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - MONITOR_ALARMS
     - [15:0]
     - read, write 1 to clear
     - 0
     - sticky alarms, listed below
   * - 0x04
     - MONITOR_STATUS
     - [31:0]
     - read only
     - 0
     - live levels, listed below
   * - 0x10
     - COUNT_CLK_SYS
     - [15:0]
     - read only
     - 0
     - count of the last judged window of each clock, in the order of the
       alarm bits, one register each from 0x10 (``clk_sys``) to 0x28
       (``rxc_backup``)
   * - 0x40
     - FAULTS_SYS_PLL_S
     - [15:0], [31:16]
     - read only
     - 0
     - ``clk_sys`` faults, PLL_S losses
   * - 0x44
     - FAULTS_BB_SCLK_L
     - [15:0], [31:16]
     - read only
     - 0
     - ``clk_bb`` faults, ``sclk_l`` faults
   * - 0x48
     - FAULTS_SCLK_R_TX
     - [15:0], [31:16]
     - read only
     - 0
     - ``sclk_r`` faults, ``clk_tx`` faults
   * - 0x4C
     - FAULTS_RX
     - [15:0], [31:16]
     - read only
     - 0
     - ``rxc_main`` faults, ``rxc_backup`` faults
   * - 0x50
     - PLL_LOSSES
     - [15:0], [31:16]
     - read only
     - 0
     - PLL_R losses, PLL_L losses
   * - 0x54
     - PPS_MISSED_STRAY
     - [15:0], [31:16]
     - read only
     - 0
     - missed edges, stray edges
   * - 0x58
     - PPS_OFFSET_ABSENT
     - [15:0], [31:16]
     - read only
     - 0
     - edges outside the offset limit, times the PPS became absent

.. list-table:: MONITOR_ALARMS bits
   :header-rows: 1

   * - Bit
     - Alarm
     - Latched on
   * - 0
     - ``clk_sys`` fault
     - ``clk_bb``
   * - 1 to 6
     - ``clk_bb``, ``sclk_l``, ``sclk_r``, ``clk_tx``, ``rxc_main``,
       ``rxc_backup`` fault
     - ``clk_sys``
   * - 8
     - PLL_R lost lock
     - ``clk_sys``
   * - 9
     - PLL_L lost lock
     - ``clk_sys``
   * - 10
     - PLL_S lost lock
     - ``clk_bb``
   * - 12
     - PPS absent
     - ``clk_bb``
   * - 13
     - PPS edge missed
     - ``clk_bb``
   * - 14
     - stray PPS edge
     - ``clk_bb``
   * - 15
     - PPS edge outside the offset limit
     - ``clk_bb``

.. list-table:: MONITOR_STATUS bits
   :header-rows: 1

   * - Bits
     - Meaning
   * - [6:0]
     - the last judged window of the clock was in range, in the order of the
       alarm bits (0 until a window is judged)
   * - [10:8]
     - PLL_R, PLL_L, PLL_S locked now
   * - [14:12]
     - lock latches of PLL_R, PLL_L, PLL_S. Bit 14 is latched on ``clk_bb``
       with the PLL_S loss alarm, so it reads 0 until ``clk_bb`` has run.
   * - 16
     - PPS present
   * - 17
     - PPS qualified
   * - 18
     - station time in free-run
   * - 19
     - copies from ``clk_bb`` are fresh (one has arrived within the last 256
       ``clk_sys`` cycles)
   * - [31:24]
     - ``time_edge_offset`` of the last edge, signed ticks

Bits 7, 11, 15 and [23:20] of MONITOR_STATUS read 0.

An alarm bit stays set until you clear it. It sets again when its condition
is seen again, which for a clock is the next window out of range and for a
lock loss or an absent PPS is in every cycle while the condition lasts. A
write of 1 to a bit clears only the events that your last read of
MONITOR_ALARMS showed. When the bit has had an event since that read, it
stays set, and you clear it with another read and write. A write of 1 to a
bit that the last read showed as 0 changes nothing. The rule holds for
``clk_bb`` bits while the clear crosses to ``clk_bb``, so the light that a
``clk_bb`` alarm drives also stays lit. The counts stop at 65,535 and clear
only with the reset of the domain that latches them. The ``clk_sys`` half is reset by
``rst_sys_por``, and the ``clk_bb`` half by ``rst_bb_por``, so a domain hold
from DOMAIN_HOLD clears no alarm.

Bits latched on ``clk_bb``, their counts, ``COUNT_CLK_SYS`` and status bits
[18:16] and [31:24] are copies that cross into ``clk_sys`` in a few hundred
nanoseconds. A write of 1 to a bit latched on ``clk_bb`` takes effect in the
register at once, so a read after the write never shows an alarm that was
cleared. An event of a ``clk_bb`` bit shows in the register once its copy
arrives, and from then on counts as an event since your read. While
``clk_bb`` is stopped the copies keep their last values and status bit 19
falls.

.. list-table:: Monitor outcomes where requests meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - A write of 1 to an alarm bit and an event of that alarm after your
       last read of MONITOR_ALARMS, including one in the cycle of the write
       and one that reaches a ``clk_bb`` latch while the clear crosses to it
     - The bit stays set and its count rises. The next read shows it, and a
       write after that read clears it.
   * - A clear of a ``clk_bb`` bit while ``clk_bb`` is stopped
     - The write completes and the bit reads 0. The clear reaches the
       ``clk_bb`` latch once the clock returns, unless ``rst_bb_por`` has
       cleared it first.
   * - ``clk_sys`` stopped or off frequency
     - Bit 0 and its count are latched on ``clk_bb`` and read back when
       ``clk_sys`` runs again. If PLL_S unlocks, bit 10 is latched instead,
       because the window is judged only while PLL_S is locked. A stop
       without a reset also sets bits 1 to 6, because the window that spans
       the stop lasts longer than 16,384 periods and counts too many edges.

Status lights
~~~~~~~~~~~~~

The lights show live levels and latched alarms. A light driven from an alarm
stays lit until the alarm is cleared.

.. list-table:: Status lights
   :header-rows: 1

   * - Bit
     - Lit when
   * - 0
     - all three PLLs are locked (``pll_*_locked``) and both edge clock sides
       have started (``clock_flags`` bits 3 and 4)
   * - 1
     - station time runs on a qualified PPS
   * - 2
     - station time runs in free-run, or a PPS alarm (MONITOR_ALARMS bits 12
       to 15) is set
   * - 3
     - a clock or PLL alarm (MONITOR_ALARMS bits 0 to 10) is set, a side
       lost its ``sclk`` phase or reports a phase error, or the PPS parity
       changed while aligned

The ``clk_sys`` and PLL_S alarms light ``led[3]`` straight from their
``clk_bb`` latches, so the light comes on while ``clk_sys`` is stopped.

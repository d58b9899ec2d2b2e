Configuration mirror
--------------------

The registers that the host writes in the ``clk_bb`` blocks (stream scheduler,
sideband numerology and the four station blocks) keep their last write
through ``rst_bb``, so a station comes back after a ``clk_bb`` reset with the
same frequency, levels and numerology and with the same latency, whether or
not ``clk_sys`` runs. A mirror on ``clk_sys`` also keeps the last value of
every successful write to these blocks and writes the values back after each
reset. The write-back completes a write that a reset cut, and it rewrites
the same values otherwise. While ``clk_sys`` runs, the time base takes no PPS
edge until the values are back, so the datapath never starts with a write
half done.

Two blocks make the mirror. ``cfg_mirror`` sits on ``clk_sys`` between block 3
of the register fabric and the crossing ``regbridge_bbr``, and is the only
master of the crossing. ``cfg_commit`` sits on ``clk_bb`` between the crossing
and ``reg_fabric_bb``, and holds the flag ``cfg_loaded``.

Registers kept through ``rst_bb``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register that the host writes in a ``clk_bb`` block is a flop without a
reset. Its initial value is the reset value of the interface document, which
the device loads at configuration, and only a write from the ``bbr_`` bus
enables it. The far half of the register crossing drives that bus and is held
by both ``rst_bb`` and ``rst_sys``, and ``reg_fabric_bb`` and each block's own
answer flop are held by ``rst_bb``, so no register changes while either domain
is in reset. An ECP5 flop keeps its value while its clock is slow or stopped,
as for the ``clk_sys`` settings below.

.. list-table:: Registers without a reset on ``clk_bb``
   :header-rows: 1

   * - Block
     - Registers
     - Module
   * - Station s, rate tracker and delay line
     - RT_TARGET_DELAY, RT_LOOP_GAIN, DLY_DELAY
     - ``dly_station_regs``
   * - Station s, FM
     - FM_CONTROL, FM_DEVIATION, FM_PILOT_LEVEL, FM_RDS_LEVEL,
       FM_CARRIER_AMPLITUDE
     - ``station_regs``
   * - Station s, combiner
     - COMB_CONTROL, COMB_ANALOG_GAIN, COMB_DIGITAL_GAIN,
       COMB_SIDEBAND_TARGET, COMB_CREST_THRESHOLD
     - ``station_regs``
   * - Station s, upconverter
     - UPC_FREQ, UPC_CONTROL
     - ``station_regs``
   * - Stream scheduler
     - ``STALL_TIME``, ``SITE_ID``
     - ``sched_top``
   * - Sideband numerology
     - the written copies of ``PREFIX``, ``WINDOW``, ``SCALE``,
       ``RATIO_NUM``, ``RATIO_DEN`` and ``RANGE`` s, r
     - ``sbg_regs``
   * - Time base settings on ``clk_bb``
     - the free-run enable and timeout that TIME_CONTROL sends across
     - ``time_regs``

Everything else on ``clk_bb`` is state and keeps its reset: read-only
counters and status, the active numerology copies (loaded at every
``time_start``), the flags of ``cfg_commit``, the time base apart from its
second count, the re-arm and
label commands, the capture commands and every datapath state. A new
writable register of a ``clk_bb`` block must follow the same rule.

A reset that meets the cycle in which a write reaches its register clears the
block's request asynchronously, and its clear can reach the clock enables
inside their setup window, so the register can keep a mix of old and new
bits. The address and data come from flops without a reset, so no other
register is touched. The crossing then sends the access again if the reset
ends within its time-out, and the write completes. Otherwise the write ends
with ``err``, the mirror keeps the entry that it had, and the write-back puts
that value back. Note that a register with no entry keeps the mix, because
the mirror has nothing to write back. You must write it again after the
``err``, as after any failed write.

Mirrored blocks
~~~~~~~~~~~~~~~

Each word address of the mirrored blocks has one entry in a 512 x 36 EBR.
An entry holds a valid bit and the 32 data bits of the last write. The EBR
is written only from ``clk_sys`` flops that ``rst_sys`` clears at once, and it
has no reset, so its contents outlive ``rst_sys`` and a PLL_S unlock. The
bitstream loads it with zeros, so no entry is valid after configuration.

.. list-table:: Entry of each mirrored address
   :header-rows: 1

   * - Addresses
     - Block
     - Entry
   * - 0x1000 to 0x13FF
     - stations 0 to 3, every offset (rate tracker, FM, combiner,
       upconverter)
     - address bits [9:2], 0 to 255
   * - 0x0300 to 0x037F
     - stream scheduler
     - 256 + address bits [6:2], 256 to 287
   * - 0x0400 to 0x04FF
     - sideband numerology
     - 320 + address bits [7:2], 320 to 383

Accesses to 0x0380 to 0x03FF are answered by the register bridge and never
reach the mirror. The mirror only ever sees aligned addresses of these blocks,
because the fabric answers every other address itself.

Every writable register of a mirrored block must hold state. Writing the value
that a register already holds must change nothing, and the value kept must
depend only on the written word (a fixed clamp is allowed). Commands,
clear-on-write bits and registers whose write starts an action must not be
placed in these blocks, because the mirror writes every recorded value again
after each reset, in entry order and not in the order of the host's writes.
Every block of the image keeps this rule. The mirror does not need to know
the registers of a block, so the rate-tracker and delay-line registers at
station offsets 0x00 to 0x3F are mirrored as soon as their block answers.

Recording
~~~~~~~~~

While the mirror is idle, it passes each host access to the crossing and
returns the crossing's answer one cycle later. A write is recorded before it
goes out. In the cycle that it passes the write on, the mirror reads the
entry, and in the next cycle it keeps the old entry and writes the new one,
valid and with the data as written. If the crossing ends the write with
``err`` (a read-only register, an unlisted offset, or a time-out because
``clk_bb`` stayed in reset or stopped), the mirror writes the old entry back
before it answers. The crossing sends an access again that a short ``clk_bb``
reset cut, and such a write then ends without ``err`` and stays recorded.
Reads change nothing.

The register applies its own clamp again when the value is written back, so
the read-back value after a reset equals the one before it.

A write that ``rst_sys`` cuts before its answer keeps its new entry, and the
write-back after the reset writes it, so the write is complete afterwards
whether or not it had reached the register. The model of the protocol found
that recording at the answer instead leaves such a write in the register but
not in the mirror, and a later ``clk_bb`` reset then loses it (see the
protocol model below).

To return a register to its reset value, write the reset value. No command
clears an entry.

Write-back
~~~~~~~~~~

The mirror writes the recorded values back over the crossing in three steps.

#. It writes 1 to 0x03F8. ``cfg_commit`` sets its ``open`` flag.
#. It writes each valid entry, in entry order, to its address.
#. It writes 1 to 0x03FC. ``cfg_commit`` sets ``cfg_loaded`` if ``open`` is
   still set and ends the write without ``err``. Otherwise it ends the write
   with ``err``.

``rst_bb`` clears ``open`` and ``cfg_loaded``. A ``clk_bb`` reset anywhere in
the write-back therefore makes the last step fail, and the mirror starts again
from the first step. A reset too short to be seen on ``clk_sys`` cannot slip
through, because the flag and not the reset is checked. The host cannot reach
0x03F8 and 0x03FC, because the bridge answers that range itself.

The mirror starts a write-back in these cases:

* in the first cycle after ``rst_sys`` ends,
* when it is idle and ``cfg_loaded``, taken to ``clk_sys`` through a two-flop
  synchronizer, is low,
* when the last step ends with ``err``.

A first step that ends with ``err`` means that ``clk_bb`` is stopped or in
reset. The mirror then waits 32 cycles and tries again. An entry whose write
ends with ``err`` is skipped, and the last step decides whether the pass
counts. After a successful last step the mirror waits until it sees
``cfg_loaded`` high, or 16 cycles, before it is idle again, so that a flag
still on its way through the synchronizer does not start another pass.

The mirror reads one entry a cycle and spends about 17 cycles on each valid
entry and on each of the two flag writes, most of them in the crossing. A
pass therefore takes 384 cycles plus 17 for each of these writes. The unit
bench of commit 37ecb22, with ``clk_sys`` at 100 MHz and ``clk_bb`` at
61.44 MHz, measured 422 cycles for an empty mirror and 1,270 cycles for 50
valid entries, each counted from the end of a ``clk_sys`` reset until the
mirror is idle (run record 2026-12-27-mirror-pass-figures). The 17 cycles are
the difference between these two passes, divided by 50. The mirrored blocks
hold 91 writable words: 17 per station (three of the rate tracker and delay
line, seven FM with the two subcarrier registers, five combiner and two
upconverter words), two in the scheduler and 21 in the numerology block. A
pass over all of them takes about 1,965 ``clk_sys`` cycles (19.7 us). The
rate-tracker block answers a write to any aligned offset from 0x00 to 0x3C
without ``err``, so a host that writes its read-only offsets adds entries,
up to 143 in all, and the pass then takes about 2,849 cycles (28.5 us).
These two figures are derived from the cycles per write and were not
measured, because the bench writes neither the subcarrier registers nor more
than 50 entries. After a ``clk_bb`` reset the pass starts at
the next first step, which comes at most ``TIMEOUT`` (200) plus 32 cycles
after the release, because a first step sent while ``clk_bb`` is in reset
ends by time-out and the mirror waits 32 cycles before it tries again.

Host accesses during a write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the start of a write-back until the mirror is idle again, and while the
mirror sees ``cfg_loaded`` low, a host access to a mirrored block ends with
``err`` in the cycle after the fabric takes it. The access does not reach
the crossing and is not recorded, so a host write during the write-back
neither runs nor comes back later. The host sees status 1 and sends it again.
Because the answer comes at once, the fabric's time-out of 256 cycles always
holds. A write-back that is due starts ahead of a host access in the same
cycle.

Start hold
~~~~~~~~~~

While ``cfg_loaded`` is low, the time base sees no PPS edge and no free-run
enable, so it stays in search and cannot start. Its reset, and that of the
time registers, is ``rst_bb`` as before, so a label or a re-arm written on
``clk_sys`` while ``clk_bb`` was down still reaches the time base when
``clk_bb`` returns. Once the flag is set, the time base qualifies the PPS as
after any reset, and the datapath starts at a later qualified second with the
whole configuration in place. An edge that falls in the write-back (at most
about 31 us after the release) is not seen, which can move the start by one
second but never changes the latency. The units behind the time base only
start on ``time_start``, so they need no hold of their own.

The hold is lifted in two cases:

* While ``rst_sys`` is asserted, as ``cfg_commit`` sees it through a
  two-flop synchronizer on ``clk_bb``, once ``cfg_loaded`` has been set at
  least once since configuration. No write-back can come before ``clk_sys``
  returns, and the registers already hold the host's values, so the time base
  searches and starts with them. This keeps the station on the air when the
  oscillator has stopped and a reference glitch then resets ``clk_bb``. The
  flag that remembers the first ``cfg_loaded`` is a flop without a reset, so
  an oscillator that is dead at power-up does not start the time base on
  reset values, which would then refuse the host's label.
* While ``time_running`` is high. The hold only delays a start, so a station
  that started while ``rst_sys`` was asserted keeps its flywheel when
  ``clk_sys`` returns and the write-back runs.

``cfg_commit`` gives ``cfg_ready``, which is ``cfg_loaded``, or the
synchronized ``rst_sys`` once a configuration has been loaded. The top level
masks the PPS edge and the free-run enable with ``cfg_ready`` or
``time_running``.

After a ``clk_bb`` reset with ``clk_sys`` stopped, the keeper on ``clk_sys``
cannot label the first PPS edge, and its last copy on ``clk_bb`` is dropped.
The time base then takes the label from its own second count, which it keeps
through ``rst_bb`` (station time section), so station time resumes with the
right second after a glitch shorter than half a second. The DACs stay out of
reset while ``rst_sys`` is asserted (clocking section), so the carrier
reaches the air.

Resets
~~~~~~

.. list-table:: Configuration after each reset
   :header-rows: 1

   * - Event
     - ``clk_bb`` registers
     - Mirror
   * - ``rst_bb`` alone (DOMAIN_HOLD bit 0, PLL_R unlock, reference loss)
     - Keep their values. The write-back writes the same values again, and
       puts back the entry of a register whose write the reset cut and that
       then ended with ``err``. The time base starts only after it.
     - Kept. The write-back starts when ``cfg_loaded`` is seen low.
   * - ``rst_sys`` alone (DOMAIN_HOLD bit 1, PLL_S unlock)
     - Keep running, and the DACs stay out of reset. The write-back after
       the release writes the same values again, and completes a write that
       the reset cut, which then takes effect on the air.
     - Entries kept, state restarts. A write that the reset cut before its
       answer is already recorded, and the write-back completes it. The host
       gets no reply to that write.
   * - ``rst_bb`` while ``rst_sys`` is asserted (the oscillator stopped, then
       the reference glitched, or both PLLs unlocked)
     - Keep their values. The time base starts with them at the next
       qualified second without waiting for the write-back. The station is
       on the air with its frequency, levels and numerology. Its audio is
       muted, because the delay line has no SRAM and the scheduler no
       packets, and its sidebands ramp off.
     - Kept. The write-back starts once ``rst_sys`` ends and writes the
       entries while the station is on the air. Each equals its register,
       except for a write that the oscillator stop cut (recorded, perhaps not
       written) and a write that ended with ``err`` after it had been written.
       Such a register, a frequency or a gain for example, takes its entry on
       the air when ``clk_sys`` returns.
   * - Configuration of the device
     - Reset values.
     - Empty. The first write-back only sets ``cfg_loaded``.

When ``clk_sys`` returns after the last case, the streams come back as after
a loss of both streams, and the delay line plays audio again once its reads
have passed the periods that it could not write.

The mirror covers the ``clk_bb`` blocks only. The host-written settings of
the ``clk_sys`` blocks (the port addresses at 0x0200 to 0x020C and 0x0280 to
0x028C, and the free-run setting at 0x0100) need no mirror, because their
flops have no reset. They take their reset values when the device is
configured and keep the last write through ``rst_sys`` and a PLL_S unlock.
Their clock enable comes only from a bus write, and every bus master on
``clk_sys`` is held by ``rst_sys``, so a slow or stopped ``clk_sys`` cannot
change them. A write that the unlock cuts is not answered and can leave a mix
of old and new bits, and you must then write it again, as after any
unanswered request.

.. list-table:: First access after each reset ends
   :header-rows: 1

   * - Reset
     - Access to a mirrored block in the first cycle after the release
   * - ``rst_sys``
     - Ends with ``err`` in the next cycle, because the write-back starts in
       that cycle. The bridge drops every host request for its quiet time, so
       only a master below the bridge can make it.
   * - ``rst_bb``
     - Ends with ``err`` in the next cycle if the mirror has seen
       ``cfg_loaded`` fall or is writing back. An access that the mirror
       passed on in the two or three cycles before it saw the flag fall waits
       in the crossing. If the reset ends within the crossing's time-out, it
       then runs on the kept registers, so a read returns the value written
       before the reset, a write is recorded, and the write-back that follows
       writes it again with the rest. Otherwise it ends with ``err`` and a
       write is not recorded.
   * - ``rst_bb`` while ``rst_sys`` is asserted
     - No access reaches the block before ``rst_sys`` ends, and the first one
       after it is as in the ``rst_sys`` row. Reads after the write-back
       return the values written before the resets.
   * - Either, after the write-back
     - Runs normally.

Protocol model
~~~~~~~~~~~~~~

``murphi/config.m`` models the mirror, the crossing with one access at a time,
the flags of ``cfg_commit`` and the host, and ``make model`` runs it. A
``clk_bb`` reset may come at any point. It clears both flags and keeps the
registers, including a write that the far half has already taken. A reset
may also tear a write that is about to land, which leaves any value in a
register whose old and new values differ. An access in the crossing is
either sent again after the release or ends with ``err`` by time-out, as the
crossing does. A ``clk_sys`` reset drops the
access in the crossing and the host's answer, and the mirror and the host
then stay stopped until a separate release, so a ``clk_bb`` reset can come
while ``clk_sys`` is held. The synchronizer of ``cfg_loaded`` is a variable
that follows the flag at any later step.

The model checks four properties.

* When ``cfg_commit`` sets ``cfg_loaded``, every register equals its entry.
* When the mirror is idle with nothing in flight, every register equals its
  entry.
* Every entry equals the last write that the host saw succeed, unless a
  ``clk_sys`` reset cut a later write to it.
* While ``clk_sys`` is held and ``clk_bb`` runs, which is when the time base
  may start without a write-back, every register equals its entry, unless a
  ``clk_sys`` reset cut the last write to it.

Each property allows one exception, a register whose write ended with
``err`` after the far half had written or torn it. A write-back puts the old
entry back, so the first two properties only allow it for a register with no
entry, and the last one allows it until the write-back after ``rst_sys``
has run. The model also checks that the write-back always completes and that
no state is stuck. It runs with two registers, two values, three host
writes, two ``clk_bb`` resets and one ``clk_sys`` reset, and again with three
registers, four writes and two resets of each domain. The larger run had
three ``clk_bb`` resets before the torn write was added, and it no longer
finished in five minutes with them, so the third was dropped. A copy in which the ``clk_bb``
reset clears the registers, as before this change, must fail the last
property (configuration ``config_reset_clears``). The figures are in run
record 2026-12-22-c2-config-kept.

It leaves out the cycle timing, the EBR read latency, reads and the time
base. The settle limit is modelled as ending a settle only after a reset has
cleared the flag, because 16 cycles outlast the synchronizer.

Crossings and resources
~~~~~~~~~~~~~~~~~~~~~~~

Two single-bit crossings belong to the mirror. ``cfg_loaded`` leaves a
``clk_bb`` flop and enters ``clk_sys`` through ``sync_bit``, and ``rst_sys``
leaves the last flop of its reset synchronizer and enters ``clk_bb`` through
a ``sync_bit`` in ``cfg_commit`` and another in ``time_regs``. The crossing
check knows them by their stage name. Every other signal of the mirror stays in its own domain and
uses the existing register crossing.

The mirror takes one DP16KD and a small state machine, which the
out-of-context run of ``cfg_mirror`` measures (run record
2026-12-21-cfg-ooc).

The far half of the crossing drives ``bbr_we``, ``bbr_addr`` and
``bbr_wdata`` from flops without a reset. Only ``bbr_req`` is cleared when
the crossing resets, so a ``clk_sys`` reset that meets the last cycle of a
write-back write leaves the write whole or absent and never writes a cleared
address or data.

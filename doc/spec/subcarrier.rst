Auxiliary subcarrier
--------------------

Release 1.1 adds one analog subcarrier to the composite of each station, for
example an SCA on 67 kHz or 92 kHz that the studio has already modulated. The
host sends it as complex baseband at 48 kS/s on station time, the scheduler
buffers it in 8 slots per station and presents one complex sample per audio
period with the audio, and the FM unit interpolates it by 5, shifts it to its
centre frequency with its own NCO and adds the real part, scaled by
``AUX_LEVEL``, into the composite. Pins, clocks and the rest of the station
path are those of release 1.0. With ``AUX_LEVEL`` at 0 and no subcarrier
stream, every DAC word is the same as in release 1.0.

Band and host traffic
~~~~~~~~~~~~~~~~~~~~~

The subcarrier occupies fc - B to fc + B, where fc is the centre frequency
set by ``AUX_FREQ`` and B is the one-sided band of the host's baseband
signal. You must keep

    fc - B >= 60 kHz  and  fc + B <= 100 kHz.

The lower edge keeps the subcarrier clear of RDS (57 kHz +- 2.4 kHz). The
upper edge keeps it inside the passband of the interpolator by 4 (0 to
100 kHz), whose stopband begins at 140 kHz, so the image at 240 - (fc + B)
falls in the stopband and not in the primary digital sidebands, which begin
at 129.4 kHz. ``AUX_FREQ`` is clamped to 60 kHz to 100 kHz, and B is the
host's to keep. The interpolator by 5 passes 0 to 15 kHz, so B is at most
15 kHz, and at 67 kHz the band rule gives B <= 7 kHz. The magnitude of a
baseband sample I + jQ must stay at or below 0.99. The interpolator by 5 has
a passband gain of up to 1.0017 (+0.015 dB), so a magnitude of 1.0 would
saturate vI and vQ. The limit holds only for a signal filtered to B. The taps
of each phase of h add up to 1.0, but their magnitudes add up to 1.90 to
2.00, so a signal that changes sign from one sample to the next can reach
the vI clamp even within 0.99.

One subcarrier packet of 126 words carries 2.5 ms. After the 20-byte
host-link header, which the 86 bytes of framing already count, it holds 121
words, so a station sends 400 packets a second of 484 + 86 bytes, 1.824 Mb/s.
With the 10.16 Mb/s of a station at 640 carriers (host link under sizes and
margins), a station needs 11.98 Mb/s and four stations 47.9 Mb/s, 4.79 % of
one gigabit port, inside the 5 % that the requirements allow. A real composite-rate stream at
240 kS/s would have cost about 4 Mb/s a station and taken four stations to
about 5.7 %.

Packet and judgement
~~~~~~~~~~~~~~~~~~~~

Subcarrier packet p (type 6) carries samples 120p to 120p + 119 of the
station's 48 kHz grid, where grid sample b has presentation time 1,280b in
absolute ticks N = S x ``TICKS_PER_SECOND`` + T. The presentation time of the
packet is therefore 153,600p, split into seconds and ticks, and w5 carries p
modulo 2^32. With the short second of the simulations (655,360 ticks) a
packet can start in one second and end in the next, and w5 is what names it.
The packet format is in the host link.

The router passes type 6 to the stream FIFO like the other stream types. The
scheduler judges it by the judgement order of the stream scheduler, with
these changes:

.. list-table:: Judgement of subcarrier packets
   :header-rows: 1

   * - Rule
     - Subcarrier packet
   * - unknown
     - the rule becomes "type not 1, 2, 3 or 6", with station and w1 as before
   * - malformed
     - length field not equal to the descriptor count or not 126, ticks field
       at or beyond ``TICKS_PER_SECOND``, or cut short (below)
   * - late
     - lead below 2,048 ticks, the time base not running, or (p - q) mod
       2^32 at 2^31 or above or equal to 0
   * - early
     - lead above 1,024,000 ticks (6.67 packets), or (p - q) mod 2^32 from
       8 to 2^31 - 1
   * - duplicate
     - slot p mod 8 holds packet p, complete or being written
   * - accepted
     - anything else, and the packet claims slot p mod 8

The lead is taken from the stamp, as for carriers, and the slot from w5. Here
p is w5 and q is the packet that the reader of the station is in at the
judgement. The cycle of the judgement is given in the stream scheduler
section. The stamp and w5 are not compared with each other, but each must be
inside the window, so a packet whose w5 disagrees with its stamp can never
land in the slot being read or in one that is due sooner. Such a packet plays
when the reader reaches packet w5.

A subcarrier packet that is cut short after it was accepted counts in
``AUX_ACCEPTED`` and in ``AUX_MALFORMED``, as every accepted packet that is
cut counts twice (stream scheduler, packet judgement). A subcarrier packet
that is judged late, early or a duplicate and then cut counts in the counter
of its verdict and in ``AUX_MALFORMED``. A packet cut before its header is
complete was never judged, so it counts only in ``MALFORMED``, whatever its
type. The case ``aux_verdicts`` of ``make test-sched`` checks the accepted
packet that is cut. The other two outcomes are read from the RTL and the
cycle model, and no case checks them.

The windows follow from the slots. The reader takes each packet in the audio
period before its first sample (reader below), so the deadline of packet p
is tick 153,600p - 1,024, when the reader looks at its slot. A packet that
passes the late limit is judged at least 2,048 ticks before its presentation
time and written within about 130 cycles, so it is complete 894 ticks or
more before its deadline. Packet p shares its slot with packet p - 8, whose
last sample is read at tick 153,600(p - 7) - 2,304. Packet p may therefore
be written only after that tick, which is a lead of at most 7 x 153,600 +
2,304 = 1,077,504 ticks. The reach of 1,024,000 ticks, the same as for audio,
leaves 53,504 ticks (0.87 ms) of margin. With the arrival window of 2 ms to
8 ms (122,880 to 491,520 ticks), packet p can arrive while packet p - 4 is
still being read, which is why four slots would not do.

Buffer
~~~~~~

Each station has 1,024 words of 32 bits in two EBR, used as 8 slots of 128
words. Sample k of packet p goes to word 128 (p mod 8) + k, with I in bits
[31:16] and Q in bits [15:0] as on the wire. Each slot keeps the full 32-bit
packet number of the packet that claimed it and its state (empty, writing,
complete). The first copy of a packet wins on either port, and a second copy
is counted as a duplicate. A packet cut short releases its claim and leaves
the slot empty. The state "writing" lasts only while the packet's own words
arrive, because the scheduler takes one packet at a time from the stream
FIFO, and a packet that is cut or dropped leaves its slot empty or in an old
epoch. A copy therefore always meets its first copy complete, and the
duplicate rule "complete or being written" is met only as "complete".

Reader
~~~~~~

The reader of each station keeps a grid position, packet q and sample k, a
flag that says whether packet q was found complete, the last good sample and
a gain step g from 0 to 48. In audio period a it presents grid sample
b = a + 1, the same rule by which the audio reader presents a sample with an
aligned stamp. At the start the
position is seeded from the start tick N0 = S0 x ``TICKS_PER_SECOND``:

    b0 = N0 / 1280 + 1,  q = floor(b0 / 120) mod 2^32,  k = b0 mod 120.

Once per audio period, at N mod 1280 = 256, together with the audio reader,
it does the following.

1. At k = 0 it looks up slot q mod 8. The packet is good when the slot holds
   packet q and is complete. A packet that is not good while the station is
   not lost and the reader is armed (below) is counted in ``AUX_EMPTY``.
2. If the packet is good and the station is not lost, it reads sample k,
   keeps it as the last good sample and raises g by one up to 48. Otherwise
   it lowers g by one down to 0.
3. Each part of the last good sample becomes floor(x G(g) / 2^16), with
   G(g) = floor((65,536 g + 24) / 48) as for the audio, and is presented at
   N mod 1280 = 640 with the audio.
4. It moves on to sample k + 1, or to sample 0 of packet q + 1 after sample
   119.

The grid position never waits or skips, because the subcarrier has no rate
tracker and its grid is station time. An empty slot ramps the subcarrier to
zero over 48 samples (1 ms) from the last good sample, and the next good
packet ramps it back up over 48 samples.

The reader is armed by a subcarrier packet accepted while the station is
not lost. It is disarmed when the station enters the lost state, while the
time base is stopped, and when no subcarrier packet has been accepted or
taken as a duplicate for longer than ``STALL_TIME``, counted in whole
milliseconds like the silence of a port. Leaving the lost state does not arm
it, and neither does a packet accepted while the station is lost. After a
start or a return the reader is therefore armed by the first subcarrier
packet accepted after the station has left the lost state. Arming only
gates ``AUX_EMPTY`` and ``STATUS`` bit 4, so a station that carries no
subcarrier counts nothing and shows no concealment, and the output ramps the
same way armed or not.

Lost state and stall time
~~~~~~~~~~~~~~~~~~~~~~~~~

Subcarrier packets do not count as port activity and do not end the lost
state. Only audio, carrier and RDS packets do, as before. A studio whose
audio and carriers stop while its subcarrier encoder keeps sending therefore
goes lost after the stall time, and a subcarrier packet cannot end the lost
state that the next cycle would enter again.

Entering the lost state clears the subcarrier slots with the audio and
carrier slots, and it clears the reader's flag of the packet in play, so the
rest of that packet is taken as missing even if the station leaves the lost
state before the packet ends. While the station is lost, the reader reads
no sample and ramps the subcarrier down, so it is muted with the audio, and
``AUX_EMPTY`` does not count. Step 1 still looks up each packet at its first
sample.
Subcarrier packets are still judged and stored while the station is lost, so
a packet that was complete at its first sample plays its remaining samples
once the station has left the lost state, and the subcarrier resumes in
mid-packet. The case ``aux_lost`` of the scheduler specification bench
checks this, and the unit case of the same name compares it with the cycle
model.

The audio anchor of a station is dropped when audio alone has been silent for
the stall time while other packets kept the station out of the lost state
(stream scheduler, audio placement). Without that rule, a studio whose audio
stops for more than 16 packets while its carriers or subcarrier keep flowing
would have its first audio packet back judged malformed, and its audio would
never return.

Alignment on air
~~~~~~~~~~~~~~~~

The subcarrier has no rate tracker and no diversity delay. Its grid sample b
is presented in audio period b - 1, and the FM unit takes it at tick 1,280 b,
which is its own stamp. The audio of the image is taken at its stamp plus
``RT_TARGET_DELAY`` + 1,280 ``DLY_DELAY`` + 640 ticks (rate tracker and delay
line). If you need the subcarrier aligned with the analog audio, add that
offset to its stamps. The path from the stamp to the DAC pins is in the clock
and reset plan (output latency). For the same reason the subcarrier ramps down
as soon as the station enters the lost state, and the muted audio follows a
diversity delay later.

Composite
~~~~~~~~~

The FM unit takes the reader's I and Q with the audio, in the period in which
they are presented, and converts them to Q1.17 by a left shift of two bits.
They go through the interpolator by 5 of the audio with the same filter h:

    vI[c] = sat18(rnd(sum over i = 0..47 of h[5i + j] I[a - 1 - i], 17))

and vQ[c] the same with Q. Samples before the start are zero.

The NCO phase of composite sample c is

    theta(c) = c x F(c) mod 2^32,

where c is the absolute composite index floor(N / 256) and F(c) is
``AUX_FREQ`` as sampled for sample c. The phase is a function of c alone,
so a restart at any second lands on the phase that an uninterrupted run has,
and a new frequency takes effect with the phase that it would have had from
the epoch. The cosine and sine of theta are those of the modulator, with phi
= theta[31:12] and the quadrant folding and first-order correction of the
modulator section, but without the carrier amplitude: cA = Iu(phi) and
sA = Qu(phi).

With A the value of ``AUX_LEVEL``:

.. list-table:: Subcarrier arithmetic, in order
   :header-rows: 1

   * - Step
     - Value
   * - real part of the mix
     - t6 = sat18(rnd(vI x cA, 17) - rnd(vQ x sA, 17))
   * - subcarrier deviation
     - t7 = rnd(t6 x A, 16)
   * - composite
     - comp[c] = sat18(t2 + t3 + t5 + t7)

With A = 0, t7 is 0 and comp[c] is that of release 1.0 bit for bit.

``AUX_LEVEL`` and ``AUX_FREQ`` are sampled with the other composite fields,
at tick 256c, and apply to the same composite sample as they do. A write
therefore takes effect from the first whole composite sample after it reaches
the station block, and that sample leaves the DAC after the fixed pipeline
delay of the station. A write to both registers takes effect in the order in
which the writes reach the block, one composite sample apart at most.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

``AUX_LEVEL`` counts in the unit of the other level registers (120 kHz /
65,536). Writes above 0x1000 (7.5 kHz, 10 % injection) read back as 0x1000.
The FCC rule on modulation levels (47 CFR 73.1570(b)(2)) lets the total
peak rise by 0.5 % for each 1 % of subcarrier injection, up to 110 %. With
the subcarrier at 10 % and RDS at 4 %, the peak may reach 107 %, which is
80.25 kHz. The default levels add up to 75.0 kHz without the subcarrier, so
when you turn the subcarrier on at 0x1000 you must lower ``FM_DEVIATION``
from 0x8B33 (65.25 kHz) to 0x8667 (63.0 kHz) or below. In general, lower
the audio deviation by the subcarrier's deviation less half its injection
allowance. ``AUX_FREQ`` is the NCO step, fc x 2^32 / 240,000, so one step is
55.9 uHz. Writes below 0x40000000 read back as 0x40000000 (60 kHz) and
writes above 0x6AAAAAAA read back as 0x6AAAAAAA (99.99999 kHz). Both are in
the station's FM block, so the configuration mirror records them and writes
them back after a ``clk_bb`` reset, and both are flops without a reset that
keep their last write through ``rst_bb`` like every other host-written
``clk_bb`` setting. A reset that meets a write can leave a register with a
mix of old and new bits (configuration mirror section), so the FM unit
applies both clamps again where it uses the values.

.. list-table:: Subcarrier registers
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Meaning
   * - 0x1058 + 0x100 s
     - ``AUX_LEVEL``
     - 0
     - [15:0] subcarrier deviation at full-scale magnitude, clamped to 0x1000
   * - 0x105C + 0x100 s
     - ``AUX_FREQ``
     - 0x47777777
     - [31:0] centre frequency (0x47777777 is 67 kHz), clamped to
       0x40000000 to 0x6AAAAAAA
   * - 0x0340
     - ``AUX_ACCEPTED``
     - 0
     - subcarrier packets accepted
   * - 0x0344
     - ``AUX_LATE``
     - 0
     - subcarrier packets dropped as late
   * - 0x0348
     - ``AUX_EARLY``
     - 0
     - subcarrier packets dropped as early
   * - 0x034C
     - ``AUX_DUPLICATE``
     - 0
     - copies of a subcarrier packet already taken
   * - 0x0350
     - ``AUX_MALFORMED``
     - 0
     - subcarrier packets with a bad length or end
   * - 0x0354
     - ``AUX_EMPTY``
     - 0
     - subcarrier packets not complete at their deadline while the station
       was not lost

The counters count up, wrap at 16 bits and clear with ``rst_bb``, like the
other scheduler counters, and a subcarrier packet counts only in them. A
packet that fails the unknown rule is counted in ``UNKNOWN``, because its
type cannot be trusted. ``STATUS`` gains bit 4 of each station byte, high
while the subcarrier reader is armed and plays a packet that was missing at
its deadline.

Resets and start
~~~~~~~~~~~~~~~~

``rst_bb`` clears the subcarrier slots, the reader and the counters.
``time_start`` seeds the reader from N0 with g = 0 and no good sample, and
seeds the composite index of the FM unit from c0 = S0 x CPS. ``AUX_LEVEL``
and ``AUX_FREQ`` keep their last write through ``rst_bb`` and are written
back by the configuration mirror, so a station restarts with its subcarrier
without a host write, on the NCO phase of an uninterrupted run. A
``clk_sys`` reset alone does not reach the scheduler or the FM unit.

The first packet after a start, q0, is never accepted, because the reader is
already in it and (p - q) is 0. The late rule keeps every packet out of the
slot being read, and this is the same rule at the start. The reader
therefore presents zero for the first 120 - k0 grid samples after the start
and finds its first packet at sample 0 of q0 + 1. Because
``TICKS_PER_SECOND`` / 1,280 = 48,000 is a multiple of 120 in the image, k0
is always 1 there, and 119 samples (2.48 ms) are silent. With the short
second, k0 = (32 S0 + 1) mod 120. The look-up of q0 at its sample 0 falls
before the start, so ``AUX_EMPTY`` does not count it. ``STATUS`` bit 4 reads
1 from the packet that arms the reader, which comes after the station has
left the lost state, until sample 0 of q0 + 1 finds that packet complete,
because no packet in play is good before then. The scheduler unit bench
compares bit 4 with the cycle model in every cycle, and its cases
``aux_ports`` and ``aux_restart`` start the stream past q0, but no case reads
``STATUS`` in this time against an expected value.

Sizes
~~~~~

.. list-table:: Expected growth per unit
   :header-rows: 1

   * - Unit
     - LUT
     - EBR
     - MULT18X18D
     - Reason
   * - Router (each port)
     - a few dozen
     - 0
     - 0
     - type 6 in the payload check and the stream decision
   * - Scheduler and bridge
     - about 300
     - 8
     - 0
     - judgement of type 6, slot table of 8 x 33 bits per station, reader
       position and seed, gain of I and Q, six counters
   * - FM unit (each station)
     - about 250
     - 0
     - 0 or 1
     - I and Q history in the audio history EBR, 96 more products on the
       interpolator multiplier (198 of 256 cycles), 5 more on the composite
       multiplier, the phase product and a second sine lookup
   * - Station registers (each station)
     - about 60
     - 0
     - 0
     - two registers with their clamps
   * - Configuration mirror
     - 0
     - 0
     - 0
     - the mirror has an entry for every word address of the station blocks,
       so only the write-back grows, from 83 to 91 words

The buffer depth is 8 slots x 128 words x 32 bits x 4 stations, 131,072 bits,
which is 8 EBR of 18,432 bits (two per station at 1,024 x 18 bits each). The
scheduler and bridge grow from 36 to 44 EBR, by 22 %. That is more than the
tenth that the requirements give for the growth of a unit, because the slot
count follows from the arrival window and the playout (packet p arrives while
p - 4 plays), and a slot of 120 complex samples needs 120 words. The LUTs of
every unit touched are expected to grow by less than a tenth. The image takes
126 + 8 = 134 of 208 EBR. The table above is the estimate made before the RTL.
The FM unit as built takes four more products on its composite multiplier, not
five (FM composite and modulator, resources). The measured growth is in the
resources section of each unit: out of context the FM unit grew from 2,993 to
3,499 packed logic cells (17 %) with its subcarrier cosine, sine and mix on
the modulator's rotator instead of a second lookup, and ``sched_top`` from
2,961 to 3,889 LUT (31 %) and from 28 to 36 EBR. Both exceed the tenth, which
stands as a known issue. The growth of every unit in the synthesized image is
given under Growth in release 1.1 of Sizes and margins, where the station
registers are over the tenth as well.

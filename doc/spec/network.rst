Ethernet ports and packet router
--------------------------------

Each of the two RGMII ports has its own receive framing, receive frame FIFO,
transmit frame FIFO and transmit framing, and the two ports share one packet
router and one reply framer in ``clk_sys``. A frame is received byte by byte in
its port's receive clock, checked for its FCS and committed to the frame FIFO
only when it is good. The router reads committed frames in ``clk_sys``, checks
the Ethernet, IPv4 and UDP headers and hands stream packets to the stream
scheduler through a dual-clock FIFO into ``clk_bb`` and register requests to
the register bridge. Replies from the bridge and ARP answers are built into
the transmit frame FIFO of their port and leave in ``clk_tx``. The packet
formats, the port registers and the word streams are in the interface
document, and the host traffic is derived under Sizes and margins.

.. list-table:: Units in rtl/net
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``net_rgmii_rx``
     - ``rxc_<p>``
     - IDDRX1F cells and a byte register with valid and error
   * - ``net_rx_mac``
     - ``rxc_<p>``
     - preamble, SFD, FCS and length checks, frame writer
   * - ``net_frame_fifo``
     - two
     - dual-clock frame FIFO that commits or rewinds whole frames
   * - ``net_router``
     - ``clk_sys``
     - header checks, ARP requests, stream and request outputs, counter events
   * - ``net_tx_framer``
     - ``clk_sys``
     - Ethernet, IPv4 and UDP headers of replies, ARP replies
   * - ``net_tx_mac``
     - ``clk_tx``
     - preamble, padding, FCS and inter-frame gap
   * - ``net_rgmii_tx``
     - ``clk_tx``, ``clk_tx90``
     - ODDRX1F cells for data, control and the forwarded clock
   * - ``net_regs``
     - ``clk_sys``
     - port registers and counters
   * - ``net_port``, ``net_core``, ``net_top``
     -
     - one port, both ports with the router and framer, and the pin cells

Receive path
~~~~~~~~~~~~

``net_rgmii_rx`` registers one byte per ``rxc`` cycle, with RX_DV as valid and
RX_DV xor RX_ER as error. ``net_rx_mac`` skips any number of 0x55 bytes and
starts a frame at 0xD5. From the SFD on it counts the bytes, runs CRC-32 over
them and packs them into big-endian 32-bit words behind two zero pad bytes, so
that the IPv4 header starts on a word boundary. A good frame leaves a CRC
register of 0xDEBB20E3 after its FCS.

The first word of every frame in the FIFO is written last. It is reserved at
the SFD and filled in when the frame has ended, so the router learns the
length of a frame before its data.

.. list-table:: First word of a frame in the receive FIFO
   :header-rows: 1

   * - Bits
     - Content
   * - [10:0]
     - bytes from the destination address through the FCS
   * - [14:12]
     - status: 0 good, 1 bad FCS, 2 runt, 3 long, 4 receive error
   * - others
     - zero

A good frame is committed whole. A frame that fails a receive check is cut
back to its first word, which is kept as a one-word record with its status,
so the router counts it in ``clk_sys``. A fragment that ends before its SFD
gets a record of its own. Only a frame that finds no room, or finds the FIFO
in reset, leaves nothing behind and is counted in ``RX_OVERFLOW`` in the
receive clock. Bytes beyond 1,518 are not written.

The receive FIFO holds 2,048 words of 32 bits (8,192 bytes) in four DP16KD,
which are the 9 KB of EBR in the plan with four bits of each word unused. A
frame of 1,518 bytes takes 381 words, so five of them fit. At line rate the
FIFO fills in 2,044 / 31.25 M words/s = 65 us, which is how long the router
may be held up before frames are lost.

The writer reports room only while at least four words are free, because the
flag comes from a register one cycle behind the fill pointer and the writer
registers its write one cycle after looking. A commit moves the frame end, and
the Gray pointer that the reader sees follows it one step per write clock so
that it never changes by more than one bit. The reader sees a frame 2 to 3
read clocks after each of its words is shown, and words are shown faster than
the router reads them.

Each word leaves the receive FIFO through a fabric register behind the EBR
output, which the FIFO fills whenever it is empty or being read, so the
reader still takes a word every cycle. The router's output-word multiplexer
then starts from a flip-flop instead of the EBR clock-to-output of about
4.3 ns, which had set the out-of-context ``clk_sys`` limit. The register adds
one ``clk_sys`` cycle to every frame. The transmit FIFO has no such register.

Packet router
~~~~~~~~~~~~~

The router takes one frame at a time and alternates between the ports when
both have frames waiting. It holds each word for one cycle before checking it,
because the FIFO data come straight from the EBR output. The header checks run
word by word on words 1 to 12 of the frame, the IPv4 checksum is folded over
two cycles, and the router decides one cycle after word 12. It then sends the
descriptor and the payload at one word per cycle and skips the rest of the
frame, which holds any Ethernet padding and the FCS.

A frame of n FIFO words keeps the router busy for about n + 6 ``clk_sys``
cycles. A 1,518-byte frame therefore takes 3.9 us of router time against
12.3 us on the wire, and a 64-byte frame 0.23 us against 0.67 us, so the router
keeps up with both ports at line rate as long as its outputs are ready. The
host traffic of Sizes and margins loads the router to well under 1 %.

The router takes a snapshot of the port's MAC address, IP address and UDP port
when it starts a frame. It writes the peer registers of the port when it
passes a register request on, and it keeps one pending ARP answer per port.

Stream packets cross into ``clk_bb`` through a 32-word ``async_fifo`` of 34
bits in distributed RAM. The scheduler can read one word per ``clk_bb`` cycle
(245.8 MB/s), which is above the combined line rate of both ports.

The router learns that the stream FIFO is in reset from ``stream_flush``. A
``clk_bb`` flop (``bb_alive``) is cleared by ``rst_bb`` and set on the first
``clk_bb`` edge after it, and a ``sync_bit`` carries it into ``clk_sys``. The
flush therefore rises and falls on ``clk_sys`` edges only. It rises on the
second ``clk_sys`` edge after ``rst_bb`` rises and falls on the second
``clk_sys`` edge after ``bb_alive`` is set, or one edge later when the first
edge falls in the synchronizer's setup window. The router registers the
flush once more (``flush_seen``) and acts on it one ``clk_sys`` edge later.
In ``FIRST`` and ``FORWARD`` it reads a register (``stream_block``) that
holds the flush of the edge before and not a request, which equals
``flush_seen`` and not ``is_request`` there because ``is_request`` changes
only on the way into ``DESCRIPTOR``, and which keeps the flush out of the
payload take logic. The network testbench checks that equality in every
cycle of its flush sweeps. The write side of the stream FIFO learns of
``rst_bb`` through its own synchronizer and lowers ``wready`` on the same
``clk_sys`` edge as the flush rises, so ``wready`` too changes on ``clk_sys``
edges only. Words that the FIFO takes before that edge are cleared with it.
While the flush is high, the router gives up any
stream packet that it was sending or about to send and counts it in
``DROP_STREAM``, and register requests pass on as usual. A packet whose last
word the stream FIFO took before ``wready`` fell is lost with the FIFO and is
not counted. ``rst_sys`` resets the router itself and needs no flush.

Transmit path
~~~~~~~~~~~~~

The reply framer serves one ARP answer or one register reply at a time and
takes ARP answers first, alternating between the ports. For a reply it reads
the descriptor, checks that the count is 5 to 368 and that the port has a
peer, and writes a length word, eleven header words and the payload into the
port's transmit FIFO. It computes the IPv4 header checksum while it writes the
first header words. The frame is committed when the word with ``last`` arrives
as the descriptor said, and rewound and counted in ``DROP_REPLY`` otherwise.
When the framer starts a frame, an ARP reply or a register reply, it copies
the port's MAC address, IP address and UDP port and builds every header word
and the checksum from that copy. A request can write these registers while
its own reply is framed, and the copy keeps that reply to one set of
addresses.

Reply words pass through a queue of 16 words in front of the framer, which
takes words whenever it has room, whatever the state of the ports. The bridge
sends the descriptor and the five header words of a reply before it runs the
first operation of the request. Without the queue, a request whose first
operation releases ``rst_tx`` (a write that clears bit 4 of DOMAIN_HOLD)
waited on its own reply, and the reply was dropped.

A reply whose port has a closed transmit FIFO waits at the head of the queue
up to 64 ``clk_sys`` cycles for it to open. That covers the first bus access
of the request and the release handshake after ``rst_tx``, so the reply to
the write that releases the hold is sent, and so is a reply offered in the
first cycle after the release. If the FIFO is still closed after 64 cycles
(``clk_tx`` in reset or without a clock), the framer takes the whole reply,
drops it and counts it in ``DROP_REPLY``, so the register bridge never waits
on a port that cannot send.

The transmit FIFO holds 1,024 words in two DP16KD. The largest reply takes
380 words, so two fit. Each entry starts with a length word whose bits [10:0]
give the number n of bytes from the destination address to the end of the
data, without the FCS, and whose other bits are zero. It is followed by
ceil((n + 2) / 4) data words, the first of which starts with two pad bytes.
The framer writes 42 bytes (an ARP answer) to 1,514 bytes (the largest
reply). ``net_tx_mac`` sends seven 0x55 bytes, the SFD, the frame from the
third byte of its first data word, zero padding up to 60 bytes, the FCS and
a gap of at least 12 byte times.

An entry whose length is below the 14 bytes of the Ethernet header has no
frame to send, and ``net_tx_mac`` drops it whole. It reads the entry's data
words at the pace of a frame, the first one 8 ``clk_tx`` cycles after the
length word, sends nothing on the wire and counts the entry in ``TX_SHORT``
of the port. The next entry follows without a gap. ``TX_SHORT`` counts in
``clk_tx``, clears with ``rst_tx`` and reaches ``clk_sys`` as a 16-bit Gray
count, as ``RX_OVERFLOW`` does. No unit of the image writes such an entry, so
a count other than 0 points to a fault in the framer or the FIFO.

``net_tx_mac`` reads the entry's words on its own schedule without looking
at ``fifo_valid``, so it holds ``frame_busy`` from the cycle after it takes
the length word until the gap after the frame ends, or until the last word
of a dropped entry has been read. A ``clk_sys`` reset flushes the transmit
FIFO only when ``frame_busy`` is low, so a frame that has started on the
wire leaves whole, and frames still waiting are dropped.

The read side of the FIFO learns of the reset through a reset synchronizer
and a two-flop synchronizer, and it offers no frame after the third
``clk_tx`` edge that follows the assertion. A waiting frame that
``net_tx_mac`` takes at one of the first three edges after ``rst_sys`` is
asserted therefore still leaves whole, and one still waiting at the fourth
edge or later is dropped. In hardware the fourth edge can take a frame too,
when the assertion falls in the setup window of the synchronizer's first
flop. Neither outcome is counted, because the port counters clear with
``rst_sys``.

Counters
~~~~~~~~

The sixteen ``clk_sys`` counters of a port are kept in a 16 x 32 distributed
RAM with one incrementer. Each event sets a pending bit, the lowest pending
counter is picked in one cycle, read into a register in the next and written
back one higher in the cycle after, so the RAM read and the 32-bit carry chain
sit in separate cycles. A counter picked while its own write is still in
flight takes the value being written, so picks of one counter in consecutive
cycles each count. The register bus reads through a second read port, which
costs eight more distributed RAMs per port. An entry reads as zero until its
first increment after ``rst_sys``, because the RAM cannot be reset. Each event
source fires at most once per frame, and a frame takes at least 20
``clk_sys`` cycles in the router, so no pending bit is set twice before it is
served.

The one exception is the flush. When it finds the router holding the last
words of one stream packet while it waits to send the descriptor of the next
stream packet of the same port, both are given up in one cycle. The router
then raises ``event_stream_drop`` of that port for the first at once and for
the second 7 ``clk_sys`` cycles later, when the pending bit of the first has
been served. Note that this relies on no other give-up of the port within
those 7 cycles. It holds because every packet given up has been in
``DESCRIPTOR``, both of these packets are out of the router, and the router
needs at least 16 cycles to go from ``DESCRIPTOR`` through a frame header
back to ``DESCRIPTOR``.

The counters are served in the order of their RAM entries, which follows
the register offsets from 0x40 (``DROP_HEADER``, entry 0) to 0x5C
(``DROP_ARP``, entry 7), then 0x20 to 0x2C (``RX_GOOD`` to ``RX_LONG``,
entries 8 to 11), then 0x60 (``DROP_STREAM``, entry 12), and last 0x34 to
0x3C (``RX_ERROR`` to ``DROP_ADDRESS``, entries 13 to 15). This order lets the
bus offset select the entry with one gate.

An event in cycle c is written at the end of cycle c + 3 when no counter of a
lower entry is pending, and each pending counter ahead of it adds one cycle. A register read returns the RAM word of its request cycle, so a
read in cycle c + 3 still shows the old count and a read from cycle c + 4 on
shows the new one. Every event shows in a read that starts 19 cycles after it
or later. The counters are read-only and never cleared by a read.

Resets
~~~~~~

Each frame FIFO and the stream FIFO are reset as a unit. A reset on either
side empties them, and the write side accepts no word until both sides have
left reset and seen each other alive.

A reset of the read side of a frame FIFO clears the read side at once. It
reaches the write side through a synchronizer (``peer_reset``), which clears
the write side on the write clock's own edges, because the writer is not in
reset and reads ``write_open`` and ``write_room`` as levels. Both read low
from the second write clock edge after the reset rises, or from the third
when the first edge falls in the synchronizer's setup window. The read side
stays in reset until the write side has cleared, which takes at least four
write clock edges after the reset ends, so a receive FIFO whose ``rxc`` has
stopped keeps its read side in reset until the clock runs again.

A reset of the write side closes the write side at once but leaves the frame
end and the pointer shown to the reader untouched, so the reader never sees a
pointer jump. The read side learns of the reset through a synchronizer and
offers no new frame from the third read clock after it. The reader may finish
the frame that it has begun, reading without the empty flag, because a frame
is shown only after it has been written whole. Both halves are then cleared
by a one-cycle flush of the read side, which reaches the write side in the
same way as a read-side reset, and the write side reopens after the release
handshake. A frame in the FIFO is therefore either read whole or dropped
whole.

The read side opens only from flags that change on its own clock edges: the
write side's alive flag through a synchronizer, and its own alive flag, which
a write-side reset drops at once, through a second one. The read pointer
registers and the open flag are therefore never upset by a write-side reset,
and after a reset of either side the read side opens one read clock edge
later than a flag without that stage would allow.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_rx_main``, ``rst_rx_backup``
     - The port's receive framing restarts and ``RX_OVERFLOW`` of the port
       clears. A frame that the router has begun is delivered whole, and the
       frames behind it in the receive FIFO are dropped. The FIFO reopens
       when the router has finished that frame and the reset has been
       released, and a frame whose SFD comes before then is counted in
       ``RX_OVERFLOW``. The router and the other port carry on.
   * - ``rst_sys``
     - The router, the framer and both register blocks return to their reset
       state and the peers are forgotten, but the MAC address, IP address
       and UDP port of each port keep their last write. Every FIFO of the
       unit empties, except a frame on the wire or taken at one of the first
       three ``clk_tx`` edges after the assertion, which leaves whole.
       ``request_valid`` and ``reply_ready`` are low during the reset, and a
       register access in the first cycle after it is answered in the next
       cycle. The framer takes no reply word, not even a stray one without
       ``first``, while ``rst_sys`` is asserted.
   * - ``rst_tx``
     - Both transmit FIFOs empty and ``TX_SHORT`` of each port clears. A
       frame on the wire is cut short, which
       the PHY sees as a bad FCS, and a reply that the framer was writing is
       counted in ``DROP_REPLY``. Its written part is discarded with the
       FIFO, so it never leaves later. Replies offered during the reset are
       dropped and counted after the 64-cycle wait.
   * - ``rst_bb``
     - The stream FIFO empties and ``stream_valid`` stays low until both sides
       have left reset. The router gives up the stream packets that it had
       not written whole into the FIFO, and those that come while the flush
       is high, and counts each once in ``DROP_STREAM`` of its port.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table:: Crossings of the Ethernet unit
   :header-rows: 1

   * - From
     - To
     - Method
   * - ``rxc_<p>``
     - ``clk_sys``
     - ``net_frame_fifo``, Gray pointers through ``sync_bit``, frames shown
       only after commit, one pointer step per cycle
   * - ``rst_rx_<p>``
     - ``clk_sys``
     - ``reset_sync`` and ``sync_bit``, tells the read side to flush the
       receive FIFO once the router is between frames
   * - ``rst_sys``
     - ``clk_tx``
     - ``reset_sync`` and ``sync_bit``, flushes each transmit FIFO once the
       frame on the wire has ended
   * - ``rst_sys`` and the receive flush
     - ``rxc_<p>``
     - ``peer_reset``, clears the write side of the receive FIFO on ``rxc``
       edges
   * - ``rst_tx`` and the transmit flush
     - ``clk_sys``
     - ``peer_reset``, clears the write side of each transmit FIFO on
       ``clk_sys`` edges
   * - ``rst_bb``
     - ``clk_sys``
     - ``peer_reset`` of the stream FIFO, lowers ``wready`` on ``clk_sys``
       edges
   * - ``clk_sys``
     - ``clk_tx``
     - ``net_frame_fifo`` of each port, as above
   * - ``clk_sys``
     - ``clk_bb``
     - ``async_fifo`` of 32 x 34 bits
   * - ``rxc_<p>``
     - ``clk_sys``
     - ``RX_OVERFLOW`` as a 16-bit Gray count through ``sync_bit``
   * - ``clk_tx``
     - ``clk_sys``
     - ``TX_SHORT`` of each port as a 16-bit Gray count through ``sync_bit``
   * - ``rst_bb``
     - ``clk_sys``
     - ``bb_alive`` flop through ``sync_bit``, tells the router on
       ``clk_sys`` edges that the stream FIFO is in reset
   * - ``clk_tx``
     - ``clk_tx90``
     - ODDRX1F of the forwarded clock with constant data, and ``rst_tx``
       into the ``reset_sync`` on ``clk_tx90`` that resets it

Resources and timing
~~~~~~~~~~~~~~~~~~~~

``make ooc-net`` synthesizes ``net_core`` (both ports, router, framer and the
stream FIFO, without the RGMII cells) and places and routes it out of context
on three seeds. The results below are from run
``2026-12-21-net-reset-fixes``, and every clock passes on all three seeds.

.. list-table:: net_core out of context
   :header-rows: 1

   * - Item
     - Result
     - Target
   * - TRELLIS_COMB
     - 5,201 (not met)
     - 4,800 (2 x 2,400)
   * - DP16KD
     - 12
     - 12 (2 x 6)
   * - MULT18X18D
     - 0
     - 0
   * - ``rxc_main``, ``rxc_backup``
     - 199.1 to 220.6 MHz
     - 167 MHz
   * - ``clk_tx``
     - 174.8 to 179.5 MHz
     - 167 MHz
   * - ``clk_sys``
     - 138.3 to 140.5 MHz
     - 133 MHz
   * - ``clk_bb``
     - 196.6 to 200.5 MHz
     - 82 MHz

After the transmit MAC keeps its byte, read strobe and pad decision a cycle
ahead (run ``2026-12-22-sys-tx-pipelining``, commit fbc5e5e), ``clk_tx``
reaches 194.2 to 195.5 MHz. In that run ``clk_sys`` misses 133 MHz on seed 3
at 129.55 MHz, on the router's ``out_word`` path from the receive FIFO's block
RAM output, which the change did not touch.

With the synchronized stream flush and the second ``DROP_STREAM`` event alone,
``clk_sys`` reached 144.32, 141.32 and 132.28 MHz on seeds 1 to 3, and seed 3
missed the 133 MHz aim on a path from the flush synchronizer through the
router's take logic into a payload word register. With the registered stream
block it reaches 150.94, 136.05 and 145.26 MHz, and the worst path of seed 2
runs from the transmit FIFO's pointer synchronizer into the framer's length
register (run ``2026-12-26-net-stream-flush``).

Verification
~~~~~~~~~~~~

``make test-net`` runs a Verilator testbench of ``net_top`` that drives the
RGMII receive pins from the host model (``model/src/host_*.cpp``) with the
receive clocks off by up to 100 ppm, and compares every output with the
model's verdict for each frame. The results of the first three cases are from
run ``2026-12-21-net-unit-bench``, and those of the last two from run
``2026-12-21-net-reset-fixes``.

.. list-table:: Unit testbench cases
   :header-rows: 1

   * - Case
     - What it drives
     - What it checks
   * - ``traffic``
     - every frame kind of the receive and router checks on both ports, 51
       frames each, random stalls on the stream and request outputs, a reply
       with no peer
     - stream packets, requests, transmitted replies and ARP answers equal to
       the model, all 15 counters of both ports, the peer registers
   * - ``overflow``
     - 76 frames back to back with the stream output stopped
     - delivered packets whole and in order, every frame delivered or counted
   * - ``resets``
     - each of ``rst_rx_main``, ``rst_sys``, ``rst_bb``, ``rst_tx`` and
       ``rst_rx_backup`` alone in mid-traffic, a register read in the first
       cycle after ``rst_sys``, a request right after ``rst_tx``, a frame
       starting in the first cycle after ``rst_rx_backup``
     - packets whole and in order, every packet sent after a reset delivered,
       ``DROP_STREAM`` counting during a ``rst_bb`` of 20 us, the first-cycle
       read answered at once, the reply after ``rst_tx`` whole
   * - ``reply_reset``
     - ``rst_sys`` for 2 us with three stray reply words and a whole reply
       waiting, then a new request
     - ``reply_ready`` low in every reset cycle, the waiting reply counted in
       ``DROP_REPLY``, the next reply whole
   * - ``reply_tx_reset``
     - ``rst_tx`` asserted while a reply of 125 words is being written, two
       whole replies offered during the reset, then a new request after the
       release
     - all reply words taken within 5 us during the reset, ``DROP_REPLY``
       up by 3, the next reply the only new frame and whole, ``TX_REPLY``
       counting only the sent replies (run ``2026-12-21-net-tx-reset``)
   * - ``reply_sys_reset``
     - ``rst_sys`` alone, for 0.2, 1 and 3 us, at bytes 64, 760 and 1,400
       after the SFD of the largest register reply (181 operations, 1,510
       bytes before the FCS), with a short reply written behind it, then a
       request after each release
     - the frame on the wire whole and equal to the model, the reply behind
       it dropped, the reply to the next request whole
   * - ``reply_sys_reset_late``
     - ``rst_sys`` alone for 200 ns, asserted 3 to 4 ns into each of the last six
       ``clk_tx`` cycles before ``net_tx_mac`` takes a short reply waiting
       behind a reply of 20 operations, then a request after each release
     - the reply on the wire whole, the waiting reply sent whole when the
       reset came in one of the last three cycles and dropped otherwise,
       ``TX_REPLY`` and ``DROP_REPLY`` at 0 after the release, the next
       reply whole
   * - ``reply_opens_tx``
     - ``rst_tx`` held while a reply is offered, and released once the
       framer has taken four of its words, as the bridge's write to
       DOMAIN_HOLD does
     - the reply sent whole after the release, ``DROP_REPLY`` unchanged
       (run ``2026-12-21-net-reply-queue``)
   * - ``reply_address_write``
     - register requests on the main port that write its own
       ``IP_ADDRESS``, ``UDP_PORT`` and ``MAC_LOW``, 16 of each, with the
       bench's bus write timed so that it lands 0 to 15 ``clk_sys`` cycles
       after the framer starts the reply, then ARP requests with a
       ``MAC_LOW`` and an ``IP_ADDRESS`` write swept across the ARP reply
       in the same way
     - every reply sent once with a good FCS and a valid IP header checksum,
       and its source MAC address, IP address and UDP port (for ARP the
       Ethernet source and the sender addresses) all those held before the
       write (run ``2026-12-27-reply-address-write-fixed``)
   * - ``reset_reading``
     - ``rst_rx_main``, and in a second run ``rst_rx_backup``, for 2 us while
       the router forwards a packet of that port, with the stream output
       ready half of the time
     - no packet cut, the packet being forwarded whole, both ports whole and
       in order, every frame sent after the release delivered
   * - ``stream_reset_sweep``
     - ``rst_bb`` for 250 ns, asserted after each ``clk_sys`` cycle (229
       instants, each in a fresh bench) from before the router reaches a
       31-word carrier packet of the main port until the scheduler side has
       read it, with the stream and request outputs ready half of the time
       and requests, RDS and carrier packets on both ports before and after
     - at most one stream packet cut, the lost stream packets of each port
       one unbroken run and every later packet whole and in order, requests
       and replies equal to the model, ``DROP_STREAM`` of each port equal to
       its lost packets that the router had not written whole into the stream
       FIFO, at most 33 unread words (the FIFO and its output register) lost
       without a count
   * - ``stream_reset_sweep``, second part
     - the consumer held until ``rst_bb``, so that the router waits behind
       a 35-word packet of the main port to send the next one, and
       ``rst_bb`` asserted after each of the 13 cycles around the start of
       that wait
     - the same rules, three or more resets during the wait, three or more
       double give-ups, no give-up of a port within 7 cycles after its double
       give-up, no ``DROP_STREAM`` event on a pending counter bit that is not
       served in its cycle (run ``2026-12-26-net-stream-flush``)
   * - ``flush_phase_sweep``
     - ``rst_bb`` for 250 ns, asserted 0, 0.25, 1.5, 2.75, 4, 5.25, 6.5,
       7.75, 9 and 9.95 ns after a ``clk_sys`` edge, in every 13th cycle of
       the window of ``stream_reset_sweep`` (180 instants), with every other
       clock running
     - ``stream_flush`` unchanged after every event other than a rising
       ``clk_sys`` edge, 20 or more resets while the router takes stream
       payload from a receive FIFO, and the rules of ``stream_reset_sweep``
       after each (run ``2026-12-26-net-stream-flush``)

   * - ``fifo_reset_phase``
     - ``rst_tx`` for 200 ns, ``rst_sys`` for 60 ns and ``rst_rx_main`` for
       40 ns, each asserted 0 to 15 sixteenths of the write clock period
       after a rising edge of ``clk_sys`` or ``rxc_main``, with requests and
       stream packets on both ports, ``rst_sys`` while a reply of the main
       port is on the wire and ``rst_rx_main`` while the router reads a frame
       of the main port, both with the read pointer placed so that the write
       side has room when the flush comes
     - ``write_open`` and ``write_room`` of all four frame FIFOs unchanged
       after every event other than a rising edge of their write clock or a
       rise of their own write-side reset, both low from the second or third
       write clock edge after a read-side reset, 8 or more flushes that meet
       a write side with room after each of ``rst_sys`` and ``rst_rx_main``,
       packets well framed and a whole reply on each port afterwards (run
       ``2026-12-27-far-reset-other-blocks``)
   * - ``fifo_open_phase``
     - ``rst_tx`` or ``rst_sys`` ahead of the main transmit FIFO, and
       ``rst_sys`` or ``rst_rx_main`` ahead of the main receive FIFO, then
       the write-side reset (``rst_sys`` or ``rst_rx_main``) asserted at
       each 1/32 of the read clock period from half a period before the
       edge at which ``r_open`` first rises to just under half a period
       after it, 128 instants, each in a fresh bench, with requests and
       stream packets on both ports
     - ``owe``, ``write_reset_seen``, ``r_alive_seen``, ``r_peer_alive``,
       ``fetch``, ``wptr_at_r``, ``read_busy``, ``read_ready`` and
       ``ram_ready`` of all four frame FIFOs unchanged, while ``r_unit`` is
       low, after every event other than a rising edge of their read clock
       or an event less than 0.01 ns after it,
       every word fetched from the RAM written since it was last read and
       equal to that write, no fetch beyond the committed frame end,
       ``rbin``, ``rbin_plus``, ``gray_plus`` and ``gray_rptr`` in step,
       and a whole reply on each port afterwards (run
       ``2026-12-27-frame-fifo-open``)

The sweep exists because the router holds up to two words of a stream
packet in front of the stream FIFO, and the other cases assert ``rst_bb``
at one instant only. On a copy of the router that left its second word
valid through the flush, it failed at 30 of the 229 instants, and the other
cases all passed. The bench takes the words that the stream FIFO accepts
from the router to tell a packet given up from one lost whole with the
FIFO.

A zero-delay simulation cannot show a flush that moves between clock edges
as a fault, because every register then sees the same value. You should
therefore read ``flush_phase_sweep`` as a check of the crossing itself. The
bench evaluates the model after every change of a clock or a reset and
requires the flush to keep the value that it took at the last rising
``clk_sys`` edge. ``fifo_reset_phase`` holds the write side of each frame FIFO
to the same rule, and ``fifo_open_phase`` holds its read side to it.

``make test-net`` also builds a copy of the unit whose transmit FIFO ties
``read_busy`` low, as before ``frame_busy`` was added, and fails unless
``reply_sys_reset`` fails on it. On that copy each of the three frames differs
from the model from 10 bytes after the reset point on, under a good FCS.

The testbench reads the transmitted bytes at the inputs of the ODDRX1F cells,
because at the time of run ``2026-12-21-net-unit-bench`` the simulation model
of ODDRX1F sent D0 of the previous cycle next to D1 of the current one. The
model has since been corrected, but the pins of the transmit path have not
been checked by this testbench.

``make test-net-tx-mac`` runs an Icarus testbench of ``net_tx_mac`` alone
(``tests/units/net/tb_net_tx_mac.sv``) against its own model of the transmit
FIFO and its own CRC-32. It offers every frame length from 14 to 80 bytes,
alone and back to back, long frames up to 1,514 bytes (380 FIFO words), a
second frame arriving in each cycle of the first frame and its gap, and random
traffic. It also asserts ``rst`` 23 times, from the preamble to the gap and
with the unit idle, and offers a frame in the first cycle after each reset.
Every frame on the wire is compared byte by byte with its preamble, SFD, data,
zero padding to 60 bytes and FCS, every gap must last 12 byte times or more,
and a frame cut by ``rst`` must match the start of its frame. Its last case
offers entries of every length from 0 to 13 bytes, alone and between frames,
and cuts one with ``rst``. Each must leave nothing on the wire, pulse
``short_dropped`` once and leave the FIFO in step, so that the frames around
it leave whole and 12 byte times apart or more. The run also builds copies of
the unit with ``MIN_BYTES`` at 58, with ``GAP`` at 9 and without the length
check, and fails unless the testbench catches all three. All 7,929 checks
pass on the current RTL, and frames waiting in the FIFO leave 14 byte times
apart. Without the length check, as before it was added, a length of 0 or 1
sends 2,060 or 2,061 bytes and the case fails.

The unit is above its LUT budget. Counted as the flow's utilization check
counts LUT sites (LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4), synthesis gives
4,951 against 4,800. The reset fixes of run ``2026-12-21-net-reset-fixes``
added 68 of these sites. The plan's figure of 2,400 LUT per port is kept as
the target and the excess is listed as open.

Limits
~~~~~~

The UDP checksum is neither checked nor sent. Frames with a VLAN tag, IP
options or fragments are dropped. Only one ARP answer per port can be pending.

Frames dropped from a receive FIFO by a receive reset are not counted.
``RX_OVERFLOW`` clears with that reset, and the sixteen entries of the
counter RAM are taken. While the router waits on a stalled output with a
frame of the reset port open, that port's FIFO stays closed and its frames
are counted in ``RX_OVERFLOW``.

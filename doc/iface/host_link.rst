Host link
---------

The studio hosts reach the exciter over two gigabit Ethernet ports, main and
backup. Every host packet is one Ethernet II frame that carries IPv4 and UDP to
the port's own IP address and UDP port. The UDP payload is a sequence of
32-bit big-endian words, and its first five words are the host-link header.
Stream packets (audio, RDS, carriers and subcarrier) go to the stream
scheduler, and register packets go to the register bridge, which answers on
the port that the request arrived on.

Frame acceptance
~~~~~~~~~~~~~~~~

The receive path of each port accepts a frame only when every check below
passes. A frame that fails a check is dropped whole and counted once, in the
counter of the first check that it fails. You must send frames without a VLAN
tag, without IP options and without fragmentation. The UDP checksum is not
checked, so you can send it as zero.

.. list-table:: Receive checks in order
   :header-rows: 1

   * - Check
     - Rule
     - Counter
   * - Space
     - the port's frame FIFO is out of reset and has room for the whole frame
     - ``RX_OVERFLOW``
   * - Receive error
     - ``RX_CTL`` signals an error in any byte of the frame
     - ``RX_ERROR``
   * - Length
     - 64 to 1,518 bytes from destination address to FCS, and a preamble
       that ends in the SFD byte 0xD5
     - ``RX_RUNT`` or ``RX_LONG``
   * - FCS
     - CRC-32 of the frame is correct
     - ``RX_BAD_FCS``
   * - Ethernet type
     - 0x0800, or 0x0806 for an ARP request
     - ``DROP_OTHER``
   * - Destination
     - the port's MAC address, or broadcast for an ARP request
     - ``DROP_ADDRESS``
   * - IPv4 header
     - first byte 0x45, protocol 17, flags and fragment offset zero except
       DF, correct header checksum, total length at least 48 and within the
       frame
     - ``DROP_HEADER``
   * - IP and UDP address
     - destination IP address and destination UDP port are the port's own
     - ``DROP_ADDRESS``
   * - UDP payload
     - UDP length equals the IP total length minus 20, the payload is a
       multiple of 4 bytes, the header's length field equals the payload in
       words, and the type is 1 to 4 or 6
     - ``DROP_PAYLOAD``

An ARP request (hardware type 1, protocol type 0x0800, address lengths 6 and
4, operation 1) whose target IP address is the port's own is answered with an
ARP reply on the same port. Every other ARP frame is counted in
``DROP_OTHER``. One reply per port can be pending, and a request that arrives
while a reply is still pending is counted in ``DROP_ARP``.

Ethernet pads a frame shorter than 64 bytes. The receive path ignores every
byte after the UDP length, so you can send padded frames.

Host-link header
~~~~~~~~~~~~~~~~

Every packet starts with the same five words. Word numbers count from the
first word of the UDP payload.

.. list-table:: Host-link header
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - w0
     - [31:28]
     - type
     - 1 audio, 2 RDS, 3 carriers, 4 register request, 5 register reply,
       6 subcarrier
   * - w0
     - [27:24]
     - station
     - 0 to 3 for stream packets, 15 for register packets
   * - w0
     - [23:16]
     - flags
     - bit 0 marks the second half of a symbol's carriers, other bits are
       sent as zero and ignored
   * - w0
     - [15:0]
     - length
     - 32-bit words of the whole UDP payload, header included
   * - w1
     - [31:8]
     - site
     - site identifier, the stream scheduler's ``SITE_ID`` register (reset
       0x4E5658)
   * - w1
     - [7:4]
     - type
     - same as w0 [31:28]
   * - w1
     - [3:0]
     - station
     - same as w0 [27:24]
   * - w2
     - [31:0]
     - sequence
     - packet sequence number, one more than the last packet of the same
       stream ID, wrapping at 2^32
   * - w3
     - [31:0]
     - seconds
     - presentation time, whole seconds of station time
   * - w4
     - [31:0]
     - ticks
     - presentation time, ``clk_bb`` ticks within the second (0 to
       ``TICKS_PER_SECOND`` - 1)

Word w1 is the stream ID in the manner of VITA radio transport. A station
therefore has one stream ID for each of its four stream types, and all
register packets share one stream ID. Register packets use w3 and w4 for the
session (see below) and carry no presentation time.

The stream scheduler decides from w2, w3 and w4 whether a stream packet is
accepted, duplicated, late or early, and the register bridge decides whether a
request is executed, answered from its cache or dropped. Their rules are in
the specification.

Audio packet
~~~~~~~~~~~~

An audio packet (type 1) carries 120 stereo samples of the studio's 48 kHz
clock, 2.5 ms of audio. Each sample is two's complement 24 bits, big-endian,
left then right, and the samples are packed back to back from w5 on. Sample k
(0 to 119) therefore takes payload bytes 20 + 6k to 22 + 6k for the left channel
and 23 + 6k to 25 + 6k for the right, and the 120 samples fill 180 words. The
presentation time is that of sample 0.

.. list-table:: Audio packet
   :header-rows: 1

   * - Word
     - Content
   * - w0 to w4
     - header, type 1, flags 0, length 185
   * - w5 to w184
     - 120 stereo samples, 6 bytes each

Carrier packet
~~~~~~~~~~~~~~

A carrier packet (type 3) carries the mapped carriers of one OFDM symbol of one
station. Each symbol is sent as two packets. The first half holds carriers 0
to ceil(K / 2) - 1 of the station's carrier list of K carriers, in list order,
and the second half holds the rest with flag bit 0 set. K is at most 640, so a
packet holds at most 320 carriers. For K = 1 the second half carries one
carrier at position 1, which is not used.

.. list-table:: Carrier packet
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - w0 to w4
     -
     - header, type 3, flags bit 0 for the second half, length 7 + count
   * - w5
     - [31:0]
     - absolute OFDM symbol number, floor(p / 2160) modulo 2^32
   * - w6
     - [31:16]
     - position in the carrier list of the first carrier in this packet
   * - w6
     - [15:0]
     - count, the number of carrier words that follow
   * - w7 on
     - [31:16]
     - I of one carrier, Q1.15
   * - w7 on
     - [15:0]
     - Q of the same carrier, Q1.15

The presentation time of both halves is the first tick at or after the first
sample of the symbol's cyclic prefix, which is ceil(2160 x s x 327,680 /
3969) for symbol number s, split into seconds and ticks.

RDS packet
~~~~~~~~~~

An RDS packet (type 2) carries a run of RDS blocks, each with its check word
and offset word already added. The presentation time is that of the first bit
of the first block.

.. list-table:: RDS packet
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - w0 to w4
     -
     - header, type 2, flags 0, length 6 + n
   * - w5
     - [31:0]
     - n, the number of blocks, 1 to 64
   * - w6 to w5 + n
     - [25:0]
     - one block, first transmitted bit in bit 25, bits [31:26] zero

A host that sends one group per packet sends n = 4.

Subcarrier packet
~~~~~~~~~~~~~~~~~

A subcarrier packet (type 6) carries 2.5 ms of the station's auxiliary
subcarrier as complex baseband at 48 kS/s on station time. Packet p holds
samples 120p to 120p + 119 of the station's 48 kHz grid, and its presentation
time is that of sample 120p, 153,600p ticks from the epoch, split into seconds
and ticks of ``TICKS_PER_SECOND``. With a second of 655,360 ticks a packet can
start in one second and end in the next, and w5 names it.

.. list-table:: Subcarrier packet
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - w0 to w4
     -
     - header, type 6, flags 0, length 126
   * - w5
     - [31:0]
     - absolute packet number p modulo 2^32
   * - w6 to w125
     - [31:16]
     - I of sample k = w - 6, Q1.15
   * - w6 to w125
     - [15:0]
     - Q of the same sample, Q1.15

The magnitude of every sample must stay at or below 1.0, and the band of the
signal must keep to the band rule of the auxiliary subcarrier. The sequence
number in w2 counts the packets of the stream like that of the other stream
types, and a host normally sends p modulo 2^32 there too.

Register request and reply
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register request (type 4, station 15) carries 1 to 64 operations of two
words each. The register bridge answers it with a reply (type 5, station 15)
of the same length that echoes every operation with its status and data, sent
to the MAC address, IP address and UDP port from which the last register
request reached that Ethernet port.

.. list-table:: Register request
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - w0, w1
     -
     - header, type 4, station 15, flags 0, length 5 + 2m for m operations
   * - w2
     - [31:0]
     - sequence number, one sequence space for both ports
   * - w3
     - [31:0]
     - session number
   * - w4
     - [31:0]
     - reserved, sent as zero
   * - w5 + 2i
     - [31:28]
     - operation i: 1 read, 2 write
   * - w5 + 2i
     - [27:16]
     - reserved, sent as zero
   * - w5 + 2i
     - [15:0]
     - register byte address, word aligned
   * - w6 + 2i
     - [31:0]
     - write data, zero for a read

The host increments the sequence number by one for each new request and
resends a request unchanged when its reply is lost. A host that starts a new
session sends a session number greater than the last one (modulo 2^32 in
serial-number order) and may then start its sequence anywhere. Requests with an
equal session number follow the replay rule, and requests with an older one
are dropped.

The host must also keep these rules, which the register bridge relies on:

* The first request of a session is sent alone, and the next one only after
  its reply has arrived.
* At most eight requests are outstanding, so every resend still finds its
  reply in the cache.
* A reply with status 3 means that the bridge holds no session (for example
  after a reset of ``clk_sys``). The host then opens a new session with a
  greater session number.

The bridge refuses the first request after any of its resets and drops every
request that arrives in the quiet time of 168 ms after the reset (section on
the register bridge). It does not check the site field of the stream ID of a
register packet.

.. list-table:: Register reply
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - w0, w1
     -
     - header, type 5, station 15, flags 0, length as in the request
   * - w2
     - [31:0]
     - sequence number of the request
   * - w3
     - [31:0]
     - session number of the request
   * - w4
     - [0]
     - 1 when the reply comes from the reply cache, 0 when the request was
       executed for this reply
   * - w5 + 2i
     - [31:28]
     - operation i as requested
   * - w5 + 2i
     - [27:24]
     - status: 0 done, 1 bus error or time-out, 2 unknown operation, not
       executed, 3 refused by the register bridge, not executed
   * - w5 + 2i
     - [15:0]
     - address as requested
   * - w6 + 2i
     - [31:0]
     - read data for a read, the written data for a write, and the
       request's data word for any other operation

The reply leaves with IPv4 flag DF, time to live 64, identification 0, source
address and UDP source port of the Ethernet port, and UDP checksum zero. A
reply for a port that has not yet received a register request since its
``clk_sys`` reset is dropped and counted in ``DROP_REPLY``. So is a reply whose
port cannot send because ``clk_tx`` is in reset: the framer waits up to 64
``clk_sys`` cycles for the transmit FIFO to open, then takes the reply whole
and drops it, so the register bridge never waits on a port that cannot send.
The reply to a request that releases the hold of ``clk_tx`` is sent when the
write to DOMAIN_HOLD is the first operation of the request. Put it first, or
read DOMAIN_HOLD back in a later request to confirm the release.

A reply that is already on the wire when ``rst_sys`` is asserted leaves
whole. A reply still waiting in the transmit FIFO is dropped, unless the port
takes it at one of the first three ``clk_tx`` edges after the assertion (or
the fourth, when the assertion meets the setup window of the synchronizer),
and then it leaves whole too. Neither case is counted.

Each entry of a transmit FIFO is a length word (bits [10:0], the bytes from
the destination address to the end of the data) followed by the frame's data
words. The transmit framing drops an entry whose length is below the 14 bytes
of the Ethernet header, reads none of the FIFO beyond it and counts it in
``TX_SHORT``. The framer of the image never writes such an entry.

Packet sizes
~~~~~~~~~~~~

Each frame adds 42 bytes of Ethernet, IPv4 and UDP headers and 4 bytes of FCS
to the UDP payload, and 20 bytes of preamble and gap on the wire.

.. list-table:: Frame sizes
   :header-rows: 1

   * - Packet
     - UDP payload (words)
     - Frame (bytes)
   * - Audio
     - 185
     - 786
   * - Carriers, 320 per packet
     - 327
     - 1,354
   * - RDS, one group
     - 10
     - 86
   * - Subcarrier
     - 126
     - 550
   * - Register, m operations
     - 5 + 2m
     - 66 + 8m
   * - Largest accepted
     - 368
     - 1,518

Word streams inside the image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet router hands each accepted packet on as a stream of 34-bit words
``{first, last, data[31:0]}`` with valid and ready. The first word is a
descriptor, and the UDP payload follows word by word from w0. Packets never
interleave within one stream. The register bridge returns replies in the same
format, with the descriptor naming the port to send on.

.. list-table:: Descriptor word
   :header-rows: 1

   * - Bits
     - Meaning
   * - [31]
     - port: 0 main, 1 backup
   * - [30:16]
     - zero
   * - [15:0]
     - number of payload words that follow (5 to 368)

.. list-table:: Word stream ports
   :header-rows: 1

   * - Signal
     - Width
     - Clock
     - Direction
     - Meaning
   * - ``stream_valid``, ``stream_ready``, ``stream_word``
     - 1, 1, 34
     - ``clk_bb``
     - to the stream scheduler
     - packets of types 1 to 3 and 6 from both ports, through one
       dual-clock FIFO
   * - ``request_valid``, ``request_ready``, ``request_word``
     - 1, 1, 34
     - ``clk_sys``
     - to the register bridge
     - packets of type 4 from both ports
   * - ``reply_valid``, ``reply_ready``, ``reply_word``
     - 1, 1, 34
     - ``clk_sys``
     - from the register bridge
     - packets of type 5 for either port
   * - ``rx_error_seen``, ``overflow_seen``
     - 2, 2
     - ``clk_sys``
     - to the control block
     - one-cycle pulses for the alarm summary, bit 0 main and bit 1 backup.
       ``rx_error_seen`` comes with each count of ``RX_ERROR``, and
       ``overflow_seen`` with each change of ``RX_OVERFLOW`` to a value
       other than 0.

A word moves in a cycle in which valid and ready are both high.
``request_valid`` is low and ``reply_ready`` is low while ``rst_sys`` is
asserted. The stream FIFO is reset as a unit. ``stream_valid`` falls at once
with ``rst_bb`` and by the fourth ``clk_bb`` edge after ``rst_sys`` rises, and
it stays low until both resets have been released and the two halves of the
FIFO have seen each other leave reset.
The router abandons a stream packet that it was writing when either reset
came, and it starts again only with a descriptor. A reset of ``rst_sys``
alone can still cut a packet that the scheduler is reading, so the scheduler
must discard a packet whose ``last`` word has not arrived when a word with
``first`` set comes. A receive reset (``rst_rx_main`` or ``rst_rx_backup``)
never cuts a packet on either stream, because the router finishes the frame
that it has begun. The transmit
path checks that ``last`` arrives with the word that the descriptor count
names, and drops and counts a reply that disagrees.

Port registers
~~~~~~~~~~~~~~

Each port has its own block, 0x0200 for main and 0x0280 for backup. Addresses
in the table are offsets within the block. The counters count up and wrap.
Every counter except ``RX_OVERFLOW`` and ``TX_SHORT`` counts in ``clk_sys``
and clears with ``rst_sys``, so a reply that a ``clk_sys`` reset empties from
the transmit FIFO is in no counter. A frame that fails a receive check is
counted when the router reaches it in the frame FIFO, behind the frames that
arrived before it. ``RX_OVERFLOW`` counts in the receive clock, clears with
``rst_rx_main`` or ``rst_rx_backup`` and reads as its value a few ``clk_sys``
cycles earlier. ``TX_SHORT`` counts in ``clk_tx`` and clears with ``rst_tx``
in the same way.
Counters of 16 bits read as zero in bits [31:16]. Every access is answered
in the cycle after ``rb_req``. A write to the address registers takes effect
from the next frame that the router starts, and a write to a read-only
register or an unmapped offset ends with ``rb_err``. A register reply or an
ARP reply leaves with the MAC address, IP address and UDP port that the port
held when the reply was started, and its IP header checksum matches them.
The bridge sends a reply's header before it runs the request's operations,
so on an otherwise quiet port the reply to a request that writes these
registers is started before the write lands. It comes from the old
addresses, and you send the next request to the new ones. If the port is
still sending an earlier reply or an ARP reply, the write can land first,
and the reply then comes from the new addresses. The address registers
(offsets 0x00 to 0x0C) take their reset values only when the device is
configured and keep the last write through ``rst_sys``. A write that a PLL_S
unlock cuts gets no answer and can leave a mix of old and new bits, so you
must write the register again.

.. list-table:: Port registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``MAC_HIGH``
     - RW
     - 0x0000024E
     - [15:0] first two bytes of the MAC address
   * - 0x04
     - ``MAC_LOW``
     - RW
     - 0x56580000 main, 0x56580001 backup
     - last four bytes of the MAC address
   * - 0x08
     - ``IP_ADDRESS``
     - RW
     - 0xC0A80A0A main, 0xC0A80B0A backup
     - IPv4 address (192.168.10.10 and 192.168.11.10)
   * - 0x0C
     - ``UDP_PORT``
     - RW
     - 0x0000C350
     - [15:0] UDP port of the host link (50000)
   * - 0x10
     - ``PEER_MAC_HIGH``
     - RO
     - 0
     - [31] a peer is learned, [15:0] first two bytes of its MAC address
   * - 0x14
     - ``PEER_MAC_LOW``
     - RO
     - 0
     - last four bytes of the peer's MAC address
   * - 0x18
     - ``PEER_IP``
     - RO
     - 0
     - IPv4 address of the peer
   * - 0x1C
     - ``PEER_PORT``
     - RO
     - 0
     - [15:0] UDP source port of the peer
   * - 0x20
     - ``RX_GOOD``
     - RO
     - 0
     - 32 bits, frames with a correct FCS passed to the router
   * - 0x24
     - ``RX_BAD_FCS``
     - RO
     - 0
     - 16 bits
   * - 0x28
     - ``RX_RUNT``
     - RO
     - 0
     - 16 bits, frames under 64 bytes or without an SFD
   * - 0x2C
     - ``RX_LONG``
     - RO
     - 0
     - 16 bits, frames over 1,518 bytes
   * - 0x30
     - ``RX_OVERFLOW``
     - RO
     - 0
     - 16 bits, receive clock, frames that did not fit the frame FIFO or
       found it in reset
   * - 0x34
     - ``RX_ERROR``
     - RO
     - 0
     - 16 bits, frames with a receive error
   * - 0x38
     - ``DROP_OTHER``
     - RO
     - 0
     - 16 bits
   * - 0x3C
     - ``DROP_ADDRESS``
     - RO
     - 0
     - 16 bits
   * - 0x40
     - ``DROP_HEADER``
     - RO
     - 0
     - 16 bits
   * - 0x44
     - ``DROP_PAYLOAD``
     - RO
     - 0
     - 16 bits
   * - 0x48
     - ``RX_STREAM``
     - RO
     - 0
     - 32 bits, packets passed to the stream scheduler
   * - 0x4C
     - ``RX_REQUEST``
     - RO
     - 0
     - 32 bits, packets passed to the register bridge
   * - 0x50
     - ``TX_REPLY``
     - RO
     - 0
     - 16 bits, register replies sent
   * - 0x54
     - ``TX_ARP``
     - RO
     - 0
     - 16 bits, ARP replies sent
   * - 0x58
     - ``DROP_REPLY``
     - RO
     - 0
     - 16 bits
   * - 0x5C
     - ``DROP_ARP``
     - RO
     - 0
     - 16 bits
   * - 0x60
     - ``DROP_STREAM``
     - RO
     - 0
     - 16 bits, stream packets given up because the stream FIFO was reset
   * - 0x64
     - ``TX_SHORT``
     - RO
     - 0
     - 16 bits, transmit clock, transmit FIFO entries shorter than the
       Ethernet header, dropped whole

The peer registers are written by every register request that the router
passes to the bridge from this port, before the bridge has judged it.

RGMII ports
~~~~~~~~~~~

Each port uses twelve pins. The receive clock enters on a PCLK pin and clocks
the IDDRX1F cells of its port directly. Transmit data leave ODDRX1F cells on
``clk_tx``, and the transmit clock leaves an ODDRX1F on ``clk_tx90`` with D0 = 1
and D1 = 0, so each ``TXC`` edge falls in the middle of a nibble.

.. list-table:: RGMII pins of one port (``<p>`` is ``main`` or ``backup``)
   :header-rows: 1

   * - Pin
     - Direction
     - Cell
     - Meaning
   * - ``rgmii_<p>_rxc``
     - in
     - PCLK input
     - ``rxc_<p>``, 125 MHz
   * - ``rgmii_<p>_rxd[3:0]``
     - in
     - IDDRX1F
     - Q0 takes bits [3:0] on the rising edge, Q1 bits [7:4] on the
       falling edge of the same byte
   * - ``rgmii_<p>_rx_ctl``
     - in
     - IDDRX1F
     - Q0 is RX_DV, Q1 is RX_DV xor RX_ER
   * - ``rgmii_<p>_txc``
     - out
     - ODDRX1F
     - forwarded from ``clk_tx90``
   * - ``rgmii_<p>_txd[3:0]``
     - out
     - ODDRX1F
     - D0 bits [3:0], D1 bits [7:4]
   * - ``rgmii_<p>_tx_ctl``
     - out
     - ODDRX1F
     - D0 TX_EN, D1 TX_EN xor TX_ER (TX_ER is never asserted)

The PHY must be set to delay its own receive clock and not its transmit
clock. The timing budget of both ports is in the interface timing section.

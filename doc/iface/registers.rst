Register bridge
---------------

``regbridge`` runs on ``clk_sys``. It takes the register requests of both
ports from the router, executes each operation of an accepted request on the
register bus as its only master, and returns the reply on the port that the
request came from. ``regbridge_bbr`` carries the register bus into
``clk_bb`` as the ``bbr_`` bus. The rules that decide which requests run are
in the specification under port redundancy, and the packet formats are in
the host link.

.. list-table:: ``regbridge`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - 1
     - in
     - ``clk_sys`` and ``rst_sys``
   * - ``request_valid``, ``request_ready``, ``request_word``
     - 1, 1, 34
     - in, out, in
     - register requests from the router
   * - ``reply_valid``, ``reply_ready``, ``reply_word``
     - 1, 1, 34
     - out, in, out
     - replies to the router, the descriptor naming the port
   * - ``rb_req``, ``rb_we``, ``rb_addr``, ``rb_wdata``
     - 1, 1, 16, 32
     - out
     - register bus, master side
   * - ``rb_ack``, ``rb_rdata``, ``rb_err``
     - 1, 32, 1
     - in
     - register bus, target side

``QUIET_CYCLES`` is 2^24 in the image. It must exceed the longest time a
request can spend in the network. By default the bridge derives it from
``TICKS_PER_SECOND`` as 2^24 x TPS / 61,440,000, rounded up, so a short-second
simulation keeps the same fraction of a second.

Requests and replies
~~~~~~~~~~~~~~~~~~~~

A request of 1 to 64 operations runs one operation at a time, in order. A
read or a write holds ``rb_req`` until ``rb_ack``. An operation other than 1
or 2 is not executed and has status 2. An access that sees no ``rb_ack``
within 1,024 cycles is ended with status 1, as is one that ends with
``rb_err``. Accesses to 0x0380 to 0x03FF are answered by the bridge itself
and never appear on the bus.

The reply has the length of the request. Its w4 bit 0 is 1 when it comes from
the reply cache, in which case no operation runs again and each operation
carries the status and data of its first execution. A refused request gets a
reply in which every operation has status 3 and carries its request data.

.. list-table:: Operation status in a reply
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - bus error or time-out, executed as far as the target went
   * - 2
     - unknown operation, not executed
   * - 3
     - no session, not executed. Start a new session with a greater number

A request that is dropped gets no reply. These are the requests of an older
session, those more than eight behind the next number or beyond it, those
in the quiet time after a reset, and malformed ones (type not 4 or station
not 15 in w0 or w1, a length that disagrees with the descriptor, or a length
that is even or outside 7 to 133).

A ``clk_sys`` reset clears the sequence state, the cache and the counters. In
the first eight cycles after the reset the bridge zeroes its counters and
holds ``request_ready`` low. It then takes requests and drops them until the
quiet time has passed, and refuses the first request after it.

Bridge registers
~~~~~~~~~~~~~~~~

The counters count up, wrap at 16 bits and clear with ``rst_sys``. A write
to any of these registers, a read of another offset from 0x80 to 0xFF and an
access to an address that is not word aligned end with status 1, and such a
read returns 0.

.. list-table:: Bridge registers (block 0x0300)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x80
     - ``EXECUTED``
     - RO
     - requests executed
   * - 0x84
     - ``REPLAYED``
     - RO
     - requests answered from the cache
   * - 0x88
     - ``DROP_OLD``
     - RO
     - requests of the session too far behind, or no longer cached
   * - 0x8C
     - ``DROP_SESSION``
     - RO
     - requests of an older session
   * - 0x90
     - ``DROP_AHEAD``
     - RO
     - requests beyond the next number
   * - 0x94
     - ``REFUSED``
     - RO
     - requests answered with status 3
   * - 0x98
     - ``MALFORMED``
     - RO
     - malformed or cut requests
   * - 0x9C
     - ``DROP_QUIET``
     - RO
     - requests dropped in the quiet time
   * - 0xA0
     - ``SESSION``
     - RO
     - current session number
   * - 0xA4
     - ``NEXT_SEQUENCE``
     - RO
     - sequence number that executes next
   * - 0xA8
     - ``BRIDGE_STATE``
     - RO
     - [0] a session is open, [1] quiet time, [2] the floor is set
       (cleared when a session opens)

Crossing into clk_bb
~~~~~~~~~~~~~~~~~~~~

``regbridge_bbr`` carries accesses to every block that the top level places
on ``clk_bb``, and is the master of the ``bbr_`` bus. Its near side takes
them from ``cfg_mirror`` (below), and its far side drives ``cfg_commit``.

.. list-table:: ``regbridge_bbr`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk_sys``, ``rst_sys``
     - 1
     - in
     - near side
   * - ``req``, ``we``, ``addr``, ``wdata``
     - 1, 1, 16, 32
     - in
     - access decoded for a ``clk_bb`` block, held until ``ack``
   * - ``ack``, ``rdata``, ``err``
     - 1, 32, 1
     - out
     - one-cycle completion
   * - ``clk_bb``, ``rst_bb``
     - 1
     - in
     - far side
   * - ``bbr_req``, ``bbr_we``, ``bbr_addr``, ``bbr_wdata``
     - 1, 1, 16, 32
     - out
     - held until ``bbr_ack``
   * - ``bbr_ack``, ``bbr_rdata``, ``bbr_err``
     - 1, 32, 1
     - in
     - from the ``clk_bb`` targets

Each half of the crossing is reset on its own clock. A reset of one side
reaches the other side through a synchronizer and clears it on that side's
own clock edges, so ``ack``, ``err`` and ``rdata`` change on ``clk_sys``
edges only, and ``bbr_req``, ``bbr_we``, ``bbr_addr`` and ``bbr_wdata`` on
``clk_bb`` edges only, whatever the other side's reset does. The side whose
reset rose stays in reset until the other side has cleared. The crossing
carries no access until both sides have left reset and seen each other do
so. An access that arrives before then waits, so an access in the first
cycle after a reset ends runs as soon as the handshake completes.

An access cut by ``rst_bb`` is sent again once both halves have left reset,
and it completes normally when that happens within ``TIMEOUT`` (200)
``clk_sys`` cycles of its start. Otherwise, and whenever ``clk_bb`` is
stopped, it ends with ``err`` after ``TIMEOUT`` cycles. A read that ends
without ``err`` always carries the value that the target returned. After a
time-out the ``clk_sys`` half resets itself, and the ``clk_bb`` half drops the
request on its first edges, also when its clock was stopped and starts again.
An access that ended with ``err`` this way never runs later, unless its
request had already passed the first of the three stages of the ``clk_bb``
synchronizer when ``clk_bb`` stopped. The target can then still carry it out on the first
``clk_bb`` edges after the restart. On the far side, a target that does not
answer within ``BB_TIMEOUT`` (64) ``clk_bb`` cycles ends the access with an
error.

The far side drives ``bbr_we``, ``bbr_addr`` and ``bbr_wdata`` from flops
without a reset, and only ``bbr_req`` is cleared, at once by ``rst_bb`` and on
a ``clk_bb`` edge by a reset of the ``clk_sys`` side. A reset that meets the
cycle in which a write reaches its register therefore touches no other
register, but the register itself can keep a mix of old and new bits through
``rst_bb`` (configuration mirror section of the specification).

Configuration mirror
~~~~~~~~~~~~~~~~~~~~

``cfg_mirror`` is the target of fabric block 3 on ``clk_sys`` and the only
master of the crossing. ``cfg_commit`` sits on ``clk_bb`` between the
crossing and ``reg_fabric_bb``. The specification's section on the
configuration mirror gives the recording and write-back rules.

.. list-table:: ``cfg_mirror`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk_sys``, ``rst_sys``
     - 1
     - in
     - clock and reset
   * - ``req``, ``we``, ``addr``, ``wdata``
     - 1, 1, 16, 32
     - in
     - access from the fabric, held until ``ack``
   * - ``ack``, ``rdata``, ``err``
     - 1, 32, 1
     - out
     - one-cycle completion
   * - ``cross_req``, ``cross_we``, ``cross_addr``, ``cross_wdata``
     - 1, 1, 16, 32
     - out
     - access to ``regbridge_bbr``, held until ``cross_ack``
   * - ``cross_ack``, ``cross_rdata``, ``cross_err``
     - 1, 32, 1
     - in
     - completion from ``regbridge_bbr``
   * - ``bb_loaded``
     - 1
     - in
     - ``cfg_loaded`` from ``clk_bb``, synchronized inside

.. list-table:: ``cfg_commit`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk_bb``, ``rst_bb``
     - 1
     - in
     - clock and reset
   * - ``bbr_req``, ``bbr_we``, ``bbr_addr``
     - 1, 1, 14
     - in
     - access from the crossing, word address bits [15:2]
   * - ``bbr_ack``, ``bbr_rdata``, ``bbr_err``
     - 1, 32, 1
     - out
     - completion to the crossing
   * - ``block_req``
     - 1
     - out
     - request to ``reg_fabric_bb`` for every other address
   * - ``block_ack``, ``block_rdata``, ``block_err``
     - 1, 32, 1
     - in
     - completion from ``reg_fabric_bb``
   * - ``rst_sys``
     - 1
     - in
     - ``clk_sys`` reset, synchronized inside
   * - ``cfg_loaded``
     - 1
     - out
     - the write-back has ended since the last ``rst_bb``
   * - ``cfg_ready``
     - 1
     - out
     - the time base may start, ``cfg_loaded``, or ``rst_sys`` seen high
       after a first configuration

``cfg_commit`` answers 0x03F8 and 0x03FC itself, one cycle after the request.
A write to 0x03F8 sets ``open``. A write to 0x03FC sets ``cfg_loaded`` if
``open`` is set and otherwise ends with ``err``. A read of either returns
``open`` in bit 0 and ``cfg_loaded`` in bit 1. ``rst_bb`` clears both flags.
``cfg_ready`` is ``cfg_loaded``, or ``rst_sys`` taken to ``clk_bb`` through
a two-flop synchronizer that ``rst_bb`` clears, once ``cfg_loaded`` has been
set at least once since the device was configured. The flag that remembers
it has no reset, so ``cfg_ready`` stays low while the oscillator is dead from
power-up, through any number of ``clk_bb`` resets.
The host cannot reach these addresses, because the bridge answers 0x0380 to
0x03FF itself.

From the start of a write-back until the mirror is idle again, and while it sees
``cfg_loaded`` low, it ends every access with ``err`` in the cycle after it
takes the request, without passing it on.

Rate tracker and delay line
---------------------------

.. note::

   The SRAM controller, the delay arbiter and the delay line are specified
   here but not built in this release. The rate tracker is built and tested as
   a unit (see its own section) but not yet wired between the jitter-buffer
   reader and the FM composite. Until both are, the reader feeds the FM
   composite directly and the diversity delay is zero.

The rate tracker of each station converts the studio's sample rate to the
station's and holds the sample stamped T at station time T plus its target
delay. Its output is written into the delay line, so the diversity delay adds
a whole number of 48 kHz samples to that.

Delay line
~~~~~~~~~~

Each station owns a circular region of 524,288 words in the SRAM. The rate
tracker writes one stereo word per 48 kHz station sample at index a mod
524,288, where a = floor(N / 1280), and the reader fetches index a minus the
delay in samples. The delay register is clamped to 480,000 samples (10 s).

Every word that the reader fetches must have been written during the current
lap of the line, because the SRAM holds whatever was written one or more laps
earlier, or random data after power-up. The controller therefore keeps, for each
station, the index range that has not been written since the line last
started:

* When the line starts (power-up, a reset of ``clk_sys`` or ``clk_bb``, or a
  change of the delay register), the whole line is unwritten.
* A write that completes removes its index from the range. Writes arrive in
  index order, so the range shrinks from its lower end.
* A write that misses its deadline (the request is not served in time, or
  ``clk_sys`` is in reset or has no clock) leaves its index in the range. A
  missed write below the current lower bound extends the range down to it, so
  the range is kept as a lower and an upper bound that can only grow through
  missed writes.
* A read whose index lies inside the range returns a muted sample, and the
  reader ramps the audio to and from mute over 1 ms as it would for a late
  read.

As an example, with a delay of 8 s the air carries silence for the first 8 s
after start-up. If ``clk_sys`` is reset for 50 ms at t = 100 s, the writes of
that interval are missed and the range covers them, so 8 s later the reader
mutes those 50 ms (with its ramps) instead of playing audio from one lap
(10.92 s) earlier.

A read that misses its deadline is replaced by a muted sample and counted, as
for every SRAM response that carries a stale tag.

SRAM arbitration
~~~~~~~~~~~~~~~~

The arbiter on ``clk_sys`` serves nine requesters: the write and the read of
each of the four stations and the register-bus test port. It grants one request
per cycle in a fixed round-robin order (station 0 write, station 0 read,
station 1 write, and so on, then the test port), starting after the last
requester granted, so a request waits at most eight grants. The SRAM is
pipelined, so at 384,000 accesses per second the longest wait is well under
one microsecond and far inside the 20.8 us of a 48 kHz sample.

A station's write and read never address the same word in one sample, because
the delay is at least one sample. A test-port access to a station's region is
allowed only while that station is stopped. If it meets a station access to
the same word anyway, the order of the round robin decides, and the test port
sees the word before or after the station's write depending on that order.
The result is not otherwise defined.

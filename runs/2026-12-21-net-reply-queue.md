# Reply to the request that releases clk_tx

## Cause

The top-level case reset-tx holds `clk_tx` in reset through bit 4 of
DOMAIN_HOLD and releases it 50 ms of simulated time later with one request
(write DOMAIN_HOLD, then read 0x0000). That request got no reply. A trace of
the framer and of DOMAIN_HOLD in the testbench showed the order of events:

```
42134.43 us  framer waiting starts port 1 open 00
42135.07 us  framer take descriptor port 1 open 00 give_up 1 wait 64
42135.08 us  framer drop 10 state 4
42135.18 us  domain_hold 0010000 -> 0000000
42135.25 us  framer fifo_open 00 -> 11
```

The hold was released only after the framer had given up. The register
bridge sends a reply's descriptor and five header words before it runs the
first operation, and it holds two words itself. The framer took no word of a
reply whose transmit FIFO was closed, so the bridge stalled in its reply
header, the write that would open the FIFO never ran, and the request waited
on its own reply until the 64-cycle wait dropped it. The transmit FIFO's
release handshake was not the cause.

## Fix

`net_tx_framer` now has a queue of 16 reply words in front of it, with a
registered head. The queue takes words whenever it has room, and
`reply_ready` is low only in `rst_sys` or when the queue is full. The
64-cycle wait for a closed port now starts when the descriptor reaches the
head of the queue. The bridge can therefore send the whole reply header and
run the write, and the FIFO opens inside the wait.

The network unit bench has a new case, `reply_opens_tx`. It holds `rst_tx`,
offers a reply and releases `rst_tx` once the framer has taken four words,
which is when the bridge would run the write. On the framer before the fix:

```
note  4 of 10 reply words taken 690 ns after the offer in rst_tx
note  0 frames sent after the release, DROP_REPLY rose by 1
FAIL  reply whose request releases rst_tx is sent whole
FAIL  reply not counted in DROP_REPLY
```

With the queue:

```
note  4 of 10 reply words taken 50 ns after the offer in rst_tx
note  1 frames sent after the release, DROP_REPLY rose by 0
```

## Results

| Check | Before | After |
|---|---|---|
| `make test-net` | 6 passed, 1 failed (new case) | 7 passed, 0 failed |
| `make lint-net` | not rerun | 13 passed, 0 failed |
| `make test-spec2-net` | 603 passed | 604 passed, planted fault caught |
| top-level reset-tx, seed 1, PPS 4.0 ns | 26 passed, 2 failed | 28 passed, 0 failed |
| `make test-top TB_TIMEOUT=3000` (every CI case) | 9 of 10 as expected, reset-tx a listed miss | 10 passed, 0 failed |

The release request is answered with status 00 (both operations done), and
reset-tx now runs in CI as a case that must pass. The CI run of every case
took 19 min on a machine with a load of about 45 on 15 cores, and with the
default limit of 600 s per case five cases timed out before they ended, so
the figures above come from the run with a limit of 3,000 s.

Synthesis of the whole design with the queue (`make synth pack
check-top-ports`) gives 25,535 LUT4 and 33,817 flops, against 25,518 and
33,772 in the synthesis of `f35ad20` with the kept bridge flag, and the
design packs for the device.

## Not checked

Out-of-context timing of the Ethernet unit was not rerun. The queue adds 16
words of 34 bits in distributed RAM and a registered head, and `reply_ready`
now comes from the queue pointers instead of the port state, which shortens
that path. A request whose write to DOMAIN_HOLD comes after several slow
accesses can still outlast the 64-cycle wait, and the interface document
tells the host to put that write first.

# Ethernet unit testbench and host model

`make test-model` runs the host model self-tests (`test_host_link`,
`test_host_generator`). `make test-net` builds a Verilator testbench of
`net_top` (tests/units/net/tb_net.cpp) and runs its three cases, `traffic`,
`overflow` and `resets`. The testbench drives the RGMII receive pins from the
host model with the two receive clocks at +100 and -100 ppm in `traffic`, +50
and -30 ppm in `resets`, and judges every frame by the model's verdict.

## Cause and fix

The first `traffic` run crashed in the testbench itself. A runt frame was cut
from two different temporaries of the same frame, so the iterators belonged to
different vectors. The frame is now built once and resized.

The second run sent two ARP answers for one request. The framer saw the
router's pending flag in the cycle after it had asked to clear it, because the
clear is registered in the router. The framer now ignores a pending flag in
the cycle in which its own done pulse is high.

The transmitted frames then came out with every low nibble one byte late. The
simulation model of ODDRX1F updates its output only on a clock edge, with the
data that its own registers held before that edge, so D0 of the previous cycle
leaves beside D1 of the current one. The RTL follows the primitive's
documented behaviour, so the testbench now reads the bytes at the inputs of
the ODDRX1F cells instead of the pins, and the model needs a fix from its
owner.

Later the build failed in system headers, because a new header
`model/include/sched.h` shadowed `<sched.h>` under `-I model/include`. The
testbench now takes the model headers with `-iquote`.

## Report lines

```
net: case traffic ok (15 passed, 0 failed)
  note  18 delivered, 58 overflowed, 76 sent
net: case overflow ok (4 passed, 0 failed)
  note  3 stream packets given up during rst_bb
  note  backup frame in the first cycle: RX_OVERFLOW 0, RX_STREAM 16
  note  0 packets cut by resets on the read side
  note  port 0: 38 of 54 stream packets delivered
  note  port 1: 30 of 31 stream packets delivered
net: case resets ok (7 passed, 0 failed)
3 passed, 0 failed
test-model: test_host_generator ok (14 passed, 0 failed)
test-model: test_host_link ok (48 passed, 0 failed)
```

## Before and after

| Run | traffic | overflow | resets |
|---|---|---|---|
| First build | crash | 4 of 4 | 4 of 6 |
| Runt frame fixed | 8 of 15 | 4 of 4 | 4 of 6 |
| ARP answer once, settle until quiet | 13 of 15 | 4 of 4 | 6 of 6 |
| Bytes read at the ODDRX1F inputs | 15 of 15 | 4 of 4 | 6 of 6 |

The same three cases passed after each later RTL change of the timing work
(run `2026-12-21-net-ooc`). A check of `DROP_STREAM` was added last, with
`rst_bb` held for 20 us so that frames reach the router during the reset, and
`resets` then passed 7 of 7.

## Checks shown to fail

In a copy of the tree, the router was made to accept any IPv4 header checksum.
`traffic` failed four checks (stream packets and counters of both ports). An
unused signal added to the router failed `make lint-net` on every top that
contains it. `tests/units/net/run.sh` with a missing binary printed
`0 passed, 1 failed`. A wrong CRC polynomial in the host model failed 22 of
the 48 checks of `test_host_link`.

## Not checked

The transmit pins are not checked, for the reason above. `rst_sys` and
`rst_bb` did not happen to cut a packet that the testbench was reading (0 cut
packets), so the rule that the scheduler discards such a packet is only
exercised by the split routine of the testbench on paper. `DROP_ARP` is not
driven to a nonzero value. The frame that started in the
first cycle after `rst_rx_backup` was delivered, so the overflow path after a
reset was not taken. The testbench covers `net_top` alone, without the stream
scheduler or the register bridge.

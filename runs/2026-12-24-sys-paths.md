# clk_sys paths of the release 1.1 seeds, tried and taken out

Two `clk_sys` paths came within 10 % of the clock in the place and route of
the subcarrier RTL, and the release aim is to pipeline every such path. Both
are repeated shapes: one shared register feeding logic on every side of the
device, and a consumer's ready that passes a state decode before it reaches
the flops it enables.

| Run | Seed | `clk_sys` (MHz) | Path | Logic + routing (ns) |
|---|---|---|---|---|
| 2026-12-23-pnr-subcarrier (c427f67) | 4 | 108.61 | register fabric `target_addr` to `test_data` of the delay-line registers | 1.48 + 7.73 |
| 2026-12-23-pnr-subcarrier (c427f67) | 3 | 108.57 | `u_stream_flush.reset_stage` through the router to `out_word` | 2.02 + 7.20 |
| 2026-12-23-pnr-subcarrier (c427f67) | 1, 2 | 111.77, 112.69 | register fabric `target_addr` to its `busy` flag | 2.20 + 6.75, 2.02 + 6.86 |
| 2026-12-23-release-1.1 (654c6cd) | 4 | 108.55 | stream FIFO flush (`w_alive`) of the network unit through the router to `out_word` | 1.84 + 7.38 |

## Router output word

The router loaded `out_word` in four places: from the skid word when the
consumer took the output, and from the descriptor, the first header word or
a payload word in the state that sends it. Each load was gated by the
state's send condition, which includes the consumer's ready (through the
stream FIFO's `wready` and the flush), so that ready passed the state decode
before it reached the 34 flops.

The change loaded the output word whenever the output register is open (`out_open`,
empty or being taken), from the skid word when the skid register is full and
otherwise from the word that the current state would send. The skid word
loaded the payload word whenever the skid register is empty. A word that is
loaded while its valid flag stays clear is never read: the stream FIFO, the
bridge and the request path use the word only on valid and ready, and
`out_word[32]` is read only when the output is taken. When the flag is set
the loaded word is the one that the old code loaded, because a payload word
is taken only while the skid register is empty and the skid register is
full only while the output register is full.

## Register bus copies

The register fabric registered one write flag, address and write data for
all eight targets, and that copy had to reach the delay-line registers, the
time base, the network unit, the configuration mirror, the serial block and
the control unit from one place. The change registered the bus once for
each target (`g_bus`, kept by attribute), loaded by the same condition, so
every copy equals the first in every cycle and each can be placed beside its
target. Only the fabric registers the address, and a target still decodes
it only with its request, as before.

Synthesis of the image kept the copies apart and dropped the two that no
target reads (capture buffer and clock monitors):

| Count | 654c6cd | 9d854c7 |
|---|---|---|
| flip-flops | 47,211 | 47,414 |
| LUT4 | 38,467 | 38,494 |
| CCU2C | 11,009 | 11,020 |

## Tests

`make test-fabric` gained a check that every target's copy equals the first
in every cycle (94 of 94 passed). With a fault planted in copy 2 (the
address XOR 1) the check failed with 2,084 cycles different, 92 passed and
2 failed. `make test-cfg`, `make test-net` and `make lint` passed. In a
`make ci` of the same RTL at a one-minute load of about 100 (two release
runs beside it) every stage passed except the top-level cases `exciter` and
`supervision`, which ran past the bench's 5,400 s wall-clock limit without
a verdict, and the planted short copy of the transmit MAC bench, which ran
past its 120 s wall-clock limit (that bench now counts processor time). The
two top-level cases were not run again.

A formal equivalence check of the old and new router (a miter with `sby`
bounded model checking) was tried and abandoned: neither Yices nor the ABC
`bmc3` engine got past depth 17 to 19, which the header checksum needs. The
router was not proven equal to the old one.

## Place and route

`.ci/release` of 9d854c7 (`make -k -j12 release`) started at 03:09:27 UTC
beside the release run of 726cedc, which has the RTL of 654c6cd. The seeds
of 9d854c7:

```
seed2: ERROR: Max frequency for clock '$glbnet$clk_sys': 98.56 MHz (FAIL at 100.00 MHz)
seed4: Info: Max frequency for clock '$glbnet$clk_sys': 108.11 MHz (PASS at 100.00 MHz)
seed1: Info: Max frequency for clock '$glbnet$clk_sys': 108.41 MHz (PASS at 100.00 MHz)
```

| Seed | 726cedc `clk_bb` / `clk_sys` (MHz) | 9d854c7 `clk_bb` / `clk_sys` (MHz) | 9d854c7 processor time (s) |
|---|---|---|---|
| 4 (committed) | 70.71 / 108.55 | 73.33 / 108.11 | 2,675 |
| 1 | 76.45 / 113.38 | 71.74 / 108.41 | 4,074 |
| 2 | 71.48 / 111.58 | 78.15 / 98.56, fails | 3,172 |
| 3 | 76.61 / 111.94 | not routed, 87,519 arcs left after 3,326 s of routing | 4,177 when stopped |

The seeds of 726cedc are those of 654c6cd to the hundredth of a MHz. The
names of the cells along each path come from the flattened netlist, so the
units that they name are only where each path starts and ends.

| Seed | `clk_sys` path of 9d854c7 | Logic + routing (ns) |
|---|---|---|
| 4 | transmit FIFO `w_alive` of the main port (column 18) through the framer (column 81) to a clock enable of the main port's FIFO logic | 1.65 + 7.59 |
| 1 | stream FIFO `w_alive` through the router's `pick_port` and `skid_valid` decode back into the stream FIFO's write logic | 2.38 + 6.85 |
| 2 | transmit FIFO `w_alive` of the main port through the framer and back, as on seed 4 | 1.65 + 8.49 |

The out-of-context run of the Ethernet unit in the same release run failed
on seed 1, `clk_sys` 130.92 MHz against its 133 MHz aim (seeds 2 and 3:
148.99 and 134.48 MHz), where 726cedc gives 138.12 to 140.59 MHz. So the
release of 9d854c7 would have failed. It was stopped at 04:52 UTC after
6,182 s at a mean one-minute load of 104 (66 to 165) on 15 processors, with
its simulations still running.

## Result

The two paths that were fixed left the critical paths, but the next members
of the same family took their place within 10 % of the clock: the
write-side `w_alive` flags of the network unit's FIFOs feed the framer's and
the router's send decisions, and through them the clock enables of many
flops, from wherever the FIFOs sit. One seed lost `clk_sys`, one did not
route in the time that the unchanged RTL needs, and the unit's own
out-of-context aim was missed. The change was taken out again (b4d94bd), and
release 1.1 keeps the RTL of 654c6cd.

The `clk_sys` paths within 10 % of the clock stay open. The next fix to try
is to register the FIFOs' `w_alive` and ready terms once beside their
consumers, so that no send decision starts at a flag on the far side of the
device, and to time it out of context and on four seeds before a release.

The placement of seed 4 of 9d854c7, drawn by the flow's placement stage, is
runs/2026-12-24-sys-paths.png.

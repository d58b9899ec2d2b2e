# Resets read between clock edges: edge-aligned sclk and rst_bb_sync resets, frame FIFO opening

Release 1.1.2 still let two resets reach logic out of reset between its
clock edges. The read side of a frame FIFO opened from `r_alive`, which a
write-side reset drops at once, and `rst_sclk` cleared the gearbox output
while the DAC cells read it. Reading the reset block for the same cause found
two more: `rst_sclk_r` cleared the PPS group while `clk_bb` read it, and
`rst_bb_sync`, which the scheduler, delay lines and sideband generator take
as a synchronous reset, was a `reset_sync` output that asserts between edges.
The PPS group also stayed in place when `sclk_r` stopped, and `clk_bb`
decoded it in every cycle.

## Fix

- The reset block makes `rst_sclk_l`, `rst_sclk_r` and `rst_bb_sync`
  edge-aligned: a one-stage `reset_sync` catches the cause at once and a
  two-stage `sync_bit` without a reset follows. They assert on the second or
  third edge after the cause and release on the same edge as a three-stage
  `reset_sync`. `reset_sync` and `sync_bit` accept one stage.
- The phase trackers, the gearboxes and the PPS group take the `sclk` resets
  as synchronous resets. The phase flops power up low and follow `mid_cycle`
  in reset, so the PPS group is cleared on the `sclk_r` edges between
  `clk_bb` edges. The group carries a sequence bit, and `clk_bb` takes a
  group only when the bit has changed.
- The frame FIFO's `r_open` takes `r_alive` through a synchronizer, and
  `r_peer_alive` is reset by `r_unit` only.
- The logic-region flip-flops are locked to sites in their regions
  (constraints/floorplan.py), as tried by hand in
  runs/2026-12-26-logic-region-stall.md, instead of being constrained to the
  regions, which stalled the static placer on some seeds.

## Tried and taken out

An edge-aligned `rst_sys_sync` for the two register bridges (37ecb22) made
the bridges' `clk_bb` half clear two or three `clk_sys` edges later. The
top-level case `crossing-reset-050` then missed its planned window:

```
FAIL  rst_sys met the write-back write in its sampling window as planned: glitch at 41.770 ms, 2 crossing resets by rst_sys, 0 in a sampling window
90 passed, 1 failed
```

Every register still read back its value, but the case no longer tests the
edge that it was written for, so the bridges keep `rst_sys` (6529343) and the
README names their synchronous use of it among the open items.

## Out-of-context timing of the Ethernet unit

The first form moved `net_core` under its 133 MHz `clk_sys` aim on two of
three seeds. The worst path in each was the shared framer's ARP start, from
`write_open` of a transmit FIFO through `arp_start`, `head_ready` and the
reply queue's load to the enables of the queue head, with about 4.8 ns of its
8.4 ns in four routes between the two FIFOs and the framer. That path was
already the one within 10 % of `clk_sys` in the release run of ea7a7b3. The
fix makes `write_open` a flop (the second stage of the peer flag's
synchronizer, equal in every cycle to the old AND of the two flags), and
gives the writer a kept copy of it, so the framer's copy is placed beside the
framer.

| Commit | `clk_sys` seed 1 | seed 2 | seed 3 | `make ooc-net` |
| --- | --- | --- | --- | --- |
| 9719161 (release 1.1.2) | 137.68 | 135.52 | 137.59 | pass |
| 37ecb22 | 137.14 | 121.23 | 129.65 | fail |
| ec703bd (`write_open` a flop) | 140.19 | 118.81 | 136.11 | fail |
| 76f572b (writer's copy) | 138.22 | 139.92 | 133.74 | pass |

`make ooc-upc` on 37ecb22 passed on all four seeds (`clk_bb` 137.95 to
170.18 MHz against 82, `sclk` 344.71 to 389.71 MHz against 164).

## Four-state run

With the `sclk` logic out of reset, the four-state run of ec703bd found
`led` unknown after the domain resets: the group flag was unknown before
`sclk_r` ran, `clk_bb` took it, and the PPS absence counter of the monitor
stayed unknown. The phase flops and the group flag now power up low, as every
flop of the device does, and each group register has its own enable, which
keeps the netlist's multiplexers free of unknown constants. `make
test-fourstate` on a1069a7: 20 passed, 0 failed.

## Not done

- The register bridges still take `rst_sys` as a synchronous reset, and
  units on `rst_bb_sync` sample, in the cycles before their copy asserts,
  signals that `rst_bb` clears between edges.
- The capture command's and the bridge's own time-out resets still act
  through an asynchronous reset on the logic that reads them.
- A frame FIFO's frame end and shown pointer, which keep their values
  through a write-side reset, take the writer's commit, which that reset
  clears between edges.
- The write side's open flag and its copy are the second stage of the peer
  flag's synchronizer behind a gate with `w_clear`, so that stage has less
  resolution time than in a plain two-flop synchronizer.
- Simulation resolves no synchronizer late, so the third-edge cases of the
  edge-aligned resets were never seen.

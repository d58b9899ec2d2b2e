# Network ready paths registered, tried and taken out

The committed seed of release 1.1 (726cedc, RTL of 654c6cd) has 8.6 % on
`clk_sys`, on the network unit's stream FIFO flag `w_alive` through the
router's send decision to `out_word`, and the release aim is to pipeline
every path within 10 % of its clock. An earlier attempt on the consumers'
side (run 2026-12-24-sys-paths) moved the limit to the next `w_alive` paths
of the same family. This attempt started the family's paths from registers
beside their consumers.

## Change (0f3d042, 2dbe3fa)

| Block | Change | Visible cycles |
|---|---|---|
| `async_fifo` | parameter `READY_REG`: `wready` from one register that holds the open condition of the last write clock beside the full flag of this one; set only on the network unit's stream FIFO | `wready` rises one write clock after the FIFO opens, otherwise equal |
| `net_tx_framer` | registered copies of both transmit FIFOs' open and room flags; the frame fields loaded in every idle cycle with the state as their only clock enable; the data word loaded in every cycle, since the FIFO reads it only with the write pulse | a reply sees a FIFO open one cycle later; with the copy at most four appends are missing from the fill pointer that a room flag came from, so a write leaves at most 1,023 of 1,024 words used |
| `net_rx_mac` | `fresh` flag in place of the 11-bit compare `count == 0 && lane == 2`, which holds in DATA until its first byte | none |

The first build of the change failed `make lint` of the image (the full
flag unused with `READY_REG`); 2dbe3fa keeps that flag only in the
unregistered branch.

## Tests

| Run | Result |
|---|---|
| `make test-net` | 12 of 12 cases, planted flush fault caught |
| `tests/units/common/run.sh` | 12 of 12, the FIFO bench also on four clock pairings with `READY_REG` |
| planted faults in the `READY_REG` bench | ready without the full flag: 2 of 9 cases failed; ready without the release flags: 1 of 9 failed |
| `make lint` | 3 of 3 after 2dbe3fa |
| clean-clone `.ci/run` of 2dbe3fa with an empty home, beside the release run | failed, status 2 after 4,268 s: every top-level case passed (`exciter` 16 of 16 in 4,229 s), but the out-of-context run of the shared dual-clock FIFO (`ooc-common`, `READY_REG` off) missed its 167 MHz aim on seed 2 with `wclk` 165.32 MHz, on the loop from the full flag through the write pointer's increment and Gray compare back to the full flag (1.96 + 4.09 ns). The same stage of 6ca0097, with the RTL of 726cedc, gave 169.98 MHz on that seed |

No formal equivalence of the framer or the receive MAC with their earlier
versions was run.

## Out of context, `make ooc-net`

Each row is a build of the unit on the way to 2dbe3fa, three seeds side by
side (aims: `clk_sys` 133, `rxc_main` 167 MHz).

| RTL | `clk_sys` seeds 1, 2, 3 (MHz) | `rxc_main` seeds 1, 2, 3 (MHz) | Verdict |
|---|---|---|---|
| 726cedc (release run) | 140.59, 139.04, 138.12 | 181.92, 194.55, 168.86 | pass |
| stream FIFO ready and framer flag copies | 139.86, 136.15, 146.28 | 183.65, 191.90, 166.09 | fail, receive MAC `count` through the start compare to the clock enable of its data word, 1.49 + 4.53 ns |
| and the `fresh` flag | 126.09, 142.82, 135.14 | 197.67, 183.72, 168.35 | fail, framer copy of the backup FIFO's open flag through `arp_start` and the take decision to the frame fields' clock enable, 1.65 + 6.28 ns |
| and the idle-cycle field loads | 136.11, 138.93, 140.83 | 195.73, 216.54, 202.06 | pass |
| and the unconditional data word (0f3d042) | 141.88, 142.45, 145.24 | 188.57, 189.11, 185.67 | pass |
| 2dbe3fa in its release run | 138.75, 140.45, 150.53 | 194.70, 193.42, 189.93 | pass |

## Place and route

`.ci/release` of 2dbe3fa (`make -k -j12 release`) started at 08:16:20 UTC
beside the clean-clone CI of the same commit (one-minute load 48 to 103).
Seeds in the run's timing table:

```
seed            clk_bb     clk_sys      sclk_l      sclk_r      clk_tx  rgmii_main_rxc  rgmii_backup_rxc  verdict
target           61.44      100.00      122.88      122.88      125.00          125.00            125.00
seed4            74.67      102.12      169.12      171.70      171.91          169.18            160.21  PASS
  seed4: 3030 s of processor in 2945 s, limits 12000 s and 24000 s
seed1            74.34      114.50      168.75      199.20      172.95          167.76            154.85  PASS
  seed1: 3102 s of processor in 3018 s, limits 12000 s and 24000 s
seed2                -           -           -           -           -               -                 -  FAIL
  seed2: 2771 s of processor in 2690 s, limits 12000 s and 24000 s
  seed2: nextpnr exit status 1
seed3            68.62      110.42      167.03      166.14      167.84          167.62            154.77  PASS
  seed3: 2439 s of processor in 2351 s, limits 12000 s and 24000 s
```

Seed 2 routed and ended on `ERROR: Max frequency for clock '$glbnet$clk_sys':
97.93 MHz (FAIL at 100.00 MHz)` (`clk_bb` 75.12 MHz). The crossing check
passed 1,291 of 1,291 endpoints and the floorplan check 15 of 15 on every
seed, and the I/O register check found the 109 I/O logic cells on each.

| Seed | 726cedc `clk_bb` / `clk_sys` (MHz) | 2dbe3fa `clk_bb` / `clk_sys` (MHz) |
|---|---|---|
| 4 (committed) | 70.71 / 108.55 | 74.67 / 102.12 |
| 1 | 76.45 / 113.38 | 74.34 / 114.50 |
| 2 | 71.48 / 111.58 | 75.12 / 97.93, fails |
| 3 | 76.61 / 111.94 | 68.62 / 110.42 |

No network path leads any seed. The `clk_sys` paths of 2dbe3fa (cell names
from the flattened netlist, so they name a unit only at a path's ends):

| Seed | Path | Logic + routing (ns) | Longest hops (ns) |
|---|---|---|---|
| 4 | backup port's PHY management master: phase counter through the slot decodes to the clock enable of `mdio_enable` | 2.21 + 7.58 | 2.54, 1.92 (rows 71 to 35 and back to 66) |
| 2 | time registers: the keeper's 32-bit `keep_past_half` compare and the `keep_now != keep_sent` compare to the clock enable of the keeper crossing's held word | 2.77 + 7.44 | 3.12, 1.25 |
| 3 | register fabric `target_addr` through the serial block's and the network counters' read selects | 2.02 + 7.04 | 1.72, 1.28 |
| 1 | network register service flag through the bridge's `request_ready` | 2.48 + 6.25 | 1.66, 1.41 |

The placement picture of seed 4 is runs/2026-12-24-net-ready-paths.png.

## Result

The change met its own aim: in the unit's out-of-context runs and on every
full seed the network paths left the top, and the receive clock's margin in
the unit grew. The full device did not follow: every seed's `clk_sys` path
is now in another unit, each with one or two hops of 1.3 to 3.1 ns across
the device, the committed seed dropped to 2.1 % and seed 2 failed. With
726cedc one seed had a path within 10 %; with 2dbe3fa two seeds did, one of
them failing. Three RTL versions (654c6cd, 9d854c7, 2dbe3fa) now show that
fixing the paths that a seed reports moves the limit to another member of a
large set of paths of 2 to 3 ns of logic whose routing depends on where the
placer spreads the logic at 76 % LUT use (63,717 of 83,640 LUT4); one round
of four seeds per change does not converge on them.

The release run was stopped at 09:25 UTC after its seeds, with its
simulations still running, since the commit could not replace release 1.1.
The RTL was taken back to that of 726cedc, so main again builds the
released image.

The failed `ooc-common` stage shows that the shared FIFO's write side
has little margin at its out-of-context aim: moving the full flag's register
into a generate branch, with the same logic, cost seed 2 of that stage
4.7 MHz.

## Not run

The release stages after the seeds and the place-and-route checks (cases,
coverage, netlist runs) did not finish for 2dbe3fa. No seed was run on a
fix of the four new paths.

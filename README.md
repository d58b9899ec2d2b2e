# narval-exc

Production image of a four-station FM-plus-HD Radio hybrid exciter on a Lattice
ECP5 LFE5U-85F, speed grade 8, CABGA381, written in SystemVerilog with a
bit-exact C++ reference model. Each station takes stereo audio, RDS blocks and
mapped OFDM carriers from its studio host over UDP, builds the FM composite and
the HD sidebands, sums them under level loops and crest control, and leaves as
a real IF at 122.88 MS/s on its own LVDS DAC.

## Documents

| Document | Contents |
| --- | --- |
| doc/specification.rst | Station path, numeric behaviour of every unit, clock and reset plan, floorplan, sizes and margins, targets fixed from the model |
| doc/interface.rst | Pins, host packets, registers, DAC lanes and unit boundaries, with the outcome wherever two requests meet |
| doc/pinout.rst | Pin and bank plan, generated from tools/pins/pinplan.csv |
| doc/bringup.rst | Board bring-up: loading the image, first register reads and their values, status lights, bring-up order, symptoms and probe points |
| doc/design_review.rst | Review findings with their fixes and the tests that cover them |
| runs/ | Records of the runs that decided something, with their figures |

## Commands

The test command is `make ci`. `.ci/run` installs what it needs, checks that
the FPGA tools of the machine image are present and calls `make ci` from an
empty build folder. It lints the RTL, runs the model tests, every unit bench
and specification bench, the top-level testbench, the four-state run, the
planted-bug check and the document checks, synthesizes the whole design and
packs it for the device.

| Command | What it does |
| --- | --- |
| `make ci` | Everything that CI runs |
| `make release` | Every full-size result from committed files: place and route of four seeds with the timing judge, crossing check, I/O register check, floorplan check, placement picture and bitstream, out-of-context runs of every unit, long benches, release cases of the top-level testbench, coverage and the netlist run |
| `.ci/release FOLDER [JOBS]` | `make release` from a clean clone of the committed head into an empty build folder under FOLDER, every target timed |
| `make model` | Murphi models of the redundancy, replay and delay-path tag protocols (needs Debian's rumur) |
| `make pinplan` | Regenerate the LPF and the pinout table from the pin plan |

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) to keep results between checkouts. Every stage rebuilds when the
content of its inputs changes, not their dates.

The tools are Yosys 0.69 with its slang front end, nextpnr-ecp5 0.11.1 with
`--placer static`, ecppack, Verilator 5.046, Icarus Verilog 13 and rumur.

## Status

Figures name the commit and the run record that made them. "RTL of" means
the run used that commit's RTL, possibly with a later testbench.

### Release 1.1.3

Release 1.1.3 fixes resets that reached logic out of reset between its clock
edges in release 1.1.2 and adds no feature. BUILD_INFO still reads
0x01017402, so the release commit named here is the only way to tell the
images apart. Each fix came with cases that fail on the release 1.1.2 RTL
(9719161):

| Fault | Fix | Cases that fail on release 1.1.2 | Run record |
| --- | --- | --- | --- |
| The read side of a frame FIFO opened from `r_alive`, which a write-side reset drops between `rclk` edges, while `r_open` and the read pointer registers were not in that reset (review row B29) | `r_open` takes `r_alive` through a synchronizer on `rclk`, and `r_peer_alive` is reset by the read side's own reset only. The writer takes a kept copy of the open flag, a flop equal to the FIFO's own in every cycle, which keeps the Ethernet unit's `clk_sys` path from the FIFOs into the shared framer within its out-of-context aim | `fifo_open_phase` of `make test-net` (inputs moved off the edge at 128 of 128 instants) | runs/2026-12-27-frame-fifo-open.md, runs/2026-12-27-edge-aligned-resets.md |
| `rst_sclk_l` and `rst_sclk_r`, `reset_sync` outputs, cleared the gearbox output while the DAC cells read it and the PPS group while `clk_bb` read it; `rst_bb_sync`, a synchronous reset of three units, had the same form (B30) | The reset block gives edge-aligned forms of these resets (a catch flop and two synchronizer stages), and the phase trackers, gearboxes and PPS group take the `sclk` resets synchronously. `dac_sample` reads zero from the third `sclk` edge after the cause | `sclk_reset_phase_sweep` and `bb_reset_phase_sweep` of `make test-upc`, `reset_copy_edges` and `pps_group_reset_phase` of `make test-time` | runs/2026-12-27-gearbox-sclk-reset.md, runs/2026-12-27-reset-copies-pps.md |
| A PPS group that `sclk_r` left in place when it stopped was decoded by `clk_bb` in every cycle, 65 edges for one (B31) | The group carries a sequence bit, and `clk_bb` takes a group only when the bit has changed | `pps_sclk_stop` of `make test-time` | runs/2026-12-27-reset-copies-pps.md |

The logic-region flip-flops are now locked to sites in their regions by the
flow's floorplan script instead of being constrained to the regions, the
form that stalled the static placer on some seeds. Two checks changed with
the fix. `bb_reset_phase_sweep` checked that `rst_sclk` clears `dac_sample`
at once, and it now checks that `dac_sample` reads zero from the first `sclk`
edge at which `rst_sclk` is high. The `slot-epochs` probe of
`exciter-restarts` took the slot table at the rise of `rst_bb_sync`, which
now comes two or three `clk_bb` edges after `rst_bb`, when the stopped time
base has already cleared every slot; it now takes the table as `rst_bb`
rises. Every other case of release 1.1.2 passes with its expectations
unchanged. The specification's configuration mirror figures and the
interface document's host access times were measured again on this RTL
(runs/2026-12-27-mirror-pass-figures.md,
runs/2026-12-27-host-access-cycles.md).

The release run of d46d022 started from a clean clone into an empty build
folder at 21:02:22 UTC on 2026-12-27 and ended after 10,766 s with status 0:
`make release` passed every stage as one target
(runs/2026-12-28-release-d46d022.md, runs/2026-12-28-release-d46d022.png).
All four seeds meet every clock, setup and hold, and each left the placer's
legalisation at once. The committed seed 4 reaches `clk_bb` 73.62 MHz
against 61.44 (19.8 % margin), `clk_sys` 103.62 MHz against 100 (3.6 %),
`sclk_l` 173.40 and `sclk_r` 151.52 MHz against 122.88, `clk_tx` 155.09,
`rxc` 178.73 and 187.58 MHz against 125, with one register within 10 % of
`clk_sys` (9.65 ns, a register read path into the delay line's register
block, listed by `flow/near_paths.py` run by hand). Seeds 1, 2 and 3 reach
`clk_sys` 120.13, 108.58 and 105.40 MHz and `clk_bb` 74.13, 75.25 and
75.98 MHz. On every seed the crossing check passes 2,046 of 2,046 endpoints
(tightest `clk_bb` into the falling `sclk_l` edge 1.01 to 1.07 ns against
1.53), all 109 data pins use their I/O registers and the floorplan check
passes 15 of 15. The bitstream packs from seed 4 (64,770 LUT4, 47,721
flip-flops), and the routed figures of the interface document are those of
seed 4 of d46d022.

The same run passed every out-of-context unit (`net_core` `clk_sys` 138.22,
139.92 and 133.74 MHz against 133), all 17 release cases of the top-level
testbench, both 100 ppm drift cases among them (delay within -270 to +304
and -304 to +258 ticks of 64,576, the figures of release 1.1.2), the
planted release bug (row 16), the image netlist in lockstep with its RTL
(3,706,608 compares, no difference), the netlist smoke case (37 checks with
exactly the 17 listed misses), the Ethernet unit's netlist, the time base
runs (230 of 230), the long benches, the measurements and the four-state
run. Coverage over 28 cases reached 93.4 % of lines without the ROM tables
and 72.6 % of toggle points. At 22:15 and 22:35, after place and route had
ended, the drift cases, the coverage drift cases and the netlist smoke case
were raised by hand from autogroup nice 10 to 0; no seed or case was
stopped. No ECO or metal change was made, so no ECO script is kept. CI
passed from a clean clone of cc74c7b with an empty home in 898 s on a quiet
machine; the commits after it change only the README.

### Release 1.1.2

Release 1.1.2 fixes two faults of release 1.1.1 and adds no feature.
BUILD_INFO still reads 0x01017402, because the register has no field below
the minor version, so the release commit named here is the only way to tell
the images apart. Each fix came with cases that fail on the release 1.1.1
RTL (52f46cd):

| Fault | Fix | Cases that fail on release 1.1.1 | Run record |
| --- | --- | --- | --- |
| The reply to a request that writes its port's own `IP_ADDRESS`, `UDP_PORT` or MAC address left with a mix of old and new addresses, and after an `IP_ADDRESS` write with the header checksum of the old address, which a host drops (review row B27) | The framer copies the port's MAC address, IP address and UDP port when it starts a frame, ARP or register reply, and builds every header word and the checksum from the copy, so a reply leaves with the addresses held when it was started | `reply-address-write` (CI, now listed to pass, 4 checks fail on release 1.1.1), `reply_address_write` of `make test-net` | runs/2026-12-27-reply-address-write-fixed.md |
| A reset of the far side of `async_fifo` or `handshake_xfer` changed the near side's outputs between its clock edges while the logic that reads them was out of reset (B28). The frame FIFOs, the `clk_bb` register crossing and the gearbox had the same fault | `peer_reset` holds the reset side until the other side has cleared, and clears the other side through a two-flop synchronizer on its own clock; the handshake toggles pass three stages; the same change in `net_frame_fifo`, `regbridge_bbr` and `upc_gearbox`. The dual-clock FIFO keeps its next pointers in registers, which the clear would otherwise have pushed under its out-of-context aim | phase sweeps of the far reset: four cases of `make test-common`, `far_side_at_reset` of `make test-spec-common`, `fifo_reset_phase` of `make test-net`, the sweep step of `make test-fabric`, `bb_reset_phase_sweep` of `make test-upc` | runs/2026-12-27-crossing-far-reset.md, runs/2026-12-27-far-reset-other-blocks.md, runs/2026-12-27-fifo-next-pointers.md |

Expectations changed only where a check encoded the old asynchronous clear
of the far side: the reset windows of the shared-block unit and
specification benches, `stream_valid` in the first three `clk_bb` edges of
an `rst_sys` hold in the network specification bench, `dac_sample` in the
first two `sclk` edges after `rst_bb` in two upconverter unit cases and one
specification case, and the plan of the crossing-reset cases, whose glitch
is now timed from the request reaching the last synchronizer stage (0.5
periods meets the block's sampling edge). Each changed check was seen to fail
on a planted copy whose outputs fall one edge later, or with its window one
edge shorter. `reply-address-write` gained a check that
each reply leaves from the old addresses, and the interface document's
capture-outcome row for a trigger after a timed trigger names the armed
state.

The release run of ea7a7b3 started from a clean clone into an empty build
folder at 05:39:56 UTC on 2026-12-27 (runs/2026-12-27-release-ea7a7b3.md,
runs/2026-12-27-release-ea7a7b3.png). The committed seed 4 meets every
clock, setup and hold: `clk_bb` 75.29 MHz against 61.44 (22.5 % margin),
`clk_sys` 108.17 MHz against 100 (8.2 %), `sclk_l` 164.23 and `sclk_r`
190.51 MHz against 122.88, `clk_tx` 165.32, `rxc` 162.28 and 169.75 MHz
against 125. One register, the main port's register service, is within
10 % of `clk_sys` (9.24 ns). Seed 1 meets every clock (`clk_bb` 69.93,
`clk_sys` 107.67 MHz). On both, the crossing check passes 2,059 of 2,059
endpoints (tightest `clk_bb` into the falling `sclk_l` edge 1.41 and 1.34 ns
against 1.53), all 109 data pins use their I/O registers and the floorplan
check passes 15 of 15 regions. Seeds 2 and 3 stalled in the static placer's
strict legalisation and were stopped by hand after 65 minutes in it, so the
judge passes the committed seed and one of the three other seeds, one fewer
than in release 1.1.1. With the 16 region flip-flops locked to sites by
hand, outside the flow, seeds 2 and 3 of the same netlist legalised in about
a minute and met every clock and every related window (`clk_sys` 111.69 and
105.81 MHz). The bitstream packs from seed 4, and the routed figures of the
interface document are those of seed 4 of ea7a7b3.

The same run passed every out-of-context unit (`net_core` `clk_sys` 135.52
to 137.68 MHz against 133), the 17 release cases (both 100 ppm drift cases
within -270 to +304 and -304 to +258 ticks of 64,576), coverage over 28
cases (93.3 % of lines without the ROM tables, 96.9 % with them, 72.5 % of
toggle points), the planted release bug (row 16), the image netlist in lockstep with its RTL
(3,706,608 compares, no difference), the netlist smoke case (37 checks with
exactly the 17 listed misses), the Ethernet unit's netlist, the long benches,
the measurements and the four-state run. `test-time-release` failed on its
300 s wall-clock limit at a load of about 50 and passed 194 of 194 when run
again by hand in the same build folder; its runs now count processor time
(c75f80b). The run's scheduling was changed by hand: the two stalled seeds
were stopped, and the drift and netlist stages were raised from autogroup
nice 10 to 0, above the other release stages (the record lists each step). Release 1.1.1 used no ECO or metal
change, so release 1.1.2 is one new place and route and no ECO script is
kept. CI passed from a clean clone of ea7a7b3 with an empty home in 3,175 s
beside the release run; the commits after it change the time base runner's
limit, documents and run records.

### Release 1.1.1

Release 1.1.1 fixes faults of release 1.1 and adds no feature. BUILD_INFO
still reads 0x01017402, because the register has no field below the minor
version, so the release commit named here is the only way to tell the two
images apart. Every fix came with a case that fails on the release 1.1 RTL
(7a53c97) and passes on the RTL of 360bdc3:

| Fault | Fix | Case that fails on release 1.1 | Run record |
| --- | --- | --- | --- |
| A register operation at a misaligned address ran on the aligned word (review row B20) | The bridge passes all 16 address bits, and its own block answers a misaligned address as unknown; the model does the same | `registers-misaligned` (CI, 16 checks fail on release 1.1), model test `test_regbridge` | runs/2026-12-26-regbridge-misaligned.md |
| A free-run restart lost the second count and started at second 0 (B21) | The free-run start restarts the own second count with its label, makes it valid and reports its second to the keeper | `make test-time`: `freerun_rearm`, `freerun_hold`, `freerun_hold_nosys`, `freerun_relabel`, `freerun_relabel_hold` on three seeds | runs/2026-12-26-time-freerun.md |
| The network stream flush rose asynchronously in `clk_sys` logic (B22) | A `sync_bit` of a `clk_bb` flag cleared by `rst_bb`; the router acts on it one edge later and takes its stream block from a register | `flush_phase_sweep` of `make test-net` (180 of 180 instants move the flush off the edge on release 1.1) | runs/2026-12-26-net-stream-flush.md |
| The crossing check bounded related clocks by a whole capture period (B23) | Every related pair has its own window in VCO cycles, one cycle off every `sclk_l` window; the `TXC` cell of each port takes its reset from a synchronizer on `clk_tx90`; two floorplan regions hold the left start-up sequencer and the phase blocks | self-test routes of 9.00 ns (PPS group), 2.50 ns (`TXC` reset) and 1.80 ns (falling `sclk_l`) refused, all accepted by the old check; release 1.1 seeds 1 and 3 fail 5 endpoints each | runs/2026-12-26-crossing-windows.md |
| Slot epochs stepped by a multiple of 16 made old slots current (B24) | A current flag per slot in the audio, carrier and subcarrier tables, dropped by every clear and by `rst_bb`, in the RTL and the model | scheduler `slot_stop_wrap`, `slot_stop_short`, a model test over four stop lengths, release case `slot-stop-wrap` | runs/2026-12-26-slot-current-flags.md |
| A descriptor that cut a header lost the next packet uncounted (B25) | The cut packet counts as malformed and the descriptor starts the next one; a clear never overrides a word that ends a packet; RTL and model | scheduler `header_cut`, `clear_cut_descriptor`, `clear_last_word`, two model tests | runs/2026-12-26-header-cut.md |
| `DROP_STREAM` counted two packets given up in one cycle once (B26) | The router sends the second event 7 `clk_sys` cycles later, and the bench checks that nothing else is given up in between | `stream_reset_sweep` with an exact count (7 of 13 waiting instants fail on release 1.1) | runs/2026-12-26-net-stream-flush.md |

The scheduler case `aux_restart` changed two expectations, because its stop
of 81,920 cycles is a multiple of 16 and its old figures counted two packets
from before the stop as played. The release case `slot-epochs` now reads the
current flags instead of the epoch registers; its DAC checks are unchanged.
Every other expectation of the release 1.1 cases is unchanged.

Out of context on the fixed RTL (runs as named): `net_core` `clk_sys`
150.94, 136.05 and 145.26 MHz against 133 (before the registered stream block
seed 3 missed at 132.28), `sched_top` 92.63 to 97.08 MHz against 82 with 36
EBR, `regbridge` 178.06 to 183.62 MHz against 133, and the time base alone
84.40 to 87.18 MHz against 82 (by hand, since the time base has no
out-of-context stage).

`make release` passed as one target on 76c000e (RTL of 360bdc3, floorplan
of 29603ff), started from a clean clone into an empty build folder at
21:08:31 UTC on 2026-12-26, in 12,518 s at a mean one-minute load of 28.6 on
15 processors, with nothing done by hand to the run
(runs/2026-12-26-release-76c000e.md, runs/2026-12-26-release-76c000e.png).
The committed seed 4 meets every clock, setup and hold: `clk_bb` 73.23 MHz
against 61.44 (19.2 % margin), `clk_sys` 110.85 MHz against 100 (10.9 %),
`sclk_l` 163.59 and `sclk_r` 176.93 MHz against 122.88, `clk_tx` 178.73,
`rxc` 149.72 and 169.46 MHz against 125, with no register within 10 % of
its clock. Seeds 2 and 3 meet every clock (`clk_bb` 71.47 and 67.53 MHz,
`clk_sys` 113.44 and 105.01 MHz); seed 3 keeps five `clk_sys` registers
within 10 % (worst 9.52 ns). On seeds 4, 2 and 3 the crossing check with
the related-clock windows passes 1,290 of 1,290 endpoints (tightest
`clk_bb` into the falling `sclk_l` edge: 0.98, 1.20 and 1.37 ns against
1.53), all 109 data pins use their I/O registers and the floorplan check
passes 15 of 15 regions. The bitstream packs from seed 4, and the routed
figures of the interface document are those of seed 4 of 76c000e (R10:
1.11 to 1.22 ns). Seed 1 stalled in the static placer's strict
legalisation and was ended by the flow's processor-time limit after
12,004 s, so the release passes on the committed seed and two of the three
other seeds.

The same run passed every out-of-context unit (`net_core` `clk_sys` 136.05
to 150.94 MHz against 133, `sched_top` 88.16 to 96.79 MHz against 82,
`regbridge` 178.06 to 183.62 MHz against 133), the 17 release cases of the
top-level testbench (both 100 ppm drift cases with the delay within -270 to
+304 and -304 to +258 ticks of 64,576, `slot-stop-wrap` 21 of 21), coverage
over 28 cases (93.3 % of lines without the ROM tables, 96.9 % with them,
72.6 % of toggle points), the planted release bug (row 16), the image
netlist in lockstep with its RTL (3,706,608 compares, no difference), the
netlist smoke case (37 checks with exactly the 17 listed misses), the
Ethernet unit's netlist, the long benches, the measurements and the
four-state run. Release 1.1 used no ECO or metal change, so release 1.1.1
is one new place and route and no ECO script is kept.

The routed configuration of seed 4 equals that of the hand run of 29603ff
byte for byte. The stall of seed 1, its cause in the logic regions and the
locked sites that placed all four seeds by hand are in the known issues
(placement with logic regions).

Three earlier release runs of these fixes were stopped. The run of 867c15d
passed everything it finished, but its committed seed stalled in the same
legalisation and was stopped by hand (runs/2026-12-26-release-1.1.1.md).
The run of 36e66a7 was stopped after 25 minutes, when the new crossing
windows showed that the `TXC` reset needed the RTL change above. Every seed
of the run of 360bdc3 failed the placer's legalisation, because the
floorplan's logic regions took 1,010 cells by block prefix, and the regions
now hold only 16 named flip-flops (runs/2026-12-26-logic-regions.md). CI
passed from a clean clone with an empty home on 36e66a7 in 1,604 s and on
360bdc3 in 2,891 s, each beside a release run. Two later ones failed on
wall-clock limits alone while a release run and four place-and-route seeds
shared the machine: on 2a403ac the control smoke run passed its 600 s
limit, and on 65bc077 the network bench's `stream_reset_sweep` passed its
own. Both are bounded by 600 s of processor time since 65bc077 and da8efbe,
with four times that in wall time as a backstop. CI then passed from a
clean clone of da8efbe with an empty home in 1,568 s beside a release run;
the commits after it up to 76c000e change only this README, the release
record and the floorplan's comments. After the release run, CI passed from
a clean clone of 57971d8 with an empty home in 1,377 s beside place and
route by hand; the commits after it change only documents and run records.

### Release 1.1

The release commit is 726cedc (BUILD_INFO 0x01017402, version 1.1). Its RTL
is that of 654c6cd. `make release` ran on it as one target from a clean
clone with an empty build folder (`.ci/release FOLDER 12`), from 03:04:14 to
07:12:15 UTC on 2026-12-24, 14,881 s, and passed every stage with status 0,
with nothing done by hand to its scheduling (runs/2026-12-24-release-1.1.md).
For its first 108 minutes a second release run and a CI ran beside it, and
later a clean-clone CI; the one-minute load was 0 to 163, mean 63, on 15
processors.

Met in that run, all on the release RTL: all four seeds meet every clock,
setup and hold within the flow's limit (3,153 to 4,472 s of processor
against 12,000), and the committed seed 4 reaches `clk_bb` 70.71 MHz (61.44,
15.1 % margin) and `clk_sys` 108.55 MHz (100, 8.6 %), the same figures as
in the release run of 654c6cd. On every seed the crossing check passes 1,291
of 1,291 endpoints, the floorplan check 15 of 15 regions with no repair move
(the scheduler's region holds its 36 EBR without growing), and all 109 data
pins use their I/O register. The bitstream packs from seed 4, and the
interface figures come from it. The LPF's clock and pin sections and the pin
plan are those of release 1.0 (no difference against 1c95cd4). Every
out-of-context unit, the full-length delay run, the long benches, the crest,
combiner and spur measurements, the four-state run, the Ethernet unit's
netlist, the image netlist in lockstep with its RTL (3,706,608 compares),
the smoke case on the release netlist with exactly its 17 listed misses and
the planted release bug (row 16) pass. All 16 release cases pass, the eleven
of release 1.0 with unchanged expectations among them, and coverage is
92.9 % of the lines without the ROM tables, every uncovered block of
control logic listed with its reason (runs/2026-12-24-coverage-654c6cd.md).

Not met in release 1.1: the aim of pipelining every path of any seed that
comes within 10 % of its clock. The committed seed 4 keeps one `clk_sys`
endpoint at 9.21 ns (the network unit's stream FIFO flag through the
router's send decision), and seeds 1 to 3 keep every endpoint out of the
last tenth. Four different attempts missed it: two RTL changes of the
network unit's ready terms (runs/2026-12-24-sys-paths.md,
runs/2026-12-24-net-ready-paths.md), placement aimed at a tenth above the
clocks, which left every placement unchanged (runs/2026-12-24-clock-margin.md),
and a two-entry router output buffer, which removed the path but left seed
4 at 9.14 ns on the main transmit FIFO's write side
(runs/2026-12-24-router-buffer.md). None of them is in the release. The cause
is that about ten register paths of the network unit, the serial block, the
delay-line and capture registers and the time keeper sit between 8.7 and
10.3 ns depending on the seed, with the device at 76 % of its logic cells,
so each change moves the last tenth to another of them. As the requirements
provide for a target that three well-founded attempts have missed, it stays
listed with this figure and cause, and the release stands. Four units also
grow by more than the tenth that the requirements allow (scheduler, FM
unit, station registers, register fabric). After the release run a scratch
testbench found that `DROP_STREAM` rises by one only when `rst_bb` gives up
two stream packets of one port in the same cycle. All three are in the
known issues.

CI passed from a clean clone with an empty home on fa1d1bc in 1,471 s
(24.7 min with its package step) beside the release run, on 6ca0097 in
1,035 s (17.3 min) on a quiet machine, and on f65bb81, the RTL of 726cedc
with the near-path listing and the processor-time case runner, in 958 s
(16.0 min) on a quiet machine, the longest stages being the top-level cases
(928 s), synthesis (876 s) and `mutants` (705 s). adfc903, which shares
the timing-report parsing of the crossing check with the near-path listing,
passed the same CI in 793 s (13.2 min). The clean-clone CI of 554633b
failed on the case runner's self-test under load (see the known issues), and
82951d5, with that self-test fixed and the network bench's `rst_bb` sweep,
passed in 888 s (14.8 min) with an empty home on a quiet machine, the
longest stages being the top-level cases (858 s), synthesis (757 s) and
`mutants` (499 s). After it, 1b3c35b lets the `rst_bb` sweep take the
words of cut packets from the bench's packet splitter (`make test-net` 13
of 13, the sweep's window and its failures on a faulty router unchanged),
and the other commits change only this README. The commits after
726cedc change no RTL: they bound the transmit MAC bench by processor time,
bring the growth table, the floorplan table, the interface figures and
arithmetic and the verification chapter to the release RTL, and add this
README and runs/. Two changes of the RTL after 726cedc (9d854c7, and
0f3d042 with 2dbe3fa) were taken out again in b4d94bd and aec00a0, so the
RTL of main is that of 726cedc.

### Release 1.0

The release commit is 1c95cd4 (BUILD_INFO 0x01007401, version 1.0). Its RTL
is that of 9b14ccb. `make release` ran on it as one target from a clean
clone with an empty build folder, from 04:10:47 to 08:52:18 UTC on
2026-12-23, 16,891 s, and passed every stage with status 0
(runs/2026-12-23-release.md).

Two changes were made by hand to the scheduling of that run, none to a
command, input, option or limit: the threads of the four nextpnr processes
were given nice -10, and the seven other busy processes of the run were
stopped for 317 s while seed 4 finished routing. The committed seed 4 ended
7,046 s after it started, 154 s inside the flow's wall-clock limit of
7,200 s; without the stop it would probably have run past it. The limit
counts wall time, and the release's own long stages slow the router, so a
run left alone could have failed on it. Since then the flow bounds each seed by
12,000 s of processor time with a 24,000 s wall-clock backstop, runs every
other release stage at a lower share than the seeds and records the load of
the machine, which the release runs of 654c6cd and 726cedc used (Release 1.1
above, runs/2026-12-23-release-under-load.md).

Place and route meets the release bar: all four seeds route within the
limit and meet every clock, setup and hold, and the committed seed 4 reaches
`clk_bb` 69.44 MHz (61.44, 13.0 % margin) and `clk_sys` 105.13 MHz (100,
5.1 %). On every seed the crossing check passes 1,259 of 1,259 endpoints,
the floorplan check 15 of 15 regions and every one of the 109 data and
control pins uses its I/O register or DDR cell. The bitstream packs from
seed 4, and the interface figures of the interface document come from the
same seed. The synthesized netlist, the routed configuration of every seed
and the bitstream are byte for byte those of the release run of 9b14ccb, and
every release case log and the coverage list are the same.

Passed in the same run: synthesis, pins, packing and the complete-design
check, every out-of-context unit on every seed, the full-length delay run,
the long benches, the crest, combiner and spur measurements, the four-state
run, the planted release bug (row 16 caught by `drift-plus`), the Ethernet
unit's netlist, the image netlist in lockstep with its RTL (3,706,608
compares), all 10 release cases of the top-level testbench among them the
four drift cases, and coverage (92.5 % of lines without the ROM tables,
every uncovered block of control logic listed in
runs/2026-12-23-coverage-9b14ccb.md). The smoke case on the short-second netlist passes with exactly its 17
listed misses: 8 of 8 requests answered and every sample of every station
equal to the model.

The earlier release run of 9b14ccb (runs/2026-12-22-release-head.md) failed
only `mutants-release`, whose unchanged `drift-plus` ran past the case limit
of that time; 7daddc7 gave it the release case limit.

Commits after 1c95cd4 up to 7074ae1 change no RTL or test: they state in the
interface document that a reply that a `clk_sys` reset empties from the
transmit FIFO is in no counter, let `.ci/run` install a Python module with
apt when pip refuses it, raise the flow's wall-clock limit of a seed from
7,200 to 10,800 s (not run at full size), take the interface figures and the flow and
floorplan results from this run, and update this README and runs/. CI passed
from a clean clone with an empty home and the system's Python first on the
path on 5111d55 (1,186 s) and on 1775188 (937 s), both beside the netlist
smoke case of the release run, and on 5eb49d8 (1,066 s), which gives
`.ci/run` one apt function for both of its apt steps; the commits after
5eb49d8 change only this README. The DAC serial bus and PHY management block
that follows adds RTL, which release 1.1 includes (Release 1.1 above).

Later commits change the RTL of the Ethernet unit: the transmit framing drops
a FIFO entry shorter than the Ethernet header and counts it in the new port
register `TX_SHORT`. They also add cases for review rows B19, C10, C11 and
C12 (runs/2026-12-23-tx-limits.md). That RTL has been through synthesis, the
Ethernet unit's out-of-context run, its unit benches, the CI list of the
top-level testbench and the four-state run, and since then the release runs
of 654c6cd and 726cedc (Release 1.1 above).

Release 1.1 also changes the scheduler. A station whose audio alone
has been silent for the stall time drops its audio anchor and stops its
readers, so its audio returns after an outage of more than 40 ms while its
carriers flow (review row A2, runs/2026-12-23-audio-stall.md), and the
top-level testbench reaches the backup switch, the lost state and the audio
stall (runs/2026-12-23-top-supervision.md). The scheduler unit and
specification benches, the model tests and every top-level CI case pass on it.
It is in the CI runs and the release runs of 654c6cd and 726cedc (Release 1.1 above).

### Work in release 1.1

Release 1.1 carries the auxiliary subcarrier (specification, auxiliary
subcarrier) and the DAC serial bus and PHY management block, and reads
BUILD_INFO 0x01017402 (version 1.1, register map revision 2). Its
specification was reviewed before the RTL (review rows A1 to A15) and the
port protocol with the subcarrier stream was model-checked (`make model`,
runs/2026-12-23-murphi-subcarrier.md). What ran on the way, on the release
1.1 RTL unless named:

| Part | Result | Run record |
| --- | --- | --- |
| Targets fixed from the model before the RTL | ripple 0.072 dB (target 0.1), mirror -91.4 dB (-85), interpolator-by-5 images -84.6 dB (-80), interpolator-by-4 image at 140 kHz -65.1 dB (-60), NCO spur -85.2 dBc (-80), peak 79.2 kHz with `AUX_LEVEL` 0x1000 and `FM_DEVIATION` 0x8667 (80.25); `make measure-fm-aux` in CI | runs/2026-12-23-fm-aux-targets.md |
| FM unit | unit bench 13 of 13 against the model (7 release 1.0 cases unchanged), independent specification bench 214 of 214 with a planted sign fault caught; out of context 107.57 to 116.04 MHz against 82 | runs/2026-12-23-fm-aux-rtl.md, runs/2026-12-23-spec-fm-aux.md |
| Router and scheduler | `make test-sched` 33 of 33 with seven subcarrier cases and four planted faults caught, network case `subcarrier` (fails on the release 1.0 router), independent specification bench 412 of 412 with four planted faults caught and no listed miss since its model counts a packet cut after its header as accepted and malformed, as the scheduler chapter states (fa0e31a); `sched_top` out of context 93.50 to 96.54 MHz against 82 | runs/2026-12-23-sched-subcarrier-ooc.md, runs/2026-12-23-spec2-sched-aux.md, runs/2026-12-23-row24-case.md |
| Top level | every subcarrier case passes with every DAC word of the four stations and the subcarrier at every FM input equal to the model (RTL of c427f67, testbench up to a0047c6): `exciter-aux` (in CI), `exciter-aux-restarts` (oscillator index absolute across the restart, so the NCO phase is that of an uninterrupted run), `supervision-aux` (backup within 10.150 to 10.704 ms, subcarrier muted while lost and back), `aux-oscillator-reference` (87 checks), `aux-carriers-640` (host traffic 47.95 Mb/s, 4.79 % of a port, subcarrier 7.30 Mb/s) and `aux-measure` (every subcarrier target met from the RTL's records: ripple 0.0043 dB, mirror -103.25 dB, images by 5 -90.12 dB, image by 4 -73.85 dB, spur -89.79 dBc, peak 78.82 kHz) | runs/2026-12-23-top-subcarrier-cases.md, runs/2026-12-23-aux-oscillator-audio.md |
| Stale audio anchor (review row A2) | fixed, unit and top-level cases fail on release 1.0 and pass | runs/2026-12-23-audio-stall.md |
| Stall and loss at the top level | `stall-switch`, `lost-return`, `audio-stall` in CI, two longer cases in the release list | runs/2026-12-23-top-supervision.md |
| DAC serial bus and PHY management | unit bench on three seeds, independent bench 973 checks with six drawn plants caught, top-level `serial-registers`; out of context 217.72 to 219.78 MHz against 133 | runs/2026-12-23-serial-masters.md, runs/2026-12-23-serial-spec-bench.md |
| Transmit limits and rows C10 to C12 | cases fail on the old behaviour and pass | runs/2026-12-23-tx-limits.md |
| Planted bugs | rows 24 to 28 drawn in the subcarrier RTL and caught, row 24 since the scheduler case `aux_reset_bb` (rows 24 to 27 planted again on c4fc15f, and `make mutants` in the CI of 9e798cc) | tests/cases/mutants/table.csv, runs/2026-12-23-row24-case.md |
| Place and route of the subcarrier RTL | c427f67: all four seeds meet every clock, setup and hold (seed 4 `clk_bb` 73.55, `clk_sys` 108.61 MHz; seeds 1, 2, 3 `clk_sys` 111.77, 112.69, 108.57 MHz), crossings 1,291 of 1,291, floorplan 15 of 15 and I/O registers on every seed, 134 DP16KD and 90 MULT18X18D | runs/2026-12-23-pnr-subcarrier.md, runs/2026-12-23-pnr-subcarrier.png |
| Pipelining | bridge session compares and time base start decision split over two cycles with no visible cycle changed, `test-top` 13 of 13 with unchanged expectations (5b705ae); network framer and receive MAC: lengths, FCS residue and last-word flag registered, each equal to the old logic, `ooc-net` 138.12 to 140.59 MHz on `clk_sys` against 133 (0d56d56); the `clk_sys` paths of 654c6cd within 10 % of the clock (router output word, register bus) tried on 9d854c7 and taken out, because the next paths of the same family took their place, seed 2 failed `clk_sys` and the Ethernet unit missed its out-of-context aim; the network FIFOs' ready terms from registers beside their consumers tried on 2dbe3fa and taken out, because paths of other units took their place, seed 4 fell to 102.12 MHz and seed 2 failed `clk_sys` | runs/2026-12-23-pipelining.md, runs/2026-12-23-net-ooc-paths.md, runs/2026-12-24-sys-paths.md, runs/2026-12-24-net-ready-paths.md |
| Unit growth | table of every unit at release 1.0 and on the release 1.1 RTL (b4d94bd) from `make growth` in the specification's sizes section, four units over a tenth (known issues) | runs/2026-12-23-growth.md |
| Release flow | seeds bounded by 12,000 s of processor time with a 24,000 s wall-clock backstop, every other release stage at nice and autogroup nice 10, load sampled by `.ci/release`; the limit's failure path in the flow self-test | runs/2026-12-23-release-under-load.md |
| Hand-off documents | interface document with type 6, the subcarrier registers and counters, the serial frames and the outcomes where requests meet; bring-up chapter with the subcarrier and the first DAC and PHY accesses | runs/2026-12-23-handoff-docs.md |

### Met

| Item | Figure | Commit | Run record |
| --- | --- | --- | --- |
| Release 1.1.3, place and route and release stages | `make release` passed as one target on d46d022 in 10,766 s (status 0). All four seeds meet every clock, setup and hold; committed seed 4 `clk_bb` 73.62 MHz (61.44, 19.8 % margin), `clk_sys` 103.62 MHz (100, 3.6 %), `sclk_l` 173.40 and `sclk_r` 151.52 MHz (122.88), `clk_tx` 155.09, `rxc` 178.73 and 187.58 MHz (125), one register within 10 % of `clk_sys`; seeds 1, 2 and 3 `clk_sys` 120.13, 108.58 and 105.40 MHz. On every seed: crossing check 2,046 of 2,046 endpoints, floorplan check 15 of 15, all 109 data pins on their I/O registers. 64,770 LUT4, 134 of 208 DP16KD, 90 of 156 MULT18X18D; the bitstream packs from seed 4. In the same run: every out-of-context unit, 17 of 17 release cases (both 100 ppm drift cases within -270 to +304 and -304 to +258 ticks), coverage 93.4 % of lines without the ROM tables (5,323 of 5,701) and 72.6 % of toggle points over 28 cases, row 16 caught, image netlist in lockstep (3,706,608 compares, no difference), netlist smoke with exactly the 17 listed misses. The long cases were raised by hand to nice 0 after place and route | d46d022 | runs/2026-12-28-release-d46d022.md, runs/2026-12-28-release-d46d022.png |
| Release 1.1.2 | Release run of ea7a7b3: committed seed 4 meets every clock, setup and hold: `clk_bb` 75.29 MHz (61.44, 22.5 % margin), `clk_sys` 108.17 MHz (100, 8.2 %), `sclk_l` 164.23 and `sclk_r` 190.51 MHz (122.88), `clk_tx` 165.32, `rxc` 162.28 and 169.75 MHz (125), one register within 10 % of `clk_sys`. Seed 1 meets every clock (`clk_bb` 69.93, `clk_sys` 107.67 MHz); seeds 2 and 3 stalled in the placer's legalisation and were stopped by hand. On seeds 4 and 1: crossing check 2,059 of 2,059 endpoints with the related-clock windows, floorplan check 15 of 15, all 109 data pins on their I/O registers. 64,891 LUT4, 134 of 208 DP16KD, 90 of 156 MULT18X18D; the bitstream packs from seed 4. In the same run: every out-of-context unit, 17 of 17 release cases (both 100 ppm drift cases within -270 to +304 and -304 to +258 ticks), coverage 93.3 % of lines without the ROM tables (5,312 of 5,691) and 72.5 % of toggle points over 28 cases, row 16 caught, image netlist in lockstep (3,706,608 compares, no difference), netlist smoke with exactly the 17 listed misses; `test-time-release` passed only when run again by hand after its wall-clock limit | ea7a7b3 | runs/2026-12-27-release-ea7a7b3.md, runs/2026-12-27-release-ea7a7b3.png |
| Release 1.1.1 | `make release` passed as one target on 76c000e (RTL of 360bdc3) in 12,518 s. Committed seed 4 meets every clock, setup and hold: `clk_bb` 73.23 MHz (61.44, 19.2 % margin), `clk_sys` 110.85 MHz (100, 10.9 %), `sclk_l` 163.59 and `sclk_r` 176.93 MHz (122.88), `clk_tx` 178.73, `rxc` 149.72 and 169.46 MHz (125), no register within 10 % of its clock. Seeds 2 and 3: `clk_bb` 71.47 and 67.53, `clk_sys` 113.44 and 105.01 MHz; seed 1 stalled in the placer's legalisation and was ended by the flow's limit. On seeds 4, 2 and 3: crossing check 1,290 of 1,290 endpoints with the related-clock windows, floorplan check 15 of 15, all 109 data pins on their I/O registers. 63,732 LUT4, 134 of 208 DP16KD, 90 of 156 MULT18X18D; the bitstream packs from seed 4. In the same run: every out-of-context unit, 17 of 17 release cases (both 100 ppm drift cases within -270 to +304 and -304 to +258 ticks), coverage 93.3 % of lines without the ROM tables (5,260 of 5,637) and 72.6 % of toggle points over 28 cases, row 16 caught, image netlist in lockstep (3,706,608 compares, no difference), netlist smoke with exactly the 17 listed misses | 76c000e | runs/2026-12-26-release-76c000e.md, runs/2026-12-26-release-76c000e.png |
| Place and route, release 1.1 | In the release run of 726cedc (RTL of 654c6cd), with the same figures as in that of 654c6cd, all four seeds route within the flow's limit (3,153 to 4,472 s of processor against 12,000) and meet every clock, setup and hold. Committed seed 4: `clk_bb` 70.71 MHz (61.44, 15.1 % margin), `clk_sys` 108.55 MHz (100, 8.6 %), `sclk_l` 154.80 and `sclk_r` 171.59 MHz (122.88), `clk_tx` 169.18, `rxc` 169.78 and 141.50 MHz (125). Seed 1: `clk_bb` 76.45, `clk_sys` 113.38 MHz; seed 2: 71.48, 111.58 MHz; seed 3: 76.61, 111.94 MHz. On every seed: crossing check 1,291 of 1,291 endpoints, floorplan check 15 of 15 regions with no repair move, every one of the 109 data pins on its I/O register. 63,575 LUT4, 134 of 208 DP16KD, 90 of 156 MULT18X18D; the bitstream packs from seed 4. The LPF and the pin plan are those of 1c95cd4 | 726cedc, 654c6cd | runs/2026-12-24-release-1.1.md, runs/2026-12-23-release-1.1.md, runs/2026-12-23-release-1.1.png |
| Place and route, release 1.0 | In the release runs of 9b14ccb and 1c95cd4 (same RTL, the same results) all four seeds route within the flow's limit of that time, 7,200 s (in the run of 1c95cd4 seed 4 by 154 s, and only after the other stages had been stopped for 317 s) and meet every clock, setup and hold. Committed seed 4: `clk_bb` 69.44 MHz (61.44, 13.0 % margin), `clk_sys` 105.13 MHz (100, 5.1 %), `sclk_l` 178.19 and `sclk_r` 193.01 MHz (122.88), `clk_tx` 181.23, `rxc` 162.79 and 188.25 MHz (125). Seed 1: `clk_bb` 67.13, `clk_sys` 114.59 MHz; seed 2: 78.56, 115.11 MHz; seed 3: 70.43, 108.87 MHz. On every seed: crossing check 1,259 of 1,259 endpoints, floorplan check 15 of 15 regions, every one of the 109 data pins on its I/O register. 63,954 of 83,640 logic cells, 126 DP16KD, 90 MULT18X18D; the bitstream packs from seed 4 | 9b14ccb, 1c95cd4 | runs/2026-12-23-release.md, runs/2026-12-22-release-head.md, runs/2026-12-22-release-head.png |
| Place and route, earlier RTL | Earlier closures: afa36ee (all four seeds met every clock, floorplan check failed on seed 3) and 2b1b339 (seeds 1 and 2 met, 3 and 4 stalled) | afa36ee, 2b1b339 | runs/2026-12-22-pnr-closure.md, runs/2026-12-21-pnr-final.md |
| Top-level testbench against the model | Every DAC word of all four stations equal to the model in every CI case, with the delay path in (`DLY_DELAY` 40, SRAM model behind its board delays), the control unit and the configuration mirror; delay 8 periods on every DAC, spread 0.000 periods; the unwritten start mutes exactly as the model says (160 periods); `oscillator-stop` misses 204 writes, all inside the outage; `reset-tx` passes. On 68015fe every case of the CI list of that time passes, `drift-ci` among them, and so does `reset-bb`, with the pulls, tracker output, FM input and `DLY_STATUS` [2] of every station equal to the model | 0c2c74c, 93b3ddf, d8fa189, 68015fe | runs/2026-12-21-top-drift.md, runs/2026-12-21-model-delay.md, runs/2026-12-21-ctl-smoke.md, runs/2026-12-21-top-restart-fix.md |
| Stall, loss and audio stall at the top level | Head after 7074ae1: every station moves to the backup 10.150 to 10.704 ms after its last main packet (requirement 20 ms) with every pull answered by its sample, enters the lost state 10.431 to 10.728 ms after its last packet with its carrier on the air, its audio zero and its sideband energy zero after a fall of 1.65 to 2.00 ms, and returns; the audio of a station silent for 14.9 or 50.1 ms while its carriers flow returns. Every DAC word equal to the model; the old scheduler fails `audio-stall`, `audio-return` and the unit case `audio_stall_return`, and planted record faults fail every new check | de5a8d1 and later | runs/2026-12-23-top-supervision.md, runs/2026-12-23-audio-stall.md |
| Stream arrival in the model | The model's scheduler takes every stream word at the tick at which the RTL scheduler took it. `arrival-gap` passes with all 1,638 pulls of station 2 equal to the model, and fails them on the old rule of 128 ticks after the frame, as `drift-release-minus` did. In the CI cases that ran on the final rounding or on an even parity, every packet matched the wire, every descriptor not queued came 20 to 46 ticks after its frame (window 16 to 265), every word was taken by the model in the RTL's tick, and each window check failed on its records moved past either bound. A case that restarts the datapath offers the model's scheduler only the packets that the RTL took from the model's start, because the time base is not running before it and the RTL skips them. `restart-reference` takes all 23,608 words at the RTL's ticks where ee1cc28 differed in 372, with 332 earlier packets left out, and the three forked cases of `exciter-restarts` and `oscillator-reference` pass as well | 3982c19, e13f9cd | runs/2026-12-22-model-arrival.md, runs/2026-12-22-arrival-restart.md |
| Delay held under studio drift, top level | `drift-plus` and `drift-minus` at +-250 ppm (the tracker's limit) over 20,000 samples, 5 samples of slip untracked: delay within -530 to +543 ticks of its nominal, one sample being 1,280; the frozen tracker of planted row 16 is caught (delay off by 441,647 ticks). Every drift case fails when it is shorter than four samples of slip. These cases run in the release only, because each takes 45 to 80 min here | 2d82676, 13434c9, 4e67ec6 | runs/2026-12-21-top-drift.md |
| Delay held at +-100 ppm over 50,000 samples, top level | Release 1.1 (release run of 726cedc): both cases pass with every pull and DAC word of all four stations equal to the model, the delay within -270 to +304 and -304 to +258 ticks of 64,576 over 50,368 and 50,240 periods (5.04 and 5.02 samples of slip untracked), in 13,676 and 13,735 s; `drift-plus` and `drift-minus` pass in the same run (-391 to +543 and -530 to +351 ticks). Release 1.0: `drift-release-plus` and `drift-release-minus` (49 checks each) in the release runs of 9b14ccb and 1c95cd4: every DAC word of all four stations and every pull equal to the model, the delay within -270 to +304 and -304 to +258 ticks of 64,576 over 50,368 and 50,240 periods (5.04 and 5.02 samples of slip untracked); `drift-plus` and `drift-minus` at +-250 ppm pass in the same run (-391 to +543 and -530 to +351 ticks) | 726cedc, 9b14ccb, 1c95cd4 | runs/2026-12-24-release-1.1.md, runs/2026-12-23-release.md, runs/2026-12-22-release-head.md, runs/2026-12-22-drift-window.md |
| Delay held under studio drift, delay-path testbench (CI) | CI covers the tracker's limit at the scope of the delay path with the drift cases of the delay-path testbench: the four trackers, delay lines (`DLY_DELAY` 40), SRAM controller and SRAM model, with the studio stream and jitter-buffer reader of the model answering the pulls, so the scheduler and the rest of the image are not in it. Over 17,600 periods at 250 ppm (4.37 samples of slip untracked), with +250 ppm on stations 0 and 2 and SRAM seed 1, then the signs swapped and seed 2, the delay measured from the tone phase stays within -0.301 to +0.294 and -0.292 to +0.300 samples, and every output matches the delay-path reference. The seed-1 case with planted row 16 fails the delay check (-2.000 to +2.001 samples), and a case shorter than four samples of slip fails | 40a4702 | runs/2026-12-22-test-harness-merge.md, runs/2026-12-21-ci-time.md |
| Rate tracker drift limit | Every tracker target holds in the model to +-250 ppm, the limit that the specification states (0.463 sample at full gain, 0.0181 sample after 0.5 s); +-300 and +-500 ppm fail the 0.02-sample target | 3c145bc | runs/2026-12-21-rt-drift-limit.md |
| Delay path, unit bench on a random-filled SRAM model | 8 of 8 cases: the 8 s, 50 ms `clk_sys` reset example of the specification, each side reset alone with an access in the first cycle after, stale responses, delay change and clamp, test port, 8 accesses per period and a longest arbiter wait of 12 cycles; `hole_then_longer` fails on the old hole rule; the planted wrong delay is caught | f744057 | runs/2026-12-21-dly-unit-bench.md, runs/2026-12-21-dly-hole-fix.md |
| Delay path, full length at the real second | Four stations at 10 s (480,000 samples) for 11.2 s: SRAM_ACCESSES 384,000 in a second with full lines, 537,599 outputs per station equal to the reference, no late, missed, stale or unwritten word played, 0 SRAM model errors (RTL of ff5cc93, before the hole fix, which changes nothing without a missed write) | 586fe15 | runs/2026-12-21-dly-full-length.md |
| Delay path, out of context | SRAM controller and arbiter 178.5 to 191.7 MHz against 133; one station (tracker, delay line, registers) 93.4 to 97.2 MHz against 82 | 470ae61 | runs/2026-12-21-dly-ooc.md |
| Control unit | Specification bench: 34 cases, 106 checks, each of the 177 check names failing under one of 71 planted faults; top-level `capture` equal to the model in all 12,288 combined-sum and IF words; `oscillator-stop` reads and clears the monitor alarms; out of context `clk_sys` 150.6 and `clk_bb` 182.2 MHz or more, 2,814 LUT sites, 24 EBR | 2b06f1a, d8fa189 | runs/2026-12-21-ctl-tests.md, runs/2026-12-21-ctl-ooc.md |
| DAC serial bus and PHY management, unit | `serial_regs` at 0x0800 drives the DAC bus (10 MHz, 16-bit instruction and one byte, the frame assumed for the DAC) and both clause 22 buses (2.5 MHz). Unit bench: 23 check names on seeds 1 to 3, every pin compared with the frame tables in every cycle, sampling points placed between 89 and 91 ns and between 389 and 391 ns, resets in mid-frame and accesses in the first cycle after them; five planted faults caught. Out of context 217.7 to 219.8 MHz against 133, 429 LUT4; the image grows by 217 LUT sites. CI cases, four-state run, synthesis and pack pass with it | 8e56f28, ada5c3c | runs/2026-12-23-serial-masters.md |
| Monitor alarm clears, Ethernet summary and build version | A write of 1 clears only what the last read of MONITOR_ALARMS showed (review row B10). Control bench on a2a3bfc: 35 cases, each of the 193 check names failing under one of 74 planted faults; `clear-meet` keeps 16 of 16 missed edges sent 1 to 16 `clk_bb` cycles after the write (12 of 16 on the old monitor) and the edge between read and write (lost on the old monitor); `summary` walks ALARM_SUMMARY [29:20]; BUILD_INFO reads 0x01007401; the top-level smoke case (seed 2, 52 checks on 34b4e90) reads version 1.0 and finds the summary's backup bits equal to the scheduler status | a2a3bfc, 34b4e90 | runs/2026-12-22-alarm-clear.md |
| Station configuration across a `clk_bb` reset | With the delay path in, release cases `reset-bb` (49 checks) and `restart-reference` (54 checks), and `reset-bb` with seed 1, match the model on every DAC word of all four stations after the restart, with delay 8 periods, spread 0.000 periods and no register written after the restart; the pulls, tracker output and FM input of every station equal the model; mirror bench 99 checks with two planted faults caught; out of context 135.8 to 141.3 MHz, 268 LUT, 1 EBR | 3a93568, 68015fe, 250ab7d | runs/2026-12-21-top-restart-fix.md, runs/2026-12-21-cfg-top-cases.md, runs/2026-12-21-cfg-unit.md |
| Station time after a reference glitch and an oscillator stop (review rows C10 to C12) | `make test-time`: `bbreset_then_sys` (the keeper's copy dropped once `rst_sys` is held after a `clk_bb` reset, restart with the right second) and `freerun_lost` (free-run start after the PPS and the oscillator are lost, labelled from the own count) pass on seeds 1 to 3, and `freerun_long_loss` (260 s on air without PPS first, 1,024-tick second) on seed 1. `make test-cfg` keeps `cfg_ready` low in every one of 2,000 `clk_bb` cycles with `rst_sys` held since power-up and a `clk_bb` reset among them. Each fails on a copy without its row's fix: one second low, second 0, second 0, and ready in 1,998 cycles | 42f5881 | runs/2026-12-23-tx-limits.md |
| Label written while `clk_bb` is down with an empty keeper (review row C1) | Release case `label-empty-keeper`: after both PLLs lose lock and the oscillator returns first, the host writes label 1003 while the keeper is empty and `clk_bb` is still in reset. The label reaches `clk_bb` 9 cycles after `rst_bb` ends, the time base holds it, the datapath starts at second 1,006 and every DAC word of all four stations equals the model (44 checks). A copy whose time base is held in reset until `cfg_loaded` fails the case: the time base never holds the label and the datapath starts at second 3 | 43944c0 | runs/2026-12-22-config-cases.md |
| Slot table after `rst_bb` at the top level (review row B8) | Release case `slot-epochs` releases a `clk_bb` hold on the cycle that makes the epochs repeat: every station restarts in epoch 12, the epoch of its slot 1 from before the reset, which holds tag 1, and every DAC word equals the model (44 checks). A copy without the clearing fails it with 16 checks: the first packet of every station is taken for a duplicate and the audio stays silent | 43944c0 | runs/2026-12-22-config-cases.md |
| Crossing reset against a write-back write (review row C7) | In `crossing-reset-050` (CI) an oscillator glitch raises `rst_sys` so that the bridge's `clk_bb` half, cleared on its third edge since the peer reset, drops the write-back write of 0x1118 on the edge on which the station block samples it (probe count 1; `-150` and `-250` fall outside it with count 0, clean-clone CI of ea7a7b3). Every register reads its written value and all four stations equal the model. Before the peer reset the window was that of `-150`, 85 checks in each case. A copy with the address and data flops under the crossing reset fails `-150` with 10 checks, 0x1100 reading 0 | 43944c0 | runs/2026-12-22-config-cases.md |
| Reset cases read known values | Every top-level reset case compares a register value that it knows; a wrong expected value fails | 250ab7d | runs/2026-12-21-cfg-top-cases.md |
| Station on the air through a `clk_bb` reset while the oscillator is down | Release case `oscillator-reference` (60 checks): the oscillator stops, the reference glitches inside the outage, and every station restarts at second 1005 on the registers that it kept, carrier on the air and audio muted until the oscillator returns, every DAC word of all four stations equal to the model with no register written after the start; on the RTL of e752f32 it fails with every DAC word zero. `dac_reset_n` stays high through `oscillator-stop` and this case | c7d4d3e | runs/2026-12-22-c2-config-kept.md |
| `clk_sys` settings across a `clk_sys` reset | Port addresses and the free-run setting keep their last write through `rst_sys` (review row C3): `addresses_kept` of `make test-net` (3 checks) and `freerun` of `make test-time` read them back after the reset, and both fail on the old blocks | 5c52026, 13d447e | runs/2026-12-21-sys-settings.md |
| `reset-tx` | The reply to the request that releases `clk_tx` is answered (28 passed); the network case `reply_opens_tx` fails on the old framer | 677f0a1 | runs/2026-12-21-net-reply-queue.md |
| Transmit MAC framing | `make test-net-tx-mac` offers every frame length from 14 to 80 bytes alone and back to back, long frames to 1,514 bytes, a second frame in each cycle of the first, random traffic, 23 resets and entries of 0 to 13 bytes, which must be dropped whole and counted: 7,929 checks of preamble, SFD, data, zero padding to 60 bytes, FCS and the 12-byte gap pass, and copies with `MIN_BYTES` 58, with `GAP` 9 and without the length check are caught. The RTL before 4fe6f2f sends 2,060 and 2,061 bytes for lengths 0 and 1 and fails the short-entry case | 9663735, 4fe6f2f | doc/spec/network.rst (verification), runs/2026-12-23-tx-limits.md |
| Reply frame through a `clk_sys` reset (review row B19) | Case `reply_sys_reset` of `make test-net` asserts `rst_sys` alone at bytes 64, 760 and 1,400 of the largest register reply on the wire: the frame leaves whole and equal to the model, the reply waiting behind it is dropped and the next reply is whole, 12 checks. The copy built with the transmit FIFO's `read_busy` tied low, as before 9b14ccb, fails at all three points with stale words under a good FCS. Case `reply_sys_reset_late` asserts `rst_sys` in each of the last six `clk_tx` cycles before a waiting reply is taken: the reply leaves whole when the reset came in one of the last three and is dropped otherwise, as the documents state, with `TX_REPLY` and `DROP_REPLY` at 0 after the release (30 checks); a copy whose FIFO closes one edge later fails it | 9b14ccb, 50ee096, 4fe6f2f | doc/design_review.rst (row B19), runs/2026-12-23-tx-limits.md |
| Time base re-arm without a new label | Restarts at the site second; `rearm_late` (PPS lost for 258 s) takes the keeper's count | see record | runs/2026-12-21-time-rearm.md |
| 534 and 640 carriers at the top level | `carriers-hd` and `carriers-640` equal the model on every word of all four DACs; host traffic of one port at 640 carriers 40.96 Mb/s, 4.10 % of a gigabit port | fcb183d | runs/2026-12-21-top-640.md |
| Netlist smoke test | Release 1.1 (release run of 726cedc): the smoke case on the short-second netlist passes 37 checks with exactly the 17 listed misses failing (4,304 s). Release 1.0: In the release runs of 9b14ccb and 1c95cd4 the smoke case on the short-second netlist answers 8 of 8 requests and every sample of every station equals the model (786,433 DAC words each), 36 checks passing; the 17 checks that read RTL probes cannot run on the netlist and are listed misses (`make netlist-smoke` passes with exactly these). Every cell type of the netlist has a model with behaviour, and the DP16KD and MULT18X18D models equal the RTL in CI (`test-netlist-bram`, `test-netlist-mult`); the Ethernet unit's netlist passes the network bench (`netlist-net`, 604 checks, release runs of 9b14ccb and 1c95cd4) | 726cedc, 9b14ccb, 1c95cd4 | runs/2026-12-24-release-1.1.md, runs/2026-12-23-release.md, runs/2026-12-22-release-head.md, runs/2026-12-21-tb-netlist.md |
| Image netlist in lockstep with its RTL | Release 1.1 (release run of 726cedc): 3,706,608 compares to the end of the case with no difference, a quiet count planted in the netlist caught. Release 1.0: `make netlist-shipped` builds the place-and-route netlist (61,440,000 ticks a second) beside its RTL and compares all 118 output bits after every edge of the eight output clocks. In the release runs of 9b14ccb and 1c95cd4 (same RTL, the same results): 3,706,608 compares to the end of the case with no difference, 11 of 11 requests answered, 38 checks. A quiet count planted in the netlist alone is caught. It failed on a power-up difference until the CLKDIVF model drew its start edge once per reset release | 726cedc, 9b14ccb, 1c95cd4 | runs/2026-12-24-release-1.1.md, runs/2026-12-23-release.md, runs/2026-12-22-release-head.md, runs/2026-12-22-netlist-shipped.md |
| Four-state run after reset (Icarus) | No x or z on any output, planted x reported | see record | runs/2026-12-21-tb-fourstate.md |
| Murphi models | Ten configurations pass (the configuration mirror, the delay-path tags and the release 1.1 subcarrier stream among them) and twelve planted rules fail; largest 11,301,953 states in 131 s on four threads | 1f06837, 4c43131, 6a0ae9b, 1004abe | runs/2026-12-21-murphi-models.md, runs/2026-12-21-cfg-model.md, runs/2026-12-21-murphi-delay-tags.md, runs/2026-12-23-murphi-subcarrier.md |
| Out-of-context timing of every unit, release 1.1 | Release run of 726cedc, every seed meets its aim (a third above the clock): Ethernet `clk_sys` 138.12 to 140.59 MHz (133), receive clocks 168.86 MHz or more (167); control unit `clk_sys` 155.26 to 172.44, `clk_bb` 157.68 to 175.87 MHz; SRAM controller and arbiter 178.48 to 191.68 MHz (133); delay-path station 95.60 to 98.55 MHz (82); FM 107.57 to 116.04; combiner 120.92 to 128.11; rate tracker 102.27 to 102.74; upconverter `clk_bb` 156.49 to 166.47, `sclk` 372.30 to 402.74 MHz; sideband generator 110.34 to 113.29; scheduler 93.50 to 96.54; bridge 158.86 to 178.44; configuration mirror 140.94 to 148.59; serial block 207.94 to 214.82 MHz (133) | 726cedc | runs/2026-12-24-release-1.1.md |
| Out-of-context timing of every unit, release 1.0 | Release runs of 9b14ccb and 1c95cd4 (the same 40 reports), every seed meets its aim (a third above the clock): Ethernet `clk_sys` 133.98 to 139.08 MHz (133), receive clocks 198.26 MHz or more (167); control unit `clk_sys` 155.04 to 162.13, `clk_bb` 157.93 to 173.49 MHz; SRAM controller and arbiter 178.48 to 191.68 MHz (133); delay-path station 95.60 to 98.55 MHz (82); FM 109.34 to 114.61; combiner 120.92 to 128.11; rate tracker 102.27 to 102.74; upconverter `clk_bb` 156.49 to 166.47, `sclk` 372.30 to 402.74 MHz; sideband generator 110.34 to 113.29; scheduler 93.35 to 101.19; bridge 176.87 to 180.90; configuration mirror 140.94 to 148.59 MHz | 9b14ccb, 1c95cd4 | runs/2026-12-23-release.md, runs/2026-12-22-release-head.md |
| Targets fixed from the model | Crest, MER, upconverter image and spurs, resampler rejection, FM deviation and injection, rate tracker; each met by the model | per record | doc/spec/targets.rst, runs/2026-12-21-crest-targets.md |
| Independent specification benches | Upconverter, sideband generator, FM, combiner, shared blocks, Ethernet, time base, scheduler and bridge: all pass | per record | runs/2026-12-21-ver-spec-benches.md, runs/2026-12-21-ver2-spec-benches.md |
| Planted bugs | Release 1.1: rows 24 to 28 caught in `make mutants` (CI of fa1d1bc) and row 16 by `drift-plus` in the release run of 726cedc. Release 1.0: 23 rows. Rows 17 to 22 were drawn in the delay line, arbiter, SRAM controller, capture buffer, monitors and mirror, and `make mutants` caught every active row but row 21, which is shown equivalent; row 23 was drawn in its place and the monitor bench now reads the bits it changes; row 16 is caught by the top-level drift case in the release (on 7daddc7, RTL of 9b14ccb, the delay off by 441,647 ticks, and in the release run of 1c95cd4) and by the drift case of the delay-path testbench in CI | fa1d1bc, 726cedc, e2ed2d4, 4ec9761, f7f58ff, 7daddc7, 1c95cd4 | runs/2026-12-24-release-1.1.md, runs/2026-12-21-flow-mutants.md, runs/2026-12-22-release-head.md, runs/2026-12-23-release.md |
| Region repair | In the release run of 726cedc it moved none of 223 on any seed. Release 1.0: The pre-route script returns any hard block that the placer's refinement left outside its region; it moved none of 215 on any seed of the release runs of 9b14ccb and 1c95cd4 and traded one EBR on seed 3 of 6a70c4e. The flow self-test (24 steps in CI) finds a RAM pushed out of its region, passes after the repair, and stops the run when the region has no EBR site | 726cedc, 6a70c4e, 97a7f6c | runs/2026-12-24-release-1.1.md, runs/2026-12-23-release.md, runs/2026-12-22-release-head.md |
| Pin plan | 134 ports on 156 balls, every pin checked against the device database | f0f3e8b | runs/2026-12-21-top-pinplan.md |
| I/O registers | Release 1.1: on all four seeds of the release run of 726cedc the same 109 pins use their I/O register or DDR cell. Release 1.0: On all four seeds of the release runs of 9b14ccb and 1c95cd4 every one of the 109 DAC, RGMII, SRAM and PPS pins uses an I/O register or DDR cell, and 25 clock, static and serial-bus pins are exempt by rule; a pin moved to a fabric flop in a copy of a routed seed is refused by the check's self-test in CI | 726cedc, 393c280, 9b14ccb, 1c95cd4 | runs/2026-12-24-release-1.1.md, runs/2026-12-23-release.md, runs/2026-12-22-io-cells.md, runs/2026-12-22-release-head.md |
| Interface timing budgets | Release 1.1.1: the routed figures come from seed 4 of the release run of 76c000e: DAC lane words 1.32 to 3.34 ns, divider reset 0.75 to 4.24 ns, SRAM DQ enable route 1.79 to 4.29 ns, so the write data hold is 5.41 ns or more, and the `TXC` reset route (R10) 1.11 to 1.22 ns. Release 1.1: the routed figures came from seed 4 of the release run of 726cedc (the same as 654c6cd): DAC lane words 1.33 to 3.47 ns, divider reset 1.10 to 6.29 ns, SRAM DQ enable route 1.86 to 4.49 ns, so the write data hold is 5.48 ns or more; the DAC eye, PPS window and SRAM read setup figures do not depend on the routed delays. Release 1.0: Every external interface has a budget in the interface document, with its assumed figures marked. The routed figures (R1 to R9) are generated by `make iface-figures` from the committed seed 4 of the release run of 1c95cd4 (the same figures as in that of 9b14ccb): DAC lane words 1.29 to 3.32 ns from fabric to ODDRX2F, divider reset 1.88 to 5.31 ns, SRAM DQ enable route 1.67 to 4.61 ns. With them the DAC eye margin is 0.805 ns of a 2.035 ns bit, the PPS window 1.5 to 6.64 ns, the SRAM read setup slack 1.41 ns with the model I/O figures (0.4 ns with the assumed ones), and the write data hold 5.29 ns or more | 76c000e, 726cedc, 156f176, 9b14ccb, 1c95cd4 | runs/2026-12-26-release-76c000e.md, runs/2026-12-24-release-1.1.md, runs/2026-12-23-release.md, runs/2026-12-22-release-head.md, runs/2026-12-22-io-cells.md |
| CI time | The clean-clone CI of f65bb81 passed every stage in 958 s (16.0 min) with an empty home on a quiet machine; its longest stages were the top-level cases (928 s), synthesis (876 s) and `mutants` (705 s), and its top-level cases reported the processor time of their busiest process (249 to 288 s for `exciter-aux`, `exciter` and `supervision`, sampled every 5 s). The clean-clone CI of 2dbe3fa (RTL taken out again) beside its release run failed `ooc-common` on seed 2 (see the shared FIFO row). The clean-clone CI of 6ca0097 passed every stage in 1,035 s (17.3 min) with an empty home on a quiet machine; its longest stages were the top-level cases (1,001 s), synthesis (899 s) and `mutants` (616 s). The clean-clone CI of fa1d1bc passed every stage in 1,471 s (24.7 min with its package step) with an empty home beside the release run of 726cedc (one-minute load up to 96); its longest stages were the top-level cases (1,431 s), synthesis (1,252 s) and the four-state run (882 s). The clean-clone CI of 928934f passed every stage in 871 s (14.5 min) with an empty home beside the last hours of the release run of 654c6cd. The clean-clone CI of 0f9d2bb passed every stage in 1,511 s with an empty home beside the release run of 654c6cd (one-minute load up to 94). The CI of 654c6cd beside the same run at a load of about 100 failed `mutants`: the baseline `test-sched` ran `audio_stall_return` past its 600 s wall-clock limit, so every scheduler row went unjudged; 21b9dd3 bounds each scheduler case by processor time instead. The clean-clone CI of 0d56d56 passed every stage in 966 s (16.1 min) with an empty home, beside the release run of the same commit (one-minute load 14 to 73 on 15 processors); the longest stages were the top-level cases (930 s), synthesis (803 s) and `mutants` (497 s, 34 of 34). The CI of 9e798cc, with the subcarrier cases `aux-air` and `aux-faults` newly in the CI list, passed in 817 s beside other runs. Earlier: 5e99bcc passed in 1,696 s and 5111d55 in 1,186 s on the previous machine | f65bb81, 2dbe3fa, 6ca0097, fa1d1bc, 928934f, 0f9d2bb, 654c6cd, 0d56d56, 9e798cc, 5e99bcc, 5111d55 | runs/2026-12-24-release-1.1.md, runs/2026-12-23-top-subcarrier-cases.md, runs/2026-12-23-release-1.1.md |
| Line coverage | Release 1.1: 92.9 % of RTL lines without the seven ROM tables (5,204 of 5,601), 96.8 % with them, over the CI cases and the release cases except the two 100 ppm drift cases, 46 data files, every case passing under coverage (`make coverage-top` in the release runs of 654c6cd and 726cedc, the same figures); toggle coverage 72.2 %. Every uncovered block of control logic is listed with its reason in runs/2026-12-24-coverage-654c6cd.md, and every line range of the release run's list is in it. Release 1.0: 92.5 % of RTL lines without the seven ROM tables (4,836 of 5,227), 96.7 % with them, over the CI cases and the release cases except the two 100 ppm drift cases, every one passing under coverage (`make coverage-top` in the release runs of 9b14ccb and 1c95cd4, 32 data files). Toggle coverage is 71.3 % (81,942 of 114,878 points), reported without a target. Every uncovered block of control logic is listed with its reason in runs/2026-12-23-coverage-9b14ccb.md, read from the RTL of 9b14ccb | 726cedc, 654c6cd, 9b14ccb, 1c95cd4 | runs/2026-12-24-release-1.1.md, runs/2026-12-24-coverage-654c6cd.md, runs/2026-12-23-release.md, runs/2026-12-22-release-head.md, runs/2026-12-22-tb-coverage-release.md |

### Known issues

| Item | State and reason |
| --- | --- |
| Place-and-route seed limits | Each seed is bounded by 12,000 s of processor time with a 24,000 s wall-clock backstop and runs in a session of its own, and every other release stage runs at nice and autogroup nice 10 (runs/2026-12-23-release-under-load.md). In the release run of 654c6cd the seeds used 2,178 to 3,073 s of processor at a one-minute load of up to 122, and in that of 726cedc 3,153 to 4,472 s at a load of up to 165 (with a second release run beside it), each as much processor time as wall time. The processor time of one seed grows with the load of the machine (4,472 against 3,073 s for the same seed 4 and netlist), probably because the cores are shared with their hyperthreads, so the limit, 2.7 times the largest figure, was kept and not derived again (runs/2026-12-24-release-1.1.md). In the release run of 76c000e the routed seeds used 2,765 to 4,647 s, and the limit ended the stalled seed 1 at 12,004 s for the first time in a release run (runs/2026-12-26-release-76c000e.md) |
| DAC serial bus and PHY management | The top-level case `serial-registers` sends three DAC and three management frames through host register packets; the other CI cases find the device models idle. The independent bench (`make test-spec2-serial`) found that `MDIO_<p>_STATUS` bit 2 read 1 from the turnaround sample (frame cycle 1,899) while busy was still set, where the interface document sets it with done at cycle 2,600; the master now keeps the sample in a flop of its own and copies it with done, and both serial benches pass without expected failures (runs/2026-12-23-serial-spec-bench.md). The block was placed and routed in the image on c427f67 (crossing check 1,291 of 1,291 on every seed, runs/2026-12-23-pnr-subcarrier.md), but the routed delays of its pins were not read, so the budget assumes 5 ns of skew and route. Its 131 lines are all hit in the coverage run of 654c6cd (runs/2026-12-24-coverage-654c6cd.md). The DAC frame and every DAC figure are assumed until a DAC is chosen, and no board was tried (runs/2026-12-23-serial-masters.md) |
| Place-and-route margins | Release 1.0 had 5.1 % on `clk_sys` (bridge `same_session` compare) and 13.0 % on `clk_bb` (time base start decision); both paths were pipelined on 5b705ae without a change of any visible cycle and no longer limit any seed (runs/2026-12-23-pipelining.md). In release 1.1 `clk_bb` keeps 15.1 % or more on every seed, and only `clk_sys` of the committed seed 4 comes within 10 % of its clock: 108.55 MHz (8.6 %) on the network unit's stream FIFO flag `w_alive` through the router's send decision to `out_word`. The aim of pipelining every such path is not met. One attempt was made: the router's output word loaded on the consumer's ready alone and the register fabric's bus registered once for each target (9d854c7). It moved seed 4 to 108.11 and seed 1 to 108.41 MHz on the next paths of the same family, from the transmit and stream FIFOs' `w_alive` into the framer's and router's send decisions, failed `clk_sys` on seed 2 (98.56 MHz), left seed 3 unrouted after 4,177 s and failed the Ethernet unit's out-of-context aim, so it was taken out (b4d94bd, runs/2026-12-24-sys-paths.md). A second attempt started those ready terms from registers beside their consumers (stream FIFO ready, framer copies of the transmit FIFOs' flags, 2dbe3fa): every network path left the top of the unit's out-of-context runs (`clk_sys` 138.75 to 150.53 MHz against 133) and of every seed, but the full device fell behind, with seed 4 at 102.12 MHz and seed 2 failing at 97.93 MHz on paths of the PHY management master, the time keeper and the register fabric, each with hops of 1.3 to 3.1 ns across the device at 76 % LUT use. It was taken out too (aec00a0, runs/2026-12-24-net-ready-paths.md). `make near-paths` lists every register endpoint of every routed seed within a margin of its clock, not only the one path that nextpnr reports per clock: on the seeds of 726cedc only `out_word` bit 31 of seed 4 is within 10 %, and within 15 % there are 8 `clk_sys` registers in 7 blocks over the four seeds, 16 over the eight seeds of 726cedc and 2dbe3fa (runs/2026-12-24-near-paths.md). A third attempt raised the constraints of `clk_sys`, `clk_bb` and both receive clocks by a tenth before placement and set them back before routing: every seed placed exactly as before, because nextpnr 0.11.1 weights each path by its delay relative to the worst path of its clock, so it was left out (runs/2026-12-24-clock-margin.md). Seeds 5 to 7 of the release design, routed in that run, leave paths within 10 % on seeds 5 and 6 (`clk_sys` 100.14 and 104.03 MHz). A fourth attempt gave the router a two-entry output buffer whose data registers load independently of the consumer's ready (lint, 13 of 13 unit cases, `ooc-net` 138.22 to 140.77 MHz): over eight seeds the router path left every seed, seeds 1 to 3 kept every endpoint out of the last tenth, seed 4 reached 109.42 MHz with the main transmit FIFO's write-data clock enable at 9.14 ns, and seeds 5, 6 and 8 kept paths within 10 % in the same family of about ten registers (seed 8 failed `clk_sys` at 96.73 MHz). It was left out, so that main keeps the release RTL (runs/2026-12-24-router-buffer.md). In release 1.1.1 (release run of 76c000e) seeds 4 and 2 keep every register out of the last tenth, and seed 3 keeps five `clk_sys` registers within it (worst 9.52 ns, from the backup transmit FIFO's pointer synchronizer into the capture buffer's `sys_alive`), found with `flow/near_paths.py` by hand on the run's seeds (runs/2026-12-26-release-76c000e.md). The target stays listed with its best figure, 9.21 ns on the committed seed of release 1.1 (8.6 % margin, 9.14 ns with the router buffer), under the requirements' rule for a target that three well-founded attempts have missed In release 1.1.2 (release run of ea7a7b3) the committed seed 4 keeps one `clk_sys` register within the last tenth, the main port's register service at 9.24 ns, on a path from the backup transmit FIFO's `w_alive` through the framer's ARP start, of the same family; seed 3 with locked sites by hand keeps six (worst 9.45 ns) (runs/2026-12-27-release-ea7a7b3.md). In the release runs of 37d20ee and d46d022 (release 1.1.3, the same netlist and routing) the committed seed 4 has 3.6 % on `clk_sys` (103.62 MHz), on a register read path from the backup port's counter RAM into the delay line's register block, and seeds 1 to 3 have 5.4 to 20.1 % (runs/2026-12-27-release-37d20ee.md, runs/2026-12-28-release-d46d022.md). |
| Far-side reset, limits | A reset of one side of `async_fifo`, `handshake_xfer`, `net_frame_fifo`, `regbridge_bbr` and the gearbox reaches the other side through `peer_reset` and clears it on its own clock edges (review row B28). The third and fourth edges by which the outputs fall are the design's bound, and simulation shows them one edge earlier; no run shows a synchronizer that resolves late. While a clock is stopped, a reset of the other side takes effect on the first edges after it starts again, so a handshake request, a capture command or a bridge access that had passed the first of the three synchronizer stages at the stop is still delivered (seen in a directed bench only, runs/2026-12-27-crossing-far-reset.md). A short `rst_bb` lets the bridge send an access again, so a write can run twice. The `sclk` resets and `rst_bb_sync` are edge-aligned and the frame FIFO's read side opens from synchronized flags (review rows B29 to B31). Resets that still reach logic out of reset between its clock edges, read in the RTL and not changed (runs/2026-12-27-edge-aligned-resets.md): the capture command's and the bridge's own time-out resets, driven by `clk_sys` flops, act through an asynchronous reset on logic that reads the crossing; the register bridges take `rst_sys`, a `reset_sync` output, as a synchronous reset (an edge-aligned copy moved the bridge's clear out of the window that `crossing-reset-050` is planned for); the units on `rst_bb_sync` sample, in the two or three cycles before their copy asserts, time-base outputs that `rst_bb` clears between edges; and a frame FIFO's frame end and shown pointer, kept through a write-side reset, take the writer's commit, which that reset clears between edges, so in the cycles before the read side closes the reader could see a frame end written at that moment. The frame FIFO's write side takes the first stage of its peer flag's synchronizer through a gate with `w_clear` into two flops (`w_open` and the writer's copy), which leaves the second stage less resolution time than a plain two-flop synchronizer |
| Crossings hidden behind a gate of two clocks | nextpnr reports a LUT fed by registers of two clocks under one launching clock, so a gate of two domains ahead of a synchronizer hides the crossing from the check (found while the stream flush was fixed, on a probe design). The stream flush avoids it; no other such gate was looked for |
| Expected failures of the top-level runner | A case listed as `fail:CHECK` passes when the named check fails, whatever else fails beside it, so a listed miss that starts to fail in another way is not flagged (found while `reply-address-write` was listed) |
| Shared FIFO out of context | `ooc-common`, a CI stage, times the dual-clock FIFO alone at 167 MHz on both sides, three seeds, and fails when any seed misses. The peer clear brought it to 151.03 MHz on `rclk`, on the loop from `fetch` through the read pointer's increment and Gray compare into `empty`, and the FIFO now keeps its next pointers and their Gray codes in registers, as the frame FIFOs do, which gave 253.81 MHz or more by hand (runs/2026-12-27-fifo-next-pointers.md) |
| Ethernet `clk_sys` out of context | On the RTL of 360bdc3 `net_core` reaches 150.94, 136.05 and 145.26 MHz against 133 (runs/2026-12-26-net-stream-flush.md); seed 2's worst path runs from the transmit FIFO's pointer synchronizer into the framer's length register. In the release runs of 654c6cd and 726cedc (release 1.1 RTL) `net_core` meets its 133 MHz aim on every seed with 138.12 to 140.59 MHz. In the release runs of 9b14ccb and 1c95cd4 (release 1.0) seed 3 met it only by 0.98 MHz (133.98 MHz in both), and on c427f67 seed 1 missed it at 131.18 MHz on a path from the transmit FIFO's read pointer synchronizer into the framer's `frame_bytes`, which the framer's registered lengths removed (afc706e to 0d56d56). The RTL of 9d854c7 missed it again at 130.92 MHz on seed 1 (runs/2026-12-22-release-head.md, runs/2026-12-23-net-ooc-paths.md, runs/2026-12-24-sys-paths.md) With the peer reset and the framer's copy of the port's addresses (RTL of ea7a7b3) `net_core` reaches 137.68, 135.52 and 137.59 MHz, meeting the aim by 1.9 to 3.5 % (runs/2026-12-27-fifo-next-pointers.md). On 37ecb22 the frame FIFO's synchronized opening moved seeds 2 and 3 to 121.23 and 129.65 MHz, on the shared framer's ARP start path from a transmit FIFO's `write_open`; with the writer's copy of the open flag (76f572b) and in the release runs of 37d20ee and d46d022 `net_core` reaches 138.22, 139.92 and 133.74 MHz, so seed 3 meets the aim by 0.6 % (runs/2026-12-27-edge-aligned-resets.md, runs/2026-12-28-release-d46d022.md). |
| Transmit path limits | Since 4fe6f2f a transmit FIFO entry below 14 bytes is dropped whole and counted in `TX_SHORT`, and a waiting reply taken at one of the first three `clk_tx` edges after `rst_sys` is asserted leaves whole (four edges in hardware when the assertion meets the synchronizer's setup window), as the network specification and the interface document state. No producer writes a short entry, so `TX_SHORT` above 0 reaches the bus only in the register unit bench. The change costs 195 LUT sites and 160 flip-flops in synthesis and lowers the out-of-context `clk_tx` of seed 1 from 195.31 to 187.30 MHz (aim 167); place and route of the image was not run on it (runs/2026-12-23-tx-limits.md) |
| Image netlist against its RTL, limits | `make netlist-shipped` passes since the CLKDIVF model draws once per reset release (b2ec8bd, and in the release run of 9b14ccb). No station is on air within its 3.9 ms, so the datapath is compared idle only, the DAC lanes and SRAM data pins never toggle, and both copies share the PLL, DDR, divider and SRAM models, so a fault in those models cannot show (runs/2026-12-22-netlist-shipped.md). |
| Netlist smoke case, listed misses | On the netlists of 5c2fb4e, 9b14ccb and 1c95cd4 (release runs) the smoke case passes with 17 listed misses: the pulls, tracker output and FM input of each station, the two unwritten-period checks, the delay-line verdicts and lag, and the arrival window, because the netlist lacks the probes that those checks read. No reset case runs on the netlist (runs/2026-12-22-release-head.md, runs/2026-12-22-release.md) |
| CI time under load | Beside other long runs CI takes longer: 1,653 s for b2ec8bd at a load of 30 to 50 on 15 cores, 1,780 s for f2cb5de at 12 to 46 (runs/2026-12-21-ci-time.md). A CI of 50ee096 run at nice 19 beside the release run of 9b14ccb took 6,494 s and failed: the control smoke run passed every check it reached but ran past its 600 s limit (runs/2026-12-22-release-head.md). A `make ci` of 9d854c7 at -j7 beside two release runs (one-minute load about 100 to 160) failed three stages on wall-clock limits alone: the top-level runs `exciter` and `supervision` passed the 5,400 s case limit without a verdict, and the transmit MAC bench's planted copy passed its 120 s limit, which now counts processor time (2a07fdf). The top-level runner gives every case session autogroup nice 10 in CI as well as in the release, so in CI its cases yield to anything else on the machine. Since 2026-12-24 the top-level runner bounds each case by the processor time of its busiest process (5,400 s in CI, 18,000 s in the release) with four times that in wall time as a backstop, checked by `make test-top-runner`; no full CI or release under heavy load has run with it yet. The clean-clone CI of 554633b failed on that runner's self-test alone: with the machine busy, its two-process case got 3 s of processor in its 36 s wall-clock backstop, because the runner gives each case a low share. Since 3d17e52 every self-test check that is not about the backstop has a 900 s backstop; the old form failed and the new one passed beside 40 busy sessions. Since 65bc077 and da8efbe the control smoke run and the network bench count processor time as well. The other limits (delay-path runs, the netlist smoke runner, `timeout` in several makefiles) still count wall time, and three scripts bound runs with their own `timeout` and `prlimit --cpu` lines (flow/pnr_seed.sh, tests/units/sched/run.sh, tests/units/net/run_tx_mac.sh) (runs/2026-12-24-sys-paths.md) |
| Resources over the estimates | On 9b14ccb synthesis gives 35,371 LUT4, 10,523 CCU2C and 467 DPR16X4, 59,219 LUT sites by the flow's count against the requirement's 54,200 (9.3 % over), and after packing the design takes 63,954 of 83,640 logic cells (76 %), 44,831 flip-flops, 126 DP16KD and 90 MULT18X18D. The unit figures over their estimates are those of 2b1b339: the delay path 2,238 against 1,300 LUT sites per station, the control unit 2,814 against 2,600, Ethernet 4,951 against 4,800, scheduler and bridge about 3,775 against 3,500, FM 2,609 against 2,600 (runs/2026-12-22-release-head.md, runs/2026-12-21-pnr-final.md). The transmit length check of 4fe6f2f raises synthesis to 59,414 LUT sites and the Ethernet unit out of context from 5,199 to 5,309 (runs/2026-12-23-tx-limits.md) |
| Drift cases, RTL | All four drift cases pass on the release 1.1 RTL in the release run of 726cedc, the 100 ppm cases in 13,676 and 13,735 s at its load (runs/2026-12-24-release-1.1.md), and on the RTL of 9b14ccb in the release runs of 9b14ccb and 1c95cd4. Each 100 ppm case took about 3 h (10,886 and 11,001 s, then 11,470 and 11,304 s), so they run in the release only (runs/2026-12-22-release-head.md) |
| SRAM verdicts in the model | The chain model takes the SRAM's part of each delay-line verdict (missed write, late read) from the RTL through a testbench probe, checked against the outage window of the specification; it does not predict from ticks which periods a `clk_sys` outage costs (runs/2026-12-21-model-delay.md). `reset-sys` meets no SRAM access, so only `oscillator-stop` covers an outage in mid-traffic, and a change of `DLY_DELAY` on air runs in the unit bench and the model test only. |
| Delay-path tag model written after the RTL | The Murphi model of the request tags and crossing resets was written after the RTL (it found no counterexample). It assumes that no request stays on the `clk_sys` side for 256 periods and does not model the crossings' pointers (runs/2026-12-21-murphi-delay-tags.md). Its crossings empty at once on a reset of either side, as in release 1.1.1; since the peer reset a few responses in flight can still reach `clk_bb` after `rst_sys`, and the model was not changed or run for it. The delay-path unit bench and the top-level cases pass with it (clean-clone `make -k ci` of 313a63b) |
| Planted row 16 | Chosen by hand, not drawn by the script, so that the drift case shows the frozen tracker. It runs in `make mutants-release`, and `make test-drift` plants it in its own build of the delay-path testbench. |
| Arrival of stream packets in the model | The chain model now takes every stream word at the tick at which the RTL scheduler took it, from a testbench record held to the wire and to the arrival window of the specification (review row B9, runs/2026-12-22-model-arrival.md). The arrival tick is taken from the RTL, not computed from the clock edges. On the netlist, which has no probe, the model keeps the old rule of 128 ticks after the frame, so a first pull there can still fall in the gap, and the window check is a seventeenth listed miss of the netlist run, which was not simulated again. In the release run of 5c2fb4e `drift-release-minus` found every pull of station 2 equal to the model (101,014 of 101,014). |
| Interface paths without a routed figure | nextpnr reports no delay for the global and edge clock networks, for the route from `pad_dq_drive` to the 36 SRAM enable inverters, or for the route from the SRAM read-data IDDRX1F outputs to the controller, so none of them is checked. The RGMII receive window holds with the model's cell figures only while the `RXC` network from its PCLK pin adds less than 0.85 ns, which no report gives; bring-up must confirm the nibble order. The device figures of the ECP5 family data sheet were not read, and every device figure outside the timing model is marked assumed (interface document, interface timing; runs/2026-12-22-io-cells.md) |
| Ethernet bits of the alarm summary | Receive errors, overflows and a stopped receive clock are covered by the control bench only, and the top level reads only the backup-stream bits in `smoke`, where every station already runs from the backup port, so no switch is seen. `make test-top` was not run in full after the smoke check was corrected. The link-down bits read the receive clock, so they show a lost link only with a PHY that stops or slows that clock without a link. A monitor clear that names a snapshot more than four behind keeps the `clk_bb` latch lit, and how far behind a clear lands was not measured (runs/2026-12-22-alarm-clear.md). |
| Requests that meet, read from the RTL | The table of requests that meet in the interface document was completed by reading the RTL of every register block. Apart from the reset cases, the delay-path rows and the capture rows, its outcomes have no test, among them a label written as the station starts (held until the next re-arm) and a re-arm in the cycle of the start tick (`time_start` pulses with `time_running` low). The bring-up chapter has not been tried on a board (runs/2026-12-22-handoff-docs.md). |
| Restart without `clk_sys`, limits | Since c7d4d3e the host-written `clk_bb` registers keep their values through `rst_bb` and the station restarts while the oscillator is down (review row C2). Its second is right only when `clk_bb` stopped for less than half a second since the last second boundary. Rows C10 and C11 are simulated in the time base unit bench only (`bbreset_then_sys`, `freerun_lost`, `freerun_long_loss`), and row C12 in the configuration bench at `cfg_ready`; the start of the time base that follows it in the image is not simulated. A write torn by `rst_bb` can leave a mix of bits in a register that the host never wrote before (row C13). `oscillator-reference` runs in the release list only (runs/2026-12-22-c2-config-kept.md). `make test-spec2-sched` passes on this RTL, 269 checks in 129 s at a low load; its longest list needs 60 s of a processor against the bench's 900 s limit, so the earlier time-out came from the load, and the limit was kept (runs/2026-12-23-tx-limits.md). |
| Coverage run of the release | `drift-release-plus` and `drift-release-minus` are left out of coverage by name, since they would take about 4 h each instrumented (the instrumented 250 ppm cases took 1.7 times their time without coverage in the release run of 654c6cd). Two ranges of the list are not fully explained: the short-preamble, fragment and discard states of `net_rx_mac`, which the network bench may reach, and the tracker's acquisition with the error above or inside its window (runs/2026-12-23-coverage-9b14ccb.md) |
| Supervision cases in CI | `lost` (4.3 ms quiet) never makes a station lost and `stall-main` does not reach the switch, because the stall time counts real milliseconds and the short second lasts 10.67 ms. The supervision cases cover both since the head (`stall-switch`, `lost-return` and `audio-stall` in CI, `stall-main-30` and `audio-return` in the release list), and their line took 674 s in the clean-clone CI of 9e798cc (runs/2026-12-23-top-supervision.md) |
| Upconverter spurs at small-denominator words | Words within the excluded set of the upconverter section reach -94.3 dBc (fs/5). |
| Subcarrier cases, limits | The return time of `aux-oscillator-reference` is the first quiet moment on the wire, so it moves with the host traffic, and its audio check takes the first packet after the outage from the wire (runs/2026-12-23-aux-oscillator-audio.md). The scheduler case `aux_reset_bb` catches planted row 24 (runs/2026-12-23-row24-case.md), and still does since the slot epochs gave way to current flags, as do the cases `slot_stop_wrap` and `slot_stop_short` (runs/2026-12-26-slot-current-flags.md). |
| Time base out of context | The time base has no out-of-context stage in the release. Placed alone by hand with its 20 start copies, the release 1.1 time base reached 81.80, 87.77 and 83.45 MHz on seeds 1 to 3 against 82, on its `edge_zero` path (runs/2026-12-23-pipelining.md), and the fixed one of 360bdc3 84.40 to 87.18 MHz (runs/2026-12-26-time-freerun.md) |
| Unit growth of release 1.1 | The requirement that the subcarrier grow existing units by less than a tenth is not met. `make growth` synthesizes release 1.0 and the release 1.1 RTL (on b4d94bd, the RTL of 654c6cd) with every unit kept whole: the scheduler grows from 4,546 to 6,048 LUT sites (+33.0 %) and from 28 to 36 EBR, mostly the subcarrier buffer and reader `sched_aux` (1,185 LUT sites); each FM unit by 18.5 % (the composite path with the subcarrier capture, 32-bit index and seed, clamps at use and multiplexers, and the mix on the rotator); the station registers by 44.1 % (`AUX_LEVEL`, `AUX_FREQ` and their clamps, 124 LUT against an estimate of 60); the register fabric by 26.4 % (the serial target). The network unit grows 4.8 %, the rest is unchanged. No reduction was tried, for example a reader time-shared over the four stations. Out of context the FM unit grows from 2,993 to 3,499 packed cells, and `make synth-fm-check` passes only because it lists this miss by name (specification, sizes and margins; runs/2026-12-23-growth.md, runs/2026-12-23-fm-aux-rtl.md, runs/2026-12-23-sched-subcarrier-ooc.md) |
| Release 1.1 closure | `make release` passed on 726cedc as one target with nothing done by hand to its scheduling, in 14,881 s at a mean load of 63 with a second release run beside it for 108 minutes (runs/2026-12-24-release-1.1.md). The run of 654c6cd before it failed only its netlist smoke stage, which did not link (fixed in 2875779), and the first attempt on 0d56d56 lost every simulation build to the timed shell in Verilator's sub-makes (fixed in 654c6cd, runs/2026-12-23-release-1.1.md). The release case limits of that run were wall-clock limits (18,000 s), and the longest case used 13,735 s of its limit at that load. The top-level runner has since been changed to count processor time with a wall-clock backstop of four times the limit; in the release run of 76c000e the longest release case used 7,744 s of processor of its 18,000 s (runs/2026-12-26-release-76c000e.md) |
| Related-clock crossing windows | The crossing check bounds each related pair by its own window in VCO cycles, with one cycle off every `sclk_l` window. On seeds 1 and 3 of a baseline build of release 1.1 it failed 5 endpoints each (runs/2026-12-26-crossing-windows.md). With the per-port `TXC` reset synchronizer and the two logic regions, seeds 4, 2 and 3 of the release run of 76c000e pass 1,290 of 1,290 endpoints each; the tightest is `clk_bb` into the falling `sclk_l` edge at 1.37 ns against 1.53 on seed 3 (runs/2026-12-26-release-76c000e.md). Seed 1 of that run has no routed design, because it stalled in the placer's legalisation (placement row below), so the check ran on three of the four seeds, and the aim that it pass on every seed of the layout is missed there; with the flip-flops locked to sites, outside the flow, it passed on all four. No check reads the logic regions after routing, so a flip-flop that the placer's refinement moves out shows only as a late related endpoint In the release run of ea7a7b3 the check ran on seeds 4 and 1 only (2,059 of 2,059 endpoints each, tightest 1.41 ns against 1.53), because seeds 2 and 3 stalled in placement; by hand, seeds 2 and 3 with locked sites pass it as well (tightest 1.07 ns). |
| Placement with logic regions | The static placer of nextpnr 0.11.1 did not end its strict legalisation on some seeds while the logic-region flip-flops were constrained to their regions: seed 4 of 867c15d, seed 1 of the hand run of 29603ff, seed 1 of the release run of 76c000e and seeds 2 and 3 of the release run of ea7a7b3. Since 37d20ee the floorplan script locks the 16 flip-flops to sites in their regions, and in the release runs of 37d20ee and d46d022 all four seeds left the legalisation at once and met every clock and related window. The sites are chosen by register name, so a renamed register makes the script refuse the floorplan, and no check reads the locked sites after routing; the crossing check bounds the windows that they serve (runs/2026-12-26-logic-region-stall.md, runs/2026-12-27-release-37d20ee.md, runs/2026-12-28-release-d46d022.md) |
| Crest MER at -14 dBc | The target fixed from the whole-sum model is 42 dB. An earlier sweep on a stand-in signal had given 43 dB, which the default threshold misses on the real signal by 0.2 to 0.4 dB. |

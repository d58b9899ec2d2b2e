# Uncovered control logic of 9b14ccb

The release run of commit 9b14ccb ran `make coverage-top` over the CI and
release cases of the top-level testbench and merged 32 data files. The RTL
of main has not changed since, so the line numbers below hold for main as
well. The 90 % target applies to lines without the ROM tables, and it is met.

```
coverage: 11575 of 11969 RTL lines hit, 96.7 %
coverage: 4836 of 5227 RTL lines hit without the ROM tables, 92.5 % against a target of 90 %
coverage: 81942 of 114878 RTL toggle points hit, 71.3 %
```

| Run | Lines | Without the ROM tables | Toggle points |
|---|---|---|---|
| f6b514a, 22 data files (earlier record) | 96.5 % (11,439 of 11,848) | 92.0 % (4,700 of 5,106) | 70.1 % (79,446 of 113,358) |
| 9b14ccb, release run, 32 data files | 96.7 % (11,575 of 11,969) | 92.5 % (4,836 of 5,227) | 71.3 % (81,942 of 114,878) |

The unit figures are the sums of the file lines of `coverage.txt`.

| Unit | Lines without the ROM tables | Toggle points |
|---|---|---|
| clk | 89 of 95 (93.7 %) | 210 of 230 (91.3 %) |
| comb | 191 of 192 (99.5 %) | 2,663 of 3,214 (82.9 %) |
| common | 72 of 72 (100.0 %) | 4,718 of 6,638 (71.1 %) |
| ctl | 474 of 543 (87.3 %) | 7,065 of 10,000 (70.7 %) |
| dly | 393 of 420 (93.6 %) | 13,273 of 17,742 (74.8 %) |
| fm | 364 of 366 (99.5 %) | 5,654 of 6,660 (84.9 %) |
| net | 701 of 785 (89.3 %) | 8,043 of 15,556 (51.7 %) |
| rt | 264 of 276 (95.7 %) | 2,882 of 3,332 (86.5 %) |
| sbg | 503 of 510 (98.6 %) | 11,498 of 15,200 (75.6 %) |
| sched | 859 of 954 (90.0 %) | 10,637 of 14,950 (71.2 %) |
| time | 347 of 380 (91.3 %) | 1,817 of 3,636 (50.0 %) |
| top | 304 of 355 (85.6 %) | 7,213 of 10,976 (65.7 %) |
| upc | 275 of 279 (98.6 %) | 6,269 of 6,744 (93.0 %) |

## Uncovered control logic

The table gives every block of control logic in the uncovered ranges of
`uncovered.txt`, with the line numbers of 9b14ccb. A unit case is named only
where its source was read and shown to drive the block. Otherwise the entry
says that no unit case was found. None of the unit benches was run for this
record.

| File | Lines | Block | Reason |
|---|---|---|---|
| `rtl/clk/edge_startup.sv` | 91-93 | `READY` to `STOP` when the detector clock is lost | The detector clock never drops while `READY`, not even in `restart-reference`. No unit case found |
| `rtl/clk/edge_startup.sv` | 96 | `default` of the state case | Reached only from an encoding that no state uses |
| `rtl/clk/sclk_phase.sv` | 103, 108 | `phase_error` set | No case shifts the `sclk` phase after start-up. No unit case found |
| `rtl/ctl/ctl_capture.sv` | 114-116 | Capture source 1 (sideband) | The top-level `capture` case takes other sources. Unit case `capture-sb` |
| `rtl/ctl/ctl_capture.sv` | 202-204 | Trigger command taken in `clk_bb` while armed | The top-level capture is timed. Unit case `capture-trigger` |
| `rtl/ctl/ctl_capture.sv` | 206-208, 387 | Abort command | The top-level capture is never aborted. Unit case `capture-abort` |
| `rtl/ctl/ctl_capture.sv` | 210, 388 | `default` of the command cases | A command with other than one bit is refused before it crosses, so only arm, trigger and abort reach these cases |
| `rtl/ctl/ctl_capture.sv` | 391-396 | Command crossing timed out after 63 cycles | `clk_bb` never stops or resets during a command at the top level. Unit cases `capture-bb-reset` (arm while `clk_bb` is in reset) and `capture-errors` (arm while `clk_bb` is stopped) |
| `rtl/ctl/ctl_capture.sv` | 405-407, 435-437, 487-489 | Command with other than one bit, writes to read-only or unmapped offsets, reads of unmapped offsets | No top-level case makes a refused access. Unit case `capture-errors` |
| `rtl/ctl/ctl_capture.sv` | 409-411 | Trigger command while not armed, counted as ignored | Unit case `capture-trigger` (in idle and while capturing) |
| `rtl/ctl/ctl_capture.sv` | 426-432 | Write of the read address and its limit check | Not written at the top level. Unit case `capture-errors` |
| `rtl/ctl/ctl_capture.sv` | 442-444, 446, 451-457, 467-469 | Reads of setup, command, trigger time and read address | Not read at the top level. Unit cases `capture-sys-reset` (setup, trigger time, read address) and `capture-errors` (command) |
| `rtl/ctl/ctl_capture.sv` | 472-474 | Data read before `DONE` | No top-level case reads data before `DONE`. Unit cases `capture-abort` and the `capture-*` stream cases |
| `rtl/ctl/ctl_capture.sv` | 496-497 | Capture ended by a `clk_bb` reset | No `clk_bb` reset during a capture. Unit case `capture-bb-reset` |
| `rtl/ctl/ctl_monitor.sv` | 498 | Clock fault onset counter | No clock judged on `clk_sys` leaves its window at the top level, because the oscillator stop halts `clk_sys` itself. Unit cases `clock-bb-stop` and the other `clock-*` cases of clocks 1 to 6 |
| `rtl/ctl/ctl_monitor.sv` | 650 | Write to a monitor offset other than 0x00 | No unit case found |
| `rtl/ctl/ctl_monitor.sv` | 657-663, 665-667 | Reads of the clock counts and fault counters | Not read at the top level. Unit cases `clock-*` |
| `rtl/ctl/ctl_monitor.sv` | 669 | Read of the missed and stray PPS counts | Unit case `pps-counts` |
| `rtl/ctl/ctl_monitor.sv` | 671 | Read of an unmapped offset | No unit case found |
| `rtl/dly/dly_arbiter.sv` | 99 | Clear of the longest wait | The wait clear register is never written at the top level. No unit case found |
| `rtl/dly/dly_line.sv` | 107 | `default` of the gain table | Unreachable, because `gain_step` stops at `FULL_GAIN` (48) |
| `rtl/dly/dly_sram_ctrl.sv` | 157-161 | SRAM test access from the registers | No top-level case starts a test access. Case `test_port` of the delay-path testbench |
| `rtl/dly/dly_sram_regs.sv` | 84-90, 93-94, 99-103, 109-110 | Test register writes and reads, start and end of the test access | As above |
| `rtl/dly/dly_station_regs.sv` | 98-99, 101 | Writes of the target delay and loop gains, write to another offset | The cases keep the reset target delay and gains. No unit case found |
| `rtl/net/net_event_count.sv` | 25-26 | Receive overflow counter, the only instance | No receive overflow at the top level. Case `overflow` of `make test-net` |
| `rtl/net/net_frame_fifo.sv` | 153-154 | Frame aborted on write | As above |
| `rtl/net/net_regs.sv` | 199-204 | Writes of the local MAC, IP address and port | The top-level cases use the reset addresses. Cases `traffic` (port) and `addresses_kept` (IP address and port) of `make test-net` |
| `rtl/net/net_regs.sv` | 221 | Write to a read-only register refused | Case `traffic` of `make test-net` |
| `rtl/net/net_router.sv` | 282-286, 455-456, 467-468 | Stream packet dropped while the stream FIFO is flushed | No `clk_bb` reset meets a stream packet inside the router. No unit case found |
| `rtl/net/net_router.sv` | 321-322 | Long-frame and receive-error events | No top-level case sends a long frame or asserts `RX_ER`. Case `traffic` of `make test-net` (a 1,580-byte frame and `RX_ER` at byte 40) |
| `rtl/net/net_router.sv` | 371-372, 408-416 | ARP request handling | The top-level testbench sends no ARP request. Case `traffic` of `make test-net` sends one for the local address and one for another address on each port |
| `rtl/net/net_router.sv` | 417-420 | Frames that are not IPv4, not for this MAC, with a bad IP header or for another IP address or port | Case `traffic` of `make test-net` |
| `rtl/net/net_rx_mac.sv` | 60, 62 | Receive error and long status | No top-level case drives the RGMII receiver with faults. Case `traffic` of `make test-net` |
| `rtl/net/net_rx_mac.sv` | 104, 118, 191-199, 203-207 | SFD after a short preamble, fragment record, discard of a frame without an SFD | Case `traffic` of `make test-net` sends a frame with a short preamble and one with a broken preamble byte. Which of these lines they reach was not traced |
| `rtl/net/net_rx_mac.sv` | 143-144, 170-171, 180-181 | Receive overflow | Case `overflow` of `make test-net` |
| `rtl/net/net_tx_framer.sv` | 221-227 | ARP reply | The top-level testbench sends no ARP request. Case `traffic` of `make test-net` |
| `rtl/net/net_tx_framer.sv` | 238-240 | Reply dropped for a bad descriptor or a closed port FIFO | The bridge hands over well-formed replies to a learned peer. Case `traffic` of `make test-net` drops a reply without a learned peer |
| `rtl/net/net_tx_framer.sv` | 273-275, 278-285 | Reply dropped when its port FIFO closes, or cut or of the wrong length | No unit case found |
| `rtl/net/net_tx_mac.sv` | 153-157 | Zero padding of frames shorter than 60 bytes | The top-level testbench sends no ARP request and every register reply is 62 bytes or more. `make test-net` answers ARP requests with 42-byte frames (case `traffic`), and `make test-net-tx-mac` checks the padding of every length from 14 to 80 bytes (its first two cases) |
| `rtl/rt/rt_tracker.sv` | 107 | `default` of the ramp table | The ramp stops at `RAMP_STEPS` (48) |
| `rtl/rt/rt_tracker.sv` | 524 | `default` of the step case | Reached only from an encoding that no step uses |
| `rtl/rt/rt_tracker.sv` | 170, 377-379, 383-385 | Acquisition with the error above or inside the window | Not met in the 32 data files. No unit case found |
| `rtl/sbg/sbg_regs.sv` | 90, 97-101 | Reads of the FFT size and the missed counters, read of an unmapped offset | The cases read back part of the numerology but none of these. No unit case found |
| `rtl/sbg/sbg_regs.sv` | 133 | Write to an offset without a setting | No unit case found |
| `rtl/sched/regbridge.sv` | 213, 298-305, 314, 334, 396-397, 484-487 | Malformed requests: start or end marker out of place, bad form, reply aborted | No top-level case sends a malformed request. The scheduler case `malformed` sends malformed stream packets only, so no unit case was found |
| `rtl/sched/regbridge.sv` | 318, 357 | Request of another session | No top-level case changes session. No unit case found |
| `rtl/sched/regbridge.sv` | 320, 366-369, 398-400, 440-444 | Replay from the cache | The harness sends every request once and in order. Unit case `replay_reorder` (backup copies of writes 41 and 42) |
| `rtl/sched/regbridge.sv` | 321-322, 372-373 | Requests too far ahead or too old | Unit case `replay_window` sends copies eight and ten behind. No case was found for a request too far ahead |
| `rtl/sched/regbridge.sv` | 405-406 | Unknown operation code | Not sent at the top level. No unit case found |
| `rtl/sched/regbridge.sv` | 416-419 | Access to the bridge's own block | Not sent at the top level. No unit case found |
| `rtl/sched/regbridge.sv` | 491 | `default` of the state case | Reached only from an encoding that no state uses |
| `rtl/sched/sched_audio.sv` | 327, 564 | Arm request held over a sequencer write cycle | A timing collision that no case meets |
| `rtl/sched/sched_audio.sv` | 659 | `default` of the pull step case | Reached only from an encoding that no step uses |
| `rtl/sched/sched_stream.sv` | 237-239 | Header ended by a start or end marker | No top-level case sends one. No unit case found |
| `rtl/sched/sched_stream.sv` | 268-271 | Unknown and malformed packets counted | Unit case `malformed` (3 unknown and 2 malformed expected) |
| `rtl/sched/sched_stream.sv` | 274-275 | Early packets counted | Unit case `late_early` (3 early expected) |
| `rtl/sched/sched_stream.sv` | 332, 334-344 | Packet cut short by the start of the next one | No reset of the router side in mid-packet. No unit case found |
| `rtl/sched/sched_stream.sv` | 383-390 | End marker away from the header length | Unit case `malformed` (wrong length and a packet cut short) |
| `rtl/sched/sched_stream.sv` | 401-406 | Packet dropped when its station is cleared | No station is cleared in mid-packet at the top level. Unit case `pipeline_clear_write` |
| `rtl/sched/sched_stream.sv` | 410 | `default` of the state case | Reached only from an encoding that no state uses |
| `rtl/sched/sched_stream.sv` | 481 (branch), 487 | Entry to the lost state and switch to the other port | The short second of the testbench is shorter than the stall time, as found in the earlier record. Unit cases `stall_main` and `lost_return` |
| `rtl/sched/sched_top.sv` | 247, 275 | Read and write of the site ID | Not accessed at the top level. No unit case found |
| `rtl/sched/sched_top.sv` | 252-254, 256 | Reads of the counters, unmapped offset | Not accessed at the top level. No unit case found |
| `rtl/sched/sched_top.sv` | 273 | Write of the stall time | Unit case `stall_register` |
| `rtl/time/time_base.sv` | 305-306, 334-335 | Stray PPS edge counter | The PPS source is clean in every case. Case `glitch` of the time-base bench |
| `rtl/time/time_base.sv` | 342 | Missed PPS edge counter | As above. Case `missing` of the time-base bench |
| `rtl/time/time_base.sv` | 329, 331-332 | Parity change and a label taken at an edge while aligned | Not met at the top level. No unit case found |
| `rtl/time/time_base.sv` | 351-356 | Free-run start | No case enables free run. Case `freerun` of the time-base bench |
| `rtl/time/time_base.sv` | 367-371 | Re-arm | No case re-arms. Case `rearm` of the time-base bench |
| `rtl/time/time_regs.sv` | 111 | Keeper ageing | Not met at the top level. No unit case found |
| `rtl/time/time_regs.sv` | 129-130, 155-157, 162, 168 | Free-run and re-arm writes, label refused while running, unmapped write | Not accessed at the top level. No unit case found |
| `rtl/time/time_regs.sv` | 172, 175-176, 178, 180-181 | Reads of free-run setting, label, keeper, edge second and counters, unmapped read | Not read at the top level. No unit case found |
| `rtl/top/cfg_commit.sv` | 55 | Commit refused while not open | Not met at the top level. No unit case found |
| `rtl/top/cfg_mirror.sv` | 44 | Address of the entries of block 0x0300 to 0x03F4 | No register of that block is written before a write-back |
| `rtl/top/cfg_mirror.sv` | 111-112 | Undo of a mirrored write that ends in an error | No mirrored write fails at the top level |
| `rtl/top/cfg_mirror.sv` | 178-181 | Close straight after writing back the last entry | The last entry (0x04FC) is never written, so the close always starts from `SCAN` |
| `rtl/top/cfg_mirror.sv` | 232 | `default` of the state case | Reached only from an encoding that no state uses |
| `rtl/top/control_regs.sv` | 130-132, 160 | PHY and DAC reset register write | Not written at the top level. Unit case `control` of the control bench |
| `rtl/top/control_regs.sv` | 134, 146 | Refused write, unmapped read | Unit case `control` |
| `rtl/top/control_regs.sv` | 139-141, 143-144 | Reads of clock status, domain holds, board resets, ticks per second and build tag | Not read at the top level. Unit case `control` |
| `rtl/top/reg_fabric.sv` | 94-96 | Misaligned or unmapped address | Every request uses a mapped address |
| `rtl/top/station_regs.sv` | 64-71, 73-75 | Reads of the combiner settings, gain and loop status | The cases keep the reset settings of the combiner and do not read them back. No unit case found |
| `rtl/top/station_regs.sv` | 79-81, 83-85 | Reads of the upconverter status and clip count | Not read at the top level. No unit case found |
| `rtl/top/station_regs.sv` | 139-148, 151 | Writes of the FM and combiner settings, write to another offset | The cases keep the reset settings of FM and combiner. No unit case found |
| `rtl/upc/upc_phase_multiplier.sv` | 30-32 | Clear while busy | A clear never meets a running multiplication |
| `rtl/upc/upc_upconverter.sv` | 64 | Input phase error | The combiner always delivers at the input phase |

The merged branch data still hold no entry to the lost state and no switch of
port, as in the earlier record:

```
BRDA:481,0,0,0
BRDA:486,0,0,0
```

Saturation and rounding branches of the datapath are left out of the table:
`sat18` in `comb_combiner` (43) and `fm_nco` (16), `fm_interp4` (85),
`round_gain` in `dly_line` (122), and the pass, integrator and delta limits
in `rt_tracker` (248, 456, 474).

## Changes from the earlier list

The earlier list was taken on the RTL of ee3bd4b. Its ranges were mapped to
9b14ccb through the diff of each file. These blocks of that list are now hit:

- the level loop holding its gain inside the window in `comb_combiner` (421-422)
- the step carry of 2 pulls in `rt_tracker` (391)
- the late packet count in `sched_stream` (272-273)
- the reads of the stall time and the status of the scheduler block in `sched_top` (246, 248-251)
- the gap wrap in `time_base` (184, 172 on ee3bd4b), which was in the list of saturation branches
- the reads of the time status, start second and edge position in `time_regs` (173-174, 177, 179)
- the read of offset 0x40 in `ctl_monitor` (664)
- the reads of the block in `dly_station_regs` (82)
- the reads of window, scale, numerator and denominator in `sbg_regs` (92-95)
- the reads of the build information and the alarm summary in `control_regs` (142, 145)

Only one block is new in the list, the read of the build tag (0x18) in
`control_regs` (144), a register added after ee3bd4b. Every other range is a
block of the earlier list under new line numbers. In `regbridge`,
`sched_top`, `station_regs`, `control_regs` and `net_router` the blocks were
rewritten, so their ranges changed shape.

Three reasons of the earlier list no longer hold. The transmit MAC padding is
now checked by the unit benches named above. The malformed register requests
were credited to the case `malformed`, which sends no request. The table also
drops the remark that the drift and carrier cases had not finished, because
all 32 data files are in this run.

## Not checked

- No unit bench was run for this record. The cases in the table were read
  from their sources only.
- The earlier table merged some ranges (for example 64-85 in
  `station_regs`), so lines inside such a range may have been hit before.
  The list of newly hit blocks compares blocks, not single lines.
- The receive cases of `make test-net` were not traced line by line through
  the preamble and fragment states of `net_rx_mac`.

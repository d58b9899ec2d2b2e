# Uncovered control logic of 654c6cd

The release run of commit 654c6cd (run 2026-12-23-release-1.1, `.ci/release`
from a clean clone, `make -k -j12 release`) ran `make coverage-top` to its
end over the CI and release cases of the top-level testbench and merged 46
data files. The stage passed, although the release as a whole did not,
because its netlist smoke stage failed. The RTL of main's head 7a6d0c3 is
that of 654c6cd, so the line numbers below hold for it as well. The 90 %
target applies to lines without the ROM tables, and it is met.

```
coverage: 11943 of 12343 RTL lines hit, 96.8 %
coverage: 5204 of 5601 RTL lines hit without the ROM tables, 92.9 % against a target of 90 %
coverage: 88238 of 122232 RTL toggle points hit, 72.2 %
pass  line coverage of rtl/ without the ROM tables at least 90 %
```

| Run | Lines | Without the ROM tables | Toggle points |
|---|---|---|---|
| 9b14ccb, release 1.0, 32 data files (earlier record) | 96.7 % (11,575 of 11,969) | 92.5 % (4,836 of 5,227) | 71.3 % (81,942 of 114,878) |
| 654c6cd, release 1.1, 46 data files | 96.8 % (11,943 of 12,343) | 92.9 % (5,204 of 5,601) | 72.2 % (88,238 of 122,232) |

The RTL grew by 374 lines without the ROM tables, and 368 of them are hit.
The unit figures below are the sums of the file lines of `coverage.txt`,
grouped by the folder under `rtl/`. The line columns leave out the seven ROM
table files, and the toggle columns include them, as the run's own unit
table does. The sums equal that table and the three summary lines.

| Unit | Lines without the ROM tables | Toggle points | Lines on 9b14ccb |
|---|---|---|---|
| clk | 89 of 95 (93.7 %) | 210 of 230 (91.3 %) | 89 of 95 (93.7 %) |
| comb | 191 of 192 (99.5 %) | 2,667 of 3,214 (83.0 %) | 191 of 192 (99.5 %) |
| common | 72 of 72 (100.0 %) | 4,722 of 6,642 (71.1 %) | 72 of 72 (100.0 %) |
| ctl | 474 of 543 (87.3 %) | 7,087 of 10,000 (70.9 %) | 474 of 543 (87.3 %) |
| dly | 393 of 420 (93.6 %) | 13,361 of 17,742 (75.3 %) | 393 of 420 (93.6 %) |
| fm | 417 of 422 (98.8 %) | 6,800 of 7,978 (85.2 %) | 364 of 366 (99.5 %) |
| net | 714 of 808 (88.4 %) | 8,141 of 15,678 (51.9 %) | 701 of 785 (89.3 %) |
| rt | 264 of 276 (95.7 %) | 2,881 of 3,332 (86.5 %) | 264 of 276 (95.7 %) |
| sbg | 503 of 510 (98.6 %) | 11,526 of 15,200 (75.8 %) | 503 of 510 (98.6 %) |
| sched | 993 of 1,086 (91.4 %) | 13,567 of 18,568 (73.1 %) | 859 of 954 (90.0 %) |
| serial | 131 of 131 (100.0 %) | 704 of 1,016 (69.3 %) | not present |
| time | 367 of 399 (92.0 %) | 1,839 of 3,666 (50.2 %) | 347 of 380 (91.3 %) |
| top | 321 of 368 (87.2 %) | 8,464 of 12,222 (69.3 %) | 304 of 355 (85.6 %) |
| upc | 275 of 279 (98.6 %) | 6,269 of 6,744 (93.0 %) | 275 of 279 (98.6 %) |

The subcarrier reader `sched_aux` (136 of 136 lines) and the three files of
the serial bus block (`dac_serial`, `mdio_master`, `serial_regs`) are hit on
every line, so none of them appears in the table of uncovered logic.

## Cases in the merge

The stage ran both case files as one list, 24 runs, 16 at a time, with the
instrumented testbench built at 22:51 UTC. The runner left out the four
harness cases, which use another top, and two cases by name:

```
leaving out 4 cases of other tops: harness harness-lane-shift harness-lane-skew harness-word-clock
skipping 2 cases by name: drift-release-plus drift-release-minus
running 24 cases, 16 at a time
```

Every run passed with the verdict that its list expects, and each left its
data files, one for each forked case. The runner ended with `24 passed,
0 failed`, and the merge found the 46 files.

| List | Runs | Data files |
|---|---|---|
| CI (`tests/cases/top/cases.txt`) | `registers`, `serial-registers`, `exciter` (16 forked cases), `reset-tx`, `start-phases-2`, `start-phases-3`, `arrival-gap`, `studio-drift`, `supervision` (`stall-switch`, `lost-return`, `audio-stall`), `exciter-aux` (`aux-air`, `aux-faults`) | 28 |
| Release (`tests/cases/top/release.txt`) | `exciter-restarts` (`reset-bb`, `label-empty-keeper`, `slot-epochs`), `restart-reference`, `oscillator-reference`, `start-phases-5`, `carriers-hd`, `carriers-640`, `drift-plus`, `drift-minus`, `supervision-long` (`stall-main-30`, `audio-return`), `exciter-aux-restarts`, `supervision-aux` (`aux-stall-switch`, `aux-lost-return`), `aux-oscillator-reference`, `aux-carriers-640`, `aux-measure` | 18 |

Against the 32 files of 9b14ccb, the 14 new files come from
`serial-registers`, the runs `supervision` and `supervision-long`, and the
six subcarrier runs.
The longest runs were the instrumented `drift-plus` (9,255 s) and
`drift-minus` (9,219 s), which ended at 01:25 UTC.

`drift-release-plus` and `drift-release-minus` are left out by name, as in
the record of 9b14ccb, because each would run for hours instrumented. In the
same release run they passed uninstrumented in 8,630 and 8,669 s, and the
instrumented 250 ppm drift cases took 1.7 times as long as their
uninstrumented runs (9,255 against 5,461 s), which gives about 4 h each.

## Uncovered control logic

The table gives every block of control logic in the uncovered ranges of
`uncovered.txt`, with the line numbers of 654c6cd. Blocks that are the same
as in the earlier record were matched by their code and keep its reason. A
unit case is named only where its case list or bench source was read and
shown to drive the block. None of the unit or specification benches was run
for this record.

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
| `rtl/ctl/ctl_capture.sv` | 442-444, 446, 451-453, 455-457, 467-469 | Reads of setup, command, trigger time and read address | Not read at the top level. Unit cases `capture-sys-reset` (setup, trigger time, read address) and `capture-errors` (command) |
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
| `rtl/fm/fm_composite.sv` | 138-139, 141 | Second clamp of `AUX_FREQ` when the slot shadow is loaded | The station block clamps every write to 0x40000000 to 0x6AAAAAAA, so a value outside that range reaches the composite only from a write torn by a reset, which no top-level case makes. Case `aux_torn` of the FM specification bench drives the composite with such values |
| `rtl/net/net_event_count.sv` | 25-26 | Receive overflow counter, the only instance | No receive overflow at the top level. Case `overflow` of `make test-net` |
| `rtl/net/net_frame_fifo.sv` | 153-154 | Frame aborted on write | As above |
| `rtl/net/net_regs.sv` | 201-206 | Writes of the local MAC, IP address and port | The top-level cases use the reset addresses. Cases `traffic` (port) and `addresses_kept` (IP address and port) of `make test-net` |
| `rtl/net/net_regs.sv` | 223 | Write to a read-only register refused | Case `traffic` of `make test-net` |
| `rtl/net/net_router.sv` | 282-286, 455-456, 467-468 | Stream packet dropped while the stream FIFO is flushed | No `clk_bb` reset meets a stream packet inside the router. No unit case found |
| `rtl/net/net_router.sv` | 321-322 | Long-frame and receive-error events | No top-level case sends a long frame or asserts `RX_ER`. Case `traffic` of `make test-net` (a 1,580-byte frame and `RX_ER` at byte 40) |
| `rtl/net/net_router.sv` | 371-372, 408-415 | ARP request handling | The top-level testbench sends no ARP request. Case `traffic` of `make test-net` sends one for the local address and one for another address on each port |
| `rtl/net/net_router.sv` | 417-420 | Frames that are not IPv4, not for this MAC, with a bad IP header or for another IP address or port | Case `traffic` of `make test-net` |
| `rtl/net/net_rx_mac.sv` | 61, 63 | Receive error and long status | No top-level case drives the RGMII receiver with faults. Case `traffic` of `make test-net` |
| `rtl/net/net_rx_mac.sv` | 106, 121, 195-201, 203, 207-211 | SFD in the first byte, fragment record, discard of a frame without an SFD | Case `traffic` of `make test-net` sends a frame with a short preamble and one with a broken preamble byte. Which of these lines they reach was not traced |
| `rtl/net/net_rx_mac.sv` | 147-148, 174-175, 184-185 | Receive overflow | Case `overflow` of `make test-net` |
| `rtl/net/net_tx_framer.sv` | 225-232 | ARP reply | The top-level testbench sends no ARP request. Case `traffic` of `make test-net` |
| `rtl/net/net_tx_framer.sv` | 246-248 | Reply dropped for a bad descriptor or a closed port FIFO | The bridge hands over well-formed replies to a learned peer. Case `traffic` of `make test-net` drops a reply without a learned peer |
| `rtl/net/net_tx_framer.sv` | 281-283, 287-290, 292-294 | Reply dropped when its port FIFO closes, or cut or of the wrong length | No unit case found |
| `rtl/net/net_tx_mac.sv` | 163-167 | Zero padding of frames shorter than 60 bytes | The top-level testbench sends no ARP request and every register reply is 62 bytes or more. `make test-net` answers ARP requests with 42-byte frames (case `traffic`), and `make test-net-tx-mac` checks the padding of every length from 14 to 80 bytes (its first two cases) |
| `rtl/net/net_tx_mac.sv` | 185-193 | Drop of a FIFO entry shorter than the Ethernet header, counted in `TX_SHORT` | The framer writes no entry shorter than 42 bytes. Case 7 of `make test-net-tx-mac` (lengths 0 to 13 alone, between frames and cut by `rst`) |
| `rtl/rt/rt_tracker.sv` | 107 | `default` of the ramp table | The ramp stops at `RAMP_STEPS` (48) |
| `rtl/rt/rt_tracker.sv` | 524 | `default` of the step case | Reached only from an encoding that no step uses |
| `rtl/rt/rt_tracker.sv` | 170, 377-379, 383-385 | Acquisition with the error above or inside the window | Not met in the 46 data files. No unit case found |
| `rtl/sbg/sbg_regs.sv` | 90, 97-101 | Reads of the FFT size and the missed counters, read of an unmapped offset | The cases read back part of the numerology but none of these. No unit case found |
| `rtl/sbg/sbg_regs.sv` | 133 | Write to an offset without a setting | No unit case found |
| `rtl/sched/regbridge.sv` | 209, 294-301, 310, 330, 392-393, 480-483 | Malformed requests: start or end marker out of place, bad form, reply aborted | No top-level case sends a malformed request. No scheduler case expects a `bridge_malformed` count, and the case `malformed` sends malformed stream packets only, so no unit case was found |
| `rtl/sched/regbridge.sv` | 314, 353 | Request of another session | No top-level case changes session. Unit cases `replay_reorder`, `replay_reset` and `replay_session_start` (one `drop_session` each) |
| `rtl/sched/regbridge.sv` | 316, 362-365, 394-396, 436-440 | Replay from the cache | The harness sends every request once and in order. Unit cases `replay_reorder` (backup copies of writes 41 and 42), `replay_window` and `replay_session_start` |
| `rtl/sched/regbridge.sv` | 317-318, 368-369 | Requests too far ahead or too old | Unit cases `replay_reorder` (one `drop_ahead` and one `drop_old`), `replay_window` (copies eight and ten behind) and `replay_start_alone` (one `drop_old`) |
| `rtl/sched/regbridge.sv` | 401-402 | Unknown operation code | Not sent at the top level. No unit case found |
| `rtl/sched/regbridge.sv` | 412-415 | Access to the bridge's own block | Not sent at the top level. No unit case found |
| `rtl/sched/regbridge.sv` | 469-473 | Start marker of the next request while a request is skipped | The only skipped request of this run is the one that `reset-sys` sends in the quiet time, and it ends with its end marker. The record of 9b14ccb does not list these lines, so a case reached them on that RTL, and which one was not traced. No unit case found |
| `rtl/sched/regbridge.sv` | 487 | `default` of the state case | Reached only from an encoding that no state uses |
| `rtl/sched/sched_audio.sv` | 274, 511 | Arm request held over a sequencer write cycle | A timing collision that no case meets |
| `rtl/sched/sched_audio.sv` | 606 | `default` of the pull step case | Reached only from an encoding that no step uses |
| `rtl/sched/sched_stream.sv` | 279-281 | Header ended by a start or end marker | No top-level case sends one. The cut packets of the scheduler bench keep eight words, more than any header, so no unit case was found |
| `rtl/sched/sched_stream.sv` | 310-311 | Unknown packets counted | No top-level case sends an unknown type. Unit cases `malformed` (3 unknown expected) and `aux_verdicts` (2 unknown expected) |
| `rtl/sched/sched_stream.sv` | 386, 388-400 | Packet cut short by the start of the next one | No reset of the router side in mid-packet. Unit cases `pipeline_cut`, `malformed` and `aux_verdicts`, whose cut packets end after eight words without an end marker |
| `rtl/sched/sched_stream.sv` | 443-452 | End marker away from the header length | A packet gets this far only when its header length equals the descriptor's count, and the router writes the count and the end marker from one length. No unit case found |
| `rtl/sched/sched_stream.sv` | 465-472 | Packet dropped when its station is cleared | No station is cleared in mid-packet at the top level. Unit case `pipeline_clear_write` |
| `rtl/sched/sched_stream.sv` | 476 | `default` of the state case | Reached only from an encoding that no state uses |
| `rtl/sched/sched_top.sv` | 320, 352 | Read and write of the site ID | Not accessed at the top level. No unit case found |
| `rtl/sched/sched_top.sv` | 333 | Access to an unmapped offset | Not made at the top level. No unit case found |
| `rtl/sched/sched_top.sv` | 350 | Write of the stall time | The supervision cases keep the reset stall time of 10 ms. Unit case `stall_register` |
| `rtl/time/time_base.sv` | 354-355, 383-384 | Stray PPS edge counter | The PPS source is clean in every case. Case `glitch` of the time-base bench |
| `rtl/time/time_base.sv` | 391 | Missed PPS edge counter | As above. Case `missing` of the time-base bench |
| `rtl/time/time_base.sv` | 378, 380-381 | Parity change and a label taken at an edge while aligned | Not met at the top level. No unit case found |
| `rtl/time/time_base.sv` | 399-404 | Free-run start | No case enables free run. Case `freerun` of the time-base bench |
| `rtl/time/time_base.sv` | 415-418 | Re-arm | No case re-arms. Case `rearm` of the time-base bench |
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
| `rtl/top/reg_fabric.sv` | 95-97 | Misaligned or unmapped address | Every request uses a mapped address |
| `rtl/top/station_regs.sv` | 68-72 | Reads of the combiner settings (0x80 to 0x90) | The cases keep the reset settings of the combiner and do not read them back. The configuration bench (`make test-cfg`) writes every writable station word in its step `configure` and reads each back |
| `rtl/top/station_regs.sv` | 73-75, 77-79 | Reads of the gain, loop status and clip count (0x94, 0x98) | Not read at the top level. No unit case found |
| `rtl/top/station_regs.sv` | 83-85, 87-89 | Reads of the upconverter status and clip count | Not read at the top level. No unit case found |
| `rtl/top/station_regs.sv` | 163, 166-170 | Writes of the carrier amplitude and the combiner settings | The cases keep the reset carrier amplitude and combiner settings. Step `configure` of the configuration bench |
| `rtl/top/station_regs.sv` | 173 | Write to another offset | Not made at the top level. The configuration bench expects an error from a write of 0x10C8, and whether that write reaches the block or is refused on the way was not traced |
| `rtl/upc/upc_phase_multiplier.sv` | 30-32 | Clear while busy | A clear never meets a running multiplication |
| `rtl/upc/upc_upconverter.sv` | 64 | Input phase error | The combiner always delivers at the input phase |

Saturation and rounding branches of the datapath are left out of the table:
`sat18` in `comb_combiner` (43) and `fm_nco` (23), `fm_interp4` (85),
`round_gain` in `dly_line` (122), and the pass, integrator and delta limits
in `rt_tracker` (248, 456, 474).

## Changes from the earlier list

The earlier list was taken on the RTL of 9b14ccb. Its ranges were matched to
654c6cd by the code of each block, through the diff of each changed file.
These blocks of that list are now hit:

- the malformed and early packet counts in `sched_stream` (312-313, 316-317), by `aux-faults`
- the entry to the lost state in `sched_stream` (560, by `lost-return` and `aux-lost-return`) and the switch to the other port (566), which were 481 and 487 on 9b14ccb
- the reads of the scheduler counters in `sched_top` (0x04 to 0x0A by `audio-stall` and `audio-return`, 0x10 to 0x15 by `aux-air`, `aux-faults` and `aux-stall-switch`)
- the writes of the FM settings 0x40 to 0x4C in `station_regs` (159-162), by `aux-measure`

Three blocks are new in the list. The drop of a short transmit entry in
`net_tx_mac` and the second `AUX_FREQ` clamp in `fm_composite` are RTL added
after 9b14ccb. The skip of a request that meets the next start marker in
`regbridge` (469-473) is old RTL that the earlier run reached and this one
did not. `ctl_capture` 451-457 and `net_router` 408-416 of the earlier list
each contain an `end` line that carries no point in this run, so the ranges
now read 451-453, 455-457 and 408-415. The blocks are the same.

Some reasons were corrected from the case lists of the scheduler bench. The
other-session and too-far blocks of `regbridge` had no unit case in the
earlier list, but `replay_reorder`, `replay_reset` and
`replay_session_start` expect a `drop_session` and `replay_reorder` a
`drop_ahead`. The packet cut short in `sched_stream` had no unit case, but
the bench sends its cut packets without an end marker, so `pipeline_cut`,
`malformed` and `aux_verdicts` reach it. For the same reason `malformed`
no longer stands for the end marker away from the header length.

## Not done or not checked

- No unit or specification bench was run for this record. The unit cases in
  the table were read from their case lists and bench sources only.
- The case of the 9b14ccb run that reached the skip in `regbridge`
  (469-473) was not traced, and the data files of that run were not read.
- The receive cases of `make test-net` were not traced line by line through
  the preamble and fragment states of `net_rx_mac`.
- Reasons kept from the earlier list were checked against the code of each
  block but not against every unit case list again, apart from the
  scheduler's.
- The release run as a whole did not pass, because its netlist smoke stage
  failed to link. That stage does not feed coverage.

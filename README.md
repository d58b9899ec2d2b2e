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
| `make release` | Every full-size result from committed files: place and route of four seeds with the timing judge, crossing check, floorplan check, placement picture and bitstream, out-of-context runs of every unit, long benches, release cases of the top-level testbench, coverage and the netlist run |
| `make model` | Murphi models of the redundancy, replay and delay-path tag protocols (needs Debian's rumur) |
| `make pinplan` | Regenerate the LPF and the pinout table from the pin plan |

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) to keep results between checkouts. Every stage rebuilds when the
content of its inputs changes, not their dates.

The tools are Yosys 0.69 with its slang front end, nextpnr-ecp5 0.11.1 with
`--placer static`, ecppack, Verilator 5.046, Icarus Verilog 13 and rumur.

## Status

### Met

| Item | Figure | Commit | Run record |
| --- | --- | --- | --- |
| Full place and route, every clock, setup and hold | All four seeds meet every clock with no hold violation: worst seed `clk_bb` 71.07 MHz (61.44), `clk_sys` 103.43 MHz (100), `sclk_l` 162.21 and `sclk_r` 174.64 MHz (122.88), `clk_tx` 142.82 MHz and both `rxc` 145.50 MHz or more (125); 44,881 LUT4, 93 DP16KD, 74 MULT18X18D; seed 1 packs into a bitstream | 27772f0 (RTL of the head) | runs/2026-12-21-pnr-head.md |
| Crossing check of the routed design | 611 of 613 crossing endpoints listed and inside their bounds | 27772f0, bbc4b92 | runs/2026-12-21-pnr-head.md, runs/2026-12-21-pnr-release-tmg-ripup.md |
| Floorplan | Every constrained multiplier and EBR inside its region; row R58 holds only the upconverter and FM multipliers of stations 1 and 3 | 635741c | runs/2026-12-21-top-floorplan.md |
| Top-level testbench against the model | Every DAC word of all four stations equal to the model (786,433 words per DAC and case) in every case, `reset-tx` included since d407893; delay 8 periods on every DAC, spread between channels 0.000 periods | 0f14d18, 9405a6e | runs/2026-12-21-tb-top-cases.md |
| Top-level testbench with the delay path | Every CI case equal to the model with `DLY_DELAY` 40 and the SRAM model behind its board delays; the unwritten start mutes exactly as the model says (160 periods), `oscillator-stop` misses 204 writes, all inside the outage; `reset-tx` still fails its listed check | 0c2c74c | runs/2026-12-21-top-drift.md, runs/2026-12-21-model-delay.md |
| Line coverage of the RTL from the top-level cases | 96.5 % (91.0 % without the ROM tables) | 9405a6e | runs/2026-12-21-tb-coverage.md |
| Four-state run after reset (Icarus) | No x or z on any output, planted x reported | see record | runs/2026-12-21-tb-fourstate.md |
| Murphi models | Eight configurations pass (the configuration mirror and the delay-path tags among them) and three planted delay-tag rules fail; largest 6,255,461 states in 122 s | 1f06837, 4c43131, 6a0ae9b | runs/2026-12-21-murphi-models.md, runs/2026-12-21-cfg-model.md, runs/2026-12-21-murphi-delay-tags.md |
| Out-of-context timing of every unit | Upconverter `clk_bb` 155 to 173 MHz, `sclk` 351 to 404 MHz; sideband generator 110.9 to 117.0 MHz; FM 116.7 to 117.5 MHz; combiner 125.5 to 128.8 MHz; scheduler and bridge `clk_bb` 84.6 to 94.6, `clk_sys` 151.0 to 158.7 MHz; rate tracker 98.1 to 101.1 MHz; Ethernet `rxc` 199.1, `clk_tx` 174.8, `clk_sys` 138.3 MHz or more; control unit `clk_sys` 150.5, `clk_bb` 182.1 MHz or more; configuration mirror `clk_sys` 135.8 to 141.3 MHz with 268 LUT and 1 EBR | per record | runs/2026-12-21-*-ooc*.md, runs/2026-12-21-net-reset-fixes.md |
| Targets fixed from the model | Crest, MER, upconverter image and spurs, resampler rejection, FM deviation and injection, rate tracker; each met by the model | per record | doc/spec/targets.rst, runs/2026-12-21-crest-targets.md |
| Rate tracker under studio drift (unit) | Delay within 0.47 sample at +-100 ppm in the RTL bench, 0.0082 sample after 0.5 s in the model | 2fe3d34 | runs/2026-12-21-rt-unit-bench.md, runs/2026-12-21-rt-targets.md |
| Rate tracker drift limit | Every tracker target holds in the model to +-250 ppm, the limit that the specification states (0.463 sample at full gain, 0.0181 sample after 0.5 s); +-300 and +-500 ppm fail the 0.02-sample target | 3c145bc | runs/2026-12-21-rt-drift-limit.md |
| Control unit specification bench and top-level capture | 34 cases and 71 planted faults pass, each of the 177 checks seen failing under a planted fault; top-level combined sum and IF captures of station 1 equal the model in all 12,288 words each | see record | runs/2026-12-21-ctl-tests.md |
| Independent specification benches | Upconverter, sideband generator, FM, combiner, shared blocks, Ethernet, time base, scheduler and bridge: all pass | per record | runs/2026-12-21-ver-spec-benches.md, runs/2026-12-21-ver2-spec-benches.md |
| Planted bugs | Every active row caught | 1436f89 | runs/2026-12-21-flow-mutants.md |
| Configuration mirror (unit bench) | 99 checks: every written register back after each domain reset alone in mid-traffic, both together, a stopped `clk_bb` and a reset in the middle of a write-back; write-back 416 cycles empty and 1,126 cycles with 50 entries; two planted faults caught | 250ab7d | runs/2026-12-21-cfg-unit.md |
| Pin plan | 134 ports on 156 balls, every pin checked against the device database | f0f3e8b | runs/2026-12-21-top-pinplan.md |

### Known issues

| Item | State and reason |
| --- | --- |
| `reset-tx` top-level case | Listed miss, run in CI as a case that must fail. Holding `clk_tx` in reset no longer stalls the register bridge (every DAC word now equals the model), but the reply to the request that releases the hold is lost, likely because the transmit FIFO has not reopened within the framer's 64-cycle wait (runs/2026-12-21-net-tx-reset.md, 26 passed, 2 failed). |
| Crossing check | Two endpoints unlisted: the response error flag of the `clk_bb` register crossing, whose name synthesis does not keep (arrival 4.38 ns, inside one `clk_sys` period). `make release` fails on them until the flag keeps its `xfer_hold` name. |
| Delay path in the top level | `dly_top` is wired between the pull port and the FM units, and the chain model has the rate tracker and delay-line stages. The model takes only the SRAM's part of each delay-line verdict (missed write, late read) from the RTL through a testbench probe, which is checked against the outage window of the specification. It does not predict from ticks which periods a `clk_sys` outage costs (runs/2026-12-21-model-delay.md). |
| Drift cases | `drift-plus` and `drift-minus` (+-250 ppm over 20,000 samples) pass with the delay within -530 to +543 ticks of its nominal 64,576, and `make mutants-release` catches the frozen tracker of row 16 with them. They and the +-100 ppm cases over 50,000 samples take 28.5 M to 66 M `clk_bb` cycles each (70 min or more here), far beyond the CI budget, so they run in the release only, and CI keeps the short `studio-drift` case. The +-100 ppm cases have not been run yet (runs/2026-12-21-top-drift.md). |
| Planted row 16 | Chosen, not drawn by the script, to freeze the rate tracker's loop as the drift case must show. |
| Place and route with the delay path | Not rerun on this branch. The figures above are for the head without `dly_top`. |
| Control unit in the top level | Built and wired at 0x0000, 0x0600 and 0x0700, with its own smoke run (runs/2026-12-21-ctl-smoke.md) and its specification bench (runs/2026-12-21-ctl-tests.md). The `capture` and `oscillator-stop` cases read it in CI. `restart-reference` is a listed miss of the release cases, because MONITOR_ALARMS also holds bit 15 (PPS edge outside the offset limit) after the relock, as it does after every start, with an exact PPS. The monitor no longer judges the offset of the edge that aligns the time base (the fix after ffcf28d), which has not been rerun on this case. The crossing check of the routed design has not judged the unit's crossings yet. Blocks 0x0800 to 0x0FFF answer with an error. |
| Re-arm of the time base without a new label | The restart comes two seconds ahead of the site second; a label written after the re-arm works. Kept as an expected failure of the time specification bench (runs/2026-12-21-ver2-spec-benches.md). |
| Netlist smoke test | Not yet rerun. The netlist simulation had read every block RAM as zero because the Yosys DP16KD model is an empty black box. With the model in `tests/netlist`, the Ethernet unit netlist passes its network bench (603 of 603) and the whole netlist answers every request of the registers case (9 passed, 0 failed). The smoke case needs about 46 min more (runs/2026-12-21-tb-netlist.md). |
| 534 and 640 carriers at the top level | The top-level cases use the 24-carrier test set. 534 carriers run in the sideband unit bench and the crest run, 640 nowhere yet. |
| Resources over the unit estimates | Ethernet 4,951 LUT sites against 4,800, scheduler and bridge 3,718 against 3,500, rate tracker 1,468 against 1,300, FM 2,609 against 2,600, control unit 2,814 against 2,600. The whole design is below the 54,200 estimate. |
| Upconverter spurs at small-denominator words | Words within the excluded set of the upconverter section reach -94.3 dBc (fs/5). |
| Crest MER at -14 dBc | The target fixed from the whole-sum model is 42 dB. An earlier sweep on a stand-in signal had given 43 dB, which the default threshold misses on the real signal by 0.2 to 0.4 dB. |
| CI time | With the delay path the longest top-level case took 1,027 s (17 min) under a load of 22 to 44 on 15 cores, against about 8.5 min before under another load (runs/2026-12-21-top-drift.md). The CI limit of a case is now 1,500 s. |
| `clk_bb` reset while the oscillator is down | The configuration mirror on `clk_sys` cannot write the registers back, so the station stays off the air until the oscillator returns, although both streams are lost and the carrier should stay on. Needs every host-written `clk_bb` register to survive `rst_bb` (design review row C2). |
| `clk_sys` settings after a `clk_sys` reset | The port addresses and the free-run setting return to their reset values with `rst_sys` and are not mirrored, so the host must write them again (design review row C3). |
| Label written while `clk_bb` is down with an empty keeper | The design keeps the time base on `rst_bb` so that the label lands, but no case writes a label across a `clk_bb` reset with an empty keeper (design review row C1). |
| Timing margin with the configuration mirror | All four seeds meet every clock, but the worst `clk_bb` fell to 63.42 MHz (seed 1, a scheduler path) and the worst `clk_sys` to 100.59 MHz (seed 4, an Ethernet FIFO path), against 71.07 and 103.43 MHz at the head (runs/2026-12-21-cfg-pnr.md). No bitstream was packed from this routing. |
| Crossing reset against a write-back write | The crossing fields no longer reset, but the race itself is not simulated (design review row C7). |

The release cases `reset-bb` and `restart-reference` now match the model on
every DAC word after the restart with no register written after it, because
the configuration mirror writes the host's `clk_bb` registers back
(runs/2026-12-21-cfg-top-cases.md).

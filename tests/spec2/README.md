# Spec2 benches

These benches check the Ethernet path, the station time base, the stream
scheduler and the serial bus masters against the specification and the interface document, without the
reference model. The expected result of every check is worked out in the
bench itself from the documented rules. The host packet builder
(`model/src/host_link.cpp`) is only used to build frames, because it is the
packet format.

## Running

| Target | Bench | Case file | Run time |
|---|---|---|---|
| `make test-spec2-net` | `tests/spec2/net/tb_spec2_net.cpp` on `net_top` (Verilator) | `tests/cases/spec2/net.txt` | under a minute with the build |
| `make test-spec2-time` | `tests/spec2/time/tb_spec2_time.sv` on the clock, PPS and time units (Verilator with timing) | `tests/cases/spec2/time.txt` | about a minute and a half with the build |
| `make test-spec2-time-release` | the time bench on its long cases (release only) | `tests/cases/spec2/time_release.txt` | about two minutes after the build |
| `make test-spec2-sched` | `tests/spec2/sched/tb_spec2_sched.cpp` on `spec2_sched_top` (scheduler, bridge and crossing) | `tests/cases/spec2/sched*.txt` | about two and a half minutes with the build |
| `make test-spec2-serial` | `tests/spec2/serial/tb_spec2_serial.cpp` on `serial_regs`, then on a copy of the RTL for each row of `tests/cases/spec2/serial_plants.txt` | `tests/cases/spec2/serial.txt` | under a minute with the build, and about two and a half minutes for the six planted copies |
| `make netlist-net` | the Ethernet bench on the synthesized `net_top` netlist, with the Yosys cell models and `tests/netlist/dp16kd_model.sv` (release only) | `tests/cases/spec2/net.txt` | about three and a half minutes with synthesis and the build |

Each target runs the bench on its case file and then on a planted case file
(`*_plant.txt`), which must make the bench fail. A target therefore fails
when the bench stops catching the planted fault as well as when a check
fails. The last line of every run is `N passed, N failed`.

You can run one bench by hand. The Ethernet and scheduler benches take a
case file as their only argument, and `SPEC2_TRACE=1` prints every delivered
stream packet of the Ethernet reset cases. The serial bench takes a case file, and `SPEC2_TRACE=1` prints every failing
instance of a check instead of the first. The time bench runs one case per process, for example
`build/ver2/time/Vtb_spec2_time +case=rearm +seed=2 +ecp5_seed=2`, and
`tests/spec2/time/run_cases.sh` runs a whole case file side by side.

## Case files

A case line is `case NAME key=value ...`. The part of the name before the
first underscore selects the scenario of the Ethernet bench, and the settings
are `seed`, `ppm` (receive clock offsets of the two ports, opposite signs),
`ready` (percent of cycles with `stream_ready` high), `frames` and `reset`
(0 `rst_rx_main`, 1 `rst_rx_backup`, 2 `rst_sys`, 3 `rst_tx`, 4 `rst_bb`). The
time and scheduler benches take the whole name as their scenario, and the
time bench uses `seed` for the PLL lock phases and the PPS position. A
scheduler case with `file=PATH` replays a case file of the unit testbench
(`tests/cases/sched/`) with this bench's checks, and prints its `expect`
lines without judging them.

The scheduler bench keeps its own model of the audio slots and reader, the
carrier slots, the RDS order and the bridge's judgement table, built from the
specification, and compares every audio sample, carrier read, RDS block,
reply word and register write with it.

A line `xfail CASE.CHECK` marks a check that disagrees with the documents.
It is reported as `xfail` and not counted, and it is counted as a failure if
it stops failing, so the list cannot go stale. Every entry has a comment that
gives the disagreement.

## What the benches assume

Where the documents leave a point open, the bench takes the reading below.

| Point | Reading used |
|---|---|
| `RX_GOOD` and the router counters | A frame that passes the receive checks counts in `RX_GOOD` and also in the counter of the router check that drops it |
| Runt frames | A preamble that ends in a byte other than 0xD5, or a burst with no SFD, counts in `RX_RUNT` |
| Reply count out of range | A reply whose descriptor count is outside 5 to 368 counts in `DROP_REPLY` |
| Second labels | A label written half a second before a PPS edge names that edge, and later edges count on from it |
| Register timing of the time block | Only the 256-cycle bound of the register bus is checked |
| Lost state at a start | The stall rule is checked only once a station has had a packet |
| Restart of the time base | A stop of the unit case files resumes at the next second, since the time base starts only at T = 0 |
| Serial bus pin after the last falling edge of a DAC write | Any driven value, changed at most at that edge (cycle 240) |
| Command register after a read command | The write data field reads back as written |
| PHY registers across `rst_sys` | The PHY model keeps them, so a management write cut after cycle 2,540 is seen in the next read |
| DAC and PHY drive delays | 20 ns and 300 ns (worst case) in the `_late` cases, and only the sampling cycle valid in the others |

The serial bench keeps its own model of the three masters' registers, a DAC
model that keeps every register of the four DACs, and two clause 22 PHY
models on each management bus (addresses 1 and 16 on the main port, 2 and 31
on the backup port). Every pin is compared in every cycle with the frame
tables, and the pin timing is measured against the budget of the interface
timing section. The DAC and PHY models drive the read bits either late within
their budget or with the right value only in the cycle that the FPGA must
sample, so a sampling point one cycle off reads the inverted bit.

The planted faults of the serial bench are drawn by
`tests/spec2/serial/plant.py` from the RTL lines, with an operator from a
fixed list (constant plus or minus one, `==` and `!=` swapped, `&&` and `||`
swapped, a negated condition, a dropped `!`). The table is committed before a
run, and later draws only add rows. `tests/spec2/serial/plants.sh` builds the
bench on a copy of the RTL for each live row and fails unless the bench fails.

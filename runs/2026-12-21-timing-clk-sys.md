# Closing clk_sys in the full place and route

The whole design with the floorplan regions met every clock except `clk_sys`
on three of four seeds (commit `7e651b5`, run `2026-12-21-pnr-floorplan`).
This run places and routes commit `b7cc0b4`, which registers the register
bridge ports and the register bus decode, on seeds 1 to 4 side by side in a
clean clone with `make -j4 pnr`.

## Cause

The worst `clk_sys` paths all ran through the register path in one cycle,
across much of the device:

* The bridge drove `request_ready` and `reply_valid` from its state. Its state
  therefore ran through the router's ready into the clock enable of the
  receive FIFO block RAM in the left MAC region (seeds 1 and 4), or through the
  reply framer and back into the bridge (seed 3).
* The port registers decoded the offset into a counter entry, read the counter
  RAM and muxed the answer in the cycle after the fabric's address register
  (9.74 ns on seed 2, 7.55 ns of it routing).
* The fabric decoded the block and loaded the target address in the cycle of
  `rb_req`.

```
Info:   clk-to-q  0.40  0.40 Source u_bridge.state_TRELLIS_FF_Q_3.Q
Info:      setup  0.26  10.48 Source u_net.u_core.u_main.u_rx_fifo.u_ram.memory.0.2.CEB
Info: 2.27 ns logic, 8.21 ns routing
```

## Fix

| File | Change | Visible effect |
|---|---|---|
| `rtl/sched/regbridge.sv` | request and reply each pass a registered word with one spare word, so `request_ready` and `reply_valid` are flops | one more cycle each way, throughput unchanged |
| `rtl/net/net_regs.sv` | counter entries reordered so that the entry is the offset with one gate, and the counter read runs beside the register mux | none, still answers in the cycle after `rb_req` |
| `rtl/top/reg_fabric.sv` | block decode and target address registered a cycle before `target_req` | one more cycle per access |
| `rtl/top/reg_fabric_bb.sv` | `target_req` registered and dropped with the answer | one more `clk_bb` cycle per access |

The port registers keep their single-cycle answer, because the interface
states it and the independent Ethernet bench checks it (a first version that
registered the decode failed 52 of its checks with `took 3 edges`). No
multicycle or false path was added.

## Results

`make timing` on the four seeds:

```
seed1            77.63           -      105.94      160.69      189.14 ...  PASS
seed4            73.16           -      109.52      171.88      183.65 ...  PASS
PASS committed seed meets every clock, setup and hold
PASS 1 of 3 other seeds meet every clock
```

| Clock (MHz) | Target | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after | Seed 3 before | Seed 3 after | Seed 4 before | Seed 4 after |
|---|---|---|---|---|---|---|---|---|---|
| `clk_bb` | 61.44 | 67.36 | 77.63 | 67.04 | 76.29 | 69.93 | 78.05 | 69.26 | 73.16 |
| `clk_sys` | 100.00 | 95.38 | 105.94 | 102.62 | 92.54 | 95.57 | 95.75 | 94.33 | 109.52 |
| `sclk_l` | 122.88 | 172.24 | 160.69 | 186.60 | 164.07 | 178.76 | 170.01 | 172.15 | 171.88 |
| `sclk_r` | 122.88 | 173.76 | 189.14 | 182.82 | 180.18 | 184.47 | 187.62 | 180.86 | 183.65 |
| `clk_tx` | 125.00 | 155.59 | 150.76 | 141.18 | 146.84 | 149.30 | 147.69 | 143.51 | 151.88 |
| `rgmii_main_rxc` | 125.00 | 165.95 | 148.02 | 147.91 | 173.94 | 145.77 | 151.01 | 166.00 | 165.34 |
| `rgmii_backup_rxc` | 125.00 | 193.76 | 185.15 | 171.73 | 174.79 | 171.35 | 173.40 | 181.16 | 176.62 |
| verdict | | fail | pass | pass | fail | fail | fail | fail | pass |

No seed logged a hold violation. The RTL of the scheduler and the Ethernet
resets also changed between `7e651b5` and `b7cc0b4`, so the rise of `clk_bb`
is not from this fix.

The unit benches passed on the committed RTL:

| Bench | Result |
|---|---|
| `make test-sched` | 26 passed, 0 failed |
| `make test-spec2-sched` | 269 passed, 0 failed, planted fault caught |
| `make test-net` | 5 cases passed, 0 failed |
| `make test-spec2-net` | 604 passed, 0 failed, planted fault caught |
| `make test-fabric` | 91 passed, 0 failed |
| `make lint` | 5 passed, 0 failed |

The top-level cases of `make test-top` were run on the same RTL. The first
run was under a machine load near 60, and four cases hit the 600 s time-out,
so those four were run again with a time-out of 3,600 s. Every case passes
except `reset-tx`, which fails with the same 18 passed and 10 failed as before
this change (run `2026-12-21-tb-top-cases`).

| Case | Result |
|---|---|
| harness and its three planted faults | pass |
| registers | 9 passed, 0 failed |
| exciter, 13 forked cases | 12 pass, `reset-tx` 18 passed, 10 failed |
| start-phases-2, start-phases-3 | 31 passed, 0 failed each |
| studio-drift | 24 passed, 0 failed |

## Still failing

Seeds 2 and 3 miss `clk_sys` on a path inside the Ethernet unit. The write
side of the stream FIFO and the bridge's registered `request_ready` feed the
router's ready mux, which runs through the fetch of both receive FIFOs into
the clock enable of one block RAM in a MAC region:

```
Info:   clk-to-q  0.40  0.40 Source u_net.u_core.u_stream_fifo.w_alive_TRELLIS_FF_Q.Q
Info:    routing  2.29  10.55 Net u_net.u_core.u_backup.u_rx_fifo.fetch (92,20) -> (107,46)
Info:      setup  0.26  10.81 Source u_net.u_core.u_backup.u_rx_fifo.u_ram.memory.0.3.CEB
Info: 1.91 ns logic, 8.90 ns routing
```

Yosys names these LUTs after `u_bridge.request_ready`, but they belong to the
router. On seed 4 the worst path is the unregistered block RAM output of the
main receive FIFO into the router's `out_word` (9.13 ns). Both are fixed in
`net_router.sv` or `net_frame_fifo.sv` by registering the router's frame
ready or the FIFO read data, which belong to the Ethernet unit.

## Placement

`2026-12-21-timing-clk-sys.png` is the placement of seed 1 from
`flow/draw_placement.py` (83,133 placed cells, none without a site).

## Crossings

`make crossings` on seed 1 finds 613 crossings and fails on the same 81 as
before. All of them are the held-data registers of `regbridge_bbr`
(`hold_addr`, `hold_we` and the rest), whose names do not begin with
`xfer_hold`. The change adds no crossing.

```
FAIL UNLISTED clk_sys -> clk_bb: u_bbr.hold_we -> u_bbr.hold_we_TRELLIS_FF_DI.M arrival 0.91 ns (no allowed kind)
532 passed, 81 failed
```

## Not checked

* The bitstream was not written.
* The release cases of the top-level testbench and the netlist smoke run were
  not run.
* The out-of-context runs of the bridge and the Ethernet unit were not
  repeated.

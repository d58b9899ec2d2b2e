# Every endpoint near its clock, on the seeds of 726cedc and 2dbe3fa

nextpnr reports one critical path per clock, so each run of four seeds
showed four paths, and each change of the RTL was judged on the next four.
`flow/near_paths.py` (`make near-paths`) lists every register endpoint of
every routed seed whose arrival leaves less than a margin of its clock, from
the detailed timing report that every seed already writes. It was run by
hand on the routed seeds of the release run of 726cedc (release 1.1) and of
the stopped release run of 2dbe3fa (run 2026-12-24-net-ready-paths), once
with a 10 % and once with a 15 % margin, with the clock table of the flow.

```
python3 flow/near_paths.py --clock clk_bb=61.44 ... --clock osc_25m=25 --margin 15 --out near15.txt \
    726cedc-seed4 726cedc-seed1 726cedc-seed2 726cedc-seed3 2dbe3fa-seed4 2dbe3fa-seed1 2dbe3fa-seed2 2dbe3fa-seed3
```

Each seed took about 30 s, most of it reading the routed design.

## Within 10 %

| Seed | 726cedc | 2dbe3fa |
|---|---|---|
| 4 | 1 endpoint: router `out_word` bit 31, 9.21 ns | 16 endpoints in 3 registers: PHY management master `mdio_enable` 9.79 ns, 9.31 and 9.27 ns on two registers of the serial block's read path |
| 1 | none | none |
| 2 | none | 1 endpoint: time keeper crossing's held word, 10.21 ns (fails) |
| 3 | none | none |

So release 1.1 has one endpoint of one seed within 10 % of its clock, the
one that nextpnr reported, and the next bit of the same register is at
9.09 ns, on the boundary.

## Within 15 % (8.70 ns for `clk_sys`, 14.15 ns for `clk_bb`)

Registers are named as in the flattened netlist, where synthesis gives a
register that it merged with another the other's name, so a name locates a
register only roughly (one listed as `u_bbr.err` is driven by the serial
block's MDIO logic). Worst arrival in ns:

```
clock       register  726cedc-seed4  726cedc-seed1  726cedc-seed2  726cedc-seed3  2dbe3fa-seed4  2dbe3fa-seed1  2dbe3fa-seed2  2dbe3fa-seed3
clk_sys     u_net.u_core.u_router.out_word   9.21      -      -   8.82   8.99      -      -      -
clk_sys     u_control.u_capture.read_address   8.75      -      -      -      -      -      -      -
clk_sys     u_net.u_core.u_tx_framer.frame_bytes   8.71      -      -      -      -      -      -      -
rgmii_backup_rxc  u_net.u_core.u_backup.u_rx_mac.status   7.07      -      -      -      -      -      -      -
clk_sys     u_cfg_mirror.cross_addr      -   8.82   8.96      -      -      -      -      -
clk_sys     u_net.u_core.u_main.u_tx_fifo.u_ram.wdata      -      -   8.73      -      -      -      -      -
clk_sys     u_delay.u_controller.u_regs.selected      -      -   8.73      -      -      -      -      -
clk_sys     u_reg_fabric.start      -      -   8.70      -      -      -      -      -
clk_sys     u_net.u_core.u_router.payload_word      -      -      -   8.93      -      -      -      -
clk_sys     u_serial.g_port[1].u_mdio.mdio_enable      -      -      -      -   9.79      -      -      -
clk_sys     u_bbr.err      -      -      -      -   9.31      -      -   8.92
clk_sys     u_serial.selected      -      -      -      -   9.27      -      -      -
clk_sys     u_time_regs.keep_past_half      -      -      -      -   8.92      -      -      -
clk_sys     u_time_regs.keep_valid      -      -      -      -   8.92      -      -      -
clk_sys     u_net.u_core.u_stream_fifo.w_alive      -      -      -      -   8.76   8.73   9.00      -
clk_sys     u_time_regs.u_keep.xfer_hold      -      -      -      -   8.70   8.72  10.21      -
clk_bb      u_scheduler.u_audio.position      -      -      -      -      -      -      -  14.57
clk_sys     u_net.u_core.u_main.u_regs.selected      -      -      -      -      -      -      -   9.06
```

Over the four seeds of 726cedc, eight registers in seven blocks come within
15 % of `clk_sys`: the router's output and payload words, the configuration
mirror's crossing address, the capture buffer's read address, the framer's
frame fields, the transmit FIFO's data word, the delay-line register select
and the register fabric's start flag, each on one or two seeds only. The
2dbe3fa seeds list the time keeper, the serial block's MDIO and read path
and the network counters' read select instead, and the stream FIFO's ready.
One `clk_bb` register (the scheduler's audio position RAM write data on seed
3 of 2dbe3fa, 14.57 ns) and one receive clock register (the backup receive
MAC's status, 7.07 ns on seed 4 of 726cedc) are also within 15 %.

## Result

The set of paths that can come within 10 % of `clk_sys` on some seed is
larger than what any one seed reports but not large: 16 `clk_sys`
registers in about twelve blocks over eight seeds at 15 %. Pipelining that
whole list in one change, instead of the one path that each seed's critical
path shows, is the next step for the 10 % aim; this listing then checks
every seed of the change for new members. No RTL was changed for this
record.

## Checks of the listing

`make near-paths-selftest` (in CI) runs the listing on hand-made designs in
tests/cases/flow/near_paths: a late endpoint (9.52 ns at 100 MHz) must be
listed and an early one (9.00 ns) and one of another clock must not; a 12 %
margin must list both; a report without detailed timings, an endpoint
without its delay and a seed without its routed design must be refused.
5 of 5 pass. With the margin taken out of the bound (planted), the first
two cases failed.

Not checked: the listing's arrivals were compared with nextpnr's critical
path figure only for the worst endpoint of each seed (equal to 0.01 ns on all
eight: for example 9.21 ns against 108.55 MHz on seed 4 of 726cedc). Hold
paths are not listed.

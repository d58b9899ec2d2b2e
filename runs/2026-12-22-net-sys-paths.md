# Ethernet clk_sys paths out of context

## Cause

After the synchronizers and alive flags were kept apart (afa36ee),
`make ooc-net` missed its 133 MHz `clk_sys` aim on all three seeds
(128.34, 131.87, 129.10 MHz, run record 2026-12-22-head-stages). The limiting
path started at the receive FIFO's EBR output and ended at the router's
output word:

```
clk-to-q  4.26  4.26 Source u_backup.u_rx_fifo.u_ram.memory.0.0.DOB4
routing   1.33  5.59 Net frame_word[36] ... Sink u_router.word_LUT4_Z_15.C
...
setup     0.00  7.79 Source u_router.out_word_TRELLIS_FF_Q_4.DI
5.29 ns logic, 2.50 ns routing
```

The EBR clock-to-output alone takes 4.26 of the 7.52 ns period, so no
packing of the multiplexer behind it leaves margin.

## Fix

The receive FIFO (`net_frame_fifo` with `OUT_REG`) now reads through a fabric
register behind the EBR. The register is filled whenever it is empty or being
read, so the reader still takes one word per cycle; every frame arrives one
`clk_sys` cycle later. With only this change, seed 1 still missed at 130.98
MHz on another path:

```
clk-to-q  0.40  0.40 Source u_backup.u_regs.update_index_TRELLIS_FF_Q_3.Q
routing   1.68  2.07 Net u_backup.u_regs.update_index[3] (74,41) -> (74,65)
...
setup     0.00  7.64 Source u_backup.u_regs.counter_ram.1.7$DPRAM_COMB3.WD
2.00 ns logic, 5.64 ns routing
```

That is the port counters' distributed-RAM read, the 32-bit increment and the
write-back in one cycle. The counters now read the RAM into a register and
increment in the next cycle. A counter picked while its own write is in
flight takes the value being written, so every pick counts. Every event
becomes visible one cycle later (the latency in the network specification is
updated).

## Results

`make ooc-net`, three seeds, MHz:

| Seed | `clk_sys` before | FIFO register only | both changes |
|---|---|---|---|
| 1 | 128.34 | 130.98 (miss) | 152.30 |
| 2 | 131.87 | 136.02 | 145.67 |
| 3 | 129.10 | 137.70 | 146.20 |

With both changes the other clocks reach 190.15 to 193.46 MHz (`rxc_main`),
198.45 to 220.56 (`rxc_backup`), 189.86 to 194.36 (`clk_tx`) and 190.55 to
205.00 (`clk_bb`), every one above its aim. `make test-net` passes 8 of 8
cases, and `make test-net-regs` checks the counters from the specification,
with a planted copy without the forwarding caught.

## Not checked here

These runs were in the working tree, and the router's tidy-up (a named
payload word, no function change) landed after the synthesis of the last
run. The release run of the same RTL repeats `ooc-net` from a clean clone
(run record 2026-12-22-release-head).

# clk_sys settings across a clk_sys reset

Review row C3 found that a PLL_S unlock of 1 ms returns the port addresses
and the free-run setting to their reset values. The hosts' packets to the
configured address are then dropped and every station goes lost until the
host writes the settings again.

## Cause and fix

The settings are flops on `clk_sys` with `rst_sys` as their asynchronous
reset: the MAC address, IP address and UDP port of each port in `net_regs`,
and the free-run enable and timeout in `time_regs`. `rst_sys` comes from a
PLL_S unlock and from DOMAIN_HOLD bit 1. `rst_sys_por` would not help,
because it also follows PLL_S.

The flops now have no reset. An `initial` block gives their reset values,
which Yosys turns into each flop's REGSET (checked on a small block:
`TRELLIS_FF` with `REGSET` equal to the initial bit and `LSR` tied to 0), and
the device loads those at configuration. In the whole-image netlist of the
tb-netlist record (commit `f0e3562`), the 32 flops of `local_ip` in each port
and the free-run flops have `LSR` tied to 0 and `REGSET` from their initial
value (`free_run_enable` SET). An ECP5 flop holds its value while
its clock runs slow or stops, and these flops load only on a bus write.
`reg_fabric` drives `target_req` from flops that `rst_sys` clears, and the
time block decodes its write from the same request, so no write reaches the
settings during the reset. A write that the unlock cuts can leave a mix of old
and new bits. It gets no answer, so the host writes it again. The mirror's
EBR already relies on the same argument. When `rst_sys` ends, the time block
sends the kept free-run setting to `clk_bb` again, where it used to send the
reset value.

## Runs

Both unit benches gained a check. The `addresses_kept` case of `make
test-net` writes IP address 0xC0A80A0B and UDP port 50010 to the main port,
holds `rst_sys` for 300 ns, reads both back and sends one request to the
written address and one to the reset address. The `freerun` case of `make
test-time` writes TIME_CONTROL 0x0202, pulses DOMAIN_HOLD bit 1 for 2 us
after the free-run start and reads TIME_CONTROL back.

```
case addresses_kept
rst_sys after the address write
pass  IP_ADDRESS and UDP_PORT keep the written values through rst_sys
pass  request to the written address taken after rst_sys
pass  request to the reset address dropped after rst_sys
3 passed, 0 failed
time: PASS free-run setting kept through rst_sys, read 0x00000202
```

| Check | Old blocks (`923ddf1`) | With the fix |
|---|---|---|
| `addresses_kept` | 0 passed, 3 failed | 3 passed, 0 failed |
| `freerun`, TIME_CONTROL after `rst_sys` | FAIL, read 0x00000502 | pass, read 0x00000202 |
| `make test-net` | | 8 of 8 cases |
| `make test-time`, seeds 1 to 3 | | 25 passed, 0 failed |
| `make test-spec2-net` | | 603 passed, planted fault caught |
| `make lint`, `make lint-net`, `make test-fourstate` | | pass (20 of 20 known after reset) |

## Not checked

No top-level case writes a port address or the free-run setting and then
resets `clk_sys`, so the kept settings were not seen at the top level, and no
case cuts a write with a PLL_S unlock. The resend of the kept free-run
setting to `clk_bb` after `rst_sys` runs in the time bench but is not
compared with a reset-value resend. The out-of-context run of `net_core` was
repeated with the change and passes, with `clk_sys` at 136.78, 139.53 and
133.07 MHz against 133 (runs/2026-12-21-ooc-checker.md).

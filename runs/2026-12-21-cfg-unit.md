# Unit bench of the configuration mirror

`make test-cfg` builds `tests/units/cfg/tb_cfg.sv` in Verilator with the
register fabric, `cfg_mirror`, `regbridge_bbr`, `cfg_commit`,
`reg_fabric_bb`, four `station_regs` and stand-ins for the scheduler and
numerology blocks. It writes 50 registers, then resets each domain alone in
mid-traffic, both together, stops `clk_bb` without a reset and cuts a
write-back with a three-cycle `clk_bb` reset. After each step it reads every
written register back, and a monitor compares every register with the bench's
expected value at each rise of `cfg_loaded`, the point from which the time
base may start.

## Results

```
cfg: PASS  read 0x10c0 ends with an error (4 cycles)            first cycle after rst_sys
cfg: PASS write-back ends with an empty mirror (416 cycles)
cfg: PASS write 0x1144 ... write cut by a clk_bb reset ends (err 1, 207 cycles)
cfg: PASS write 0x13c0 ends with an error (4 cycles)           host write during the write-back
cfg: 50 registers written back in 1126 cycles
cfg: PASS every written register reads back after the clk_bb reset that follows a cut write (50 registers, 0 wrong)
cfg: PASS flag rose only with every register in place (7 releases, 0 registers out of place)
99 passed, 0 failed
```

| Figure | Value |
|---|---|
| Host access to a `clk_bb` block through the mirror | 17 to 19 `clk_sys` cycles |
| Access to a stopped `clk_bb` | `err` after 207 cycles |
| Access in the first cycle after either reset | `err` after 4 cycles, not executed |
| Write-back, empty mirror | 416 cycles |
| Write-back, 50 entries | 1,126 cycles |
| Write-back restarted by a reset in its middle | 1,308 cycles from the first start |

## Checks seen to fail

Two faults were planted in copies of the RTL and the bench was run on each,
then the files were restored.

| Planted fault | Bench result |
|---|---|
| `cfg_commit` sets `cfg_loaded` without `open` | 97 passed, 2 failed: the flag rose with 48 registers at reset values after a reset in the middle of a write-back |
| `cfg_mirror` records a write at its answer, as the first design did | 92 passed, 7 failed: a write cut by `rst_sys` is reverted by the write-back, and after the later `clk_bb` reset it is lost |

The second one is the counterexample of the Murphi model
(run record 2026-12-21-cfg-model).

## Not checked

The bench uses stand-ins for the scheduler and numerology blocks and has no
rate-tracker registers, so station offsets 0x00 to 0x3F end with an error
and are not recorded. The race of an asynchronous crossing reset against the
clk_bb edge that samples a write (review row C7) is not simulated. The time
base is not in this bench. Its masking of the PPS is covered by the top-level
restart cases.

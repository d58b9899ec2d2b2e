# Murphi model of the configuration mirror

`murphi/config.m` models the configuration mirror on `clk_sys`, the register
crossing with one access at a time, the `open` and `cfg_loaded` flags of
`cfg_commit` and a host that writes two values to two registers. A `clk_bb`
reset may come at any step and a `clk_sys` reset once. The model was written
from the specification section of commit 2c6a3cd before any RTL of the mirror.

## Cause and fix

The first run found an error in 4,066 states:

```
Assertion failed: murphi/config.m:186.9-83: time base released with a partial configuration
Rule "host write", v: 1, a: 0 fired.        (mirror idle, entry 0 not valid)
Rule "far half takes the access" fired.     live[0]:1
Rule "clk_sys reset" fired.                 mirror:Start
...
Rule "far half takes the access" fired.     (the last step sets cfg_loaded)
```

The design recorded a write when its answer came back. A `clk_sys` reset
after the write had reached the register but before its answer left the
register at the new value and the entry invalid. The write-back only writes
valid entries, so the register kept the value, and a later `clk_bb` reset
would have lost it for good.

The mirror now records a write before it goes out and writes the old entry
back when the write ends with `err`. A write cut by `rst_sys` then stays
recorded and the write-back completes it. The second run found a fault of the
model itself: a failed write had cleared the mark of a cut write. With that
fixed, both configurations pass.

| Configuration | Registers, writes, `clk_bb` and `clk_sys` resets | States | Time | Result |
|---|---|---|---|---|
| first design, record at the answer | 2, 3, 2, 1 | 4,066 | 0 s | error above |
| write-ahead with undo | 2, 3, 2, 1 | 119,264 | 0.5 s | no error, liveness holds |
| write-ahead with undo, larger | 3, 4, 3, 2 | 5,306,843 | 33 s | no error, liveness holds |

`make model` then ran all seven configurations of the project at a load
average near 35 on 15 cores:

```
config: pass in 1 s
   5306843 states, 21903694 rules fired in 135s.
config_large: pass in 135 s
7 passed, 0 failed
```

## Not checked

Cycle timing, the EBR read latency, host reads and the time base are not in
the model. The 16-cycle settle limit is modelled as firing only after a reset
has cleared `cfg_loaded`. The counterexample becomes the unit bench case that
cuts a write to an unwritten register with `rst_sys` and then resets
`clk_bb`.

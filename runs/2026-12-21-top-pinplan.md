# Pin plan and first top-level place and route

## Cause

The flow and testbench needed a pin plan, an LPF and a top level with every
port before any unit was wired. The plan had to be checked against the
device database, not against a hand-copied table.

## What was run

`tools/pins/pinplan.py` read `iodb.json` of the LFE5U-85F for CABGA381 and
checked the 134 planned ports (156 balls with the LVDS complements). The
self-test `tools/pins/test_pinplan.py` planted twelve faults and a missing
database. The port check compared the plan with the ports of a synthesized
`exciter_top`, and once with a netlist that had an extra port and a port of
the wrong direction.

```
pinplan: 134 ports on 156 balls, 0 plan errors
pins: PASS ref_a off the LRC PLL input refused (ref_a_p: T20 (no function) is not an LRC PLL input)
pins: PASS DAC split over two banks refused (dac2: pairs split over banks [2, 3])
14 passed, 0 failed
pinplan: FAIL top-level port extra_pin has no pin
pinplan: FAIL top-level port pps_in is out but the plan says in
```

A probe design with one EHXPLLL per reference input, an ECLKSYNCB, a CLKDIVF
and ODDRX2F cells in banks 2 and 3 showed how nextpnr handles the clock pins:

```
Info: placed PLL 'pll' at bel 'X124/Y94/EHXPLL_LR'
Info: placed PLL 'plls' at bel 'X1/Y4/EHXPLL_UL'
Info: Promoted 'eclk' to bank 3 ECLK0.
Info: Promoted 'eclk' to bank 2 ECLK0.
osc$TRELLIS_IO_IN X4/Y0/JPADDIA_PIO X1/Y4/JREFCLK1_4 ... X1/Y4/CLKI_PLL
```

The oscillator on A6 (ULC GPLL1, bank 0) reaches the ULC PLL over its
dedicated path. On a pin without a PLL function (E7) the same net went through
general routing, so the checker insists on a PLL input.

## Fix and choices

The architecture's bank table fits the package with one refinement: the ULC
PLL input in bank 0 is GPLL1 (A6), while GPLL0 sits in bank 7 on A4 and A5.
A6 keeps the oscillator in bank 0, and A4 and A5 carry DAC 0 lane 0. One
ECLKSYNCB per side serves both banks of that side through the bank edge clock
buffers, so no ECLKBRIDGECS is used.

Yosys-slang turned a plain `assign pin = 'z` into an undriven output, so the
bidirectional pins are written as `assign pin = enable ? value : 'z`, which
becomes a tristate buffer that nextpnr takes into the I/O cell (BIDIR_LVCMOS25
in the bitstream text).

## Results

| Item | Before | After |
|---|---|---|
| Ports with a checked ball | 0 | 134 |
| Balls used, of 205 | 0 | 156 |
| Banks used (0, 1, 2, 3, 6, 7) | none | 27, 33, 26, 17, 24, 29 balls |
| Planted pin faults refused | none | 12 of 12, plus the missing database |

The first whole top (clock cells, sequencers, time base, registers, no units)
was placed and routed on seeds 1 and 2 after the fix of the next record:
every PLL landed on its planned site and both edge clocks were promoted to
both banks of their side.

## Not checked

The board's PPS, reference and DAC skews are assumed figures in the interface
document. No bitstream was packed in this run, and the four-seed timing of the
full image belongs to the flow.

# narval-exc

Production image of a four-station FM-plus-HD Radio hybrid exciter on a Lattice
ECP5 LFE5U-85F, speed grade 8, CABGA381, written in SystemVerilog with a
bit-exact C++ reference model.

## Documents

| Document | Contents |
| --- | --- |
| doc/specification.rst | Station path, numeric behaviour of every unit, sizes and margins |
| doc/interface.rst | Pins, host packets, registers, DAC lanes and unit boundaries |
| doc/design_review.rst | Review findings with their fixes and tests |
| runs/ | Records of the runs that decided something |

## Commands

The test command is `make ci`, which `.ci/run` calls from a clean checkout. It
lints the RTL, runs the model tests, the unit testbenches and the top-level
testbench, synthesizes the whole design and packs it for the device.

| Command | What it does |
| --- | --- |
| `make ci` | Everything that CI runs |
| `make release` | Every full-size result from committed files (place and route on four seeds, out-of-context timing, coverage, netlist test) |
| `make model` | Murphi models of the redundancy and replay protocols |

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) if you want results kept between checkouts. Every stage rebuilds
when the content of its inputs changes.

## Status

Nothing is built yet.

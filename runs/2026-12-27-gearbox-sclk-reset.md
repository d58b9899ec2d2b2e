# Gearbox output after rst_sclk

In the release 1.1.2 RTL (9719161), `rst_sclk_l` and `rst_sclk_r` came from a
three-stage `reset_sync` whose asynchronous input holds the PLL lock, the edge
clock start-up's `ready` (a `clk_bb` flop) and DOMAIN_HOLD bits 2 and 3
(`clk_sys` flops). The gearbox took `rst_sclk` as an asynchronous reset, so
`gear_sample`, and with it `dac_sample`, went to zero at the moment the cause
rose, at any phase of `sclk`. The ODDRX2F cells of `dac_port` take
`dac_sample` on `sclk` and are not in that reset, so a clear inside their
sampling window gives one word with some old and some cleared bits. The phase
tracker (`sclk_bb_phase`, `sclk_start`, `phase_error`) was cleared the same way.
The unit bench did not see it, because `bb_reset_phase_sweep` counted the step
in which `rst_sclk` rose as a clock edge ("but for the clear by rst_sclk") and
expected the clear at once.

The RTL of 37ecb22 makes the `sclk` resets edge-aligned (a catch flop and two
synchronizer stages in `reset_control`), and the gearbox and the phase tracker
take `rst_sclk` as a synchronous reset. No RTL changed in this run, which
changes only the bench and the documents.

## Cases

`make test-upc`:

- `bb_reset_phase_sweep`: the step of the `rst_sclk` rise is no longer taken
  as an edge, and "rst_sclk clears dac_sample at once" is replaced by "reads 0
  from the first sclk edge after rst_sclk". This case drives `rst_sclk`
  directly, between edges.
- `sclk_reset_phase_sweep` (new, bench `tb_upc_sclk_side`): the right side as
  the top level builds it, with `reset_control`, `sclk_phase` and
  `upc_upconverter`. With traffic running, each cause (PLL unlock, `ready`
  low, DOMAIN_HOLD bit 3) is asserted at 16 steps of the `sclk` period after
  both `sclk` edges of a `clk_bb` cycle, then released off the edges and the
  output restarted. A fourth set of 32 runs drives `rst_sclk` directly. After
  every step the bench flags a move of `rst_sclk`, `dac_sample`, the gearbox
  `started`, `sclk_start`, `sclk_bb_phase`, `sclk_parity_odd` or
  `phase_error` that is not in a step with a rising `sclk` edge, and it counts
  the edges to the rise of `rst_sclk` and to the clear.

## Results

New RTL (37ecb22), 28 passed, 0 failed:

```
  sclk edges are counted from the step of the cause, edge 0
  PLL unlock swept over 16 steps of sclk at both sclk edges of a clk_bb cycle: 0 moves off a rising sclk edge
    rst_sclk high after edge 2: 32 runs
    dac_sample 0 from edge 3: 32 runs
  ready low swept over 16 steps of sclk at both sclk edges of a clk_bb cycle: 0 moves off a rising sclk edge
    rst_sclk high after edge 2: 32 runs
    dac_sample 0 from edge 3: 32 runs
  DOMAIN_HOLD bit 3 swept over 16 steps of sclk at both sclk edges of a clk_bb cycle: 0 moves off a rising sclk edge
    rst_sclk high after edge 2: 32 runs
    dac_sample 0 from edge 3: 32 runs
  rst_sclk driven directly swept over 16 steps of sclk at both sclk edges of a clk_bb cycle: 0 moves off a rising sclk edge
    rst_sclk high after edge 0: 32 runs
    dac_sample 0 from edge 1: 32 runs
  128 runs compared, 0 without traffic before the reset, 0 without traffic after the restart
  pass rst_sclk from reset_control changes only on a rising sclk edge
  pass dac_sample, the gearbox start flag and the phase tracker outputs change only on a rising sclk edge
  pass dac_sample reads 0 and started is low from the first sclk edge at which rst_sclk is high
  pass dac_sample reads 0 from the third sclk edge after each cause
  pass dac_sample reads 0 from the first sclk edge after a direct rst_sclk
  pass samples flow before each reset and after each restart
sclk_reset_phase_sweep passed
```

Old RTL (9719161, with the new bench files copied over), 26 passed, 2 failed:

```
  PLL unlock: dac_sample moved from -1958 to 0 at step 23777, 1 sixteenths after the sclk edge
  PLL unlock: sclk_bb_phase moved from 1 to 0 at step 23777, 1 sixteenths after the sclk edge
  PLL unlock swept over 16 steps of sclk at both sclk edges of a clk_bb cycle: 105 moves off a rising sclk edge
  FAILED rst_sclk from reset_control changes only on a rising sclk edge
  FAILED dac_sample, the gearbox start flag and the phase tracker outputs change only on a rising sclk edge
  FAILED dac_sample reads 0 and started is low from the first sclk edge at which rst_sclk is high
  FAILED dac_sample reads 0 from the third sclk edge after each cause
  FAILED dac_sample reads 0 from the first sclk edge after a direct rst_sclk
  rst_sclk swept over 16 steps of sclk at both sclk edges of a clk_bb cycle: dac_sample moved 30 times off a rising sclk edge, 0 runs not held at 0 from the third edge
  FAILED dac_sample changes only on a rising sclk edge
```

| Case | 9719161 | 37ecb22 |
| --- | --- | --- |
| `bb_reset_phase_sweep` | fails, 30 moves off an edge | passes |
| `sclk_reset_phase_sweep` | fails, 105 moves off an edge for each cause, 75 when driven directly | passes, cleared at edge 3 after the cause |
| other 26 unit cases | pass | pass |
| `make test-spec-upc` | not run | 29 cases and 260 checks pass |

On 37ecb22 before this change, `bb_reset_phase_sweep` failed only its old
check "rst_sclk clears dac_sample at once", which the new RTL no longer does.
No other unit case changed its expectations.

Each new check was seen to fail once on a planted gearbox in a copy of
37ecb22. With `rst_sclk` delayed by one flop, the clear moved to edge 4 (edge 2
when driven directly), which fails both "first sclk edge" checks and "third
sclk edge after each cause". With `sclk_start` ignored, "samples flow" failed
in all 128 runs.

## What the module sees when `rst_sclk` is driven directly

The gearbox and phase tracker take an `rst_sclk` that rises between edges at
the next rising `sclk` edge in simulation, so `dac_sample` reads zero from
edge 1 and no output moves off an edge. In hardware such a drive breaks the
setup time of those registers, which is why the interface now asks for an
`rst_sclk` that changes on `sclk` edges only.

## Unchecked

Simulation has no metastability, so the fourth edge after a cause that meets
the setup window of the first edge was not seen. Only the right side was built
in the new bench. The spec-level bench (`tests/spec/upc`) has no window or
exclusion for `rst_sclk` and was left as it is. It asserts `rst_sclk` at a
`clk_bb` falling edge, which in case `reset_sclk` (skew 0) is the step of a
rising `sclk` edge, and expects zero at that edge, so it passes with either
RTL. The spec bench was not run on 9719161. No out-of-context run was made,
because no RTL changed.

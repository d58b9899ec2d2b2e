Design flow
-----------

The image is built with Yosys ``synth_ecp5``, nextpnr-ecp5 and ecppack. Every
stage is a make target in ``mk/area-flow.mk`` and rebuilds when the content of
its inputs changes. Output goes to ``build/flow``. ``make ci`` runs the stages
up to packing, and ``make release`` places and routes four seeds, judges their
timing and crossings, draws the placement and writes the bitstream.

.. list-table:: Flow targets
   :header-rows: 1

   * - Target
     - Runs
     - Fails when
     - In
   * - ``test-common``
     - testbenches of the shared blocks
     - any case fails
     - CI
   * - ``lint``
     - Verilator ``--lint-only -Wall`` on ``exciter_top`` and on every unit
       top, Yosys ``read_slang`` of the whole tree
     - any warning or error that the waiver file does not name
     - CI
   * - ``synth``
     - ``flow/synth.tcl``, then the utilization check
     - a cell count exceeds the device, or a cell type is not counted
     - CI
   * - ``pins``
     - ``flow/check_pins.py`` on the netlist and ``constraints/exciter.lpf``
     - a port bit lacks a site or standard, or a rule below is broken
     - CI
   * - ``pack``
     - ``nextpnr-ecp5 --pack-only``
     - nextpnr refuses the design or its constraints
     - CI
   * - ``flow-settings``
     - ``flow/check_settings.py``
     - a device option, the placer, the seeds or the clock table differ from
       the clock plan, or an allow-fail option appears
     - CI
   * - ``flow-selftest``
     - every stage on the two-clock demo, with planted bad inputs, and the
       related-clock windows of the image on hand-made routed designs in
       ``tests/cases/flow/crossings``
     - a stage fails on good input or accepts bad input, or a related route
       longer than its window passes
     - CI
   * - ``iocells-selftest``
     - ``flow/check_iocells.py`` on hand-written routed designs in
       ``tests/cases/flow``
     - the good design fails, or a design with a data pin on a fabric flop,
       a missing file or an unrouted committed seed passes
     - CI
   * - ``near-paths-selftest``
     - ``flow/near_paths.py`` on hand-made routed designs in
       ``tests/cases/flow/near_paths``
     - a late endpoint is not listed, an early one or one of another clock
       is, or a bad input is accepted
     - CI
   * - ``ooc-common``
     - shared FIFO and handshake out of context at 167 MHz, three seeds
     - any seed misses a target
     - CI
   * - ``mutants``
     - planted-bug check
     - a planted bug is not caught
     - CI
   * - ``timing``
     - four seeds side by side, then ``flow/check_timing.py``
     - see Place and route
     - release
   * - ``crossings``
     - ``flow/check_crossings.py`` on every seed with a routed design
     - see Clock-domain crossings
     - release
   * - ``iocells``
     - ``flow/check_iocells.py`` on every seed with a routed design
     - see I/O registers
     - release
   * - ``placement``, ``bitstream``
     - ``flow/draw_placement.py`` and ecppack on the committed seed
     - the seed did not route
     - release
   * - ``near-paths``
     - ``flow/near_paths.py`` on every seed with a routed design, see Place
       and route
     - no seed routed, or a seed's report cannot be read
     - by hand, not a release stage

Lint
~~~~

Each unit top is a module that no other file names. It is linted with only the
files that it needs, so that a package it does not import cannot warn in its
run. The primitive models of ``sim/ecp5`` come with their own Verilator
configuration, and the RTL is given their time scale of 1 ns / 1 ps. A waiver
goes in ``flow/lint_waivers.vlt`` as a ``lint_off`` line with a rule and a file,
and the comment line above it must give the reason. A waiver without a reason
fails the lint.

Synthesis
~~~~~~~~~

``read_slang`` reads the Yosys ECP5 cell library as a library file with
``--empty-blackboxes``, because it does not see the parameters of cells loaded
by ``read_verilog -lib``. ``synth_ecp5`` maps with ``-nowidelut``, which gave
2.3 % to 2.5 % fewer LUT sites at the same Fmax on the two largest units (run
``2026-12-21-flow-nowidelut``). You can set ``FLOW_WIDELUT=1`` to compare.
``check -assert`` stops the run on a driver conflict or an undriven wire.

The utilization check counts a carry cell as two LUT sites and a 16 x 4
distributed RAM as six, and compares the counts with the device.

.. list-table:: Device limits of the utilization check
   :header-rows: 1

   * - Resource
     - Limit
   * - LUT sites
     - 83,640
   * - TRELLIS_FF
     - 83,640
   * - DP16KD
     - 208
   * - MULT18X18D
     - 156
   * - I/O pins (both pins of a differential pair)
     - 205

Pins
~~~~

The pin check reads every statement of the LPF and fails on one that it cannot
parse. It requires, for every port bit of ``exciter_top``:

* a ``LOCATE`` on a pin of CABGA381 that no other port uses,
* an ``IO_TYPE`` on the bit itself, because nextpnr never applies an
  ``IOBUF`` line to a whole bus,
* a 2.5 V standard, since every user bank runs at 2.5 V,
* for a differential standard, the true pin of a pair with a free complement,
  and for an LVDS output, a left or right bank (2, 3, 6 or 7).

Every input clock also needs a ``FREQUENCY PORT`` at least as high as the
clock plan gives.

Pack
~~~~

nextpnr 0.11.1 offers ``--pack-only``, so CI packs the whole design into the
device with its pin constraints. ecppack needs a routed configuration, and
``--textcfg`` after ``--pack-only`` aborts in nextpnr, so the CI flow stops
after packing. The release target packs the routed committed seed.

Place and route
~~~~~~~~~~~~~~~

The release runs seeds 4, 1, 2 and 3 side by side with ``--placer static``
and ``--detailed-timing-report``, and with the floorplan regions of
``constraints/floorplan.py`` as a pre-place script when that file exists. The
first seed of ``PNR_SEEDS`` is the committed seed. A seed that misses timing
still routed, and nextpnr writes its design only once routing is complete, so
the crossing, I/O register and floorplan checks run on every seed with a
routed design, and each fails when the committed seed has none. Each seed's
old design is removed before the seed runs again.

The router runs without ``--tmg-ripup``. That option rips up the failing arcs
once the design is routed and clears the router's congestion history when it
does so. On the full design, seeds 1 and 2 were completely routed after 38
and 36 minutes with a worst slack of -0.84 and -0.35 ns, and after the rip-up
the router swung around 6,300 queued arcs for more than an hour without
converging (run record ``runs/2026-12-21-pnr-four-seeds.md``). The heap placer was tried on
the full design, which fills 76 % of the logic cells. It spread the logic but
its placement estimate of ``clk_sys`` fell to about half of the static
placer's, so the flow keeps the static placer (run record
``runs/2026-12-21-pnr-congestion.md``). Raising the clock constraints by a
tenth before placement and setting them back before routing leaves the
placement exactly as it was, because the placers weight each path by its
delay relative to the worst path of its clock, so the flow places against
the clocks themselves (run record ``runs/2026-12-24-clock-margin.md``).

The timing judge reads each seed's exit status, log and JSON report, and passes
a seed only if every clock of the clock table below is constrained at least at
its frequency and reaches it, and the log has a timing analysis and no hold
violation. nextpnr 0.11.1 prints the line ``Hold/min time violation`` only when
it finds one, so a clean log has no hold line at all. The release passes when
the committed seed (the first of ``PNR_SEEDS``) and at least one other seed
pass, and the judge prints all four.

.. list-table:: Clock table of the timing and crossing checks
   :header-rows: 1

   * - Clock
     - MHz
   * - ``clk_bb``, ``clk_det``
     - 61.44
   * - ``clk_sys``
     - 100
   * - ``sclk_l``, ``sclk_r``
     - 122.88
   * - ``eclk_l``, ``eclk_r``
     - 245.76
   * - ``clk_tx``, ``clk_tx90``
     - 125
   * - ``rgmii_main_rxc``, ``rgmii_backup_rxc``
     - 125
   * - ``ref_a_p``, ``ref_b_p``
     - 122.88
   * - ``osc_25m``
     - 25

The checks name each clock by its net in the routed design, so the receive
clocks appear under their pin names rather than as ``rxc_main`` and
``rxc_backup``. The reference inputs, the oscillator, the edge clocks and
``clk_det`` clock only PLLs or I/O cells, and ``clk_tx90`` only the ``TXC``
cells and their reset synchronizers, so none of them is required in the
report.

nextpnr reports one critical path per clock, which hides every other path
that comes close to its clock. ``make near-paths`` lists, for every seed with
a routed design, each register endpoint whose arrival leaves less than
``NEAR_MARGIN`` percent (10 unless given) of its clock, from the arrivals of
the detailed timing report, without setup time and clock skew. It groups the
endpoints by register, names the cell that drives the worst endpoint of each
register and counts the registers and logic cells of that cell's input cone.
The timing report holds arrivals at register inputs only, so the listing
does not name the register that launches a path. It writes
``build/flow/near_paths.txt`` with a table of every listed register by seed.
It is a report and not a release stage: it fails when it cannot read a seed
(a missing routed design or report, a report without detailed timings, an
unparsed endpoint), never on what it lists. ``make near-paths-selftest``, in
CI, runs it on hand-made designs in ``tests/cases/flow/near_paths`` (written
by the script there): it must list a late endpoint, leave out an early one
and one of another clock, and refuse the three bad inputs; with the margin
dropped from its bound, the first two cases failed.

The placement picture (``build/flow/placement.png``, 504 x 380 pixels) shows
each tile in the colour of the unit that has most cells in it, with the DSP
rows R10, R34 and R58 in brown and the EBR rows R22, R46, R70 and R82 in blue.
``build/flow/placement.txt`` gives the colours.

Seed limits
~~~~~~~~~~~

Every seed runs through ``flow/pnr_seed.sh`` under two limits, because
router1 can circle around the congestion of the Ethernet hub for hours on
some seeds while the others finish. The seed's exit status, its processor
time and its wall time go to ``status`` and ``usage`` in its folder, and the
timing judge prints them.

.. list-table:: Seed limits
   :header-rows: 1

   * - Limit
     - Value
     - Derivation
   * - ``PNR_CPU_LIMIT`` (processor time, all threads)
     - 12,000 s
     - Half again the 8,078 s that the release run of 1c95cd4 allows for
       the committed seed: router 4,837 s at a full core, static placer
       1,032 s on at most two cores, and 1,177 s for the other steps
   * - ``PNR_WALL_LIMIT`` (wall time)
     - 24,000 s
     - Twice the processor limit, so it ends only a seed that had less than
       half a core on average

The processor limit counts only the time that the seed runs, so the load of
the machine does not bring it closer. Note that the router's processor time
still grows under load, by a fifth in the run of 1c95cd4 and by 46 % for
seed 4 between the release runs of 654c6cd and 726cedc (3,073 and 4,472 s,
the same netlist), because the other processes slow it through the memory
system and the shared cores, and the limit's margin covers that. The static placer runs eight threads, and on the demo its processor
time is the same with one thread or eight. A seed that reaches the processor
limit is ended by SIGXCPU (status 152), one that reaches the wall-clock bound
by ``timeout`` (status 124), and the judge fails it with the limit named. The
flow self-test routes the demo once under a 2 s processor limit and once
under a 3 s wall-clock bound and requires the judge to fail both.

Release priority
~~~~~~~~~~~~~~~~

With the kernel's automatic session groups every session gets an equal share
of the machine, whatever the nice values inside it. The release therefore
sets the share of each stage by its session:

.. list-table:: Scheduling of the release stages
   :header-rows: 1

   * - Stages
     - Session
     - Nice and autogroup nice
   * - Place and route seeds
     - one session each
     - 0 and 0
   * - Synthesis, pins and packing
     - make's own
     - unchanged
   * - Every other release stage
     - one session each
     - 10 and 10
   * - Top-level cases started by those stages
     - one session each
     - 10 and 10

``make release`` runs its recipes through ``flow/stage_share.sh``, and
``.ci/release`` passes the same shell through its timed shell. A seed then
weighs about nine times as much as a simulation on the processor they share,
and as much as any other user's session. The release runs as an ordinary
user, so no stage is given a negative nice value, and another user's work
still takes its equal share. On a kernel without session groups the nice
value alone ranks the stages. The seeds are not started ahead of the
simulations, because the release's longest stages already outlast the seeds
by hours and would then end later.

Every lower stage is in a session of its own, so an interrupt from the
terminal does not reach it. Stop a release with SIGTERM to make, which
passes it to each stage's session. A seed is not in the terminal's process
group either and ends at its limits if make is interrupted.

The release run of 5c2fb4e gave each seed 6 to 7 % of a core while about
twenty case sessions ran beside make's session, and in the release run of
1c95cd4 the seeds still had about 67 % of a core each until their nice was
changed by hand (run records ``runs/2026-12-22-pnr-closure.md`` and
``runs/2026-12-23-release.md``). The scheme above was not used by a full
release yet (run record ``runs/2026-12-23-release-under-load.md``).

Machine load
~~~~~~~~~~~~

``.ci/release`` writes the number of processors to ``processors.txt`` and
samples ``/proc/loadavg`` every 60 s into ``load.txt`` in the run's folder.
At the end it prints the sample count and the minimum, mean and maximum of
the one-minute load, and a file that it cannot read fails the run.

I/O registers
~~~~~~~~~~~~~

The interface timing budgets hold only if every fast data pin is driven or
sampled by a register or DDR cell in its own I/O logic. The I/O register check
reads the routed design of each seed (``routed.json``), the LPF and the pin
plan (``tools/pins/pinplan.csv``). For every pin it finds the pad by the port
bit on its ``B`` connection and the I/O logic at the same site by its
placement. It requires:

* for an output, that the pad takes its data from the I/O logic of its own
  site, which holds an ODDRX1F, an ODDRX2F or an output flop with its clock
  and data connected,
* for an input, that the pad output goes only to the I/O logic of its own
  site, which holds an IDDRX1F, an IDDRX2F or an input flop and passes
  nothing to the fabric unregistered,
* for an inout pin, both.

The check also requires that the LPF and the pin plan agree and that the
routed pads match them in site and direction. It fails on a pin that no rule
classifies, an I/O logic mode that it does not know, a pad without a
readable placement, a pad that the pin plan lacks, and a file that it cannot
read. Pins are classified by the rules below, in this order.

.. list-table:: Pin rules of the I/O register check
   :header-rows: 1

   * - Pins
     - Rule
     - Reason
   * - ``dac<d>_lane_p``, ``dac<d>_wclk_p``
     - register
     - 491.52 Mb/s lanes and their word clock
   * - ``rgmii_<p>_rxd``, ``_rx_ctl``, ``_txd``, ``_tx_ctl``, ``_txc``
     - register
     - RGMII data and the forwarded transmit clock
   * - ``sram_dq``, ``sram_a``, ``sram_bw_n``, ``sram_clk`` and the SRAM
       controls
     - register
     - SRAM at 100 MHz
   * - ``pps_in``
     - register
     - sampled by the IDDRX2F on ``eclk_r``
   * - ``ref_a_p``, ``ref_b_p``, ``osc_25m``
     - exempt
     - clock inputs that feed only a PLL
   * - ``rgmii_<p>_rxc``
     - exempt
     - receive clock on a PCLK pin, which clocks the IDDRX1F cells of its
       port
   * - ``led``, ``phy_<p>_reset_n``, ``dac_reset_n``
     - exempt
     - static levels, asynchronous at the board
   * - ``dac_spi_*``, ``mdc_<p>``, ``mdio_<p>``
     - exempt
     - slow serial buses whose edges are set many ``clk_sys`` cycles apart

The output enable of ``sram_dq`` comes from a fabric flop through an
inverter LUT, because nextpnr 0.11 does not pack a tristate register into an
I/O cell that also holds an ODDRX1F and an IDDRX1F. The check lists the
enable driver of each inout pin but does not require a register there, and
the SRAM budget covers its delay.

The release stage passes every seed directory of ``PNR_SEEDS`` to the check,
committed seed first. A seed whose status is not 0 is listed as not checked,
and the stage fails when the committed seed is not checked or any checked
seed fails. The listing of every pin and its cell goes to
``build/flow/iocells.txt``. You can run the check on one routed file:

.. code-block:: sh

   python3 flow/check_iocells.py --lpf constraints/exciter.lpf --pins tools/pins/pinplan.csv \
       --routed build/flow/pnr/seed1/routed.json

Out of context
~~~~~~~~~~~~~~

You can time one module alone against its target from the Timing margins
section with the helper:

.. code-block:: sh

   python3 flow/ooc/common.py --top upc_upconverter --clock clk_bb=82 --clock sclk=164 \
       --seeds 3 --out build/upc/ooc $(find rtl -name '*.sv')

It synthesizes the module with the flow's options, constrains each clock port
with a pre-pack script, routes the seeds side by side with
``--out-of-context`` and prints the Fmax of each clock on each seed. A seed
passes when every clock in its report has a target and meets it, and the run
passes when every seed passes and seed 1 ends without an error.

The mirror, the scheduler and bridge and the sideband generator are routed by
their own Make recipes and hand their reports to the same judge,
``flow/ooc/ooc_check.py``, with each report's clocks and targets. Its
``synth`` command holds Yosys statistics to a unit's budget, with the unit's
own weights for the LUT count:

.. code-block:: sh

   python3 flow/ooc/ooc_check.py timing build/sched/ooc/regbridge_bbr.seed1.json:clk_bb=133,clk_sys=133
   python3 flow/ooc/ooc_check.py synth --lut LUT4=1,TRELLIS_DPR16X4=2 --max LUT=3500,DP16KD=36 \
       build/sched/synth/sched_top.stat

A missing or unreadable report fails, and so does a target clock that the
report does not time, a clock in the report without a target, and a clock
constrained to another frequency than its target.

Planted bugs
~~~~~~~~~~~~

``tests/cases/mutants/table.csv`` lists the planted bugs, one row each, with
the file, the operator, the original line and its neighbours, the mutated line,
the check that must catch it, a status and a note. You add rows with
``tools/mutate/draw.py``, which draws lines at random from the files that you
name with a given seed and picks each fault from the fixed operators below. The
table must be committed before ``make mutants`` runs it.

.. list-table:: Fault operators
   :header-rows: 1

   * - Operator
     - Applies to
     - Fault
   * - ``invert_condition``
     - RTL
     - the condition of an ``if`` is negated
   * - ``off_by_one``
     - RTL
     - a constant is raised by one
   * - ``swap_operands``
     - RTL
     - the operands of a subtraction are swapped
   * - ``drop_reset_term``
     - RTL
     - one reset of an OR is dropped, or an asynchronous reset leaves the
       sensitivity list
   * - ``flip_bit``
     - RTL
     - a one-bit constant is inverted
   * - ``change_io_type``
     - LPF
     - an I/O standard becomes LVCMOS33
   * - ``halve_frequency``
     - LPF, make
     - a clock frequency is halved
   * - ``remove_pin``
     - LPF
     - a ``LOCATE`` line is deleted
   * - ``change_flow_option``
     - make
     - the speed grade, placer, package, device or seed list is changed

The runner finds each row's line by its text, and by its neighbours when the
text occurs more than once. When the line has been renamed, moved or rewritten,
it takes the most similar line to which the operator still applies, so the
same fault follows the line. It runs every named check on an unchanged copy
first, and fails when that baseline fails. It then plants each active row in
its own copy of the tree and fails unless the check fails.

A row keeps its place in the table for good. Its status becomes
``equivalent`` when the fault cannot change behaviour, with the reason in the
note, and another row is drawn. It becomes ``removed`` only when the mutant
does not build or its logic has been deleted.

Results
~~~~~~~

.. list-table:: Flow results
   :header-rows: 1

   * - Run
     - Result
   * - ``2026-12-21-flow-common-blocks``
     - The shared blocks pass 8 testbench runs, and the 36 x 512 FIFO reaches
       170 to 181 MHz out of context.
   * - ``2026-12-21-flow-selftest``
     - All 19 steps pass, and every planted bad input is refused.
   * - ``2026-12-21-pnr-partial-top``
     - The partial ``exciter_top`` packs and routes on four seeds in 35 s. The
       timing judge fails on the clocks that have no register yet.
   * - ``2026-12-21-flow-mutants``
     - All 11 active rows are caught, and 4 rows are listed as equivalent.
   * - ``2026-12-21-flow-nowidelut``
     - Synthesis maps with ``-nowidelut``.
   * - ``2026-12-21-pnr-first-full``
     - The whole design (44,874 LUT sites) routes on four seeds in 33 min.
       Every seed misses ``clk_sys`` (88 to 93 MHz) and two miss ``clk_bb``.
   * - ``2026-12-21-pnr-floorplan``
     - With the floorplan regions, seed 2 meets every clock. Seeds 1, 3 and 4
       miss ``clk_sys`` (94.3 to 95.6 MHz) on the path from the register
       bridge to the receive FIFO.
   * - ``2026-12-21-pnr-router-options``
     - With ``--tmg-ripup``, seed 1 meets every clock, and router2 is worse.
   * - ``2026-12-21-pnr-release-tmg-ripup``
     - All four seeds meet every clock with no hold violation, and the
       bitstream is packed. The crossing check leaves two endpoints unlisted.
   * - ``2026-12-22-io-cells``
     - On seeds 1 and 2 of 2b1b339 all 109 data pins use an I/O register or
       DDR cell and 25 pins are exempt. A pin moved to a fabric flop in a
       copy of seed 1 is refused.
   * - ``2026-12-22-release-head``
     - In the release run of 9b14ccb all four seeds route within the limit
       and meet every clock, setup and hold. The committed seed 4 reaches
       ``clk_bb`` 69.44 MHz and ``clk_sys`` 105.13 MHz. On every seed the
       crossing check passes 1,259 endpoints, the floorplan check 15 of 15
       and every data pin uses its I/O register, and the bitstream packs.
   * - ``2026-12-23-release``
     - The release run of 1c95cd4, whose RTL is that of 9b14ccb, gives the
       same netlist, routed configuration and bitstream byte for byte and
       the same figures on every seed. Seed 4 ended 154 s inside the
       7,200 s limit, after the other stages of the run had been stopped
       for 317 s.
   * - ``2026-12-23-release-under-load``
     - Each seed is bounded by 12,000 s of processor time and a 24,000 s
       wall-clock backstop in a session of its own, and every other release
       stage runs at nice and autogroup nice 10. The demo fails the judge
       over either limit.
   * - ``2026-12-23-pnr-subcarrier``
     - The first place and route with the subcarrier (c427f67): all four
       seeds meet every clock, and the regions of release 1.0 hold the new
       EBR.
   * - ``2026-12-23-release-1.1``
     - In the release run of 654c6cd, beside a CI at a load of up to 122 on
       15 processors, every seed had a whole processor (2,186 to 3,073 s of
       processor in as much wall time) and all four meet every clock. The
       committed seed 4 reaches ``clk_bb`` 70.71 MHz and ``clk_sys``
       108.55 MHz. The first attempt, on 0d56d56, lost every simulation
       build to the timed shell in Verilator's sub-makes.
   * - ``2026-12-24-sys-paths``
     - The router's output word and the register bus copies of 9d854c7
       moved seed 4 to 108.11 MHz on the next ``w_alive`` paths, failed
       ``clk_sys`` on seed 2 and left seed 3 unrouted after 4,177 s, so the
       change was taken out.
   * - ``2026-12-24-release-1.1``
     - The release run of 726cedc (release 1.1, RTL of 654c6cd) passes
       every stage as one target at a mean load of 63, with the same figures
       on every seed as the run of 654c6cd. The seeds used 3,153 to 4,472 s
       of processor, more than at the lower load of the run of 654c6cd.
   * - ``2026-12-24-net-ready-paths``
     - The network unit's ready terms from registers beside the router and
       the framer (2dbe3fa) took every network path off the top of the
       unit's out-of-context runs and of every seed, but seed 4 fell to
       ``clk_sys`` 102.12 MHz and seed 2 failed at 97.93 MHz on paths of
       the PHY management master, the time keeper and the register fabric,
       so the change was taken out. The seeds used 2,439 to 3,102 s of
       processor.
   * - ``2026-12-26-crossing-windows``
     - Every related clock pair has its own window in VCO cycles, one cycle
       off every ``sclk_l`` window. Seeds 1 and 3 of release 1.1 fail 5
       endpoints each, and the self-test refuses routes that the old bound
       accepted.
   * - ``2026-12-26-logic-regions``
     - Logic regions by block prefix took 1,010 cells, and every seed of
       360bdc3 failed legalisation, so the regions take only 16 named
       flip-flops.
   * - ``2026-12-26-release-1.1.1``
     - In the release run of 867c15d the committed seed stalled in the
       static placer's strict legalisation and was stopped by hand. Seeds
       4, 2 and 3 of a hand run of 29603ff meet every clock and every
       related window.
   * - ``2026-12-26-release-76c000e``
     - The release run of 76c000e passes every stage as one target in
       12,518 s. Seeds 4, 2 and 3 meet every clock and every related window;
       seed 1 stalled in legalisation and the flow's limit ended it.
   * - ``2026-12-26-logic-region-stall``
     - The static placer stalls when a region's flip-flop sites are taken
       by placed LUT and flip-flop pairs. With the 16 flip-flops locked to
       sites, all four seeds legalise and meet every clock and window.
   * - ``2026-12-27-release-ea7a7b3``
     - The release run of ea7a7b3, with the peer reset of the crossings and
       the framer's copy of the port's addresses. Seeds 4 and 1 meet every
       clock and every related window; seeds 2 and 3 stalled in
       legalisation and were stopped by hand, and with locked sites they
       meet every clock and window.
   * - ``2026-12-27-edge-aligned-resets``
     - Edge-aligned ``sclk`` and ``rst_bb_sync`` resets, the frame FIFO's
       synchronized opening and the writer's copy of its open flag, which
       brought the Ethernet unit back within its out-of-context aim.
   * - ``2026-12-27-release-37d20ee``
     - The release run of 37d20ee, with the logic-region flip-flops locked
       to sites. All four seeds meet every clock and every related window.
   * - ``2026-12-28-release-d46d022``
     - The release run of d46d022 (release 1.1.3) passes every stage as one
       target in 10,766 s. All four seeds meet every clock and every related
       window, with the netlist and routing of 37d20ee.

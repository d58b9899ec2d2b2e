Floorplan
---------

The floorplan keeps each station's output logic next to its DAC bank and
shares the multiplier rows between the stations and the sideband generator.
It is given to nextpnr as placement regions by a pre-place script
(``constraints/floorplan.py``), which you pass to the placer with
``--pre-place constraints/floorplan.py``. The regions hold the multipliers and
EBR of each unit. The placer keeps every constrained cell inside its region
and is free to place the logic, which follows its hard blocks.

The logic is left to the placer because nextpnr 0.11.1 cannot place it in
regions in reasonable time. With every logic cell of the stations and MACs in
its region as well, the static placer spent more than 25 minutes in its strict
legalisation without finishing, because its global placement does not see the
regions and spreads the cells over the whole device first (run record
2026-12-21-top-floorplan).

Device resources
~~~~~~~~~~~~~~~~

Tile coordinates run from column 0 at the left edge to column 126 at the
right, and from row 0 at the top to row 95 at the bottom. The hard blocks sit
in a few rows only.

.. list-table:: Hard block rows of the LFE5U-85F
   :header-rows: 1

   * - Block
     - Rows
     - Sites per row
     - Left of column 66
     - Right of column 66
   * - MULT18X18D
     - 10, 34, 58
     - 52
     - 28 (columns 4 to 63)
     - 24 (columns 69 to 119)
   * - DP16KD
     - 22, 46, 70, 82
     - 52
     - 28 (columns 4 to 64)
     - 24 (columns 69 to 120)

The lower half of the device therefore has one multiplier row, 52 sites in
all. The plan gives each station 24 multipliers (8 in the upconverter, 6 in
the FM unit, 6 in the combiner and 4 in the rate tracker) and the sideband
generator 24. The synthesized design uses fewer, as the table shows, and the
regions are sized for the plan so that the units can still grow.

.. list-table:: Hard blocks of the synthesized exciter_top, RTL of ee3bd4b (run record 2026-12-22-handoff-docs)
   :header-rows: 1

   * - Unit
     - MULT18X18D
     - DP16KD
   * - Upconverter, each of four
     - 8
     - 2
   * - FM composite and modulator, each of four
     - 5
     - 3
   * - Combiner, each of four
     - 2
     - 0
   * - Rate tracker and delay line, each of four
     - 4
     - 2
   * - Sideband generator
     - 14
     - 32
   * - Stream scheduler and carrier buffer
     - 0
     - 28
   * - Ethernet ports
     - 0
     - 12
   * - Capture buffer
     - 0
     - 24
   * - Register bridge
     - 0
     - 1
   * - Configuration mirror
     - 0
     - 1
   * - Total
     - 90 of 156
     - 126 of 208

Regions
~~~~~~~

The DAC banks set the four corners. DAC 0 leaves bank 7 at rows 11 to 35 on
the left edge and DAC 1 leaves bank 6 at rows 56 to 92. On the right edge
DAC 2 uses rows 11 to 29 of bank 2 and DAC 3 rows 56 to 92 of bank 3. The
RGMII pins of the main port are in bank 7 at rows 38 to 44, those of the
backup port in bank 2 at the same rows. The SRAM runs along the top edge,
with its controls on the left edge in bank 7 at rows 11 to 20.

The table follows the order of the pre-place script. A hard block goes to
the first region whose cell name prefix it matches, so the centre regions of
stations 1 and 3 come before their output regions. The last two columns give
the cells that the script constrains against the sites in the region, as it
printed them for the release 1.1 RTL (release run of 726cedc, the RTL of
654c6cd). Only the scheduler's row changed since release 1.0, from 28 to 36
EBR with the subcarrier's slot buffer. The sideband region overlaps both
centre regions on row 34, so its 28 multiplier sites include their 24.

.. list-table:: Placement regions (columns and rows inclusive, run record 2026-12-24-release-1.1)
   :header-rows: 1

   * - Region
     - Hard blocks of
     - Columns
     - Rows
     - MULT18X18D
     - DP16KD
   * - ``station1_centre``
     - station 1: combiner, rate tracker and delay line
     - 40 to 63
     - 20 to 46
     - 6 of 12
     - 2 of 22
   * - ``station3_centre``
     - station 3: combiner, rate tracker and delay line
     - 69 to 92
     - 20 to 46
     - 6 of 12
     - 2 of 22
   * - ``station0``
     - station 0: upconverter, FM, combiner, rate tracker and delay line
     - 2 to 30
     - 2 to 44
     - 19 of 24
     - 7 of 12
   * - ``station2``
     - station 2: upconverter, FM, combiner, rate tracker and delay line
     - 95 to 124
     - 2 to 44
     - 19 of 24
     - 7 of 12
   * - ``station1_output``
     - station 1: upconverter and FM
     - 2 to 63
     - 50 to 93
     - 13 of 28
     - 5 of 54
   * - ``station3_output``
     - station 3: upconverter and FM
     - 69 to 124
     - 50 to 93
     - 13 of 24
     - 5 of 48
   * - ``sideband``
     - sideband generator
     - 31 to 94
     - 20 to 50
     - 14 of 28
     - 32 of 56
   * - ``receive_main``
     - receive FIFO of the main port
     - 22 to 40
     - 40 to 56
     - 0 of 0
     - 4 of 9
   * - ``receive_backup``
     - receive FIFO of the backup port
     - 87 to 104
     - 40 to 56
     - 0 of 0
     - 4 of 8
   * - ``mac_main``
     - transmit FIFO of the main port
     - 2 to 30
     - 30 to 56
     - 0 of 12
     - 2 of 12
   * - ``mac_backup``
     - transmit FIFO of the backup port
     - 95 to 124
     - 30 to 56
     - 0 of 12
     - 2 of 12
   * - ``scheduler``
     - audio buffers and carrier banks
     - 31 to 94
     - 44 to 72
     - 0 of 28
     - 36 of 56
   * - ``capture``
     - capture buffer
     - 31 to 104
     - 66 to 86
     - 0 of 0
     - 24 of 64
   * - ``bridge``
     - reply cache of the register bridge
     - 58 to 75
     - 40 to 52
     - 0 of 0
     - 1 of 8

The configuration mirror's EBR is the only hard block without a region.

Stations 0 and 2 have room for the 24 multipliers of the plan in the 24
sites that rows 10 and 34 offer in each outer column band. Stations 1 and 3
keep only their upconverter and FM multipliers on row 58 (14 each in the
plan, 13 synthesized), and their combiner, rate tracker and delay line (10
each in the plan, 6 synthesized) sit on row 34 next to the centre, where the
sideband generator's samples arrive. The sideband generator takes its 14
multipliers from what the centre regions leave of row 34 between columns 31
and 94. The centre regions reach rows 22 and 46 for the two EBR of each
tracker.

The sideband generator keeps off rows 2 to 19. With the delay path and the
control unit in, the static placement left the top centre congested: the
router's congestion map of the full design showed the overused wires between
columns 48 and 71 and rows 8 to 31, most of them on nets of the Ethernet
router, the register bridge and the carrier buffer, which meet the SRAM
controller near the top edge there (run record
``runs/2026-12-21-pnr-congestion.md``).

EBR follows the same split. The sideband generator's buffers take rows 22 and
46 between the outer bands, and each station's own EBR stay in its regions.
The scheduler's 36 EBR (28 before the subcarrier) sit on rows 46 and 70 of the centre band, and the
capture buffer's 24 on rows 70 and 82, where the two regions share row 70
with the lower stations. The capture region reaches column 104, because on
seed 1 one of its EBR was placed at column 96, outside a region that ended at
column 94, once the scheduler had taken its share of row 70. The carrier buffer reads all 20 banks at once and
ORs their outputs, so its banks must stay together. Left free, they were
spread from column 4 to column 116 over rows 22, 46 and 70, and the two
halves of one audio buffer lay 56 columns apart (run record
``runs/2026-12-21-pnr-four-seeds.md``). With these two regions alone, the register
bridge followed the capture buffer down to rows 67 to 85 and the bottom centre
became the most used part of the device, so the bridge's reply cache is held
on row 46 next to the Ethernet router, where the bridge sat before. The
receive FIFOs of both ports are read by the router within the bridge's
``clk_sys`` cycle, so their EBR take the inner end of row 46 instead of the
outer one. The logic of the sideband generator, the SRAM controller and the
scheduler is not constrained. The SRAM data and
address pins are on the top edge and the scheduler sits between the MACs and the sideband
generator, which is where the placer puts them when the neighbours are fixed.

The time base is not constrained either, and its start flag reaches every
station. As one flip-flop at X88/Y77 it needed 5.96 ns of routing to the FM
unit of station 0 and set the ``clk_bb`` limit of 63.39 MHz (run record
2026-12-21-pnr-final). Each consumer group now has its own copy of the flag,
which the placer can put beside its loads (see Start distribution under
Station time base). That RTL has not been placed and routed yet (run record
2026-12-22-time-start-copies).

Two small logic regions hold related-clock transfers whose window is
shorter than a route across the device (clock-domain crossings, related
clocks). Each takes only flip-flops, matched by their register names,
because synthesis names many unrelated LUTs after a block's nets. The
``phase`` region (columns 60 to 67, rows 78 to 85) holds ``bb_toggle``,
``mark`` and ``restart_toggle`` and the three falling-edge samples of each
phase block, 10 flip-flops, so that the ``clk_bb`` flops sit beside the
falling-edge ``sclk_l`` samples, which have 2.03 ns. The ``startup_left``
region (columns 2 to 13, rows 42 to 57) holds the 6 registers of the left
start-up sequencer beside its CLKDIVF, midway along the left DAC ODDRX2F,
whose reset has 6.10 ns. On seed 1 of 7a53c97, without these regions, the
crossing check found 2.08 ns from ``bb_toggle`` 27 tiles away and 5.74 ns
from the divider reset at X48/Y80 to the ODDRX2F at X0/Y11 (run record
2026-12-26-crossing-windows).

The pre-place script locks each of these 16 flip-flops to flip-flop 0 of
slice A in a tile of its own, taken from the centre of its region outwards,
and a flip-flop whose D input comes from a LUT takes that LUT into LUT 0 of
the same slice. Two flip-flops in the slices of one tile failed nextpnr's
validity test when their clock or set/reset nets differed. The placer treats
locked cells as fixed. Constrained to the regions instead, the same
flip-flops stalled the static placer's strict legalisation on some seeds,
because it legalises LUT and flip-flop pairs before single flip-flops, a
single flip-flop may not take a site from a pair, and its search for a site
has no bound (run record 2026-12-26-logic-region-stall, read in the upstream
source of a later nextpnr). In the release run of d46d022 all four seeds left
the legalisation at once and the tightest related endpoint was ``clk_bb``
into the falling ``sclk_l`` edge at 1.01 to 1.07 ns against a bound of
1.53 ns (run record 2026-12-28-release-d46d022). No check reads the locked
sites after routing.

Checks
~~~~~~

Apart from the 16 locked flip-flops and their LUTs, the pre-place script
constrains MULT18X18D and DP16KD cells only, never logic, I/O or clock cells. It prints the number of cells that it constrains in each region and
stops nextpnr with an error if a region would get more multipliers or EBR than
it has sites, or if a region that must hold multipliers or EBR matches no
such cell at all. After routing, ``make check-floorplan`` reads the routed netlist
of every seed with a routed design and fails if any constrained cell lies
outside its region, or if the committed seed has no routed design.

The placer does not hold the constraint by itself. On seed 4 of the release
run of 5c2fb4e two EBR lay one column outside their regions (the rate tracker
ROM of station 3 at column 93, one receive FIFO EBR of the backup port at
column 84), and on seed 3 of afa36ee three EBR lay one to five columns outside
(run records 2026-12-22-release and 2026-12-22-pnr-closure). The static
placer's own legaliser keeps every hard block in its region. The
simulated-annealing refinement that follows it (placer1 of nextpnr 0.11.1)
bounds the bel it picks for the moving cell to that cell's region, but when
the bel holds another cell of the same type, it swaps that cell into the
moving cell's old bel without testing the other cell's region. Every EBR that
was found outside sat on a site of another region that overlaps its own (the
sideband, scheduler and receive FIFO regions share EBR sites with the station
centre regions), and the design has one unconstrained EBR (the configuration
mirror), which can make the same swap. The cause was read from the placer's
source and matched against the three misplaced cells, not traced inside a run.

The flow therefore runs ``constraints/region_repair.py`` as nextpnr's
pre-route script. It moves each constrained hard block that lies outside its
region to the nearest free bel of its type inside. Where overlapping regions
have filled every bel of the region, the cell trades bels with an occupant
that may stand where the cell stands, or an occupant first moves to a free bel
of its own region. Every move is printed, and nextpnr stops when none of these
works or when a constrained cell is still outside after the pass. On seed 3
of the first release run with the script, the region of the rate tracker ROM
of station 3 had no free EBR, and the first version of the script, which only
knew free bels, stopped the seed (run record 2026-12-22-release-head). Only
the few swapped cells move, by a few columns, and routing and timing then
start from the repaired placement. The flow self-test pushes the demo's FIFO
RAM out of a one-region floorplan before routing, and the floorplan check
fails on it, and passes once the repair has run on the same placement. A third
variant gives the displaced RAM a region box with no EBR site, and the repair
must stop the run with its "no bel of the region can be freed" error. The
trade and the move of an occupant to its own region are not in the self-test,
whose demo has a single RAM; the trade ran on seed 3 of the release run of
6a70c4e (run record 2026-12-22-release-head). Logic cells are left free on
purpose. With the two Ethernet register blocks held in logic regions, the
static placer did not finish its strict legalisation in 20 minutes (run record
2026-12-22-pnr-closure). It also prints the multiplier and EBR sites used in each row.

Results
~~~~~~~

On seed 1 of the first floorplan, before the delay path and the control
unit were in, every one of the 138 constrained hard blocks stayed inside its
region, and row 58 held only the 26 upconverter and FM multipliers of stations
1 and 3. Without the floorplan the same seed put 14 sideband multipliers on
row 58. ``clk_bb`` reached 66.14 MHz against 65.71 MHz without it, and
``clk_sys`` failed at 86.66 MHz against 88.37 MHz, so one seed shows no timing
gain either way (run record 2026-12-21-top-floorplan).

The flow now passes the script to nextpnr for every seed. On the RTL of
2b1b339, with every unit in, seeds 1 and 2 met every clock and the floorplan
check of seed 1 found every constrained cell inside its region, the capture
buffer's 24 EBR among them (run record 2026-12-21-pnr-final). The regions of
the table were not changed since that run.

In the release run of 9b14ccb the region repair moved none of the 215
constrained hard blocks on any of the four seeds, and the floorplan check
passed 15 of 15 on each of them. The placement of the committed seed 4 is
shown in run record 2026-12-22-release-head. The release run of 1c95cd4,
with the same RTL, placed every seed the same (run record 2026-12-23-release).

The subcarrier adds 8 EBR to the scheduler and no multiplier. The
scheduler's region had 56 EBR sites for 28 EBR, so it holds the 36 without
growing, and the regions were not changed for it. On c427f67 the region repair moved none of the 223
constrained hard blocks on any seed, and the floorplan check passed 15 of 15
on each, the scheduler's region holding its 36 EBR (run record
2026-12-23-pnr-subcarrier). In the release run of 654c6cd the region repair
again moved none on any seed (run record 2026-12-23-release-1.1).

# Floorplan regions for nextpnr-ecp5 --pre-place
# ctx is provided by nextpnr. Each region takes the multipliers and EBR whose
# cell names start with one of its prefixes, and the first matching region
# wins. Logic cells are left free. With the logic of every station in its
# region as well, the static placer of nextpnr 0.11.1 did not finish its
# legalisation in 25 minutes, because its global placement does not see the
# regions. Only the few flip-flops of the logic regions below are held, and
# they are locked to sites, since constrained to a region they stalled the
# same legalisation on some seeds (run 2026-12-26-logic-region-stall).

import re

REGIONS = [
    # name, columns, rows, prefixes
    ("station1_centre", (40, 63), (20, 46), ["g_station[1].u_comb.", "u_delay.g_station[1]."]),
    ("station3_centre", (69, 92), (20, 46), ["g_station[3].u_comb.", "u_delay.g_station[3]."]),
    ("station0", (2, 30), (2, 44), ["g_station[0].", "u_delay.g_station[0]."]),
    ("station2", (95, 124), (2, 44), ["g_station[2].", "u_delay.g_station[2]."]),
    ("station1_output", (2, 63), (50, 93), ["g_station[1]."]),
    ("station3_output", (69, 124), (50, 93), ["g_station[3]."]),
    # The sideband generator keeps off the top rows, where the Ethernet
    # router, the register bridge and the SRAM controller meet
    ("sideband", (31, 94), (20, 50), ["u_sideband."]),
    # The receive FIFOs are read through the register bridge and the router
    # in one clk_sys cycle, so their EBR sit on the inner end of row 46
    ("receive_main", (22, 40), (40, 56), ["u_net.u_core.u_main.u_rx_fifo."]),
    ("receive_backup", (87, 104), (40, 56), ["u_net.u_core.u_backup.u_rx_fifo."]),
    ("mac_main", (2, 30), (30, 56), ["u_net.u_core.u_main."]),
    ("mac_backup", (95, 124), (30, 56), ["u_net.u_core.u_backup."]),
    # The carrier banks are read as the OR of all 20 outputs, so they are kept
    # together below the sideband generator instead of anywhere on the device
    ("scheduler", (31, 94), (44, 72), ["u_scheduler."]),
    # The scheduler region takes part of row 70 as well, so the capture
    # buffer reaches column 104 to find its 24 sites
    ("capture", (31, 104), (66, 86), ["u_control.u_capture."]),
    # The bridge's reply cache holds the bridge next to the Ethernet router.
    # Left free, it followed the capture buffer down to rows 67 to 85.
    ("bridge", (58, 75), (40, 52), ["u_bridge."]),
]

# Related-clock transfers held to a window shorter than a route across the
# device, with the named flip-flops locked to sites in the region
# Only flip-flops are matched by their register names, because synthesis names
# many unrelated LUTs after a block's nets (the prefix u_phase_l. took 1,010
# cells, which no 8 x 8 region can legalise, in the release run of 360bdc3).
LOGIC_REGIONS = [
    # clk_bb flops and the falling-edge sclk samples of both phase blocks,
    # 2.03 ns on the left (crossing check of the seeds of 7a53c97: 2.08 ns
    # from bb_toggle 27 tiles away on seed 1)
    ("phase", (60, 67), (78, 85),
     r"^(bb_toggle|u_phase_[lr]\.(mark|restart_toggle|toggle_fall|mark_fall|restart_fall))_TRELLIS_FF_Q(_\d+)?$"),
    # Left start-up sequencer registers beside its CLKDIVF, midway along the
    # left DAC ODDRX2F, whose reset has 6.10 ns (5.74 ns from X48/Y80 on seed 1)
    ("startup_left", (2, 13), (42, 57), r"^u_startup_l\.[a-z_]+_TRELLIS_FF_Q(_\d+)?$"),
]

HARD = ("MULT18X18D", "DP16KD")
MUST_HOLD_MULTIPLIERS = {"station0", "station2", "station1_output", "station3_output", "sideband"}
MUST_HOLD_RAMS = {"receive_main", "receive_backup", "mac_main", "mac_backup", "scheduler", "capture", "bridge"}

# Count the sites inside each region
sites = {name: {kind: 0 for kind in HARD} for name, *_ in REGIONS}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in HARD:
        continue
    location = ctx.getBelLocation(bel)
    for name, (x0, x1), (y0, y1), _ in REGIONS:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[name][kind] += 1

for name, (x0, x1), (y0, y1), _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Constrain each hard block to the first region that names it
# REGION_OF keeps each constrained cell's region for the pre-route step
# (constraints/region_repair.py), which runs in the same interpreter.
taken = {name: {kind: 0 for kind in HARD} for name, *_ in REGIONS}
REGION_OF = {}
for cell_name, cell in ctx.cells:
    if cell.type not in HARD:
        continue
    for name, columns, rows, prefixes in REGIONS:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            taken[name][cell.type] += 1
            REGION_OF[cell_name] = (name, columns, rows)
            break

# Report and refuse a region that cannot hold its cells
problems = []
for name, (x0, x1), (y0, y1), _ in REGIONS:
    counts = taken[name]
    print("floorplan: %-16s columns %3d-%3d rows %2d-%2d: %2d of %2d MULT18X18D, %2d of %2d DP16KD" % (
        name, x0, x1, y0, y1, counts["MULT18X18D"], sites[name]["MULT18X18D"],
        counts["DP16KD"], sites[name]["DP16KD"]))
    for kind in HARD:
        if counts[kind] > sites[name][kind]:
            problems.append("%s needs %d %s and has %d sites" % (name, counts[kind], kind, sites[name][kind]))
    if name in MUST_HOLD_MULTIPLIERS and counts["MULT18X18D"] == 0:
        problems.append("%s matched no MULT18X18D cell, so the cell names have changed" % name)
    if name in MUST_HOLD_RAMS and counts["DP16KD"] == 0:
        problems.append("%s matched no DP16KD cell, so the cell names have changed" % name)

# Lock the named flip-flops of the logic regions to slice A of one tile each,
# from the region's centre tile outwards
# Two flip-flops in the slices of one tile failed nextpnr's validity test when
# their clock or set/reset nets differed, so each takes a tile of its own. A
# flip-flop whose DI comes from a LUT takes that LUT into K0 of the same slice.
def free_sites(x0, x1, y0, y1):
    cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
    tiles = sorted(((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)),
                   key=lambda t: (abs(t[0] - cx) + abs(t[1] - cy), t))
    by_name = {}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            by_name[str(bel)] = bel
    for x, y in tiles:
        ff = by_name.get("X%d/Y%d/SLICEA.FF0" % (x, y))
        lut = by_name.get("X%d/Y%d/SLICEA.K0" % (x, y))
        if ff is not None and lut is not None and ctx.checkBelAvail(ff) and ctx.checkBelAvail(lut):
            yield ff, lut


for name, (x0, x1), (y0, y1), pattern in LOGIC_REGIONS:
    matched = []
    for cell_name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and re.match(pattern, cell_name):
            matched.append(cell_name)
    matched.sort()
    if not matched:
        problems.append("%s matched no flip-flop, so the register names have changed" % name)
    sites_left = free_sites(x0, x1, y0, y1)
    for cell_name in matched:
        cell = ctx.cells[cell_name]
        site = next(sites_left, None)
        if site is None:
            problems.append("%s has no free tile left for %s" % (name, cell_name))
            break
        ff_bel, lut_bel = site
        driver = None
        for port_name, port in cell.ports:
            if port_name == "DI" and port.net is not None and port.net.driver.cell is not None:
                driver = port.net.driver.cell
        if driver is not None and driver.type != "TRELLIS_COMB":
            problems.append("%s: DI driven by %s of type %s" % (cell_name, driver.name, driver.type))
            continue
        ctx.bindBel(ff_bel, cell, STRENGTH_USER)
        if driver is not None:
            ctx.bindBel(lut_bel, driver, STRENGTH_USER)
            print("floorplan: %s locks %s at %s and %s at %s" % (name, cell_name, ff_bel, driver.name, lut_bel))
        else:
            print("floorplan: %s locks %s at %s" % (name, cell_name, ff_bel))
        for bel in (ff_bel, lut_bel):
            if not ctx.isBelLocationValid(bel, False):
                problems.append("%s: %s not valid after locking" % (cell_name, bel))

if problems:
    for problem in problems:
        print("floorplan: FAIL " + problem)
    raise RuntimeError("floorplan refused: " + "; ".join(problems))
print("floorplan: %d regions set" % (len(REGIONS) + len(LOGIC_REGIONS)))

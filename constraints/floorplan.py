# Floorplan regions for nextpnr-ecp5 --pre-place
# ctx is provided by nextpnr. Each region lists the cell name prefixes that it
# holds and whether it takes every cell of them or only the hard blocks.

REGIONS = [
    # name, columns, rows, prefixes, cells taken
    ("station1_centre", (40, 63), (26, 44), ["g_station[1].u_comb.", "g_station[1].u_rate."], "all"),
    ("station3_centre", (69, 92), (26, 44), ["g_station[3].u_comb.", "g_station[3].u_rate."], "all"),
    ("station0", (2, 30), (2, 44), ["g_station[0]."], "all"),
    ("station2", (95, 124), (2, 44), ["g_station[2]."], "all"),
    ("station1_output", (2, 63), (50, 93), ["g_station[1]."], "all"),
    ("station3_output", (69, 124), (50, 93), ["g_station[3]."], "all"),
    ("sideband", (31, 94), (2, 50), ["u_sideband."], "hard"),
    ("mac_main", (2, 30), (30, 56), ["u_net.u_core.u_main.", "u_net.u_main_"], "all"),
    ("mac_backup", (95, 124), (30, 56), ["u_net.u_core.u_backup.", "u_net.u_backup_"], "all"),
]

HARD = {"MULT18X18D", "DP16KD"}
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
MUST_HOLD_MULTIPLIERS = {"station0", "station2", "station1_output", "station3_output", "sideband"}

# Count the hard block sites inside each region
sites = {name: {kind: 0 for kind in HARD} for name, *_ in REGIONS}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in HARD:
        continue
    location = ctx.getBelLocation(bel)
    for name, (x0, x1), (y0, y1), *_ in REGIONS:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[name][kind] += 1

for name, (x0, x1), (y0, y1), *_ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Give each cell to the first region whose prefix it carries
taken = {name: {"logic": 0, "MULT18X18D": 0, "DP16KD": 0} for name, *_ in REGIONS}
for cell_name, cell in ctx.cells:
    kind = cell.type
    if kind not in HARD and kind not in LOGIC:
        continue
    for name, _, _, prefixes, scope in REGIONS:
        if not any(cell_name.startswith(prefix) for prefix in prefixes):
            continue
        if kind in LOGIC and scope != "all":
            break
        ctx.constrainCellToRegion(cell_name, name)
        taken[name]["logic" if kind in LOGIC else kind] += 1
        break

# Report and refuse a region that cannot hold its cells
problems = []
for name, (x0, x1), (y0, y1), *_ in REGIONS:
    counts = taken[name]
    print("floorplan: %-16s columns %3d-%3d rows %2d-%2d: %5d logic, %2d of %2d MULT18X18D, %2d of %2d DP16KD" % (
        name, x0, x1, y0, y1, counts["logic"], counts["MULT18X18D"], sites[name]["MULT18X18D"],
        counts["DP16KD"], sites[name]["DP16KD"]))
    for kind in HARD:
        if counts[kind] > sites[name][kind]:
            problems.append("%s needs %d %s and has %d sites" % (name, counts[kind], kind, sites[name][kind]))
    if name in MUST_HOLD_MULTIPLIERS and counts["MULT18X18D"] == 0:
        problems.append("%s matched no MULT18X18D cell, so the cell names have changed" % name)

if problems:
    for problem in problems:
        print("floorplan: FAIL " + problem)
    raise RuntimeError("floorplan refused: " + "; ".join(problems))
print("floorplan: %d regions set" % len(REGIONS))

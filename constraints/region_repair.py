# Return hard blocks that the placer left outside their floorplan regions
# Run by nextpnr-ecp5 --pre-route after constraints/floorplan.py ran as
# --pre-place in the same interpreter, whose REGION_OF table names the region
# of every constrained multiplier and EBR.
#
# Why: the static placer legalises each hard block inside its region, and the
# simulated-annealing refinement that follows (placer1 of nextpnr 0.11.1)
# bounds the bel it picks for the moving cell to that cell's region, but when
# the picked bel holds another cell of the same type it swaps that cell into
# the moving cell's old bel without testing the other cell's region. Regions
# that overlap, or an unconstrained EBR, can so push a constrained EBR out of
# its region (seed 3 of run 2026-12-22-pnr-closure: three EBR one to five
# columns outside). Each such cell goes to the nearest free bel of its type in
# its region. When the region has none, because overlapping regions filled
# it, the cell trades bels with an occupant that may stand where the cell
# stands now, or else an occupant moves to a free bel of its own region first.
# The run stops when none of these works, and a final pass refuses any
# constrained cell still outside.
HARD_TYPES = ("MULT18X18D", "DP16KD")

if "REGION_OF" not in globals():
    raise RuntimeError("region repair: no REGION_OF table; run constraints/floorplan.py as --pre-place")


def repair_inside(box, x, y):
    (x0, x1), (y0, y1) = box
    return x0 <= x <= x1 and y0 <= y <= y1


def repair_location(bel):
    location = ctx.getBelLocation(bel)
    return location.x, location.y


def repair_distance(bel, x, y):
    bel_x, bel_y = repair_location(bel)
    return abs(bel_x - x) + abs(bel_y - y), bel


def repair_place(cell, bel):
    strength = cell.belStrength
    ctx.unbindBel(cell.bel)
    ctx.bindBel(bel, cell, strength)


# List the sites of each hard block type
repair_sites = {kind: [] for kind in HARD_TYPES}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in repair_sites:
        repair_sites[kind].append(bel)

moved = 0
for cell_name, cell in ctx.cells:
    if cell_name not in REGION_OF:
        continue
    region, columns, rows = REGION_OF[cell_name]
    box = (columns, rows)
    if not cell.bel:
        raise RuntimeError("region repair: %s has no bel after placement" % cell_name)
    x, y = repair_location(cell.bel)
    if repair_inside(box, x, y):
        continue
    old_bel = cell.bel
    inside = [bel for bel in repair_sites[cell.type] if repair_inside(box, *repair_location(bel))]

    # Take the nearest free bel of the region
    free = [bel for bel in inside if ctx.checkBelAvail(bel)]
    if free:
        target = min(free, key=lambda bel: repair_distance(bel, x, y))
        repair_place(cell, target)
        moved += 1
        print("region repair: moved %s from %s to %s, inside %s" % (cell_name, old_bel, target, region))
        continue

    # Trade bels with an occupant that may stand on the old bel
    traders = []
    for bel in inside:
        occupant = ctx.getBoundBelCell(bel)
        if occupant is None:
            continue
        if occupant.name not in REGION_OF or repair_inside(REGION_OF[occupant.name][1:], x, y):
            traders.append(bel)
    if traders:
        target = min(traders, key=lambda bel: repair_distance(bel, x, y))
        occupant = ctx.getBoundBelCell(target)
        occupant_strength = occupant.belStrength
        strength = cell.belStrength
        ctx.unbindBel(target)
        ctx.unbindBel(old_bel)
        ctx.bindBel(target, cell, strength)
        ctx.bindBel(old_bel, occupant, occupant_strength)
        moved += 1
        print("region repair: traded %s at %s with %s at %s, inside %s" % (
            cell_name, old_bel, occupant.name, target, region))
        continue

    # Move an occupant to a free bel of its own region, then take its bel
    best = None
    for bel in inside:
        occupant = ctx.getBoundBelCell(bel)
        if occupant is None or occupant.name not in REGION_OF:
            continue
        occupant_box = REGION_OF[occupant.name][1:]
        for spare in repair_sites[cell.type]:
            if ctx.checkBelAvail(spare) and repair_inside(occupant_box, *repair_location(spare)):
                cost = repair_distance(bel, x, y)[0] + repair_distance(spare, *repair_location(bel))[0]
                if best is None or (cost, bel, spare) < best:
                    best = (cost, bel, spare)
    if best is None:
        raise RuntimeError("region repair: %s at %s is outside %s, and no bel of the region can be freed" % (
            cell_name, old_bel, region))
    _, target, spare = best
    occupant = ctx.getBoundBelCell(target)
    repair_place(occupant, spare)
    repair_place(cell, target)
    moved += 1
    print("region repair: moved %s from %s to %s, then %s from %s to %s, inside %s" % (
        occupant.name, target, spare, cell_name, old_bel, target, region))

# Refuse any constrained cell still outside
outside = []
for cell_name, cell in ctx.cells:
    if cell_name in REGION_OF and not repair_inside(REGION_OF[cell_name][1:], *repair_location(cell.bel)):
        outside.append("%s at %s" % (cell_name, cell.bel))
if outside:
    raise RuntimeError("region repair: still outside their regions: " + ", ".join(outside))
print("region repair: %d of %d constrained hard blocks moved into their regions" % (moved, len(REGION_OF)))

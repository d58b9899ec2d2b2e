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
# columns outside). This step moves each such cell to the nearest free bel of
# its type inside its region, and stops the run when there is none, so the
# router never starts from a placement that breaks the floorplan.
HARD_TYPES = ("MULT18X18D", "DP16KD")

if "REGION_OF" not in globals():
    raise RuntimeError("region repair: no REGION_OF table; run constraints/floorplan.py as --pre-place")

free_sites = {kind: [] for kind in HARD_TYPES}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in free_sites and ctx.checkBelAvail(bel):
        location = ctx.getBelLocation(bel)
        free_sites[kind].append((bel, location.x, location.y))

moved = 0
for cell_name, cell in ctx.cells:
    if cell_name not in REGION_OF:
        continue
    region, (x0, x1), (y0, y1) = REGION_OF[cell_name]
    if not cell.bel:
        raise RuntimeError("region repair: %s has no bel after placement" % cell_name)
    location = ctx.getBelLocation(cell.bel)
    if x0 <= location.x <= x1 and y0 <= location.y <= y1:
        continue
    candidates = [site for site in free_sites[cell.type]
                  if x0 <= site[1] <= x1 and y0 <= site[2] <= y1]
    if not candidates:
        raise RuntimeError("region repair: %s at %s is outside %s, which has no free %s" % (
            cell_name, cell.bel, region, cell.type))
    target = min(candidates, key=lambda site: (abs(site[1] - location.x) + abs(site[2] - location.y), site[0]))
    old_bel = cell.bel
    strength = cell.belStrength
    ctx.unbindBel(old_bel)
    ctx.bindBel(target[0], cell, strength)
    free_sites[cell.type].remove(target)
    location = ctx.getBelLocation(old_bel)
    free_sites[cell.type].append((old_bel, location.x, location.y))
    moved += 1
    print("region repair: moved %s from %s to %s, inside %s" % (cell_name, old_bel, target[0], region))

print("region repair: %d of %d constrained hard blocks moved into their regions" % (moved, len(REGION_OF)))

# Flow self-test input: push every constrained hard block out of its region
# Run as nextpnr-ecp5 --pre-route after a floorplan script (a copy of
# constraints/floorplan.py with the demo's regions) ran as --pre-place. Each
# cell in REGION_OF moves to the free bel of its type that lies outside its
# region with the lowest column, then row, so that the floorplan check has a
# known bad placement to find.
for cell_name, cell in ctx.cells:
    if cell_name not in REGION_OF:
        continue
    region, (x0, x1), (y0, y1) = REGION_OF[cell_name]
    outside = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != cell.type or not ctx.checkBelAvail(bel):
            continue
        location = ctx.getBelLocation(bel)
        if not (x0 <= location.x <= x1 and y0 <= location.y <= y1):
            outside.append((location.x, location.y, bel))
    if not outside:
        raise RuntimeError("displace: no free %s outside %s" % (cell.type, region))
    target = min(outside)[2]
    old_bel = cell.bel
    ctx.unbindBel(old_bel)
    ctx.bindBel(target, cell, STRENGTH_WEAK)
    print("displace: moved %s from %s to %s, outside %s" % (cell_name, old_bel, target, region))

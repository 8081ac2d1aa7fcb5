# ==============================================================================
# pin_touches.py
# Nets whose wires touch a pin away from its access
# ==============================================================================
#
# The router, run again on a routed block, finds the pins of each routed net
# by the wire ends and vias that touch them, and then wants an access point
# of that pin inside the same routing window. A scan flop's SE and D pins
# are two M1 ends joined by M2 inside the cell, with access points on one end
# only in some placements. A wire that lands on the other end, in another
# window of the first pass, stops the router with DRT-1231. The nets listed
# here lose their wires before the ECO route and are routed afresh.

import bisect
import os
import sys

import odb
from openroad import Design, Tech

WINDOW = 7          # gcells a side of the router's first-pass windows
MIN_DISTANCE = 0.5  # um between the touch and the pin's access point

database, listing = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDefUnits()

grid = block.getGCellGrid()
grid_x = grid.getGridX()
grid_y = grid.getGridY()


def window(x, y):
    return ((bisect.bisect_right(grid_x, x) - 1) // WINDOW,
            (bisect.bisect_right(grid_y, y) - 1) // WINDOW)


def placed(inst, x, y):
    origin_x, origin_y = inst.getLocation()
    orient = inst.getOrient()
    master = inst.getMaster()
    if orient in ("MY", "R180"):
        x = master.getWidth() - x
    if orient in ("MX", "R180"):
        y = master.getHeight() - y
    return origin_x + x, origin_y + y


# Pin shapes by layer, in block coordinates
def pin_shapes(iterm):
    inst = iterm.getInst()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None:
                continue
            x0, y0 = placed(inst, box.xMin(), box.yMin())
            x1, y1 = placed(inst, box.xMax(), box.yMax())
            shapes.append((layer.getName(), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes


# Wire ends and via landings by layer
def wire_points(wire):
    points = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            points.append((layer, x, y))
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA) and points:
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            x, y = points[-1][1:]
            points.append((via.getBottomLayer().getName(), x, y))
            points.append((via.getTopLayer().getName(), x, y))
    return points


listed = {}
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    iterms = []
    for iterm in net.getITerms():
        shapes = pin_shapes(iterm)
        if not iterm.getInst().getMaster().isBlock() and any(s[0] == "M2" for s in shapes):
            iterms.append((iterm, shapes))
    if not iterms:
        continue

    points = wire_points(wire)
    for iterm, shapes in iterms:
        inst = iterm.getInst()
        access = [placed(inst, *point.getPoint()[:2]) for point in iterm.getPrefAccessPoints()]
        if not access:
            continue
        windows = {window(x, y) for x, y in access}
        for layer, x, y in points:
            touching = any(s[0] == layer and s[1] <= x <= s[3] and s[2] <= y <= s[4] for s in shapes)
            if not touching or window(x, y) in windows:
                continue
            distance = min(abs(x - ax) + abs(y - ay) for ax, ay in access)
            if distance > MIN_DISTANCE * dbu:
                listed[net.getName()] = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                break

os.makedirs(os.path.dirname(listing) or ".", exist_ok=True)
with open(listing, "w") as handle:
    for name in sorted(listed):
        handle.write(f"{name} {listed[name]}\n")
print(f"Nets touching a pin away from its access: {len(listed)}")

# Nets whose stored wiring ends on a gcell line inside one of the net's own pins
#
# The detailed router writes its wires split at gcell lines. When a later run
# of the router (the ECO's) reads them back, a worker whose box ends on such
# a line takes the pin in through the wire's end point, but keeps only the
# pin's access points inside its box; with all of them across the line the
# router stops (DRT-1231, "does not have access point"). The four pins that
# stopped run T8 and T9's routing were all of this kind. The ECO's routing
# takes these nets' wires off before it starts.
#
# openroad -python eco_split_nets.py DATABASE OUTPUT
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("eco_split_nets: the database has no gcell grid")
lines_x = set(grid.getGridX())
lines_y = set(grid.getGridY())
if not lines_x or not lines_y:
    sys.exit("eco_split_nets: empty gcell grid")

pin_cache = {}


def pin_shapes(iterm):
    key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
    if key not in pin_cache:
        shapes = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pin_cache[key] = shapes
    return pin_cache[key]


def line_points(wire):
    points = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if x in lines_x or y in lines_y:
                points.append((layer, x, y))
        elif operation == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            layer = via.getTopLayer().getName() if layer == bottom else bottom
        operation = decoder.next()
    return points


def pin_hit(net, points):
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        for layer, x0, y0, x1, y1 in pin_shapes(iterm):
            low = odb.Point(x0, y0)
            high = odb.Point(x1, y1)
            transform.apply(low)
            transform.apply(high)
            left, right = sorted((low.x(), high.x()))
            bottom, top = sorted((low.y(), high.y()))
            for point_layer, x, y in points:
                if point_layer == layer and left <= x <= right and bottom <= y <= top:
                    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} {layer} {x} {y}"
    return None


routed = 0
found = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    points = line_points(wire)
    if points:
        hit = pin_hit(net, points)
        if hit:
            found.append((net.getName(), hit))
if routed == 0:
    sys.exit("eco_split_nets: no routed net in the database")

with open(sys.argv[2], "w") as output:
    for name, hit in found:
        output.write(f"{name} {hit}\n")
print(f"eco_split_nets: {len(found)} of {routed} routed nets end on a gcell line inside a pin of their own")

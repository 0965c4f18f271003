# Router jog patches

import os
import sys

import odb

database, output = sys.argv[1], sys.argv[2]
jog_limit = float(os.environ["OFE_JOG_LENGTH"])
narrow_limit = float(os.environ["OFE_JOG_COLUMN_WIDTH"])
space_margin = float(os.environ["OFE_JOG_SPACE_MARGIN"])

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
jog_length = round(jog_limit * dbu)
narrow_width = round(narrow_limit * dbu)
bucket = 10 * dbu


def net_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                x, y = item.point.x(), item.point.y()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(),
                                   box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            else:
                box = shape.getBox()
                shapes.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def touches(a, b):
    return a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def gap(a, b):
    dx = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    dy = max(0, max(a[2], b[2]) - min(a[4], b[4]))
    return (dx * dx + dy * dy) ** 0.5


# Find the jogs
# The router can leave a wire 5 nm off its track and join it to an on-track via with a 5 nm jog. The steps between
# wire edge and via enclosure passed the router's check in run r14, and one of them stood 0.2099 um from a corner
# across the wire, which the kit's M2.b notch rule flags.
print("jogs: reading", database)
jogs = []
decoder_ops = odb.dbWireDecoder
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    operation = decoder.next()
    while operation != decoder_ops.END_DECODE:
        if operation in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
            previous = None
        elif operation in (decoder_ops.POINT, decoder_ops.POINT_EXT):
            point = decoder.getPoint()
            if previous is not None:
                length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                if 0 < length <= jog_length:
                    jogs.append((net, decoder.getLayer().getName(), tuple(previous[:2]), tuple(point[:2])))
            previous = point
        operation = decoder.next()
print("jogs: found %d jogs of at most %d nm" % (len(jogs), jog_length * 1000 // dbu))

# Size each patch to the narrow shapes around its jog
# Only runs along the layer's direction are patched. In run r14z patches on runs across it, where a via enclosure is
# wider than the wire, left steps at their ends that the M2.b and M3.b rules flagged.
# The patch fills the bounding box of the off-track wire, its via enclosures, the router's own patches and the
# rest of the straight run that they touch.
patches = []
for net, layer, start, end in jogs:
    along_x = start[1] == end[1]
    if along_x != (db.getTech().findLayer(layer).getDirection() == "VERTICAL"):
        print("jogs: skip %s %s at %s: the run is across the layer's direction" % (net.getName(), layer, end))
        continue
    spot = (layer, min(start[0], end[0]) - 1, min(start[1], end[1]) - 1,
            max(start[0], end[0]) + 1, max(start[1], end[1]) + 1)
    narrow = [shape for shape in net_shapes(net) if shape[0] == layer and
              (shape[3] - shape[1] if along_x else shape[4] - shape[2]) <= narrow_width]
    column = [shape for shape in narrow if touches(shape, spot)]
    if not column:
        print("jogs: skip %s %s at %s: no shape around the jog" % (net.getName(), layer, end))
        continue

    # Grow the patch along the whole run, so that no step is left at its ends
    while True:
        patch = (layer, min(s[1] for s in column), min(s[2] for s in column),
                 max(s[3] for s in column), max(s[4] for s in column))
        grown = [shape for shape in narrow if touches(shape, patch)]
        if len(grown) == len(column):
            break
        column = grown
    across = patch[3] - patch[1] if along_x else patch[4] - patch[2]
    if across > narrow_width:
        print("jogs: skip %s %s at %s: shapes around the jog span %.3f um" % (net.getName(), layer, end, across / dbu))
        continue
    if any(other is net and known == patch for other, known, _, _ in patches):
        continue
    patches.append((net, patch, end, column))

# Index other nets' metal near the patches
layers = {patch[0] for _, patch, _, _ in patches}
reach = {name: db.getTech().findLayer(name).getSpacing() + round(space_margin * dbu) for name in layers}
wanted = set()
for _, patch, _, _ in patches:
    extra = reach[patch[0]] + 1
    for gx in range((patch[1] - extra) // bucket, (patch[3] + extra) // bucket + 1):
        for gy in range((patch[2] - extra) // bucket, (patch[4] + extra) // bucket + 1):
            wanted.add((patch[0], gx, gy))
grid = {}


def file_shape(owner, shape):
    for gx in range(shape[1] // bucket, shape[3] // bucket + 1):
        for gy in range(shape[2] // bucket, shape[4] // bucket + 1):
            if (shape[0], gx, gy) in wanted:
                grid.setdefault((shape[0], gx, gy), []).append((owner, shape))


for net in block.getNets():
    for shape in net_shapes(net):
        if shape[0] in layers:
            file_shape(net.getName(), shape)
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() not in layers:
                continue
            file_shape(net.getName(), (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
macros = []
for instance in block.getInsts():
    box = instance.getBBox()
    if instance.getMaster().isBlock():
        macros.append((None, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        continue
    transform = instance.getTransform()
    for pin in instance.getMaster().getMTerms():
        for mpin in pin.getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or layer.getName() not in layers:
                    continue
                rect = odb.Rect(geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
                transform.apply(rect)
                owner = instance.findITerm(pin.getName()).getNet()
                file_shape(owner.getName() if owner else "", (layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(),
                                                              rect.yMax()))
    for geometry in instance.getMaster().getObstructions():
        layer = geometry.getTechLayer()
        if layer is None or layer.getName() not in layers:
            continue
        rect = odb.Rect(geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
        transform.apply(rect)
        file_shape("", (layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

# Add each patch that keeps its spacing
# A patch that would bring another net's metal closer than the layer's spacing plus the margin is left out and listed.
added = 0
for net, patch, anchor, column in patches:
    limit = reach[patch[0]]
    where = "%s %s (%.3f, %.3f)" % (net.getName(), patch[0], anchor[0] / dbu, anchor[1] / dbu)
    near_macro = any(gap(("", *macro[1:]), patch) < 2 * dbu for macro in macros)
    if near_macro:
        print("jogs: skip", where, "beside a macro")
        continue
    crowded = None
    for gx in range((patch[1] - limit) // bucket, (patch[3] + limit) // bucket + 1):
        for gy in range((patch[2] - limit) // bucket, (patch[4] + limit) // bucket + 1):
            for owner, shape in grid.get((patch[0], gx, gy), []):
                if owner == net.getName():
                    continue
                before = min(gap(shape, piece) for piece in column)
                after = gap(shape, patch)
                if after < limit and after < before:
                    crowded = (owner, after / dbu)
    if crowded:
        print("jogs: skip %s, %.3f um from %s" % (where, crowded[1], crowded[0] or "an obstruction"))
        continue
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(db.getTech().findLayer(patch[0]), "ROUTED")
    encoder.addPoint(anchor[0], anchor[1])
    encoder.addRect(patch[1] - anchor[0], patch[2] - anchor[1], patch[3] - anchor[0], patch[4] - anchor[1])
    encoder.end()
    added += 1
    print("jogs: patch %s, %.3f %.3f %.3f %.3f" % (where, *(value / dbu for value in patch[1:])))

print("jogs: added %d patches for %d jogs" % (added, len(jogs)))
odb.write_db(db, output)
print("jogs: wrote", output)

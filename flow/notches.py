# Notch fills beside jog patches

import re
import sys

import odb

database, jogs_log, output = sys.argv[1], sys.argv[2], sys.argv[3]

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def box_of(layer, rect):
    return (layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def wire_shapes(net):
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
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(), box.xMin() + item.point.x(),
                                   box.yMin() + item.point.y(), box.xMax() + item.point.x(),
                                   box.yMax() + item.point.y()))
            else:
                shapes.append(box_of(shape.getTechLayer().getName(), shape.getBox()))
    return shapes


def gap(a, b):
    dx = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    dy = max(0, max(a[2], b[2]) - min(a[4], b[4]))
    return (dx * dx + dy * dy) ** 0.5


# Read the patches that the jog stage added
# A patch is grown only along its own run, so its side can stand closer than the layer's spacing to another shape
# of the same net. The router's checker flags that gap as a spacing violation within the net (run r19, _23398_ on
# Metal2), and this stage fills it.
patches = []
pattern = re.compile(r"^jogs: patch (\S+) (\S+) \(.*\), ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$")
with open(jogs_log) as stream:
    for line in stream:
        found = pattern.match(line.strip())
        if found:
            net = block.findNet(found.group(1))
            if net is None:
                sys.exit("notches: net %s of the jog log is not in %s" % (found.group(1), database))
            patches.append((net, (found.group(2), *(round(float(found.group(n)) * dbu) for n in range(3, 7)))))
print("notches: %d jog patches read from %s" % (len(patches), jogs_log))

# Find the gaps within each patched net
fills = []
for net, patch in patches:
    layer = patch[0]
    spacing = tech.findLayer(layer).getSpacing()
    for shape in wire_shapes(net):
        if shape[0] != layer or gap(shape, patch) == 0 or gap(shape, patch) >= spacing:
            continue
        low_x, high_x = max(shape[1], patch[1]), min(shape[3], patch[3])
        low_y, high_y = max(shape[2], patch[2]), min(shape[4], patch[4])
        if low_x < high_x and high_y < low_y:
            fill = (layer, low_x, high_y, high_x, low_y)
        elif low_y < high_y and high_x < low_x:
            fill = (layer, high_x, low_y, low_x, high_y)
        else:
            continue
        if any(other is net and known == fill for other, known in fills):
            continue
        fills.append((net, fill))
print("notches: %d gaps below the layer's spacing beside the patches" % len(fills))

# Collect other nets' metal, pins and obstructions near the fills
layers = {fill[0] for _, fill in fills}
near = []


def keep_if_near(owner, shape):
    for _, fill in fills:
        if shape[0] == fill[0] and gap(shape, fill) < 2 * tech.findLayer(fill[0]).getSpacing():
            near.append((owner, shape))
            return


if fills:
    for net in block.getNets():
        for shape in wire_shapes(net):
            if shape[0] in layers:
                keep_if_near(net.getName(), shape)
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
                    keep_if_near(net.getName(), box_of(box.getTechLayer().getName(), box))
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            for layer in layers:
                keep_if_near("", box_of(layer, instance.getBBox()))
            continue
        transform = instance.getTransform()
        geometries = [(instance.findITerm(pin.getName()).getNet(), geometry)
                      for pin in instance.getMaster().getMTerms() for mpin in pin.getMPins()
                      for geometry in mpin.getGeometry()]
        geometries += [(None, geometry) for geometry in instance.getMaster().getObstructions()]
        for owner, geometry in geometries:
            if geometry.getTechLayer() is None or geometry.getTechLayer().getName() not in layers:
                continue
            rect = odb.Rect(geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
            transform.apply(rect)
            keep_if_near(owner.getName() if owner else "", box_of(geometry.getTechLayer().getName(), rect))

# Add each fill that keeps its spacing to other nets
added = 0
for net, fill in fills:
    where = "%s %s %.3f %.3f %.3f %.3f" % (net.getName(), fill[0], *(value / dbu for value in fill[1:]))
    spacing = tech.findLayer(fill[0]).getSpacing()
    crowded = [(owner, gap(shape, fill)) for owner, shape in near
               if owner != net.getName() and shape[0] == fill[0] and gap(shape, fill) < spacing]
    if crowded:
        owner, distance = min(crowded, key=lambda item: item[1])
        print("notches: skip %s, %.3f um from %s" % (where, distance / dbu, owner or "an obstruction"))
        continue
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(tech.findLayer(fill[0]), "ROUTED")
    encoder.addPoint(fill[1], fill[2])
    encoder.addRect(0, 0, fill[3] - fill[1], fill[4] - fill[2])
    encoder.end()
    added += 1
    print("notches: fill", where)

print("notches: added %d fills" % added)
odb.write_db(db, output)
print("notches: wrote", output)

import os
import sys

import odb


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"check_abstract: {name} is not set")
    return value


database = setting("ULC_DATABASE")
abstract = setting("ULC_LEF")
design = "ulc_slice"
for path in (database, abstract):
    if not os.path.isfile(path):
        sys.exit(f"check_abstract: no file {path}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
rows = []


def row(item, measured, passed):
    rows.append((item, measured, "pass" if passed else "MISS"))


def microns(value):
    return f"{value / units:.3f}"


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def show(layer, box):
    return f"{layer} " + " ".join(microns(value) for value in box)


def subtract(piece, cut):
    x0, y0, x1, y1 = piece
    u0, v0, u1, v1 = cut
    if u0 >= x1 or u1 <= x0 or v0 >= y1 or v1 <= y0:
        return [piece]
    left = [(x0, y0, u0, y1)] if u0 > x0 else []
    right = [(u1, y0, x1, y1)] if u1 < x1 else []
    low = [(max(x0, u0), y0, min(x1, u1), v0)] if v0 > y0 else []
    high = [(max(x0, u0), v1, min(x1, u1), y1)] if v1 < y1 else []
    return left + right + low + high


def covered(box, cover):
    for x0, y0, x1, y1 in cover:
        if x0 <= box[0] and y0 <= box[1] and x1 >= box[2] and y1 >= box[3]:
            return True
    pieces = [box]
    for cut in cover:
        pieces = [part for piece in pieces for part in subtract(piece, cut)]
        if not pieces:
            return True
    return False


# abstract
# read_lef reads the macro into a library of its own beside the database, so its pins and
# obstructions come through the same parser that chip integration uses.
library = odb.read_lef(db, abstract)
master = None
if library is not None:
    master = library.findMaster(design)
if master is None:
    print(f"check_abstract: {abstract} has no macro {design}")
    sys.exit(1)

# size and origin
die = block.getDieArea()
size = (master.getWidth(), master.getHeight())
row("size", f"{microns(size[0])} x {microns(size[1])} um, die {microns(die.dx())} x {microns(die.dy())} um",
    size == (die.dx(), die.dy()))
origin = tuple(master.getOrigin())
row("origin", f"{microns(origin[0])} {microns(origin[1])}, die corner {microns(die.xMin())} {microns(die.yMin())}",
    origin == (-die.xMin(), -die.yMin()))

# pins
# Shapes of the abstract are relative to the die corner.
offset = (die.xMin(), die.yMin())


def placed(box):
    return (box[0] + offset[0], box[1] + offset[1], box[2] + offset[0], box[3] + offset[1])


pin_rects = {}
ports = {}
for bterm in block.getBTerms():
    shapes = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.add((box.getTechLayer().getName(), rect(box)))
    ports[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), shapes)
    for layer, box in shapes:
        if bterm.getNet() is not None:
            pin_rects.setdefault((bterm.getNet().getName(), layer), []).append(box)

missing, extra, moved, typed = [], [], [], []
for mterm in master.getMTerms():
    name = mterm.getName()
    if name not in ports:
        extra.append(name)
        continue
    io_type, sig_type, shapes = ports.pop(name)
    if (mterm.getIoType(), mterm.getSigType()) != (io_type, sig_type):
        typed.append(f"{name} {mterm.getIoType()} {mterm.getSigType()}, port {io_type} {sig_type}")
    drawn = set()
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            drawn.add((layer.getName() if layer else "none", placed(rect(box))))
    if drawn != shapes:
        lef = sorted(drawn - shapes)
        routed = sorted(shapes - drawn)
        moved.append(f"{name} at {show(*lef[0]) if lef else 'nothing'}, database {show(*routed[0]) if routed else 'nothing'}")
missing = sorted(ports)
measured = (f"{len(master.getMTerms())} in the abstract, {len(missing)} missing, {len(extra)} extra, "
            f"{len(moved)} moved, {len(typed)} of another direction or use")
for label, names in (("missing", missing), ("extra", extra), ("moved", moved), ("type", typed)):
    if names:
        measured += f"; {label}: " + ", ".join(names[:3])
row("pins", measured, not (missing or extra or moved or typed))

# obstructions
# Every wire, via and instance shape on a routing layer must lie under an obstruction of its
# layer or under a pin of its own net, and supply pins are checked as such.
cover = {}
for box in master.getObstructions():
    layer = box.getTechLayer()
    cover.setdefault(layer.getName() if layer else "none", []).append(placed(rect(box)))
routing = {layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
counts = {}
stray = {}


def judge(net, layer, box):
    if layer not in routing:
        return
    total, bad = counts.get(layer, (0, 0))
    if not covered(box, cover.get(layer, [])) and not covered(box, pin_rects.get((net, layer), [])):
        bad += 1
        stray.setdefault(layer, box)
    counts[layer] = (total + 1, bad)


def via_boxes(via, x, y, net):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            judge(net, layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))


paths = odb.dbWirePathItr()
path = odb.dbWirePath()
step = odb.dbWirePathShape()
for net in block.getNets():
    name = net.getName()
    wire = net.getWire()
    if wire is not None:
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    via_boxes(via, x, y, name)
                else:
                    judge(name, shape.getTechLayer().getName(), rect(shape))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                via_boxes(box.getTechVia() or box.getBlockVia(), x, y, name)
            else:
                judge(name, box.getTechLayer().getName(), rect(box))

layers_of = {}
for inst in block.getInsts():
    cell = inst.getMaster()
    if cell.getName() not in layers_of:
        used = {box.getTechLayer().getName() for box in cell.getObstructions() if box.getTechLayer()}
        for mterm in cell.getMTerms():
            for mpin in mterm.getMPins():
                used |= {box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer()}
        layers_of[cell.getName()] = sorted(used & routing)
    for layer in layers_of[cell.getName()]:
        judge("", layer, rect(inst.getBBox()))

if not counts:
    row("obstructions", "no routed shape in the database", False)
for layer in sorted(counts, key=lambda name: db.getTech().findLayer(name).getRoutingLevel()):
    total, bad = counts[layer]
    measured = f"{total - bad} of {total} shapes covered"
    if bad:
        measured += f", first outside {show(layer, stray[layer])}"
    row(f"cover {layer}", measured, bad == 0)

# report
width = max(len(item) for item, _, _ in rows)
print(f"abstract {abstract} against {database}\n")
for item, measured, result in rows:
    print(f"{item:<{width}}  {result:<4}  {measured}")
missed = sum(result != "pass" for _, _, result in rows)
print(f"\ncheck_abstract: {len(rows)} items, {missed} missed")
sys.exit(1 if missed else 0)

# Held wires of the metal fix's route, run by openroad -python
#
#   hold_wires.py hold START.odb EDIT.odb JOINED.txt OUT.odb
#     takes the joined nets' wires out of the edited layout and gives every
#     other routed wire the FIXED type, which the detailed router neither rips
#     up nor writes again. A joined net with a shape on V4 or above keeps its
#     start wire less the stub to each pin it lost, as FIXED, and the router
#     adds a route of its own on M2 to M4 beside it. It stops (exit 1) if
#     such a stub reaches V4 or above or a lost pin lies inside the wire.
#   hold_wires.py release START.odb ROUTED.odb JOINED.txt OUT.odb
#     sets the FIXED wires back to ROUTED, puts each kept wire back beside the
#     router's new one, stops if a joined net's shapes on V4 and above differ
#     from the start, and lists in OUT.odb.changed every other start net whose
#     wire differs from START.odb, op for op
# A wire is decoded op for op and encoded again with another path type. RECT
# data is read from the wire at the op's index, since the decoder's getRect
# has no Python binding.
import sys

import odb

DECODER = odb.dbWireDecoder
UPPER_LEVEL = 5


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def routable(net):
    return not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")


def raw(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def decode(wire):
    decoder = DECODER()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            return ops
        if op in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            rule = None
            layer = decoder.getLayer()
            junction = decoder.getJunctionValue() if op != DECODER.PATH else None
            if decoder.peek() == DECODER.RULE:
                decoder.next()
                rule = decoder.getRule()
            ops.append((op, layer, junction, rule))
        elif op in (DECODER.POINT, DECODER.POINT_EXT):
            point = decoder.getPoint() if op == DECODER.POINT else decoder.getPoint_ext()
            ops.append((op, tuple(point)))
        elif op == DECODER.VIA:
            ops.append((op, decoder.getVia()))
        elif op == DECODER.TECH_VIA:
            ops.append((op, decoder.getTechVia()))
        elif op == DECODER.RECT:
            start = decoder.getJunctionId()
            ops.append((op, tuple(wire.getData(start + k) for k in range(4))))
        elif op == DECODER.ITERM:
            ops.append((op, decoder.getITerm()))
        elif op == DECODER.BTERM:
            ops.append((op, decoder.getBTerm()))
        else:
            raise RuntimeError("wire op %d cannot be encoded again" % op)


def encode(wire, ops, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for entry in ops:
        op = entry[0]
        if op in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            _, layer, junction, rule = entry
            extra = () if rule is None else (rule,)
            if op == DECODER.PATH:
                encoder.newPath(layer, wire_type, *extra)
            elif op == DECODER.JUNCTION:
                encoder.newPath(junction, wire_type, *extra)
            elif op == DECODER.SHORT:
                encoder.newPathShort(junction, layer, wire_type, *extra)
            else:
                encoder.newPathVirtualWire(junction, layer, wire_type, *extra)
        elif op in (DECODER.POINT, DECODER.POINT_EXT):
            encoder.addPoint(*entry[1])
        elif op == DECODER.VIA:
            encoder.addVia(entry[1])
        elif op == DECODER.TECH_VIA:
            encoder.addTechVia(entry[1])
        elif op == DECODER.RECT:
            encoder.addRect(*entry[1])
        elif op == DECODER.ITERM:
            encoder.addITerm(entry[1])
        elif op == DECODER.BTERM:
            encoder.addBTerm(entry[1])
    encoder.end()


# wire units
# The detailed router writes a wire as units that each begin with a PATH op:
# a segment of two points, a via at a point or a patch rectangle at a point.
def units_of(ops):
    units = []
    for entry in ops:
        if entry[0] == DECODER.PATH:
            units.append([entry])
        elif entry[0] in (DECODER.POINT, DECODER.POINT_EXT, DECODER.TECH_VIA, DECODER.VIA, DECODER.RECT,
                          DECODER.ITERM, DECODER.BTERM) and units:
            units[-1].append(entry)
        else:
            raise RuntimeError("wire op %d outside a path unit" % entry[0])
    return units


def unit_boxes(unit):
    """(routing layer name, box) of each metal shape of a unit."""
    layer = unit[0][1]
    points = [entry[1][:2] for entry in unit if entry[0] in (DECODER.POINT, DECODER.POINT_EXT)]
    boxes = []
    vias = [entry[1] for entry in unit if entry[0] in (DECODER.TECH_VIA, DECODER.VIA)]
    rects = [entry[1] for entry in unit if entry[0] == DECODER.RECT]
    if vias:
        x, y = points[-1]
        for box in vias[0].getBoxes():
            via_layer = box.getTechLayer()
            if via_layer.getType() == "ROUTING":
                boxes.append((via_layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    elif rects:
        x, y = points[-1]
        dx1, dy1, dx2, dy2 = rects[0]
        boxes.append((layer.getName(), (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))))
    elif points:
        half = layer.getWidth() // 2
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        boxes.append((layer.getName(), (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)))
    return boxes


def unit_level(unit):
    """The highest routing level that a unit reaches; a via counts by its upper layer."""
    vias = [entry[1] for entry in unit if entry[0] in (DECODER.TECH_VIA, DECODER.VIA)]
    if vias:
        return vias[0].getTopLayer().getRoutingLevel()
    return unit[0][1].getRoutingLevel()


def unit_key(unit):
    key = []
    for entry in unit:
        if entry[0] in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            key.append((entry[0], entry[1].getName()))
        elif entry[0] in (DECODER.TECH_VIA, DECODER.VIA):
            key.append((entry[0], entry[1].getName()))
        elif entry[0] in (DECODER.ITERM, DECODER.BTERM):
            continue
        else:
            key.append((entry[0], tuple(entry[1])))
    return tuple(key)


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def pin_boxes(iterm):
    boxes = []
    for layer, box in iterm.getGeometries():
        if layer is not None and layer.getType() == "ROUTING":
            boxes.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return boxes


def prune(units, kept_pins, lost_pins):
    """Units left when the stubs to the lost pins are taken out: a unit that
    touches no kept pin and one other unit at most goes, again and again.
    Patch rectangles go with the unit they sit on."""
    shapes = [unit_boxes(unit) for unit in units]
    patches = [any(entry[0] == DECODER.RECT for entry in unit) for unit in units]
    kept_boxes = [box for pin in kept_pins for box in pin_boxes(pin)]

    def touches(index, boxes):
        return any(layer == other_layer and touch(box, other_box)
                   for layer, box in shapes[index] for other_layer, other_box in boxes)

    anchored = [touches(index, kept_boxes) for index in range(len(units))]
    alive = set(range(len(units)))
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if anchored[index] or patches[index]:
                continue
            neighbours = [other for other in alive if other != index and not patches[other]
                          and touches(index, shapes[other])]
            if len(neighbours) <= 1:
                alive.discard(index)
                changed = True
        for index in sorted(alive):
            if patches[index] and not any(touches(index, shapes[other]) for other in alive
                                          if other != index and not patches[other]):
                alive.discard(index)
                changed = True
    lost_boxes = [box for pin in lost_pins for box in pin_boxes(pin)]
    still_on_lost = [index for index in alive if touches(index, lost_boxes)]
    return [units[index] for index in sorted(alive)], [units[index] for index in range(len(units))
                                                        if index not in alive], still_on_lost


def upper_shapes(net):
    """Shapes of the net's wire on V4 (between M4 and M5) or above."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                level = via.getTopLayer().getRoutingLevel()
                name = via.getName()
            else:
                level = shape.layer.getRoutingLevel()
                name = shape.layer.getName()
            if level >= UPPER_LEVEL:
                found.append(name)
    return found


def read_joined(path):
    return set(line.strip() for line in open(path) if line.strip())


def hold(start, edit, joined_path, out):
    start_block = load(start).getChip().getBlock()
    db = load(edit)
    block = db.getChip().getBlock()
    joined = read_joined(joined_path)
    kept_wires = {}
    failed = False
    for name in sorted(joined):
        start_net = start_block.findNet(name)
        if start_net is None or start_net.getWire() is None or not upper_shapes(start_net):
            continue
        net = block.findNet(name)
        now = set(iterm.getInst().getName() + "/" + iterm.getMTerm().getName() for iterm in net.getITerms())
        kept_pins = [iterm for iterm in start_net.getITerms()
                     if iterm.getInst().getName() + "/" + iterm.getMTerm().getName() in now]
        lost_pins = [iterm for iterm in start_net.getITerms()
                     if iterm.getInst().getName() + "/" + iterm.getMTerm().getName() not in now]
        units = units_of(decode(start_net.getWire()))
        kept, removed, still_on_lost = prune(units, kept_pins, lost_pins)
        upper_removed = [unit for unit in removed if unit_level(unit) >= UPPER_LEVEL]
        print("metal fix: joined net %s reaches V4 or above; it keeps %d of its %d wire units, less the stubs to %s"
              % (name, len(kept), len(units), ", ".join(pin.getInst().getName() + "/" + pin.getMTerm().getName()
                                                        for pin in lost_pins) or "no pin"))
        if upper_removed or still_on_lost:
            print("metal fix: %s: %d units on V4 or above in the stubs, %d kept units still on a lost pin"
                  % (name, len(upper_removed), len(still_on_lost)))
            failed = True
        kept_wires[name] = kept
    if failed:
        print("metal fix: a joined net's wire cannot be kept on V4 and above")
        sys.exit(1)
    taken = held = 0
    for net in block.getNets():
        if not routable(net) or net.getWire() is None:
            continue
        if net.getName() in joined:
            odb.dbWire.destroy(net.getWire())
            taken += 1
        else:
            encode(net.getWire(), decode(net.getWire()), "FIXED")
            held += 1
    for name, kept in kept_wires.items():
        net = block.findNet(name)
        wire = odb.dbWire.create(net)
        encode(wire, [entry for unit in kept for entry in unit], "FIXED")
    with open(out + ".kept", "w") as stream:
        stream.write("".join(name + "\n" for name in sorted(kept_wires)))
    print("metal fix: %d joined nets to route, %d taken out of their wires, %d of them keep their wires on V4 and "
          "above, %d routed nets held FIXED" % (len(joined), taken, len(kept_wires), held))
    odb.write_db(db, out)


def release(start, routed, joined_path, out):
    before = load(start).getChip().getBlock()
    joined = read_joined(joined_path)
    hold_path = routed.replace("_routed.odb", "_hold.odb") + ".kept"
    kept_names = read_joined(hold_path)
    kept = {net.getName(): raw(net.getWire()) for net in before.getNets()
             if routable(net) and net.getWire() is not None and net.getName() not in joined}
    db = load(routed)
    block = db.getChip().getBlock()
    back = 0
    for net in block.getNets():
        if not routable(net) or net.getWire() is None:
            continue
        decoder = DECODER()
        decoder.begin(net.getWire())
        decoder.next()
        if decoder.getWireType() == "FIXED":
            encode(net.getWire(), decode(net.getWire()), "ROUTED")
            back += 1
    upper = {}
    for name in sorted(joined):
        net = block.findNet(name)
        if name in kept_names:
            held = load(routed.replace("_routed.odb", "_hold.odb")).getChip().getBlock().findNet(name)
            kept = units_of(decode(held.getWire()))
            new = units_of(decode(net.getWire())) if net.getWire() is not None else []
            keys = set(unit_key(unit) for unit in new)
            merged = new + [unit for unit in kept if unit_key(unit) not in keys]
            if net.getWire() is None:
                odb.dbWire.create(net)
            encode(net.getWire(), [entry for unit in merged for entry in unit], "ROUTED")
            start_upper = sorted(unit_key(unit) for unit in units_of(decode(before.findNet(name).getWire()))
                                 if unit_level(unit) >= UPPER_LEVEL)
            now_upper = sorted(unit_key(unit) for unit in merged if unit_level(unit) >= UPPER_LEVEL)
            print("metal fix: %s keeps %d units beside %d new ones; V4 and above %s"
                  % (name, len(kept), len(new), "as at the start" if start_upper == now_upper else "changed"))
            if start_upper != now_upper:
                upper[name] = ["V4 and above changed"]
            continue
        if net is not None and net.getWire() is not None:
            shapes = upper_shapes(net)
            if shapes:
                upper[name] = sorted(set(shapes))
    changed = []
    for name, wire in sorted(kept.items()):
        net = block.findNet(name)
        if net is None or net.getWire() is None or raw(net.getWire()) != wire:
            changed.append(name)
    unrouted = [net.getName() for net in block.getNets()
                if routable(net) and net.getWire() is None and net.getTermCount() > 1]
    with open(out + ".changed", "w") as stream:
        stream.write("".join(name + "\n" for name in changed))
    print("metal fix: %d FIXED wires set back to ROUTED, %d other start nets changed, %d nets unrouted"
          % (back, len(changed), len(unrouted)))
    for name in changed[:20]:
        print("metal fix: start net %s was routed again" % name)
    odb.write_db(db, out)
    for name, shapes in upper.items():
        print("metal fix: joined net %s was routed on %s" % (name, ", ".join(shapes)))
    if unrouted:
        print("metal fix: unrouted nets: " + ", ".join(unrouted[:20]))
    if unrouted or upper:
        sys.exit(1)


if __name__ == "__main__":
    mode = sys.argv[1]
    if mode == "hold" and len(sys.argv) == 6:
        hold(*sys.argv[2:6])
    elif mode == "release" and len(sys.argv) == 6:
        release(*sys.argv[2:6])
    else:
        sys.exit(__doc__ if __doc__ else "usage: hold_wires.py hold|release ...")

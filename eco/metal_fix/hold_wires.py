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


def open_pins(net):
    """Pins of a net that its wire does not reach from the first pin, by touching metal."""
    pins = [(iterm.getInst().getName() + "/" + iterm.getMTerm().getName(), pin_boxes(iterm)) for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        pins.append((bterm.getName(), boxes))
    if len(pins) < 2:
        return []
    units = units_of(decode(net.getWire())) if net.getWire() is not None else []
    nodes = [boxes for name, boxes in pins] + [unit_boxes(unit) for unit in units]
    reached = {0}
    queue = [0]
    while queue:
        current = queue.pop()
        for other in range(len(nodes)):
            if other not in reached and any(layer == other_layer and touch(box, other_box)
                                            for layer, box in nodes[current] for other_layer, other_box in nodes[other]):
                reached.add(other)
                queue.append(other)
    return [pins[index][0] for index in range(len(pins)) if index not in reached]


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


# branches
# The router neither rips up nor adds to a FIXED wire, so a new pin of a net
# that keeps its wire is routed as a net of its own: from the pin to a port
# placed on the nearest M2 to M4 segment of the kept wire, in a gap of that
# segment. The branch then joins the net.
HOLE = 100
BRANCH_LEVELS = (2, 3, 4)


def segment_of(unit):
    """(layer, x1, y1, x2, y2) of a two-point segment unit, else None."""
    points = [entry[1][:2] for entry in unit if entry[0] in (DECODER.POINT, DECODER.POINT_EXT)]
    if len(unit) != 3 or len(points) != 2:
        return None
    (x1, y1), (x2, y2) = points
    if x1 != x2 and y1 != y2:
        return None
    return (unit[0][1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def branch_point(kept, pin):
    """The kept segment, its gap and the port box nearest to a pin."""
    box = pin.getBBox()
    px = (box.xMin() + box.xMax()) // 2
    py = (box.yMin() + box.yMax()) // 2
    best = None
    shapes = [unit_boxes(unit) for unit in kept]
    for index, unit in enumerate(kept):
        segment = segment_of(unit)
        if segment is None or segment[0].getRoutingLevel() not in BRANCH_LEVELS:
            continue
        layer, x1, y1, x2, y2 = segment
        half = layer.getWidth() // 2
        horizontal = y1 == y2
        low, high = (x1, x2) if horizontal else (y1, y2)
        if high - low < 2 * HOLE + 4 * half:
            continue
        along = min(max(px if horizontal else py, low + HOLE + 2 * half), high - HOLE - 2 * half)
        if horizontal:
            gap = (along - HOLE, y1 - half, along + HOLE, y1 + half)
            port = (along - half, y1 - half, along + half, y1 + half)
        else:
            gap = (x1 - half, along - HOLE, x1 + half, along + HOLE)
            port = (x1 - half, along - half, x1 + half, along + half)
        clear = all(not (other_layer == layer.getName() and touch(gap, other_box))
                    for other in range(len(kept)) if other != index for other_layer, other_box in shapes[other])
        if not clear:
            continue
        distance = abs((port[0] + port[2]) // 2 - px) + abs((port[1] + port[3]) // 2 - py)
        if best is None or distance < best[0]:
            best = (distance, index, layer.getName(), gap, port, horizontal)
    return best


def split_unit(unit, gap, horizontal):
    """The segment unit less the gap, as up to two segment units."""
    layer, x1, y1, x2, y2 = segment_of(unit)
    head = unit[0]
    pieces = []
    if horizontal:
        spans = [(x1, gap[0]), (gap[2], x2)]
        for low, high in spans:
            if high > low:
                pieces.append([head, (DECODER.POINT, (low, y1)), (DECODER.POINT, (high, y1))])
    else:
        spans = [(y1, gap[1]), (gap[3], y2)]
        for low, high in spans:
            if high > low:
                pieces.append([head, (DECODER.POINT, (x1, low)), (DECODER.POINT, (x1, high))])
    return pieces


def pin_name(iterm):
    return iterm.getInst().getName() + "/" + iterm.getMTerm().getName()


def kept_wire(start_net, net):
    """Units of a start wire kept when the net has its present pins, the pins it lost and the pins it gained."""
    now = set(pin_name(iterm) for iterm in net.getITerms())
    before = set(pin_name(iterm) for iterm in start_net.getITerms())
    kept_pins = [iterm for iterm in start_net.getITerms() if pin_name(iterm) in now]
    lost_pins = [iterm for iterm in start_net.getITerms() if pin_name(iterm) not in now]
    gained = [iterm for iterm in net.getITerms() if pin_name(iterm) not in before]
    units = units_of(decode(start_net.getWire()))
    kept, removed, still_on_lost = prune(units, kept_pins, lost_pins)
    return units, kept, removed, still_on_lost, lost_pins, gained


def keeps_wire(start_net, net):
    """Whether a joined net keeps its start wire: when it has shapes on V4 or
    above, or when it only gains pins, so that its new pins are branches.
    The router takes a whole net as it likes, and a restart net of 28 loads
    that it routed again whole in run 24d came back with M5 and V4 shapes."""
    if start_net is None or start_net.getWire() is None or net is None:
        return False
    if upper_shapes(start_net):
        return True
    now = set(pin_name(iterm) for iterm in net.getITerms())
    return all(pin_name(iterm) in now for iterm in start_net.getITerms())


def plan(start, edit, joined_path, out):
    start_block = load(start).getChip().getBlock()
    block = load(edit).getChip().getBlock()
    joined = read_joined(joined_path)
    lines = []
    failed = False
    for name in sorted(joined):
        start_net = start_block.findNet(name)
        if not keeps_wire(start_net, block.findNet(name)):
            continue
        units, kept, removed, still_on_lost, lost_pins, gained = kept_wire(start_net, block.findNet(name))
        upper_removed = [unit for unit in removed if unit_level(unit) >= UPPER_LEVEL]
        print("metal fix: joined net %s keeps %d of its %d wire units, less the stubs to %s,"
              " and gains %s" % (name, len(kept), len(units), ", ".join(pin_name(pin) for pin in lost_pins) or
                                 "no pin", ", ".join(pin_name(pin) for pin in gained) or "no pin"))
        if upper_removed or still_on_lost:
            print("metal fix: %s: %d units on V4 or above in the stubs, %d kept units still on a lost pin"
                  % (name, len(upper_removed), len(still_on_lost)))
            failed = True
            continue
        for pin in gained:
            best = branch_point(kept, pin)
            if best is None:
                print("metal fix: %s: no M2 to M4 segment with room for a branch to %s" % (name, pin_name(pin)))
                failed = True
                continue
            distance, index, layer, gap, port, horizontal = best
            lines.append("\t".join([name, pin_name(pin), layer] + [str(value) for value in port]))
            print("metal fix: branch from %s to %s on %s, %.3f um from the pin"
                  % (pin_name(pin), name, layer, distance / 1000.0))
    with open(out, "w") as stream:
        stream.write("".join(line + "\n" for line in lines))
    if failed:
        print("metal fix: a joined net's wire cannot be kept on V4 and above")
        sys.exit(1)


def hold(start, edit, joined_path, out):
    start_block = load(start).getChip().getBlock()
    db = load(edit)
    block = db.getChip().getBlock()
    joined = read_joined(joined_path)
    kept_wires = {}
    for name in sorted(joined):
        start_net = start_block.findNet(name)
        if not keeps_wire(start_net, block.findNet(name)):
            continue
        units, kept, removed, still_on_lost, lost_pins, gained = kept_wire(start_net, block.findNet(name))
        if any(unit_level(unit) >= UPPER_LEVEL for unit in removed) or still_on_lost:
            print("metal fix: the wire of %s cannot be kept on V4 and above" % name)
            sys.exit(1)
        kept_wires[name] = kept
    branches = [net for net in block.getNets() if net.getName().startswith("metal_fix.branch_")]
    for net in branches:
        bterm = net.getBTerms()[0]
        target = bterm.getName().split(":", 1)[1]
        box = bterm.getBPins()[0].getBoxes()[0]
        port = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        kept = kept_wires[target]
        for index, unit in enumerate(kept):
            segment = segment_of(unit)
            if segment is None or segment[0].getName() != box.getTechLayer().getName():
                continue
            layer, x1, y1, x2, y2 = segment
            horizontal = y1 == y2
            half = layer.getWidth() // 2
            if horizontal and y1 - half == port[1] and x1 < port[0] and port[2] < x2:
                middle = (port[0] + port[2]) // 2
                gap = (middle - HOLE, y1 - half, middle + HOLE, y1 + half)
            elif not horizontal and x1 - half == port[0] and y1 < port[1] and port[3] < y2:
                middle = (port[1] + port[3]) // 2
                gap = (x1 - half, middle - HOLE, x1 + half, middle + HOLE)
            else:
                continue
            kept_wires[target] = kept[:index] + split_unit(unit, gap, horizontal) + kept[index + 1:]
            break
        else:
            print("metal fix: no kept segment of %s under the port of %s" % (target, net.getName()))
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
    # A kept wire with a gap for a branch port is open in the router's eyes,
    # and the router checks the connection of a net that it holds as FIXED
    # (DRT-0206, guides or not). So a kept net becomes a special net for the
    # route, its kept shapes special wires the router only keeps clear of;
    # release makes it a signal net again and checks its pins.
    for name, kept in kept_wires.items():
        net = block.findNet(name)
        net.clearGuides()
        net.setSpecial()
        special = odb.dbSWire.create(net, "FIXED")
        for unit in kept:
            vias = [entry for entry in unit if entry[0] == DECODER.TECH_VIA]
            if vias:
                x, y = [entry[1][:2] for entry in unit if entry[0] in (DECODER.POINT, DECODER.POINT_EXT)][-1]
                odb.dbSBox.create(special, vias[0][1], x, y, "NONE")
                continue
            for layer_name, box in unit_boxes(unit):
                odb.dbSBox.create(special, block.getDataBase().getTech().findLayer(layer_name), *box, "NONE")
    print("metal fix: %d joined nets to route, %d taken out of their wires, %d of them keep their wires, as they reach V4 and "
          "above or gain pins alone, with %d branches, %d routed nets held FIXED" % (len(joined), taken, len(kept_wires), len(branches), held))
    odb.write_db(db, out)


def release(start, routed, joined_path, out):
    before = load(start).getChip().getBlock()
    joined = read_joined(joined_path)

    start_wires = {net.getName(): raw(net.getWire()) for net in before.getNets()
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
    # branches into their nets, and the kept wires whole again
    kept_names = set()
    for name in sorted(joined):
        start_net = before.findNet(name)
        net = block.findNet(name)
        if net is not None and net.isSpecial():
            kept_names.add(name)
            for special in list(net.getSWires()):
                odb.dbSWire.destroy(special)
            net.clearSpecial()
    merged_nets = {}
    for branch in [net for net in block.getNets() if net.getName().startswith("metal_fix.branch_")]:
        bterm = branch.getBTerms()[0]
        target = block.findNet(bterm.getName().split(":", 1)[1])
        units = units_of(decode(branch.getWire())) if branch.getWire() is not None else []
        merged_nets.setdefault(target.getName(), []).extend(units)
        for iterm in list(branch.getITerms()):
            inst = iterm.getInst()
            touch_flag = inst.isDoNotTouch()
            inst.setDoNotTouch(False)
            iterm.disconnect()
            iterm.connect(target)
            inst.setDoNotTouch(touch_flag)
        odb.dbBTerm.destroy(bterm)
        odb.dbNet.destroy(branch)
    upper = {}
    for name in sorted(joined):
        net = block.findNet(name)
        start_net = before.findNet(name)
        if name in kept_names:
            units, kept, removed, still_on_lost, lost_pins, gained = kept_wire(start_net, net)
            branch_units = merged_nets.get(name, [])
            merged = kept + branch_units
            if net.getWire() is None:
                odb.dbWire.create(net)
            encode(net.getWire(), [entry for unit in merged for entry in unit], "ROUTED")
            start_upper = sorted(unit_key(unit) for unit in units if unit_level(unit) >= UPPER_LEVEL)
            now_upper = sorted(unit_key(unit) for unit in merged if unit_level(unit) >= UPPER_LEVEL)
            print("metal fix: %s keeps %d of its %d units and gains %d branch units; V4 and above %s"
                  % (name, len(kept), len(units), len(branch_units),
                     "as at the start" if start_upper == now_upper else "changed"))
            if start_upper != now_upper:
                upper[name] = ["V4 and above changed"]
            continue
        if net is not None and net.getWire() is not None:
            shapes = upper_shapes(net)
            if shapes:
                upper[name] = sorted(set(shapes))
    changed = []
    for name, wire in sorted(start_wires.items()):
        net = block.findNet(name)
        if net is None or net.getWire() is None or raw(net.getWire()) != wire:
            changed.append(name)
    unrouted = [net.getName() for net in block.getNets()
                if routable(net) and net.getWire() is None and net.getTermCount() > 1]
    for name in sorted(joined):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            missing = open_pins(net)
            if missing:
                print("metal fix: joined net %s leaves %s unreached" % (name, ", ".join(missing)))
                unrouted.append(name)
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
    if mode == "plan" and len(sys.argv) == 6:
        plan(*sys.argv[2:6])
    elif mode == "hold" and len(sys.argv) == 6:
        hold(*sys.argv[2:6])
    elif mode == "release" and len(sys.argv) == 6:
        release(*sys.argv[2:6])
    else:
        sys.exit(__doc__ if __doc__ else "usage: hold_wires.py hold|release ...")

# Held wires of the metal fix's route, run by openroad -python
#
#   hold_wires.py hold EDIT.odb JOINED.txt OUT.odb
#     stops (exit 1) if a joined net has a shape on V4 or above, takes the
#     joined nets' wires out and gives every other routed wire the FIXED type,
#     which the detailed router neither rips up nor writes again
#   hold_wires.py release EDIT.odb ROUTED.odb JOINED.txt OUT.odb
#     sets the FIXED wires back to ROUTED and lists in OUT.odb.changed every
#     other start net whose wire differs from EDIT.odb, op for op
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


def hold(edit, joined_path, out):
    db = load(edit)
    block = db.getChip().getBlock()
    joined = read_joined(joined_path)
    upper = {}
    for name in sorted(joined):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            shapes = upper_shapes(net)
            if shapes:
                upper[name] = sorted(set(shapes))
    if upper:
        for name, shapes in upper.items():
            print("metal fix: joined net %s has shapes on %s" % (name, ", ".join(shapes)))
        print("metal fix: %d joined nets reach V4 or above, so their route would change the upper masks" % len(upper))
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
    print("metal fix: %d joined nets to route, %d taken out of their wires, %d routed nets held FIXED"
          % (len(joined), taken, held))
    odb.write_db(db, out)


def release(edit, routed, joined_path, out):
    before = load(edit).getChip().getBlock()
    joined = read_joined(joined_path)
    start = {net.getName(): raw(net.getWire()) for net in before.getNets()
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
    changed = []
    for name, wire in sorted(start.items()):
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
    if unrouted:
        print("metal fix: unrouted nets: " + ", ".join(unrouted[:20]))
        sys.exit(1)


if __name__ == "__main__":
    mode = sys.argv[1]
    if mode == "hold" and len(sys.argv) == 5:
        hold(*sys.argv[2:5])
    elif mode == "release" and len(sys.argv) == 6:
        release(*sys.argv[2:6])
    else:
        sys.exit(__doc__ if __doc__ else "usage: hold_wires.py hold|release ...")

# Trials 22c (runs/19-snapshot-eco.rst): a net's wire decoded op for op and
# encoded again with another path wire type. A round trip with the same type
# gave every routed net of run 21d's 6_snapshot_placed.odb (29,259) back with
# the same op codes and data. RECT data is read from the wire at the op's
# index, since the decoder's getRect has no Python binding.
import odb

D = odb.dbWireDecoder

def raw(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]

class Unsupported(Exception):
    pass

def decode(wire):
    dec = D()
    dec.begin(wire)
    ops = []
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            rule = None
            layer = dec.getLayer()
            wtype = dec.getWireType()
            jct = dec.getJunctionValue() if op != D.PATH else None
            if dec.peek() == D.RULE:
                dec.next()
                rule = dec.getRule()
            ops.append((op, layer, wtype, jct, rule))
        elif op == D.POINT:
            ops.append((op, tuple(dec.getPoint())))
        elif op == D.POINT_EXT:
            ops.append((op, tuple(dec.getPoint_ext())))
        elif op == D.VIA:
            ops.append((op, dec.getVia()))
        elif op == D.TECH_VIA:
            ops.append((op, dec.getTechVia()))
        elif op == D.RECT:
            i = dec.getJunctionId()
            ops.append((op, tuple(wire.getData(i + k) for k in range(4))))
        elif op == D.ITERM:
            ops.append((op, dec.getITerm()))
        elif op == D.BTERM:
            ops.append((op, dec.getBTerm()))
        else:
            raise Unsupported("opcode %d" % op)
    return ops

def encode(wire, ops, wtype):
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    for o in ops:
        op = o[0]
        if op == D.PATH:
            _, layer, _, _, rule = o
            if rule is None:
                enc.newPath(layer, wtype)
            else:
                enc.newPath(layer, wtype, rule)
        elif op == D.JUNCTION:
            _, layer, _, jct, rule = o
            if rule is None:
                enc.newPath(jct, wtype)
            else:
                enc.newPath(jct, wtype, rule)
        elif op == D.SHORT:
            _, layer, _, jct, rule = o
            if rule is None:
                enc.newPathShort(jct, layer, wtype)
            else:
                enc.newPathShort(jct, layer, wtype, rule)
        elif op == D.VWIRE:
            _, layer, _, jct, rule = o
            if rule is None:
                enc.newPathVirtualWire(jct, layer, wtype)
            else:
                enc.newPathVirtualWire(jct, layer, wtype, rule)
        elif op == D.POINT:
            enc.addPoint(*o[1])
        elif op == D.POINT_EXT:
            enc.addPoint(*o[1])
        elif op == D.VIA:
            enc.addVia(o[1])
        elif op == D.TECH_VIA:
            enc.addTechVia(o[1])
        elif op == D.RECT:
            enc.addRect(*o[1])
        elif op == D.ITERM:
            enc.addITerm(o[1])
        elif op == D.BTERM:
            enc.addBTerm(o[1])
    enc.end()

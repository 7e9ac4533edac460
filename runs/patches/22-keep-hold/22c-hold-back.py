# Trial 22c (runs/19-snapshot-eco.rst), not in the flow: after the route
# session, every FIXED wire goes back to ROUTED, and each routed net of the
# route session's input is compared with its wire there, op for op.
#   openroad -python 22c-hold-back.py 6_snapshot_placed.odb 6_snapshot_route.odb HELD OUT.odb
# writes OUT.odb and the list of changed nets beside it (.changed).
import sys, os
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb, wiretype
placed, routed, held_list, dst = sys.argv[1:5]
def load(p):
    db = odb.dbDatabase.create(); odb.read_db(db, p); return db
a = load(placed).getChip().getBlock()
before = {n.getName(): wiretype.raw(n.getWire()) for n in a.getNets() if n.getWire() is not None and not n.isSpecial()}
db = load(routed); bl = db.getChip().getBlock()
held = set(open(held_list).read().split())
back = 0
for net in bl.getNets():
    w = net.getWire()
    if w is None or net.isSpecial():
        continue
    dec = odb.dbWireDecoder(); dec.begin(w); dec.next()
    if dec.getWireType() == "FIXED":
        wiretype.encode(w, wiretype.decode(w), "ROUTED"); back += 1
changed = [n for n, r in before.items() if bl.findNet(n).getWire() is None or wiretype.raw(bl.findNet(n).getWire()) != r]
held_changed = [n for n in changed if n in held]
print("FIXED wires set back %d; routed nets changed %d, of them held %d" % (back, len(changed), len(held_changed)))
open(dst + ".changed", "w").write("\n".join(changed) + "\n")
odb.write_db(db, dst)

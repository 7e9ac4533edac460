# Trial 22c (runs/19-snapshot-eco.rst), not in the flow: before the snapshot
# ECO's route session, every routed net gets the FIXED wire type, which the
# detailed router neither rips up nor writes again, but for the nets with a
# wire within HALO um of a cell or port that a net to route reaches.
#   openroad -python 22c-hold-prep.py 6_snapshot_placed.odb 6_snapshot_fixed.odb 0.5
# writes the database and, beside it, the list of held nets (.held). The route
# session eco/snapshot/eco_snapshot_route.tcl then runs on it unchanged.
import sys, os
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb, wiretype
src, dst, halo_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
db = odb.dbDatabase.create(); odb.read_db(db, src)
bl = db.getChip().getBlock()
dbu = bl.getDbUnitsPerMicron()
halo = int(round(halo_um * dbu)); bucket = 2 * dbu
def routable(net):
    return (not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"))
to_route = [n for n in bl.getNets() if routable(n) and n.getWire() is None
            and len(n.getITerms()) + len(n.getBTerms()) > 1]
regions = {}
def add_region(b):
    r = (b.xMin() - halo, b.yMin() - halo, b.xMax() + halo, b.yMax() + halo)
    for i in range(r[0] // bucket, r[2] // bucket + 1):
        for j in range(r[1] // bucket, r[3] // bucket + 1):
            regions.setdefault((i, j), []).append(r)
for n in to_route:
    for it in n.getITerms():
        inst = it.getInst()
        add_region(it.getBBox() if inst.getMaster().isBlock() else inst.getBBox())
    for bt in n.getBTerms():
        for bp in bt.getBPins():
            for b in bp.getBoxes():
                add_region(b)
def near(x1, y1, x2, y2):
    for i in range(x1 // bucket, x2 // bucket + 1):
        for j in range(y1 // bucket, y2 // bucket + 1):
            for r in regions.get((i, j), ()):
                if x1 <= r[2] and x2 >= r[0] and y1 <= r[3] and y2 >= r[1]:
                    return True
    return False
held = released = 0
names = []
for net in bl.getNets():
    if not routable(net) or net.getWire() is None:
        continue
    w = net.getWire()
    it = odb.dbWirePathItr(); it.begin(w); p = odb.dbWirePath(); close = False
    while not close and it.getNextPath(p):
        ps = odb.dbWirePathShape()
        while it.getNextShape(ps):
            b = ps.shape.getBox()
            if near(b.xMin(), b.yMin(), b.xMax(), b.yMax()):
                close = True
                break
    if close:
        released += 1
        continue
    ops = wiretype.decode(w)
    wiretype.encode(w, ops, "FIXED")
    held += 1
    names.append(net.getName())
print("nets to route %d, routed nets held FIXED %d, left to the router %d (halo %.2f um)" % (len(to_route), held, released, halo_um))
open(dst + ".held", "w").write("\n".join(names) + "\n")
odb.write_db(db, dst)

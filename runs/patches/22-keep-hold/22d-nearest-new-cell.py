# Reads of runs 21d and 22d (runs/19-snapshot-eco.rst), not in the flow: which new cell lies nearest to each start net
# that run 22d's layout route changed. Paths are those of the trial's scratch folders; changed_22d.txt is the list of
# changed nets, from the comparison of 6_snapshot_placed.odb and 6_snapshot_route.odb op for op (wiretype.raw).
import odb, collections
K="/var/cache/sarnen-cpr/keep4/work/results/asap7/sarnen_cpr/base/"
db=odb.dbDatabase.create(); odb.read_db(db,K+"6_snapshot_route.odb"); bl=db.getChip().getBlock()
u=bl.getDbUnitsPerMicron()
ch=open('/tmp/keep/changed_22d.txt').read().split()
import re
cone=open(K+"6_snapshot_cone.tcl").read()
line=[l for l in cone.splitlines() if l.startswith("set snapshot_cells ")][0][len("set snapshot_cells {"):-1]
names=[t[1:-1] if t.startswith("{") else t.replace("\\","") for t in re.findall(r"\{[^{}]*\}|\S+", line)]
new=[bl.findInst(n) for n in names]
new=[i for i in new if i is not None]
taps=[i for i in new if i.getName().startswith("snapshot_tap")]
print("new cells", len(new), "taps", len(taps))
B=5*u
grid=collections.defaultdict(list)
for i in new:
    b=i.getBBox(); grid[(b.xMin()//B,b.yMin()//B)].append(i)
def nearest(x,y):
    best=None
    for di in range(-3,4):
        for dj in range(-3,4):
            for i in grid.get((x//B+di,y//B+dj),()):
                b=i.getBBox(); d=max(0,b.xMin()-x,x-b.xMax())+max(0,b.yMin()-y,y-b.yMax())
                if best is None or d<best[0]: best=(d,i.getName())
    return best
cls=collections.Counter()
for n in ch:
    net=bl.findNet(n); w=net.getWire()
    # nearest new cell to any shape of the net
    it=odb.dbWirePathItr(); it.begin(w); p=odb.dbWirePath(); best=None
    while it.getNextPath(p):
        ps=odb.dbWirePathShape()
        while it.getNextShape(ps):
            b=ps.shape.getBox(); c=((b.xMin()+b.xMax())//2,(b.yMin()+b.yMax())//2)
            r=nearest(*c)
            if r and (best is None or r[0]<best[0]): best=r
    if best is None: cls["over 15 um from any new cell"]+=1
    else:
        kind="tap" if "snapshot_tap" in best[1] else ("buffer" if "buffer" in best[1] else "patch")
        d=best[0]/u
        cls["%s, %s"%(kind, "within 1 um" if d<=1 else ("1 to 5 um" if d<=5 else "5 to 15 um"))]+=1
for k,v in sorted(cls.items()): print(v,k)

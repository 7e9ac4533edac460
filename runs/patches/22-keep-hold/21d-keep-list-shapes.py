# Read of run 21d (runs/19-snapshot-eco.rst), not in the flow: the start nets on the keep check's list compared by their
# shapes (dbWirePathItr) between the start and the final database: 544 differ, 51 have the same shapes.
import odb, sys
D="/var/cache/sarnen-cpr/clean/c11/build/flow/sarnen_cpr_snapshot/results/asap7/sarnen_cpr/base/"
names=[l.strip() for l in open("/tmp/keep/nets.txt") if l.strip()]
def shapes(block, n):
    net=block.findNet(n); w=net.getWire(); out=set()
    if w is None: return out
    it=odb.dbWirePathItr(); it.begin(w); p=odb.dbWirePath()
    while it.getNextPath(p):
        ps=odb.dbWirePathShape()
        while it.getNextShape(ps):
            s=ps.shape; b=s.getBox()
            if s.isVia():
                v=s.getTechVia() or s.getVia()
                out.add(("V",v.getName(),b.xMin(),b.yMin(),b.xMax(),b.yMax()))
            else:
                L=s.getTechLayer(); out.add((L.getName() if L else "?",b.xMin(),b.yMin(),b.xMax(),b.yMax()))
    return out
res={}
for f in ["6_snapshot_start.odb","6_final.odb"]:
    db=odb.dbDatabase.create(); odb.read_db(db,D+f); bl=db.getChip().getBlock()
    res[f]={n:shapes(bl,n) for n in names}
same=0; small=[]; 
import collections
for n in names:
    a=res["6_snapshot_start.odb"][n]; b=res["6_final.odb"][n]
    if a==b: same+=1
    else: small.append((len(a^b),len(a),len(b),n))
small.sort()
print("geometrically same",same,"different",len(small))
hist=collections.Counter(min(d,50)//5*5 for d,_,_,_ in small); print(sorted(hist.items()))
for x in small[:10]: print(x)
for x in small[-5:]: print(x)

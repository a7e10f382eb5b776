# Routed length against pin-box half perimeter for the nets named in a file (run 029).
# Usage: openroad -python -no_init -exit runs/029-stretch.py DATABASE NET_LIST
import odb, sys
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1])
b = db.getChip().getBlock()
names=[l.strip() for l in open(sys.argv[2]) if l.strip()]
rows=[]
for n in names:
    net=b.findNet(n)
    if net is None or net.getWire() is None: continue
    xs=[];ys=[]
    for t in net.getITerms():
        ok,x,y=t.getAvgXY(); xs.append(x); ys.append(y)
    for t in net.getBTerms():
        for p in t.getBPins():
            bb=p.getBBox(); xs.append((bb.xMin()+bb.xMax())//2); ys.append((bb.yMin()+bb.yMax())//2)
    if len(xs)<2: continue
    h=(max(xs)-min(xs)+max(ys)-min(ys))/1000
    L=net.getWire().getLength()/1000
    rows.append((n,h,L))
long=[r for r in rows if r[1]>=200]
tot_h=sum(r[1] for r in rows); tot_L=sum(r[2] for r in rows)
ratios=sorted(r[2]/r[1] for r in long)
print("nets",len(rows),"HPWL sum %.0f um, routed %.0f um, ratio %.2f"%(tot_h,tot_L,tot_L/tot_h))
if ratios:
    k=len(ratios); print("nets with HPWL>=200um:",k,"routed/HPWL median %.2f p90 %.2f max %.2f"%(ratios[k//2],ratios[int(k*0.9)],ratios[-1]))
    print("over 300 um beyond HPWL:", sum(1 for r in long if r[2]-r[1]>300))

# Cell density of a channel's west end, as read in run record 22: the cell area in each
# 25 um square (cells counted at their origin, taps, fill and decaps left out) as a percent
# of the square, for the first XMAX um (default 600) of the band ylo to yhi, the mean of each
# column of squares, the fullest squares, and the units with the most area in the first 300 um.
# openroad -python -exit runs/studies/density_columns.py ODB ylo yhi [XMAX]
import sys, collections
from openroad import Design, Tech
t=Tech(); d=Design(t); d.readDb(sys.argv[1]); b=d.getBlock(); u=b.getDbUnitsPerMicron()
ylo,yhi=float(sys.argv[2]),float(sys.argv[3]); XMAX=float(sys.argv[4]) if len(sys.argv)>4 else 600
area=collections.Counter(); units=collections.Counter()
B=25
for i in b.getInsts():
    m=i.getMaster()
    if m.isBlock() or m.getName().startswith(("sky130_fd_sc_hd__tap","sky130_fd_sc_hd__fill","sky130_fd_sc_hd__decap")): continue
    x,y=i.getLocation(); x/=u; y/=u
    if x<XMAX and ylo<=y<yhi:
        a=m.getWidth()*m.getHeight()/u/u
        area[(int(x//B),int((y-ylo)//B))]+=a
        n=i.getName().replace('\\','')
        if x<300: units[n.split('/')[0] if '/' in n else 'top']+=a
nx=int(XMAX//B)
for by in range(int((yhi-ylo)//B),-1,-1):
    print("%6.0f "%(ylo+by*B)+" ".join("%3.0f"%(100*area.get((bx,by),0)/B/B) for bx in range(nx)))
cols=[sum(area.get((bx,by),0) for by in range(int((yhi-ylo)//B)+1))/(B*(yhi-ylo))*100 for bx in range(nx)]
print("column mean "+" ".join("%3.0f"%c for c in cols))
print("top squares:", sorted((round(100*a/B/B) for a in area.values()), reverse=True)[:15])
print([(n,round(a)) for n,a in units.most_common(8)])

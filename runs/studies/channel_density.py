# Cell density of channels C0 to C4, as read in run record 22: the cell area whose origin lies
# in each channel's box of the floorplan plan (taps, fill and decaps left out) as a percent of
# the box.
# openroad -python -exit runs/studies/channel_density.py ODB PLAN_JSON
import sys, json
from openroad import Design, Tech
t=Tech(); d=Design(t); d.readDb(sys.argv[1]); b=d.getBlock(); u=b.getDbUnitsPerMicron()
plan=json.load(open(sys.argv[2]))
regs=[r for r in plan['regions'] if r['name'] in ('C0','C1','C2','C3','C4')]
area={r['name']:0.0 for r in regs}
for i in b.getInsts():
    m=i.getMaster()
    if m.isBlock() or m.getName().startswith(("sky130_fd_sc_hd__tap","sky130_fd_sc_hd__fill","sky130_fd_sc_hd__decap")): continue
    x,y=i.getLocation(); x/=u; y/=u
    for r in regs:
        x0,y0,x1,y1=r['box']
        if x0<=x<x1 and y0<=y<y1: area[r['name']]+=m.getWidth()*m.getHeight()/u/u
print(" ".join("%s %.1f%%"%(r['name'],100*area[r['name']]/((r['box'][2]-r['box'][0])*(r['box'][3]-r['box'][1]))) for r in regs))

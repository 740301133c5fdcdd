"""Resistance per micron of each routing layer in an extraction, fitted over the routed nets of a
DEF: each net without a non-default rule and with 30 um or more of wire gives one equation, its SPEF
resistance against its wire length per layer plus a constant (vias and pin access). Prints the fit
and, for the clock spines' nets (which carry the spine's wide rule), their lengths and resistance,
so that the two can be compared. Reads only; needs NumPy ($PYTHON_EXE has it).

usage: wire_rc_fit.py DEF SPEF
"""
import re
import sys
import numpy as np
if len(sys.argv) != 3:
    raise SystemExit(__doc__)
defn, spef = sys.argv[1:]
# per-net layer lengths (um) from DEF routed segments (ignoring vias)
lens={}; ndr={}
innets=False; cur=None
layers=['M1','M2','M3','M4','M5','M6','M7']
with open(defn) as f:
  for line in f:
    if line.startswith('NETS '): innets=True; continue
    if line.startswith('END NETS'): break
    if not innets: continue
    s=line.strip()
    if s.startswith('- '):
      cur=s.split()[1]; lens[cur]=dict.fromkeys(layers,0.0); ndr[cur]='NONDEFAULTRULE' in s; last=None
      continue
    if cur is None: continue
    if 'NONDEFAULTRULE' in s: ndr[cur]=True
    m=re.search(r'(?:ROUTED|NEW)\s+(M\d)\s+(?:TAPER\s+)?\(\s*(\d+)\s+(\d+)(?:\s+\d+)?\s*\)\s*\(\s*(\*|\d+)\s+(\*|\d+)',s)
    if m:
      L,x1,y1,x2,y2=m.groups(); x1=int(x1);y1=int(y1)
      x2=x1 if x2=='*' else int(x2); y2=y1 if y2=='*' else int(y2)
      if L in lens[cur]: lens[cur][L]+= (abs(x2-x1)+abs(y2-y1))/1000.0
idmap={}; R={}
with open(spef) as f:
  net=None; sect=None
  for line in f:
    p=line.split()
    if line.startswith('*') and len(p)==2 and p[0][1:].isdigit():
      idmap[p[0]]=p[1]; continue
    if line.startswith('*D_NET'):
      net=idmap.get(p[1],p[1]).replace('\\',''); R[net]=0.0; sect=None; continue
    if net is None: continue
    if line.startswith('*RES'): sect='r'; continue
    if line.startswith('*END'): net=None; continue
    if line.startswith('*'): sect=None; continue
    if sect=='r' and len(p)>=4: R[net]+=float(p[3])
rows=[];y=[];names=[]
for n,l in lens.items():
  k=n.replace('\\','')
  if ndr[n] or k not in R: continue
  tot=sum(l.values())
  if tot<30: continue
  rows.append([l[L] for L in layers]); y.append(R[k]); names.append(k)
A=np.array(rows); y=np.array(y)
print('nets',len(y))
# add a per-net constant for vias/pins
A2=np.hstack([A,np.ones((len(y),1))])
coef,res,rk,sv=np.linalg.lstsq(A2,y,rcond=None)
for L,c in zip(layers+['const'],coef): print(L, round(c,2))
for n in ['clk_link_spine_trunk_1_out','clk_link_spine_centre_out','clk_ring_spine_trunk_1_out']:
  for k in lens:
    if k.replace('\\','')==n: print(n, {a:round(b,1) for a,b in lens[k].items() if b}, 'R', round(R.get(n,0),1), 'ndr', ndr[k])

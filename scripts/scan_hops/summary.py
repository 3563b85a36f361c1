# summary.py    Summary of scan_hops.tsv (scripts/scan_hops/scan_hops.tcl)
# usage: python3 summary.py TABLE [HOLD_MARGIN_PS]
# A hop is "same leaf" when both flops share a leaf net, "same gate" when the
# leaf drivers are clones of one clock gate, and "diff gate" otherwise.
# Skew columns are capture late minus launch early arrival, before
# common-path pessimism removal.
import sys,re,statistics as st,collections as C
rows=[l.rstrip('\n').split('\t') for l in open(sys.argv[1])]
h=rows[0]; rows=[dict(zip(h,r)) for r in rows[1:]]
def fam(d): return re.sub(r'_clone\d+$','',d)
def f(x):
  try: return float(x)
  except: return float('nan')
cats=C.defaultdict(list)
for r in rows:
  if r['leaf_a']==r['leaf_b']: c='same leaf'
  elif fam(r['drv_a'])==fam(r['drv_b']): c='same gate'
  else: c='diff gate'
  r['cat']=c; cats[c].append(r)
margin=float(sys.argv[2]) if len(sys.argv)>2 else 10
for c,rs in cats.items():
  s=[f(r['slack_min']) for r in rs]; s=[x for x in s if x==x]
  sk=[f(r['cb_ss'])-f(r['la_ss']) for r in rs]; sk=[x for x in sk if x==x]
  skf=[f(r['cb_ff'])-f(r['la_ff']) for r in rs]; skf=[x for x in skf if x==x]
  need=sum(1 for x in s if x<margin)
  q=lambda v: [round(v[int(len(v)*p)],1) for p in (0,0.05,0.5,0.95)] if v else []
  print(f"{c:10s} hops {len(rs):6d} under {margin} ps {need:6d}  slack q0/5/50/95 {q(sorted(s))}  skew_ss q {q(sorted(sk,reverse=True))} skew_ff q {q(sorted(skf,reverse=True))}")
# leaf means at slow (capture side, late) and launch side (early)
leaf=C.defaultdict(list); leafe=C.defaultdict(list)
for r in rows:
  leaf[r['leaf_b']].append(f(r['cb_ss'])); leafe[r['leaf_a']].append(f(r['la_ss']))
m=sorted(st.mean(v) for v in leaf.values() if all(x==x for x in v))
print('leaf late mean at SS: n',len(m),'min',round(m[0],1),'p5',round(m[len(m)//20],1),'median',round(m[len(m)//2],1),'p95',round(m[-len(m)//20],1),'max',round(m[-1],1))
m=sorted(st.mean(v) for v in leafe.values() if all(x==x for x in v))
print('leaf early mean at SS: n',len(m),'min',round(m[0],1),'p5',round(m[len(m)//20],1),'median',round(m[len(m)//2],1),'p95',round(m[-len(m)//20],1),'max',round(m[-1],1))
# late-early at the same pin (OCV) estimate: per pin pairs not available; by driver master
dm=C.Counter((r['dm_a'],r['dm_b']) for r in cats['diff gate'] if f(r['slack_min'])<margin)
print('diff-gate hops under margin by driver masters:',dm.most_common(8))
